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
set repair_tns      100
set max_utilization 80

# The new route of the changed nets took 10 ps of the setup slack that
# repair had left on estimated parasitics (11.2 to 1.3 ps at SS), so
# setup is repaired 20 ps past zero.
set setup_margin 20

# Hold is repaired 10 ps past zero, as at the clock tree stage. A wider
# margin takes in thousands of scan inputs, whose repair_timing -hold
# runs a full timing update for each buffer.
set hold_margin       10
set shift_hold_margin 10

# The scan outputs that the route stage left on their flops get a
# buffer of the SDC's driving strength.
set port_buffer BUFx2_ASAP7_75t_R

# Delay of one cell of a chain (ps) at SS and FF, below the Liberty
# tables' 67 and 36 ps: at 35 ps for FF a chain of two left one shift
# mode pin 0.5 ps short after routing.
set delay_cell    HB4xp67_ASAP7_75t_L
set delay_cell_ps {slow 60 fast 30}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Nets with a pin within this distance (um) of a DRC marker are routed
# again with the nets that the marker names.
set drc_rounds 2
set drc_halo   1.0
set legal_displacement {}
