# -----------------------------------------------------------------------------
# reset_bound.tcl : reset pin bounds, with and without blocked ends
# -----------------------------------------------------------------------------
# Run in the static timer from the checkout, one corner a session. From the
# environment: KIT_DIR, CORNER (slow, typical or fast), NETLIST, SPEF, SDC and
# CORE_PERIOD (the grade's, which the functional SDC reads).

foreach name {KIT_DIR CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(KIT_DIR)/shapes.txt $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}

# =============================================================================
# Libraries, netlist and parasitics
# =============================================================================
set corner_patterns {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m*}
set pattern [dict get $corner_patterns $::env(CORNER)]
set shapes [split [string trim [read [open $::env(KIT_DIR)/shapes.txt]]] "\n"]
foreach name [concat sg13g2_stdcell $shapes] {
  set found [glob -nocomplain $::env(KIT_DIR)/lib/${name}_${pattern}.lib]
  if {[llength $found] != 1} {
    puts "FAIL: no single $::env(CORNER) Liberty file for $name"
    exit 1
  }
  read_liberty [lindex $found 0]
}

read_verilog $::env(NETLIST)
link_design sacile_t2p
read_spef $::env(SPEF)

# The bound ignores clock latency, but the check at a synchronizer's first
# stage still takes the clock slew at its pin. Clocks are propagated, as the
# final layout has its tree, because ideal clocks read up to 0.030 ns less.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# =============================================================================
# Ends that the mode's constants block
# =============================================================================
# Case analysis disables the arcs out of a blocked input, and a bound without
# -to ends there. Such an end is never reached in the mode.
proc blocked_end {path_end} {
  set edges [[$path_end vertex] out_edge_iterator]
  set count 0
  set disabled 0
  while {[$edges has_next]} {
    set edge [$edges next]
    incr count
    if {[$edge is_disabled_constant]} {
      incr disabled
    }
  }
  $edges finish
  expr {$count > 0 && $disabled == $count}
}

# =============================================================================
# Worst end of each reset pin
# =============================================================================
foreach port {core_rst_n m_axi_aresetn presetn} {
  set worst_all {}
  set worst_used {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::format_time [$path_end slack] 3]
    set blocked [blocked_end $path_end]
    puts [format "reset_bound: %-14s end %-48s %s ns%s" $port $pin $slack \
            [expr {$blocked ? ", blocked" : ""}]]
    if {$worst_all eq ""} {
      set worst_all [list $slack $pin]
    }
    if {$worst_used eq "" && !$blocked} {
      set worst_used [list $slack $pin]
    }
  }
  if {$worst_all eq "" || $worst_used eq ""} {
    puts "FAIL: $port reaches no end"
    exit 1
  }
  puts [format "reset_bound: %-14s bound %s ns at %s, through used ends %s ns at %s" \
          $port {*}$worst_all {*}$worst_used]
}
exit 0
