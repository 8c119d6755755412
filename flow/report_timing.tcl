# -----------------------------------------------------------------------------
# report_timing.tcl : slack tables of a stage for the path report
# -----------------------------------------------------------------------------
# Sourced by a stage. write_timing STAGE writes, under reports/:
#   STAGE_endpoints.tsv  every late endpoint under report_slack_max, one path each
#   STAGE_paths.tsv      the report_path_count worst of them, point by point
# flow/path_report.py turns both into the readable report.

set report_path_count 400
set report_slack_max  0.0

proc pin_place {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return [list port "" ""]
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    return [list [get_property $cell ref_name] "" ""]
  }
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  list [get_property $cell ref_name] \
       [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
       [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Group of a path: recovery at asynchronous set and reset pins, a crossing
# between the two clocks, or the clock of its endpoint.
proc path_kind {path_end} {
  set end   [get_property $path_end endpoint]
  set start [get_property $path_end startpoint_clock]
  set clock [get_property $path_end endpoint_clock]
  set start [expr {$start eq "" ? "none" : [get_full_name $start]}]
  set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
  if {[string match */RESET_B [get_full_name $end]] || [string match */SET_B [get_full_name $end]]} {
    return [list recovery $start $clock]
  }
  if {$start ne $clock && $start ne "none"} {
    return [list crossing $start $clock]
  }
  return [list $clock $start $clock]
}

# worst setup and hold slack of each corner, one line each
proc report_corner_slacks {corners} {
  foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set worst {}
    foreach side {max min} {
      set slack 1e30
      foreach path_end [find_timing_paths -path_delay $side {*}$corner_option -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path_end slack])}]
      }
      lappend worst $slack
    }
    puts [format "corner %-5s setup %.3f ns, hold %.3f ns" $corner {*}$worst]
  }
}

proc write_timing {stage} {
  global flow_dir report_path_count report_slack_max
  file mkdir $flow_dir/reports

  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $report_slack_max -sort_by_slack]
  set out [open $flow_dir/reports/${stage}_endpoints.tsv w]
  puts $out "slack\tgroup\tlaunch\tcapture\tstartpoint\tendpoint"
  foreach path_end $ends {
    puts $out [join [concat [list [format %.4f [get_property $path_end slack]]] [path_kind $path_end] \
                       [list [get_full_name [get_property $path_end startpoint]] \
                       [get_full_name [get_property $path_end endpoint]]]] "\t"]
  }
  close $out

  # worst slack of every group, met or not
  set out [open $flow_dir/reports/${stage}_groups.tsv w]
  puts $out "group\tslack\tendpoint"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    puts $out [join [list [lindex [path_kind $path_end] 0] [format %.4f [get_property $path_end slack]] \
                       [get_full_name [get_property $path_end endpoint]]] "\t"]
  }
  close $out

  set out [open $flow_dir/reports/${stage}_paths.tsv w]
  puts $out "path\tslack\tpin\tarrival\tcell\tx\ty"
  set number 0
  foreach path_end [lrange $ends 0 [expr {$report_path_count - 1}]] {
    incr number
    set slack [format %.4f [get_property $path_end slack]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      puts $out [join [concat [list $number $slack [get_full_name $pin] [format %.4f [get_property $point arrival]]] \
                               [pin_place $pin]] "\t"]
    }
  }
  close $out
  puts "write_timing: [llength $ends] late endpoints, [expr {min($number, $report_path_count)}] paths written for $stage"
}
