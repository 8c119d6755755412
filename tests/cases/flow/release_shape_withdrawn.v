// -----------------------------------------------------------------------------
// release_shape_withdrawn.v : netlist with a withdrawn SRAM shape
// -----------------------------------------------------------------------------
// The release-shape check must reject this netlist (make check-release-bad).

module release_shape_withdrawn (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [63:0] rdata
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_kept (
    .A_CLK  (clk),
    .A_ADDR (addr[8:0]),
    .A_DOUT ()
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_withdrawn (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (rdata)
  );

endmodule
