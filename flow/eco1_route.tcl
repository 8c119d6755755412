# -----------------------------------------------------------------------------
# eco1_route.tcl : repair, incremental routing, antennas and fill of the ECO
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/eco1_lib.tcl
set_thread_count $route_threads
file mkdir $flow_dir/reports
set rc_rules $kit_dir/platform/rcx_patterns.rules

# =============================================================================
# Global routes of the changed nets
# =============================================================================
# The nets of the edits lose their wires inside the incremental session, so
# that its end gives them new guides and the router wires them again.
set names {}
set nets [open $flow_dir/eco1_nets.txt]
while {[gets $nets name] >= 0} {
  lappend names $name
}
close $nets

proc route_again {names} {
  set block [ord::get_db_block]
  set count 0
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # a pin taken off and put back marks the net as changed in the session
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    incr count
  }
  global_route -end_incremental
  return $count
}

set rerouted [route_again $names]
puts "eco: $rerouted nets routed again"

detailed_route -output_drc $flow_dir/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# =============================================================================
# Repair of the new cells
# =============================================================================
# Copied gates keep the sizes that synthesis gave them, which do not drive
# the wires of the layout. Repair runs on extracted wires with every other
# cell and every net that no new cell touches kept, so it resizes and buffers
# only around the new cells; these are legalized with the others locked and
# their nets routed again.
set new_ids [dict create]
set changes [open $flow_dir/7_1_edit_cells.txt]
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "added"} {
    dict set new_ids [[must_inst $name] getId] 1
  }
}
close $changes
set kept {}
set locked {}
set masters [dict create]
set known [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[dict exists $new_ids [$inst getId]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    continue
  }
  dict set known [$inst getId] 1
  if {$type ne "CORE_SPACER" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set open_nets [dict create]
foreach id [dict keys $new_ids] {
  foreach iterm [[odb::dbInst_getInst $block $id] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getId] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getId]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
extract_parasitics -for_timing -ext_model_file $rc_rules
read_sdc $::env(SDC)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_routed -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin_routed -skip_cell_moves -skip_placing_again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}

# cells that repair added or resized, and their nets
set repaired {}
set repair_nets {}
set changes [open $flow_dir/7_3_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getId]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    puts $changes "added\t$name\t$master\tgate"
  } elseif {[dict get $masters $name] eq $master} {
    continue
  }
  lappend repaired $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend repair_nets [$net getName]
    }
  }
}
close $changes
puts "eco: repair added or resized [llength $repaired] cells"
if {[llength $repaired]} {
  route_again [lsort -unique $repair_nets]
  detailed_route -output_drc $flow_dir/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# =============================================================================
# Repairs at the causes traced on release 1.1
# =============================================================================
# Weak data drivers, the core reset fork and the slow pclk branch, on the
# extracted wires of the repaired layout. Cells are resized where they stand,
# into the room of the fillers, which all come out and go in again below.
remove_fillers
extract_parasitics -for_timing -ext_model_file $rc_rules
read_sdc $::env(SDC)
source flow/eco_timing.tcl
detailed_route -output_drc $flow_dir/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# =============================================================================
# Antennas
# =============================================================================
set diodes [repair_antennas -ratio_margin 20]
puts "eco: $diodes antenna diodes added"

# =============================================================================
# Fill and last route
# =============================================================================
# The fillers, taken out for the new and resized cells, go in again.
filler_placement -prefix eco1_FILL_ $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# Nets that the wiring check lists (a ring of wire, say) are routed again, in
# up to three rounds.
proc wiring_faults {} {
  sta::redirect_string_begin
  set count [routed_wiring_check]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ (\S+) \S+ \(} $line -> net]} {
      lappend nets $net
    }
  }
  list $count [lsort -unique $nets]
}

for {set round 0} {$round < 3} {incr round} {
  lassign [wiring_faults] wiring faulty
  if {!$wiring || ![llength $faulty]} {
    break
  }
  puts "eco: [llength $faulty] nets with wiring faults routed again"
  route_again $faulty
  detailed_route -output_drc $flow_dir/reports/7_3_route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$round == 3} {
  lassign [wiring_faults] wiring faulty
}
set violations 0
if {[file exists $flow_dir/reports/7_3_route_drc.rpt]} {
  set report [open $flow_dir/reports/7_3_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set antennas [check_antennas -report_file $flow_dir/reports/7_3_route_antennas.rpt]

write_db $flow_dir/7_3_route.odb
write_def $flow_dir/7_3_route.def

# =============================================================================
# Summary
# =============================================================================
set cones 0
set expect [open $::env(EXPECT)]
while {[gets $expect line] >= 0} {
  incr cones
}
close $expect
# The list of changed cells, for the frozen check's exceptions: the edits,
# the fillers taken out for them and the new fillers.
set counts [dict create added 0 removed 0 resized 0 fill 0 register 0]
set changes [open $flow_dir/eco1_cells.txt w]
foreach file [list $flow_dir/7_1_edit_cells.txt $flow_dir/7_2_place_cells.txt $flow_dir/7_3_repair_cells.txt] {
  set list [open $file]
  while {[gets $list line] >= 0} {
    puts $changes $line
    if {$file ne "$flow_dir/7_2_place_cells.txt"} {
      set fields [split $line "\t"]
      dict incr counts [lindex $fields 0]
      if {[lindex $fields 3] eq "register"} {
        dict incr counts register
      }
    }
  }
  close $list
}
foreach inst [$block getInsts] {
  if {[string match "eco1_FILL_*" [$inst getName]]} {
    puts $changes "added\t[$inst getName]\t[[$inst getMaster] getName]"
    dict incr counts fill
  }
}
close $changes
puts "eco: $cones cones changed, [dict get $counts added] cells added, [dict get $counts removed] removed,\
 [dict get $counts register] new registers off the scan chains, [dict get $counts fill] fillers placed again, $violations router violations, $antennas antenna violations,\
 $wiring wiring faults"
if {$violations || $antennas || $wiring} {
  error "eco: the routed ECO is not clean"
}

# =============================================================================
# Reports
# =============================================================================
extract_parasitics -for_timing -ext_model_file $rc_rules
read_sdc $::env(SDC)
puts "timing after the ECO route, propagated clocks, extracted, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
