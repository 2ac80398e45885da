# =====================================================================
# drt_rounds.tcl
# Trial: a level's detailed route for a given number of rounds
# =====================================================================
# Runs the detailed router on the route stage's database after its
# global route and repair (5_1_grt.odb), with a report after each round,
# to see whether the router converges. Not a stage of the flow; it
# writes only into OUT.
#
#   BUILD_DIR=build/flow/svendborg_wdb OUT=build/trials/drt END_ITER=9 \
#     openroad -exit -no_init -threads 6 flow/trials/drt_rounds.tcl
#
# The layer settings are the top's (flow/settings/svendborg_wdb.grt.tcl).

set out $::env(OUT)
file mkdir $out
read_db $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/drt_rounds.rpt -verbose 1 \
  -droute_end_iter $::env(END_ITER) -drc_report_iter_step 1
puts "trial detailed route: [drt::detailed_route_num_drvs] violations"
write_db $out/drt_rounds.odb
