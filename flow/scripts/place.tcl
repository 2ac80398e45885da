# =====================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $root/flow/settings/$level.place.tcl
open_stage 2_floorplan.odb
if {[info procs before_global_placement] ne ""} {
  before_global_placement
}

# ---------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------
set top_layer [dict get {wdb_subchannel M5 svendborg_wdb M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ---------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------
# Ports get buffers first, so every pin has one driver or load at its
# edge. Cells are spread to a density that leaves room for the tree,
# the hold buffers and the repairs still to come.
buffer_ports -inputs -outputs
global_placement -timing_driven {*}$place_routability -density $place_density \
  -pad_left 1 -pad_right 1
write_db $build/3_1_global.odb

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The top stitches only its own chains (0 to 9); the rest pass straight
# to the partitions in the RTL.
if {$level eq "svendborg_wdb"} {
  set ::scan_chain_count 10
}
source $root/flow/scripts/scan_stitch.tcl

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
before_repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80

# ---------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------
before_legalization
set_placement_padding -global -left 0 -right 0
detailed_placement {*}$legal_displacement

# Cells moved far by legalization leave long wires behind; one more
# round of repair on the legal placement, then legalization again.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
detailed_placement {*}$legal_displacement
optimize_mirroring
check_placement -verbose

# Buffers from the port and repair steps join the supplies by the
# floorplan's connection rules.
global_connect

estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin net} \
  -format full_clock_expanded -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -fields {slew cap input_pin net} \
  -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

report_checks -path_delay max -group_path_count 1 -format end > $reports/3_place_clocks.rpt
report_worst_slack -max -digits 1 > $reports/3_place_summary.rpt
report_tns -digits 1 >> $reports/3_place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
