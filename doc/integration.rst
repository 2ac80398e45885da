.. ====================================================================
.. integration.rst
.. Svendborg-WDB notes for chip integration
.. ====================================================================

###############################
Svendborg-WDB Integration Notes
###############################

.. sectnum::

=====
Block
=====

Svendborg-WDB is the write data buffer and row-hammer activation tracker of the
four-channel DDR5-6400 memory-expansion controller. There is one on the chip.
It is delivered as a top block ``svendborg_wdb`` with eight placements of the
hardened partition ``wdb_subchannel`` inside it, in ASAP7, with signals on M1
to M7 and power on M8 and M9. Its ports, registers and behaviour are in
``interface.rst``, and its plan in ``specification.rst``.

The outline is an L inside a bounding box of 603.99 x 480.06 um, a plan
estimate that is fixed at RTL freeze. The command scheduler is placed in the
notch of the L.

======
Clocks
======

The chip must supply the clocks below at the block's clock ports.

============  =========  ===============  =========================================================
Port          Frequency  Source           Relation
============  =========  ===============  =========================================================
``core_clk``  900 MHz    Controller PLL   Main clock, shared with the scheduler and the host side
``phy_clk``   800 MHz    Channel PHY      One per channel, asynchronous to all other clocks
``ring_clk``  200 MHz    Register ring    Asynchronous
``scan_clk``  100 MHz    Test port        Scan shift only
============  =========  ===============  =========================================================

``phy_clk[c]`` serves subchannels 2c and 2c+1. The block's insertion delay is at
most 600 ps from its clock port on ``core_clk`` and ``phy_clk``, and port
budgets count from the mean clock arrival at the block's registers, so the chip
balances its own registers against that arrival. ``test_mode`` must be 0 and
static in functional operation.

======
Resets
======

The block has three resets, ``rst_core_n``, ``rst_phy_n[c]`` and
``rst_ring_n``, all active low. Each may be asserted and released at any time
without relation to its clock, because the block synchronizes both edges in
each domain. A reset must be held low for at least 4 cycles of its own clock,
with that clock running. At power-up all resets are asserted with the clocks
running, and they may be released in any order.

The effect of each reset alone is given in ``interface.rst``, section "Resets".
In short, the core reset loses the writes still in the block and disables
tracking, the PHY reset of a channel sends again each line that was not
completely sent and pulses ``sch_drain_flush``, and the ring reset drops the
frame on the ring and keeps all settings. After a core reset,
``fwd_req_ready`` rises at the fifth ``core_clk`` edge after ``rst_core_n``
rises and ``host_ready`` at the seventh, once the partitions have returned
their first queue credits. Software must load the tracker settings again
before it enables tracking.

The ECC and DFI stage of channel c must treat a line that ``rst_phy_n[c]`` cuts
after its first beat as not received.

====
Scan
====

The block has 104 scan chains of at most 1,000 flops each, with ``scan_in``
and ``scan_out`` on the west edge. Chains 0 to 7 belong to the top and chain
8 + 12s + k is chain k of partition s. Shift runs at up to 100 MHz on
``scan_clk`` with ``test_mode`` and ``scan_en`` at 1. ``test_mode`` selects
``scan_clk`` at all clock roots of the block and holds all resets inactive,
and ``scan_en`` opens all clock gates. The block is timed in two modes,
functional and scan shift. In the RTL the chains are not yet stitched and
``scan_out`` is tied low.

=====================
Port timing budgets
=====================

The block is closed with the budgets below. Each is the delay outside the
block, counted from the mean clock arrival at the block's registers, with a
BUFx2 driver on each input and a 5 fF load on each output. The chip must meet
the same figures on its side.

=============================  ==================  ========  ========  ==========================
Ports                          Clock               Input     Output    Edge of the outline
=============================  ==================  ========  ========  ==========================
``host_``                      ``core_clk``        550 ps    550 ps    Tower north
``fwd_``                       ``core_clk``        550 ps    550 ps    Tower east
``sch_``                       ``core_clk``        450 ps    450 ps    Notch inner edges
``drain_`` of subchannel s     ``phy_clk[s/2]``              560 ps    South, under partition s
``ring_in_``, ``ring_out_``    ``ring_clk``        2.0 ns    2.0 ns    West
=============================  ==================  ========  ========  ==========================

``core_clk`` and ``rst_core_n`` enter at the notch corner, ``phy_clk[c]`` and
``rst_phy_n[c]`` on the south edge between partitions 2c and 2c+1, and the
remaining clock, reset and test pins on the west edge.

==================
Host and forward
==================

A host write taken at edge A reaches its partition at A + 2, whatever its
subchannel. A forward response is registered at B + 7 at the earliest for a
request taken at edge B, and responses come in request order. A hit waits one
cycle for each cycle in which the host port writes the pool pair of its
subchannel, and the requests behind it wait too. The exact rules are in
``interface.rst``, sections "Host ingest" and "Forward return".

A host stream that rewrites queued lines of one subchannel in every cycle
keeps ``host_ready`` high, because each rewrite returns its credit and its old
pool line at once. It also takes that subchannel's pool pair in every cycle and
holds its completions, so the subchannel's drain stops and the forward port
stalls for as long as the stream lasts. The block does not limit such a stream
(``design_review.rst``, findings F12 and F13).

=============
Register ring
=============

Software reaches the block's registers over the register ring, through
``ring_in_`` and back from ``ring_out_``. The frame, the node order and the
register map are in ``interface.rst``, section "Register ring". A frame to the
top's registers is sent with hop count 0, and a frame to partition s with hop
count 8 - s. Only one frame may be on the ring at a time, so software sends the
next frame after the last one has come back.

A frame sent without idle cycles and executed by a node comes back with its
last byte at the 111th ring edge after the root sampled its first byte, or the
112th when an acknowledge crossing resolves late, and each idle cycle between
its bytes adds one. A frame that has not come back by then has been dropped by
a ring reset or by a core reset of the node it was meant for. The master must
time out, for example after 200 ring cycles, and send it again, and it must not
send another frame until the last one has come back or timed out. A write in a
dropped frame may or may not have taken effect, and each register write can be
repeated without harm. A frame that comes back without the done flag was
addressed past partition 0, and one with the refused flag changed nothing.

Frames carry no start marker, so each node finds the start of a frame by
counting bytes from its ring reset. The ring master must therefore be reset
with ``rst_ring_n`` and must not send bytes while the ring is in reset. A
partial frame, from a master that was not reset with the ring or that sent a
frame too early, shifts every later frame until the next ring reset.

After a core reset, each partition is brought up in the order below.

#. Read ``IDENT`` of the top (hop 0) to check the ring.
#. Write ``THRESHOLD``, ``EPOCH_LENGTH`` and ``MIN_INTERVAL`` when the DRAM
   devices need other values than the reset values.
#. Write ``KEY`` with a 64-bit value drawn from a random source at boot. Each
   partition may have its own key.
#. Write 1 to ``CONTROL`` to enable tracking.
#. Read ``STATUS``, and write ones to clear any bits that are set.

The reset values suit a 64 ms refresh window, a row-hammer threshold of 32,768,
a blacklisting threshold of 8,192 and a tRC of 46.25 ns. For other devices, at
a core clock f of 900 MHz, the settings are computed as below, with BL below
RH.

.. code-block:: text

   THRESHOLD    = BL
   EPOCH_LENGTH = f * tREFW / 2
   MIN_INTERVAL = ceil(f * (tREFW - BL * tRC) / (RH - BL))

The key is loaded once after each core reset, before tracking is first enabled.
The first enable seals it until the next core reset, and a later key write is
refused and flagged. Disabling tracking leaves the row-hammer bound open until
two epochs have passed with tracking enabled again, because activations are not
counted while tracking is disabled.

``STATUS.CREDIT_DROPPED`` and ``STATUS.DONE_UNMATCHED`` show a fault of the
scheduler. ``STATUS.HISTORY_FULL`` shows that more rows were blacklisted within
one interval than the history holds, and that whole banks were held instead.

===================
Command scheduler
===================

The scheduler drives the ``sch_`` signals of each subchannel. The top passes
them straight to the partition, so the timing at the block's pins is that of
the partition.

Activation notices
==================

The scheduler must report each activation of a row of the subchannel,
whatever command caused it, with ``sch_act_valid`` and the bank and row, at
most once every two core cycles per subchannel. The outcome of a notice in the
cycle right after another is not specified. The block holds back only the writes that it
drains, within six core cycles of the notice, and does not delay any other
command of the scheduler.

RFM requests
============

While ``sch_rfm_req[32s + b]`` is high, the scheduler must issue refresh
management to bank b of subchannel s and then pulse ``sch_rfm_done_valid[s]``
with the bank. Writes to that bank are held until the done arrives. A slow
done fills the subchannel's queue with held writes, and a full queue in one
subchannel lowers ``host_ready`` for all subchannels, so requests must be
served promptly.

Drain credits and notices
=========================

Each pulse of ``sch_drain_credit[s]`` tells the block that the scheduler has
room for one more drained line. The block counts at most 15 credits, so the
scheduler must keep the credits it has given and not yet seen used at 15 or
below. To sustain one line every two PHY cycles, it must keep enough credits
outstanding to cover its own time from a notice to the return of the credit,
one credit for every 2.25 core cycles of that time.

Each ``sch_drain_valid[s]`` announces the next line on ``drain_`` of that
subchannel, with its bank, row and column. The k-th complete line that the ECC
and DFI stage receives belongs to the k-th valid notice.

``sch_drain_flush[s]`` follows a PHY reset of the subchannel's channel, 9 to 13
``core_clk`` cycles after ``rst_phy_n[c]`` falls unless a completion waits
(``interface.rst``, section "PHY reset alone"). The scheduler must then drop
each notice of the subchannel whose line the ECC and DFI stage had not received
complete before the reset. The block announces those lines again later with new
notices, each using a new credit. The credits used by the dropped notices are
not returned, so the scheduler gives credits again as its room allows. A core
reset resets the scheduler with the block, and no flush is given.

=================
Floorplan slot
=================

The command scheduler is placed in the notch, the rectangle from (0, 201.96) to
(422.82, 480.06) um in the block's coordinates. The notch is covered by the
block's placement and routing blockages and has no cells, wires or power straps
of the block. The chip places the scheduler and its own power grid there.

The block's ``sch_`` pins lie inside the bounding box on the notch's two inner
edges, as listed below. The scheduler should place its ``sch_`` registers close
to them.

===================================  ================================================  ======  =====
Pins                                 Place                                             Count   Layer
===================================  ================================================  ======  =====
``sch_`` of subchannel s, 0 to 5     Notch south edge (y = 201.96), x from 74.25 s     102     M5
                                     to 74.25 s + 9.99
``sch_`` of subchannels 6 and 7      Notch east edge (x = 422.82), above y = 201.96    204     M6
``core_clk``, ``rst_core_n``         Notch corner (422.82, 201.96)                     2       M6
===================================  ================================================  ======  =====

=====
Power
=====

The block is fed at points on its M9 straps that stand for the chip's bumps,
on a 54 um grid from (27, 27) um over the partition row and the tower, and
none over the notch. The block's static IR-drop limit of 3% per rail is counted
from those points, with 1% in the partitions and 2% in the top, so the chip's
grid must hold the supply at the feed points. The SRAMs are taken at 1.2 mW for
each of the 16 counter table SRAMs and 4 mW for each of the 16 pool SRAMs. The
cell power comes from the workload run of the testbench.

==============
Hand-off views
==============

The block is handed over with, for each level, its GDS, LEF, Liberty, netlist,
SPEF and SDC, together with the skew schedule and its measured offsets, the
timing of each mode and the hold-buffer figures. ``make views`` writes the
views of both levels from their final databases (``make views-LEVEL`` for one
level), and ``make signoff`` writes them as well. Each level's views are placed
in ``build/flow/LEVEL/views``, as listed below for LEVEL ``wdb_subchannel``
and ``svendborg_wdb``.

=====================  =================================================
File                   Contents
=====================  =================================================
``LEVEL.gds``          Layout (the top's takes in the partition's)
``LEVEL.lef``          Abstract: outline, pins and obstructions
``LEVEL_slow.lib``     Timing model at SS, 0.63 V, 100 C
``LEVEL_typ.lib``      Timing model at TT
``LEVEL_fast.lib``     Timing model at FF
``LEVEL.v``            Netlist, without tap and fill cells
``LEVEL.spef``         Extracted parasitics, for every corner
``LEVEL.func.sdc``     Constraints of the functional mode
``LEVEL.shift.sdc``    Constraints of the scan shift mode
=====================  =================================================

The GDS, netlist and SPEF are hard links to the final stage's files, so the
folder can be copied as a whole. The kit has no layout for its SRAM models, so
the SRAM cells in the GDS are empty, and the SRAMs are timed with the kit's
typical view at every corner.

Each timing model serves both modes. All clock ports have their clocks and
``test_mode`` and ``scan_en`` are left free, so the arcs through each clock
mux come from the functional and from the scan clock. The models hold no
derates or clock uncertainty, because the next level applies its own.

The SDC files are written by the timer from the block's own constraints,
read on the final database with the clock tree built and the parasitics of
all three corners loaded. They need no other file. Times are in ps and
capacitances in fF, the units of the kit's Liberty. The clocks are
propagated, and a port delay with a ``-reference_pin`` counts from the clock
arrival at that register, which is the register nearest the mean arrival of
its clock at every corner. The top has no register on a PHY clock, so its
``drain_`` delays count from the ``phy_clk`` edge at the port. Each file loads
without a warning together with its level's netlist and SPEF, the kit's
Liberty and, for the top, the partition's models.
