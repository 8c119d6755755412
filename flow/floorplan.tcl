# -----------------------------------------------------------------------------
# floorplan.tcl : L outline, rows, notch keep-out and tracks
# -----------------------------------------------------------------------------

source flow/load.tcl
source $flow_dir/floorplan_geometry.tcl

# =============================================================================
# Outline
# =============================================================================
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Tracks on the cells' own grid: 0.48 um across and 0.42 um up on Metal1 to
# Metal5, so that pins of every cell fall on a track.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer_name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# =============================================================================
# Rows beside the notch
# =============================================================================
# Rows that reach into the notch's keep-out end at its west edge.
lassign $keepout_area keepout_x0 keepout_y0
set dbu [$block getDbUnitsPerMicron]
set cut_x [expr {round($keepout_x0 * $dbu)}]
set cut_y [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y} {
    continue
  }
  set name    [$row getName]
  set row_site [$row getSite]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($cut_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# =============================================================================
# Notch keep-out
# =============================================================================
# The notch belongs to the key store: no cell, wire, strap or pin on any layer.
lassign $notch_area notch_x0 notch_y0 notch_x1 notch_y1
set notch_box [lmap value $notch_area { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$notch_box
foreach layer_name $all_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$notch_box
}

set_routing_layers -signal $signal_layers

write_db $flow_dir/2_1_floorplan.odb
write_def $flow_dir/2_1_floorplan.def
