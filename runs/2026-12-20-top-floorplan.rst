Top floorplan, placement timing and routability
===============================================

Runs 6 to 8 placed the top at full size against the partition's
abstract from its placement of the day (``ABSTRACT_SOURCE = 3_place``,
written at 13:19), with scan flops, 5% OCV, 10% on the pool SRAMs and
the specification's uncertainty, and ideal clocks. Runs 6 and 7 ran the
Makefile's place command in folders of their own
(``build/top_work/flow*/``), because a second top placement was
writing ``build/flow/svendborg_wdb`` at the time; run 8 is
``make place-svendborg_wdb``. Each placement was
then given five rounds of global routing by ``flow/scripts/congestion.tcl``.
The placements are drawn in ``2026-12-20-top-place-6.png`` to ``-8.png``.
The congestion pictures are drawn by ``flow/scripts/congestion_image.py``:
those of runs 7 and 8 from the router's map of every routing cell,
dumped in a session with the GUI, and that of run 6 from the overflow
in its report, which lists the first 20,000 regions only.

Placement timing
----------------

Run 5 missed by 85.8 ps on the drain feed's own request queue, whose
flops followed the partitions' ``pool_read_`` and ``pool_beat_`` pins
into the channels and row strips. Run 6 fences the top's cells into the
tower for global placement (a ``dbRegion`` and ``dbGroup`` in
``floorplan_top.tcl``), leaving bands along the tower's north and east
edges for the port buffers, and drops the fence before legalization.
The global placer counts every placement blockage against a fence's
free area (utilization -6.5% and ``GPL-0305`` on the first try), so the
notch is part of the fence's boundary. Its timing-driven mode keeps no
buffers of its own (``-keep_resize_below_overflow 0``): those buffers
join no group, crowded the fence's edges and kept the placer near 0.5
overflow.

The queue paths closed, and the pool beats became the worst paths. A
wire of about 640 um from the tower to partition 2 had no repeater,
because the partition's view gives its pins no slew limit:

.. code-block:: text

   1  118.9   63.7   38.8   88.1 ^ _25982_/Y (INVx6_ASAP7_75t_L)
            2930.9  971.6 1059.7 ^ g_subchannel[2].u_subchannel/pool_beat_data[210] (wdb_subchannel)
                                   -120.6   slack (VIOLATED)

Run 7 holds every pin to the kit's 320 ps (``set_max_transition`` in
both mode SDCs, which still pass ``signoff run --early``), and met
setup at +3.3 ps. Its worst path is the forward read's select into
``u_forward.low_data_q``, through an AND-OR whose inputs lie in both
SRAM channels. Run 8 meets setup at +15.1 ps on core_clk, +32.8 ps on
the partitions' pins and +298.2 ps on phy_clk.

Routability
-----------

Run 6 overflowed 202,765 times in five rounds; run 7, with M5 to M7
kept at a tenth of their tracks instead of a quarter
(``flow/settings/svendborg_wdb.route.tcl``), 135,058 times, 65,639 of
them on M6. The map of run 7 (``2026-12-20-top-congestion-7.png``)
shows where:

- a diagonal band over partitions 3 to 5. Repair puts a bus wire's
  repeaters on the straight line from the tower to its partition, and
  legalization moves them into the channel nearest that line, so all
  six westward buses ran in one band of M6;
- the notch's lower east corner, which the router crossed although it
  has no capacity, and the strip under the notch, where 2,030 repeaters
  were legalized;
- the tower between its two SRAM channels, where only M6 runs
  horizontally over the SRAMs. The forward read's AND-OR crosses there
  1,339 times, against 512 for the write data broadcast.

The partition's abstract obstructs M1 to M5 only, and the top's M6 and
M7 straps take about 6% of each layer.

Run 8 widens the gap under each SRAM row from 4.32 to 12.96 um, so
that the tower has M2, M4 and M6 across its width at four heights. The
pairs of partitions 0 to 3 take the bottom rows of both channels, so
their beat registers sit at the tower's foot. A placement hook gives
each of the 1,548 wires to partitions 0 to 5 its own height, spread
over the row and interleaved between buses, with a repeater in every
channel it crosses and one 60 um above the bottom in the channel east
of its partition. The ``fwd_`` pins go one track apart: the SRAMs reach the
east edge, and at two tracks only 540 places were left for 562 pins.

The table gives each run. WNS, TNS and hold are at ideal clocks, hold
at the fast corner; overflow is from five rounds of global routing.

=====  ==========  =========  ========  =======  ===========  ==========
Run    WNS (ps)    TNS (ps)   Hold      Util.    Max. move    Overflow
=====  ==========  =========  ========  =======  ===========  ==========
5      -85.8       -166.5     -56.5     53%      143 um       >36,558
6      -177.8      -9,147.1   -50.1     53%      154 um       202,765
7      +3.3        0          -50.0     54%      156 um       135,058
8      +15.1       0          -51.3     54%      148 um       128,242
=====  ==========  =========  ========  =======  ===========  ==========

The overflow by layer follows. Runs 6 and 7 differ in their repeaters
and in the capacity kept on M5 to M7, so that step is not one change.

=====  ========  ========  ========  ========  ========  ========
Run    M2        M3        M4        M5        M6        M7
=====  ========  ========  ========  ========  ========  ========
6      34,011    43,304    29,686    28,486    53,814    13,464
7      13,853    19,331    26,163    6,977     65,639    3,095
8      8,630     6,680     43,413    9,065     51,061    9,393
=====  ========  ========  ========  ========  ========  ========

The map of run 8 (``2026-12-20-top-congestion-8.png``) has no band
and little traffic through the notch. In the first 20,000 regions of
each report (all that it lists) the notch's overflow fell from 13,430
to 2,837 and the tower's from 9,321 to 7,042, while that over the
partitions rose from 9,472 to 24,196. The overflow moved to the
tower's foot. Every westward wire now crosses partition 5
near channel 6 (between partitions 5 and 6), the west channel's three
buses take their first repeater in channel 6 itself, and M6 over
partitions 5 and 6 overflows. The report names no layer, so where the
43,413 on M4 lie was not found. Run 8 changed four things at once, so
their shares are not separated.

The next steps, none of them tried: share the first repeaters between
channels 5, 6 and 7 by the tracks beside each, rather than one channel
for each SRAM channel; and OR the forward read in ``wdb_forward.sv``
per SRAM channel (pairs 0, 1, 5 and 6 against 2, 3, 4 and 7), joined
once before the response register, which leaves 512 crossings in place
of 1,339. ABC rebuilds the OR tree, so the two parts need a hierarchy
that synthesis keeps, or registers of their own on the low half, where
``low_data_q`` already is one.

Runs 9 to 12
------------

Runs 9 to 12 start from the floorplan of run 8 (the floorplan stage was
kept unchanged) and change the placement hook and the routing settings.
Each ran the place and floorplan recipes of
``make place-svendborg_wdb`` directly, without the Makefile's steps
for the partition, and then ``flow/scripts/congestion.tcl`` in a GUI
session.

Over a partition the report gives a horizontal capacity of 3 in each
routing cell, against 8 over an SRAM, although both have only M6:

.. code-block:: text

   comment: capacity:3 usage:4 overflow:1
   bbox = (357.3900, 75.2400) - (357.9600, 75.8100) on Layer -
   M6         Horizontal    3305065       2715897          17.83%

The global router halves a layer over every macro that blocks the
layer below it, when the default via between them is wider than 0.8 of
the upper layer's pitch. M6 over the partitions' M5 blockage is such a
layer, and the tenth kept free then rounds the remaining 4 tracks of a
cell down to 3. Over the row's height that is about 1,490 tracks,
against 1,290 bus wires over partition 5 and about 220 shared and
per-partition wires to the north edges. Run 9 gives M6 no adjustment
(``flow/settings/svendborg_wdb.route.tcl``), which leaves 4 tracks a
cell over the partitions and 1,980 over the row. No signal via lands on
M5 inside a partition, and M6 holds no cell or macro pins in the top,
only ports on the die's and the notch's edges.

Global placement puts the output inverters of all six westward buses in
the tower's foot between x = 405 and 470 um, and run 8 gave every wire
its first repeater in channel 6, so all 1,548 wires came down into the
row west of x = 470 um. Run 9 gives each wire a first repeater in the
foot and lets it come down beside that repeater. Each bus takes a
sixth of the foot's width from 388 to 549 um, partition 0 at the west
end, and the wires of a bus are spread over its part by a golden-ratio
sequence. Overflow fell from 128,242 to 23,017. The report now lists
every region (14,257, whose overflow sums to 19,769), and they lie
here:

==========================================  ==========
Place (run 9)                               Overflow
==========================================  ==========
Partitions, horizontal (capacity 4, M6)     6,215
Tower, vertical (capacity 13 over SRAMs)    5,226
Tower, horizontal (capacity 9 over SRAMs)   4,772
Notch corner (capacity 0)                   1,737
Foot, strips and channels                   1,648
Partitions, vertical                        171
==========================================  ==========

``congestion.tcl`` now also writes one map a layer
(``3_place_congestion_M2.csv`` to ``_M7.csv``). The map is rebuilt
after each layer is chosen, since without that every file repeated the
map of all layers, which is what a rerun on run 8's database gave. The
share of M4 in run 8 was therefore not located. In run 9 M4 overflows
in 3,461 cells. Of them 1,981 lie over the partitions, where M4 has no
capacity: 1,749 over partitions 5 and 6, of which about 750 are inside
and the rest within 4 um of the edges at channels 5 and 6. Another 876
lie in the tower, and the rest in the foot, the strip under the notch
and the notch's corner.

The buffers that repair put on the way down from the foot stood in
channels 6 and 7 at 160 to 220 um and near 100 um, and the horizontal
overflow over partitions 6 and 7 lies beside those channels at the
same heights, where the wires jog into them. Over partition 5 it lies
mostly above 240 um, where the shared wires run to the north edges.
Run 10 puts a repeater halfway down a drop longer than 150 um, in the
wire's first channel, and brings the wire down the rest of the way
over the partition west of that channel. The highest bus wire moves
from 276 to 268 um.

Run 10 missed setup by 135.8 ps on ``pool_beat_valid`` of partition 0.
Global placement had put its driver over the notch at x = 96 um, from
where it was legalized into the strip under the notch, and the planned
chain took the wire east to the foot and back:

.. code-block:: text

   _20151_ (INVx6) @ (96, 291) -> wire72424 (115, 291) -> wire72423 (208, 291)
     -> wire72422 (302, 291) -> wire71884 (403, 295) -> wire71883 (345, 228)
     -> ... -> g_subchannel[0].u_subchannel/pool_beat_valid   -135.8 slack

Its global route was stopped. Run 11 leaves a wire whose driver lies
west of the foot to repair (one wire) and is otherwise run 10.

Run 11 met setup at +25.1 ps, but overflowed 25,068 times against
23,017 in run 9, with M6 at 12,002. The overflow over partition 6
stayed (2,401 against 2,472 in the report), so the halfway repeaters
did not cure it, and that over partition 5 rose from 2,853 to
3,947 between 160 and 240 um, where the wires now run from the halfway
repeaters in channel 6. Run 12 therefore returns to run 9's repeaters
and band and keeps only the check on the driver's place.

Run 12 placed as run 9 did, at +13.5 ps on core_clk (an SRAM address)
and +24.3 ps on the partitions' pins, and overflowed 23,287 times.

The tower is now the largest part. The gates of the forward read's
AND-OR are placed in the gaps between the SRAM rows in the middle of
the tower, x = 430 to 490 um, between the two logic channels, and take
the read data of both channels there. The loads of pair 3's read data,
for example, stand at x = 464 to 489 um in the gap above row 0, which
is also where the tower's vertical overflow is highest (y = 351 to
364 um). Splitting the OR per SRAM channel in ``wdb_forward.sv`` was
not tried, because it needs a hierarchy that synthesis keeps and a
new run of the bench.

The table gives each run as above.

=====  ==========  =========  ========  =======  ===========  ==========
Run    WNS (ps)    TNS (ps)   Hold      Util.    Max. move    Overflow
=====  ==========  =========  ========  =======  ===========  ==========
8      +15.1       0          -51.3     54%      148 um       128,242
9      +13.5       0          -51.3     54%      148 um       23,017
10     -135.8      -135.8     -51.3     54%      148 um       not run
11     +25.1       0          -51.3     54%      148 um       25,068
12     +13.5       0          -51.3     54%      148 um       23,287
=====  ==========  =========  ========  =======  ===========  ==========

The overflow by layer follows.

=====  ========  ========  ========  ========  ========  ========
Run    M2        M3        M4        M5        M6        M7
=====  ========  ========  ========  ========  ========  ========
8      8,630     6,680     43,413    9,065     51,061    9,393
9      2,260     1,671     4,081     2,831     10,548    1,626
11     1,778     1,792     5,097     2,902     12,002    1,497
12     2,101     1,683     4,141     2,918     10,888    1,556
=====  ========  ========  ========  ========  ========  ========

Run 9 changed the M6 capacity and the first repeaters together, so
their shares are not separated. The maps are
``2026-12-20-top-congestion-9.png``, ``-11.png`` and ``-12.png``, the placements
``2026-12-20-top-place-9.png`` to ``-12.png``.

Not done
--------

The top is not routable yet. The best global route leaves about 23,000
overflows, most of them in the tower around the gaps above SRAM rows 0
and 1, over partitions 5 and 6 beside channel 6, and at the notch's
corner, which the router crosses although it has no capacity there.
Splitting the forward read's OR per SRAM channel is the next step for
the tower. Hold (-51.3 ps) is left to the tree, and 82 slew misses
remain on ``test_mode``, ``scan_clk`` and the clock muxes, which the
flow leaves under case analysis. Neither a detailed route nor an IR
analysis was run on the new floorplan, so whether the detailed router
uses the M6 tracks that the global router now counts over the
partitions is not checked. The floorplan check
(``scripts/check_floorplan.tcl``) was not run on the top. RTL and
constraints were not changed in runs 9 to 12, so neither the bench nor
the early checks were run again.
