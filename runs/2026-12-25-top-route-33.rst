=================================
Runs of 2026-12-25: top-route-33
=================================

This record covers the top run on the RTL of ``39ed50e`` with the routed
views of partition-eco-15, and the placement and tree settings that
review F31 led to. Times are UTC.

The beat registers on their wires
---------------------------------

On top-route-32 every far pool beat bus (partitions 0 to 5) missed by
185 to 189 ps after the tree (review F31). The worst path read on that
database (``4_cts.odb``, slow corner, an OpenROAD session with the
stage's SDC and estimates, ``/tmp`` script not kept) shows the split of
the cycle:

.. code-block:: text

   beat_data_q[6] of subchannel 4 at (500.9, 463.9) um, its pin on
   partition 4's south edge at (315.2, 4.3) um, 646 um apart

   launch clock at the register                   824.8 ps
   clock to output and inverter                   144 ps
   repeaters and wire to the partition pin        796 ps
   arrival at the pin                             1,764.4 ps
   required (pin clock 382.8 ps + 1,111 - 35 ps uncertainty
             + 117 ps of the view's negative setup)  1,575.8 ps   -188.5 ps

   the register's own input, from pool pair 4's read data through one
   OA222 and an inverter, ideal clocks          +677.5 ps

So the register took the whole wire on its output side, while its input
had two thirds of a cycle to spare. ``plan_pool_buses`` in
``flow/settings/svendborg_wdb.place.tcl`` now runs right after global
placement, ahead of scan stitching: for each wire of the beat buses
into partitions 0 to 5 it lays out the planned course as before (a
height of its own over the row, a repeater in every channel that it
crosses, one low in the channel east of its partition, one at the
tower's foot), moves the beat register and its output inverter to the
place on that course nearest the middle of the course from the
register's placed site to the pin, and puts the places on the pin's side
on the register's output and the others on its input. 180 wires whose
driver global placement left west of the tower, over the notch, are left
to repair as before. No RTL, interface or scan port changes.

Two placements were made from the committed floorplan, each in a build
folder of its own (7 threads), and the short global route of five rounds
(``make congestion-svendborg_wdb``, 7 threads) was read on each:

.. code-block:: text

   placement                              moved   place setup (SS, ideal)   probe overflows
   top-route-32 (before)                  0       +13.4 ps                  35
   top-cts-33a: the register never to     1,323   +15.7 ps                  43
     the tower's foot (45 stayed put)
   top-route-33: the foot allowed         1,368   +17.4 ps                  29

top-route-33's probe left M6 11, M5 7, M3 4, M7 4, M2 2 and M1 0
overflows after five rounds. Picture: runs/2026-12-25-top-route-33-place.png
(cells now stand in the channels between the partitions, at the heights
of their wires).

The tree
--------

top-cts-33a's tree (8 threads) showed that the wire registers' leaves are
the latest in the top: the tree stage's leaf balance took the latest
leaf as its first target, 963.2 ps, and added 9,827 delay buffers (5,489
on top-route-32) to put every register of the top about 190 ps later. On
its tree database, before the stage's repairs, the 45 registers that had
stayed in the tower missed by 302.4 ps (partition 4's ``pool_beat_valid``)
and 344.9 ps (partition 5). That tree was stopped there.

``balance_leaves`` in ``flow/settings/svendborg_wdb.cts.tcl`` now takes
for its first pass the latest leaf that holds no wire register; a wire
register leaf below that target is delayed to it, one above it is left
as it is. On top-route-33's placement the stage (``cts.tcl``, 8 threads,
04:50 to 05:32) read:

.. code-block:: text

   balance core_clk, first pass: 1028 leaf nets, means 563.7 to 926.3 ps,
     target 764.8, 2707 buffers added, 0 removed

   group          setup SS (ps)   top-route-32   worst path on top-route-33
   core_clk_pin   +15.5           -188.5         beat_data_q[191] of subchannel 3 -> partition 3
   core_clk       -10.3           -132.8         partition 7 -> sch_drain_valid[7] port
   phy_clk0 to 3  -25.7           -43.1          partition 0 -> drain_data[225] port
   TNS            -234.9          -144,426.7
   hold SS / FF   +9.7 / +3.7     +7.7 (FF)
   cells          82,055, 11,695.3 um2 (83,545 on top-route-32)
   hold buffers   7.68% (898.3 um2; 9,385 from the stage's hold repair,
                  2,540 scan-path delay cells)   6.20% on top-route-32

   top registers' late clock 748.4 to 926.3 ps, mean 765.7 ps
   (776.3 to 806.7, mean 790.4 on top-route-32)

The hold repair's first miss was -193.5 ps at a pool SRAM's ``we_in``
(-89.0 ps at a register on top-route-32): ten of the sixteen pool SRAM
clocks ended more than 15 ps from their scheduled offset of -60 ps at
SS, all of them late, seven by 108 to 151 ps (pairs 1, 2 and 3 and pair
5's high SRAM, +47.7 to +91.3 ps against the mean of 708.7 ps). The schedule tapped them within 3 to
99 ps of their offsets, and the leaf balance after the taps took 1,027
delay buffers out (166 in), which moved the registers' mean earlier; the
pool clock delays after it can only delay an early SRAM. This stands
with the skew schedule's pending row and is not mended here.

The placement and tree were made in the trial's build folder and copied
into the build folder with their stamps (``make place-svendborg_wdb
cts-svendborg_wdb OPENROAD=true``, inputs unchanged but for comments).

What was not run
----------------

Nothing in this record was routed in detail, extracted or signed off;
the figures are the flow's own estimates from placement parasitics.

The grt stage
-------------

``make grt-svendborg_wdb`` (14 threads, 05:47 to 06:44; the CI run of
``f49e3ae`` ran beside it at low priority) on that tree:

.. code-block:: text

   first session (repair on placement parasitics), 05:47 to 06:10
     global route: 31 overflows after 10 rounds
     before repair   core_clk -156.9 ps, core_clk_pin -65.7 ps, phy_clk -28.6 ps
     setup repair    -121.1 -> -42.2 ps (sch_drain_valid[7] port); 405 endpoints
     hold repair     4,158 endpoints, first -137.5 ps at pool pair 3's wd_in[122]
                     (TNS -215,360 ps), 166 buffers in, -63.6 ps left
     after it        setup -274.0 ps (forward answer_hit_q -> pool pair 3's
                     address), core_clk_pin -108.4 ps (ingest lookup address ->
                     partition 0), TNS -28,047.6 ps, hold -102.4 ps at FF,
                     90,015 cells, hold buffers 11.98%

   second session (grt_repair.tcl), 06:12 to 06:44
     grt repair: routed again, setup -244.8 ps (15.4 min)     router total: 0 overflows
     grt repair: slews repaired, setup -244.8 ps (23.7 min)
     grt repair: setup repaired, setup -35.8 ps (30.3 min)
     grt repair: done, setup -154.7 ps (32.1 min)
     Error: setup slack -154.7 ps at global route is below -100.0 ps: no detailed route

   group          setup SS (ps)   worst path
   core_clk_pin   +10.0           ingest lookup_addr[13] -> partition 0; beat buses +10.6 and up
   core_clk       -154.7          forward release_subchannel[2] -> fwd_rsp_data[291]
   phy_clk0 to 3  -29.1           partition 1 -> drain_data[481] port
   TNS -2,894.4 ps; hold -155.3 ps at FF; 90,427 cells, 12,365.9 um2,
   hold buffers 11.94%; 29 slew misses, the worst at the schedule's SRAM
   tap buffers' inputs (up to 1,075 ps); the congestion report names two
   routing cells one over capacity (pool pair 4's read data at x = 547 um,
   and x = 456 um, y = 442 um)

The beat buses into every partition meet setup on the global route's
parasitics, which no earlier top did. The worst path is now inside the
tower and comes from the tree: the forward's release register is clocked
at 867.0 ps and the response register that it feeds at 652.5 ps, 214 ps
apart, where the tree stage had balanced the top's registers to 748 to
926 ps. The release register hangs on the register tree behind seven
of the tree builder's delay buffers, the response register on the macro
tree behind its clock gate. On the global route the clock's guides lie
mostly on M4 and M5 (of their length, M4 14.6%, M5 14.7%, M6 7.3%, M7
3.9%, the rest pin access on M1 to M3; ``/tmp`` script on
``5_1_grt.guide``), whose resistance is 1.7 times M6's, on which the tree
stage estimates the top's clock wires. The wire registers' clock reads
up to 1,192.9 ps (926.3 ps after the tree). The second session's result
was not written, since the stage stops before writing below its floor;
the build folder holds the first session's ``5_1_grt.odb``.

Trees after top-route-33's global route
---------------------------------------

Three trees were built from top-route-33's placement, each in a build
folder of its own (8 threads each, two at a time, beside the grt stage
above), to mend the pool SRAM clocks that came late and the clock wire
estimate:

.. code-block:: text

   tree                                        setup SS   beat buses   TNS        hold FF   hold buffers   SRAMs > 15 ps off (latest)
   top-route-33 (committed)                    -25.7      +15.5        -234.9     +3.7      7.68%          10 (+151.3)
   top-cts-33b: late taps moved up the tree    -25.7      +11.6        -236.1     +4.5      9.01%          10 (+143.1)
   top-cts-33c: the same, clock wires on M5    -72.7      +8.5         -617.1     +4.1      9.74%          2 (+112.8)
   top-route-34: clock wires on M5, each       -75.3      -20.9        -344.0     +3.6      8.29%          10 (+33.5)
     pool SRAM tap on a trunk of its own

The trials' retap procedure (top-cts-33b and 33c) is kept in
``flow/trials/retap_pool_clocks.tcl``; top-cts-33b was the tree stage
of commit ``f49e3ae`` with that procedure added. No net of
the tree near a late SRAM came early enough to tap. top-route-34's tree
is the committed one: every pool SRAM's tap buffer is fed from the core
clock mux's output by a trunk of its own (``trunk_pool_clocks``); the
taps came 290 to 443 ps early and 12 to 18 delay buffers each brought
them within 12 ps of their offsets on the stage's estimate, and at the
stage's end every pool SRAM read -26.5 to -52.9 ps against its offset
of -60 ps (10 more than 15 ps off, every one still ahead of the mean). The clock wire
estimate on M5 puts the top's registers at 842.0 to 1,058.4 ps (mean
856.9 ps), 90 ps later than M6's estimate, and the tower balance adds
nothing. top-route-34's worst paths after the tree:

.. code-block:: text

   core_clk       -75.3   drain feed held_valid_q of subchannel 0 -> its beat
                          clock gate's enable (the gate stands in the tower, its
                          registers on their wires in the row)
   core_clk_pin   -20.9   beat_valid_q of subchannel 0 -> partition 0
   phy_clk0 to 3  -25.7   partition 0 -> drain_data[225] port

Its hold repair began at -154.1 ps on a wire register's scan input
(``beat_last_q`` of subchannel 2) and put in 10,351 hold buffers, with
2,864 scan-path delay cells: scan chains stitched by location run
between wire registers, whose clock comes up to 200 ps after the tower's
registers, and tower registers. That is listed as a weakness and not
mended here.

top-route-34's grt stage
------------------------

``make grt-svendborg_wdb`` on top-route-34's tree (14 threads, from
08:27; the CI run of ``2d3f779`` beside it at low priority). Its first
session:

.. code-block:: text

   global route: 34 overflows after 10 rounds
   before repair   core_clk -214.3 ps, core_clk_pin -208.6 ps (ingest enq_addr
                   -> partition 0), TNS -93,043.6 ps on the global route's
                   parasitics; the setup repair, on placement parasitics,
                   began at -65.8 ps with 46 endpoints
   after it        setup -224.3 ps at SS, core_clk_pin -199.6 ps, TNS -94,639.7 ps,
                   hold -161.5 ps at FF, 84,934 cells, hold buffers 8.24%

The worst path launches from the drain feed's ``held_valid_q`` of
subchannel 3 in the tower, clocked at 1,175.0 ps, into a beat register
on its wire clocked at 699.5 ps: on the global route's parasitics the
top's clock sinks spread from 576.0 to 1,314.3 ps, against 842.0 to
1,058.4 ps on the tree stage's M5 estimate. The M5 estimate moved the
tree's figures nearer the routed ones than M6's did on average, but the
spread of the routed tree is still several times that of the estimate,
and this first session is worse than top-route-33's (TNS -28,047.6 ps);
only the hold-buffer share improved (8.24% against 11.98%). The tree's
balance on placement estimates does not hold on the routed clock wires
(review F32).

Its second session (``grt_repair.tcl``, to 10:17) stopped at the
stage's floor:

.. code-block:: text

   grt repair: routed again, setup -223.4 ps (15.7 min)
   grt repair: slews repaired, setup -223.4 ps (34.3 min)
   grt repair: setup repaired, setup -188.6 ps (83.3 min)
   grt repair: done, setup -188.6 ps (86.1 min)
   Error: setup slack -188.6 ps at global route is below -100.0 ps: no detailed route

   group          setup SS (ps)   worst path
   core_clk_pin   -188.6          beat_valid_q of subchannel 0 -> partition 0
   core_clk       -86.6           low_q of subchannel 0 -> its beat clock gate's enable
   phy_clk0 to 3  -29.1           partition 1 -> drain_data[481] port
   TNS -5,715.4 ps; hold -144.2 ps at FF; 85,554 cells, 12,134.0 um2,
   hold buffers 8.15%; 47 slew misses

top-route-33's database stays the better of the two at the grt stage
(-154.7 ps, TNS -2,894.4 ps), with more hold buffers (11.94% against
8.15%). Neither was routed in detail.
