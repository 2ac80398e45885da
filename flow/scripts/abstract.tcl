# =====================================================================
# abstract.tcl
# Partition LEF and timing model, one corner a session
# =====================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set corner [lindex $corners 0]
set source $::env(ABSTRACT_SOURCE)
set views  $build/$::env(ABSTRACT_DIR)
file mkdir $views

read_db $build/$source.odb

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# The model serves both of the top's modes, so test_mode and scan_en are
# left free and every clock pin gets its clock: the arcs through each
# domain mux then come from the functional and from the scan clock. No
# derates or uncertainty are set here, because the top applies its own
# to the partition, and no driving cell on the clock pins, which the
# model would count into every arc.
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name phy_clk  -period 1250  [get_ports phy_clk]
create_clock -name ring_clk -period 5000  [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_load 5 [all_outputs]

# Before the partition has its own tree, a trial tree is built in this
# session only, so that the model's clock insertion is near the final
# one rather than the delay of one unbuffered net to every flop.
set_estimates
if {[string match 3_* $source]} {
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
  estimate_parasitics -placement
} elseif {$source eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
write_timing_model -library_name wdb_subchannel_$corner -cell_name wdb_subchannel \
  $views/wdb_subchannel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wdb_subchannel.lef
}
