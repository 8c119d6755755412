# -----------------------------------------------------------------------------
# port_timing.tcl : clock arrivals and port slack of one corner
# -----------------------------------------------------------------------------
# Run by the layout tool with the environment of scripts/sta_setup.tcl, and
# TABLE, the file that receives the figures.

source [file join [file dirname [info script]] .. sta_setup.tcl]

set table [open $::env(TABLE) w]
puts $table "# [file tail $layout], corner $corner, [file tail $sdc_file], $parasitics_note"

# =============================================================================
# Clock arrivals
# =============================================================================
# The port budgets count from the mean arrival at the registers. It is known
# only where the SDC sourced the sign-off helper.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info commands mean_clock_arrival] ne ""} {
    puts $table [format "arrival\t%s\t%.4f" $name [mean_clock_arrival $name]]
  }
}

# =============================================================================
# Port slack
# =============================================================================
source [file join [file dirname [info script]] port_table.tcl]
write_port_table $table
close $table
puts "port_timing: $::env(TABLE)"
