# -----------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement, setup repair and timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $place_threads

# =============================================================================
# Design repair
# =============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
source flow/join_groups.tcl
puts "repair: [join_groups $block] buffers joined the region that they stand in"
detailed_placement

# =============================================================================
# Setup repair
# =============================================================================
# Slow corner with ideal clocks, scan flops and clock gates in place. Recovery
# of the core reset counts here as any other setup check.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_placed
puts "repair: [join_groups $block] buffers joined the region that they stand in"
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
puts "timing at placement, slow corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_design_area
write_timing placed

write_db $flow_dir/3_3_detail_place.odb
write_def $flow_dir/3_3_detail_place.def
