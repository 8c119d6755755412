# -----------------------------------------------------------------------------
# eco1_place.tcl : new cells legalized among locked ones
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/eco1_lib.tcl
set_thread_count $route_threads

set added {}
set changes [open $flow_dir/7_1_edit_cells.txt]
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "added"} {
    lappend added [must_inst $name]
  }
}
close $changes
set new_ids [dict create]
foreach inst $added {
  dict set new_ids [$inst getId] 1
}

# =============================================================================
# Room for the new cells
# =============================================================================
# Every filler comes out, because new cells gather beside the registers that
# drive them, where fillers within a few microns left too little room and
# legalization moved a cell 1.6 mm. The route step fills the gaps again.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
set changes [open $flow_dir/7_2_place_cells.txt w]
close $changes
puts "eco: $fillers fillers removed"

# =============================================================================
# Legalization
# =============================================================================
# Every other cell is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_ids [$inst getId]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst $added {
  dict set start_places [$inst getId] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set farthest 0
set farthest_name ""
foreach inst $added {
  lassign [dict get $start_places [$inst getId]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
puts [format "eco: %d new cells placed, the farthest %.1f um from its start (%s)" \
  [llength $added] [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $farthest_name]

write_db $flow_dir/7_2_place.odb
