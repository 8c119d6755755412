// -----------------------------------------------------------------------------
// t2p_clock_gate.sv : scan clock gate cell wrapper
// -----------------------------------------------------------------------------

module t2p_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The gate stays open while the domain's reset is asserted, so that a reset
  // clears and loads exactly as it does on an ungated clock.
  logic gate_en;

  assign gate_en = en | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
