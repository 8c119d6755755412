# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops, clock gates on scan_en
# -----------------------------------------------------------------------------
# The router has no scan commands, so the swap is done on the database. Each
# flop is replaced by its kit twin with a scan input and enable under the same
# name; the scan input is stitched after the first global placement.

source flow/load.tcl

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: the port scan_en has no net"
}

# =============================================================================
# Flops
# =============================================================================
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name  [$inst getName]
  set twin  [$db findMaster [dict get $twins $master_name]]
  set pins  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}

# =============================================================================
# Clock gates
# =============================================================================
# Synthesis ties the test enable of inferred gates low; in shift every gate
# must pass the clock, so the enable goes to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old eq $scan_en} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr gates
}

# tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "scan_swap: $swapped flops swapped, $gates clock gates put on scan_en, $ties idle tie cells removed"

write_db $flow_dir/2_4_scan.odb
write_def $flow_dir/2_4_scan.def
