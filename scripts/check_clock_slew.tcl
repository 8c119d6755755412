# -----------------------------------------------------------------------------
# check_clock_slew.tcl : slew at every pin of the clock trees
# -----------------------------------------------------------------------------
# Run with OpenROAD, one corner and mode a run (see sta_setup.tcl).

# Record the clock-path limits that the SDC sets, wherever it sets them
set clock_path_limits {}
rename ::set_max_transition ::set_max_transition_kept
proc ::set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    foreach object $objects {
      lappend clock_path_limits [get_name $object] $value
    }
  }
  uplevel 1 [list ::set_max_transition_kept {*}$args]
}

source [file join [file dirname [info script]] sta_setup.tcl]

# kit limits, for the report only
proc liberty_limit {path pin} {
  set text [read [open $path]]
  if {$pin eq ""} {
    set found [regexp {default_max_transition\s*:\s*"?([0-9.]+)} $text -> value]
  } else {
    set pattern {pin\s*\(\s*PIN\s*\)\s*[{][^}]*?max_transition\s*:\s*"?([0-9.]+)}
    set found [regexp [string map [list PIN $pin] $pattern] $text -> value]
  }
  return [expr {$found ? $value : ""}]
}
set cell_limit [liberty_limit [lindex $liberty_files 0] ""]
if {$cell_limit eq ""} {
  setup_fail "no default_max_transition in [lindex $liberty_files 0]"
}

# =============================================================================
# Clock network pins
# =============================================================================
# Every pin on a net that carries a clock: the port, buffer and inverter
# pins, clock gates and muxes, and the register and macro clock pins.
set clock_pins {}
set clock_ports {}
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    setup_fail "clock net [$db_net getName] not found in the timing graph"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set clock_ports [get_full_name $port] $port
  }
}
if {[dict size $clock_pins] == 0} {
  setup_fail "no pin carries a clock"
}

set sdc_limit {}
foreach {clock value} $clock_path_limits {
  if {![dict exists $sdc_limit $clock] || $value < [dict get $sdc_limit $clock]} {
    dict set sdc_limit $clock $value
  }
}
if {[dict size $sdc_limit] == 0} {
  puts "note: the SDC sets no clock-path max transition; the slews are reported against the kit's Liberty limits"
} else {
  dict for {clock value} $sdc_limit {
    puts "SDC clock-path max transition: $clock $value ns"
  }
}

# =============================================================================
# Slews
# =============================================================================
set groups {}
set counts {}
set over {}
set macro_limits {}
# The clock ports come first, judged by the tightest limit of any clock
set tightest [expr {[dict size $sdc_limit] ? [tcl::mathfunc::min {*}[dict values $sdc_limit]] : ""}]
dict for {name port} $clock_ports {
  set slew [get_property $port slew_max]
  if {![dict exists $groups ports] || $slew > [lindex [dict get $groups ports] 0]} {
    dict set groups ports [list $slew $name]
  }
  dict incr counts ports
  if {$tightest ne "" && $slew > $tightest} {
    lappend over [list $slew $tightest $name]
  }
}

dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    setup_fail "no slew at $name"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match RM_* $master]} {
    set group "macro clock pins"
    set key $master/$pin_name
    if {![dict exists $macro_limits $key]} {
      set path [lsearch -inline -glob $liberty_files "*/${master}_*"]
      dict set macro_limits $key [liberty_limit $path $pin_name]
    }
  } elseif {[get_property $pin is_register_clock]} {
    set group "register clock pins"
  } elseif {[string match *gcp* $master]} {
    set group "clock gates"
  } elseif {[string match *mux* $master]} {
    set group "muxes"
  } elseif {[string match *buf* $master] || [string match *inv* $master] || [string match *dlygate* $master]} {
    set group "buffers and inverters"
  } else {
    set group "other cells"
  }
  if {![dict exists $groups $group] || $slew > [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slew $name]
  }
  dict incr counts $group

  # Which clock: the tightest limit of the clocks on the pin
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $sdc_limit $clock_name]} {
      set value [dict get $sdc_limit $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $limit $name]
  }
}

puts [format "%-24s %6s %10s %10s  %s" group pins "worst ns" "kit limit" "at"]
dict for {group entry} $groups {
  lassign $entry slew name
  set kit_limit $cell_limit
  if {$group eq "macro clock pins" && [dict size $macro_limits]} {
    set kit_limit [tcl::mathfunc::min {*}[dict values $macro_limits]]
  }
  set mark [expr {$slew > $kit_limit ? "over" : ""}]
  puts [format "%-24s %6d %10.3f %10s  %s %s" $group [dict get $counts $group] $slew "$kit_limit" $name $mark]
}
puts [format "kit Liberty limit: %.3f ns at cell pins" $cell_limit]
dict for {key value} $macro_limits {
  puts [format "kit Liberty limit: %s ns at %s" $value $key]
}

set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 9] {
  lassign $entry slew limit name
  puts [format "FAIL: slew %.3f ns at %s, over the clock-path limit %.3f ns" $slew $name $limit]
}
if {[llength $over] > 10} {
  puts "FAIL: ... [expr {[llength $over] - 10}] more pins over the limit are counted, not printed"
}
puts "clock slew $corner [file rootname [file tail $sdc_file]]: [expr {[llength $over] ? "FAIL ([llength $over])" : "PASS"}]"
exit [expr {[llength $over] ? 1 : 0}]
