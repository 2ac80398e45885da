Third rebuild from an empty build folder, and SRAM tap feeds in the partition's tree
====================================================================================

The machine of top-route-26 was replaced before its top sign-off and its
CI run had ended, and the build folder was lost with it, so neither has
a result. This record covers the rebuild of both levels from an empty
build folder at commit ``5c9cb71`` and a change to the partition's skew
schedule. Every figure names the run that made it.

CI
--

``.ci/run`` on a fresh clone of ``5c9cb71`` with an empty HOME passed in
785 s (13 min). The lock check reads not applicable in a clone outside
the project's folder, as before.

Partition (partition-rebuild-3)
-------------------------------

``make abstract-wdb_subchannel`` from an empty build folder, 8 threads,
03:57 to 05:36 (1 h 37 min to GDS, 1 h 39 min with the views), beside
the top's synthesis, floorplan and placement at 7 threads. The
detailed route ended after eight rounds with no violation (16,076,
2,477, 1,795, 33, 3, 2, 2, 0) in 14 minutes. The ECO stage
(``5_eco.log``):

.. code-block:: text

   303 shift hold pins with chains, 194 of them between scan clocks within the margin
   round 1, setup 21.4 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
   834 cells added, 24 resized, 0 removed, 1723 nets changed
   0 shift hold pins missed after the route

Its tree and global route reports equal partition-rebuild-2's (setup
+9.6 ps after the tree, -19.0 ps after the global route's repair), but
its final database does not:

.. code-block:: text

                          partition-rebuild-2    partition-rebuild-3
   final setup at SS      +11.4 ps               +6.0 ps
   final hold at FF       -10.4 ps               -9.5 ps   (before sign-off's extraction)
   cells, area            48,507, 7,720.9 um2    48,515, 7,722.8 um2
   hold buffers           656.1 um2 (8.50%)      656.7 um2 (8.50%)

partition-rebuild-2 was built before the global and detailed routes
became stages of their own (commit ``9541a42``); the route stage now
starts from the global route's saved database and guides, and the ECO
reads the global route's settings file (``wdb_subchannel.grt.tcl``).
partition-rebuild-3 is the first partition built by the current flow,
and the difference is taken to come from there; it was not traced.

``make signoff-status-wdb_subchannel SIGNOFF_JOBS=6`` (the first part of
``make signoff``), 05:36 to 05:55:

.. code-block:: text

   SIGNOFF PASS wdb_subchannel: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup +6.0 ps, hold +2.2 ps, cell area 7,722.8 um2, 14.498 mW,
   wire length 374,510 um

The partition's core_clk skew and the SRAM taps
-----------------------------------------------

The partition's core_clk sinks outside the skew schedule spread by
107.4 ps after routing (partition-rebuild-2, scripts/check_clocks.tcl)
against 80 ps. On partition-rebuild-3's tree stage database, with
placement estimates, the same sinks spread by 98.5 ps, 344.4 to
442.9 ps from the partition's core_clk port. The tree builder's
database (``4_1_tree.odb``, before the skew schedule) spread by
67.3 ps; the 1,689 ungated registers then lay at 368.5 to 412.3 ps,
and after the schedule at 399.4 to 442.9 ps.

The schedule hangs each counter SRAM's tap buffer, placed beside the
SRAM, on a tree net that it picks by the arrival it predicts. Both
chosen nets were trunk nets above the ungated registers, and each tap
added 130 to 190 um of wire to its net:

.. code-block:: text

   skew schedule: u_tracker.u_table_a.u_sram.u_ram/clk on delaynet_22_core_clk through BUFx2, 0.7 ps from its offset
   skew schedule: u_tracker.u_table_b.u_sram.u_ram/clk on clknet_1_0_0_core_root through BUFx2, 0.1 ps from its offset

                             before the schedule         after
   delaynet_22_core_clk      23.2 um, fanout 1           187.1 um, fanout 2
   delaybuf_23 in, out       155.5, 184.2 ps             174.5, 215.0 ps
   clknet_1_0_0_core_root    59.6 um, out 176.0 ps       192.7 um, out 185.4 ps

With only the two tap buffers moved beside their nets' drivers, in a
copy of that database, the spread fell to 67.8 ps. The schedule now
feeds each tap through a buffer of its own, a BUFx12 placed beside the
driver of each net that it tries, so that the wire to the SRAM hangs on
that feed (``schedule_feed_buffer`` in ``flow/scripts/cts.tcl``, set in
``flow/settings/wdb_subchannel.cts.tcl``; the top keeps its taps as
they were). The ranking leaves the feed's delay out, so the partition
tries eight nets in place of five.

The early end of the spread is one leaf of the builder's macro tree,
``clkbuf_leaf_21_core_root``, whose four clock gates (106 flops at 344
to 355 ps) got one delay buffer or none where their siblings got one
to four (386 to 415 ps). The tree stage's gate pads did not take it,
since one pad there narrows the spread by less than the 1 ps that a pad
must gain. A pad rule judged on the latest sink was tried as well; its
run was stopped in the skew schedule after 35 minutes, because its
pads ran to the limit of 40 rounds, and it has no result. It was not
taken.

Tree stage of the partition with the feeds (partition-tap-1, commit
``5c9cb71`` with the change, worktree of its own, 8 threads, on
partition-rebuild-3's placement; placement estimates, SS):

.. code-block:: text

                                     partition-rebuild-3   partition-tap-1
   core_clk spread, 9,460 sinks      98.5 ps               69.6 ps
   core_clk late arrival             344.4 to 442.9 ps     344.4 to 414.0 ps
   mean                              400.3 ps              385.8 ps
   SRAM offsets (scheduled -60)      -72.0, -68.0 ps       -58.5, -58.0 ps
   hold cells                        6,604, 473.2 um2      6,386, 454.5 um2
                                     (6.30%)               (6.06%)
   hold endpoints repaired           530                   388
   setup core_clk SS, FF             +9.6, +195.3 ps       +9.1, +195.9 ps
   cell area                         7,513.0 um2           7,493.9 um2

The same stage at 4 threads gave the same figures.

The run went on from that tree through every later stage (``make
abstract-wdb_subchannel`` in its worktree, 8 threads, 06:21 to 07:54)
and was signed off (``signoff run signoff/wdb_subchannel.toml -j 6``,
07:54 to 08:12):

.. code-block:: text

                                     partition-rebuild-3   partition-tap-1
   global route, after repair        -19.0 ps setup SS     -7.0 ps
                                     +1.3 ps hold FF       -13.4 ps
                                     hold buffers 7.72%    6.63%
   detailed route, rounds            8, 0 left             7, 0 left
   ECO, extracted before repair      spread 337.4 to       spread 337.0 to
                                     446.5 ps (109.1)      438.1 ps (101.1)
   ECO cells added, resized          834, 24               465, 26
   final setup SS, hold FF (flow)    +6.0, -9.5 ps         0.0, -9.0 ps
   cells, area                       48,515, 7,722.8 um2   46,938, 7,597.9 um2
   sign-off                          PASS, 28 checks       FAIL, 27 passed; slack
   sign-off setup, hold              +6.0 ps, +2.2 ps      +0.04 ps, -0.08 ps
   core_clk skew, routed             105.1 ps              99.9 ps
   core_clk insertion                442.9 ps              439.3 ps
   SRAM offsets                      -56.0, -59.0 ps       -57.1, -61.1 ps
   hold buffers                      8.50% FAIL            7.04% PASS
   utilization                       55.1%                 54.4%

Sign-off's one miss is hold at FF in both modes on the input port
``enq_addr[6]`` into ``enq_addr_q[6]``, by 0.08 ps, where the ECO had
repaired hold to its 10 ps margin on its own extraction. The routed
spread kept only 5 ps of the tree stage's 29 ps gain. The latest routed
sinks of both partitions are the 37 flops of one write-queue address
entry behind ``u_write_queue.g_address[9].u_gate.u_icg``: 435.7 to
439.3 ps in partition-tap-1 and 439.7 to 442.9 ps in
partition-rebuild-3, against 399.4 to 402.5 ps on the tree stage's
estimate in both. The gate's output net is routed 69.3 um long on M4
and M5 between pins 36.2 um apart (the global route's guide already
swings east to x 37 um), with 13.6 fF against the 6.1 fF estimated,
which slows the gate and the buffer behind it by 25 ps; the trunk net
above the gate, routed partly on M3, adds 9 ps. The address gates 26,
27, 3, 25 and 31 show the same detour. The ungated registers that the
feeds moved end at 408.0 ps after the route (441.2 ps in
partition-rebuild-3), so the feeds hold; in partition-rebuild-3 the
address entry was hidden behind a leaf that the ECO's leaf buffer
copies took back from 442.9 to 410.4 ps. These figures come from a
walk up each sink's clock branch on sign-off's extraction and on the
tree stage's database; why the global router sends these short gated
nets round a detour was not looked into. The feeds halved the ECO's cells and brought the hold buffers
under their target, but the partition fails sign-off, so the change is
not taken into the flow. It is kept as ``flow/trials/schedule_feed.patch``
for a run whose ECO holds the port paths with sign-off's margin.

Top (top-route-27)
------------------

``make route-svendborg_wdb``, with the partition's stages kept by their
stamps. The floorplan and placement read partition-rebuild-3's early
views, 7 threads, 04:14 to 04:45; the tree (7 threads, 05:37 to 06:36)
and the global route (7 threads, 06:36 to 07:00) read its routed views.
The placement repeats top-place-26 (setup -17.3 ps, hold -18.6 ps at
placement), since the two partitions' tree stages are equal. The
partition's routed views are not, and from the tree on the top differs
from top-route-26:

.. code-block:: text

                                     top-route-26        top-route-27
   tree        setup core_clk SS     -90.7 ps            -90.7 ps
               setup core_clk_pin    -143.8 ps           -141.4 ps
               TNS                   -94,715.9 ps        -95,339.7 ps
               hold FF               +4.8 ps             +4.8 ps
   global      overflows, 10 rounds  31                  56
   route       setup SS after repair -186.0 ps           -376.5 ps
               TNS                   -56,530.8 ps        -107,367.5 ps
               hold                  -76.1 ps            -116.9 ps at FF, -102.9 ps at SS
               cells, hold buffers   (not recorded)      63,404, 662.4 um2 (7.05%)

The worst setup endpoints after the global route's repair are the
forward read's ``u_forward.fwd_rsp_data[312]`` (-376.5 ps), ``[331]``
and ``[310]``, the gather from the tower's SRAM columns (reviews F17,
F26), as in top-route-26. The route stage's gate passes a run above
-400 ps (``flow/settings/svendborg_wdb.grt.tcl``), and the route stage
started at 07:00 on 14 threads.

The own checks on partition-rebuild-3 (scripts/check_clocks.tcl on
sign-off's extraction at SS, the others on ``6_final.odb``):

.. code-block:: text

   core_clk skew        105.1 ps, sinks 337.7 to 442.9 ps   FAIL (at most 80)
   phy_clk, ring_clk    17.2, 33.7 ps                      pass
   SRAM offsets         -56.0, -59.0 ps (scheduled -60)    pass
   insertion            core_clk 442.9 ps from the port
   utilization          55.1%                              PASS
   SLVT                 0.0%                               PASS
   hold buffers         8.50%                              FAIL (under 8%)

The tree stage's estimate of the spread (98.5 ps, 344.4 to 442.9 ps)
lies 6.6 ps under the routed figure, and its latest sink is the
routed one.

The route stage (14 threads, 07:00 to 07:49) stopped after the router's
fifth round, as its settings ask:

.. code-block:: text

   round   violations   minutes      top-route-26
   0          49,346      18.8           48,869
   1          10,969      13.7           11,237
   2           9,360       6.2            8,832
   3           2,180       4.4            2,049
   4           1,508       2.8            1,296

Of the 1,508 markers in ``5_route_drc.rpt``, 592 are end-of-line
keep-outs on M2 to M5 and 403 shorts on M2 to M4 and M6; 57 name VDD or
VSS, such as M6 spacing between the supply and the ports at the die's
west edge (``ring_out_valid``, ``scan_out[65]``).

As in top-route-26, the ECO stage, whose detailed route of every net
takes longer than a session, was not run. The route stage's database
was copied in as ``5_eco.odb`` in a worktree of ``5c9cb71`` (build
folder of its own, partition folder and partition sign-off linked from
the main build) and taken through the final stage (14 threads, 07:51
to 07:55; top-route-27-noeco). Its final report (one SPEF a corner):

.. code-block:: text

                        top-route-26-noeco   top-route-27-noeco
   setup SS core_clk    -323.2 ps            -500.9 ps
   setup core_clk_pin   -123.3 ps            -189.2 ps
   TNS                  -52,844.2 ps         -114,917.4 ps
   hold SS core_clk     -63.3 ps             -124.3 ps
   hold FF core_clk     -79.4 ps             -132.8 ps
   hold FF ring_clk     -8.3 ps              +11.4 ps
   cells                63,413, 9,391.6 um2  63,404, 9,392.3 um2
   hold buffers         7.06%                7.05%

The worst setup paths run from ``u_forward.release_subchannel[1]`` to
``u_forward.fwd_rsp_data[312]``, ``[310]`` and ``[331]``: the forward
read's select and gather across the tower's SRAM columns (reviews F17,
F26). The same placement and nearly the same tree (2.4 ps apart on
core_clk_pin after the tree) gave 177.7 ps more setup miss after the
route, so the gather's timing hangs on how its long wires happen to be
routed rather than on the tree.

The final layout of top-route-27-noeco (``make image-svendborg_wdb-6_final``
in its worktree; partitions grey, pool SRAMs orange, the shapes on M5,
M6 and M7, supply and signal, in brown, green and violet). The forward
and pool buses on M7 cover the tower and the partitions beside it, as in
top-route-26:

.. image:: 2026-12-23-top-route-27-noeco.png
   :width: 600

The clock check (``make check-clocks`` in the worktree, on sign-off's
extraction at SS of partition-rebuild-3 and top-route-27-noeco):

.. code-block:: text

                                     top-route-26-noeco    top-route-27-noeco
   core_clk across the hierarchy     219.2 ps              231.9 ps   FAIL (at most 100)
   ring_clk across the hierarchy     86.6 ps               98.7 ps    pass
   core_clk insertion                1,007.5 ps            1,027.9 ps FAIL (at most 600)
   phy_clk insertion                 327.5 to 328.5 ps     326.0 to 327.5 ps
   pool SRAM offsets off             14 of 16              15 of 16, from -85.5 to +69.5 ps
                                                           against -60
   partition offsets                 pass                  pass (-56.0, -59.0 ps)

Sign-off of top-route-27-noeco
------------------------------

``signoff run signoff/svendborg_wdb.toml -j 12`` in the worktree, from
07:55, on the final GDS of top-route-27-noeco with partition-rebuild-3's
sign-off beside it (``build/signoff/svendborg_wdb.log``), 07:55 to
09:10 (4,435 s):

.. code-block:: text

   passed       lock, size, structure, design, equiv, bench (20), placement,
                coverage, gatesim, rtl, mutants, grid, parasitics, corners,
                exceptions, constrained, sdc, crossings, macros, power
   lvs          122 shorts, VDD to fwd_rsp_data[331] among them
   slack        func SS setup -500.9 ps (906 endpoints), host_ready output
                -3.3 ps; func hold -124.3 ps SS, -132.8 ps FF (1,706
                endpoints; a drain feed queue register into another
                subchannel's beat register's scan input); shift hold
                -268.5 ps SS, -215.8 ps FF (u_ring_root frame to
                response_refused_q)
   electrical   863 slews over 320 ps at SS, worst 560 ps at
                u_ingest.enq_valid[6]
   clocks       core_clk port skew 143.8 ps at SS (at most 55.6, 355 of
                1,116 port registers); clock pin slew 169.0 ps at TT
                (at most 60, 26 pins)
   drc          10 rule groups fail, 179 markers: M4 horizontal spacing 56,
                M5 vertical spacing 36, V5 spacing 29, M6 spacing 32
   ir           22.7% on VDD and 22.9% on VSS at (479, 419) um (at most 2),
                with VDD and VSS joined to signal nets by the route's shorts
   routing      31 of 35 items fail: end-of-line keep-outs (M2 192, M3 126,
                M4 199, M5 75) and cut spacing and shorts on V2 to V6, most
                of them in the tower beside pool SRAM pair 4 (x 545 to
                550 um)
   record       setup and hold off top-route-21's recorded figures
   passed too   levels (partition-rebuild-3's own run), goals

   SIGNOFF FAIL svendborg_wdb (not signed off): 22 passed; failed: record;
   open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, faults

This is the first complete sign-off of a top whose route stage ran five
rounds. Against make-signoff-1's top (two rounds, then its ECO), DRC
fell from 17 of 20 rule groups to 10 with 179 markers, and LVS from
1,592 shorts to 122.

Flat timing (``make check-flat-timing`` in the worktree, both levels'
final netlists and sign-off's SPEFs, one corner a session):

.. code-block:: text

   func  slow  setup -500.9 ps (TNS -120,705.8)   hold -124.3 ps   FAIL
   func  fast  setup +200.5 ps                    hold -132.8 ps   FAIL
   across the partition edge, func: setup -208.8 ps at SS (drain feed
   beat_data_q[119] into partition 5), hold -75.7 ps at FF (sch_act_row[87]
   into partition 4's act_row_q[15])

   shift slow  hold -206.7 ps   FAIL      shift fast  hold -170.3 ps   FAIL
   across the partition edge, shift: hold -44.6 ps at SS
   (partition 6's lookup_pool_line[0] into u_forward.answer_line_q[6][0])

The summed IR drop (``scripts/check_ir_sum.py`` on the two sign-off
reports) is 23.3% on VDD and 23.6% on VSS (partition 0.61% and 0.62%
under the top's 22.7% and 22.9%), FAIL against 3% per rail. The top's hold buffers
(7.05%) and SLVT share (0.0%) pass on top-route-27-noeco's
``6_final.odb``.

The scan shift simulation through every chain and the four-state reset
simulation (``make -k scan-shift xcheck SCAN_STAGE=6_final`` in the
worktree, the third part of ``make signoff``) pass on the final netlists
of partition-rebuild-3 and top-route-27-noeco: 104 of 104 chains traced,
84,476 of 84,476 flops, no lockup latch; XCHECK PASS on the RTL and at
both levels (top: 6,499 samples, 0 errors, 285 control bits unknown at
the start, none after reset).

What was not run
----------------

The top's ECO stage, and therefore ``make signoff`` as a whole; the
partition's sign-off with ``--record`` (runs/signoff.csv keeps
partition-rebuild-2); partition-tap-1's clock and target checks beyond
those listed above. The channel check passes on top-route-27-noeco's
``6_final.odb`` (widest channel 8.64 um, at most 10 um).
