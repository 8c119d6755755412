# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of one corner
# -----------------------------------------------------------------------------
# Run by the layout tool with the environment of scripts/sta_setup.tcl, SDC
# naming the stand-alone functional SDC of the corner, MODEL the Liberty file
# to write, LIBRARY its library name, OUTLINE the die and notch boxes and
# MODEL_SDC the copy of the SDC that the session reads.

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
