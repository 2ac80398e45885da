# =====================================================================
# wdb_subchannel.cts.tcl
# Partition clock tree settings
# =====================================================================

# LVT tree cells, the flops' own threshold
set tree_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root       BUFx12_ASAP7_75t_L
set port_buffer     BUFx4_ASAP7_75t_L
set schedule_buffer BUFx4_ASAP7_75t_L

# Hold is repaired 10 ps past zero, which covers the 4 to 6 ps that
# flat timing of the top reads worse than the partition alone. At 20 ps
# the scan paths gave 8,800 endpoints to repair, twice as many as at 10.
set hold_margin 10

# Delay cells for scan inputs short of the hold margin, each with its
# delay (ps) at the fast corner into one scan input, from the Liberty
# tables
set scan_delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 17 HB4xp67_ASAP7_75t_L 30}
