# -----------------------------------------------------------------------------
# sacile_t2p_func.sdc : functional mode constraints
# -----------------------------------------------------------------------------

# core_clk period of the speed grade: 144 MHz unless the mode sets CORE_PERIOD
# (7.8125 ns for the 128 MHz grade), so that one layout is timed for both
set core_period  6.944
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set apb_period   20.0

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# =============================================================================
# Mode
# =============================================================================
# The layout steps set ::sdc_free_test_pins to leave scan_en free, so that
# the shift paths get hold repair alongside the functional ones.
if {![info exists ::sdc_free_test_pins] || !$::sdc_free_test_pins} {
  # functional mode: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: reset synchronizers not bypassed. Held in the layout steps
# too, because the bypass's only paths run from the reset ports to the
# reset pins, which the shift mode bounds at its own period and which have no
# hold check. Left free, they held the layout's repair to the functional
# period on a 27,820-pin tree (run r15, -0.97 ns).
set_case_analysis 0 [get_ports test_mode]

source constraints/sacile_t2p_common.sdc

# =============================================================================
# core_clk interfaces
# =============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# AXI4 read master
set axi_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arlock
                            m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$core_outside -max 3.5 $axi_inputs
set_input_delay  {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 3.5 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# descriptors to Tier-1
set desc_inputs  [get_ports desc_ready]
set desc_outputs [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core_outside -max 2.8 $desc_inputs
set_input_delay  {*}$core_outside -min 0.0 $desc_inputs
set_output_delay {*}$core_outside -max 2.8 $desc_outputs
set_output_delay {*}$core_outside -min 0.0 $desc_outputs

# scan ports of chains 0 to 14
# The tester uses them in shift mode only. In this mode they keep the AXI
# budget of their clock, so that every port stays timed.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 3.5 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3.5 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

# =============================================================================
# pclk interfaces
# =============================================================================
set apb_outside [at_mean_arrival pclk]

# APB4 slave and interrupt
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# scan ports of chain 15, with the APB budget
set_input_delay  {*}$apb_outside -max 11.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 11.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0  [get_ports {scan_out[15]}]
