# -----------------------------------------------------------------------------
# pdn.tcl : power grid over the L
# -----------------------------------------------------------------------------

source flow/load.tcl

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# =============================================================================
# Standard cells
# =============================================================================
# Metal1 rails under TopMetal1 straps. The straps are the block's supply pins,
# on which the chip's TopMetal2 lands. The notch's obstructions cut both.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# SRAMs
# =============================================================================
# The macros' VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps
# cross them and join the core's TopMetal1 straps, which run on over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_macro_width -pitch $strap_macro_pitch -offset $strap_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $flow_dir/2_5_pdn.odb
write_def $flow_dir/2_5_pdn.def
