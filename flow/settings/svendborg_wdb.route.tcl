# =====================================================================
# svendborg_wdb.route.tcl
# Top routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------
# M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------
# Global routing capacity
# ---------------------------------------------------------------------
# M2 to M4 keep a quarter of their tracks for the cells' pin access and
# the SRAMs' M4 pins. M5 and M7 carry long straight bus wires with no
# pins, so they keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5    0.10
set_global_routing_layer_adjustment M7    0.10

# The global router halves M6 over every macro that blocks M5, because
# an M5 to M6 via is wider than the M6 pitch. Over a partition that
# leaves 4 of 8 tracks in a routing cell, and any further adjustment
# rounds it down to 3, which gives 1,490 tracks over the row's height
# for about as many wires. M6 is therefore given no adjustment. No
# signal via lands on M5 inside a partition, and M6 holds no pins
# anywhere in the top; its straps are taken out as obstructions.
set_global_routing_layer_adjustment M6 0
