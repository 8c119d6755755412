# -----------------------------------------------------------------------------
# clock_small.sdc : clocks of the small clock-check cases
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name pclk     -period 20.0   [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay  1.0 -clock core_clk [get_ports m_axi_rvalid]
set_output_delay 1.0 -clock core_clk [get_ports m_axi_arvalid]
set_input_delay  1.0 -clock pclk     [get_ports apb_psel]
set_output_delay 1.0 -clock pclk     [get_ports apb_pready]
