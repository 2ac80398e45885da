# =====================================================================
# grt_repair.tcl
# Repair on the global route's own parasitics (levels whose settings
# include a grt_repair file)
# =====================================================================
#
# The grt stage repairs on placement parasitics, since on the global
# route's parasitics each repair step routes its nets again. At the top, those estimates read far better than the
# routed wires: top-route-27 met setup at +10.0 ps on them after the
# repair and read -376.5 ps on the global route's parasitics, and
# -500.9 ps once routed. This second session routes every net globally
# again, repairs slews and setup on that route's parasitics, legalizes
# the new cells and routes their nets again for the detailed router's
# guides. It reads the grt stage's database and writes it again
# with its guides; the stage's stamp is written only when both sessions
# end.

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl

set ::clock_tree_built 1
open_stage 5_1_grt.odb
set_propagated_clock [all_clocks]

set top_layer [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set route_setup_floor -20
set grt_rounds        50
set grt_overflow_cap  0
set repair_setup_margin 10
source $root/flow/settings/$level.grt.tcl
source $root/flow/settings/$level.grt_repair.tcl

set reports $build/reports
file mkdir $reports
set grt_congestion {}
if {$grt_overflow_cap > 0} {
  set grt_congestion -allow_congestion
}
set start [clock seconds]
proc elapsed {} {
  global start
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
proc worst_setup {} {
  return [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# ---------------------------------------------------------------------
# Route and repair
# ---------------------------------------------------------------------
global_route -congestion_iterations $grt_rounds {*}$grt_congestion \
  -congestion_report_file $reports/5_1_grt_repair_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt repair: routed again, setup [worst_setup] ([elapsed])"

# test_mode is freed for repair_design alone, as in the grt stage.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
puts "grt repair: slews repaired, setup [worst_setup] ([elapsed])"

# Buffer removal is left out. On top-route-32 it took out 1,639 buffers
# on these parasitics, and the stage's database kept 5,300 of the tree's
# 6,760 pool bus repeaters. Once the changed nets were routed again 218
# pins broke the slew limit, up to 1,824 ps on a pool beat wire, and
# setup fell from -113.2 to -251.2 ps.
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_utilization 80 \
  -skip_buffer_removal
puts "grt repair: setup repaired, setup [worst_setup] ([elapsed])"

# ---------------------------------------------------------------------
# Legalization and the guides
# ---------------------------------------------------------------------
# The moved and new cells' nets are routed again incrementally. A new
# global route of every net after the repair (the trial top-route-28)
# sent the repaired pool_beat_data wires into the partitions round new
# detours: 197 slew misses, up to 1,394 ps at a partition pin, and
# core_clk_pin setup from -51.6 back to -178.6 ps.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$grt_congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt

if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
stage_reports 5_1_grt
puts "grt repair: done, setup [worst_setup] ([elapsed])"

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $route_setup_floor} {
  error [format "setup slack %.1f ps at global route is below %.1f ps: no detailed route" \
    $setup_slack $route_setup_floor]
}
