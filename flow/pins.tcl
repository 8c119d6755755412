# -----------------------------------------------------------------------------
# pins.tcl : pin placement by interface and edge
# -----------------------------------------------------------------------------

source flow/load.tcl

source $flow_dir/pin_placement.tcl

write_db $flow_dir/2_3_pins.odb
write_def $flow_dir/2_3_pins.def
