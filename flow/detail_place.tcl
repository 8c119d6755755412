# -----------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement, setup repair and timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/report_timing.tcl
set_thread_count $place_threads
ideal_sram_leads

# =============================================================================
# Port buffers
# =============================================================================
# Each port keeps a buffer beside its pin. Without one, the logic was driven
# from the pin over up to a millimetre of wire (0.19 pF on apb_paddr[0] in
# run s03), which the Liberty model can only give as a lumped pin
# capacitance: its port slack then missed the block's by 39 ps. The port
# buffer skips a port that timing-driven placement has already buffered, so
# such a port gets one of its own at the pin. Each port net is then held,
# and repair works behind the buffer. The clocks have their roots, scan_en
# its own tree, and test_mode is a constant in every timed mode, as are the
# outputs driven by tie cells.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set dbu          [$block getDbUnitsPerMicron]
set port_buffer  sg13g2_buf_4
set port_span    20.0
set unbuffered   {core_clk pclk scan_en test_mode}
set core_box     [$block getCoreArea]
set held_ports   0
set added_ports  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set near 0
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    set inst_box [$inst getBBox]
    set span [expr {(abs([$inst_box xMin] - $pin_x) + abs([$inst_box yMin] - $pin_y)) / double($dbu)}]
    set near [expr {$span <= $port_span || [regexp {^(input|output)[0-9]+$} [$inst getName]]}]
  }
  if {[$bterm getIoType] ne "INPUT" && !$near} {
    continue
  }
  if {!$near} {
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_net
    incr added_ports
  }
  $net setDoNotTouch 1
  incr held_ports
}
puts "ports: $held_ports port nets held with their buffers, $added_ports buffers added at pins"

# =============================================================================
# Local ties
# =============================================================================
source flow/ties.tcl
rebuild_ties
puts "area: before design repair"
report_design_area

# =============================================================================
# Design repair
# =============================================================================
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
source flow/join_groups.tcl
puts "repair: [join_groups $block] buffers joined the region that they stand in"
detailed_placement
puts "area: after design repair"
report_design_area

# =============================================================================
# Setup repair
# =============================================================================
# Slow corner with ideal clocks, scan flops and clock gates in place. Recovery
# of the core reset counts here as any other setup check. The repair keeps
# to the cells of late paths: the tree stage sizes the whole design on
# propagated clocks, and a whole-design sizing here added 42,200 um2 to the
# placed area of release 2.0, which is what the utilization bound reads.
set setup_args {}
if {[llength [info commands placed_setup_options]]} {
  set setup_args [placed_setup_options]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_placed {*}$setup_args
puts "repair: [join_groups $block] buffers joined the region that they stand in"
detailed_placement
optimize_mirroring
check_placement -verbose
puts "area: after setup repair"
report_design_area

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
puts "timing at placement, slow corner, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_design_area
write_timing placed

write_db $flow_dir/3_3_detail_place.odb
write_def $flow_dir/3_3_detail_place.def
