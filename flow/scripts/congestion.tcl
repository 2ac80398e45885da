# =====================================================================
# congestion.tcl
# Global route of a placed database, for its congestion
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage 3_place.odb

# The top's layers and capacities are those of its routing stage.
if {$level eq "svendborg_wdb"} {
  source $root/flow/settings/svendborg_wdb.grt.tcl
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}

# A few rounds show where the overflow is; the full repair belongs to
# the routing stage.
set reports $build/reports
file mkdir $reports
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $reports/3_place_congestion.rpt

# The map of every routing cell's usage exists only in a session with
# the GUI (openroad -gui, with QT_QPA_PLATFORM=offscreen on a server).
if {[gui::enabled]} {
  gui::dump_heatmap Routing $reports/3_place_congestion.csv

  # One map a layer, since the report names no layer
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $reports/3_place_congestion_$layer.csv
  }
} else {
  puts "congestion map not written: the session has no GUI"
}
