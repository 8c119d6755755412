# -----------------------------------------------------------------------------
# final.tcl : final database, parasitics, netlist and timing
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
set rc_rules $kit_dir/platform/rcx_patterns.rules

# =============================================================================
# Final views
# =============================================================================
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $flow_dir/6_final.v

# =============================================================================
# Parasitics
# =============================================================================
# The kit's extraction rules hold one typical process. Sign-off reads its
# extraction at each corner's capacitance scale, so each corner here reads
# a copy at its own.
source flow/routed_repair.tcl
corner_parasitics 6_final

# =============================================================================
# Reports
# =============================================================================
puts "timing at the final stage, propagated clocks, extracted, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_design_area
write_timing final
