Top repair on the global route's parasitics, and input-port hold in the partition's ECO
=======================================================================================

This record covers trials made at commit ``19ca53f`` on the databases of
partition-rebuild-3 and top-route-27 (runs/2026-12-23-rebuild-3.rst).
Every figure names the run that made it. Times are UTC.

Why the top's setup falls apart after its global route
------------------------------------------------------

top-route-27's grt stage repaired on placement parasitics (setup
+10.0 ps after its setup repair) and then read -376.5 ps on the global
route's own parasitics and -500.9 ps once routed. Its worst path
(``5_1_grt_setup.rpt``) runs from ``u_forward.release_subchannel[1]``
through cells that the placement estimate had sized for short wires: the
scan flop's QN switches at 343.8 ps on 35.0 fF, an AND3x1 at 397.1 ps on
29.9 fF, an AO22x1 at 278.3 ps, and the OR2x2 into
``fwd_rsp_data[312]`` at 186.2 ps on 27.8 fF. The repair had not seen
those loads.

Trial top-grt-repair-1: repair on the global route's parasitics
---------------------------------------------------------------

``flow/trials/route_parasitics/repair.tcl``, 8 threads, on a copy of
top-route-27's ``5_1_grt.odb``, from 09:58: a new global route of every
net, then repair_design, the setup repair and the hold repair on that
route's parasitics (``estimate_parasitics -global_routing``; the
resizer routes each changed net again itself).

.. code-block:: text

   step                     minutes   setup SS           setup SS        hold FF    TNS
                                      core_clk           core_clk_pin    core_clk
   new global route         10.5      -205.3 ps          -136.3 ps       -70.0 ps   -47,778.1 ps
   (40 overflows after ten rounds; top-route-27's stage: 56)
   repair_design            27.2      -163.6 ps          -160.4 ps       -70.0 ps
   (490 slews, 656 buffers in 378 nets, 186 cells resized)
   setup repair             29.8      +10.1 ps           -51.6 ps        -70.0 ps   -76.2 ps
   (1,195 buffers removed, 172 inserted, 1,971 cells resized)
   hold repair              stopped   1,605 endpoints; after 1.6 hours 2,114 buffers
                                      in and -45.5 ps left at
                                      u_forward.low_subchannel_q[0]/SI

The same global route on the stage's database read -205.3 ps where the
stage's own incremental route after its repair read -376.5 ps. The hold
repair on these parasitics routes every hold buffer's nets again and is
too slow for a stage at this size; it was stopped at 12:43, and the
database after the setup repair (``exp_setup.odb``) went on.

Trial top-route-28: detailed route of that database
---------------------------------------------------

``flow/trials/route_parasitics/run.sh`` (its paths were made relative
after the run): ``guides.tcl`` legalizes the new cells and routes every
net globally again, then the flow's ``route.tcl`` and ``final.tcl`` run
without the ECO, 14 threads, beside other runs.

.. code-block:: text

                                     top-route-27          top-route-28
   global route for the guides       56 overflows          35 overflows
     setup SS core_clk               -376.5 ps             -28.5 ps
     setup SS core_clk_pin           -206.0 ps             -178.6 ps
     hold FF core_clk                -116.9 ps             -86.9 ps
     slew misses                     (not recorded)        197, up to 1,394 ps
   detailed route, five rounds       49,346 10,969 9,360   50,773 11,712 8,909
                                     2,180 1,508           2,149 1,297
                                     (49 min)              (46 min, 12:56 to 13:42)
   final without the ECO (-noeco)
     setup SS core_clk               -500.9 ps             -142.4 ps
     setup SS core_clk_pin           -189.2 ps             -151.2 ps
     TNS                             -114,917.4 ps         -11,537.9 ps
     hold SS, FF core_clk            -124.3, -132.8 ps     -77.5, -103.4 ps
     hold FF core_clk_pin            (not recorded)        -64.0 ps
     cells, area                     63,404, 9,392.3 um2   63,037, 9,416.8 um2
     hold buffers                    7.05%                 7.03%

The worst setup paths of top-route-28-noeco are the drain feed's beat
data into partitions 5 and 4 (``u_drain_feed.g_subchannel[5].beat_data_q[70]``
into ``g_subchannel[5]``, -151.2 ps) and the forward read's
``u_forward.low_hit_q`` into ``low_data_q[137]`` (-142.4 ps). The new
global route of every net after the repair undid part of it: the
``pool_beat_data`` wires into the partitions took new detours, with
slews up to 1,394 ps at ``g_subchannel[4].u_subchannel/pool_beat_data[92]``
(a BUFx12f bus repeater driving 72.8 fF), and core_clk_pin setup went
from -51.6 back to -178.6 ps. The flow's version of the step therefore
routes only the changed nets again (below).

Final layout of top-route-28-noeco (``make image-svendborg_wdb-6_final``
in its worktree; partitions grey, pool SRAMs orange, the shapes on M5,
M6 and M7 in brown, green and violet):

.. image:: 2026-12-23-top-route-28-noeco.png
   :width: 600

Sign-off of top-route-28-noeco
------------------------------

``signoff run signoff/svendborg_wdb.toml -j 9`` in the worktree of
top-route-27-noeco, whose top build folder was pointed at
top-route-28's, from 13:48, with partition-rebuild-3's views and
sign-off.

It ended at 15:09 (4,823 s):

.. code-block:: text

   SIGNOFF FAIL svendborg_wdb: 22 passed; failed: record; open: routing,
   ir, drc, lvs, slack, clocks, electrical

                  top-route-27-noeco               top-route-28-noeco
   setup SS       -500.9 ps, 906 endpoints         -146.2 ps, 293 endpoints,
                                                   9,185 ps in all (drain feed
                                                   beat data into partition 5)
   hold SS, FF    -124.3, -132.8 ps                -77.5, -103.4 ps (1,624
                                                   endpoints at FF)
   shift hold SS  -268.5 ps                        -241.4 ps (u_ring_root frame
                                                   register to response_refused_q)
   slews at SS    863 over 320 ps, worst 560 ps    621, worst 1,470 ps at
                                                   partition 4's pool_beat_data[92]
   port skew SS   143.8 ps (limit 55.6)            79.4 ps, 277 of 1,116 registers
   clock slew TT  169.0 ps (limit 60), 26 pins     151.8 ps, 33 pins
   lvs            122 shorts                       122 shorts
   drc            10 groups, 179 markers           12 groups, 197 markers, nearly
                                                   all beside pool SRAM pair 4
   routing        31 of 35 items fail              33 of 37 items fail
   ir             22.7% VDD, 22.9% VSS             22.7% VDD, 23.0% VSS, at the
                  at (479, 419) um                 same point

``record`` fails because setup and hold lie far from top-route-21's
recorded figures (-324.4 and -409.0 ps), both now better. The IR drop's
worst point is the same in top-route-21, -27 and -28, whose routes and
shorts differ, so a break in the top's grid at (479, 419) um is as
likely a cause as the shorts. ``check_power_grid`` on top-route-28-noeco's
final database finds every VDD and VSS shape connected; the worst points
are two BUFx16f repair buffers, ``wire74777`` and ``wire74411``, at
(478.4, 419.0) and (478.4, 414.5) um. The path from their rails to the
straps was not traced. The summed drop
(``scripts/check_ir_sum.py``) is 23.3% on VDD and 23.6% on VSS.

The clock check (``make check-clocks`` in the worktree, on sign-off's
extraction at SS of partition-rebuild-3 and top-route-28-noeco):

.. code-block:: text

                                     top-route-27-noeco    top-route-28-noeco
   core_clk across the hierarchy     231.9 ps              214.4 ps   FAIL (at most 100)
   ring_clk across the hierarchy     98.7 ps               88.3 ps    pass
   core_clk insertion                1,027.9 ps            1,006.3 ps FAIL (at most 600)
   pool SRAM offsets off             15 of 16              13 of 16, from -90.0 to +88.9 ps
                                                           against -60

Flat timing, the scan simulations and the other own checks were not run
on top-route-28-noeco; its hold buffers are 7.03% of the cell area in
the final stage's report.

The router's unfinished markers and the DRC markers lie in one spot of
the tower, beside pool SRAM pair 4 (x 546 to 572 um, y 434 to 468 um),
where the pool's read data pins meet the forward read and the drain
feed.

The flow's step: grt_repair.tcl
-------------------------------

``flow/scripts/grt_repair.tcl`` runs as a second session of the grt
stage at a level that has ``flow/settings/LEVEL.grt_repair.tcl`` (the
top only): a new global route of every net, repair_design and the setup
repair on its parasitics, then legalization with an incremental route of
the changed nets, antenna repair and the stage's reports. The hold repair
stays with the first session's placement parasitics and the ECO.

top-grt-repair-2 ran the committed script on a copy of top-route-27's
grt stage database (7 threads, the stage's count, 13:01 to 14:25):

.. code-block:: text

   step                         minutes   setup SS      setup SS        hold FF     TNS
                                          core_clk      core_clk_pin    core_clk
   new global route             13.6      -205.3 ps     -136.3 ps       -70.0 ps
   repair_design                32.8      -163.6 ps
   setup repair                 35.7      -51.6 ps worst
   incremental route, reports   1.6       +3.0 ps       -82.0 ps        -70.0 ps    -806.8 ps

Its new global route and its repairs repeat top-grt-repair-1's figures
at 7 threads against 8. The incremental route of the changed nets keeps
core_clk_pin at -82.0 ps, where top-route-28's new route of every net
had -178.6 ps, but 186 partition pins still break the 320 ps slew
limit, up to 1,090 ps at ``g_subchannel[5].u_subchannel/pool_beat_data[249]``,
whose net is driven by a BUFx16f that repair_design inserted (no cell or
net there is dont_touch). Whether the legalization's moves and the
incremental route made those wires long after the repair was not
traced. Its detailed route (top-route-29: the flow's ``route.tcl`` at 6
threads, against the stage's 14, beside the sign-off runs, 14:29 to
15:46) and the final stage without the ECO (top-route-29-noeco, 15:46
to 15:51), in a build folder of their own:

.. code-block:: text

                                     top-route-28-noeco    top-route-29-noeco
   detailed route, five rounds       50,773 11,712 8,909   51,137 11,491 9,603
                                     2,149 1,297           2,024 1,191
   final report (one SPEF a corner)
     setup SS core_clk               -142.4 ps             -85.3 ps (u_forward.low_hit_q
                                                           into low_data_q[16])
     setup SS core_clk_pin           -151.2 ps             -97.9 ps (drain feed beat data
                                                           into partition 3)
     TNS                             -11,537.9 ps          -11,501.3 ps
     hold SS, FF core_clk            -77.5, -103.4 ps      -61.0, -80.8 ps
     hold FF core_clk_pin            -64.0 ps              -51.4 ps
     slew and load misses            (sign-off: 621 slews) 449 lines in 6_final_electrical.rpt
     cells, hold buffers             63,037, 7.03%         63,037, 7.03%

top-route-29-noeco was not signed off: a top sign-off takes 75 to 80
minutes, more than this session had left.

``duplicates`` finds the grt stage's layer and default settings written
out a second time at the head of ``grt_repair.tcl``; they were not moved
into a shared file, since that would change ``grt.tcl`` and with it the
partition's stage stamps.

Partition: input-port hold in the ECO
-------------------------------------

partition-tap-1 (the counter SRAM tap feeds of
``flow/trials/schedule_feed.patch``) met the hold-buffer target (7.04%)
but sign-off read hold 0.08 ps short at FF on the input
``enq_addr[6]``, where the ECO had left 10 ps, and sign-off's next paths
held 2.6 to 3.4 ps. Two ECO variants were run on partition-tap-1's
route stage in its worktree (8 threads):

.. code-block:: text

                                  partition-tap-2          partition-tap-3
   ECO hold margin                15 ps everywhere         10 ps, and 15 ps on data inputs
   ECO cells added                3,021                    478 (13 input-port delay cells)
   hold buffers                   9.28%  FAIL              7.05%  PASS
   flow's final report, SS setup  (not read)               -4.8 ps
   sign-off                       stopped, no result       FAIL, slack: setup -6.4 ps at SS
   core_clk skew, routed          (not measured)           103.9 ps  FAIL (at most 80)
   SRAM offsets                   (not measured)           -57.5, -61.9 ps (scheduled -60)

partition-tap-2's margin took in thousands of scan and register paths,
so it was stopped after the hold-buffer check. partition-tap-3 adds one
HB1xp67 delay cell ahead of each register that a data input
(``enq_* lookup_* pool_* line_free_* sch_*``) reaches with less than
15 ps of hold after the ECO's repair, where that register keeps at
least 40 ps of setup (``eco.tcl``, input-port hold). The 13 cells went
in at 10.2 to 15.0 ps of hold, each with 180 ps or more of setup. Its
log names every cell by the name asked for (hold5200); the router's
names carry a number after it.

partition-tap-3's sign-off (``signoff run signoff/wdb_subchannel.toml
-j 5`` in its worktree, 13:51 to about 14:10) met hold in both modes
and missed setup at SS by 6.4 ps on three endpoints, 12.3 ps in all,
the worst from ``enq_addr_q[25]`` to ``u_write_queue.superseded_q[5]``,
an internal path that the delay cells do not touch; the ECO had left
setup at 20 ps past zero before its detailed route of every net. Every
other check that it ran passed (slack 35 of 36 items). With the tap
feeds, the ECO's route now moves the partition by up to 26 ps of setup
and 10 ps of hold after its repairs, so partition-tap-1 and -3 each
missed by one of the two. Neither is taken into the flow: the change is
kept as ``flow/trials/port_hold.patch`` beside
``flow/trials/schedule_feed.patch``, and partition-rebuild-3 stays the
partition of record.

The routed skew (``scripts/check_clocks.tcl`` on sign-off's extraction
at SS) is 103.9 ps, 338.8 to 442.6 ps: the tap feeds take the tree
stage's spread from 98.5 to 69.6 ps, but the routed latest sinks are
the write-queue address entries behind detoured gate nets, as in
runs/2026-12-23-rebuild-3.rst.

CI
--

``.ci/run`` on a fresh clone of ``90a97df`` with an empty HOME passed in
784 s (13 min).
