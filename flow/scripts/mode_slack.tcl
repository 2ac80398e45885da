# =====================================================================
# mode_slack.tcl
# Slack of one mode at one corner from a SPEF
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set mode   $::env(MODE)
set corner [lindex $corners 0]
set report $::env(REPORT)

# The SPEF is read before the SDC, since at_mean_arrival picks its
# reference register from the clock arrivals at that moment. Read on
# pins alone, it picked u_tracker.u_table_a.aged_q[100], whose extracted
# clock is 28 ps earlier than the mean, and sign-off's own pick timed
# pool_beat_valid 28 ps later. It is read again after the SDC, whose
# set_load would otherwise be timed with the wrong pin loads.
set ::clock_tree_built 1
read_db $::env(ODB)
read_spef -corner $corner $::env(SPEF)
read_sdc $root/flow/constraints/$level.$mode.sdc
foreach port [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : ""}] {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------
set out [open $report w]
foreach {check side} {setup max hold min} {
  puts $out [format "%-6s %-5s %-5s wns %8.1f ps  tns %9.1f ps  endpoints %5d" $mode $corner $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}
puts $out [format "%-6s %-5s slew %d, capacitance %d" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $out

report_checks -path_delay max -group_path_count 5 -format end > $report.setup
report_checks -path_delay min -group_path_count 5 -format end > $report.hold

# ---------------------------------------------------------------------
# Hold endpoints short of the margin
# ---------------------------------------------------------------------
# One line a pin with its hold slack (ps) and its worst path's launch
# and capture clocks, for a repair in a session that times only the
# functional mode
if {[info exists ::env(HOLD_PINS)]} {
  set out [open $::env(HOLD_PINS) w]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
    set launch [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $launch $capture]
  }
  close $out
}
