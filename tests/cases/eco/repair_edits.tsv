# instance	pin	old net	new net
spare_000_nand2_0	A	spare_000_tie_0_net	n1
spare_000_nand2_0	B	spare_000_tie_0_net	m
spare_000_nand2_0	Y	-	eco_cut
u_inv	A	n1	eco_cut
