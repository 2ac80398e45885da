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
# the SRAMs' M4 pins. Over the partitions and SRAMs only M5 to M7 are
# free, and there they carry long straight bus wires with no pins, so
# they keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
