// -----------------------------------------------------------------------------
// t2p_hd_load_reg.sv : register loaded through its own clock gate
// -----------------------------------------------------------------------------

module t2p_hd_load_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  t2p_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
