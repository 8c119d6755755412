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
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach shape $shapes {
  read_liberty $kit_dir/lib/${shape}_slow_1p08V_125C.lib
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

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too; sign-off holds them by case analysis in each mode.
set ::sdc_free_test_pins 1
read_sdc $::env(SDC)
source $kit_dir/platform/setRC.tcl
set block [ord::get_db_block]
