# group	instance	master	role
spare_000	spare_000_clock_gate	sg13g2_slgcp_1	mask load gate
spare_000	spare_000_flop	sg13g2_sdfrbpq_1	mask bit
spare_000	spare_000_nand2_0	sg13g2_nand2_1	cut
