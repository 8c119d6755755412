# -----------------------------------------------------------------------------
# check_flow.tcl : landing checks on the flow's last database
# -----------------------------------------------------------------------------
# Run by scripts/check_flow.py in an OpenROAD session. Every finding is a line
#   flow-check ITEM VALUE TEXT
# and the session ends with "flow-check done"; anything else is a failure.

set kit_dir $::env(KIT_DIR)
set stage   $::env(STAGE)
set shapes  [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"]

proc finding {item value text} {
  puts "flow-check $item $value $text"
}

# =============================================================================
# Design of one corner
# =============================================================================
# One corner a session, as sign-off times them: with several corners loaded,
# the reference register of the port budgets is chosen for all at once.
set corner_patterns {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m*}
set corner $::env(CORNER)
if {![dict exists $corner_patterns $corner]} {
  error "corner '$corner' is not slow, typical or fast"
}
foreach name [concat sg13g2_stdcell $shapes] {
  set views [glob -nocomplain $kit_dir/lib/${name}_[dict get $corner_patterns $corner].lib]
  if {[llength $views] != 1} {
    error "[llength $views] $corner views of $name in $kit_dir/lib"
  }
  read_liberty [lindex $views 0]
}
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach shape $shapes {
  read_lef $kit_dir/lef/$shape.lef
}
read_def $::env(DATABASE)
set block [ord::get_db_block]
source $kit_dir/platform/setRC.tcl

# =============================================================================
# Parasitics, then constraints
# =============================================================================
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, so the wires come first.
if {$stage eq "placed"} {
  estimate_parasitics -placement
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "the parasitics $::env(SPEF) are missing"
  }
  read_spef $::env(SPEF)
} else {
  # A DEF carries no global-route data, so a stage without extracted
  # parasitics is timed on the placement estimate.
  estimate_parasitics -placement
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
set ::sdc_free_test_pins 0
puts "flow-check-sdc begin"
read_sdc $::env(SDC)
puts "flow-check-sdc end"

# =============================================================================
# Constraints against the design
# =============================================================================
# An endpoint that check_setup lists but a set_max_delay bounds (the reset
# synchronizers' first stages) counts as constrained, as sign-off counts it.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts "flow-check-setup begin"
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path ne "" && [get_property $path slack] < 1e30} {
      puts "flow-check-detail bounded $name"
      continue
    }
  }
  if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoint} $name]} {
    puts "flow-check-detail $name"
    continue
  }
  puts $line
}
puts "flow-check-setup end"

# =============================================================================
# Macros
# =============================================================================
set die     [$block getDieArea]
set legal   {R0 MX MY R180}
set bad     0
set macros  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {!$inside || [lsearch $legal [$inst getOrient]] < 0 || ![$inst isFixed]} {
    incr bad
    puts "flow-check-detail macro [$inst getName] [$inst getOrient] [$inst getPlacementStatus] inside=$inside"
  }
}
finding macros_illegal $bad "of $macros macros outside the die, turned or not fixed"

# =============================================================================
# Supplies
# =============================================================================
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "flow-check-detail supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
finding supplies_unconnected $open_supply "supply pins on no net"

# =============================================================================
# Routing
# =============================================================================
if {$stage eq "routed"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "flow-check-detail unrouted [$net getName]"
      }
    }
  }
  finding nets_unrouted $unrouted "signal nets with pins and no wire"
}

# =============================================================================
# Slack
# =============================================================================
# the timer keeps seconds
finding setup_slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] "ns, worst setup slack at the $corner corner"
finding hold_slack  [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] "ns, worst hold slack at the $corner corner"

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts "flow-check done"
