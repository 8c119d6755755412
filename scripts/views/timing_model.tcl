# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of one corner
# -----------------------------------------------------------------------------
# Run by the layout tool with the environment of scripts/sta_setup.tcl, SDC
# naming the stand-alone functional SDC of the corner, MODEL the Liberty file
# to write, LIBRARY its library name, OUTLINE the die and notch boxes,
# MODEL_SDC the copy of the SDC that the session reads, RESET_PORTS the reset
# pins and RESETS the table of their bounds.

# The driving cells of the SDC would be counted into every arc of the
# model, so the model's session reads a copy without them.
set source_sdc $::env(SDC)
if {![file exists $source_sdc]} {
  puts "FAIL: $source_sdc is missing"
  exit 1
}
set kept    {}
set dropped 0
foreach line [split [read [open $source_sdc]] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $::env(MODEL_SDC)
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::env(SDC) $model_sdc

source [file join [file dirname [info script]] .. sta_setup.tcl]
puts "timing_model: $dropped set_driving_cell lines left out of [file tail $source_sdc]"

write_timing_model -library_name $::env(LIBRARY) -cell_name sacile_t2p $::env(MODEL)

# =============================================================================
# Reset bounds
# =============================================================================
# Each reset is bounded by a maximum delay without clock latency, which the
# model's setup arc against the clock pin does not hold. The reset pins take
# the block's own figure instead: the delay from the pin to its farthest end
# plus the check there, for a release and an assertion, at a few input
# slews. The farthest end can be a test-mode multiplexer input that the func
# mode's case analysis blocks, which the timer still counts as the end of
# the bound.
set resets [open $::env(RESETS) w]
foreach port $::env(RESET_PORTS) {
  foreach slew {0 0.02 0.05 0.1 0.2 0.5 1.0 2.5} {
    set_input_transition $slew [get_ports $port]
    foreach edge {rise fall} {
      set worst {}
      foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts "FAIL: no path from the reset pin $port ($edge)"
        exit 1
      }
      set start [get_property [lindex [get_property $worst points] 0] arrival]
      set bound [expr {([$worst data_arrival_time] + [$worst margin]) * 1e9 - $start}]
      puts $resets [join [list $port $edge $slew [format %.5f $bound] [get_full_name [get_property $worst endpoint]]] \t]
    }
  }
}
close $resets

# =============================================================================
# Area of the L
# =============================================================================
# The area that the model is written with is not the block's footprint, so
# the cell takes the L's area, the die less the notch.
set boxes {}
foreach line [split [string trim [read [open $::env(OUTLINE)]]] "\n"] {
  dict set boxes [lindex $line 0] [lrange $line 1 end]
}
lassign [dict get $boxes die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $boxes notch] notch_x0 notch_y0 notch_x1 notch_y1
set area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set text [read [open $::env(MODEL)]]
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+;} $text "\\1[format %.3f $area];" text] != 1} {
  puts "FAIL: no single cell area in $::env(MODEL)"
  exit 1
}
set channel [open $::env(MODEL) w]
puts -nonewline $channel $text
close $channel
puts "timing_model: $::env(MODEL), area [format %.3f $area] um2"
