Top route, ECO, final and sign-off of top-route-26
==================================================

This record covers one working session on the machine of the session
before, whose build folder had survived: top-route-26's databases up to
its global route and repair (``5_1_grt.odb``, 21:42 on 2026-12-22) were
still there, and its detailed route, stopped with that session, had
left no database. Every figure below names the run that made it; a
stage that had not ended when this record was last committed says so.

Global and detailed routing as stages of their own
--------------------------------------------------

The route stage held the global route, its repair and the detailed
route in one session, so a change to the detailed route's settings ran
the global route and its repair again (50 minutes at the top). They
are now two stages (commit ``9541a42``): ``grt`` (``flow/scripts/grt.tcl``,
from ``4_cts.odb`` to ``5_1_grt.odb``, settings in
``flow/settings/LEVEL.grt.tcl``) and ``route`` (``flow/scripts/route.tcl``,
from ``5_1_grt.odb`` to ``5_route.odb``, settings in
``flow/settings/LEVEL.route.tcl``). The global route stage's script is
the old route script up to its write of ``5_1_grt.odb`` and its setup
gate, unchanged; the routing layers travel in the database (the block
of ``5_1_grt.odb`` reads M2 to M7).

top-route-26's ``5_1_grt.odb`` was made by that same script text at
commit ``6b79d1e``. It was taken over as the new stage's output: its
stamp (``grt.sha256``) was written by ``flow/scripts/stage.py`` with the
new stage's inputs and ``true`` as the command, without running the
stage again. ``make`` from a clean checkout runs the stage itself.

Since the top's ECO routes every net again in detail to the router's
end, the top's route stage only needs every net routed for the ECO's
extraction, and now stops at the router's round 4
(``flow/settings/svendborg_wdb.route.tcl``). The top's route, ECO and
final stages run on 14 threads, since the top runs alone from its tree
on (``Makefile``).

Route stage (top-route-26)
--------------------------

``make final-svendborg_wdb`` (partition stages given as up to date with
``-o``; every top stage up to ``grt`` kept by its stamp), about 22:33
to 23:40, 14 threads, ``5_route.log``:

.. code-block:: text

   round   violations   minutes
   0          48,869      21.8
   1          11,237      23.0
   2           8,832       8.9
   3           2,049       9.4
   4           1,296       5.0
   all five rounds          68.2 (cpu 11 h 24 min)

The first two rounds took as long at 14 threads as at 6 (23.3 and 21.7
minutes on top-route-23's global route, runs/2026-12-22-make-signoff.rst):
the last tenth of each round, in the tower, sets its length.

Partition sign-off again
------------------------

``make signoff-status-wdb_subchannel SIGNOFF_JOBS=6`` (the first part of
``make signoff``, with the partition's stages given as up to date) on
partition-rebuild-2's final database, beside the top's route and ECO:
SIGNOFF PASS, 28 checks, 2,045 s, setup +11.4 ps, hold +1.2 ps, the
same figures as the recorded run.

ECO stage (top-route-26)
------------------------

The ECO stage started at 23:40 on the route stage's database, 14
threads. Extracted before any repair (``5_eco_before_func.rpt``,
``5_eco_before_shift.rpt``):

.. code-block:: text

   func   SS  setup -323.2 ps (812 endpoints)   hold  -63.3 ps   835 slews
   func   FF  setup +206.4 ps                    hold  -79.4 ps (1,789 endpoints)
   shift  SS  hold -214.1 ps                     shift FF hold -172.8 ps

The worst setup endpoints are ``u_forward.fwd_rsp_data[331]`` and its
neighbours (-323.2 to -260.1 ps), the forward read's gather from the
tower's SRAM columns (review F17, F26), and, on the partitions' side,
``pool_beat_data`` into partitions 2, 4 and 5 (-118.2 ps). Against
top-route-24's route to the end (-277.1 ps, hold -105.8 ps at FF), setup
is 46 ps worse on the route stopped after five rounds.

Repairs (``5_eco.log``, ``eco:`` lines):

.. code-block:: text

   13 port buffers (host_addr, fwd_req_addr, test_mode)
   1,661 shift hold pins with chains (2,525 delay cells), 10 of them
   between scan clocks within the margin
   round 1   setup -164.4 ps, hold +10.0 ps, 49 slews   (23.5 min)
   round 2   setup -167.8 ps, hold +10.0 ps, 49 slews   (24.7 min)
   round 3   setup -164.4 ps, hold +10.0 ps, 49 slews   (25.8 min)
   5,223 cells added, 1,865 resized, none removed; 13,260 nets changed

Every net was then routed globally again with the route stage's track
adjustments (commit ``16fab08``; make-signoff-1's ECO had routed the
changed nets alone, with no adjustment, over the other nets' guides).
Ten rounds left 649 overflows (M6 394, M4 141, M5 41, M2 28, M3 25,
M7 20), against 31 in the global route stage before its repair; the
5,223 new cells, most of them shift hold chains and hold buffers in the
tower, add to the demand there. The detailed route of every net began
at 47.7 minutes into the stage:

.. code-block:: text

   round   violations   minutes
   0          55,744      28.8
   1          14,828      25.1
   2          13,298      12.5
   3           5,599      14.0
   4           4,329      11.4
   5           3,865      10.6
   6           3,433      11.4
   7           3,174      10.6
   8           2,940      18.4 (beside the sign-off below)
   9           2,490      21.5

The first round ended at 55,744 violations, against 112,627 after
make-signoff-1's ECO route along the changed nets' separate guides and
48,869 in this run's route stage. The router converges more slowly than
in the route stage (1,296 after five rounds there): each round took 10
to 14 minutes alone, with two to six threads busy in its last part. At
that pace the route, the late shift-hold round and the extraction would
not have ended within the session, so the stage was stopped at 03:27,
after round 9, to give its 21 GB and its cores to the sign-off and the
flat timing of the top without the ECO; the ECO stage of top-route-26
has no database.

The top without its ECO (top-route-26-noeco)
--------------------------------------------

Since the ECO's detailed route would not end in time for a sign-off in
this session, the route stage's database (1,296 violations, no ECO) was
taken through the final stage and sign-off in a second worktree of
commit ``08b5a33`` (build folder ``/var/cache/noeco-build``, partition
folder and partition sign-off linked from the main build folder), as
top-route-21 was: the route stage's ``5_route.odb`` was copied in as
``5_eco.odb`` and ``make final-svendborg_wdb`` was run with every
earlier stage given as up to date, 4 threads, 02:12 to 02:35. Its final
report (``6_final_summary.rpt``, extracted, one SPEF a corner):

.. code-block:: text

   setup at SS     core_clk -323.2 ps, core_clk_pin -123.3 ps,
                   phy_clk +30.1 ps; TNS -52,844.2 ps
   hold at SS      core_clk -63.3 ps, core_clk_pin -20.1 ps
   hold at FF      core_clk -79.4 ps, core_clk_pin -83.3 ps,
                   ring_clk -8.3 ps
   cells           63,413, 9,391.6 um2; hold buffers 662.7 um2 (7.06%)

The layout (``make image-svendborg_wdb-6_final``; partitions grey, pool
SRAMs orange, the shapes on M5, M6 and M7, supply and signal, in brown,
green and violet). The tower and the partitions next to it carry the
forward and pool buses on M7:

.. image:: 2026-12-23-top-route-26-noeco.png
   :width: 600

The own target scripts that read databases alone
(``make check-utilization check-channels check-slvt check-hold-buffers``,
on partition-rebuild-2 and this top):

.. code-block:: text

   utilization     PASS  partition 55.1% (target 54%, 52 to 56%)
   channels        PASS  widest 8.64 um (at most 10 um)
   SLVT            PASS  0.0% at both levels (at most 25%)
   hold buffers    FAIL  partition 8.50% (under 8%)
                   PASS  top 7.06% (under 10%)

The clock check (``make check-clocks``, scripts/check_clocks.tcl on
sign-off's extraction at SS of partition-rebuild-2 and of
top-route-26-noeco):

.. code-block:: text

   partition core_clk skew     107.4 ps   FAIL (at most 80)
   partition phy_clk, ring_clk 18.9, 34.9 ps
   partition SRAM offsets      -59.9 and -50.1 ps (scheduled -60) pass
   core_clk across hierarchy   219.2 ps   FAIL (at most 100; 276.1 on
                                          top-route-21)
   ring_clk across hierarchy   86.6 ps
   core_clk insertion          1,007.5 ps FAIL (at most 600; 1,092.7 on
                                          top-route-21)
   phy_clk insertion           327.5 to 328.5 ps
   pool SRAM offsets           14 of 16 more than 15 ps off the
                               scheduled -60 ps, from -76.5 to +37.9 ps
                               (pairs 1, 3, 4 and 5 late by 76 to 98 ps)

The scan shift simulation through every chain and the four-state reset
simulation (``make -k scan-shift xcheck SCAN_STAGE=6_final``, the third
part of ``make signoff``) pass on the final netlists of
partition-rebuild-2 and top-route-26-noeco: 104 of 104 chains traced,
84,476 of 84,476 flops, no lockup latch; XCHECK PASS at both levels
(top: 6,499 samples, 0 errors, 285 control bits unknown at the start,
none after reset).
