# =====================================================================
# svendborg_wdb.eco.tcl
# Top ECO settings
# =====================================================================

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
set repair_rounds   3
set slew_margin     20
set cap_margin      20
set setup_margin    10
set repair_tns      100
set max_utilization 80

# The top's hold buffers stay under 10% of its cell area, against 8%
# in a partition, so the top repairs to the same margin.
set hold_margin       10
set shift_hold_margin 10

set port_buffer   BUFx4_ASAP7_75t_R
set delay_cell    HB4xp67_ASAP7_75t_L
set delay_cell_ps {slow 60 fast 30}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# A detailed route of every net takes hours at the top, against half an
# hour in a partition, so only the changed nets and those at the route
# stage's markers are routed again. The other nets keep their wires, and
# the router's rounds are capped as in the route stage.
set drc_rounds        1
set drc_halo          1.0
set reroute_all       0
set drt_end_iteration 1

# Repair buffers can land over partitions, SRAMs or the notch, far from
# a row, as in placement.
set legal_displacement {-max_displacement {300 300}}
