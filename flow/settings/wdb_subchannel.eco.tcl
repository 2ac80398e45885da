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
# Clock balance
# ---------------------------------------------------------------------
# Run 5's routed core_clk sinks spread over 95.8 ps, where the tree
# stage's estimate read 70.8 ps: its FIFO places, beat register and age
# tables ended 12 to 24 ps earlier than estimated and the write queue
# entries 26 ps later. Pads on the early gates, to a 65 ps spread (39
# gates), took 1,086 hold endpoints and 194 shift-mode chains into the
# ECO's repair on run 5, whose hold repair then stopped with RSZ-3009,
# so the gates are not padded. The SRAM taps are set against the
# registers' mean. Taps stay at BUFx4 or above, since a BUFx2 tap gave
# its SRAM 78.8 ps of clock slew at TT.
set balance_clocks {core_clk}
set pad_gates      0
set balance_spread 65
set balance_guard  5
set pad_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tap_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Nets with a pin within this distance (um) of a DRC marker are routed
# again with the nets that the marker names.
set drc_rounds 2
set drc_halo   1.0
set legal_displacement {}

# ---------------------------------------------------------------------
# Long clock leaves
# ---------------------------------------------------------------------
# clknet_leaf_4_core_root_regs reaches 52 um from its BUFx12, and its
# five farthest pins read 60.5 to 61.3 ps at TT in sign-off after
# partition-eco-12, against a limit of 60 (58.0 ps after partition-eco-11);
# the next pins read 53 ps. Three leaves have two or more sinks beyond
# 35 um.
set leaf_reach     35
set leaf_far_sinks 2
