# =====================================================================
# svendborg_wdb.route.tcl
# Top detailed routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Detailed route rounds
# ---------------------------------------------------------------------
# The stage stops after the router's round 4, its fifth (top-route-26:
# 48,869, 11,237, 8,832, 2,049 and 1,296 violations in 68 minutes at 14
# threads, the first two rounds as long as at 6 threads), where most
# violations are gone and the wires lie near their final tracks for the
# ECO's extraction. The ECO routes every net again, to the router's end.
# Routed to the router's end here, top-route-24 took 58 rounds and about
# three hours.
set drt_end_iteration 4
