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
