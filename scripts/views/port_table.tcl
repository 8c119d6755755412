# -----------------------------------------------------------------------------
# port_table.tcl : worst setup and hold slack at every port
# -----------------------------------------------------------------------------

proc worst_port_slack {side direction port} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $paths] == 0} {
    return [list none -]
  }

  # One path comes back for each path group. A reset's worst end can lie in
  # the unclocked group of its maximum delay, behind the recovery checks.
  set path [lindex $paths 0]
  foreach other [lrange $paths 1 end] {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
  list [format %.4f [get_property $path slack]] [get_full_name [get_property $path $far]]
}

# One line a port, clock ports aside: name, direction, setup and hold slack
# in ns ("none" where no path is timed), and the far end of each path.
proc write_port_table {channel} {
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_names} {
      continue
    }
    set direction [expr {$port in $outputs ? "output" : "input"}]
    lassign [worst_port_slack max $direction [get_ports $port]] setup setup_far
    lassign [worst_port_slack min $direction [get_ports $port]] hold hold_far
    puts $channel [join [list port $port $direction $setup $hold $setup_far $hold_far] \t]
  }
}
