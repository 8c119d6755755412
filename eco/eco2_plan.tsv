# ECO 2 cell plan: DEC_MASK from the spare groups of release 2.1
#
# cell                  pin    net
# A cell is a spare cell, or @name for the pins of the layout that the plan
# script finds by query. A net is =name for an existing signal found by its
# function (the copy nearest the cell), ^name for the net now on a queried
# pin, eco2_* for a new net, or tie for the group's own tie.

# read select of address 0x030 (active low), and the register file's error
# term of a partial write carried through an inverter pair, group 096
spare_096_nor2_0        A      =addr_4_not_6_n
spare_096_nor2_0        B      =addr_7
spare_096_nor2_0        Y      eco2_addr_4_7
spare_096_nand2_0       A      =addr_low_zero
spare_096_nand2_0       B      =strobe
spare_096_nand2_0       Y      eco2_strobe_low_n
spare_096_nor2_1        A      eco2_strobe_low_n
spare_096_nor2_1        B      =addr_5_n
spare_096_nor2_1        Y      eco2_strobe_low_5
spare_096_nand2_1       A      eco2_addr_4_7
spare_096_nand2_1       B      eco2_strobe_low_5
spare_096_nand2_1       Y      eco2_read_select_n
spare_096_buf           A      eco2_read_select_n
spare_096_buf           X      eco2_read_select_n_buf
spare_096_inv_0         A      =error_write_n
spare_096_inv_0         Y      eco2_error_write
spare_096_inv_1         A      eco2_error_write
spare_096_inv_1         Y      eco2_error_write_n

# write select and the response error, group 095; at address 0x030 the
# error term is low only for a write with a full strobe or a read
spare_095_nand2_0       A      =write
spare_095_nand2_0       B      eco2_error_write_n
spare_095_nand2_0       Y      eco2_write_full_n
spare_095_nor2_0        A      eco2_read_select_n
spare_095_nor2_0        B      eco2_write_full_n
spare_095_nor2_0        Y      eco2_write_select
spare_095_buf           A      eco2_write_select
spare_095_buf           X      eco2_write_select_buf
spare_095_mux2          S      eco2_read_select_n_buf
spare_095_mux2          A0     eco2_error_write_n
spare_095_mux2          A1     ^slverr_inverter
spare_095_mux2          X      eco2_slverr_n
@slverr_inverter        -      eco2_slverr_n

# mask bit 0, flip-flop in group 097
spare_097_flop          D      =wdata_0
spare_097_clock_gate    GATE   eco2_write_select_buf
spare_097_mux2          S      eco2_read_select_n_buf
spare_097_mux2          A0     spare_097_flop_q
spare_097_mux2          A1     ^rdata_0
spare_097_mux2          X      eco2_rdata_0
@rdata_0                -      eco2_rdata_0
spare_097_buf           A      spare_097_flop_q
spare_097_buf           X      eco2_mask_0_a
spare_086_buf           A      eco2_mask_0_a
spare_086_buf           X      eco2_mask_0_b
spare_058_buf           A      eco2_mask_0_b
spare_058_buf           X      eco2_mask_0_c
spare_045_mux2          S      eco2_mask_0_c
spare_045_mux2          A0     ^request_0
spare_045_mux2          A1     tie
spare_045_mux2          X      eco2_request_0
@request_0              -      eco2_request_0

# mask bit 1, flip-flop in group 101
spare_101_flop          D      =wdata_1
spare_101_clock_gate    GATE   eco2_write_select_buf
spare_101_mux2          S      eco2_read_select_n_buf
spare_101_mux2          A0     spare_101_flop_q
spare_101_mux2          A1     ^rdata_1
spare_101_mux2          X      eco2_rdata_1
@rdata_1                -      eco2_rdata_1
spare_101_buf           A      spare_101_flop_q
spare_101_buf           X      eco2_mask_1_a
spare_087_buf           A      eco2_mask_1_a
spare_087_buf           X      eco2_mask_1_b
spare_059_buf           A      eco2_mask_1_b
spare_059_buf           X      eco2_mask_1_c
spare_046_mux2          S      eco2_mask_1_c
spare_046_mux2          A0     ^request_1
spare_046_mux2          A1     tie
spare_046_mux2          X      eco2_request_1
@request_1              -      eco2_request_1

# mask bit 2, flip-flop in group 102
spare_102_flop          D      =wdata_2
spare_102_clock_gate    GATE   eco2_write_select_buf
spare_102_mux2          S      eco2_read_select_n_buf
spare_102_mux2          A0     spare_102_flop_q
spare_102_mux2          A1     ^rdata_2
spare_102_mux2          X      eco2_rdata_2
@rdata_2                -      eco2_rdata_2
spare_102_buf           A      spare_102_flop_q
spare_102_buf           X      eco2_mask_2_a
spare_088_buf           A      eco2_mask_2_a
spare_088_buf           X      eco2_mask_2_b
spare_076_buf           A      eco2_mask_2_b
spare_076_buf           X      eco2_mask_2_c
spare_026_mux2          S      eco2_mask_2_c
spare_026_mux2          A0     ^request_2
spare_026_mux2          A1     tie
spare_026_mux2          X      eco2_request_2
@request_2              -      eco2_request_2

# mask bit 3, flip-flop in group 103
spare_103_flop          D      =wdata_3
spare_103_clock_gate    GATE   eco2_write_select_buf
spare_103_mux2          S      eco2_read_select_n_buf
spare_103_mux2          A0     spare_103_flop_q
spare_103_mux2          A1     ^rdata_3
spare_103_mux2          X      eco2_rdata_3
@rdata_3                -      eco2_rdata_3
spare_103_buf           A      spare_103_flop_q
spare_103_buf           X      eco2_mask_3_a
spare_070_buf           A      eco2_mask_3_a
spare_070_buf           X      eco2_mask_3_b
spare_042_buf           A      eco2_mask_3_b
spare_042_buf           X      eco2_mask_3_c
spare_044_mux2          S      eco2_mask_3_c
spare_044_mux2          A0     ^request_3
spare_044_mux2          A1     eco2_mask_3_c
spare_044_mux2          X      eco2_request_3
@request_3              -      eco2_request_3
