# -----------------------------------------------------------------------------
# pnr_options.tcl : the layout tool's own steps for the flow
# -----------------------------------------------------------------------------
# Sourced by every layout stage after the constraints (PNR_OPTIONS).

# repair on extracted parasitics, routed and extracted again in rounds
proc routed_repair {rules setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# The last repair on the routed layout keeps a round for any gain and runs
# more rounds: with the default rule, round 1 was undone on a single -1.7 ns
# endpoint, and with these six rounds the flow read +0.46 ns.
proc eco_repair {rules setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -all_gains -more_rounds -rounds 6
}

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
