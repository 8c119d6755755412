// -----------------------------------------------------------------------------
// layout.v : layout netlist of the ECO netlist case, before the ECO
// -----------------------------------------------------------------------------
// The layout buffered n1, put an inverter pair on the reset and an inverter
// on y, and holds one spare group.
module eco_case (clk, rst_n, a, b, en, scan_en, y, z);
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
 wire net10;
 wire net20;
 wire net21;
 wire net30;
 wire spare_000_tie_0_net;
 wire spare_000_flop_q;
 wire spare_000_gated_clock;
 sg13g2_nand2_1 u_and (.A(a), .B(b), .Y(n1));
 sg13g2_buf_1 rebuffer1 (.A(n1), .X(net10));
 sg13g2_inv_1 u_inv (.A(net10), .Y(n2));
 sg13g2_inv_1 tree_inv_0 (.A(rst_n), .Y(net20));
 sg13g2_inv_1 tree_inv_1 (.A(net20), .Y(net21));
 sg13g2_sdfrbpq_1 \r_q[0]  (.D(n2), .SCD(spare_000_flop_q), .SCE(scan_en), .CLK(clk), .RESET_B(net21), .Q(y));
 sg13g2_inv_1 load_slew1 (.A(y), .Y(net30));
 sg13g2_nand2_1 u_out (.A(y), .B(en), .Y(z));
 sg13g2_tielo spare_000_tie_0 (.L_LO(spare_000_tie_0_net));
 sg13g2_nand2_1 spare_000_nand2_0 (.A(spare_000_tie_0_net), .B(spare_000_tie_0_net));
 sg13g2_inv_1 spare_000_inv_0 (.A(spare_000_tie_0_net));
 sg13g2_slgcp_1 spare_000_clock_gate (.GATE(spare_000_flop_q), .SCE(scan_en), .CLK(clk), .GCLK(spare_000_gated_clock));
 sg13g2_sdfrbpq_1 spare_000_flop (.D(spare_000_tie_0_net), .SCD(a), .SCE(scan_en), .CLK(spare_000_gated_clock),
    .RESET_B(net21), .Q(spare_000_flop_q));
endmodule
