Top routing, run 17
===================

Run 17 (runs ``top-place-17`` and ``top-route-2``) takes the top from a new floorplan to its routing stage against
the partition's second-pass views (``ABSTRACT_SOURCE = 6_final``,
partition run ``partition-route-5``; the partition's LEF is the same in
its third pass). Each stage is the project's own, ``make
place-svendborg_wdb``, ``cts-svendborg_wdb`` and ``route-svendborg_wdb``
with 6 threads. Timing is at SS unless a corner is named.

Floorplan
---------

The core now starts one row above the die's south edge and ends one row
below its north edge, and the last row under the notch starts at the
tower, so no supply rail runs half outside the die or along the notch's
edge (review F22). The bump feed points were written again for the
outline of the RTL freeze: 41 VDD and 40 VSS points, from 33 and 32
(``make bump-sources``).

Placement and congestion
------------------------

Placement ends at +9.3 ps setup and -37.2 ps hold with ideal clocks, at
47% utilization. Five rounds of global routing (``make
congestion-svendborg_wdb``) left 1,701 overflows, about as in run 16
(1,610). Almost all of them lie in SRAM row 1, where M6 is the only
horizontal layer over the SRAMs, and most of the nets there are the
forward read's two halves on their way from the west channel to the
east.

.. code-block:: text

   Layer   M2   M3   M4   M5   M6   M7   Total
   run 17  260  159  329  175  707  71   1,701

   Column  C (row 1)  B (row 1)  D (row 1)  A (row 1)  channels (row 1)
   H       458        228        143        124        174

The routing stage's 50 rounds were then tried on the placement alone,
outside the flow (``global_route -congestion_iterations 50`` in a
session of its own). The rounds took 1 to 4 minutes each and grew
longer; after 28 rounds and two hours the overflow had not reached zero
and the run was stopped. The router prints no overflow between rounds,
so the trend is not known. The routing stage now takes its round count
and an overflow cap from the level's settings. The top runs ten rounds
and hands over to the detailed router with up to 3,000 overflows, which
departs from the project's rule of no overflow before detailed routing
and is listed below.

Clock tree
----------

Two faults in the tree stage were found on the way.

* The top's tree settings defined their own ``late_arrival`` with two
  arguments, and the tree stage's procedure of one argument, added with
  the partition's delay trim, replaced it. The leaf balance after the
  skew schedule then stopped. The top's procedure was renamed.
* After the tree, setup missed by 164.7 ps on the pool SRAM address
  paths (``u_ingest.write_addr_q[7]`` to ``u_pool.g_pair[3].u_low.u_ram``).
  The schedule taps each pool SRAM on a net of the macro tree, and the
  leaf balance after it delays the registers further, so the SRAM
  clocks came out up to 116 ps early against their -60 ps offset. Each
  tap is now delayed, after the last leaf balance, to the domain's mean
  arrival plus its offset, and legalized; the first try left the chain
  cells unaligned (DPL-0033).

.. code-block:: text

   pool clock u_pool.g_pair[4].u_high.u_ram/clk: 116.0 ps early, 4 buffers, 18.5 ps after
   pool clock u_pool.g_pair[4].u_high.u_ram/clk: 18.5 ps early, 1 buffers, -5.6 ps after
   pool clock u_pool.g_pair[6].u_high.u_ram/clk: 13.3 ps early, 1 buffers, -10.9 ps after

The stage's report at its end follows.

.. code-block:: text

   slow, setup (ps)             slow, hold (ps)        fast, hold (ps)
   core_clk          -39.1      core_clk     11.3      core_clk      8.1
   core_clk_pin      -64.1      core_clk_pin 71.8      core_clk_pin  8.6
   phy_clk0..3        41.6      ring_clk     32.7      ring_clk     11.6

   cells 62459, 9178.8 um2; hold buffers 8491, 626.6 um2 (6.83%)

The worst ``core_clk_pin`` path runs from a tower beat register
(``u_drain_feed.g_subchannel[0].beat_data_q[212]``) to partition 0's
``pool_beat_data`` pins, about 500 um away. The tower's registers are
delayed to the partitions' insertion, so this path starts late. The
first leaf balance adds 2,862 delay buffers to bring 665 leaf nets to
the latest leaf's arrival; that is an area and power cost of the
balance method and has not been weighed against a lower target.

Global route
------------

After ten rounds the routing stage's global route left 1,573 overflows
(26 minutes), again in SRAM row 1.

.. code-block:: text

   Layer   M2   M3   M4   M5   M6   M7   Total
   run 17  262  95   316  160  672  68   1,573

On the global route's parasitics, before the stage's repair, setup read
-207.8 ps on ``core_clk`` and -298.7 ps on ``core_clk_pin`` at SS, and
hold -127.7 ps on ``core_clk`` at SS, against -39.1, -64.1 and +11.3 ps
after the tree on placement estimates. The detours around row 1 and the
long beat-data wires to the partitions account for much of the step;
the paths were not read one by one.

The stage's repair_design then printed no progress line in 40 minutes.
A stack of the running process showed why: each repeater asks for its
wire parasitics, which routes the changed nets again, and every such
route counts the overflow over the whole grid.

.. code-block:: text

   grt::FastRouteCore::getOverflow2D(int*)
   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   rsz::RepairDesign::makeRepeater(...)

The run was stopped at 07:48 UTC. The top now repairs on placement
parasitics in its routing stage, as in its tree stage, so the repair
adds little to the tree stage's, and the gate before detailed routing
reads the global route's parasitics. The gate is set at -400 ps for
this first detailed route, far below the partition's -20 ps, so that
the top's routing violations and extracted timing are known; its timing
is left to the ECO stage on extracted wires. The stage was started
again at 07:49 UTC, now against the partition's third-pass views (run 6
after partition-eco-11, the same LEF).

The second start's global route left 1,556 overflows after ten rounds.
repair_design on placement parasitics then found 493 slew violations
and inserted 855 buffers in a few minutes, and the legalization after
it stopped with signal 11 in the global router's net callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::setOrient``): the
router had not seen the repair's new nets, which on global-route
parasitics it learns of as the repair asks for their wires. On
placement parasitics the stage now opens the incremental route before
the repair. The third start began at 08:22 UTC. Its global route left
1,556 overflows again and its repair_design passed, and the setup repair
(from -76.6 ps at SS on placement parasitics, 603 endpoints) stopped
with signal 11 in ``grt::GlobalRouter::removeNet``, called when the
repair took a buffer out (``rsz::UnbufferMove::removeBuffer``). With the
incremental route open, the setup repair now keeps its buffers
(``-skip_buffer_removal``, as in the ECO stage). A fourth start began at
09:04 UTC and passed the repair. On placement parasitics the setup
repair went from -76.6 ps to -7.3 ps (one endpoint, the ingest capture
gate's enable), and the hold repair from -91.6 ps to +10.0 ps with 5,406
buffers, most on the pool SRAMs' write data. On the global route's
parasitics the gate then read:

.. code-block:: text

   slow, setup (ps)   core_clk -160.6   core_clk_pin -222.1   phy_clk0..3 +30.5
   slow, hold (ps)    core_clk  -73.3
   cells 68753, 9821.3 um2; hold buffers 13897, 1020.7 um2 (10.39%)

The hold-buffer share is over the top's 10% target on this estimate.
Detailed routing began at 09:51 UTC. Its first iteration counted 4,153
violations at 10%, 9,941 at 20% and 34,957 at 30% (12 minutes), and the
router then stopped on two scheduler pins on the notch's south edge:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net sch_act_bank[10] in worker of
     routeBox ( 135660 299250 ) ( 139650 303240 ).
   [ERROR DRT-0255] Maze Route cannot find path of net sch_drain_bank[11] in worker of
     routeBox ( 143640 299250 ) ( 147630 303240 ).

Both pins are on M7 at y 299.84 to 300.24 um, against the notch's
obstruction, and the router found access points on them but no way
out. The cause was not read. No detailed route of the top exists.

Scan
----

``make scan-shift-svendborg_wdb SCAN_STAGE=3_place`` traced and shifted
every chain of the top and its eight partitions on the run-17 and
partition placement netlists: 104 chains, 84,476 flops, 1,956 shift
cycles, 119,052 output bits compared, SCAN SHIFT PASS (438 s). It has
not been run on the routed netlists.

Not done
--------

The routing stage was still running at this record's commit, so the
top's detailed route, ECO, GDS and sign-off runs are not in it. The
detailed route starts with the global route's overflows (1,573 in the
first run), against the project's rule of none, and far below the
timing that the rule asks for.

Placement of the forward read, read from run 17's 3_place.odb: its
cells sit mostly at x 540 to 580 um and y 360 to 420 um, in the east
channel at SRAM row 1, and about 130 of them in the west channel at y
300 to 340 um, where the west halves are made; the 512 fwd_rsp_data
pins lie at y 360 to 480 um on the east edge. The west halves thus
cross the middle column at rows 0 and 1, where the overflow is. No
placement change was tried on it. No congestion picture was made (no GUI in the
session).
