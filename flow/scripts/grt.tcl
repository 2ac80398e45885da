# =====================================================================
# grt.tcl
# Global route and repair
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
open_stage 4_cts.odb
set_propagated_clock [all_clocks]

set top_layer [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set route_setup_floor -20
set grt_rounds        50
set grt_overflow_cap  0
set repair_parasitics global_routing
set hold_margin       10
set hold_cells        [get_lib_cells */HB*xp67_ASAP7_75t_L]
set settings $root/flow/settings/$level.grt.tcl
if {[file exists $settings]} {
  source $settings
}

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# Any overflow left after the congestion rounds stops the stage here,
# unless the level's settings allow a cap on it.
set grt_congestion {}
if {$grt_overflow_cap > 0} {
  set grt_congestion -allow_congestion
}
utl::teeStringBegin
global_route -congestion_iterations $grt_rounds {*}$grt_congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
set grt_log [utl::teeStringEnd]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $grt_log]
if {[llength $totals] == 0} {
  error "global route: no overflow total in its final congestion report"
}
set grt_overflow [lindex $totals end]
puts "global route: $grt_overflow overflows after at most $grt_rounds rounds (cap $grt_overflow_cap)"
if {$grt_overflow > $grt_overflow_cap} {
  error "global route: $grt_overflow overflows, above the cap of $grt_overflow_cap"
}
write_db $build/5_0_grt.odb
estimate_parasitics -global_routing
stage_reports 5_1_grt_before_repair

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# On global route parasitics the router learns of each new net as the
# repair asks for its wire. On placement parasitics it does not, and
# legalization then stops in its net callback (signal 11 in
# GlobalRouter::addDirtyNet), so the incremental route is opened before
# that repair. With it open, a buffer that the setup repair removes
# stops the router in GlobalRouter::removeNet (signal 11), so that
# repair then keeps its buffers.
proc open_incremental_route {when} {
  global repair_parasitics
  if {($repair_parasitics eq "placement") == ($when eq "before")} {
    global_route -start_incremental
  }
}
set setup_repair_options {}
if {$repair_parasitics eq "placement"} {
  set setup_repair_options -skip_buffer_removal
}

# test_mode is held by case analysis in both modes, so repair_design
# would pass over its nets, whose slew is still checked. It is freed for
# this step alone.
open_incremental_route before
estimate_parasitics -$repair_parasitics
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
open_incremental_route after
detailed_placement
global_route -end_incremental {*}$grt_congestion \
  -congestion_report_file $reports/5_1_grt_congestion_design.rpt

open_incremental_route before
estimate_parasitics -$repair_parasitics
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80 {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
set_dont_use $hold_cells
open_incremental_route after
detailed_placement
global_route -end_incremental {*}$grt_congestion \
  -congestion_report_file $reports/5_1_grt_congestion_timing.rpt

# ---------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
stage_reports 5_1_grt

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $route_setup_floor} {
  error [format "setup slack %.1f ps at global route is below %.1f ps: no detailed route" \
    $setup_slack $route_setup_floor]
}
