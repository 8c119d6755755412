// -----------------------------------------------------------------------------
// clock_small_good.v : macro clocked ahead of its registers
// -----------------------------------------------------------------------------
module sacile_t2p (core_clk, pclk, m_axi_rvalid, apb_psel, m_axi_arvalid, apb_pready);
  input core_clk, pclk, m_axi_rvalid, apb_psel;
  output m_axi_arvalid, apb_pready;
  wire [63:0] read_data;
  wire [6:0] macro_clk, register_clk;
  wire captured, tie_high, tie_low;
  assign macro_clk[0] = core_clk;
  assign register_clk[0] = core_clk;
  sg13g2_tiehi tie_1 (.L_HI(tie_high));
  sg13g2_tielo tie_0 (.L_LO(tie_low));
  sg13g2_buf_1 register_buffer_0 (.A(register_clk[0]), .X(register_clk[1]));
  sg13g2_buf_1 register_buffer_1 (.A(register_clk[1]), .X(register_clk[2]));
  sg13g2_buf_1 register_buffer_2 (.A(register_clk[2]), .X(register_clk[3]));
  sg13g2_buf_1 register_buffer_3 (.A(register_clk[3]), .X(register_clk[4]));
  sg13g2_buf_1 register_buffer_4 (.A(register_clk[4]), .X(register_clk[5]));
  sg13g2_buf_1 register_buffer_5 (.A(register_clk[5]), .X(register_clk[6]));
  sg13g2_dfrbpq_1 input_reg (.CLK(register_clk[6]), .D(m_axi_rvalid), .RESET_B(tie_high), .Q());
  sg13g2_dfrbpq_1 output_reg (.CLK(register_clk[6]), .D(captured), .RESET_B(tie_high), .Q(m_axi_arvalid));
  sg13g2_dfrbpq_1 capture_reg (.CLK(register_clk[6]), .D(read_data[0]), .RESET_B(tie_high), .Q(captured));
  sg13g2_dfrbpq_1 apb_reg (.CLK(pclk), .D(apb_psel), .RESET_B(tie_high), .Q(apb_pready));
  RM_IHPSG13_1P_512x64_c2_bm_bist memory (.A_CLK(macro_clk[0]), .A_MEN(m_axi_rvalid), .A_WEN(tie_low),
    .A_REN(tie_high), .A_DOUT(read_data));
endmodule
