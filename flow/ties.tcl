# -----------------------------------------------------------------------------
# ties.tcl : constant loads on local tie cells
# -----------------------------------------------------------------------------
# Sourced by placement, ahead of repair, and by the last routed repair stage.

set tie_cells   {1 sg13g2_tiehi 0 sg13g2_tielo}
set tie_outputs {1 L_HI 0 L_LO}
set tie_bin     40.0
set tie_fanout  8

# loads of a tie cell's net and of the buffers and inverters behind it, each
# with its constant value; cells and nets of the chain go to tie_chain
proc tie_loads {net value} {
  global tie_chain tie_held
  lappend tie_chain [list net $net]
  if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
    set tie_held 1
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      lappend tie_chain [list inst $inst]
      set inverting [string match sg13g2_inv_* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[tie_loads [$output getNet] [expr {$value ^ $inverting}]]
        }
      }
    } else {
      lappend loads [list $iterm $value]
    }
  }
  return $loads
}

# Timing-driven placement and repair put chains of buffers behind the tie
# cells, up to 1.7 mm long in run f12, and the layout tool gives a constant
# net no slew, so it never repairs them while sign-off times them. Every
# chain comes off, and the loads take new tie cells in bins of tie_bin um,
# at most tie_fanout to a cell, placed at their centre. The new nets are
# held so that no later repair buffers them again, and a chain that reaches
# a port or a held net stays as it is.
proc rebuild_ties {} {
  global block tie_cells tie_outputs tie_bin tie_fanout tie_chain tie_held
  set dbu  [$block getDbUnitsPerMicron]
  set bins {}
  set removed 0
  set kept 0
  set ties [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in [dict values $tie_cells] && ![$inst isDoNotTouch] ? $inst : [continue]}
  }]
  foreach inst $ties {
    set master [[$inst getMaster] getName]
    set value [expr {$master eq "sg13g2_tiehi"}]
    set net [[$inst findITerm [dict get $tie_outputs $value]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tie_chain [list [list inst $inst]]
    set tie_held 0
    set loads [tie_loads $net $value]
    if {$tie_held} {
      incr kept
      continue
    }
    foreach load $loads {
      lassign $load iterm load_value
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins [list $load_value [expr {int($x / ($tie_bin * $dbu))}] [expr {int($y / ($tie_bin * $dbu))}]] $iterm
      $iterm disconnect
    }
    foreach entry [lreverse $tie_chain] {
      lassign $entry kind object
      if {$kind eq "inst"} {
        if {$object ne $inst} {
          incr removed
        }
        odb::dbInst_destroy $object
      } else {
        odb::dbNet_destroy $object
      }
    }
  }

  set made 0
  set created 0
  set loads 0
  dict for {key iterms} $bins {
    set value [lindex $key 0]
    for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
      set group [lrange $iterms $first [expr {$first + $tie_fanout - 1}]]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x [expr {$load_x / [llength $group]}]
        incr y [expr {$load_y / [llength $group]}]
      }
      while {[$block findInst "local_tie_$made"] ne "NULL"} {
        incr made
      }
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_cells $value]] "local_tie_$made"]

      # A net named like its instance makes the SPEF's node names point at
      # the cell, so the timer drops the net's parasitics.
      set tie_net [odb::dbNet_create $block "local_tie_${made}_net"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm [dict get $tie_outputs $value]] connect $tie_net
      foreach iterm $group {
        $iterm connect $tie_net
        incr loads
      }
      $tie_net setDoNotTouch 1
      incr made
      incr created
    }
  }
  global_connect
  puts "ties: $loads constant loads on $created local tie cells, $removed buffers and inverters removed, $kept tie nets held as they were"
}
