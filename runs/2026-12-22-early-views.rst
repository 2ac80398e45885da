Partition rebuilt, early partition views, forward gather trial
==============================================================

This record covers one working session on a replaced machine whose build
folder was empty again. Every figure below names the run that made it;
runs whose stages had not ended when this record was written say so.

Partition rebuilt (partition-rebuild-2)
---------------------------------------

``make final-wdb_subchannel`` from an empty build folder at commit
``061c063``, 8 threads, 15:54 to 18:43 (2 h 49 min; 2 h 19 min in
partition-rebuild-1, which ran alone on the machine; here the top's
placement runs shared its cores). Its final stage report
(``6_final_summary.rpt``) gives setup +11.4 ps on core_clk at SS, hold
-10.4 ps at FF before sign-off's own extraction, 48,507 cells,
7,720.9 um2 and 8,997 hold buffers of 656.1 um2 (8.50%), each as in
partition-rebuild-1 (runs/2026-12-22-make-signoff.rst).

The own target scripts that read the partition alone were run on its
``6_final.odb``:

.. code-block:: text

   make check-utilization        PASS  55.1% (target 54%, 52 to 56%),
                                       51,487 cells, 7,807.8 um2 cell area
   scripts/check_slvt.tcl        PASS  0.0% SLVT (at most 25%)
   scripts/check_hold_buffers.tcl FAIL 8,997 hold buffers, 656.1 um2,
                                       8.50% of 7,720.9 um2 (under 8%)

``signoff run signoff/wdb_subchannel.toml -j 6`` (not recorded), 18:43 to
19:18, beside the top's placement (its log ends at 2,088 s with the
mutants check):

.. code-block:: text

   SIGNOFF PASS wdb_subchannel: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults
   setup +11.4 ps, hold +1.2 ps, cell area 7,720.9 um2, 14.487 mW,
   wire length 374,620 um

These are partition-rebuild-1's figures again, on a third machine. The
sign-off was then run again with ``--record`` (``-j 7``, 19:53 to 20:27):
SIGNOFF PASS, 27 checks, the same figures, record not applicable in the
recording run; runs/signoff.csv now holds this build's figures in place
of run 6 after partition-eco-14's (setup +6.4 ps, 7,724.72 um2).

.. image:: 2026-12-22-partition-rebuild-2.png
   :width: 120

The partition's final layout (``make image-wdb_subchannel-6_final``;
SRAMs orange, cells blue, M5 straps and wires brown).

Channels between the partitions
-------------------------------

``make check-channels TARGET_STAGE=2_floorplan`` on the top's floorplan
(the partitions are placed there and fixed from then on):

.. code-block:: text

   CHANNEL CHECK PASS: widest channel 8.64 um (at most 10 um)
   seven channels, each 8.64 um

Early partition views for the top
---------------------------------

The top used to wait for the routed partition before its floorplan. The
Makefile now writes a second set of partition views from the partition's
tree stage (``abstract_early``, from ``4_cts.odb``, one session a
corner), and the top's floorplan and placement read those, so that they
run while the partition routes. From its own tree on, the top reads the
routed partition's views (``abstract``, from ``6_final.odb``), since its
tree is built to the partition's clock insertion. The early LEF
obstructs M1 to M5 over the whole partition, as the routed one does.

Clock insertion in the two sets of slow views of partition-rebuild-2
(``min_clock_tree_path`` to ``max_clock_tree_path`` of each clock pin):

.. code-block:: text

                 early (4_cts)        routed (6_final)
   core_clk      191.7 to 295.0 ps    294.1 to 417.0 ps
   phy_clk       202.5 to 232.7 ps    244.4 to 271.9 ps
   ring_clk      156.1 to 189.0 ps    184.2 to 224.8 ps
   scan_clk      192.2 to 329.1 ps    310.8 to 434.6 ps

The mean core_clk insertion of the early views is 112 ps below the
routed one's, more than the 40 ps that ``signoff help closing`` reports
for another block, so the top's tree, built to the partition's
insertion, reads the routed views. The two LEFs are byte for byte the
same.

Every stage stamp hashes ``flow/scripts/setup.tcl``, which this change
edits. The partition's stages had been stamped before the edit, so the
next ``make route-svendborg_wdb`` started the partition again from its
floorplan; it was stopped in the partition's tree stage, which had not
yet written its database, and the top went on with
``make -o final-wdb_subchannel -o cts-wdb_subchannel
-o abstract-early-wdb_subchannel route-svendborg_wdb``. The partition's
floorplan and placement databases in that build folder are therefore
from the second start; its tree, route, ECO and final databases, the
signed-off ones, are from the first.

Forward read gather trial (review F26)
--------------------------------------

The worst setup path of top-route-24 before its ECO (-277.1 ps at SS,
runs/2026-12-22-make-signoff.rst) runs from ``u_forward.low_hit_q``
through the pair-select decode into the gather's AND-OR gates.
Commit ``7ba537a`` decoded the select a cycle earlier into one register
a pool pair (``low_select_q``, ``high_select_q``), with the same latency,
and an assertion (``select_decode``) that the registers equal the old
decode on every cycle. ``signoff run --only lock,design,bench`` passed
(20 of 20 bench items); with the decode deliberately wrong
(``head_subchannel == 3'(s ^ 1)``, in a scratch copy) the bench failed on
that assertion in every run that reads forward data;
``signoff run --only mutants,coverage`` passed with the same four
survivors as before.

The top was then placed on the partition's early views at 7 threads,
once with that RTL (top-place-25) and once with the RTL before it, in a
second worktree with the same Makefile, scripts and views (top-place-25-ab).
From each stage's summary and the five-round global route of
``make congestion-svendborg_wdb``:

.. code-block:: text

                          top-place-25        top-place-25-ab
                          (select registers)  (RTL before)
   setup at placement     +13.0 ps            -17.3 ps
   hold at placement      -18.6 ps            -18.6 ps
   design area            167,787 um2 (47%)   167,757 um2 (47%)
   global route overflow  783                 57
     M2 / M3 / M4         134 / 99 / 220      10 / 4 / 17
     M5 / M6 / M7         65 / 217 / 48       7 / 16 / 3
   overflow in the 60 um
   square at x 540, y 420 458                 25

The hot square lies in the tower's east SRAM column, between SRAM rows;
its congestion markers name the east channel's read data
(``u_pool.g_pair[4]`` and ``[7]``) and ``u_forward.high_half``. The
select registers of the east pairs were placed there (x 557 to 569 um).
Why the registers crowd the gather there was not analysed further. With
routing the top's longest stage, the change was reverted (commit
``f2ad163``), and F26 stays open. For comparison, top-place-22b read 45
overflows with the same script on the routed partition's views and 6
threads.

The top with the reverted RTL (top-route-26)
--------------------------------------------

``make route-svendborg_wdb`` in the main build folder, 7 threads, placed
the top again on the reverted RTL; its setup report equals
top-place-25-ab's line for line (setup -17.3 ps, design area
167,757 um2). Its tree and route stages then ran on the routed
partition's views; their results follow where the stages ended before
this record was written.

The placements side by side (``make image-svendborg_wdb-3_place``;
partitions grey, pool SRAMs orange, cells blue). With the select
registers (top-place-25, left) the cells beside the tower's east SRAM
column, between the second and third SRAM rows from the top, gather
into a dense block; with the RTL before (top-place-26, the same
placement as top-place-25-ab, right) they spread along the column:

.. image:: 2026-12-22-top-place-25.png
   :width: 300

.. image:: 2026-12-22-top-place-26.png
   :width: 300

The tree stage ran from 19:30 to 21:06 (7 threads, beside the partition's
recording sign-off and the CI run). From its reports
(``4_cts_summary.rpt``, ``4_cts_clocks.rpt``, ``4_cts_setup.rpt``;
placement parasitics):

.. code-block:: text

   setup at SS     core_clk -90.7 ps, core_clk_pin -143.8 ps,
                   phy_clk +30.0 ps; TNS -94,715.9 ps
   hold            +8.5 ps at SS, +4.8 ps at FF (core_clk)
   cells           60,452, 9,022.4 um2; hold buffers 498.8 um2 (5.53%)
   core_clk        latency 618.1 to 904.1 ps rise, skew 286.0 ps
                   (pool SRAM clock pin to a drain-feed flop)
   partition pins  core_clk_pin 383.2 to 430.5 ps, skew 47.3 ps
   worst paths     u_forward.answer_subchannel_q to pool pair 6's SRAM
                   (-90.7 ps), host_valid to the ingest's capture gate
                   (-90.3 ps)
   skew schedule   pool SRAM clocks up to 100.3 ps from their offsets
                   (pair 7 low), as the clock check found before

Against top-route-23's tree stage (-102.9 ps, TNS -59,980 ps, hold
+8.3 ps, on partition-eco-14's views), the worst setup is close and the
total is larger. The route stage started at 21:06. Its global route
and repair (``5_1_grt_summary.rpt``, global-route parasitics):

.. code-block:: text

                      before repair        after repair
   setup at SS        core_clk -241.8 ps   core_clk -186.0 ps
                      core_clk_pin -328.4  core_clk_pin -158.4 ps
   hold at FF         core_clk -81.5 ps    core_clk -76.1 ps
   TNS                -159,343.7 ps        -56,530.8 ps
   cells              60,452               63,413 (hold buffers 7.06%)
   overflow           31 after the route stage's ten rounds
                      (M2 1, M4 6, M5 19, M6 3, M7 2; top-route-23: 44)

Against top-route-23 (after repair -156.9 ps, hold -83.8 ps), setup is
29 ps worse and the overflow lower. Its detailed route, the ECO and the
final stage had not ended when this record was last committed (22:00),
so this session has no routed top.
