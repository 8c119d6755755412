# -----------------------------------------------------------------------------
# groups.tcl : regions of the pclk half, fetch unit and merge grant
# -----------------------------------------------------------------------------

proc instance_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# box in um, snapped to the rows, with a group of the given cells
proc add_region {name box insts} {
  global block dbu row_height core_y0
  lassign $box x0 y0 x1 y1
  set y0 [expr {$core_y0 + floor(($y0 - $core_y0) / $row_height) * $row_height}]
  set y1 [expr {$core_y0 + ceil(($y1 - $core_y0) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set added 0
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  set fill [expr {[instance_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "regions: %s, %d cells at (%.0f %.0f) (%.0f %.0f), %.0f%% full" \
          $name $added $x0 $y0 $x1 $y1 [expr {100 * $fill}]]
}

proc module_of {name} {
  string range $name 0 [expr {[string last . $name] - 1}]
}

# =============================================================================
# pclk half of the register file
# =============================================================================
# The registers on the pclk tree, found through its buffers, inverters and
# clock gates, and every cell of their modules go in a region below the APB
# pins, so that the tree runs from its pin to its registers a few hundred um.
set pclk_modules {}
set pclk_nets [list [[$block findBTerm pclk] getNet]]
set pclk_seen {}
while {[llength $pclk_nets]} {
  set net [lindex $pclk_nets 0]
  set pclk_nets [lrange $pclk_nets 1 end]
  if {[dict exists $pclk_seen [$net getName]]} {
    continue
  }
  dict set pclk_seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match *gcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pclk_nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set pclk_modules [module_of [$inst getName]] 1
    }
  }
}
set pclk_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [dict exists $pclk_modules [module_of [$inst getName]]]} {
    lappend pclk_cells $inst
  }
}

set apb_x1 $core_x0
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]] || [$bterm getName] in {pclk presetn}} {
    set apb_x1 [expr {max($apb_x1, [[$bterm getBBox] xMax] / double($dbu))}]
  }
}
set pclk_x0 $core_x0
set pclk_x1 [expr {min($apb_x1, $west_right)}]
set pclk_height [expr {[instance_area $pclk_cells] / $pclk_region_fill / ($pclk_x1 - $pclk_x0)}]
add_region pclk_half [list $pclk_x0 [expr {$core_y1 - $pclk_height}] $pclk_x1 $core_y1] $pclk_cells

# =============================================================================
# Fetch unit of the marker reader
# =============================================================================
# In the southeast arm's strip west of the index table, from the south edge
# where the AXI pins and the index table's first pair stand.
set fetch_cells [lmap inst [$block getInsts] { expr {[string match u_marker_reader.u_fetch.* [$inst getName]] ? $inst : [continue]} }]
set fetch_x0 [expr {$east_left}]
set fetch_x1 [expr {$east_right}]
set fetch_height [expr {[instance_area $fetch_cells] / $group_region_fill / ($fetch_x1 - $fetch_x0)}]
add_region fetch_unit [list $fetch_x0 $core_y0 $fetch_x1 [expr {$core_y0 + $fetch_height}]] $fetch_cells

# =============================================================================
# Merge write grant
# =============================================================================
# The owner registers, the write-grant registers and every cell on the paths
# between them. The region is placed after a first global placement, centred
# on where that placement put these cells.
# cells reached from the given nets through logic alone, forward to the
# inputs of registers or backward to their outputs
proc logic_cone {nets direction} {
  set seen {}
  set cone {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "backward")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal] == ($direction eq "forward")
            && [$other getSigType] ni {POWER GROUND}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $cone
}

proc merge_grant_cells {} {
  global block
  set starts {}
  set ends {}
  set start_nets {}
  set end_nets {}
  foreach inst [$block getInsts] {
    if {[string match u_merge.own_dec* [$inst getName]]} {
      lappend starts $inst
      lappend start_nets [[$inst findITerm Q] getNet]
    } elseif {[string match u_merge.last_write* [$inst getName]]} {
      lappend ends $inst
      lappend end_nets [[$inst findITerm D] getNet]
    }
  }
  if {![llength $starts] || ![llength $ends]} {
    error "regions: no owner registers or write-grant registers found in u_merge"
  }
  set after  [logic_cone $start_nets forward]
  set before [logic_cone $end_nets backward]
  set cells [concat $starts $ends]
  dict for {name inst} $after {
    if {[dict exists $before $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc add_merge_region {} {
  global dbu group_region_fill core_x0 core_y0 core_x1 core_y1
  set cells [merge_grant_cells]
  set xs [lsort -real [lmap inst $cells { expr {[[$inst getBBox] xMin] / double($dbu)} }]]
  set ys [lsort -real [lmap inst $cells { expr {[[$inst getBBox] yMin] / double($dbu)} }]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  set half [expr {sqrt([instance_area $cells] / $group_region_fill) / 2}]
  set x [expr {min(max($x, $core_x0 + $half), $core_x1 - $half)}]
  set y [expr {min(max($y, $core_y0 + $half), $core_y1 - $half)}]
  add_region merge_grant [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $cells
}
