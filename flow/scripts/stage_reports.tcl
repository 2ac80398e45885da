# =====================================================================
# stage_reports.tcl
# Timing, clock and area reports after each stage
# =====================================================================

source $root/flow/scripts/skew_schedule.tcl

proc stage_reports {stage} {
  global build level corners
  set reports $build/reports
  file mkdir $reports

  # Paths
  report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {slew cap fanout input_pin net} -format full_clock_expanded -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 \
    -fields {slew cap input_pin net} -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt

  # Slack by corner
  set summary $reports/${stage}_summary.rpt
  file delete $summary
  foreach corner $corners {
    append_report $summary "\n$corner, setup (ps)"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $summary
    append_report $summary "\n$corner, hold (ps)"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $summary
  }
  report_tns -digits 1 >> $summary
  report_design_area

  # Clocks
  set clocks $reports/${stage}_clocks.rpt
  report_clock_latency -scenes slow -digits 1 > $clocks
  report_clock_latency -scenes fast -digits 1 >> $clocks
  report_clock_skew -setup -scenes slow -digits 1 >> $clocks
  report_clock_skew -hold -scenes fast -digits 1 >> $clocks
  report_skew_schedule $level $corners $clocks

  # Cells
  set block [ord::get_db_block]
  set cell_area 0.0
  set placed_area 0.0
  set hold_area 0.0
  set cells 0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] ne "CORE_SPACER"} {
      set placed_area [expr {$placed_area + $area}]
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {(^|[./])hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  append_report $summary [format "\ncells %d, %.1f um2; hold buffers %d, %.1f um2 (%.2f%%)" \
    $cells $cell_area $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  append_report $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $placed_area / $core_area}]]
}

proc append_report {file text} {
  set out [open $file a]
  puts $out $text
  close $out
}
