# =====================================================================
# wdb_subchannel.cts.tcl
# Partition clock tree settings
# =====================================================================

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------
# LVT tree cells, the flops' own threshold
set tree_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root       BUFx12_ASAP7_75t_L
set port_buffer     BUFx4_ASAP7_75t_L
set schedule_buffer BUFx4_ASAP7_75t_L

# Sizes tried for each SRAM tap. Tree nets alone are 25 to 35 ps apart,
# and run 5's taps were placed 4.9 and 12.9 ps from their offsets.
set schedule_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaf clusters of up to 20 flops within 40 um, each on a BUFx12. With
# 30 flops within 80 um (run 5) the worst leaf carried 44.6 fF and its
# far flops saw 80.7 ps of clock slew at TT, against 60. The tree stage's
# estimate at TT read 79.8 ps there, 86.6 ps with 30 flops within 40 um
# and 53.3 ps with 20 within 40, so the leaf's load sets the slew more
# than its span. The builder's defaults gave 2.4 times the clock buffers
# and 60 ps more insertion.
set tree_clustering {-sink_clustering_size 20 -sink_clustering_max_diameter 40
  -sink_clustering_buffer BUFx12_ASAP7_75t_L}

# Domain roots and gates in LVT, with one BUFx16f after each mux
set clock_mux_cell  AO22x2_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set root_driver     BUFx16f_ASAP7_75t_L

set trim_delay_buffers 1
set scan_clock_balance 1

# Two delay cells, about 47 ps at FF, on each synchronizer input, and
# one on each scan input's first flop
set crossing_hold_cells {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set scan_input_cells    {HB2xp67_ASAP7_75t_L}

# ---------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------
# Hold is repaired 10 ps past zero, which covers the 4 to 6 ps that
# flat timing of the top reads worse than the partition alone. At 20 ps
# the scan paths gave 8,800 endpoints to repair, twice as many as at 10.
set hold_margin 10

# Delay cells for scan inputs short of the hold margin, each with its
# delay (ps) at the fast corner into one scan input, from the Liberty
# tables
set scan_delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 17 HB4xp67_ASAP7_75t_L 30}
