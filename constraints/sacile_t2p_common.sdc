# -----------------------------------------------------------------------------
# sacile_t2p_common.sdc : margins, ports and crossings shared by both modes
# -----------------------------------------------------------------------------
# Sourced by each mode's file after its clocks and case analysis, with
# core_period set to that mode's core_clk period.

# =============================================================================
# Margins
# =============================================================================
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Every port
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Data-net slew
# =============================================================================
# Every net, data included, at most 0.6 ns at its loads at every corner, so
# that no cell is timed beyond the dense part of its tables. The SRAM inputs
# keep their own Liberty limit of 0.595 ns.
set_max_transition 0.6 [current_design]

# =============================================================================
# core_clk and pclk crossings
# =============================================================================
# The two clocks are asynchronous. Every crossing goes through a two-stage
# synchronizer or is data held stable behind a synchronized toggle, so each
# path is bounded to one core_clk period (skew between the bits of a held
# word) and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# =============================================================================
# Resets
# =============================================================================
# core_rst_n, m_axi_aresetn and presetn are asserted asynchronously and
# released through the reset synchronizers of each clock they reach. Their
# paths are bounded to one core_clk period, so that a release reaches every
# stage of a synchronizer within one cycle of the fastest clock.
set reset_ports [get_ports {core_rst_n m_axi_aresetn presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from $reset_ports
