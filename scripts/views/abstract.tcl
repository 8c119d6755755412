# -----------------------------------------------------------------------------
# abstract.tcl : raw abstract, outline, pins and supply netlist
# -----------------------------------------------------------------------------
# Run by the layout tool. From the environment: LAYOUT (the final database),
# WORK (folder of the raw files) and NETLIST (the netlist with supplies).

proc abstract_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {LAYOUT WORK NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abstract_fail "$name is not set"
  }
}
if {![file exists $::env(LAYOUT)]} {
  abstract_fail "$::env(LAYOUT) is missing"
}
set work $::env(WORK)
file mkdir $work

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# =============================================================================
# Outline and notch
# =============================================================================
# The notch is the box that the floorplan obstructs on every routing layer
# at a corner of the die.
set die [$block getDieArea]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set boxes {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set key   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend boxes $key [[$box getTechLayer] getName]
}
set notch {}
dict for {key layers} $boxes {
  lassign $key x0 y0 x1 y1
  set at_corner [expr {($x0 == [$die xMin] || $x1 == [$die xMax]) && ($y0 == [$die yMin] || $y1 == [$die yMax])}]
  if {$at_corner && [llength [lsort -unique $layers]] == [llength $routing_layers]} {
    lappend notch $key
  }
}
if {[llength $notch] != 1} {
  abstract_fail "[llength $notch] boxes are obstructed on every routing layer at a corner of the die, not one"
}
set outline [open $work/outline.tsv w]
puts $outline [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
puts $outline [join [concat notch [lmap value [lindex $notch 0] { um $value }]] \t]
close $outline

# =============================================================================
# Pins
# =============================================================================
set pins [open $work/pins.tsv w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    }
  }
}
close $pins

# =============================================================================
# Abstract and netlist
# =============================================================================
write_abstract_lef -bloat_occupied_layers $work/raw.lef
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $::env(NETLIST)
puts "abstract: $work/raw.lef, outline, [llength [$block getBTerms]] pins, $::env(NETLIST)"
