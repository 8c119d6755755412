# -----------------------------------------------------------------------------
# cts.tcl : clock trees, early SRAM clocks and repair at both corners
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $place_threads
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Decoder regions end
# =============================================================================
# The regions kept each decoder in its area through placement. From here on
# they only fence out the buffers that repair adds for nets inside them:
# in run r22 the legalizer pushed 25 such buffers of the core reset tree to
# a region's edge, 600 um from their loads. Placed cells stay where they are.
set regions 0
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr regions
}
puts "cts: $regions placement regions removed"

# =============================================================================
# Early clock pins off the tree
# =============================================================================
# The tree builder would balance the SRAMs and the core reset synchronizers
# with the registers. Their clock pins are taken off before it runs, and
# afterwards the SRAMs take a feed of their own and the synchronizers an
# earlier branch, so that their clock leads the register tree: the SRAM read
# then gains the lead, and so does the release of the core reset, which
# reaches 45,000 reset pins across the die.
set early_cells {u_core_reset_sync.* u_core_fabric_reset_sync.*}
set early_clocks {}
foreach inst [$block getInsts] {
  set early [[$inst getMaster] isBlock]
  foreach pattern $early_cells {
    if {[string match $pattern [$inst getName]]} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK CLK} && [$iterm getNet] ne "NULL"} {
      lappend early_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $early_clocks] clock pins of SRAMs and reset synchronizers taken off the tree"

# =============================================================================
# Trees
# =============================================================================
# Every cell of the tree keeps the kit's fanout limit of 8, leaves included.
# -max_skew 0 asks for a balanced tree without skew on purpose, which came
# out 0.7 ns earlier at the median register than one with 0.3 ns allowed.
set cts_cluster_size 8
set tree_args {}
if {[llength [info commands tree_options]]} {
  set tree_args [tree_options $clock_slew_max $clock_slew_aim]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew 0 {*}$tree_args
set ::clock_tree_built 1
puts "area: after the tree"
report_design_area

# =============================================================================
# Roots beside the clock ports
# =============================================================================
# The tree builder put the root buffer of pclk 580 um from its pin in run
# s03. The Liberty model gives that wire as a lumped pin capacitance
# (0.079 pF), and every pclk port slack of the model missed the block's by
# 12 to 16 ps at the slow corner. Each root moves beside its pin and takes
# the largest buffer for the longer net behind it.
set root_buffer    sg13g2_buf_16
set root_span_max  20.0
set core_box [$block getCoreArea]
foreach clock_port {core_clk pclk} {
  set bterm [$block findBTerm $clock_port]
  set loads [[$bterm getNet] getITerms]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # With its registers below its pin, the pclk tree is shallow enough that
  # the port drives its first buffers directly. They get a root beside the
  # pin, or several where they are more than the fanout limit of 8, each
  # taking a run of them from west to east.
  if {[llength $loads] > 1} {
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
    set root_count [expr {([llength $loads] + 7) / 8}]
    if {$root_count == 1} {
      insert_buffer -buffer_cell $root_buffer -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
        -buffer_name ${clock_port}_root -net_name ${clock_port}_root_net
    } else {
      set by_x {}
      foreach iterm $loads {
        lappend by_x [list [lindex [[$iterm getInst] getLocation] 0] \
                        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set by_x [lsort -integer -index 0 $by_x]
      set share [expr {([llength $by_x] + $root_count - 1) / $root_count}]
      for {set index 0} {$index < $root_count} {incr index} {
        set pins {}
        foreach entry [lrange $by_x [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
          lappend pins [get_pins [lindex $entry 1]]
        }
        insert_buffer -buffer_cell $root_buffer -load_pins $pins -location [list $x $y] \
          -buffer_name ${clock_port}_root_$index -net_name ${clock_port}_root_${index}_net
      }
    }
    puts "cts: $clock_port drove [llength $loads] pins, $root_count root buffers are put beside its pin"
    continue
  }
  set root [[lindex $loads 0] getInst]
  set root_box [$root getBBox]
  set span [expr {(abs([$root_box xMin] - $pin_x) + abs([$root_box yMin] - $pin_y)) / double($dbu)}]
  if {$span <= $root_span_max} {
    puts [format "cts: root of %s stays, %.0f um from its pin" $clock_port $span]
    continue
  }
  replace_cell [$root getName] $root_buffer
  set width  [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core_box xMin]), [$core_box xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core_box yMin]), [$core_box yMax] - $height)}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "cts: root of %s, %s, moved %.0f um to its pin" $clock_port [$root getName] $span]
}
estimate_parasitics -placement

# clock arrival at a pin, midway between early and late, at one corner
proc corner_arrival {name corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no $corner arrival of $clock at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean arrival of a clock's registers at each corner, as the port budgets count it
proc corner_means {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict set means $corner [::clock_arrival::mean $pins]
  }
  return $means
}


# =============================================================================
# Early branches
# =============================================================================
# Branches are nets of the ungated part of each tree, reached from the clock
# port through buffers and pairs of inverters. An SRAM clock pin leads the
# registers' mean latency by its type's lead (macro_clock_leads) to that
# lead + macro_clock_window at the slow corner. A larger lead would take
# more setup time from the paths into the SRAMs than the read needs.
proc branches {net parity} {
  global branch_nets
  if {!$parity} {
    lappend branch_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        branches [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]
      }
    }
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean_register_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The fast corner's tree is about half as slow, but not evenly: in run r12
# two SRAM clocks led by only 0.22 and 0.28 ns there, so every SRAM clock pin
# must also lead the fast mean by macro_clock_lead_fast.
set branch_nets {}
branches [[$block findBTerm core_clk] getNet] 0
set tree_mean [mean_register_latency core_clk]
set fast_mean [dict get [corner_means core_clk] fast]

# branches with room for one more load whose driver leads the slow mean by
# lead to lead + window, each as {net driver}
proc branch_candidates {lead window} {
  global branch_nets cts_cluster_size tree_mean
  set found {}
  foreach net $branch_nets {
    set driver [driver_pin $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= $cts_cluster_size} {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival <= $tree_mean - $lead && $arrival >= $tree_mean - $lead - $window} {
      lappend found [list $net $driver]
    }
  }
  if {![llength $found]} {
    error "cts: no branch of core_clk arrives $lead to [expr {$lead + $window}] ns ahead of the register tree"
  }
  return $found
}

proc pin_distance {iterm inst} {
  set pin_box [$iterm getBBox]
  set box [$inst getBBox]
  expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}
}

set early_span   300.0
set early_buffer sg13g2_buf_16
set early_strong {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
                  sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8}

# =============================================================================
# SRAM clock feed from the root
# =============================================================================
# The SRAM clocks take a feed of their own from the clock port: a trunk of
# repeaters up from the root, and from it a branch to each channel of macro
# clock pins, whose last buffer drives those pins. With the leaves filled to
# eight, no net of the register tree within 700 um of the index table led
# the registers by 0.8 ns (run a02), and the search for such nets left 7 of
# 13 SRAMs short of their lead (run a03). An SRAM clock pin leads the
# registers' mean latency by its type's lead (macro_clock_leads) to that
# lead + macro_clock_window at the slow corner, and by macro_clock_lead_fast
# at the fast one. A branch that arrives earlier takes delay cells ahead of
# its last buffer.
#
# Repeaters stand feed_span apart: at 300 um a buf_8 stage took about 0.17 ns
# and the head/tail table led the register mean by only 0.014 ns (run k02).
# Each branch starts with a buffer beside its trunk repeater, so that no
# branch wire loads the trunk: with three branch wires on the top repeater
# the head/tail table led the fast mean by 0.290 ns (run k04).
set macro_clock_window    0.4
set macro_clock_lead_fast 0.3
set macro_pin_slew_max    0.15
set feed_span             1200.0
set feed_group_span       250.0
set feed_buffer           sg13g2_buf_16
set feed_delays           {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
set feed_delays_max       6

set feed_blocks {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend feed_blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach entry $early_clocks {
  set iterm [lindex $entry 0]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}

proc feed_blocked {x y} {
  global feed_blocks
  foreach box $feed_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# point at a distance along a path of corners, all in dbu
proc feed_point {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length && $distance <= $length} {
      set share [expr {$distance / double($length)}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
  }
  lrange $path end-1 end
}

proc feed_length {path} {
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The L between two points whose wire crosses the fewest macros.
proc feed_path {x0 y0 x1 y1} {
  global dbu
  set best ""
  set best_blocked 1e30
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    set path [list $x0 $y0 {*}$corner $x1 $y1]
    set step [expr {10 * $dbu}]
    set length [feed_length $path]
    set blocked 0
    for {set distance 0} {$distance <= $length} {incr distance $step} {
      incr blocked [feed_blocked {*}[feed_point $path $distance]]
    }
    if {$blocked < $best_blocked} {
      set best $path
      set best_blocked $blocked
    }
  }
  return $best
}

# Repeater places every feed_span along a path, each moved back along it
# out of any macro and its halo, the last one at the path's end.
proc feed_places {path} {
  global dbu feed_span
  set span [expr {round($feed_span * $dbu)}]
  set step [expr {5 * $dbu}]
  set length [feed_length $path]
  set places {}
  set last 0
  set distances {}
  for {set distance $span} {$distance < $length - $span / 2} {incr distance $span} {
    lappend distances $distance
  }
  lappend distances $length
  foreach distance $distances {
    set at $distance
    while {[feed_blocked {*}[feed_point $path $at]] && $at - $step > $last} {
      incr at -$step
    }
    if {[feed_blocked {*}[feed_point $path $at]]} {
      set at $distance
      while {[feed_blocked {*}[feed_point $path $at]] && $at < $length} {
        incr at $step
      }
    }
    set last $at
    lappend places [feed_point $path $at]
  }
  return $places
}

# a cell centred at x y (dbu) between net and a new net, which it returns
proc feed_stage {net master_name x y name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro clock pins in groups that share a channel
set feed_groups {}
foreach iterm $macro_pins {
  lassign [pin_center $iterm] x y
  set joined 0
  for {set i 0} {$i < [llength $feed_groups]} {incr i} {
    lassign [pin_center [lindex $feed_groups $i 0]] group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $feed_group_span * $dbu} {
      lset feed_groups $i end+1 $iterm
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend feed_groups [list $iterm]
  }
}

# trunk up from the root, as {y net x}
set root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set root_x [expr {$root_x + [[$root getMaster] getWidth] / 2}]
set hubs {}
set top $root_y
foreach group $feed_groups {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [pin_center $iterm] pin_x pin_y
    incr x [expr {$pin_x / [llength $group]}]
    incr y [expr {$pin_y / [llength $group]}]
  }
  lappend hubs [list $x $y]
  set top [expr {max($top, $y)}]
}
set trunk_net [feed_stage [[$block findBTerm core_clk] getNet] $feed_buffer $root_x [expr {$root_y + 2 * round($row_height * $dbu)}] sram_feed_root]
set trunk [list [list $root_y $trunk_net $root_x]]
set index 0
foreach place [feed_places [list $root_x $root_y $root_x $top]] {
  lassign $place x y
  set trunk_net [feed_stage $trunk_net $feed_buffer $x $y sram_feed_trunk_[incr index]]
  lappend trunk [list $y $trunk_net $x]
}

# a branch from the nearest trunk repeater to each group
set feed_hubs {}
foreach group $feed_groups hub $hubs {
  lassign $hub hub_x hub_y
  set tap [lindex $trunk 0]
  foreach entry $trunk {
    if {abs([lindex $entry 0] - $hub_y) < abs([lindex $tap 0] - $hub_y)} {
      set tap $entry
    }
  }
  lassign $tap tap_y net tap_x
  set name sram_feed_[[[lindex $group 0] getInst] getId]
  set net [feed_stage $net $feed_buffer $tap_x [expr {$tap_y + round($row_height * $dbu)}] ${name}_tap]
  set places [feed_places [feed_path $tap_x $tap_y $hub_x $hub_y]]
  set index 0
  foreach place [lrange $places 0 end-1] {
    set net [feed_stage $net $feed_buffer {*}$place ${name}_[incr index]]
  }
  set net [feed_stage $net $feed_buffer {*}[lindex $places end] ${name}_hub]
  foreach iterm $group {
    $iterm connect $net
  }
  lappend feed_hubs [$block findInst ${name}_hub]
  puts [format "cts: SRAM feed %s, %d clock pins, %d repeaters over %.0f um from the trunk at %.0f um" $name \
          [llength $group] [llength $places] [expr {[feed_length [feed_path $tap_x $tap_y $hub_x $hub_y]] / double($dbu)}] \
          [expr {($tap_y - $root_y) / double($dbu)}]]
}
puts "cts: SRAM feed trunk of [llength $trunk] buffers over [expr {($top - $root_y) / $dbu}] um"
estimate_parasitics -placement
set tree_mean [mean_register_latency core_clk]
set fast_mean [dict get [corner_means core_clk] fast]

# the largest slew at a macro's clock pins
proc pin_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the smallest lead of a macro's clock pins over the slow and fast means
proc pin_leads {iterms} {
  global tree_mean fast_mean
  set slow 1e9
  set fast 1e9
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slow [expr {min($slow, $tree_mean - [get_property [get_pins $name] arrival_max_rise])}]
    set fast [expr {min($fast, $fast_mean - [corner_arrival $name fast core_clk])}]
  }
  list $slow $fast
}

# delay cells ahead of each hub, the largest that keeps the lead inside the
# window first, until the slow lead is at most the window's middle
foreach hub $feed_hubs {
  set iterms [lmap iterm [[[$hub findITerm X] getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set master [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {![dict exists $macro_clock_leads $master]} {
    error "cts: no clock lead is set for $master in macro_clock_leads"
  }
  set lead [dict get $macro_clock_leads $master]
  set input [$hub findITerm A]
  set delays 0
  while {$delays < $feed_delays_max && [lindex [pin_leads $iterms] 0] > $lead + $macro_clock_window / 2} {
    set kept 0
    foreach cell $feed_delays {
      set net [$input getNet]
      $input disconnect
      lassign [$hub getLocation] x y
      set name "[$hub getName]_delay_[expr {$delays + 1}]"
      set delayed [feed_stage $net $cell $x $y $name]
      $input connect $delayed
      estimate_parasitics -placement
      lassign [pin_leads $iterms] slow fast
      if {$slow >= $lead + 0.05 && $fast >= $macro_clock_lead_fast + 0.05} {
        set kept 1
        break
      }
      set inst [$block findInst $name]
      $input disconnect
      $input connect $net
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
    }
    if {!$kept} {
      break
    }
    incr delays
  }
  foreach inst [lsort -unique [lmap iterm $iterms { $iterm getInst }]] {
    set pins [lmap iterm $iterms { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
    lassign [pin_leads $pins] slow fast
    set slew [pin_slew $pins]
    set miss [expr {$slow < $lead || $slow > $lead + $macro_clock_window || $fast < $macro_clock_lead_fast
                    || $slew > $macro_pin_slew_max}]
    puts [format "cts: %s on %s, %d delay cells, leads %.3f ns (slow) and %.3f ns (fast), clock pins %.3f ns%s" \
            [$inst getName] [$hub getName] $delays $slow $fast $slew [expr {$miss ? ", outside the aim" : ""}]]
  }
}

# =============================================================================
# Reset synchronizers on early branches
# =============================================================================
# The core reset synchronizers lead as the SRAMs do, each on the nearest
# branch with room, since the fast corner does not bind them.
set reset_clock_lead   0.8
set reset_clock_window 0.4
set reset_candidates [branch_candidates $reset_clock_lead $reset_clock_window]
set reset_clocks {}
foreach entry $early_clocks {
  lassign $entry iterm old_net
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend reset_clocks $entry
  set best ""
  set best_distance 1e30
  foreach candidate $reset_candidates {
    lassign $candidate net driver
    if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} {
      continue
    }
    set distance [pin_distance $iterm [$driver getInst]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no branch with room left for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# nets that the early pins left, once empty
foreach name [lsort -unique [lmap entry $early_clocks { [lindex $entry 1] getName }]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A reset synchronizer far from its branch gets a buffer of its own beside it.
set far_pins {}
foreach entry $reset_clocks {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  set distance [expr {[pin_distance $iterm [[driver_pin $net] getInst]] / double($dbu)}]
  if {$distance > $early_span} {
    dict lappend far_pins [$net getName] $iterm
  }
}
dict for {net_name iterms} $far_pins {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set names [lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $early_buffer -load_pins $names -load_pins_on_diff_nets \
    -location [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]] \
    -buffer_name sram_clock -net_name sram_clock_net
  puts "cts: [llength $iterms] early clock pins on $net_name take a buffer beside them"
}
estimate_parasitics -placement

# =============================================================================
# Strong drivers on the early branches
# =============================================================================
# An early branch runs a few hundred um to its SRAMs. Behind a small leaf
# buffer of the tree builder, an SRAM clock reached its pin 0.47 ns after the
# capture registers' clock in run r07, and the slow edge lengthened the read
# as well. The driver of each early branch takes a larger buffer or inverter;
# the drivers ahead of it stay, because they feed registers as well.
set early_drivers {}
foreach entry $reset_clocks {
  set driver [driver_pin [[lindex $entry 0] getNet]]
  if {$driver ne "NULL"} {
    lappend early_drivers [$driver getInst]
  }
}
set early_resized 0
foreach inst [lsort -unique $early_drivers] {
  set master [[$inst getMaster] getName]
  if {[dict exists $early_strong $master]} {
    replace_cell [$inst getName] [dict get $early_strong $master]
    incr early_resized
  }
}
puts "cts: $early_resized drivers of early branches resized"

# =============================================================================
# Late port registers on earlier branches
# =============================================================================
# A port register can run late with its whole branch: in run r17 the
# descriptor output registers behind their clock gate came 0.91 ns after the
# mean arrival, and in run r18 ungated decoder registers at the end of long
# branches 0.79 ns, over the port budgets' bound of 0.5 ns. Each port
# register that lags the slow mean by more than port_lag_max moves the clock
# pin of its clock gate, or its own where it has none, to the ungated branch
# nearest to it that arrives early enough to take the lag off, and that has
# room for one more load. Routing added up to 0.37 ns to such lags after the
# tree in run r19, so registers that lag by over 0.15 ns move, to the mean.
set port_lag_max 0.15
set port_lag_aim 0.0
set not_data {core_clk pclk core_rst_n m_axi_aresetn presetn scan_en test_mode}
set data_inputs  [lmap port [all_inputs] { expr {[get_name $port] in $not_data ? [continue] : $port} }]
proc port_register_clock_pins {} {
  global data_inputs
  set found {}
  foreach pin [concat [get_fanout -flat -from $data_inputs -endpoints_only] \
                      [get_fanin -flat -to [all_outputs] -startpoints_only]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [get_property $inst is_macro] || [string match *lgcp* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin ne "" && [lsearch [lmap clock [get_property $clock_pin clocks] { get_name $clock }] core_clk] >= 0} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $found]
}

# the clock gate ahead of a register's clock pin, through buffers and inverters
proc clock_gate_of {name} {
  global block
  set inst [$block findInst [lindex [split $name /] 0]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$driver getInst]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set slow_mean [dict get [corner_means core_clk] slow]
set late_pins {}
foreach name [port_register_clock_pins] {
  set lag [expr {[corner_arrival $name slow core_clk] - $slow_mean}]
  if {$lag <= $port_lag_max} {
    continue
  }
  set gate [clock_gate_of $name]
  set inst [expr {$gate ne "" ? $gate : [$block findInst [lindex [split $name /] 0]]}]
  dict lappend late_pins [$inst getName] $lag
}
set moved 0
dict for {inst_name lags} $late_pins {
  set inst [$block findInst $inst_name]
  set clock_iterm [$inst findITerm CLK]
  set lag [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
  set target [expr {[corner_arrival "$inst_name/CLK" slow core_clk] - $lag + $port_lag_aim}]
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach net $branch_nets {
    set driver [driver_pin $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= $cts_cluster_size || $net eq [$clock_iterm getNet]} {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival > $target || $arrival < $target - 0.3} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "cts: no earlier branch for %s, %.3f ns late" $inst_name $lag]
    continue
  }
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $best
  if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  incr moved
  puts [format "cts: %s, %d port registers %.3f ns late, moved to %s, %.0f um away" $inst_name [llength $lags] $lag \
          [$best getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
puts "cts: $moved clock pins of late port registers or their clock gates moved to earlier branches"

# =============================================================================
# Port registers at the mean arrival
# =============================================================================
# The port budgets count from the registers' mean clock arrival, so a port
# register far ahead of it takes the difference from the outside's budget.
# Registers near the clock port came 0.6 ns early in run r12, and routing
# took another 0.2 ns from the tree's estimate in run r23. Each port
# register that leads the mean by more than port_lead_max at the slow corner
# gets delay cells ahead of its clock pin, one step of 0.1 or 0.2 ns at a
# time, until it leads by less. Hold from the ports is repaired behind this,
# with data-path delay.
set port_lead_max 0.05
set port_lead_aim 0.0
set port_delay_cells {sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_1 0.1}
set port_clock_pins {}
foreach name [port_register_clock_pins] {
  dict set port_clock_pins $name 1
}
set slow_mean [dict get [corner_means core_clk] slow]
set delayed 0
foreach name [dict keys $port_clock_pins] {
  for {set step 0} {$step < 6} {incr step} {
    set lead [expr {$slow_mean - [corner_arrival $name slow core_clk]}]
    if {$lead <= $port_lead_max} {
      break
    }
    set cell sg13g2_buf_1
    foreach {candidate delay} $port_delay_cells {
      if {$delay <= $lead - $port_lead_aim} {
        set cell $candidate
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name port_clock_delay -net_name port_clock_delay_net
    estimate_parasitics -placement
    incr delayed
  }
}
puts "cts: [dict size $port_clock_pins] port registers on core_clk, $delayed delay cells ahead of their clock pins"

# =============================================================================
# Leaf drivers sized for slew
# =============================================================================
# Sign-off holds clock pins to 150 ps at the typical corner. In run r12 the
# decoders' gated branches had leaves of 200 to 500 um behind sg13g2_buf_2
# and sg13g2_buf_4, whose routed wires reached 150.6 ps. The typical slew is
# about half the slow one, and routing adds to the placement estimate, so a
# leaf driver whose register pins see more than leaf_slew_max at the slow
# corner here takes the next size up.
set leaf_slew_max 0.20
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
                sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
for {set round 0} {$round < 3} {incr round} {
  set slow_leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $leaf_slew_max} {
      continue
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set cell [get_cells -of_objects $other]
        dict set slow_leaves [get_full_name $cell] [get_property $cell ref_name]
      }
    }
  }
  set resized 0
  dict for {name master} $slow_leaves {
    if {[dict exists $leaf_sizes $master]} {
      replace_cell $name [dict get $leaf_sizes $master]
      incr resized
    }
  }
  puts "cts: round $round, [dict size $slow_leaves] leaf drivers over $leaf_slew_max ns of slew, $resized resized"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

# =============================================================================
# Repair behind the tree
# =============================================================================
# The constraints are read again with the tree built: clocks propagate, and
# the port budgets count from the clock's mean arrival at the registers.
# Hold into the SRAMs' inputs needs a margin of 0.1 ns.
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_rc
estimate_parasitics -placement
puts "area: before repair"
report_design_area
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "area: after design repair"
report_design_area
repair_timing -setup -setup_margin $setup_margin_cts
puts "area: after setup repair"
report_design_area
repair_timing -hold -hold_margin $hold_margin_cts
puts "area: after hold repair"
report_design_area

# =============================================================================
# Test trees after repair
# =============================================================================
# Repair leaves the test ports' trees as built, but its setup repair moves
# their loads: in run f10 it took the drain's clock gates and the segment
# store's input registers up to 1.1 mm away from their scan_en leaves, and 56
# pins of that tree read up to 0.77 ns of slew at the final stage. Loads over
# tree_load_span from their leaf buffer get a buffer of their own, halfway
# between the leaf and their centre, and a buffer of those trees whose pins
# still exceed the limit less the slew margin takes the next size up.
set tree_slew_max  [expr {0.6 * (1.0 - $slew_margin / 100.0)}]
set tree_load_span 250.0
set tree_far_buffer sg13g2_buf_4
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_buf_8 sg13g2_buf_16}
proc test_tree_buffers {} {
  global block tree_sizes
  lmap inst [$block getInsts] {
    expr {[$inst isDoNotTouch] && [string match tree_* [$inst getName]]
          && [dict exists $tree_sizes [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set far_buffers 0
foreach inst [test_tree_buffers] {
  set net [[$inst findITerm X] getNet]
  set far {}
  set upper 0
  foreach iterm [$net getITerms] {
    if {[string match tree_* [[$iterm getInst] getName]] && ![$iterm isOutputSignal]} {
      set upper 1
    } elseif {![$iterm isOutputSignal] && [pin_distance $iterm $inst] > $tree_load_span * $dbu} {
      lappend far $iterm
    }
  }
  if {$upper || ![llength $far]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x [expr {$load_x / [llength $far]}]
    incr y [expr {$load_y / [llength $far]}]
  }
  set x [expr {$x / 2}]
  set y [expr {$y / 2}]
  set name "[$inst getName]_far"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_far_buffer] $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  foreach object [list $net $buffer $buffer_net] {
    $object setDoNotTouch 1
  }
  incr far_buffers
}
puts "cts: $far_buffers leaves of the test trees take a buffer for their far loads"
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [test_tree_buffers] {
    if {[net_slew [[$inst findITerm X] getNet]] <= $tree_slew_max} {
      continue
    }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] [dict get $tree_sizes [[$inst getMaster] getName]]
    $inst setDoNotTouch 1
    incr resized
  }
  puts "cts: round $round, $resized buffers of the test trees over $tree_slew_max ns of slew resized"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
puts "timing after the clock tree, propagated clocks, corners $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -digits 3
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}

set means [corner_means core_clk]
foreach corner {slow fast} {
  set leads [lmap name [dict keys $port_clock_pins] {
    expr {[dict get $means $corner] - [corner_arrival $name $corner core_clk]}
  }]
  puts [format "clock: core_clk port registers at %s lead the mean by %.3f to %.3f ns" $corner \
          [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
foreach entry $early_clocks {
  set name "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
  puts [format "clock: %-44s leads the fast mean by %.3f ns" $name \
          [expr {[dict get $means fast] - [corner_arrival $name fast core_clk]}]]
}
set tree_mean [mean_register_latency core_clk]
puts [format "clock: core_clk register tree mean latency %.3f ns (slow)" $tree_mean]
foreach entry $early_clocks {
  set iterm [lindex $entry 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "clock: %-44s %.3f ns, leads the register tree by %.3f ns" $name $arrival [expr {$tree_mean - $arrival}]]
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_design_area
write_timing cts

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
