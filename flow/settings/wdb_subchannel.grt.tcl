# =====================================================================
# wdb_subchannel.grt.tcl
# Partition global routing settings
# =====================================================================

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Detailed routing starts only from a global route at least this close
# to setup closure (ps).
set route_setup_floor -20

set hold_margin 10
