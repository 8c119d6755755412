# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of sacile_t2p at the slow corner
# -----------------------------------------------------------------------------
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR KIT_DIR SDC THREADS FILES...

lassign $argv out_dir kit_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================
read_lef -tech $kit_dir/lef/sg13g2_tech.lef
read_lef -library $kit_dir/lef/sg13g2_stdcell.lef
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach shape [split [string trim [read [open $kit_dir/shapes.txt]]] "\n"] {
  read_lef -library $kit_dir/lef/$shape.lef
  read_liberty $kit_dir/lib/${shape}_slow_1p08V_125C.lib
}

# Scan flops come in after the floorplan. Latches, three-state drivers, the
# plain clock gate and cells meant for layout stay out of the netlist.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1
              sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
              sg13g2_dlygate*}

# =============================================================================
# Design
# =============================================================================
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates
set_keep_hierarchy -all -across
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top sacile_t2p {*}$rtl_files
link_design sacile_t2p
read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Build
# =============================================================================
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/sacile_t2p.v

# =============================================================================
# Reports
# =============================================================================
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -digits 3
