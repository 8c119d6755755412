# -----------------------------------------------------------------------------
# spares_join.tcl : spare groups join the placement region they stand in
# -----------------------------------------------------------------------------
# A region fences out every cell outside its group, so spares left out of a
# decoder's group were pushed to the region's edge. Every cell of a spare
# group joins the group of the region that holds the group's centre, so a
# group is never split by a region's edge.

proc join_spares {block} {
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

  # cells and centre of each group
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    dict lappend members $index $inst
  }

  set joined 0
  dict for {index insts} $members {
    set x 0
    set y 0
    foreach inst $insts {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $insts]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $insts]}]
    }
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        foreach inst $insts {
          $group addInst $inst
        }
        incr joined
        break
      }
    }
  }
  puts "spares: $joined of [dict size $members] spare groups joined the region that they stand in"
  return $joined
}
