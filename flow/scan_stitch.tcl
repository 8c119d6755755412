# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# -----------------------------------------------------------------------------
# Chains 0 to 14 hold the core_clk flops, cut into equal lengths along a
# serpentine over the die; chain 15 holds the pclk flops. Each chain starts
# and ends beside its own scan pins.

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
  lappend flops($clock) $inst
}

# =============================================================================
# Chain ends at the scan pins
# =============================================================================
# The functional mode times scan_in and scan_out at the port budgets, and
# chains that ended on flops up to 4.7 mm from their scan_out pins made
# placement resize 19,456 cells for them (run f08). Each chain therefore
# starts on the flop nearest its scan_in pin and ends on the nearest flop
# to its scan_out pin that may end a chain; the rest of the chain runs
# between them.
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# the flop of a clock nearest to a pin that passes a test and is not taken
proc nearest_flop {clock pin test} {
  global flops taken
  set point [pin_centre $pin]
  set ranked [lsort -integer -index 0 [lmap inst $flops($clock) {
    expr {[info exists taken([$inst getName])] ? [continue] : [list [distance $inst $point] $inst]}
  }]]
  foreach entry $ranked {
    set inst [lindex $entry 1]
    if {[$test $inst $clock]} {
      set taken([$inst getName]) 1
      return $inst
    }
  }
  error "scan_stitch: no flop of $clock may stand at $pin"
}

set chain_clocks {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_clocks $chain core_clk
}
lappend chain_clocks $core_chains pclk
foreach {chain clock} $chain_clocks {
  set last_flop($chain)  [nearest_flop $clock "scan_out\[$chain\]" good_end]
  set first_flop($chain) [nearest_flop $clock "scan_in\[$chain\]" good_start]
}

# =============================================================================
# Chain bodies along a serpentine
# =============================================================================
foreach clock {core_clk pclk} {
  set ranked {}
  foreach inst $flops($clock) {
    if {[info exists taken([$inst getName])]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y * $bands / $die_height)}]
    lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order($clock) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
}

# Each body runs in the direction that keeps the links to its first and
# last flops shorter.
proc link_length {from to} {
  lassign [$to getLocation] x y
  distance $from [list $x $y]
}

set chains {}
set total [llength $order(core_clk)]
foreach {chain clock} $chain_clocks {
  if {$clock eq "core_clk"} {
    set body [lrange $order(core_clk) [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  } else {
    set body $order(pclk)
  }
  set first $first_flop($chain)
  set last  $last_flop($chain)
  if {[llength $body] > 1 && [link_length $first [lindex $body end]] + [link_length [lindex $body 0] $last]
                           < [link_length $first [lindex $body 0]] + [link_length [lindex $body end] $last]} {
    set body [lreverse $body]
  }
  lappend chains [list $chain $clock [concat [list $first] $body [list $last]]]
}

# =============================================================================
# Stitch
# =============================================================================
foreach entry $chains {
  lassign $entry chain clock members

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
  puts [format "scan_stitch: chain %2d, %-8s %5d flops, starts on %s, ends on %s, %.0f and %.0f um from its pins" \
          $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] \
          [expr {[distance [lindex $members 0] [pin_centre "scan_in\[$chain\]"]] / double($dbu)}] \
          [expr {[distance [lindex $members end] [pin_centre "scan_out\[$chain\]"]] / double($dbu)}]]
}

write_db $flow_dir/3_2_scan_stitch.odb
write_def $flow_dir/3_2_scan_stitch.def
