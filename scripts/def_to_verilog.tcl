# -----------------------------------------------------------------------------
# def_to_verilog.tcl : gate netlist of a layout for simulation
# -----------------------------------------------------------------------------
# Run with OpenROAD; KIT_DIR, DEF and NETLIST from the environment.

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach shape [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"] {
  read_lef $kit_dir/lef/$shape.lef
}
read_def $::env(DEF)

# fill, decap and antenna cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
puts "def_to_verilog: wrote $::env(NETLIST)"
