# =====================================================================
# svendborg_wdb.place.tcl
# Top placement settings
# =====================================================================

# The top's congestion comes from the buses between its macros, whose
# pins the placer cannot move, and routability mode only inflates its
# few cells without end: the top is placed for timing alone.
set place_density     0.55
set place_routability {}

# Repair puts some of the top's buffers over partitions, SRAMs or the
# notch, up to 150 um from the nearest row, so the top allows that move.
set legal_displacement {-max_displacement {300 300}}

proc before_repair {} {}
proc before_legalization {} {}
