# -----------------------------------------------------------------------------
# eco1_edit.tcl : changed cones copied into the routed database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/eco1_lib.tcl
set db  [ord::get_db]

# =============================================================================
# Edits
# =============================================================================
# Each line of the edit list names a cell of the new netlist, a connection,
# a changed pin and its new net, or a register that the patch removed.
set created    {}
set registers  {}
set new_nets   [dict create]
set touched    {}
set reconnects 0
set removed_registers {}

proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  dict get $new_nets $name
}

# A reference is new:NET, net:NET, pin:INSTANCE/PIN or port:NAME.
proc reference_net {reference} {
  global block touched
  lassign [split_reference $reference] kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    net {
      lappend touched $name
      return [must_net $name]
    }
    pin {
      set iterm [must_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "$::eco_prefix\_q[llength $touched]"]
        $iterm connect $net
      }
      lappend touched [$net getName]
      return $net
    }
    port {
      set net [input_port_net $name]
      lappend touched [$net getName]
      return $net
    }
  }
  error "eco: reference $reference is not understood"
}

set edits [open $::env(EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
      }
      lappend created [odb::dbInst_create $block $master $name]
    }
    register {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: register $name ($master_name) cannot be added"
      }
      set inst [odb::dbInst_create $block $master [escape_name $name]]
      lappend created $inst
      lappend registers $inst
    }
    connect {
      lassign $fields - name pin reference
      set iterm [must_iterm $name $pin]
      $iterm connect [reference_net $reference]
    }
    sink - tree {
      lassign $fields kind sink reference
      set position [string last "/" $sink]
      set iterm [must_iterm [string range $sink 0 [expr {$position - 1}]] [string range $sink [expr {$position + 1}] end]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched [$old getName]
      }
      $iterm connect [reference_net $reference]
      lappend touched [[$iterm getNet] getName]
      incr reconnects
    }
    port {
      lassign $fields - name reference
      set buffer [output_port_buffer $name]
      set iterm [input_iterm $buffer]
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [reference_net $reference]
      incr reconnects
    }
    remove {
      lassign $fields - name
      remove_register [must_inst $name]
    }
    default {
      error "eco: edit line not understood: $line"
    }
  }
}
close $edits

# =============================================================================
# Dead gates
# =============================================================================
set swept [sweep $touched]

# =============================================================================
# Check of the edits
# =============================================================================
# The expected list is written apart from the edits: every changed pin must
# sit on its new net, and every new cell must be fully wired.
set faults 0
set expect [open $::env(EXPECT)]
set cones 0
while {[gets $expect line] >= 0} {
  lassign [split $line "\t"] kind sink reference
  incr cones
  if {$kind eq "port"} {
    set net [[input_iterm [output_port_buffer $sink]] getNet]
  } else {
    set position [string last "/" $sink]
    set net [[must_iterm [string range $sink 0 [expr {$position - 1}]] [string range $sink [expr {$position + 1}] end]] getNet]
  }
  lassign [split_reference $reference] ref_kind ref_name ref_pin
  if {$ref_kind eq "new"} {
    set wanted [expr {[dict exists $new_nets $ref_name] ? [dict get $new_nets $ref_name] : "NULL"}]
  } elseif {$ref_kind eq "pin"} {
    set wanted [[must_iterm $ref_name $ref_pin] getNet]
  } elseif {$ref_kind eq "net"} {
    set wanted [must_net $ref_name]
  } else {
    set wanted [input_port_net $ref_name]
  }
  if {$net eq "NULL" || $wanted eq "NULL" || [$net getId] != [$wanted getId]} {
    puts "eco: FAIL $sink is not on its new cone ($reference)"
    incr faults
  }
}
close $expect
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "eco: FAIL [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    } elseif {[$iterm isOutputSignal] && [llength [net_loads [$iterm getNet]]] == 0} {
      puts "eco: FAIL [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
      incr faults
    }
  }
}
foreach net [dict values $new_nets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    puts "eco: FAIL net [$net getName] has $drivers drivers"
    incr faults
  }
}
puts "eco: $cones cones changed, [llength $created] cells added ([llength $registers] new registers, off the scan chains),\
 [expr {[llength $swept] + [llength $removed_registers]}] removed, $reconnects pins reconnected,\
 $::eco_diodes_freed diodes freed, $faults faults"
if {$faults} {
  error "eco: $faults faults in the edits"
}

# =============================================================================
# Starting places
# =============================================================================
# New cells start at the median place of the cells they connect to, in a few
# rounds so that chains of new cells follow their ends; placement legalizes
# them. An input counts only its driver and an output its loads, because a
# register such as the owner select feeds loads across the whole unit, which
# pulled a copied gate 1.6 mm from its driver. Macros and clock nets are left
# out of the median.
proc median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

set placed_new [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set from_input [$iterm isInputSignal]
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {[$peer getId] == [$inst getId] || [[$peer getMaster] getType] ne "CORE"} {
          continue
        }
        if {$from_input && ![$other isOutputSignal]} {
          continue
        }
        if {[dict exists $placed_new [$peer getId]] || [$peer getPlacementStatus] ne "NONE"} {
          set box [$peer getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [median $xs] [median $ys]
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getId] 1
    }
  }
}
foreach inst $created {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# =============================================================================
# Lists
# =============================================================================
set changes [open $flow_dir/7_1_edit_cells.txt w]
foreach inst $created {
  set kind [expr {[lsearch -exact $registers $inst] >= 0 ? "register" : "gate"}]
  puts $changes "added\t[$inst getName]\t[[$inst getMaster] getName]\t$kind"
}
foreach name [concat $removed_registers $swept] {
  puts $changes "removed\t$name"
}
close $changes
set nets [open $flow_dir/eco1_nets.txt w]
foreach name [lsort -unique [concat $touched [lmap net [dict values $new_nets] {$net getName}]]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $nets $name
  }
}
close $nets

write_db $flow_dir/7_1_edit.odb
