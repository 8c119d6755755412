# -----------------------------------------------------------------------------
# settings.tcl : layout settings by stage
# -----------------------------------------------------------------------------
# Plain 'set NAME VALUE' lines only: the Python steps read this file too.

# =============================================================================
# Corners
# =============================================================================
# Sign-off reads its one extraction at these capacitance scales, resistance
# unchanged, so every stage estimates or extracts each corner at its own.
set corner_capacitance     {slow 1.12 typical 1.0 fast 0.88}

# =============================================================================
# Floorplan
# =============================================================================
# Width of the L's bounding box in um. "auto" sizes it from the synthesized
# netlist (cells after scan plus macros at the starting utilization); a
# number fixes it. The number is the plan's sum on the placed design: 2.695
# mm2 of cells after scan and placement repair plus 1.883 mm2 of macros at
# 62% need an L of 7.384 mm2, and the side of 1,239.84 um (the next step of
# the 30.24 um grid) gives 7.561 mm2.
set outline_width          3719.52
set start_utilization      0.62
set core_margin            10.08
set site                   CoreSite
set row_height             3.78
set site_width             0.48
set signal_layers          Metal1-TopMetal1
set all_layers             {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# =============================================================================
# Macros
# =============================================================================
set macro_halo             10.08
set macro_gap              10.08
set channel_min            90.0
# routing channel between the lower reorder-buffer macros, in um
set reorder_chimney        200.0
# routing strip between the reorder-buffer rows and the notch, in um
set reorder_east_gap       20.0
# Horizontal routing in a channel: Metal3 and Metal5 at 0.42 um pitch.
# Global routing keeps 70% of Metal3 and 85% of Metal5, and the channel's
# nets may take 70% of both, so the rest is left for the capture registers
# and their clock and scan wiring.
set channel_layers         2
set channel_pitch          0.42
set channel_fill           0.7

# =============================================================================
# Pins
# =============================================================================
set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3
# Release 2.0 is a drop-in for release 1.2, so every signal pin keeps the
# place, layer and shape that release 1.2's layout gave it.
set pin_table              flow/pins_release_1_2.txt
set core_clk_position      0.43

# =============================================================================
# Power grid
# =============================================================================
set rail_width             0.44
set strap_top_width        3.2
set strap_top_pitch        75.6
set strap_top_offset       13.6
set strap_macro_width      2.0
set strap_macro_pitch      20.16
set strap_macro_offset     5.04

# =============================================================================
# Placement
# =============================================================================
# Repair and the planned trees add two to three points after global
# placement, so it aims under the regions' limit of 60%.
set place_density          0.57
set region_density_max     0.60
set decoder_region_fill    0.58
set axi_strip              80.0
set dispatcher_strip       150.0
# fill of the regions of the fetch unit and the merge grant
set group_region_fill      0.5
# The APB port buffers and repair join the pclk half in its region: at 0.5
# it reached 63% before the tree (run f04).
set pclk_region_fill       0.35
set place_threads          8

# setup slack that repair aims for on placement estimates
set setup_margin_placed    0.0

# Estimates read each corner at sign-off's scale, and the margin covers the
# routed wires' difference from them. At 10% the repair after placement found
# 1,690 slew misses instead of 2,125 and added as much area (run f07).
set slew_margin            20
# The last repair of the routed layout resizes or splits every wire over
# this slew at the slow corner, below the 0.6 ns limit, because sign-off
# read 0.73 ns on a 600 um Metal4 wire behind a buf_1 that the flow's own
# extraction held under the limit (run s13's first layout).
set eco_slew_aim           0.45
set cap_margin             20

# planned trees of resets and test controls
set tree_fanout            8
set tree_upper_fanout      4
set tree_min_loads         1000
set tree_ports             {scan_en test_mode}
set tree_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_inverter          sg13g2_inv_4

# =============================================================================
# Spare cells
# =============================================================================
# One group for each square of spare_pitch um of free rows. The floorplan
# check holds spare_reach_share of the logic cells within spare_reach um of
# a group's centre, and every one within spare_reach_max. Port buffers at the
# die's edge and SRAM capture registers in the macro channels stand up to
# 250 um from the nearest group (run sp03).
set spare_pitch            200.0
set spare_reach            150.0
set spare_reach_share      0.99
set spare_reach_max        275.0

# =============================================================================
# Routing
# =============================================================================
set route_threads          8

# Margins of the repairs behind the tree. On nominal estimates sign-off read
# setup 0.25 to 0.41 ns under the flow's figure on the layouts of runs r05
# and r09, and hold 0.12 ns under it at the fast corner. Of that, the slow
# corner's capacitance scale, which the estimates now hold, took 0.19 ns.
set setup_margin_cts       0.4
# Sign-off holds clock pins to 150 ps of slew at the typical corner. The
# slow corner reads about 1.9 times the typical slew on this tree, so the
# register pins are held to 0.26 ns there.
set clock_slew_max         0.26
# Slew that the tree's leaves aim at on the register pins, at the slow
# corner; empty leaves the tree builder's own aim (84 ps). An aim of 0.18 ns
# fills the leaves, and on release 2.1's placement took the tree's cells from
# 137,100 to 82,200 um2 (runs k00 and k05). The SRAMs then take their own
# feed from the clock port, since no net of such a tree near the index table
# leads the registers by the SRAMs' 0.8 ns (runs a02, a03).
set clock_slew_aim         0.18
set hold_margin_cts        0.1
# Clock lead of each SRAM type over the register tree at the slow corner,
# from release 1.2's read slack at 144 MHz (specification, section 9)
set macro_clock_leads      {RM_IHPSG13_1P_512x64_c2_bm_bist 0.80 RM_IHPSG13_2P_512x32_c2_bm_bist 0.80 RM_IHPSG13_1P_512x32_c2_bm_bist 0.80}
# The routed repairs time each corner on sign-off's scale of the extraction,
# which the final stage read within 11 ps of sign-off (run c01), so their
# margins only cover the last route round the fillers and diodes.
set setup_margin_routed    0.05
set hold_margin_routed     0.05
set route_repair_rounds    3
set eco_repair_rounds      3
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode          sg13g2_antennanp
