# spare flop	register bit
spare_000_nand2_0	u_mask.mask[0]
