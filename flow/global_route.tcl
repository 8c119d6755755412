# -----------------------------------------------------------------------------
# global_route.tcl : global routing, congestion and timing on its estimates
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $place_threads

# =============================================================================
# Layers
# =============================================================================
# Capacity held back on each layer for the detailed router. Metal2 carries
# most pin access, so it keeps the most in hand, but the last overflow was
# on Metal2 where the merge's nets cross the lower reorder-buffer row's
# ends, so it keeps a half. Metal3 carries the macro channels' nets with
# Metal5, and the channels are sized for 70% of it.
set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1
foreach {layer_name adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# =============================================================================
# Route
# =============================================================================
file mkdir $flow_dir/reports
global_route -guide_file $flow_dir/5_1_global_route.guide \
  -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose

# =============================================================================
# Reports
# =============================================================================
# overflow summed from the congestion report, one entry for each gcell edge
set edges 0
set tracks 0
set report [open $flow_dir/reports/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> over]} {
    incr edges
    incr tracks $over
  }
}
close $report
puts "overflow: $tracks tracks over capacity on $edges gcell edges"

estimate_parasitics -global_routing
puts "timing at global route, propagated clocks, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
write_timing routed

write_db $flow_dir/5_1_global_route.odb
write_def $flow_dir/5_1_global_route.def
