// -----------------------------------------------------------------------------
// sram_input_from_logic.v : SRAM address bit behind a gate
// -----------------------------------------------------------------------------
// The SRAM input check must reject this netlist (make check-sram-inputs-bad):
// A_ADDR[0] comes from a nand2, the other inputs from registers, an inverter
// after a register and ties.

module sram_input_from_logic (
  input  wire clk,
  input  wire rst_n,
  input  wire a,
  input  wire b
);

  wire addr_low;
  wire addr_high;
  wire enable;
  wire enable_n;
  wire write;
  wire high;
  wire low;

  sg13g2_nand2_1 u_gate (.Y(addr_low), .A(a), .B(b));
  sg13g2_dfrbpq_1 u_addr_high (.Q(addr_high), .D(a), .RESET_B(rst_n), .CLK(clk));
  sg13g2_dfrbpq_1 u_enable (.Q(enable), .D(b), .RESET_B(rst_n), .CLK(clk));
  sg13g2_dfrbpq_1 u_write (.Q(write), .D(a), .RESET_B(rst_n), .CLK(clk));
  sg13g2_inv_1 u_write_n (.Y(enable_n), .A(write));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_MEN  (enable),
    .A_WEN  (write),
    .A_REN  (enable_n),
    .A_ADDR ({addr_high, addr_high, addr_high, addr_high, addr_high, addr_high, addr_high, addr_high, addr_low}),
    .A_DIN  ({32{low}}),
    .A_DLY  (high),
    .A_DOUT ()
  );

endmodule
