Top tower routability, runs 13 to 16
====================================

Run 12 left 23,287 global-route overflows after five rounds of
``flow/scripts/congestion.tcl``: about 10,000 in the tower over the
SRAMs, 6,200 on M6 over partitions 4 to 7 and 1,700 at the notch's
corner (``2026-12-20-top-floorplan.rst``). Runs 13 to 16 take the top
from that state to 1,610 overflows. Each run is ``make
place-svendborg_wdb`` followed by ``make congestion-svendborg_wdb``
with 6 threads, against the partition's routed views of the day
(``ABSTRACT_SOURCE = 6_final``, partition run ``partition-route-1``).
Timing is at SS with ideal clocks.

M6 over the partitions
----------------------

The global router halves the capacity of a layer in every routing cell
over a macro obstruction on the layer below, when that layer's via is
wider than its pitch (``adjustTransitionLayers`` in OpenROAD's global
router). Over a partition M5 is blocked, so M6, the top's only
horizontal layer there, kept 4 of 8 tracks a cell. No signal via lands
on M5 inside a partition, so the detailed router has every M6 track
between the straps. ``flow/settings/svendborg_wdb.route.tcl`` now
doubles M6 (a layer adjustment of -1.0, which this OpenROAD reads as an
increase) and takes it down again by 0.55 in bands outside the
partitions.

A region adjustment subtracts a fixed number of tracks from the
routing cells along its edges and wraps a cell that has none to 65,535
tracks. With the notch inside a region, M6 read 26,954,205 tracks
(``-715.54%`` reduction) and 833 ``GRT-0113`` warnings were printed.
The bands leave out the notch, stop one cell clear of every M6 strap,
and stop two cells short of the die's east edge. With one cell there,
the last column still wrapped 666 times; with two, none did (both
counted by ``global_route -start_incremental -verbose`` on the run-16
placement).

Forward read and beat registers
-------------------------------

The overflow in the tower was led by the pool SRAMs' read data, the
forward read's AND-OR and the beat buses:

.. code-block:: text

   ('u_pool.g_pair#.u_high.read_data#', 10145), ('u_pool.g_pair#.u_low.read_data#', 9676),
   ('pool_beat_data#', 5733), ('u_forward.high_half#', 3795), ('u_forward.low_half#', 3146)

Run 13 gathers the forward read data in two halves, one for each logic
channel of the tower, and keeps the halves through synthesis
(``rtl/wdb_forward.sv``, commit ``999ea32``). The top's design and bench
checks pass on it. With the M6 change, run 13 overflowed 12,119 times,
11,716 of them in the tower, at the SRAMs' pin edges beside the east
channel in row 1 and in the row gaps.

Run 14 fixed each subchannel's beat register beside its pair's read
data pins during global placement, so that 256 beat wires rather than
512 read data wires would run down the channel. It overflowed 46,744
times, 32,871 of them in the tower, and was reverted. Global placement
no longer put the forward read's gates near the pins, and the read data
then ran the whole height of the channels.

Wider tower, row gaps and strip
-------------------------------

The logic channels were 16 um wide, and about 530 pins of each of the
eight SRAMs beside a channel face it. Run 15 makes the tower 181.44 um
wide, with channels of 24.2 um. The notch keeps the western 70% of the
width, so the die grows to 604.8 um and a 62 um margin is left east of
partition 7. The overflow fell to 7,855. What was left stood at the
SRAMs' pin edges in rows 0 and 1, and at the notch's corner, where the
partitions' north-edge buses leave the tower westward along the 4.32 um
strip over the row.

Run 16 widens the gaps under the SRAM rows from 12.96 to 17.28 um and
the strip over the row from 4.32 to 12.96 um. The die is now 604.8 x
591.12 um (357,509 um², from 311,556 um² in run 12).

Results
-------

The table gives each run's placement at SS with ideal clocks and its
overflow after five rounds of global routing.

=====  ================================  ========  ========  ======  ==========
Run    Change                            WNS (ps)  Hold      Util.   Overflow
=====  ================================  ========  ========  ======  ==========
12     as of the previous record         +13.5     -51.3     54%     23,287
13     forward halves, M6 capacity       +18.3     -53.5     54%     12,119
14     beat registers fixed by pins      +16.4     -55.5     54%     46,744
15     tower 181.44 um wide              +21.2     -52.4     49%     7,855
16     row gaps 17.28 um, strip 12.96    +14.7     -51.2     47%     1,610
=====  ================================  ========  ========  ======  ==========

The overflow of run 16 by layer and area follows.

=====  =====  =====  =====  =====  =====  =====  ======================
M2     M3     M4     M5     M6     M7     Total  Tower / strip / row
=====  =====  =====  =====  =====  =====  =====  ======================
191    169    321    149    665    115    1,610  1,585 / 22 / 3
=====  =====  =====  =====  =====  =====  =====  ======================

Not done
--------

Runs 13 to 16 were judged at five rounds of global routing. The
routing stage runs 50 rounds and stops on any overflow left. Run 13's
placement was also routed with M6 doubled everywhere, including the
tower (2,395 overflows), which overstates the tower's M6 and is not a
result. No congestion picture was made for runs 13 to 16, because the
maps need a session with the GUI. The new outline changes the
specification's floorplan figures (die size, tower, pins, bump count),
which are updated with the routed top.
