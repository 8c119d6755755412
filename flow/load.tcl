# -----------------------------------------------------------------------------
# load.tcl : libraries, design and constraints for a layout stage
# -----------------------------------------------------------------------------
# Sourced by every stage. The stage names its start in ::env(START): the
# synthesized netlist for the first stage, else the previous stage's database.

source $::env(SETTINGS)
set kit_dir  $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set shapes   [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"]

# =============================================================================
# Libraries
# =============================================================================
# One corner, slow, unless the stage names several in ::env(CORNERS).
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach name [concat sg13g2_stdcell $shapes] {
    set views [glob -nocomplain $kit_dir/lib/${name}_${corner}_*.lib]
    if {[llength $views] != 1} {
      error "load: [llength $views] $corner views of $name in $kit_dir/lib"
    }
    read_liberty {*}$corner_option [lindex $views 0]
  }
}

# =============================================================================
# Design
# =============================================================================
if {[file extension $::env(START)] eq ".v"} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach shape $shapes {
    read_lef $kit_dir/lef/$shape.lef
  }
  read_verilog $::env(START)
  link_design sacile_t2p
} else {
  read_db $::env(START)
}

# The flow leaves scan_en free, so that shift paths get hold repair too;
# sign-off holds it by case analysis in each mode.
set ::sdc_free_test_pins 1
read_sdc $::env(SDC)

# =============================================================================
# Wire values by corner
# =============================================================================
# The platform's layer and wire values are typical. Each corner's estimates
# take them at that corner's capacitance scale: at the slow corner the
# nominal values read the worst setup path after the tree 0.19 ns better
# than the scaled ones.
proc wire_rc {} {
  global kit_dir corners corner_capacitance
  set script $kit_dir/platform/setRC.tcl
  source $script
  set lines [lsearch -all -inline -regexp [split [read [open $script]] "\n"] {^\s*(set_layer_rc\s+-layer|set_wire_rc)\s}]
  foreach corner $corners {
    set scale [dict get $corner_capacitance $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      regexp -- {-capacitance\s+(\S+)} $line -> capacitance
      regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" line
      eval $line $corner_option
    }
  }
}
wire_rc
set block [ord::get_db_block]

# =============================================================================
# Via resistance
# =============================================================================
# The platform's RC script sets each via to a tenth of the technology LEF's
# resistance, and a saved database keeps that. Sign-off extracts with the
# LEF's values, so every stage puts them back before it estimates or extracts.
set tech      [ord::get_db_tech]
set lef_layer ""
set lef_cut   0
foreach line [split [read [open $kit_dir/lef/sg13g2_tech.lef]] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set lef_layer $name
    set lef_cut   0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set lef_cut 1
  } elseif {$lef_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $lef_layer] setResistance $ohms
  }
}

# =============================================================================
# SRAM clock leads on ideal clocks
# =============================================================================
# The tree stage hangs every SRAM clock pin on a branch that leads the
# register tree by its type's lead. The placement stages, on ideal clocks,
# see that lead as a negative latency on the SRAM clock pins, so that their
# repair leaves the reads, which only the lead can mend, to the tree (642 of
# the 662 late ends at placement in run f08). The later stages never set it.
proc ideal_sram_leads {} {
  global block macro_clock_leads
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set lead [dict get $macro_clock_leads [$master getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        set_clock_latency [expr {-$lead}] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        incr pins
      }
    }
  }
  puts "sram leads: $pins SRAM clock pins lead the ideal clock"
}

if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}
