# -----------------------------------------------------------------------------
# eco2_picture.tcl : ECO 2's nets and cells on the layout
# -----------------------------------------------------------------------------
# Run with QT_QPA_PLATFORM=offscreen; KIT_DIR, DEF, PNG and, for a close
# view, AREA ("x0 y0 x1 y1" in um) from the environment.

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach shape [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"] {
  read_lef $kit_dir/lef/$shape.lef
}
read_def $::env(DEF)

# cells faint, no wires but the ECO's
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

set nets [select -type Net -name "eco2_*" -highlight 0]
set cells 0
foreach group {026 042 044 045 046 058 059 070 076 086 087 088 095 096 097 101 102 103} {
  incr cells [select -type Inst -name "spare_${group}_*" -highlight 1]
}
puts "eco2 picture: $nets nets and $cells cells of the used groups highlighted"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
} else {
  set die  [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
}
gui::fit
save_image -area $area -width 2400 [file normalize $::env(PNG)]
