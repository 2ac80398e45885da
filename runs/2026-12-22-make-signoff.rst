Sign-off from a clean checkout, and the top's ECO stage
=======================================================

``make signoff`` was run in a clean checkout of the repository, a clone
with its own build folder that held no product but those of the
stopped run of commit ``698cbd0``: the partition's stages through its
final stage and views, and the top's synthesis and placement. This
record gives that run (``make-signoff-1``), the top's ECO stage, which
had never run on the top before, and a trial of more detailed-route
rounds on top-route-23. Figures come from the logs and reports named
with them.

``make signoff``
----------------

The target was changed at commit ``1bd6d43``: the partition's sign-off
runs while the top is built on the partition's routed views, the top's
sign-off starts after the partition's, the scan shift and four-state
simulations run beside the top's sign-off, and the own target scripts
run once both sign-off reports exist. Each of the four writes its exit
status to ``build/signoff/status``, so every one runs after a miss, and
the target fails at the end if any status is not 0 or is missing.
Sign-off runs on 6 cores at each level (``SIGNOFF_JOBS``).

The clean checkout
------------------

The run was started at 00:55 on commit ``1bd6d43`` (``make signoff``,
log in the build folder). Each stage that the committed files had not
changed since ``698cbd0`` was kept by its content stamp: the partition's
eight stages and its views, and the top's synthesis. The top's floorplan
changed at ``0957dd9``, so the top was built again from its floorplan.

Twice the checkout was fast-forwarded while the run was in the top's
earlier stages, each time before the top's ECO stage had started: to
``6b323c2`` at 02:05 (the top's ECO settings release the shift hold
chains for the repairs, see below) and to ``e7a7ad2`` at 02:38 (the
top's ECO routes every net in detail again). Between ``1bd6d43`` and
``e7a7ad2`` only ``flow/settings/svendborg_wdb.eco.tcl`` and documents
changed, so every stage of the run saw the same inputs that a run
started at ``e7a7ad2`` would have seen.

The partition's sign-off ran from 00:55 to 01:11 (930 s on 6 cores)
beside the top's floorplan and placement:

.. code-block:: text

   SIGNOFF PASS wdb_subchannel: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   setup +11.4 ps, hold +1.2 ps, cell area 7,720.9 um2, 14.487 mW

This partition is not the partition of record (partition-eco-14: setup
+6.4 ps, hold +1.0 ps, 7,724.7 um2). The two builds' synthesized
netlists differ only in the source paths that their attributes carry
(the checkouts lie in different folders); their floorplans are equal
and their placements differ. The cause of the difference in placement
has not been traced. The top in this run is therefore built on this
run's partition, and its figures are not those of top-route-23, whose
top was built on partition-eco-14.

The top's ECO stage on top-route-23
-----------------------------------

The ECO stage had not run on the top before. It was run on the routed
database of top-route-23 (route stage stamped at 00:34, 10,780
violations) in a worktree of the same commit, 6 threads. Extracted from
the route, before any repair (``5_eco_before_func.rpt`` and
``5_eco_before_shift.rpt``):

.. code-block:: text

   func   SS  setup -274.3 ps (875 endpoints)   hold  -67.4 ps   1,265 slews
   func   FF  setup +193.6 ps                    hold -110.7 ps
   shift  SS  hold -226.2 ps                     shift FF hold -173.6 ps

The worst setup path (``report_checks`` on the route stage's database
with the ECO's extraction, SS) runs from the forward unit's
``low_hit_q`` through its select fan-out and the read data mux to
``u_forward.low_data_q[50]``: the flop's output and the NOR2 behind it
switch at 270 and 277 ps slew, and the mux's AO22 and AO221 drive
36.4 fF and 24.0 fF of wire at 300 and 309 ps; the data arrive at
2,101.4 ps against 1,827.0 ps required. The path is the forward read's
gather from the tower's SRAM columns (review F17).

The first attempt stopped in the first repair with RSZ-3006:
repair_design split the loads of ``u_pool.g_pair[5].low_line[3]``, one
of which was the first cell of a shift hold delay chain, held
dont_touch (review F25). With the chains released for each repair and
checked after it (commit ``6b323c2``), the repairs ran:

.. code-block:: text

   1,900 shift hold pins with chains (3,555 delay cells)
   round 1   setup -249.8 ps, hold +10.0 ps, 33 slews   (10.8 min)
   round 2   setup -247.2 ps, hold +10.0 ps, 33 slews
   round 3   setup -248.3 ps, hold +10.0 ps, 33 slews   (12.3 min)
   6,101 cells added, 2,508 resized; 14,669 nets changed
   after each repair_design about 505 chain cells, after each setup
   repair about 155, given their delay cell back

With the other nets' wires kept, as the top's settings then asked, the
changed nets and those within 1 um of the route stage's markers (41,110
nets) were routed globally again and in detail. The router's first round
stood at 161,466 violations at 80% after 28 minutes, against 51,224 at
the end of the route stage's first round, which starts from no wires;
the run was stopped there. The top's ECO now routes every net again in
detail along the guides (commit ``e7a7ad2``), as the partition's does.

More detailed-route rounds on top-route-23
------------------------------------------

The route stage stopped the detailed router after two rounds, a cap set
on run 17's floorplan, where the router had not converged; that
floorplan drew the scheduler pins at a width that M6 and M7 do not
allow. The router was run again for ten rounds from top-route-23's
database after its global route and repair (``5_1_grt.odb``), 6
threads, with ``flow/trials/drt_rounds.tcl`` (``END_ITER=9``):

.. code-block:: text

   round   violations   minutes
   0          51,224      23.3
   1          10,780      21.7
   2           8,406       8.1
   3           1,630       4.4
   4             860       2.5
   5             588       1.9
   6             527       1.9
   7             443       1.7
   8             334       2.5
   9             175       2.1
   all ten rounds           70.3
   after round 9: 38 M6 shorts, 27 M6 and 10 M5 spacing or shorts,
   27 M5 and 15 M6 end-of-line keep-out; a supply net among the
   sources of 38

The first two rounds equal the route stage's, so the trial repeats the
stage exactly at 6 threads. The router converges on this floorplan, and
the cap, not the floorplan, left the 10,780 violations. The route and
ECO stages now let the router run its own rounds to the end (commit
``1047a57``). The clean checkout's run had started its ECO stage before
that commit and keeps the cap of two rounds.

The top in the clean checkout's run
-----------------------------------

The top was built on this run's partition from its floorplan, with the
route stage's cap of two router rounds, and its ECO stage at
``e7a7ad2``'s settings (every net routed again, two router rounds). From
the stages' logs and reports:

.. code-block:: text

   4_cts                    setup -100.0 ps (placement parasitics)
   global route, 10 rounds  39 overflows
   after repair             setup -153.3 ps (global route parasitics)
   detailed route           49,527 after round 0, 11,200 after round 1
                            (10,395 of them in the tower)
   ECO, extracted first     func SS setup -220.0 ps (687 endpoints),
                            hold -55.4 ps SS, -150.3 ps FF;
                            shift hold -249.2 ps SS, -212.3 ps FF; 793 slews
   ECO repairs              1,792 shift hold pins, 4,398 chain cells;
                            round 3: setup -229.6 ps, hold +10.0 ps, 29 slews;
                            6,505 cells added, 1,584 resized
   ECO route                38,841 nets routed globally again, every net
                            in detail: 112,627 after round 0, 71,514 after
                            round 1 (87.6 min into the stage)
   ECO late shift hold      1,973 pins missed after that route; 4,841
                            delay cells added; the router, over the kept
                            wires: 184,144 after round 0, 160,598 after
                            round 1 (155.1 min into the stage)
   ECO, extracted after     func SS setup -756.3 ps (1,612 endpoints),
   (5_eco.rpt, 164.5 min)   hold +21.7 ps SS, -15.5 ps FF;
                            shift hold -8.7 ps FF; 2,359 slews and 459
                            capacitance misses at SS
   final                    GDS streamed at 05:45

The final layout (``make image-svendborg_wdb-6_final`` in the clean
checkout; partitions grey, pool SRAMs orange, and the shapes on M5, M6
and M7, supply and signal, in brown, green and violet). It looks much as
top-route-21's does and does not show the violations:

.. image:: 2026-12-22-make-signoff-1.png
   :width: 600

The ECO's route of every net along its guides began at twice the route
stage's first-round count (112,627 against 49,527). Its global route
sets every layer's adjustment to 0 for the changed nets, where the route
stage keeps a quarter of M2 to M4 and a tenth of M5 and M7; whether that
or the 6,505 new cells in the tower caused the rise was not tested. With
two rounds the router could not recover, and the late shift-hold round,
which adds chains where the new route took hold below 0, found 1,973
pins where the partition's stage finds a few.

The top's sign-off in make-signoff-1
------------------------------------

``signoff run signoff/svendborg_wdb.toml -j 6`` ran from 05:45 to 07:25
on the run's final GDS (``build/signoff/svendborg_wdb.log``, items from
its ``report.json``):

.. code-block:: text

   SIGNOFF FAIL svendborg_wdb (not signed off): 22 passed; failed: record;
   open: routing, ir, drc, lvs, slack, clocks, electrical
   routing      4 of 42 items; 26,616 shorts in the extraction, VDD and VSS
                among the nets at many markers
   drc          3 of 20 rule groups; M4 horizontal spacing 3,672, M5
                vertical spacing 1,654, V4 spacing 1,305, M4 bends 804
   lvs          1,592 shorts, VDD to VSS among them
   slack        func SS setup -756.3 ps (u_forward.answer_subchannel_q[2]
                to pool SRAM pair 4's addr_in[4], 1,611 endpoints);
                func FF hold -15.5 ps (82 endpoints); shift FF hold -8.7 ps;
                scan_out[5] output -59.7 ps
   clocks       port skew 92.3 ps (at most 55.6); clock pin slew 100.3 ps
                (at most 60)
   electrical   2,359 slews over at SS (worst 1.42 ns), 459 capacitances
   ir           23.7% (at most 2), tainted by the supply shorts
   record       cell area, hold, power, setup and wire length off
                top-route-21's recorded figures
   passed       lock, size, structure, design, equiv, bench, placement,
                coverage, gatesim, grid, rtl, crossings, mutants, macros,
                power, parasitics, corners, exceptions, constrained, sdc,
                levels (the run's own partition sign-off), goals

The route's shorts appear in the routing, LVS and IR items: this top
was routed with the two-round cap, and its ECO's new route was left at
160,598 violations. The top-route-21 run stays the top's record
in runs/signoff.csv; this run was not recorded.

Route stage of top-route-24
---------------------------

At commit ``1047a57`` the route stage was run again on top-route-23's
tree (same worktree, partition-eco-14's views, 6 threads), with the
router's rounds to the end. Its first ten rounds repeated the trial's
figures exactly; the router went on to round 57 and stopped there at 20
violations (13 M6 spacing, 6 M6 shorts, 1 M3 spacing), after 2 h 57 min
of detailed routing. Extracted by the ECO stage before its repairs:

.. code-block:: text

   func   SS  setup -277.1 ps (863 endpoints)   hold  -63.8 ps   1,264 slews
   func   FF  setup +193.2 ps                    hold -105.8 ps
   shift  SS  hold -227.7 ps                     shift FF hold -173.8 ps

So the route itself is nearly clean; setup is set by the forward read
as above, and the slews and hold by the tree and the route, which the
ECO repairs. Its repairs ended at setup -237.8 ps and hold +10.0 ps
(round 3; 5,875 cells added, 2,420 resized); its new route of every net,
with the rounds to the end, had not ended when the machine that held
the run was replaced; its databases were lost with the build folder,
and the ECO stage of top-route-24 has no result.

The own target scripts in make-signoff-1
----------------------------------------

``make check-targets`` (the fourth status of ``make signoff``) started
once both sign-off runs had ended. It was still running when the
machine that held the clean checkout was replaced, and its build
folder, with ``build/targets`` and ``build/signoff/status``, was lost;
the run's databases, GDS and sign-off reports went with it. Two of its
results had been read from its log before then:

.. code-block:: text

   scripts/check_clocks.tcl    FAIL, 22 items; pool SRAM clock offsets
                               up to 200 ps off the skew schedule
   scripts/flat_timing.tcl     func SS: FAIL, setup -756.3 ps, -606.9 ps
                               across the partition edge (a drain feed
                               register to partition 4's beat_data_q);
                               hold met

The utilization, channel, SLVT, hold-buffer and summed IR checks, and
flat timing in the other sessions, had not been read, and their results
are not known. ``make signoff`` has therefore run once from a clean
checkout to the end of its sign-off runs, but its last status was not
written.

The partition again from an empty build folder
----------------------------------------------

On a replaced machine, with an empty build folder, the partition was
built again at commit ``cce3623`` (``make final-wdb_subchannel``, 8
threads, 11:29 to 13:48, 2 h 19 min from synthesis to GDS) and signed
off (``signoff run signoff/wdb_subchannel.toml -j 12``, not recorded,
1,098 s):

.. code-block:: text

   stage reports   tree +9.6 ps; global route -19.0 ps after repair;
                   ECO and final setup +11.4 ps at SS, hold -10.4 ps
                   at FF before sign-off's own extraction
   SIGNOFF PASS wdb_subchannel: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults
   setup +11.4 ps, hold +1.2 ps, cell area 7,720.9 um2, 14.487 mW,
   wire length 374,620 um
   6_final_summary.rpt: 48,507 cells, hold buffers 656.1 um2 (8.50%
   of the cell area; the partition's target is under 8%)

Every figure equals make-signoff-1's partition, so at 8 threads the
partition's stages repeat exactly on another machine and from another
checkout folder. The difference between these builds and
partition-eco-14 (setup +6.4 ps) therefore does not come from the
machine or the folder; its cause is still not traced. The top was
synthesized in the same build folder; its later stages were not run.
