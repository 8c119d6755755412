# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF
# -----------------------------------------------------------------------------
# Run with QT_QPA_PLATFORM=offscreen; KIT_DIR, DEF and PNG from the environment.

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach shape [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"] {
  read_lef $kit_dir/lef/$shape.lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 2.0 $::env(PNG)
