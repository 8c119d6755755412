# -----------------------------------------------------------------------------
# pnr_options.tcl : the layout tool's own steps for the flow
# -----------------------------------------------------------------------------
# Sourced by every layout stage after the constraints (PNR_OPTIONS).

# Options of the tree builder: a slew limit at the register clock pins. A
# clock-path max transition in its place set a looser aim (0.41 ns reached).
proc tree_options {sink_slew} {
  list -max_sink_slew $sink_slew
}

# opens, shorts and dangling wires of the routed design
proc routed_wiring_check {} {
  check_wiring
}

# Extraction engine of the layout tool's release e6c046fa. On release 1.2's
# layout the current engine read 2.9% more wire capacitance than sign-off's
# extraction and setup 69 ps worse; this one read 0.26% more and agreed
# within 11 ps at the slow and fast corners (run c01).
set_extraction_version e6c046fa
