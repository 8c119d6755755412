# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF
# -----------------------------------------------------------------------------
# Run with QT_QPA_PLATFORM=offscreen; KIT_DIR, DEF and PNG from the environment.
# With MARKERS naming a congestion or DRC report in the router's format, its
# boxes are drawn over the cells.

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

# a routed layout shows its signal wires on every routing layer
if {[info exists ::env(ROUTED)] && $::env(ROUTED) ne ""} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
}

if {[info exists ::env(MARKERS)] && $::env(MARKERS) ne ""} {
  if {![file exists $::env(MARKERS)]} {
    error "picture: $::env(MARKERS) is missing"
  }
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(MARKERS)]
  gui::select_marker_category $category
  puts "picture: [$category getMarkerCount] markers from $::env(MARKERS)"
}
# the whole die, 2,400 pixels wide
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
gui::fit
save_image -area $area -width 2400 [file normalize $::env(PNG)]
