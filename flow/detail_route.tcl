# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing, routed repair, fillers and timing
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $route_threads
file mkdir $flow_dir/reports
set rc_rules $kit_dir/platform/rcx_patterns.rules

# =============================================================================
# Route
# =============================================================================
read_guides $flow_dir/5_1_global_route.guide
detailed_route -droute_end_iter 64 -verbose 1

# =============================================================================
# Repair on extracted parasitics
# =============================================================================
# The first route of release 1.1 missed setup by 0.83 ns in the decoders and
# hold by 0.37 ns on scan shift paths at the fast corner, so repair follows
# on the corner parasitics.
source flow/routed_repair.tcl
repair_rounds route $route_repair_rounds

# =============================================================================
# Antennas
# =============================================================================
# Sign-off's antenna check found an SRAM address net at a ratio of 215
# against 200 where the router's own check passed, so diodes go in with a
# fifth of the ratio in hand, before the fillers take the free sites.
repair_antennas -ratio_margin 20

# =============================================================================
# Fillers
# =============================================================================
# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b). A
# last route cleans up round them.
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $flow_dir/reports/5_2_route_drc.rpt]} {
  set report [open $flow_dir/reports/5_2_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations violations left by the router"
puts "route: [check_antennas -report_file $flow_dir/reports/5_2_route_antennas.rpt] antenna violations"
if {[llength [info commands routed_wiring_check]]} {
  routed_wiring_check
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/5_2_route.odb
write_def $flow_dir/5_2_route.def

# =============================================================================
# Reports
# =============================================================================
corner_parasitics 5_2_route
puts "timing at detailed route, propagated clocks, extracted at each corner's scale, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_design_area
write_timing route
