# -----------------------------------------------------------------------------
# sacile_t2p_shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------

set core_period  40.0
set apb_period   40.0

# =============================================================================
# Clocks
# =============================================================================
# Both clock pins carry the 25 MHz shift clock of the tester.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# =============================================================================
# Mode
# =============================================================================
# scan shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizers bypassed, the reset pins drive the flops
set_case_analysis 1 [get_ports test_mode]

source constraints/sacile_t2p_common.sdc

# =============================================================================
# Scan ports
# =============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# chains 0 to 14 on core_clk, chain 15 on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 10.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0  [get_ports $core_scan_out]
set_input_delay  {*}$apb_outside  -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0.0  [get_ports {scan_out[15]}]

# =============================================================================
# Functional ports
# =============================================================================
# The tester holds the functional inputs and ignores the outputs while it
# shifts. They keep a quarter of the shift period, as the scan ports do, so
# that no path is left unconstrained in this mode.
set core_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid desc_ready}]
set core_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arlock
                             m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready desc_valid desc_data*}]
set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs
