# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only ECOs
# -----------------------------------------------------------------------------
# Runs on the first global placement, so that the groups follow the placed
# logic, and before the scan stitch, which then puts each group's flop on a
# core_clk chain like any other gated flop.

source flow/load.tcl
source flow/ties.tcl

set dbu [$block getDbUnitsPerMicron]
set db  [ord::get_db]

# logic gates of a group, dont_touch, inputs tied low, outputs open
set spare_gates {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  a21oi   sg13g2_a21oi_1
  o21ai   sg13g2_o21ai_1
  mux2    sg13g2_mux2_1
  buf     sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1
set spare_gate sg13g2_slgcp_1
set spare_tie  sg13g2_tielo

# =============================================================================
# Nets the groups join
# =============================================================================
set clock_net   [[$block findBTerm core_clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spares: core_clk or scan_en has no net"
}

# root of a flop's reset through buffers and inverters, with its parity
proc reset_root {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  set parity 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} {
      return [list [$net getName] $parity]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list [$net getName] $parity]
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* $master]}]
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The core reset is the reset that most flops take. Placement has buffered
# it by now, so each spare flop takes the reset net of the nearest flop on
# it, with the same polarity, and the planned reset tree takes it in.
set flops_by_reset {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend flops_by_reset [reset_root $inst] $inst
  }
}
set reset_root ""
set reset_flops {}
dict for {root insts} $flops_by_reset {
  if {$root ne "" && [llength $insts] > [llength $reset_flops]} {
    set reset_root $root
    set reset_flops $insts
  }
}
if {$reset_root eq ""} {
  error "spares: no flop has a reset"
}
puts [format "spares: core reset %s, %s, on %d flops" [lindex $reset_root 0] \
        [expr {[lindex $reset_root 1] ? "inverted" : "direct"}] [llength $reset_flops]]

proc nearest_reset {x y} {
  global reset_flops dbu
  set best ""
  set best_distance 1e30
  foreach inst $reset_flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x / double($dbu) - $x) + abs($flop_y / double($dbu) - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  [$best findITerm RESET_B] getNet
}

# =============================================================================
# Places
# =============================================================================
# flow/place_spares.py gives the groups' places, numbered from the
# south-west corner.
source $flow_dir/spare_places.tcl
set groups [llength $spare_places]

# =============================================================================
# Groups
# =============================================================================
# A group's cells are set down end to end in a block of rows around its
# place, and the legalization of the detailed placement stage finds their
# sites.
set block_width 20.0
proc add_cell {name master} {
  global block db dbu block_x0 block_y0 block_width row_height cursor_x cursor_y
  set master [$db findMaster $master]
  set width [expr {[$master getWidth] / double($dbu)}]
  if {$cursor_x > 0 && $cursor_x + $width > $block_width} {
    set cursor_x 0.0
    set cursor_y [expr {$cursor_y + $row_height}]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($block_x0 + $cursor_x) * $dbu)}] [expr {round(($block_y0 + $cursor_y) * $dbu)}]
  $inst setPlacementStatus PLACED
  set cursor_x [expr {$cursor_x + $width}]
  return $inst
}

set index -1
set cells 0
set ties 0
foreach place $spare_places {
  set prefix [format spare_%03d [incr index]]
  lassign $place x y
  set block_x0 [expr {$x - $block_width / 2}]
  set block_y0 [expr {$y - 2 * $row_height}]
  set cursor_x 0.0
  set cursor_y 0.0
  set tied {}
  set held {}

  foreach {role master} $spare_gates {
    set inst [add_cell ${prefix}_$role $master]
    lappend held $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend tied $iterm
      }
    }
  }

  # The flop is clocked through its own gate, and neither is dont_touch,
  # since the tree builder stops on a dont_touch flop. The gate's enable is
  # the flop's own output, which the reset clears, so the gate stays shut in
  # the functional mode. A tie cell on the enable would shut the clock for
  # timing in shift mode too, and leave the next scan input unconstrained.
  # A metal-only ECO moves the enable to its own logic or to a high level.
  set gate [add_cell ${prefix}_clock_gate $spare_gate]
  set flop [add_cell ${prefix}_flop $spare_flop]
  set gated_clock [odb::dbNet_create $block ${prefix}_gated_clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SCE] connect $scan_en_net
  [$gate findITerm GCLK] connect $gated_clock
  [$flop findITerm CLK] connect $gated_clock
  [$flop findITerm RESET_B] connect [nearest_reset $x $y]
  [$flop findITerm SCE] connect $scan_en_net
  set flop_output [odb::dbNet_create $block ${prefix}_flop_q]
  [$flop findITerm Q] connect $flop_output
  [$gate findITerm GATE] connect $flop_output
  lappend tied [$flop findITerm D]

  # tie cells of tie_fanout loads each, held like the flow's local ties
  for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
    set number [expr {$first / $tie_fanout}]
    set tie [add_cell ${prefix}_tie_$number $spare_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_${number}_net]
    [$tie findITerm L_LO] connect $tie_net
    foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $tie_net
    }
    lappend held $tie $tie_net
    incr ties
  }

  # held only once connected, since a held cell's pins cannot be connected
  foreach object $held {
    $object setDoNotTouch 1
  }
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
puts [format "spares: %d groups, %d cells (%d tie cells), %.0f um2, %.1f um2 a group" \
        $groups $cells $ties $area [expr {$area / $groups}]]

write_db $flow_dir/3_1_spares.odb
write_def $flow_dir/3_1_spares.def
