# Trial top-grt-repair-1 (runs/2026-12-23-route-parasitics.rst), run as
# written with LEVEL=svendborg_wdb, BUILD_DIR a folder holding a copy of
# top-route-27's 5_1_grt.odb beside a link to the partition's build
# folder, CORNERS="slow fast" and 8 threads. It was stopped in its hold
# repair, after exp_setup.odb had been written.
# Trial: repair the top on global-route parasitics after the grt stage's
# placement-parasitic repair (top-route-27's 5_1_grt.odb).
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/scripts/stage_reports.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb
set_propagated_clock [all_clocks]
set top_layer M7
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
source $root/flow/settings/$level.grt.tcl
set t0 [clock seconds]
proc elapsed {} { global t0; return "[expr {([clock seconds]-$t0)/60.0}] min" }
proc summary {tag} {
  puts "== $tag ([elapsed])"
  foreach c {slow fast} {
    report_checks -path_delay max -scenes $c -format slack_only -digits 1
    report_checks -path_delay min -scenes $c -format slack_only -digits 1
  }
  report_tns -digits 1
}
global_route -congestion_iterations $grt_rounds -allow_congestion -verbose
estimate_parasitics -global_routing
puts "grt done ([elapsed])"
catch {summary before}
report_check_types -max_slew -max_capacitance -violators > $build/reports/exp_before_electrical.rpt
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
puts "repair_design done ([elapsed])"
catch {summary design}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80 -verbose
puts "repair_timing setup done ([elapsed])"
catch {summary setup}
write_db $build/exp_setup.odb
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_utilization 80 -verbose
set_dont_use $hold_cells
puts "repair_timing hold done ([elapsed])"
catch {summary hold}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
catch {summary legal}
write_db $build/exp_hold.odb
stage_reports exp_final
