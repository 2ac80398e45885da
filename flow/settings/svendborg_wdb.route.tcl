# =====================================================================
# svendborg_wdb.route.tcl
# Top detailed routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Detailed route rounds
# ---------------------------------------------------------------------
# The top's ECO stage routes every net again in detail, to the router's
# own end (flow/settings/svendborg_wdb.eco.tcl), so this stage's route
# serves only the ECO's extracted parasitics and needs every net routed,
# not a clean result. A trial of ten rounds from top-route-23's global
# route (6 threads) left 51,224, 10,780, 8,406, 1,630, 860, 588, 527,
# 443, 334 and 175 violations: 23 and 22 minutes for the first two
# rounds, 2 to 8 minutes for each later one, and top-route-24 took 58
# rounds and about three hours to its end. The stage stops at the
# router's round 4, its fifth (top-route-26: 48,869, 11,237, 8,832,
# 2,049 and 1,296 violations in 68 minutes at 14 threads, the first two
# rounds as long as at 6 threads), where most violations are gone and
# the wires lie near their final tracks.
set drt_end_iteration 4
