Top detailed route and partition clock leaves
=============================================

This record covers the top's first detailed routes, runs ``top-route-17b``
(a trial on run 17's placement and tree) and ``top-route-19`` (the
committed floorplan from scratch), and the partition's ECO runs
``partition-eco-13`` and ``partition-eco-14``. Threads: 8 for the
trial's router and the partition, 6 for the top's stages.

Scheduler pins on the notch's edge
----------------------------------

Run 17's detailed route had stopped in its first round on two
scheduler pins (DRT-0255). Lengthening the pins from 0.4 to 1.08 um,
so that their access points lie clear of the notch's obstruction, did
not help: with a fresh global route the router stopped at once on
another pin of the same comb.

.. code-block:: text

   Failed to find a path between pin sch_act_row[48] and source aps:
   ( 501 543 5 ) (Idx) / ( 139650 299216 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net sch_act_row[48] in worker of
     routeBox ( 135660 295260 ) ( 139650 299250 ).

The cause is the pins' x position. M7's tracks lie at 0.016 um plus
multiples of 0.064 um, and the comb started 0.4 um from the channel's
edge, so every pin centre lay half a pitch between two tracks. With the
centres moved onto the tracks (``on_track`` in the floorplan, 614 of
818 pins moved in the trial), the router passed the point where it had
stopped. The pins keep the 1.08 um length.

Detailed route of the trial
---------------------------

The trial took run 17's routing-stage database (tree, repair and its
global route), lengthened the notch pins by script, ran the global
route again with the stage's settings (ten rounds, 1,675 overflows, 22
minutes) and moved the pins onto their tracks. Its detailed route on 8
threads then read:

.. code-block:: text

   round   violations   minutes
   0       80,081       36
   1       40,175       37
   2       39,827 at 70% of the round, when it was stopped

The third round made no progress, so that run was stopped and a route
of two rounds (0 and 1) was run again, which gave the same 40,175
violations. The route stage's setting for the top is now two rounds.

The router's report was read by location. Of its first 32,514 markers
(the report lists at most 10,000 of a kind), 30,101 lie in the tower,
1,522 in the strip under the notch and 891 along the south edge. In
the tower they crowd the two logic channels between y 375 and 435 um,
beside SRAM row 1, and the gap under it at y 360 um. The channels'
cell area, read from the same database, shows why: beside row 1 the
channels hold 876 and 798 um2 of cells on about 1,550 um2 each, four
times as much as beside row 2.

.. code-block:: text

   channel, band (64 um)   0      1      2      3      4
   west                    626    798    187    210    151   um2
   east                    423    876    214    423    243   um2

The forward read (its pins at y 360 to 480 um on the east edge), the
drain feed of the nearest partitions and the ingest's write data to
rows 0 and 1 all meet there. The router cannot clear that at this
density; spreading the channel logic over the four rows, for example
with partial placement blockages along the SRAM pin edges of rows 0
and 1, or moving the forward pins up the edge, was not tried in this
session.

Final database and sign-off of the trial
----------------------------------------

The trial's routed database went through the route stage's last steps
(antenna check, fill, supply connection) and then the final stage's
script, pointed at the route database in place of the ECO stage's.
The ECO stage was not run on it: with about 40,000 markers its reroute
of the marked nets is a third detailed route of most of the tower. Its
partitions are partition-eco-13. The final stage's report on the
extracted wires reads:

.. code-block:: text

   slow, setup (ps)   core_clk -276.7   core_clk_pin -243.9   phy_clk0..3 +30.9
   slow, hold (ps)    core_clk  -79.7   core_clk_pin  +53.2
   fast, hold (ps)    core_clk -167.5   core_clk_pin  -15.4   ring_clk_pin -23.1
   cells 68,753, 9,821.3 um2; hold buffers 13,897, 1,020.7 um2 (10.39%)
   design area 169,443 um2, 47% utilization

``signoff run signoff/svendborg_wdb.toml`` then ran on it, both modes,
in ``build/signoff/svendborg_wdb`` (not recorded in runs/signoff.csv,
since the database is the trial's).

.. code-block:: text

   check        result   first miss
   structure    fail     12 unread inputs: the byte offsets of host_addr and
                         fwd_req_addr (now allowed, with reason, in the top's
                         configuration; not run again)
   lvs          fail     1,074 shorts, from the route's violations
   electrical   fail     1,156 pins over the 320 ps slew limit at SS, worst
                         995 ps at clock_delay_3058/A; one output at 47.6 fF
   slack        fail     setup -276.7 ps at SS (686 endpoints), hold
                         -167.5 ps at FF, shift hold -206.6 ps at SS
   clocks       fail     core_clk port skew 69.9 ps at SS (limit 55.6),
                         clock pin slew 70.5 ps at TT (limit 60, 32 pins)
   ir           fail     23.9% on both rails at (549, 418) um, with VDD
                         and VSS shorted together through signal wires in
                         the layout (lvs); the grid's own drop is not
                         separated from the shorts
   routing      fail     38 of 42 items, the router's violations
   drc          fail     20 of 23 rule groups on 732 of 3,660 windows,
                         for example 1,724 M4 and 1,046 M5 spacing markers
                         beside SRAM row 1
   levels       fail     partition-eco-13's sign-off says FAIL
   record       error    runs/signoff.csv has no row for the top (the
                         trial was run without --record)
   grid         pass     the rails at the south edge and under the notch
                         (review F22) pass sign-off's grid check
   goals        pass     3 of 3, die area among them
   bench, crossings, coverage, equiv, gatesim, mutants, placement, rtl,
   corners, parasitics, sdc, constrained, macros, power, design, size
                pass

The worst setup path runs from the forward read's answer register to a
pool SRAM's address (u_forward.answer_subchannel_q[0] to
u_pool.g_pair[6].u_low.u_ram/addr_in[4]), and the worst hold paths
(u_drain_feed beat data into the ingest's scan input) lie in the
congested channels, where the router's detours and shorts land.

Scan and four-state simulations on the final netlists
-----------------------------------------------------

``make scan-shift-svendborg_wdb xcheck-svendborg_wdb SCAN_STAGE=6_final``
on the trial's final netlist and partition-eco-13's:

.. code-block:: text

   104 of 104 chains traced, 84476 of 84476 flops, 0 lockup latches
   1956 shift cycles, 119052 output bits compared, 738 s
   SCAN SHIFT PASS
   XCHECK 6499 samples, 0 errors, 285 control bits unknown at the start
   XCHECK PASS

Flat timing and clocks
----------------------

``make check-flat-timing`` first stopped with a segmentation fault in
sta right after reading the top's SDC: its clock-mux search also
matches the tree's scan trunk buffers (``*u_mux/Y``), which have no A1
pin, and ``get_fanin`` on the empty pin list crashed. The search now
skips them. On the trial's and partition-eco-13's extraction:

.. code-block:: text

   func  slow  setup WNS  -276.7 ps  TNS -58705.2 ps  FAIL
   func  slow  hold  WNS   -79.7 ps  TNS  -3638.9 ps  FAIL
   func  fast  setup WNS  +189.1 ps                    pass
   func  fast  hold  WNS  -167.5 ps  TNS -78801.3 ps  FAIL
   shift slow  hold  WNS  -206.6 ps  TNS  -4692.6 ps  FAIL
   shift fast  hold  WNS  -183.4 ps  TNS -14139.1 ps  FAIL
   setup  -270.9 ps  u_drain_feed.g_subchannel[3].beat_last_q -> g_subchannel[3].u_subchannel/beat_last_q
   hold    -77.5 ps  g_subchannel[5].u_subchannel/u_write_queue.lookup_pool_line[3] -> u_forward.answer_line_q[5][3]

Across the partition edge the beat bus misses setup by up to 271 ps
and the lookup answer misses hold by up to 78 ps. Both are measures of
the trial's route, not of the budgets alone, but they show that neither
the specification's split of the period (review F23) nor the SDC's is
met by the top's side today.

scripts/check_clocks.tcl on the same views at SS:

.. code-block:: text

   FAIL  skew across the hierarchy core_clk: 290.3 ps (at most 100)
   FAIL  skew across the hierarchy ring_clk: 113.8 ps (at most 100)
   pass  skew across the hierarchy phy_clk0..3: 18.4 ps
   FAIL  insertion core_clk: 1005.1 ps from the top's port (at most 600)
   pass  insertion phy_clk0..3: 326.1 to 332.4 ps from the top's port
   SRAM offsets: 19 of 32 within 15 ps of the schedule; the pool pairs
   2, 4, 5, 6 and 7 miss (from -96.1 to +135.7 ps against -60)

Partition clock leaves and shift hold
-------------------------------------

partition-eco-12 left five clock pins over sign-off's 60 ps slew limit
at TT, all on clknet_leaf_4_core_root_regs, whose BUFx12 drives 20 sinks
over 83 um. The ECO stage now gives each leaf with two or more sinks
beyond 35 um a copy of its buffer among them (three leaves in the
partition). partition-eco-13 then passed the clocks check (worst pin
53.3 ps at TT), but its new route of every net took over 11 ps from one
shift-mode hold path, which sign-off read at -1.2 ps at FF
(u_phy_crossing.g_place[5].beat_q[249] to drain_data[249]). The ECO now
measures shift hold again after its route, gives each pin that misses
its delay chain and routes those nets again over the other wires. The
first try of that round stopped on EST-0104 (stale estimates after the
route and fill), fixed by renewing them first. partition-eco-14:

.. code-block:: text

   ECO's own report, after      func SS setup +6.4 ps, func FF hold +2.1 ps,
                                shift FF hold +1.0 ps
   late shift hold cells        1
   sign-off (--record)          SIGNOFF PASS, 27 checks; setup +6.4 ps at SS,
                                hold +1.0 ps (shift, FF), clock pin slew
                                53.3 ps at TT, IR 0.62% (VSS), 0.45% (VDD)
   scripts/check_clocks.tcl     core_clk skew 107.6 ps (limit 80),
                                insertion 444.4 ps, SRAM offsets -53.8
                                and -57.6 ps (scheduled -60)
   scripts/check_hold_buffers   8.54% (limit 8%)
   scripts/check_utilization    55.1%

The top's trial used partition-eco-13, whose layout differs from
partition-eco-14 by one delay cell and its nets.

Pictures
--------

``runs/2026-12-21-top-route-17b.png`` is the trial's final layout
(``make image-svendborg_wdb-6_final``), and
``runs/2026-12-21-top-congestion-17.png`` run 17's routing-stage global
route overflow (flow/scripts/congestion_image.py on its congestion
report), which sits at the same SRAM pin edges of row 1.

Runs started and not finished
-----------------------------

``top-route-18`` and ``top-route-19`` (the committed floorplan, first
with lengthened pins, then with the pins on their tracks) were stopped
in their tree stage to free the cores for the trial's router and the
partition's ECO, so the committed floorplan has not been routed by the
committed stages; the trial differs from it in the pins only, which
were moved by script on the global-route database.

Not done
--------

The ECO stage was not run on the top. The sign-off run on the trial
ended in 9,011 s:

.. code-block:: text

   SIGNOFF FAIL svendborg_wdb (not signed off): 20 passed; failed: structure,
   routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The summed IR drop, the top's own target
scripts other than flat timing, and ``make signoff`` from a clean
checkout were not run.

Channel density
---------------

Partial placement blockages of 25% maximum density over the two
channels beside SRAM rows 0 and 1 (x 456.6 to 480.8 and 547.3 to
571.6 um, y 300.2 to 437.0 um) were tried on the committed floorplan
(pins on tracks). Global placement honoured them (HPWL 2.90e9 against
2.28e9 at the same iteration without them). The first try then stopped
in legalization (DPL-0033, detailed placement checks failed), because
the detailed placer takes any placement blockage as hard; the
blockages are now dropped before legalization with the tower fence.
The second try, ``top-place-20``, placed and was measured with the
short global route (``make congestion-svendborg_wdb``, five rounds):

.. code-block:: text

                           run 17     top-place-20
   setup at placement      +9.3 ps    +13.3 ps
   hold at placement       -37.2 ps   -34.8 ps
   overflow, five rounds   1,701      533

   Layer          M2   M3   M4    M5   M6   M7   Total
   top-place-20   92   52   109   65   163  52   533

   channel, band (64 um)   0      1      2      3      4
   west                    188    336    366    179    51    um2
   east                    225    359    476    396    77    um2

These cell areas are read at placement, before the tree and the hold
buffers, so they compare with each other and not with the routing
database's figures above. The channel logic now sits mostly beside
row 2. The blockages are in
the flow's placement settings from this record's commit; no tree,
route or sign-off has been run on such a placement yet.
