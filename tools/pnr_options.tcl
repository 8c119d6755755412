# -----------------------------------------------------------------------------
# pnr_options.tcl : the layout tool's own steps for the flow
# -----------------------------------------------------------------------------
# Sourced by every layout stage after the constraints (PNR_OPTIONS).

# Options of the tree builder: a slew limit at the register clock pins, and
# the slew that the leaves aim at. A clock-path max transition in place of
# the limit set a looser aim (0.41 ns reached). Without -max_slew the
# builder aims at its libraries' pace (LPN-0154: 83.6 ps) however far the
# limit lies, and sizes the leaves for it.
proc tree_options {sink_slew {aim ""}} {
  set options [list -max_sink_slew $sink_slew]
  if {$aim ne ""} {
    lappend options -max_slew $aim
  }
  return $options
}

# Setup repair at placement changes the cells of late paths alone. Without
# -few_cells the repair's first step sizes every cell together, whichever
# ends fail (RSZ-9969): on release 2.0's placement that step resized 13,190
# cells for 42,200 um2, while the tree stage's repair sizes them all again
# on propagated clocks (21,802 cells in trial t2 of run a01).
proc placed_setup_options {} {
  list -few_cells
}

# The repairs also cure nets that switching neighbours could disturb
# (RSZ-9970, RSZ-9972), which no limit of the specification or of sign-off
# asks for. Turned off, the design repair at placement added 56,200 um2
# instead of 60,900 (292 buffers fewer) on release 2.0's placement.
set_signoff_parts -noise_cures 0

# opens, shorts and dangling wires of the routed design
proc routed_wiring_check {} {
  check_wiring
}

# Extraction engine of the layout tool's release e6c046fa. On release 1.2's
# layout the current engine read 2.9% more wire capacitance than sign-off's
# extraction and setup 69 ps worse; this one read 0.26% more and agreed
# within 11 ps at the slow and fast corners (run c01).
set_extraction_version e6c046fa

# Routing layers of chosen nets, which the global and detailed routers keep
# to. A metal-only ECO bounds the nets it touches so; the detailed router's
# own layer range would route anew every net with wire above it.
proc net_layers {names bottom top} {
  set_net_routing -layers $bottom-$top {*}$names
}
