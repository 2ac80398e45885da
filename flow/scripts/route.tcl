# =====================================================================
# route.tcl
# Detailed route and fill
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

# The global route stage left its guides and the routing layers in the
# database.
read_db $build/5_1_grt.odb

set drt_end_iteration {}
set fill_cells        {}
foreach vt $thresholds {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set settings $root/flow/settings/$level.route.tcl
if {[file exists $settings]} {
  source $settings
}

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
set drt_options {}
if {$drt_end_iteration ne ""} {
  set drt_options [list -droute_end_iter $drt_end_iteration]
}
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 {*}$drt_options
puts "detailed route: [drt::detailed_route_num_drvs] violations"
write_db $build/5_2_route.odb

check_antennas -report_file $reports/5_route_antennas.rpt

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
# Fill cells only, no decap: decap drawn in after routing can break its
# spacing to the wires. Each threshold needs its own fill, since a gap
# takes the implant of its neighbours.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/5_route.odb
