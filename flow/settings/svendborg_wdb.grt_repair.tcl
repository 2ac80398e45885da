# =====================================================================
# svendborg_wdb.grt_repair.tcl
# Top repair on the global route's parasitics (flow/scripts/grt_repair.tcl)
# =====================================================================

# On top-route-27's grt stage database (runs/2026-12-23-route-parasitics.rst,
# top-grt-repair-2, 7 threads, 84 minutes): the new global route read
# -205.3 ps setup at SS; repair_design took 33 minutes (-163.6 ps after
# it) and the setup repair 36, to +3.0 ps on core_clk and -82.0 ps on
# core_clk_pin once the changed nets were routed again (TNS -806.8 ps),
# where the grt stage alone had left -376.5 ps. A hold repair on the
# same parasitics had not ended after 1.6 hours in the trial
# top-grt-repair-1 (1,605 endpoints; 2,114 buffers in, -45.5 ps left),
# so hold stays with the grt stage's placement-parasitic repair and the
# ECO.
set repair_setup_margin 10

# Setup on the global route's parasitics has missed -100 ps on three
# tops with three different placements and trees (top-route-32, -33 and
# -34: -176.4, -154.7 and -188.6 ps), so the miss stays listed and the
# top goes on to detailed routing and the ECO, which repairs on
# extracted parasitics. The floor still stops a run far below those.
set route_setup_floor -250
