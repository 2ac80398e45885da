================================================
Runs of 2026-12-25 and 26: rebuild, top-route-35
================================================

This record covers a rebuild of both levels from an empty build folder
on the RTL of ``39ed50e``, with the flow of ``b4c4f13``, and the top's
route and ECO from it. The machine's build folder was empty at the
start, so the databases of top-route-33 and top-route-34 were gone and
every stage ran again. Times are UTC.

Partition (partition-rebuild-5)
-------------------------------

``make abstract-early-wdb_subchannel abstract-wdb_subchannel`` (8
threads), 21:24 to 23:01, 1 h 37 min from synthesis to the routed
views. Placement, tree and global route read the same figures as
partition-rebuild-4 (placement +21.5 ps setup, -0.2 ps hold; tree
+17.3 ps and +6.4 ps). ``make signoff-status-wdb_subchannel
SIGNOFF_JOBS=6`` beside the top's tree, 19 minutes:

.. code-block:: text

   SIGNOFF PASS wdb_subchannel: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults
   setup +16.9 ps at SS, hold +0.5 ps at FF, IR drop 0.69%,
   cell area 8,817.5 um2, 49,188 timed endpoints

The own target scripts on its final database and sign-off's extraction
(``build/targets/partition-rebuild-5.txt``):

.. code-block:: text

   utilization     55.4% (target 54%, 52 to 56%)          pass
   SLVT            0.0%                                    pass
   hold buffers    8.53% (10,102 cells, 751.8 um2)         miss (under 8%)
   core_clk skew   70.1 ps, phy_clk 17.0 ps, ring_clk 18.3 ps   pass
   insertion       core_clk 423.3 ps, phy_clk 328.8 ps, ring_clk 240.0 ps
   SRAM offsets    -55.0 and -54.0 ps (scheduled -60)      pass

``make views-wdb_subchannel`` wrote the partition's hand-off views
(LEF, Liberty at SS, TT and FF, an SDC for each mode, GDS, netlist and
SPEF) in 4.5 minutes, the first time that the rule ran.

Partition-eco-15 had read setup +6.6 ps and hold +0.08 ps in sign-off on
the same RTL; its ECO stage was run again on partition-rebuild-4's route
database with its own settings of that day, and the difference between
the two was not traced.

Top placement and tree
----------------------

``make place-svendborg_wdb`` (7 threads), 21:59 to 22:21, on the
partition's early views. ``plan_pool_buses`` moved 1,350 beat registers
onto their wires (1,368 on top-route-33) and left 198 wires to repair.
The stage read -12.5 ps setup at SS with ideal clocks, on a scan path
(``u_pool_alloc.g_subchannel[6].map_q[58]`` to the ``scan_out[8]``
port, 21 repeaters), against +17.4 ps on top-route-33. The committed
place stage was not changed since top-route-33, and the partition's
early views read the same figures as then, so the top's synthesis or
placement came out different on this machine. That was not traced.
The placed top (``make image-svendborg_wdb-3_place``; partitions grey,
pool SRAMs orange, cells blue): runs/2026-12-26-top-route-35-place.png.

``make cts-svendborg_wdb`` (8 threads, 23:01 to 00:19, beside the
partition's sign-off and views):

.. code-block:: text

   balance core_clk, first pass: 1023 leaf nets, means 608.4 to 963.0 ps,
     target 881.5, 3484 buffers added
   after the pool clock delays: registers 881.2 to 1,148.4 ps

   group          setup SS (ps)   top-route-34
   core_clk       -107.0          -75.3   held_valid_q -> subchannel 0's beat clock gate enable
   core_clk_pin   -41.2           -20.9
   phy_clk0 to 3  -29.1
   TNS            -1,296.8        -344.0
   hold SS / FF   +8.6 / +6.2     +3.6 (FF)
   cells          84,472, 11,878.2 um2
   hold buffers   8.67% (13,824 cells, 1,030.4 um2)   8.29% on top-route-34

Global route
------------

``make grt-svendborg_wdb`` (14 threads), both sessions, 00:19 to 01:25:

.. code-block:: text

   first session (repair on placement parasitics), 00:19 to 00:34
     global route: 32 overflows after 10 rounds (cap 3000)
     after it   setup -178.7 ps (core_clk_pin), core_clk -155.1 ps,
                TNS -27,658.8 ps, hold -22.5 ps at SS and -123.6 ps at FF,
                85,065 cells, hold buffers 8.67%

   second session (grt_repair.tcl), 00:35 to 01:25
     grt repair: routed again, setup -158.6 ps (15.0 min)
     grt repair: slews repaired, setup -154.3 ps (33.1 min)
     grt repair: setup repaired, setup -69.6 ps (48.4 min)
     grt repair: done, setup -89.0 ps (50.5 min)

   group          setup SS (ps)   worst path
   core_clk       -89.0           drain feed select_high_q -> beat_data_q[59], subchannel 5
   core_clk_pin   -54.9           ingest enq_addr[25] -> partition 1
   phy_clk0 to 3  -32.1           partition to drain_data port
   TNS -11,884.8 ps (48 endpoints in the report); hold -33.3 ps at SS,
   -108.2 ps at FF (ring_clk -4.9 ps); 85,620 cells, 12,112.9 um2,
   hold buffers 8.60%; the global route after the repair left 2 routing
   cells one over capacity (pool_beat_data[1337] and its wires at
   x = 484 um, y = 217 um)

The stage met the -100 ps floor that it had before commit ``6b8a85d``
(-154.7 ps on top-route-33, -188.6 ps on top-route-34). Of the 35 slew
misses, 31 sit on the core clock mux's output net and the first buffer
of each pool SRAM trunk (592.6 ps at the mux output, up to 749.3 ps at
``pool_trunk_13_1/A``, limit 320): the mux drives the sixteen trunks,
the root buffer and a delay buffer on one net that spans the tower
(fanout 18, 87.7 fF). The tree stage estimates that net on M5; it is
not repaired, since repair_design leaves clock nets alone, and it stands
with review F32.

Detailed route
--------------

``make route-svendborg_wdb`` (14 threads), 01:26 to 02:14, the router's
first five rounds (``5_route.log``):

.. code-block:: text

   round   violations   minutes      top-route-26 (old RTL)
   0          70,224      15.2        48,869
   1          20,232      14.4        11,237
   2          18,142       6.6         8,832
   3           5,201       5.8         2,049
   4           3,364       3.7         1,296
   all five rounds         45.9        68.2

   round 4 by type: eolKeepOut 1,505, shorts 955, end-of-line 324,
   metal spacing 300, cut spacing 280 (M2 966, M3 677, M4 721, M5 321,
   M6 372, M7 13, vias 316)

The first round found 44% more violations than on top-route-26 and the
last 2.6 times as many, which the ECO's route takes over.

ECO stage
---------

``make eco-svendborg_wdb`` (14 threads) started at 02:14 with the new
incremental route of commit ``ea847d9``. Extracted before any repair
(``5_eco_before_func.rpt``, ``5_eco_before_shift.rpt``):

.. code-block:: text

   func   SS  setup -186.4 ps (1,184 endpoints, TNS -63,033 ps)   hold -52.5 ps   241 slews
   func   FF  setup +143.6 ps                                     hold -70.0 ps (1,352 endpoints)
   shift  SS  hold -252.7 ps (1,679 endpoints)                    shift FF hold -109.0 ps

Repairs (``5_eco.log``, ``eco:`` lines; one round, as the settings now
give):

.. code-block:: text

   14 port buffers
   2,661 shift hold pins with chains (3,395 delay cells), 231 of them
   between scan clocks within the margin (1,661 pins on top-route-26)
   repair_design: 692 slews, 540 buffers, 251 resized
   setup repair: 2,777 endpoints, 3,666 resized, 44 buffers, not all
   repaired; hold repair: 1,470 endpoints, 300 hold buffers
   round 1   setup -177.2 ps, hold +10.0 ps, 36 slew and 1 capacitance misses
   6,039 cells added, 1,776 resized, none removed; 14,982 nets changed

The changed cells were legalized (7,815 cells, at most 43.8 um moved),
and the global router, opened in incremental mode before the first
edit, routed the 14,982 changed nets around the other nets' guides and
ended with congestion (GRT-0115); that took about 34 minutes. The
detailed router then kept the route stage's wires of every other net:

.. code-block:: text

   attempt 1   stopped in round 0 on DRT-1231 (no access point on
               u_drain_feed.g_subchannel[5].held_q[130]/SE)
   attempt 2   round 0: 94,036 violations (13.3 min); round 1: 33,376
               (9.4 min); stopped in round 2 on DRT-1231
               (u_pool_alloc.g_subchannel[6].map_q[53]/SI)
   attempt 3   rounds 0 to 5: 103,042, 42,359, 40,462, 35,711, 34,750
               and 34,170 violations (9.7, 9.3, 2.0, 4.3, 3.2 and 3.6 min)

The stage's handler destroys the named cell's wires and starts the
detailed route again, and the rounds that the stopped attempt had run are
lost with it. Against top-route-26's ECO, which routed every net again
(55,744 and 14,828 violations after its first two rounds, 28.8 and 25.1
minutes), the kept wires halved the time of a round but the first two
rounds ended with twice the violations: the 14,982 changed nets, a
sixth of the top's nets and most of them in the tower, where the route
stage had left most of its 3,364 violations, were routed around wires
that the global router had not counted as free.

The route over the kept wires did not converge: after six rounds it
stood at 34,170 violations, where top-route-26's route of every net
stood at 3,865. The stage was stopped at 04:16, and the top's ECO
settings route every net again, globally and in detail, as before
``ea847d9``, with the one repair round kept. The incremental route is
kept as ``flow/trials/eco_incremental_route.tcl``, the routing section
of the top's ECO settings at ``ea847d9`` to ``53721a3``.

Scan simulations
----------------

``make scan-shift-wdb_subchannel xcheck-wdb_subchannel
SCAN_STAGE=6_final`` on partition-rebuild-5: 13 chains, 11,985 flops,
1,994 shift cycles and 13,950 output bits compared, SCAN SHIFT PASS;
XCHECK PASS (3,431 samples). ``make scan-shift-svendborg_wdb
xcheck-svendborg_wdb SCAN_STAGE=5_route`` on top-route-35's route stage
netlist with the partition's: 114 chains, 103,723 flops, 8 lockup
latches, 123,707 output bits compared in 726 s, SCAN SHIFT PASS; XCHECK
PASS (6,499 samples). The ECO adds delay cells inside the chains and
changes no chain order, but the ECO's netlist itself was not simulated.

What was not run
----------------

top-route-35 has no ECO database, final database, sign-off, target checks, scan
simulations or hand-off views; whether the incremental route converges
sooner than a route of every net was not seen. The build folder keeps
the stages up to the route stage's database.
