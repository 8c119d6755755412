# -----------------------------------------------------------------------------
# eco1_lib.tcl : database lookups and sweeping for the ECO steps
# -----------------------------------------------------------------------------

set ::eco_prefix eco1

# The database keeps the brackets of flattened names escaped.
proc escape_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc split_reference {reference} {
  set colon [string first ":" $reference]
  set kind  [string range $reference 0 [expr {$colon - 1}]]
  set rest  [string range $reference [expr {$colon + 1}] end]
  if {$kind eq "pin"} {
    set slash [string last "/" $rest]
    return [list $kind [string range $rest 0 [expr {$slash - 1}]] [string range $rest [expr {$slash + 1}] end]]
  }
  list $kind $rest ""
}

proc must_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escape_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc must_iterm {name pin} {
  set iterm [[must_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: instance $name has no pin $pin"
  }
  return $iterm
}

proc must_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escape_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc is_antenna {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# loads of a net: input pins other than antenna diodes, and output ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

proc is_buffer {inst} {
  string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

# Each port has a buffer at its pin: an input cone starts behind it.
proc input_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no input port $name"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [string match "*ITerm*" [lindex $loads 0]] && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc output_port_buffer {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no output port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "eco: output port $name has no buffer at its pin"
  }
  return [$driver getInst]
}

# Only plain logic is swept: never registers, clock gates, macros, fill,
# diodes, port buffers, scan or clock-tree cells, or cells kept by dont_touch.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK SCD SCE RESET_B SET_B}} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Removes gates that drive nothing, back from the given nets, and returns
# their names. A diode on a dead net is disconnected and stays in place.
set ::eco_diodes_freed 0
proc sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  set queue $names
  while {[llength $queue]} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [net_loads $net]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && [llength [net_loads $other]]} {
        set inputs {}
        break
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {![llength $inputs]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_antenna [$iterm getInst]]} {
        $iterm disconnect
        incr ::eco_diodes_freed
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
  }
  return $removed
}

# A removed register leaves its scan chain joined around it.
proc remove_register {inst} {
  set scan_in NULL
  set scan_iterm [$inst findITerm SCD]
  if {$scan_iterm ne "NULL"} {
    set scan_in [$scan_iterm getNet]
  }
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && $scan_in ne "NULL"} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::touched [[$iterm getNet] getName]
    }
  }
  lappend ::removed_registers [$inst getName]
  odb::dbInst_destroy $inst
}
