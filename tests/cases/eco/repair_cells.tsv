# group	instance	master	role
spare_000	spare_000_nand2_0	sg13g2_nand2_1	cut
