// -----------------------------------------------------------------------------
// repair_synthesized.v : synthesized netlist of the repair case
// -----------------------------------------------------------------------------
module repair_case(a, b, m, y, z);
  input a;
  input b;
  input m;
  output y;
  output z;
  wire n1;
  wire n2;
  sg13g2_nand2_1 u_request (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 u_inv (.A(n1), .Y(n2));
  sg13g2_nand2_1 u_near (.A(n2), .B(a), .Y(y));
  sg13g2_nand2_1 u_far (.A(n1), .B(b), .Y(z));
endmodule
