# =====================================================================
# congestion.tcl
# Global route of a placed database, for its congestion
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage 3_place.odb

set top_layer [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# A few rounds show where the overflow is; the full repair belongs to
# the routing stage.
file mkdir $build/reports
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $build/reports/3_place_congestion.rpt
