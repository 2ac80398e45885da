# =====================================================================
# wdb_subchannel.place.tcl
# Partition placement settings
# =====================================================================

set place_density     0.62
set place_routability {-routability_driven}
set legal_displacement {}

proc before_repair {} {}
proc before_legalization {} {}

# Buffer on each stitched scan port
set scan_port_buffer BUFx4_ASAP7_75t_R
