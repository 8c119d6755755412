# spare flop	register bit
spare_000_flop	u_mask.mask[0]
