// -----------------------------------------------------------------------------
// synthesized.v : synthesized netlist of the ECO netlist case
// -----------------------------------------------------------------------------
module eco_case(clk, rst_n, a, b, en, scan_en, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  input en;
  input scan_en;
  output y;
  output z;
  wire n1;
  wire n2;
  sg13g2_nand2_1 u_and (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 u_inv (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 \r_q[0]  (.D(n2), .CLK(clk), .RESET_B(rst_n), .Q(y));
  sg13g2_nand2_1 u_out (.A(y), .B(en), .Y(z));
endmodule
