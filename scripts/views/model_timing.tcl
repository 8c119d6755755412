# -----------------------------------------------------------------------------
# model_timing.tcl : port slack of the Liberty model in a wrapper
# -----------------------------------------------------------------------------
# Run by the layout tool. From the environment: KIT_DIR, CORNER, MODEL (the
# model's Liberty file), WRAPPER (a top with one instance u_block of it), SDC
# (the stand-alone SDC of the corner) and TABLE (the output).

proc model_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {KIT_DIR CORNER MODEL WRAPPER SDC TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    model_fail "$name is not set"
  }
}
foreach path [list $::env(MODEL) $::env(WRAPPER) $::env(SDC)] {
  if {![file exists $path]} {
    model_fail "$path is missing"
  }
}

# The kit's cells give the SDC its driving cell.
set corner_patterns {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m*}
if {![dict exists $corner_patterns $::env(CORNER)]} {
  model_fail "corner '$::env(CORNER)' is not slow, typical or fast"
}
set cells [glob -nocomplain $::env(KIT_DIR)/lib/sg13g2_stdcell_[dict get $corner_patterns $::env(CORNER)].lib]
if {[llength $cells] != 1} {
  model_fail "no single $::env(CORNER) Liberty file of the cells in $::env(KIT_DIR)/lib"
}
read_liberty [lindex $cells 0]
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design sacile_t2p_top
read_sdc $::env(SDC)

# The SDC's 5% cell derates apply to the model's delay arcs, as they will at
# the top. Its setup and hold arcs already hold the block's own derates.

set table [open $::env(TABLE) w]
puts $table "# [file tail $::env(MODEL)] in [file tail $::env(WRAPPER)], corner $::env(CORNER), [file tail $::env(SDC)]"
source [file join [file dirname [info script]] port_table.tcl]
write_port_table $table
close $table
puts "model_timing: $::env(TABLE)"
