# -----------------------------------------------------------------------------
# sta_setup.tcl : one corner and one mode of a layout for timing reports
# -----------------------------------------------------------------------------
# Sourced by the clock checks. From the environment: KIT_DIR, CORNER (slow,
# typical or fast), SDC (the mode's file), LAYOUT (.def, .odb, or a gate
# netlist .v) and PARASITICS (a SPEF file of that corner, "placement" for the
# placement estimate of a layout not yet routed, or "none" for a netlist).

proc setup_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {KIT_DIR CORNER SDC LAYOUT PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    setup_fail "$name is not set"
  }
}
set kit_dir    $::env(KIT_DIR)
set corner     $::env(CORNER)
set layout     $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set sdc_file   $::env(SDC)
foreach path [list $kit_dir/shapes.txt $layout $sdc_file] {
  if {![file exists $path]} {
    setup_fail "$path is missing"
  }
}
set shapes [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"]

# =============================================================================
# Libraries of the corner
# =============================================================================
# The kit names its fast corner -40 C for the cells and -55 C for the SRAMs.
set corner_patterns {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m*}
if {![dict exists $corner_patterns $corner]} {
  setup_fail "corner '$corner' is not slow, typical or fast"
}
set pattern [dict get $corner_patterns $corner]
set liberty_files {}
foreach name [concat sg13g2_stdcell $shapes] {
  set found [glob -nocomplain $kit_dir/lib/${name}_${pattern}.lib]
  if {[llength $found] != 1} {
    setup_fail "no single $corner Liberty file for $name in $kit_dir/lib"
  }
  lappend liberty_files [lindex $found 0]
}
foreach path $liberty_files {
  read_liberty $path
}

# =============================================================================
# Design
# =============================================================================
if {[file extension $layout] ne ".odb"} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach shape $shapes {
    read_lef $kit_dir/lef/$shape.lef
  }
}
switch -- [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_def $layout
  }
  .v {
    if {$parasitics ne "none"} {
      setup_fail "a netlist without layout takes PARASITICS=none"
    }
    read_verilog $layout
    link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "sacile_t2p"}]
  }
  default {
    setup_fail "$layout is not a .def, .odb or .v file"
  }
}

# =============================================================================
# Parasitics
# =============================================================================
switch -- $parasitics {
  placement {
    source $kit_dir/platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics_note "placement estimate, not extracted"
  }
  none {
    set parasitics_note "no wires"
  }
  default {
    if {![file exists $parasitics]} {
      setup_fail "parasitics $parasitics are missing"
    }
    read_spef $parasitics
    set parasitics_note "extracted, [file tail $parasitics]"
  }
}

# =============================================================================
# Constraints
# =============================================================================
# The clock checks read the built tree, so clocks are propagated. The port
# budgets choose their reference register by the clock arrivals, so the
# constraints are read after the parasitics, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [all_clocks]] == 0} {
  setup_fail "$sdc_file creates no clock"
}
puts "setup: [file tail $layout], corner $corner, [file tail $sdc_file], $parasitics_note"
