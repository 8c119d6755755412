# instance	pin	old net	new net
spare_000_clock_gate	GATE	spare_000_flop_q	en
spare_000_flop	D	spare_000_tie_0_net	net10
spare_000_nand2_0	A	spare_000_tie_0_net	net30
spare_000_nand2_0	B	spare_000_tie_0_net	spare_000_flop_q
spare_000_nand2_0	Y	-	eco_cut
u_out	B	en	eco_cut
