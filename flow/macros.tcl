# -----------------------------------------------------------------------------
# macros.tcl : SRAM placement and halos
# -----------------------------------------------------------------------------

source flow/load.tcl

source $flow_dir/macro_placement.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows end a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_dir/2_2_macros.odb
write_def $flow_dir/2_2_macros.def
