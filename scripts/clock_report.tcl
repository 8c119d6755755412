# -----------------------------------------------------------------------------
# clock_report.tcl : clock arrival at port registers and macros
# -----------------------------------------------------------------------------
# Run with OpenROAD, one corner a run (see sta_setup.tcl), in the functional
# mode. Only the macros' lead over the register tree is judged here: the
# skew at the port registers is reported for the run record, and sign-off
# judges it.

source [file join [file dirname [info script]] sta_setup.tcl]

set macro_lead_min [expr {[info exists ::env(MACRO_LEAD)] ? $::env(MACRO_LEAD) : 0.3}]
set macro_slack_margin 0.05
set macros_wanted  [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : 13}]
set not_data {core_clk pclk core_rst_n m_axi_aresetn presetn scan_en test_mode scan_in*}

proc clock_pin_of {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e6} {
    setup_fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc is_macro {inst} {
  return [string match RM_* [get_property $inst ref_name]]
}

# register clock pins behind a list of timing endpoints or startpoints
proc register_clock_pins {pins} {
  set result {}
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [is_macro $inst]} {
      continue
    }
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin ne ""} {
      dict set result [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $result]
}

proc summary {label pins} {
  global rows
  if {![llength $pins]} {
    setup_fail "no pin in the group '$label'"
  }
  set values [lmap pin $pins { arrival $pin }]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $mean $low $high [expr {$high - $low}]]
  return $mean
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "none"}]
}

# =============================================================================
# Groups
# =============================================================================
set data_inputs  [get_ports -quiet [lmap port [all_inputs] {
  set name [get_name $port]
  expr {[lsearch -glob $not_data $name] < 0 ? $name : [continue]}
}]]
set data_outputs [get_ports -quiet [lmap port [all_outputs] {
  set name [get_name $port]
  expr {[string match scan_out* $name] ? [continue] : $name}
}]]
set input_registers  [register_clock_pins [get_fanout -flat -from $data_inputs -endpoints_only]]
set output_registers [register_clock_pins [get_fanin -flat -to $data_outputs -startpoints_only]]

set macro_pins {}
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
set macro_insts [lsort -unique [lmap pin $macro_pins { get_full_name [get_cells -of_objects $pin] }]]

puts [format "%-34s %6s %8s %8s %8s %8s" "clock arrival (ns, rise, late)" pins mean min max spread]
set failures {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set tree [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[is_macro [get_cells -of_objects $pin]] ? [continue] : $pin}
  }]
  if {![llength $tree]} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  set tree_mean($clock) [summary "$clock register tree" $tree]
  foreach {label group} [list "input port registers" $input_registers "output port registers" $output_registers] {
    set pins [lmap pin $group { expr {[clock_of $pin] eq $clock ? $pin : [continue]} }]
    if {[llength $pins]} {
      summary "$clock $label" $pins
    }
  }
}

# =============================================================================
# Macros
# =============================================================================
# Each macro clock pin must lead the register tree of its clock by the
# plan's 0.3 ns, or by the bound that the specification derives at each
# corner from the paths that the lead serves: the lead less the smaller of
# the worst read (setup) slack from the macro and the worst hold slack at its
# inputs, plus a margin of 0.05 ns. The lead over the macro's own capture
# registers is printed beside it.
if {[llength $macro_insts] != $macros_wanted} {
  lappend failures "[llength $macro_insts] macros found, $macros_wanted expected"
}
if {[llength $macro_pins]} {
  summary "macro clock pins" $macro_pins
}
# Worst slack of the paths that the lead serves at this corner: the read
# from the macro's outputs (setup) and the hold at its inputs.
proc worst_slack {side args} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$slack ne "" && ![string match *INF* $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "%-48s %-8s %8s %10s %12s %10s %10s %9s" "macro clock pin" clock arrival "tree lead" "capture lead" \
        "read slk" "hold slk" "bound"]
foreach pin $macro_pins {
  set clock [clock_of $pin]
  if {![info exists tree_mean($clock)]} {
    lappend failures "[get_full_name $pin] is on clock $clock, which has no register tree"
    continue
  }
  set inst [get_cells -of_objects $pin]
  set outputs [lmap output [get_pins -of_objects $inst] {
    expr {[get_property $output direction] eq "output" ? $output : [continue]}
  }]
  set capture [register_clock_pins [get_fanout -flat -from $outputs -endpoints_only]]
  set value [arrival $pin]
  set lead [expr {$tree_mean($clock) - $value}]
  if {[llength $capture]} {
    set capture_sum 0.0
    foreach capture_pin $capture {
      set capture_sum [expr {$capture_sum + [arrival $capture_pin]}]
    }
    set capture_lead [format %12.3f [expr {$capture_sum / [llength $capture] - $value}]]
  } else {
    set capture_lead [format %12s none]
  }
  set inputs [lmap input [get_pins -of_objects $inst] {
    expr {[get_property $input direction] eq "input" && ![get_property $input is_register_clock] ? $input : [continue]}
  }]
  set read_slack [worst_slack max -from $outputs]
  set hold_slack [worst_slack min -to $inputs]
  if {$read_slack > 1e29 || $hold_slack > 1e29} {
    lappend failures "[get_full_name $pin]: no timed read or input path to derive its bound from"
    continue
  }
  # the lead may fall by the smaller slack, less the margin, but the plan's
  # lead always suffices
  set bound [expr {min($macro_lead_min, $lead - min($read_slack, $hold_slack) + $macro_slack_margin)}]
  puts [format "%-48s %-8s %8.3f %10.3f %s %10.3f %10.3f %9.3f" [get_full_name $pin] $clock $value $lead $capture_lead \
          $read_slack $hold_slack $bound]
  if {$lead < $bound} {
    lappend failures [format "%s leads the %s register tree by %.3f ns, under its bound of %.3f ns" \
                        [get_full_name $pin] $clock $lead $bound]
  }
}

foreach message [lrange $failures 0 19] {
  puts "FAIL: $message"
}
if {[llength $failures] > 20} {
  puts "FAIL: ... [expr {[llength $failures] - 20}] more are counted, not printed"
}
puts "clock report $corner: [expr {[llength $failures] ? "FAIL ([llength $failures])" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
