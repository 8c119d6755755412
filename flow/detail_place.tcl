# -----------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement and placed timing
# -----------------------------------------------------------------------------

source flow/load.tcl
set_thread_count $place_threads

estimate_parasitics -placement
repair_design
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

write_db $flow_dir/3_3_detail_place.odb
write_def $flow_dir/3_3_detail_place.def
