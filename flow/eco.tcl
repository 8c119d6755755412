# -----------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $route_threads
file mkdir $flow_dir/reports
set rc_rules $kit_dir/platform/rcx_patterns.rules

# =============================================================================
# Repair
# =============================================================================
# The fillers come out so that repair finds room beside its paths, and the
# rounds of repair, route and extraction run once more on the corner
# parasitics of the routed layout.
remove_fillers
source flow/routed_repair.tcl
repair_rounds eco $eco_repair_rounds

# =============================================================================
# Slew misses left by the rounds
# =============================================================================
# Design repair can leave a long net behind a small buffer over the slew
# limit (one at 0.64 ns in run s10's layout, after three rounds). The
# driving buffer or inverter of each such pin takes the largest size of its
# kind where it stands, and the nets are routed again.
corner_parasitics eco_slew
set_max_transition $eco_slew_aim [current_design]
# The layout steps hold test_mode constant, which hides its
# nets' slews from every repair, while sign-off judges the slew of every net:
# it read 0.73 ns on a buf_1 chain of test_mode across the die (run s13).
unset_case_analysis [get_ports test_mode]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
file delete {*}[glob -nocomplain $flow_dir/eco_slew*.spef]
set resized {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  # The test trees' buffers are held against repair, but a larger size
  # changes no branch of the tree (tree_scan_en_8578_far/A read 0.71 ns at
  # sign-off behind a buf_4 in run s14's first layout).
  set net [[sta::sta_to_db_pin $pin] getNet]
  set test_tree [expr {$net ne "NULL" && [string match tree_* [$net getName]]}]
  if {$net eq "NULL" || ([$net isDoNotTouch] && !$test_tree) || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set held [$inst isDoNotTouch]
  if {[string match sg13g2_buf_* $master]} {
    set stronger sg13g2_buf_16
  } elseif {[string match sg13g2_inv_* $master]} {
    set stronger sg13g2_inv_16
  } else {
    continue
  }
  if {$master ne $stronger && [$inst getName] ni $resized} {
    global_route -start_incremental
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $stronger
    $inst setDoNotTouch $held
    detailed_placement
    global_route -end_incremental
    lappend resized [$inst getName]
  }
}
if {[llength $resized]} {
  detailed_route -droute_end_iter 64 -verbose 0
}
puts "eco: [llength $resized] drivers of slew misses resized ([join $resized { }])"

# A miss behind a driver that is already the largest of its kind comes from
# the wire alone, or from a driver that has no larger size, such as a
# flip-flop. In run i21d such wires ran from the reorder buffer's channel
# across its lower macro row, which no signal layer crosses, and the router
# took them 1.8 to 2.1 mm around through the channel between the row's two
# macros (0.72 ns behind a buf_16, and 0.89 ns with buffers at the macro's
# edges). A wire whose straight line crosses a macro takes a buffer at each
# end of the wider gap beside that macro, so that each part is about a
# third as long. Any other takes a buffer an eighth of the way from its
# driver, which then drives the wire: halfway, a buf_8 loaded an index-table
# address flip-flop to 0.81 ns (run s13's second layout). Behind a buf_8 or
# a buf_16 the wire alone is too long, and the buffer an eighth of the way
# drove the rest to 0.72 ns (frame_addr[17], sign-off run s19), so there a
# buf_8 goes halfway.
proc macro_crossing {x y0 y1} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # a pin on the macro's far edge counts as crossed
    set box [$inst getBBox]
    set edge [expr {2 * [$block getDefUnits]}]
    if {$x <= [$box xMin] || $x >= [$box xMax]
        || min($y0, $y1) >= [$box yMin] + $edge || max($y0, $y1) <= [$box yMax] - $edge} {
      continue
    }
    # free edges of the row beside this macro
    set west [[$block getCoreArea] xMin]
    set east [[$block getCoreArea] xMax]
    # other macros and the notch's routing keep-out bound the gaps; the
    # placement blockages of the routing channels between macros do not
    set bounds [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
    foreach other [$block getInsts] {
      if {$other ne $inst && [[$other getMaster] isBlock]} {
        lappend bounds [$other getBBox]
      }
    }
    foreach other_box $bounds {
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {[$other_box xMax] <= [$box xMin]} {
        set west [expr {max($west, [$other_box xMax])}]
      } elseif {[$other_box xMin] >= [$box xMax]} {
        set east [expr {min($east, [$other_box xMin])}]
      }
    }
    # halfway across the gap, but no further than 20 um from the macro
    set reach [expr {20 * [$block getDefUnits]}]
    if {[$box xMin] - $west >= $east - [$box xMax]} {
      set gap_x [expr {[$box xMin] - min(([$box xMin] - $west) / 2, $reach)}]
    } else {
      set gap_x [expr {[$box xMax] + min(($east - [$box xMax]) / 2, $reach)}]
    }
    return [list $gap_x [$box yMin] [$box yMax]]
  }
  return {}
}

corner_parasitics eco_split
set_max_transition $eco_slew_aim [current_design]
unset_case_analysis [get_ports test_mode]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
file delete {*}[glob -nocomplain $flow_dir/eco_split*.spef]
set dbu [$block getDefUnits]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set split {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || $pin_name in $split} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [$load isOutputSignal]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_box [$driver getBBox]
  set load_box [$load getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  set places {}
  set crossing [macro_crossing $load_x $driver_y $load_y]
  if {[llength $crossing]} {
    lassign $crossing gap_x macro_y0 macro_y1
    set above [list $gap_x [expr {$macro_y1 + $row_step}]]
    set below [list $gap_x [expr {$macro_y0 - 2 * $row_step}]]
    set places [expr {$load_y < $driver_y ? [list $above $below] : [list $below $above]}]
    set split_cell sg13g2_buf_8
  } elseif {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
    lappend places [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    set split_cell sg13g2_buf_8
  } else {
    lappend places [list [expr {$driver_x + ($load_x - $driver_x) / 8}] [expr {$driver_y + ($load_y - $driver_y) / 8}]]
    set split_cell sg13g2_buf_4
  }
  # buffers from the load back towards the driver
  global_route -start_incremental
  set target $pin
  foreach place [lreverse $places] {
    lassign $place x y
    insert_buffer -buffer_cell $split_cell -load_pins [list $target] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_split -net_name slew_split_wire
    set buffer [[[[sta::sta_to_db_pin $target] getNet] getFirstOutput] getInst]
    set target [get_pins [$buffer getName]/A]
  }
  detailed_placement
  global_route -end_incremental
  lappend split $pin_name
}
if {[llength $split]} {
  detailed_route -droute_end_iter 64 -verbose 0
}
puts "eco: [llength $split] wires of slew misses split ([join $split { }])"

# =============================================================================
# Local ties
# =============================================================================
# Placement already puts the constant loads on held local ties. The tree
# stage's cells and any constant net that a repair reached since are swept
# up here, after the last repair, and their nets routed with the rest.
source flow/ties.tcl
global_route -start_incremental
rebuild_ties

# =============================================================================
# SRAM address diodes
# =============================================================================
# Sign-off's antenna check read SRAM address nets at ratios of 215 and 239
# against 200 where the router's own check passed, because an address pin
# has little gate area and its net runs far on Metal2. Every SRAM address
# pin therefore takes a diode of its own, put on the pin and moved to the
# nearest free site by the legalizer. Held tie nets are short and keep none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || ![$iterm isInputSignal] || ![string match {*_ADDR*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sram_address_diode_$diodes"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
puts "eco: $diodes SRAM address pins take a diode"
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================
# Sign-off's antenna check found an SRAM address net at a ratio of 215
# against 200 where the router's own check passed, so diodes go in with a
# fifth of the ratio in hand, before the fillers take the free sites.
repair_antennas -ratio_margin 20

# =============================================================================
# Fillers and last route
# =============================================================================
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $flow_dir/reports/5_3_eco_drc.rpt]} {
  set report [open $flow_dir/reports/5_3_eco_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: $violations violations left by the router"
puts "eco: [check_antennas -report_file $flow_dir/reports/5_3_eco_antennas.rpt] antenna violations"
if {[llength [info commands routed_wiring_check]]} {
  routed_wiring_check
}

write_db $flow_dir/5_3_eco.odb
write_def $flow_dir/5_3_eco.def

# =============================================================================
# Reports
# =============================================================================
corner_parasitics 5_3_eco
puts "timing after the routed repair, propagated clocks, extracted at each corner's scale, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_design_area
write_timing eco
