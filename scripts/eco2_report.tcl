# -----------------------------------------------------------------------------
# eco2_report.tcl : ECO 2 paths and new-net slews at one corner
# -----------------------------------------------------------------------------
# Run with OpenROAD, one corner a run (see sta_setup.tcl), as sign-off
# times a layout: one corner a session, propagated clocks.

source [file join [file dirname [info script]] sta_setup.tcl]

# =============================================================================
# Paths
# =============================================================================
puts "eco2 report: corner $corner, core_clk period [get_property [get_clocks core_clk] period] ns"
set flops [get_cells {spare_097_flop spare_101_flop spare_102_flop spare_103_flop}]
set cuts  [get_cells {spare_045_mux2 spare_046_mux2 spare_026_mux2 spare_044_mux2}]
if {[llength $flops] != 4 || [llength $cuts] != 4} {
  error "eco2 report: the ECO's flops or cuts are missing"
}
foreach {title from through} [list \
  "mask flop to its loads" [get_pins -of_objects $flops -filter "direction == output"] {} \
  "prec_ready through the cut" {} [get_pins -of_objects $cuts -filter "lib_pin_name == A0"] \
  "write select to the mask flops" {} [get_pins {spare_095_buf/X}] \
  "read select to the response" {} [get_pins {spare_096_buf/X}]] {
  foreach side {max min} {
    set options [list -path_delay $side -format end -digits 3 -group_path_count 4]
    if {$from ne ""} {
      lappend options -from $from
    }
    if {$through ne ""} {
      lappend options -through $through
    }
    puts "eco2 paths: $title, $side"
    report_checks {*}$options
  }
}

# =============================================================================
# Slews of the new nets
# =============================================================================
puts "eco2 slews: net, worst slew at a load (ns), loads"
set block [ord::get_db_block]
foreach net [lsort [lmap net [$block getNets] {expr {[string match eco2_* [$net getName]] ? [$net getName] : [continue]}}]] {
  set worst 0.0
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  foreach pin $loads {
    foreach rise_fall {rise fall} {
      set slew [get_property $pin slew_max_$rise_fall]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  puts [format "eco2 slew %-24s %6.3f %3d" $net $worst [llength $loads]]
}
