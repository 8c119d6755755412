// -----------------------------------------------------------------------------
// repair_layout.v : layout netlist of the repair case, before the ECO
// -----------------------------------------------------------------------------
// The repair feeds u_far from an inverter on n2, equal to n1, which the
// cut of n1 at u_inv then changes.
module repair_case (a, b, m, y, z);
 input a;
 input b;
 input m;
 output y;
 output z;
 wire n1;
 wire n2;
 wire net40;
 wire spare_000_tie_0_net;
 sg13g2_nand2_1 u_request (.A(a), .B(b), .Y(n1));
 sg13g2_inv_1 u_inv (.A(n1), .Y(n2));
 sg13g2_inv_1 rebuffer40 (.A(n2), .Y(net40));
 sg13g2_nand2_1 u_near (.A(n2), .B(a), .Y(y));
 sg13g2_nand2_1 u_far (.A(net40), .B(b), .Y(z));
 sg13g2_tielo spare_000_tie_0 (.L_LO(spare_000_tie_0_net));
 sg13g2_nand2_1 spare_000_nand2_0 (.A(spare_000_tie_0_net), .B(spare_000_tie_0_net));
endmodule
