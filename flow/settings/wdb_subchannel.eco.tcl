# =====================================================================
# wdb_subchannel.eco.tcl
# Partition ECO settings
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

# Hold keeps the clock tree stage's 10 ps, which covers the 4 to 6 ps
# that flat timing of the top reads worse than the partition alone.
set hold_margin       10
set shift_hold_margin 10

# The scan outputs that the route stage left on their flops get a
# buffer of the SDC's driving strength.
set port_buffer BUFx2_ASAP7_75t_R

# Delay of one cell (ps) into a delay cell of its own kind, from the
# Liberty tables at SS and FF
set delay_cell    HB4xp67_ASAP7_75t_L
set delay_cell_ps {slow 66 fast 35}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Nets with a pin within this distance (um) of a DRC marker are routed
# again with the nets that the marker names.
set drc_rounds 2
set drc_halo   1.0
set legal_displacement {}
