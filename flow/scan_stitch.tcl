# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# -----------------------------------------------------------------------------
# Chains 0 to 14 hold the core_clk flops, cut into equal lengths along a
# serpentine over the die; chain 15 holds the pclk flops.

source flow/load.tcl

set dbu          [$block getDbUnitsPerMicron]
set core_chains  15
set die_height   [[$block getDieArea] yMax]
set bands        60

# clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_of($net)]} {
      set clock_of($start) $clock_of($net)
      return $clock_of($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# A first synchronizer stage takes its data from another clock, a port or a
# tie. Placement buffers the shared tie nets, so the data is traced back
# through buffers and inverters.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_sdf* $master]} {
      return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $clock}]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A flop has a reset when its RESET_B comes, through buffers and inverters,
# from a port or a logic cell, not from a tie cell.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A flop behind a clock gate, traced back through buffers and inverters.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan out must be known in functional mode after reset, so a chain ends on
# a flop that is reset and that takes its data in its own clock domain. The
# first and last flops of a chain are port registers, which must sit near
# the clock's mean arrival, so neither stands behind a clock gate, whose
# branches came up to 0.85 ns late in run r14.
proc good_end {inst clock} {
  expr {[has_reset $inst] && ![first_stage $inst $clock] && ![gated $inst]}
}

proc good_start {inst clock} {
  expr {![gated $inst]}
}

# =============================================================================
# Flops by clock
# =============================================================================
set flops(core_clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from core_clk or pclk"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y * $bands / $die_height)}]
  set key  [expr {$band % 2 ? -$x : $x}]
  lappend flops($clock) [list $band $key $inst]
}

set order(core_clk) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops(core_clk)]] { lindex $entry 2 }]
set order(pclk)     [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops(pclk)]] { lindex $entry 2 }]

set chains {}
set total [llength $order(core_clk)]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list $chain core_clk [lrange $order(core_clk) $first $last]]
}
lappend chains [list $core_chains pclk $order(pclk)]

# =============================================================================
# Stitch
# =============================================================================
foreach entry $chains {
  lassign $entry chain clock members
  if {![llength $members]} {
    error "scan_stitch: chain $chain has no flop"
  }

  # swap in the nearest good end before the last flop
  set end [expr {[llength $members] - 1}]
  if {![good_end [lindex $members $end] $clock]} {
    set found 0
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {[good_end [lindex $members $index] $clock]} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $end]
        lset members $end $swap
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan_stitch: chain $chain has no reset flop outside a synchronizer's first stage and a clock gate to end on"
    }
  }

  # and the nearest flop outside a clock gate at the start
  if {![good_start [lindex $members 0] $clock]} {
    set found 0
    for {set index 1} {$index < $end} {incr index} {
      if {[good_start [lindex $members $index] $clock]} {
        set swap [lindex $members $index]
        lset members $index [lindex $members 0]
        lset members 0 $swap
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan_stitch: chain $chain has no flop outside a clock gate to start on"
    }
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # the scan output port leaves its tie cell for the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "scan_stitch: chain %2d, %-8s %5d flops, starts on %s, ends on %s" $chain $clock [llength $members] \
          [[lindex $members 0] getName] [[lindex $members end] getName]]
}

write_db $flow_dir/3_2_scan_stitch.odb
write_def $flow_dir/3_2_scan_stitch.def
