# -----------------------------------------------------------------------------
# eco_timing.tcl : slow data nets, core reset fork and pclk branches
# -----------------------------------------------------------------------------
# Sourced in a layout session that holds the routed database, its extracted
# parasitics and the constraints, before the incremental routing of the ECO.
# Cells are resized where they stand and none is added or removed, so every
# cell keeps its place. The nets on the pins of a changed cell lose their
# wires and are routed again from new global routes.

set block [ord::get_db_block]
set db    [ord::get_db]
if {![info exists flow_dir] || ![file isdirectory $flow_dir]} {
  error "eco_timing: no flow folder for the list of changes"
}

# =============================================================================
# Limits
# =============================================================================
# Liberty allows 2.5 ns of slew on every data pin, and the layout repairs
# aim at the nominal extraction, so buffers of size 1 were left driving
# 0.2 pF with 1.25 ns of slew at the slow corner in run s05 (setup +0.379 ns).
# A buffer or inverter whose loads see more than data_slew_aim takes the next
# size, for up to size_rounds rounds. Held cells and nets stay as they are:
# the test trees are untimed, and each port net keeps its pin buffer.
set data_slew_aim  0.7
set size_rounds    3
# The resize speeds up every path through the driver, so each one is timed
# for hold before and after. A driver whose worst hold slack is under
# hold_guard, at either corner, is not resized, and one that falls under it
# takes its old cell back. This is the margin that the flow keeps at the SRAM
# inputs, where the trial of run t01 lost 13 ps without a guard.
set hold_guard     0.1
set data_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}

# The pclk tree runs over 3 mm from its pin to the register file. In run
# s05 one branch net was routed over 2,140 um to loads 640 um away and
# carried 0.25 pF, and its registers came 0.22 ns after the mean. A branch
# buffer that drives more than clock_cap_aim takes the largest buffer, and
# its net is routed again.
set clock_cap_aim  0.08
set clock_buffer   sg13g2_buf_16

# =============================================================================
# Clock network
# =============================================================================
proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock_walk {net clock} {
  upvar #0 eco_clock_nets clock_nets
  if {[dict exists $clock_nets [$net getName]]} {
    return
  }
  dict set clock_nets [$net getName] $clock
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
        || ([string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [eco_output_net $inst]
      if {$output ne "NULL"} {
        eco_clock_walk $output $clock
      }
    }
  }
}

set eco_clock_nets {}
foreach clock_port {core_clk pclk} {
  eco_clock_walk [[$block findBTerm $clock_port] getNet] $clock_port
}

# =============================================================================
# Room in the rows
# =============================================================================
# A larger cell keeps its origin and grows to the right, so it is resized
# only where the sites beside it are free and its row goes on. Rows end at
# the notch of the L.
set eco_rows   {}
set eco_blocks {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend eco_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  dict lappend eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set eco_row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend eco_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc eco_fits {inst master} {
  global eco_rows eco_blocks eco_row_spans
  set box  [$inst getBBox]
  set x0   [$box xMin]
  set y0   [$box yMin]
  set x1   [expr {$x0 + [$master getWidth]}]
  set y1   [expr {$y0 + [$master getHeight]}]
  set inside 0
  if {[dict exists $eco_row_spans $y0]} {
    foreach span [dict get $eco_row_spans $y0] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [dict get $eco_rows $y0] {
    lassign $other left right name
    if {$name ne [$inst getName] && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  foreach other $eco_blocks {
    lassign $other left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

proc eco_resize {inst master_name} {
  global db eco_rows eco_touched eco_resized
  set master [$db findMaster $master_name]
  if {![eco_fits $inst $master]} {
    return 0
  }
  if {![dict exists $eco_resized [$inst getName]]} {
    dict set eco_resized [$inst getName] [[$inst getMaster] getName]
  }
  set box [$inst getBBox]
  set y0  [$box yMin]
  replace_cell [$inst getName] $master_name
  set row {}
  foreach other [dict get $eco_rows $y0] {
    if {[lindex $other 2] eq [$inst getName]} {
      set other [list [$box xMin] [expr {[$box xMin] + [$master getWidth]}] [$inst getName]]
    }
    lappend row $other
  }
  dict set eco_rows $y0 $row
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_touched [$net getName] 1
    }
  }
  return 1
}

proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin  [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_timing: the timer does not find pin $name"
  }
  return $pin
}

proc eco_pin_slew {iterm} {
  set pin [eco_pin $iterm]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Worst hold slack of the paths through an output, over both corners.
proc eco_hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {min($worst, [get_property [eco_pin $iterm] slack_min])}]
    }
  }
  return $worst
}

proc eco_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [eco_pin_slew $iterm])}]
    }
  }
  return $worst
}

set eco_touched      {}
set eco_resized      {}
set eco_changed_nets {}
global_route -start_incremental

# =============================================================================
# Data nets
# =============================================================================
set guarded   {}
set reverted  0
for {set round 0} {$round < $size_rounds} {incr round} {
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $eco_clock_nets [$net getName]]} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $data_sizes [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [$net isDoNotTouch]} {
      continue
    }
    if {[dict exists $guarded [$inst getName]]} {
      continue
    }
    if {[eco_load_slew $net] > $data_slew_aim} {
      lappend candidates $inst
    }
  }

  set resized 0
  set blocked 0
  set held    0
  set changed {}
  set open    {}
  foreach inst $candidates {
    if {[eco_hold_slack $inst] < $hold_guard} {
      dict set guarded [$inst getName] 1
      incr held
    } else {
      lappend open $inst
    }
  }
  foreach inst $open {
    set old [[$inst getMaster] getName]
    if {[eco_resize $inst [dict get $data_sizes $old]]} {
      lappend changed [list $inst $old]
      incr resized
    } else {
      incr blocked
    }
  }

  # hold recheck
  set undone 0
  foreach change $changed {
    lassign $change inst old
    if {[eco_hold_slack $inst] < $hold_guard} {
      eco_resize $inst $old
      if {$old eq [dict get $eco_resized [$inst getName]]} {
        dict unset eco_resized [$inst getName]
      }
      dict set guarded [$inst getName] 1
      incr undone
    }
  }
  incr reverted $undone
  puts "eco_timing: round $round, [llength $candidates] data nets over $data_slew_aim ns,\
 [expr {$resized - $undone}] drivers resized, $blocked without room, $held under the hold guard,\
 $undone taken back for hold"
  if {$resized == $undone} {
    break
  }
}
set worst_hold 1e30
dict for {name old} $eco_resized {
  set worst_hold [expr {min($worst_hold, [eco_hold_slack [$block findInst $name]])}]
}
puts [format "eco_timing: %d data drivers resized, %d taken back for hold, worst hold through them %.3f ns" \
        [dict size $eco_resized] $reverted $worst_hold]

# =============================================================================
# Core reset fork
# =============================================================================
# Hold repair put delay cells on the core reset synchronizer's output ahead
# of the fork to the next scan flop, so the whole reset tree carried 1.26 ns
# at the slow corner (recovery +1.0 ns in run s05). The reset tree load moves
# ahead of the delay cells, which stay where they are on the scan input
# branch. Any other shape of these nets stops the ECO, because the fix would
# then be unchecked.
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.stage_2*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend sync_flops $inst
  }
}
if {[llength $sync_flops] != 1} {
  error "eco_timing: [llength $sync_flops] core reset synchronizer outputs found, one expected"
}
set sync_flop [lindex $sync_flops 0]
set sync_net  [[$sync_flop findITerm Q] getNet]
if {$sync_net eq "NULL"} {
  error "eco_timing: [$sync_flop getName]/Q is not connected"
}

set chain_nets  [list $sync_net]
set delay_cells {}
set net $sync_net
while 1 {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set delays [lmap iterm $loads {expr {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $delays] != 1} {
    break
  }
  set delay [[lindex $delays 0] getInst]
  lappend delay_cells $delay
  set net [eco_output_net $delay]
  if {$net eq "NULL"} {
    error "eco_timing: delay cell [$delay getName] drives no net"
  }
  lappend chain_nets $net
}

set tree_loads {}
set scan_loads {}
foreach chain_net $chain_nets {
  foreach iterm [$chain_net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $delay_cells [$iterm getInst]] >= 0} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    } else {
      lappend tree_loads [list $iterm $chain_net]
    }
  }
}
if {[llength $tree_loads] != 1 || [llength $scan_loads] != 1 || ![llength $delay_cells]} {
  error "eco_timing: behind [$sync_flop getName] [llength $delay_cells] delay cells, [llength $tree_loads]\
 reset tree loads and [llength $scan_loads] scan inputs found, expected delay cells, one and one"
}
lassign [lindex $tree_loads 0] tree_load tree_net
set scan_load [lindex $scan_loads 0]
set tree_pin  [eco_pin $tree_load]
set scan_pin  [eco_pin $scan_load]
set before_recovery [get_property $tree_pin slack_max]
set before_removal  [get_property $tree_pin slack_min]
set before_scan     [get_property $scan_pin slack_min]

# The tap is the first net of the chain at which removal and the scan hold
# keep the hold guard. In the second trial of run t01 the synchronizer's own
# output left removal at -0.02 ns, because the reset tree's registers are
# clocked about 1 ns after the synchronizer, so part of the delay stays.
set reconnected 0
set tap_index [lsearch -exact $chain_nets $tree_net]
set tap       $tree_net
for {set index 0} {$index < $tap_index} {incr index} {
  set candidate [lindex $chain_nets $index]
  $tree_load disconnect
  $tree_load connect $candidate
  set removal [get_property $tree_pin slack_min]
  set scan    [get_property $scan_pin slack_min]
  puts [format "eco_timing: reset tree on %s, removal %.3f ns, scan hold %.3f ns" [$candidate getName] $removal $scan]
  if {$removal >= $hold_guard && $scan >= min($before_scan, $hold_guard)} {
    set tap $candidate
    break
  }
}
if {[$tap getId] != [$tree_net getId]} {
  foreach changed_net [list $tap $tree_net] {
    dict set eco_touched [$changed_net getName] 1
    dict set eco_changed_nets [$changed_net getName] 1
  }
  incr reconnected
} elseif {[$tree_load getNet] ne "NULL" && [[$tree_load getNet] getId] != [$tree_net getId]} {
  $tree_load disconnect
  $tree_load connect $tree_net
}
set after_recovery [get_property $tree_pin slack_max]
set after_removal  [get_property $tree_pin slack_min]
set after_scan     [get_property $scan_pin slack_min]
puts [format "eco_timing: %d reset tree pin reconnected (%s from %s to %s), %d of %d delay cells left on the reset tree" \
        $reconnected [get_full_name $tree_pin] [$tree_net getName] [$tap getName] \
        [lsearch -exact $chain_nets $tap] [llength $delay_cells]]
puts [format "eco_timing: core reset at %s, recovery %.3f to %.3f ns, removal %.3f to %.3f ns, scan hold %.3f to %.3f ns" \
        [get_full_name $tree_pin] $before_recovery $after_recovery $before_removal $after_removal $before_scan $after_scan]

# =============================================================================
# pclk branches
# =============================================================================
set clock_resized 0
dict for {name clock} $eco_clock_nets {
  if {$clock ne "pclk"} {
    continue
  }
  set net    [$block findNet $name]
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] || $master eq $clock_buffer} {
    continue
  }
  if {[get_property [get_nets $name] capacitance] > $clock_cap_aim && [eco_resize $inst $clock_buffer]} {
    incr clock_resized
    puts "eco_timing: [$inst getName] $master to $clock_buffer"
  }
}
puts "eco_timing: $clock_resized pclk branch buffers resized"
puts [format "eco_timing: worst setup %.3f ns, worst hold %.3f ns in this session" [worst_slack -max] [worst_slack -min]]

# =============================================================================
# Touched nets
# =============================================================================
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_timing: [dict size $eco_touched] nets to route again"

# =============================================================================
# List of changes
# =============================================================================
# Resized cells and reconnected nets keep their names, so that the comparison
# with the start database finds every start cell where it was.
set changes [open $flow_dir/eco_timing_changes.txt w]
dict for {name old} $eco_resized {
  set inst [$block findInst $name]
  puts $changes "resized\t$name\t$old\t[[$inst getMaster] getName]"
}
dict for {name -} $eco_changed_nets {
  puts $changes "reconnected\t$name"
}
close $changes
puts "eco_timing: [dict size $eco_resized] cells resized and [dict size $eco_changed_nets] nets reconnected,\
  listed in $flow_dir/eco_timing_changes.txt"
