# ECO 2: used spare flip-flops and the DEC_MASK bits that they hold
#
# spare flop        register bit of the patched RTL
spare_097_flop	u_apb_regs.u_core.dec_mask[0]
spare_101_flop	u_apb_regs.u_core.dec_mask[1]
spare_102_flop	u_apb_regs.u_core.dec_mask[2]
spare_103_flop	u_apb_regs.u_core.dec_mask[3]
