# -----------------------------------------------------------------------------
# join_groups.tcl : buffers join the placement region that they stand in
# -----------------------------------------------------------------------------
# A cell outside a region's group may not be legalized inside the region, so
# every tree buffer that served a decoder was pushed out of the decoder's
# region into the strips around it. Before each legalization every buffer or
# inverter that is not a decoder's own cell leaves its group, and joins the
# group of the region that it stands in if it drives or is driven by a cell
# of that group; passes repeat until the upper levels of the trees have
# joined too. Repair rewires the trees, so membership is judged afresh each
# time. Joining by loads alone pulled buffers that repair had put at the
# driver's end into the loads' region, up to 2.7 mm away. Spare cells join
# by their group's place instead, in join_spares.

source flow/spares_join.tcl

proc join_groups {block} {
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    if {[regexp {^g_dec\\?\[\d+\\?\]\.u_dec\.} [$inst getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend candidates [list $inst $group]
        break
      }
    }
  }

  set joined 0
  while {1} {
    set left {}
    foreach entry $candidates {
      lassign $entry inst group
      set name [$group getName]
      set related 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_group [[$other getInst] getGroup]
          if {[$other getInst] ne $inst && $other_group ne "NULL" && [$other_group getName] eq $name} {
            set related 1
            break
          }
        }
        if {$related} {
          break
        }
      }
      if {$related} {
        $group addInst $inst
        incr joined
      } else {
        lappend left $entry
      }
    }
    if {[llength $left] == [llength $candidates]} {
      break
    }
    set candidates $left
  }
  join_spares $block
  return $joined
}
