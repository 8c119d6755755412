# -----------------------------------------------------------------------------
# regions.tcl : placement regions of the header decoders
# -----------------------------------------------------------------------------
# The decoders take a grid of regions in the southwest corner, two rows high,
# above a strip along the south edge for the AXI read unit and west of a
# strip for the dispatcher. Each region is sized from its decoder's cell
# area so that the decoder fills decoder_region_fill of it. Decoders that the
# corner cannot hold at that fill go to the free strips of the arms: the
# northwest arm's west part below the head/tail table, then the southeast
# arm west of the index table.

source $flow_dir/floorplan_geometry.tcl
set dbu  [$block getDbUnitsPerMicron]
set side [expr {[lindex $notch_area 2] - [lindex $notch_area 0]}]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# macro extents that bound the free boxes
set corner_top   [expr {$side - $core_margin}]
set west_right   [expr {$side}]
set west_top     $core_y1
set east_left    [expr {2 * $side}]
set east_right   $core_x1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {$x1 <= 2 * $side && $y0 < $corner_top && $y0 > $side / 2} {
    set corner_top $y0
  }
  if {$x1 <= 2 * $side && $y0 >= $side / 2 && [$box yMax] / double($dbu) < $core_y1 - $row_height} {
    set west_right [expr {min($west_right, $x0)}]
  }
  if {$x1 <= 2 * $side && [$box yMax] / double($dbu) >= $core_y1 - $row_height} {
    set west_top [expr {min($west_top, $y0)}]
  }
  if {$x0 >= 2 * $side - $macro_halo} {
    set east_right [expr {min($east_right, $x0)}]
  }
}

# decoder members by name
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^g_dec\\?\[(\d+)\\?\]\.u_dec\.} [$inst getName] -> decoder]} {
    dict lappend members $decoder $inst
  }
}
set decoders [lsort -integer [dict keys $members]]
set largest 0.0
dict for {decoder insts} $members {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set areas $decoder $area
  set largest [expr {max($largest, $area)}]
}
set needed [expr {$largest / $decoder_region_fill}]

# =============================================================================
# Slots
# =============================================================================
set slots {}

# southwest corner: two rows of as many columns as hold a region each
set grid_x0 [expr {$core_x0 + $macro_halo}]
set grid_y0 [expr {$core_y0 + $axi_strip}]
set grid_x1 [expr {2 * $side - $dispatcher_strip}]
set grid_y1 $corner_top
set row_height_grid [expr {($grid_y1 - $grid_y0) / 2.0}]
# A column counts if its decoder fills the region to the density limit at
# most, so that a corner a few um short of decoder_region_fill still holds it.
set columns [expr {int(($grid_x1 - $grid_x0) / ($largest / $region_density_max / $row_height_grid))}]
set columns [expr {min($columns, ([llength $decoders] + 1) / 2)}]
if {$columns > 0} {
  set column_width [expr {($grid_x1 - $grid_x0) / $columns}]
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {$grid_x0 + $column * $column_width}]
      set y0 [expr {$grid_y0 + $row * $row_height_grid}]
      lappend slots [list $x0 $y0 [expr {$x0 + $column_width}] [expr {$y0 + $row_height_grid}]]
    }
  }
}

# free strips of the arms, filled from the top down
foreach strip [list [list $core_x0 $side $west_right $west_top] [list $east_left $core_y0 $east_right $corner_top]] {
  lassign $strip x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  if {$width <= 0} {
    continue
  }
  set height [expr {$needed / $width}]
  for {set top $y1} {$top - $height >= $y0} {set top [expr {$top - $height}]} {
    lappend slots [list $x0 [expr {$top - $height}] $x1 $top]
  }
}

# Decoders beyond the slots are placed without a region under the global
# density target; the floorplan check then judges the density they reach.
if {[llength $slots] < [llength $decoders]} {
  puts [format "regions: note: room for %d decoder regions at %.0f%% fill, %d decoders; decoders %s have no region" \
          [llength $slots] [expr {100 * $decoder_region_fill}] [llength $decoders] [lrange $decoders [llength $slots] end]]
}

# =============================================================================
# Regions
# =============================================================================
foreach decoder $decoders slot [lrange $slots 0 [expr {[llength $decoders] - 1}]] {
  if {$slot eq ""} {
    continue
  }
  lassign $slot x0 y0 x1 y1
  set box [lmap value $slot { expr {round($value * $dbu)} }]
  set region [odb::dbRegion_create $block decoder_$decoder]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region decoder_$decoder]
  foreach inst [dict get $members $decoder] {
    $group addInst $inst
  }
  set fill [expr {[dict get $areas $decoder] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "regions: decoder %d, %d cells at (%.0f %.0f) (%.0f %.0f), %.0f%% full" \
          $decoder [llength [dict get $members $decoder]] $x0 $y0 $x1 $y1 [expr {100 * $fill}]]
}
