# -----------------------------------------------------------------------------
# eco2.tcl : metal-only ECO 2 on the release 2.1 layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $route_threads
file mkdir $flow_dir/reports
set rc_rules $kit_dir/platform/rcx_patterns.rules
set eco_bottom_layer Metal2
set eco_top_layer    Metal5

proc must_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $inst
}

# =============================================================================
# Start
# =============================================================================
# Every cell keeps its master, place and orientation: they are recorded
# here and compared at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# =============================================================================
# Pin edits
# =============================================================================
global_route -start_incremental

set edits [open $::env(EDITS)]
set count 0
set created 0
while {[gets $edits line] >= 0} {
  lassign [split $line "\t"] name pin old new
  set iterm [[must_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $name/$pin"
  }
  set present [$iterm getNet]
  set present_name [expr {$present eq "NULL" ? "-" : [$present getName]}]
  if {$present_name ne $old} {
    error "eco2: $name/$pin is on $present_name, the plan expects $old"
  }
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
    incr created
  }
  # the spare gates are dont_touch, so that no repair uses them
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {$present ne "NULL"} {
    set held_present [$present isDoNotTouch]
    $present setDoNotTouch 0
    $iterm disconnect
    $present setDoNotTouch $held_present
  }
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held
  incr count
}
close $edits
puts "eco2: $count pins joined to new nets, $created nets created"

# A group tie left without a load keeps its net, which has nothing to
# route, so that every cell of release 2.1 keeps its connections.
set idle_ties 0
foreach net [$block getNets] {
  if {![regexp {^spare_\d+_tie_\d+_net$} [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    incr idle_ties
  }
}
puts "eco2: $idle_ties group ties left without a load"

# Every touched net loses its wires, so that the router wires it again on
# the planned layers alone. The other nets keep theirs.
set rerouted {}
set touched [open $::env(NETS)]
while {[gets $touched name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
close $touched
net_layers $rerouted $eco_bottom_layer $eco_top_layer
global_route -end_incremental
puts "eco2: [llength $rerouted] nets routed again"

# =============================================================================
# Detailed routing
# =============================================================================
detailed_route -output_drc $flow_dir/reports/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $flow_dir/reports/eco2_route_drc.rpt]} {
  set report [open $flow_dir/reports/eco2_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set antennas [check_antennas -report_file $flow_dir/reports/eco2_route_antennas.rpt]

# =============================================================================
# Frozen cells
# =============================================================================
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco2: FAIL cell $name added"
    incr changed
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco2: FAIL cell $name changed"
    incr changed
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  puts "eco2: FAIL cell $name removed"
  incr changed
}

write_db $flow_dir/7_eco2.odb
write_def $flow_dir/7_eco2.def
puts "eco2: $violations router violations, $antennas antenna violations, $changed cells added, removed, moved or resized"
if {$violations || $antennas || $changed} {
  error "eco2: the routed ECO is not clean"
}

# =============================================================================
# Reports
# =============================================================================
source flow/routed_repair.tcl
corner_parasitics 7_eco2
puts "timing after the ECO route, propagated clocks, extracted, corners $corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout
foreach net [lsort [lmap net [$block getNets] {expr {[string match eco2_* [$net getName]] ? [$net getName] : [continue]}}]] {
  report_net -digits 3 $net
}
report_checks -through [get_pins {spare_*_mux2/X}] -path_delay max -group_path_count 8 -format end -digits 3
report_checks -through [get_pins {spare_*_mux2/X}] -path_delay min -group_path_count 8 -format end -digits 3
