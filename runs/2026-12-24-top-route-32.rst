=============================================
Runs of 2026-12-24 (third part): top-route-32
=============================================

This record covers the top run on commit ``ec894ba`` (the RTL of
``39ed50e`` and the routed views of partition-eco-15). Times are UTC.

Channel density beside SRAM row 2
---------------------------------

top-route-31's global route overflowed in the tower's east logic channel
beside pool pair 4 (SRAM row 2, x = 545 to 572 um), and its repaired pool
beat wires to partition 4 detoured there, to -132.4 ps at SS. The same
place shows on the placed database: ``make congestion-svendborg_wdb`` (a
global route of five rounds, 7 threads, 8 minutes) on top-route-31's place
stage database left 492 overflows, 425 of them at x = 540 to 580 um, y =
440 to 520 um. The nets of the overflowing routing cells there, by driver
and name (``/tmp`` script on the congestion report, not kept):

.. code-block:: text

   622   nets between unnamed gates
   372   pool pair 4 SRAM read data (u_pool.g_pair[4].u_low, u_high)
   284   repeaters into pool pair 4's SRAM inputs
   251   the forward gather's east half (u_forward.high_half, high_word)
   167   pool pair 7 SRAM read data, on its way down the channel
    36   pool beat data of subchannel 7

The 25% density cap of the channels beside rows 0 and 1 ends at the
middle of the gap over row 1, and the cells that it keeps out collect
above it. The east channel beside row 2 held 1,043 um2 of cells between
y = 420 and 540 um (36%).

Two trials were placed from the committed floorplan, each in a worktree
and build folder of its own, 7 threads each, beside each other:

.. code-block:: text

   trial                                        place setup (SS)   probe overflows   in the hot spot
   top-route-31 (committed)                     -18.9 ps           492               425
   top-place-32a: pairs 4 and 5 in the west     +3.3 ps            1,543             1,141
     channel's upper rows, pair 6 in the east's
   35% cap on the east channel beside row 2     +13.4 ps           35                14

top-place-32a kept the RTL's channel split of the forward gather
(``POOL_CHANNEL`` in ``rtl/wdb_forward.sv``), so pair 6's read data also
crossed the tower beside the gap above row 1 (276 overflows at x = 475 to
540 um); it was not taken. A third
trial, the placement density lowered from 0.55 to 0.45, read -253.3 ps
before its first setup repair on the beat data into partition 0 and was
stopped before its probe. Commit ``ec894ba`` caps the east channel beside
row 2 at 35%, from the top of the lower band to the middle of the gap over
row 2 (``flow/settings/svendborg_wdb.place.tcl``). Its placement is
top-route-32's (picture: runs/2026-12-24-top-route-32-place.png, probe:
runs/2026-12-24-top-route-32-congestion-place.png). The placement was run
in the trial's worktree and copied into the build folder with its stamp.

Tree and global route
---------------------

``make grt-svendborg_wdb`` then ran the tree (8 threads, 22:24 to 23:44)
and the grt stage's first session (14 threads, to 00:14) on that
placement:

.. code-block:: text

   stage                    setup SS (ps)               TNS (ps)      hold FF (ps)   overflows   cells, hold buffers
   tree                     -188.5 (core_clk -132.8)     -144,426.7    +7.7           -           83,545, 6.20%
   grt, first session       -230.1 (core_clk_pin -173.0) -44,267.2    -108.6         50          89,400, 8.80%
   top-route-31, same       -157.2 / -164.4              -107,745.0 / -13,008.9   +7.8 / -140.7   354   78,572, 5.67% / 9.12%

The global route's overflow fell from 354 to 50 (M4 18, M5 22, M7 5, M6
4, M3 1), 11 of them at the notch's corner (x = 420 to 440 um, y = 320 to
340 um) and none above 4 in any other 20 um square. Timing after the tree
is worse than on top-route-31. Every far partition's beat bus misses by
185 to 189 ps after the tree, equally, whatever its length: the beat
registers' clock reaches them at 825 ps, through four clock delay buffers
(114 ps) that balance their gated leaf against the tower's other
registers, and the partition pin's clock at 420 ps, with the view's
-115 ps setup there. The worst paths after the first session are the
forward's answer line into pool SRAM addresses (-230.1 ps, pair 1) and
the forward release select into ``fwd_rsp_data`` (-212.2 ps).

The grt stage's second session (``grt_repair.tcl``, 14 threads, 00:15 to
01:40) stopped the run at the stage's floor, as on top-route-31:

.. code-block:: text

   grt repair: routed again, setup -202.6 ps (17.1 min)
   grt repair: slews repaired, setup -202.6 ps (39.2 min)
   grt repair: setup repaired, setup -113.2 ps (82.5 min)
   grt repair: done, setup -251.2 ps (85.0 min)
   Error: grt_repair.tcl, 96 setup slack -251.2 ps at global route is below -100.0 ps: no detailed route

   group          setup SS (ps)   worst path
   core_clk_pin   -251.2          beat_data_q of subchannel 5 -> partition 5's pool_beat_data[154]
   core_clk       -113.2          host_valid -> the ingest capture gate's enable
   phy_clk0 to 3  -29.1           partition -> drain_data ports
   TNS -1,685.3 ps; hold -121.5 ps at FF; 32 overflows after the session's
   new global route; 88,436 cells, 12,567.9 um2, hold buffers 8.82%;
   218 pins over the 320 ps slew limit

The second session's congestion report (picture:
runs/2026-12-24-top-route-32-congestion-grt.png) lists six routing cells
over capacity, none in the east channel beside pair 4. The repair met
-113.2 ps on the global route's parasitics, and the
incremental route of the changed and legalized nets took it to -251.2 ps.
Its setup repair removed 1,639 buffers and inserted 249, and 5,300 of the
tree's 6,760 pool bus repeaters were left in the stage's database. The
worst path now runs from the beat register through an inverter, a BUFx12
and a BUFx24 that drives 93.6 fF straight to the partition pin, 604 ps of
wire with 1,824 ps of slew; 178 of the 218 slew misses are pool beat pins.
``flow/scripts/grt_repair.tcl`` now runs its setup repair with
``-skip_buffer_removal``.

Trial: a second repair without buffer removal
---------------------------------------------

The changed ``grt_repair.tcl`` was run once more as a trial
(top-grt-repair-3, 14 threads, 01:42 to 02:38) on top-route-32's grt
stage database, in a build folder of its own. It is the stage's second
session run a second time, not a stage that ``make`` runs:

.. code-block:: text

   grt repair: routed again, setup -353.6 ps (18.5 min)
   grt repair: slews repaired, setup -208.0 ps (45.3 min)
   grt repair: setup repaired, setup -89.9 ps (53.5 min)
   grt repair: done, setup -176.4 ps (55.7 min)

   group          setup SS (ps)   worst path
   core_clk_pin   -176.4          beat_data_q of subchannel 4 -> partition 4 (-116.0 and
                                  -115.1 ps into partitions 1 and 0, -71.3 ps into 5)
   core_clk       -63.3           host_valid -> the ingest capture gate's enable
   phy_clk0 to 3  -29.1           partition -> drain_data ports
   TNS -1,804.9 ps; hold -87.8 ps at FF; 47 overflows after the new global
   route; 21 slew misses (9 on pool beat pins); 30 buffers inserted;
   88,997 cells, hold buffers 8.70%

Without buffer removal the slew misses fell from 218 to 21, and the
incremental route of the changed nets still cost 86.5 ps, so this
database too stays above the floor for a detailed route. Its worst path
leaves the beat register at 949.4 ps, 124.6 ps later than after the tree
(825 ps on the tree stage's estimate), and carries 728.5 ps of wire and
buffers from the register's output to the pin, through five buffers, the
last two of them BUFx24 cells whose wires (45.3 fF and the pin's net)
take 108.3 and 188.5 ps. The far beat buses hold about 700 ps of repeated wire
in one core cycle between a register whose clock comes late and a
partition pin whose clock comes early; no repair of this flow has met
them on routed parasitics.

What was not run
----------------

The route, ECO, final and sign-off stages of top-route-32 did not run,
and nothing in this record was extracted or signed off. The grt stage of
top-route-32 has no stamp, since it failed. The trial's database is not
a stage output and was not routed in detail.
