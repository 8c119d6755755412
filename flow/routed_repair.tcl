# -----------------------------------------------------------------------------
# routed_repair.tcl : corner parasitics and repair rounds when routed
# -----------------------------------------------------------------------------
# Sourced by the stages on the routed layout.

# Sign-off extracts once and reads the result at each corner's capacitance
# scale. Every routed stage does the same, so that its slack is the one that
# sign-off will read. The constraints follow the wires, because the port
# budgets' reference register is chosen when they are read.
proc corner_parasitics {name} {
  global flow_dir rc_rules corners
  extract_parasitics -ext_model_file $rc_rules
  write_spef $flow_dir/$name.spef
  foreach corner $corners {
    exec python3 scripts/corner_spef.py $flow_dir/$name.spef $corner $flow_dir/${name}_$corner.spef
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $flow_dir/${name}_$corner.spef
  }
  read_sdc $::env(SDC)
}

# Rounds of repair on the corner parasitics: the changed nets are routed
# again, globally and in detail, and the next round extracts anew. The
# rounds end once setup and hold keep their margins, or after max_rounds.
proc repair_rounds {stage max_rounds} {
  global setup_margin_routed hold_margin_routed slew_margin cap_margin corners route_threads
  for {set round 1} {$round <= $max_rounds} {incr round} {
    corner_parasitics ${stage}_round
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    puts [format "$stage: round %d reads setup %.3f ns, hold %.3f ns, %d slew violations" $round $setup $hold $slews]
    report_corner_slacks $corners
    if {$setup >= $setup_margin_routed && $hold >= $hold_margin_routed && $slews == 0} {
      break
    }
    # A miss that sizing and buffering cannot reach, such as an SRAM read
    # into its capture register, stays as it is: stop once a round gains
    # nothing.
    if {$round > 1 && $setup <= $last_setup + 0.001 && $hold >= $hold_margin_routed && $slews == 0} {
      break
    }
    set last_setup $setup
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin_routed
    repair_timing -hold -hold_margin $hold_margin_routed
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
  }
  file delete {*}[glob -nocomplain $::flow_dir/${stage}_round*.spef]
}
