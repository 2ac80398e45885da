# Trial top-route-28, first step (runs/2026-12-23-route-parasitics.rst):
# reads exp_setup.odb from repair.tcl, run by run.sh at 14 threads.
# Trial top-route-28: the grt stage's placement-parasitic repair, then a
# new global route and a repair on its parasitics (repair_design, setup;
# the hold repair on those parasitics was stopped after 1.6 h), then
# legalization and a new global route for the detailed router's guides.
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl
set ::clock_tree_built 1
open_stage exp_setup.odb
set_propagated_clock [all_clocks]
set top_layer M7
source $root/flow/settings/$level.grt.tcl
detailed_placement
check_placement -verbose
global_route -congestion_iterations $grt_rounds -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
stage_reports 5_1_grt
