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
of its partition. The fwd_ pins go one track apart: the SRAMs reach the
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

Not done
--------

The top is not routable yet. Hold (-51.3 ps) is left to the tree, and
82 slew misses remain on ``test_mode``, ``scan_clk`` and the clock
muxes, which the flow leaves under case analysis. Neither a detailed
route nor an IR analysis was run on the new floorplan, and the
floorplan check (``scripts/check_floorplan.tcl``) was not run on the
top.
