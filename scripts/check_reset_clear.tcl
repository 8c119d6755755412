# -----------------------------------------------------------------------------
# check_reset_clear.tcl : core reset clears into the fabric-reset registers
# -----------------------------------------------------------------------------
# Run with OpenROAD, one corner a run in the functional mode (see
# sta_setup.tcl). The timer traces the clear-to-output arcs of the
# registers, so a path from the core reset synchronizers' last stages runs
# through the reset tree and every register it clears. With those last
# stages low at the pins that do not lead into the tree (the cycle in which
# the tree clears the core), no such path may reach a register that only the
# fabric reset clears.

source scripts/sta_setup.tcl

proc check_fail {message} {
  puts "reset clear check: FAIL: $message"
  exit 1
}

proc cell_pins {cell direction} {
  return [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
}

proc clears_reached {pin} {
  set count 0
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs timing] {
    if {[get_property $end lib_pin_name] eq "RESET_B"} {
      incr count
    }
  }
  return $count
}

# =============================================================================
# Synchronizer stages
# =============================================================================
set levels {}
foreach name {u_core_reset_sync u_core_fabric_reset_sync} {
  set cell [get_cells -quiet "${name}.stage_2*"]
  if {[llength $cell] != 1} {
    check_fail "no single last stage of $name"
  }
  lappend levels $cell
}
set fabric_level [get_cells -quiet "u_fabric_reset_sync.stage_2*"]
if {[llength $fabric_level] != 1} {
  check_fail "no single last stage of u_fabric_reset_sync"
}

# Loads of the core levels that lead into no reset pin form core_run
set run_loads {}
set tree_loads 0
foreach cell $levels {
  set net [get_nets -of_objects [cell_pins $cell output]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[clears_reached $load] == 0} {
      lappend run_loads $load
    } else {
      incr tree_loads
    }
  }
}
if {[llength $run_loads] == 0 || $tree_loads == 0} {
  check_fail "[llength $run_loads] loads outside the reset tree and $tree_loads into it"
}
puts "core levels: [llength $run_loads] loads outside the reset tree, $tree_loads into it"

# =============================================================================
# Registers that the core reset keeps
# =============================================================================
set kept {}
foreach end [get_fanout -from [cell_pins $fabric_level output] -endpoints_only -flat -trace_arcs timing] {
  if {[get_property $end lib_pin_name] eq "RESET_B"} {
    lappend kept [get_cells -of_objects $end]
  }
}
set data_pins {}
foreach cell $kept {
  foreach pin [cell_pins $cell input] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
}
if {[llength $data_pins] == 0} {
  check_fail "no register cleared by the fabric reset alone"
}
puts "fabric reset: [llength $kept] registers, [llength $data_pins] data pins"

# =============================================================================
# Paths through the clear arcs
# =============================================================================
proc clear_paths {levels data_pins} {
  set found {}
  foreach path_end [find_timing_paths -from $levels -to $data_pins -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set through_clear 0
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin lib_pin_name] eq "RESET_B"} {
        set through_clear 1
      }
    }
    if {$through_clear} {
      lappend found [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
  }
  return $found
}

set sta_preset_clear_arcs_enabled 1

# Without the levels held the paths exist, or the check would prove nothing
set open_paths [clear_paths $levels $data_pins]
if {[llength $open_paths] == 0} {
  check_fail "no path through a clear arc even with core_run free"
}
set worst ""
foreach path $open_paths {
  set slack [lindex $path 1]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "core_run free: %d registers reached through clear arcs, worst slack %.3f ns" \
        [llength $open_paths] [expr {$worst * 1e9}]]

foreach load $run_loads {
  set_case_analysis 0 $load
}
set held_paths [clear_paths $levels $data_pins]
foreach path $held_paths {
  lassign $path endpoint slack
  puts [format "reached with core_run low: %s (slack %.3f ns)" $endpoint [expr {$slack * 1e9}]]
}
if {[llength $held_paths] != 0} {
  check_fail "[llength $held_paths] registers reached through clear arcs with core_run low"
}
puts "reset clear check: PASS, no clear of the core reset reaches the [llength $kept] fabric-reset registers with core_run low"
