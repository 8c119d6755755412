# -----------------------------------------------------------------------------
# trees.tcl : planned reset and test trees, SRAM capture registers
# -----------------------------------------------------------------------------
# Timing-driven global placement buffers a net of tens of thousands of loads
# for area, which left chains of up to 43 small buffers on the core reset and
# scan_en. The test ports, every net that mostly drives asynchronous resets,
# and every other net with tree_min_loads loads behind buffers and inverters
# are rebuilt here as balanced trees: the loads are split by place into
# clusters of at most tree_fanout, each cluster gets a buffer at its centre,
# and so on upwards in groups of tree_upper_fanout. Buffers grow by level,
# from tree_buffers. Repair then
# sizes them and adds repeaters on the long upper wires, except in the trees
# of the test ports: their nets are untimed in every mode, and repair shrank
# such a tree to buf_1 and threaded 1,700 inverter pairs into it (2 to 34
# cells deep), so those trees are set dont_touch as built.

source flow/load.tcl

set dbu       [$block getDbUnitsPerMicron]
set db        [ord::get_db]
set buffers   [lmap name $tree_buffers { $db findMaster $name }]
set inverter  [$db findMaster $tree_inverter]
set passing   {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc passes {inst} {
  global passing
  set master [[$inst getMaster] getName]
  foreach pattern $passing {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net through buffers and inverters, with their parity, and the
# buffers and inverters passed on the way.
proc collect {net parity} {
  global loads cells ports
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr ports
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst] && [output_net $inst] ne "NULL"} {
      lappend cells $inst
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      collect [output_net $inst] [expr {$parity ^ $flip}]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

proc centre {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Split items {x y pin} by place into groups of at most 'size', cutting the
# wider side of their box each time, so that groups stay compact.
proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
         [split_groups [lrange $sorted $cut end] $size]
}

# Repair leaves the test ports' trees as built, so a leaf whose loads spread
# over more than 250 um takes a larger buffer here, to keep the 0.6 ns slew
# limit at its loads.
set leaf_spans {250.0 sg13g2_buf_2 500.0 sg13g2_buf_4}
set leaf_far   sg13g2_buf_8
proc leaf_buffer {group} {
  global db leaf_spans leaf_far
  set xs [lmap item $group { lindex $item 0 }]
  set ys [lmap item $group { lindex $item 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach {limit name} $leaf_spans {
    if {$span <= $limit} {
      return [$db findMaster $name]
    }
  }
  return [$db findMaster $leaf_far]
}

# A tree from 'root' to the given load pins.
# Leaves take tree_fanout loads each. Above them each buffer drives
# tree_upper_fanout others, so that an upper net runs to a few far points,
# which repair then splits into plain repeater chains. With eight at every
# level, repair strung the upper nets' loads into chains of up to 55 buffers,
# and the core reset's release missed its recovery check by 1.7 ns (run r16).
proc build_tree {root pins label keep} {
  global block buffers tree_fanout tree_upper_fanout dbu made
  set items [lmap pin $pins { concat [centre $pin] [list $pin] }]
  set kept {}
  set level 0
  while {[llength $items] > ($level ? $tree_upper_fanout : $tree_fanout)} {
    set size [expr {$level ? $tree_upper_fanout : $tree_fanout}]
    incr level
    set next {}
    foreach group [split_groups $items $size] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]
      if {$keep && $level == 1} {
        set buffer [leaf_buffer $group]
      }
      incr made
      set name "tree_${label}_$made"
      set inst [odb::dbInst_create $block $buffer $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend kept $inst $net
      lappend next [list $x $y [$inst findITerm A]]
    }
    set items $next
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  if {$keep} {
    foreach object $kept {
      $object setDoNotTouch 1
    }
  }
  return $level
}

# =============================================================================
# SRAM capture registers
# =============================================================================
# An SRAM read leaves about 0.5 ns for wire at the slow corner, so each
# register that an SRAM output drives, with its enable multiplexer where it
# has one, is moved in front of its pin, just past the halo, and buffers
# between the pin and the register are taken out. Legalization then finds
# their sites in the channel. They move before the trees are planned, so
# that the trees' clusters follow them: planned after the move, a leaf of
# the scan_en tree spanned 870 um between the segment store's two capture
# rows and reached 0.97 ns of slew at its loads (run f09).
set moved 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    set cells {}
    set ports 0
    collect $net 0
    if {[llength $loads] != 1 || $ports || [lindex $loads 0 1] != 0} {
      continue
    }
    # the load is the register's D pin, or the enable multiplexer before it
    set data [lindex $loads 0 0]
    set movers [list [$data getInst]]
    if {[[$data getMTerm] getName] ne "D"} {
      set gate_net [output_net [$data getInst]]
      if {$gate_net eq "NULL" || [llength [$gate_net getITerms]] != 2 || [llength [$gate_net getBTerms]]} {
        continue
      }
      set register ""
      foreach gate_load [$gate_net getITerms] {
        if {![$gate_load isOutputSignal] && [[$gate_load getMTerm] getName] eq "D"} {
          set register [$gate_load getInst]
        }
      }
      if {$register eq ""} {
        continue
      }
      lappend movers $register
    }
    foreach cell $cells {
      set cell_net [output_net $cell]
      odb::dbInst_destroy $cell
      if {$cell_net ne "NULL" && [llength [$cell_net getITerms]] + [llength [$cell_net getBTerms]] == 0} {
        odb::dbNet_destroy $cell_net
      }
    }
    $data disconnect
    $data connect $net
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {([$pin_box yMin] + [$pin_box yMax]) / 2 < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
    }
    foreach cell $movers {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
}
puts "trees: $moved SRAM capture registers moved to their pins"

# =============================================================================
# Nets to plan
# =============================================================================
# Roots are nets driven by a cell that is no buffer, or by an input port.
# Clock nets keep their own tree.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq "" && ($driver eq "" || [passes $driver])} {
    continue
  }
  set loads {}
  set cells {}
  set ports 0
  collect $net 0
  if {$ports || ($driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]])} {
    continue
  }
  set clocked 0
  set resets 0
  foreach load $loads {
    set mterm [[lindex $load 0] getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE A_CLK B_CLK}} {
      set clocked 1
    }
    if {[$mterm getName] in {RESET_B SET_B}} {
      incr resets
    }
  }
  set reset_net [expr {[llength $loads] > $tree_fanout && 2 * $resets > [llength $loads]}]
  if {$clocked || !($port in $tree_ports || $reset_net || [llength $loads] >= $tree_min_loads)} {
    continue
  }
  lappend roots [list $net $loads $cells [expr {$port ne "" ? $port : [$net getName]}]]
}

# =============================================================================
# Rebuild
# =============================================================================
set made 0
foreach entry $roots {
  lassign $entry root loads cells name
  set removed [llength $cells]
  foreach inst $cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  set even {}
  set odd  {}
  foreach load $loads {
    if {[lindex $load 1]} {
      lappend odd [lindex $load 0]
    } else {
      lappend even [lindex $load 0]
    }
  }
  set label [regsub -all {[^A-Za-z0-9]} $name _]
  set keep [expr {$name in $tree_ports}]
  set levels [build_tree $root $even ${label} $keep]
  if {[llength $odd]} {
    # loads of the other polarity hang on one inverter at the root's driver
    incr made
    set inst [odb::dbInst_create $block $inverter "tree_${label}_inv_$made"]
    set net  [odb::dbNet_create $block "tree_${label}_inv_${made}_net"]
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    set near [[lindex $odd 0] getInst]
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set near [$iterm getInst]
      }
    }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    set levels [expr {max($levels, [build_tree $net $odd ${label}_inv $keep] + 1)}]
  }
  puts [format "trees: %-24s %6d loads (%d inverted), %5d old buffers removed, %d levels" \
          $name [llength $loads] [llength $odd] $removed $levels]
}
puts "trees: $made buffers and inverters placed"

# tree buffers stay inside the decoder regions whose flops they serve
source flow/join_groups.tcl
puts "trees: [join_groups $block] tree buffers joined the region that they stand in"

write_db $flow_dir/3_2_trees.odb
write_def $flow_dir/3_2_trees.def
