.. ====================================================================
.. interface.rst
.. Svendborg-WDB ports, registers and behaviour
.. ====================================================================

#######################
Svendborg-WDB Interface
#######################

.. sectnum::

===========
Conventions
===========

Svendborg-WDB is seen at the ports of the top ``svendborg_wdb``. The ports of
the partition ``wdb_subchannel`` are specified as well, because the partition
is hardened on its own and verified where it stands in the top. The rules below
are written so that a testbench and a reference model can be built from them.

A transfer on a valid and ready pair happens at a rising edge of its clock at
which both are high. Any other valid is a one-cycle pulse that is taken at
the edge at which it is high. Bit s of a top vector belongs to subchannel s,
and a top field of w bits per subchannel holds subchannel s in bits
``[w*s + w-1 : w*s]``. Subchannels 2c and 2c+1 belong to channel c and its
``phy_clk[c]``.

Edges are rising edges of the clock named. Where a latency is given in edges,
the edge at which the partition captures an input in its port flop is edge 1.
An output given at edge n is loaded into its output register at edge n, so the
receiver samples it at edge n + 1. The top has no logic on the ``sch_``
signals, so a ``sch_`` input is captured by the partition at the same edge at
which it is sampled at the top's port. The figures ``L_E`` (2) and ``L_F`` (7)
are latencies of the top, defined in section "Latencies".

In the port tables, the reset value of an output is the value it has while the
logic behind it is in reset. "none" marks a data output that is not reset and
is meaningful only with its valid. Inputs have no reset value.

=========
Top ports
=========

The top's ports are listed below. A width written as 8 x w is w bits for each
subchannel.

========================  ========  ===  ================  =====  ==========================================================
Port                      Width     Dir  Clock             Reset  Meaning
========================  ========  ===  ================  =====  ==========================================================
``core_clk``              1         in                            Core clock, 900 MHz
``phy_clk``               4         in                            PHY clock of channel c, 800 MHz
``ring_clk``              1         in                            Register ring clock, 200 MHz
``scan_clk``              1         in                            Scan shift clock, 100 MHz
``rst_core_n``            1         in   asynchronous             Core reset, active low
``rst_phy_n``             4         in   asynchronous             Reset of the PHY side of channel c, active low
``rst_ring_n``            1         in   asynchronous             Ring reset, active low
``test_mode``             1         in   static                   1 selects ``scan_clk`` at all domain roots and holds all
                                                                  resets inactive
``scan_en``               1         in   ``scan_clk``             Shift enable, and the test enable of all clock gates
``scan_in``               104       in   ``scan_clk``             Bits 0 to 7 are the top's chains, bit 8 + 12s + k is chain k
                                                                  of partition s
``scan_out``              104       out  ``scan_clk``      0      Chain outputs, numbered as ``scan_in``, tied low in the RTL
``host_valid``            1         in   ``core_clk``             A write is offered
``host_ready``            1         out  ``core_clk``      0      The offered write is taken at this edge
``host_addr``             46        in   ``core_clk``             Byte address of the line, bits 5:0 ignored
``host_data``             512       in   ``core_clk``             Line data, bits 255:0 become beat 0 on ``drain_``
``fwd_req_valid``         1         in   ``core_clk``             A forward request is offered
``fwd_req_ready``         1         out  ``core_clk``      0      The offered request is taken at this edge
``fwd_req_addr``          46        in   ``core_clk``             Byte address of the line looked up, bits 5:0 ignored
``fwd_rsp_valid``         1         out  ``core_clk``      0      One pulse for each accepted request, in request order
``fwd_rsp_hit``           1         out  ``core_clk``      0      1 when the line was found, with ``fwd_rsp_valid``
``fwd_rsp_data``          512       out  ``core_clk``      none   Data of the newest write to the line, 0 on a miss
``sch_act_valid``         8         in   ``core_clk``             Activation notice
``sch_act_bank``          8 x 5     in   ``core_clk``             Bank of the activated row
``sch_act_row``           8 x 18    in   ``core_clk``             Activated row
``sch_rfm_req``           8 x 32    out  ``core_clk``      0      Bit 32s + b is high while bank b of subchannel s has a
                                                                  pending RFM request
``sch_rfm_done_valid``    8         in   ``core_clk``             RFM done for one bank
``sch_rfm_done_bank``     8 x 5     in   ``core_clk``             Bank of the done
``sch_drain_credit``      8         in   ``core_clk``             One more drain credit
``sch_drain_valid``       8         out  ``core_clk``      0      Drain notice for the next line to leave on ``drain_``
``sch_drain_bank``        8 x 5     out  ``core_clk``      none   Bank of the announced line
``sch_drain_row``         8 x 18    out  ``core_clk``      none   Row of the announced line
``sch_drain_column``      8 x 14    out  ``core_clk``      none   Column of the announced line
``sch_drain_flush``       8         out  ``core_clk``      0      After a PHY reset, voids the notices whose lines were not
                                                                  completely sent
``drain_valid``           8         out  ``phy_clk[s/2]``  0      Beat valid, two consecutive cycles for each line
``drain_data``            8 x 256   out  ``phy_clk[s/2]``  none   Beat data, low half of the line first
``ring_in_valid``         1         in   ``ring_clk``             Frame byte valid
``ring_in_data``          8         in   ``ring_clk``             Frame byte
``ring_out_valid``        1         out  ``ring_clk``      0      Frame byte valid
``ring_out_data``         8         out  ``ring_clk``      none   Frame byte
========================  ========  ===  ================  =====  ==========================================================

=============
Address split
=============

The 46-bit host address is split as below. The partition's line address is
``host_addr[45:9]`` (37 bits), and the write queue compares all 37 bits, so
forwarding is exact whatever the split. Two addresses are the same line when
bits 45:6 are equal.

=======  ================  ============================================
Bits     Field             Partition line address bits
=======  ================  ============================================
5:0      Byte in line      Not used
8:6      Subchannel        Not used (selects the partition)
15:9     Column, low 7     6:0
20:16    Bank (32 banks)   11:7
38:21    Row               29:12
45:39    Column, high 7    36:30
=======  ================  ============================================

The drain notice carries ``sch_drain_bank`` = bank, ``sch_drain_row`` = row
and ``sch_drain_column`` = ``{host_addr[45:39], host_addr[15:9]}`` of the
drained write.

===========
Host ingest
===========

``host_ready`` is a register output and does not depend on ``host_valid`` in
the same cycle. The host may withdraw an offer that has not been taken. A
write that is taken is never refused, delayed or lost later, except by a core
reset. A write taken at edge A has its low half written into SRAM A of its
subchannel's pool pair at A + 1 and its high half into SRAM B at A + 2, and
its partition captures the enqueue at A + 2 (``L_E``), the same for all
subchannels.

The top keeps, for each subchannel, a count of queue credits and a count of
free pool lines. A credit counts from the second edge after the partition
loads it into ``enq_credit``, and a freed line from the third edge after the
partition loads it into ``line_free_``, later while a forward read of the line
waits. A write taken at edge A uses one of each from A + 1. At each edge
``host_ready`` is loaded with 1 when both counts of every subchannel are at
least 1 + h + w, where h is 1 when ``host_ready`` was high before the edge and
w is 1 for the subchannel of a write taken at the previous edge. The port
cannot know the subchannel of the next write, so one subchannel that is short
of either lowers ``host_ready`` for all of them. With room on all subchannels,
``host_ready`` stays high and one write is taken every core cycle.

``host_ready`` is low while the top's core logic is in reset, from the earlier
synchronizer stage, and until the partitions have returned credits after
reset. With the reset pin released between edges 0 and 1 (section "Resets"),
each partition returns its first two credits at edge 4, the top counts them at
edge 6 and ``host_ready`` rises at edge 7, so the first write can be taken at
edge 8.

Two writes to the same line are kept in the order taken. The later one
replaces the earlier one in the queue when the earlier one has not yet been
picked (section "Requests that meet").

==============
Forward return
==============

A forward request is taken at an edge at which ``fwd_req_valid`` and
``fwd_req_ready`` are both high. Each request taken gets one response,
a one-cycle pulse of ``fwd_rsp_valid``, and responses come in request order.
They are never back-pressured.

A request sees all host writes taken at earlier edges. It does not see a
write taken at the same edge or later. The response is a hit when the newest
such write to the line has not yet been completely sent on ``drain_``, and
``fwd_rsp_data`` is then its data. On a miss ``fwd_rsp_hit`` is 0 and
``fwd_rsp_data`` is 0. After a line has left on ``drain_``, the DRAM
scheduler owns the order of later reads.

A request taken at edge B is captured by the partitions at B + 2, answered by
them at B + 3 and its answer is captured by the top at B + 4. Its pool read
issues at an edge I, at which a hit reads SRAM A of its subchannel's pair (SRAM
B follows at I + 1). I is the first edge that is no earlier than B + 5, later
than the issue edge of the request before it and, for a hit, not one at which a
host write to the hit's subchannel taken at I - 1 uses the pair, because the
ingest write goes first. A miss reads no SRAM and waits only for the requests
before it. ``fwd_rsp_valid``, ``fwd_rsp_hit`` and ``fwd_rsp_data`` are
registered at I + 2, so a response comes at B + 7 (``L_F``) at the earliest,
and the requester samples it at B + 8. Responses stay in request order.

The latency is therefore variable only through ingest writes to the
subchannel of a waiting hit. A host stream that writes one subchannel at every
edge, as rewrites of its queued lines can, holds that subchannel's hits for as
long as it lasts, and every later response waits behind them (finding F12 of
``design_review.rst``).

``fwd_req_ready`` is a register output. At each edge it is loaded with 1 when
the requests taken before that edge whose pool read issues at that edge or
later, plus one when ``fwd_req_ready`` was high before the edge, number fewer
than 8. At most 8 requests therefore wait between the port and the pool read.
With no host writes to the subchannels of waiting hits, ``fwd_req_ready`` stays
high and one request is taken every core cycle. ``fwd_req_ready`` is low while
the top's core logic is in reset, from the earlier synchronizer stage, and
rises at the edge after the first edge of the logic out of reset (edge 5 of
section "Resets"). A line that leaves ``drain_`` close to a request is covered
by case 6 of section "Requests that meet".

===================
Scheduler sideband
===================

Activation notices
==================

The scheduler reports each activation of a row of subchannel s with a pulse
of ``sch_act_valid[s]`` and its bank and row. It sends at most one notice per
subchannel every two core cycles. A notice in the cycle right after another
breaks this rule, and its outcome is not specified. A notice is tracked when
``CONTROL`` bit 0, as held after the edge that captures the notice, is 1, and
it is ignored otherwise. Section "Tracker" gives the decision that a tracked notice leads to.

When a tracked notice captured at edge 1 blacklists its row, ``sch_rfm_req``
for its bank rises at edge 4, the pick uses the new holds from edge 5, and no
``sch_drain_valid`` for that bank is asserted at edge 6 or later until all
holds of the bank have ended.

RFM requests and dones
======================

``sch_rfm_req[32s + b]`` is high while bank b of subchannel s has a pending
request. The scheduler must refresh the bank and then pulse
``sch_rfm_done_valid[s]`` with the bank. A done captured at edge 1 clears the
request at edge 2, where ``sch_rfm_req`` falls, and a pick at edge 3 or later
may take the bank again when it has no other hold. One done clears the request
however many blacklistings it collected. A done for a bank that is not pending
is ignored and sets ``STATUS.DONE_UNMATCHED``. A done is unmatched when its bank
is not pending before the edge at which the done takes effect.

Drain credits and notices
=========================

Each pulse of ``sch_drain_credit[s]`` adds one credit. A credit captured at
edge 1 is counted at edge 2 and can be used by a pick at edge 3. The count
holds at most 15. A credit that would raise it above 15, after the pick of the
same edge, is dropped and sets ``STATUS.CREDIT_DROPPED``. Credits reset to 0
with the core reset.

Each pick uses one credit and is announced by a pulse of ``sch_drain_valid[s]``
with the bank, row and column of the line, one edge after the pick. No notice is
given without a credit. The lines leave on ``drain_`` in the order of their
notices, and each notice stays valid until its line has been sent, unless a
flush voids it.

``sch_drain_flush[s]`` is pulsed once after a PHY reset of the subchannel's
channel (section "Resets"). A PHY reset that begins before the clear of an
earlier one has ended, or during the clear after a core reset, may or may not
give a flush of its own, and such a flush voids no notice. Each notice given before the pulse whose line had
not been completely sent on ``drain_`` is void. Those lines are picked and
announced again later, each with a new credit. The credits used by the void
notices are not returned.

============
Drain output
============

A line leaves on ``drain_`` as two beats on two consecutive ``phy_clk`` cycles,
with ``drain_valid`` high for exactly those cycles. Beat 0 carries
``host_data[255:0]`` of the drained write and beat 1 ``host_data[511:256]``.
The drained data are those of the newest write to the line that reached the
queue before the pick, so rewrites of a queued line leave as one line. A line
starts only when both of its beats are in the FIFO, so a line is never cut
except by a PHY reset, and a line cut by a PHY reset counts as not sent.

The k-th complete line on ``drain_`` belongs to the k-th valid notice of the
subchannel. Lines can follow each other back to back, one line every two PHY
cycles. A drain read of the pool takes a cycle of the subchannel's pool pair
with no ingest write or forward read (section "Pick and pool read"). With a
backlog of ready entries and credits in hand, a subchannel drains one line
every two PHY cycles while host writes take its pool pair's cycles at the host
port's full rate, about 11% of them, spread at random. A single pair cycle lost
to a write costs the pool bus nothing, because the read before it could come
early and its beat waits at the top. Forward reads come in runs, because a hit
that waits behind an ingest write holds the hits after it. With forward reads
on a further 7% of the pair's cycles the drain is slower, 2.006 to 2.014 PHY
cycles a line in the testbench's drain_rate run (three seeds), and with about
19% of the cycles taken in all it is 2.022 to 2.061. The time from a
notice to its line is not fixed. With no wait on the pool pair and no beat of
the line before it still to be sent, the partition captures the two beats of a
line picked at edge P at P + 5 and P + 6.

=======
Tracker
=======

Permutation
===========

The bank and row of a tracked notice pass through a four-round Feistel network
over 24 bits. The input is ``x = {1'b0, bank[4:0], row[17:0]}``, with the
halves ``L = x[23:12]`` and ``R = x[11:0]``. Round i, for i = 0 to 3, uses the
subkey ``k_i = KEY[16i+11 : 16i]`` and computes the following:

.. code-block:: text

   t     = R ^ k_i
   F     = rotl12(t, 1) ^ (rotl12(t, 3) & rotl12(t, 7)) ^ rotl12(t, 5)
   L, R  = R, L ^ F

``rotl12`` is a left rotation within 12 bits. The result is ``y = {L, R}``.
Table A is indexed by ``y[8:0]`` and table B by ``y[17:9]``. The worked vectors
below can be used to check a model.

=============  ===========  ======================  ==========  ========  ========
Bank           Row          KEY                     y           Index A   Index B
=============  ===========  ======================  ==========  ========  ========
0              0x00000      0x0000000000000000      0x000000    0         0
3              0x12345      0x0123456789ABCDEF      0x04B077    119       88
31             0x3FFFF      0xFFFFFFFFFFFFFFFF      0x57DAAA    170       493
9              0x003E8      0x5357444200010000      0xA78E7F    127       455
=============  ===========  ======================  ==========  ========  ========

Tables and epochs
=================

Each table is one 256 x 64 SRAM. An index selects word ``index[8:1]`` and
entry ``index[0]``, with entry 0 in bits 31:0 and entry 1 in bits 63:32. Each
entry holds count slot 0 in its low 16 bits and slot 1 in its high 16 bits.
The SRAMs are not cleared by reset.

An epoch counter counts core cycles, and its epoch parity p starts at 0 when
the core logic leaves reset. At each edge the counter advances by one, and
when it would reach ``EPOCH_LENGTH`` it returns to 0 and p flips. That edge is
an epoch boundary, so the first boundary after reset is the ``EPOCH_LENGTH``-th
edge of the logic out of reset. A new ``EPOCH_LENGTH`` L written at edge W
applies to the running epoch. When that epoch began with the boundary at edge
E, its boundary falls at E + L or at W + 2, whichever is later, unless the old
length has already placed it at W + 1. The counter runs whether tracking is
enabled or not. At the start of an epoch with parity p, count slot p is
cleared, and the active count is slot ~p, the one cleared longer ago.

Each word of each table has a 2-bit age in flops, which counts boundaries
since the word was last written, saturates at 2 and resets to 2. A read applies
the clears that the age implies, with the parity held after edge 3.

=====  ==============================================================
Age    Values read
=====  ==============================================================
0      Both slots as stored
1      Slot p reads 0, slot ~p as stored
2      Both slots read 0
=====  ==============================================================

A tracked notice increments both slots of its entry in both tables, saturating
at 65,535. The write-back at edge 4 writes the whole word, with the other entry
of the word carrying its cleared values, and sets the word's age to 0. It sets
the age to 1 instead when p flips at edge 4, because the written values belong
to the old epoch. At each boundary the ages of all other words increase by
one, up to 2. Both tables follow the same rules.

Blacklisting
============

A tracked notice of bank b and row r is blacklisted when the active slot of
its entry, after the increment, is at least ``THRESHOLD``, as held after the
notice's edge 2, in both tables. A blacklisting has the effects below. The RFM
request is set at edge 4. The history and the overflow counter act at edge 5
with ``MIN_INTERVAL`` as held after edge 4, and each interval ends as if it had
been loaded at edge 4. ``STATUS.HISTORY_FULL`` is set at edge 5.

* The RFM request of bank b is set if it is not already pending.
* If (b, r) has a live history entry, its remaining interval restarts at
  ``MIN_INTERVAL``.
* Otherwise, if a history entry is free, an entry is made with
  ``MIN_INTERVAL`` remaining, and each queue entry with this bank and row, QUEUED
  or IN FLIGHT, gets its row hold flag set.
* Otherwise the history is full. The overflow counter of bank b is loaded with
  ``MIN_INTERVAL``, or reloaded if it runs, and ``STATUS.HISTORY_FULL`` is set.

A history entry's remaining interval decreases by one at each edge. At the
edge at which it reaches 0 the entry expires, and each queue entry with its
bank and row has its row hold flag cleared. There is at most one entry for each
bank and row. An entry that expires at a notice's edge 4 is still live for
that notice's blacklisting of its own row, which restarts it, and it is not free
for a new row of that notice. It is free for a blacklisting whose edge 4 comes
after the expiry. An overflow counter also decreases by one at each edge until
it reaches 0.

At most one history entry expires at an edge. Entries made with one
``MIN_INTERVAL`` never reach 0 at the same edge, but after ``MIN_INTERVAL`` is
lowered while entries are live, several can reach 0 together. They then expire
one per edge, so a row hold can end up to 15 edges later than given here. A
hold never ends early.

Bank b is held while its RFM request is pending or its overflow counter is not
zero. A queue entry is ready when it is QUEUED, its row hold flag is clear and
its bank is not held. A write enqueued at an edge gets the row hold flag when
its bank and row match a live history entry as the history is after that edge.

With a blacklisting at edge 4, writes to the row are not picked before edge
``MIN_INTERVAL`` + 5, and with an overflow no write to the bank is picked
before that edge. The bank is in any case held until the done of its RFM
request.

Tracking and reset
==================

While tracking is disabled, notices are ignored, and the history, overflow
counters and RFM requests that exist run on and end as usual. Dones are handled
in either state. A core reset clears the history, the overflow counters, the
RFM requests and the credits, sets all ages to 2 and disables tracking.

=============
Register ring
=============

Frame
=====

Software reaches the registers over a ring of byte-wide links on ``ring_clk``.
A frame has 10 bytes, each marked by ``ring_in_valid``, and idle cycles may
separate them. One frame is on the ring at a time, and the master sends the
next frame only after it has received the last one on ``ring_out_``. The frame
layout is below.

=====  ======  ================================================================
Byte   Bits    Content
=====  ======  ================================================================
0      3:0     Register number
0      7:4     Hop count
1      0       Write
1      1       Read
1      5:2     0, passed on unchanged
1      6       Refused, set by the node that executes the frame
1      7       Done, set by the node that executes the frame
2-9            Value, least significant byte first (byte 2 holds bits 7:0)
=====  ======  ================================================================

Nodes
=====

The nodes are in the ring order below, and a frame is addressed by its hop
count.

===============  =====
Node             Hop
===============  =====
Top (root)       0
Partition 7      1
Partition 6      2
Partition 5      3
Partition 4      4
Partition 3      5
Partition 2      6
Partition 1      7
Partition 0      8
===============  =====

A node receives the whole frame and then sends it on, with its 10 bytes on
consecutive cycles. A frame with hop count 0 is executed by the node. Its
register access crosses into ``core_clk`` as one transfer and is applied to,
or read from, the live register, and the node then sets done (and refused when
the access was refused) and sets the hop count to 15. A frame with hop count 1
to 14 is passed on with the hop count reduced by one, and a frame with hop
count 15 is passed on unchanged. A frame addressed past partition 0 returns
without the done flag. Frames carry no start marker, so a node finds the first
byte of a frame only by counting bytes from its ring reset. Bytes that arrive
while a node holds or sends a frame are dropped.

A node that passes a frame on loads its first byte into ``ring_out_`` at the
edge that takes the last byte, and the other nine follow on the next nine
edges. Each partition samples ``ring_in_`` in a port flop, one ring cycle
before its node. A node that executes a frame raises its request to the core
side one ring edge after it takes the last byte, and loads the first byte of
the returned frame at the fourth ring edge after the last byte (the fifth when
the acknowledge reaches the ring side one edge late).

For a frame whose 10 bytes the master sends without idle cycles, with the
first byte sampled by the root at ring edge S, the last byte of the returned
frame is loaded into the top's ``ring_out_`` at S + 110 when a node executes
the frame, and the master samples it at S + 111 (S + 112 with a late
acknowledge). When no node executes the frame, its last byte is loaded at
S + 106 and sampled at S + 107. Each idle cycle between the bytes sent adds
one.

A write places the value in the register. A read returns the register's value
in the value bytes, in place of the bytes that were sent. A frame with both or
neither of the write and read flags, a register number that the node does not
have, a write to a read-only register or a write that the register refuses is
refused, and nothing changes. Value bits above a register's width are ignored
on a write and read as 0. A refused frame returns its value bytes as they were
sent.

Partition registers
===================

Each partition has the registers below. The live values are ``core_clk``
registers reset by ``rst_core_n``.

====  ================  =====  ==========  ======  ===================================================
Reg   Name              Width  Reset       Access  Meaning
====  ================  =====  ==========  ======  ===================================================
0     ``CONTROL``       1      0           RW      Bit 0 enables tracking
1     ``KEY``           64     0           W       Permutation key. Taken only before tracking is
                                                   first enabled after a core reset. Reads return 0.
2     ``THRESHOLD``     16     8,192       RW      Blacklisting threshold in activations
3     ``EPOCH_LENGTH``  32     28,800,000  RW      Epoch in core cycles. A write of 0 is refused.
4     ``MIN_INTERVAL``  16     2,330       RW      Minimum interval in core cycles. A write of 0 is
                                                   refused.
5     ``STATUS``        4      0           R, W1C  Sticky event bits. A write clears the bits written
                                                   as 1.
====  ================  =====  ==========  ======  ===================================================

The key is sealed by the first ``CONTROL`` write that sets bit 0 after a core
reset, and stays sealed until the next core reset, also while tracking is
disabled again. A ``KEY`` write to a sealed key is refused, the key stays
unchanged and ``STATUS.KEY_REFUSED`` is set. An accepted key enters the permutation in
one transfer. The ``STATUS`` bits are below. An event that sets a bit at the
edge at which a write clears it leaves the bit set.

=====  ====================  =========================================================
Bit    Name                  Set when
=====  ====================  =========================================================
0      ``KEY_REFUSED``       A ``KEY`` write was refused because the key was sealed
1      ``CREDIT_DROPPED``    A drain credit was dropped because the count was 15
2      ``DONE_UNMATCHED``    A done arrived for a bank that was not pending
3      ``HISTORY_FULL``      A blacklisted row found the history full
=====  ====================  =========================================================

Top registers
=============

The root node has the two read-only registers below.

====  ==============  =====  ======================  ======  =================================================
Reg   Name            Width  Value                   Access  Meaning
====  ==============  =====  ======================  ======  =================================================
0     ``IDENT``       64     0x5357_4442_0001_0000   R       Block identifier
1     ``FREE_LINES``  56     0x40 in each field      R       Bits 7s+6:7s hold the number of pool lines of
                                                             subchannel s that can be allocated (0 to 64)
====  ==============  =====  ======================  ======  =================================================

A pool line can be allocated when the partition has freed it and no forward
read of it is pending. ``FREE_LINES`` is read at the edge at which the read
transfer lands in ``core_clk``.

===============
Partition ports
===============

The partition's ports are listed below. The ``sch_``, ``drain_`` and ring ports
are those of one subchannel of the top and behave as in the sections above.

========================  ======  ===  ================  =====  ==========================================================
Port                      Width   Dir  Clock             Reset  Meaning
========================  ======  ===  ================  =====  ==========================================================
``core_clk``              1       in                            Core clock
``phy_clk``               1       in                            PHY clock of the partition's channel
``ring_clk``              1       in                            Ring clock
``scan_clk``              1       in                            Scan shift clock
``rst_core_n``            1       in   asynchronous             Core reset, straight from the top's pin
``rst_phy_n``             1       in   asynchronous             PHY reset of the channel, straight from the top's pin
``rst_ring_n``            1       in   asynchronous             Ring reset, straight from the top's pin
``test_mode``             1       in   static                   As at the top
``scan_en``               1       in   ``scan_clk``             As at the top
``scan_in``               12      in   ``scan_clk``             Chain inputs, unused in the RTL
``scan_out``              12      out  ``scan_clk``      0      Chain outputs, tied low in the RTL
``sch_act_valid``         1       in   ``core_clk``             Activation notice
``sch_act_bank``          5       in   ``core_clk``             Bank of the activated row
``sch_act_row``           18      in   ``core_clk``             Activated row
``sch_rfm_req``           32      out  ``core_clk``      0      Pending RFM request of each bank
``sch_rfm_done_valid``    1       in   ``core_clk``             RFM done
``sch_rfm_done_bank``     5       in   ``core_clk``             Bank of the done
``sch_drain_credit``      1       in   ``core_clk``             One more drain credit
``sch_drain_valid``       1       out  ``core_clk``      0      Drain notice
``sch_drain_bank``        5       out  ``core_clk``      none   Bank of the announced line
``sch_drain_row``         18      out  ``core_clk``      none   Row of the announced line
``sch_drain_column``      14      out  ``core_clk``      none   Column of the announced line
``sch_drain_flush``       1       out  ``core_clk``      0      Voids the notices whose lines were not sent
``drain_valid``           1       out  ``phy_clk``       0      Beat valid
``drain_data``            256     out  ``phy_clk``       none   Beat data
``ring_in_valid``         1       in   ``ring_clk``             Frame byte valid from the previous node
``ring_in_data``          8       in   ``ring_clk``             Frame byte from the previous node
``ring_out_valid``        1       out  ``ring_clk``      0      Frame byte valid to the next node
``ring_out_data``         8       out  ``ring_clk``      none   Frame byte to the next node
``enq_valid``             1       in   ``core_clk``             Enqueue of one write
``enq_addr``              37      in   ``core_clk``             Line address, ``host_addr[45:9]``
``enq_pool_line``         6       in   ``core_clk``             Pool line that holds the write
``enq_credit``            2       out  ``core_clk``      0      Number of queue slots returned at this edge (0 to 2)
``lookup_valid``          1       in   ``core_clk``             Forward lookup
``lookup_addr``           37      in   ``core_clk``             Line address looked up
``lookup_hit``            1       out  ``core_clk``      0      The line is present, one cycle
``lookup_pool_line``      6       out  ``core_clk``      none   Pool line of the present write, with ``lookup_hit``
``pool_read_valid``       1       out  ``core_clk``      0      Request to read one pool line for the drain
``pool_read_line``        6       out  ``core_clk``      none   Pool line to read
``pool_beat_valid``       1       in   ``core_clk``             Beat of a requested line
``pool_beat_last``        1       in   ``core_clk``             Marks beat 1, the high half
``pool_beat_data``        256     in   ``core_clk``             Beat data
``line_free_valid``       1       out  ``core_clk``      0      A pool line is no longer used by the queue
``line_free_line``        6       out  ``core_clk``      none   The freed pool line
========================  ======  ===  ================  =====  ==========================================================

Enqueue
=======

The top sends an enqueue only with a credit in hand, and with a pool line that
no live write of the subchannel uses. At edge 2 the queue is updated as below.

* When a QUEUED entry has the same line address, it is replaced. It takes the
  new pool line and keeps its slot, age, row hold flag and bank. The old pool
  line is reported on ``line_free_`` at edge 2, and the unused slot is returned
  at once, counted in ``enq_credit`` at edge 2.
* Otherwise the write takes any free slot and becomes the youngest entry. Its
  row hold flag is set when its bank and row match a live history entry, as the
  history is after edge 2.
* An entry of the same line that is IN FLIGHT, or picked at edge 2, is not
  replaced. The write takes a new slot and the older entry is marked
  SUPERSEDED.

A new entry can be picked from edge 3, so its ``sch_drain_valid`` and
``pool_read_valid`` come at edge 4 at the earliest.

After the partition leaves core reset it returns all ``WQ_DEPTH`` credits, two
at each edge from its first edge out of reset (edge 4 of section "Resets"), so
the last of 32 is returned at edge 19. An edge with a completion, or with an
enqueue that matches a QUEUED entry, returns fewer of them, and ``enq_credit``
never exceeds 2. The top's credit counters reset to 0.

Lookup
======

A lookup captured at edge 1 is compared at edge 2 against the queue as it was
before the enqueue captured at the same edge 1. ``lookup_hit`` and
``lookup_pool_line`` are register outputs at edge 2, for one cycle. A hit is an
entry with the same line address that is QUEUED, or IN FLIGHT and not
SUPERSEDED, and there is at most one. ``lookup_hit`` is 0 in all other cycles,
and while the partition is in core reset a lookup is answered with 0.

Pick and pool read
==================

A pick happens at an edge when some entry is ready, the credit count is not
zero, the PHY FIFO has two places that are neither filled nor reserved, the
PHY side is out of reset, no FIFO clear is in progress and fewer than 12 pool
reads are outstanding. For a pick at edge E, a read is outstanding when it was
picked before E and the partition had not captured its beat with
``pool_beat_last`` by edge E - 2, also when its beats are discarded after a PHY
clear. The picked entry is the oldest ready entry. At the pick edge P the entry becomes IN FLIGHT and one
credit and two FIFO places are taken. At edge P + 1 ``pool_read_valid``,
``pool_read_line`` and ``sch_drain_valid`` with the bank, row and column are
pulsed for one cycle. A pick can happen at each edge, and at most 12 entries
are IN FLIGHT.

The top answers each ``pool_read_`` request with two beats on consecutive
cycles, in request order, beat 0 (the low half) first and ``pool_beat_last``
on beat 1. It captures the request at P + 2, reads SRAM A at P + 3 at the
earliest and loads the beats into its launch registers at P + 4 and P + 5, so
the partition captures them at P + 5 and P + 6 at the earliest. Beat 0 of a
line is loaded at the later of the edge after its SRAM A read and the edge
after beat 1 of the line before it. The read waits
for each cycle in which the pair has an ingest write or a forward read. The
top launches a line's two beats on consecutive cycles and can hold one beat of
a later line, so a drain read can come in the cycle right after the previous
one. It is not made in the cycle right after a drain read of the subchannel
when there was also one in the cycle before that, or when the top holds a
beat. The partition
writes the beats into the PHY FIFO one edge after it captures them.

Completion and line free
========================

When the PHY side has sent both beats of a line, which the core side sees
through the read pointer, the IN FLIGHT entry picked earliest completes. The
completion comes at the third ``core_clk`` edge after the ``phy_clk`` edge that
loads the second beat into ``drain_``, one edge later when the synchronizer
resolves late, and one completion is made per edge. Completion follows pick
order and not age order, because a held older entry can be picked after a
younger one. A lookup compared at the completion edge or earlier still hits
the entry.

A completion frees its slot at once, counted in ``enq_credit`` at the
completion edge. Its pool line is loaded into ``line_free_`` at the same edge
when no enqueue matches a QUEUED entry at that edge and no earlier completed
line waits. Otherwise the line waits in a one-entry register and goes out at
the first later edge without such a match, so ``line_free_`` carries
replacements first and completed lines in completion order, one line per
cycle. A completion itself waits, and its entry stays IN FLIGHT, only while
that register is full and an enqueue matches a QUEUED entry. A host stream
that rewrites queued lines of the subchannel at every edge can therefore hold
completions, and then the drain of the subchannel, for as long as it lasts
(finding F13 of ``design_review.rst``).

The path from a replacement or a completion to ``line_free_`` is no shorter
than the path from a lookup to ``lookup_hit``. A hit taken before the free
therefore reaches the top no later than the free, and the top records the hit
first.

=======
Resets
=======

Timing
======

Each level synchronizes each reset pin in each of its domains. Both edges of
the pin are synchronized. The figures below are edges of the domain's clock,
counted from the pin's change, which falls between edge 0 and edge 1, with no
metastability. In silicon each figure can be one edge later, and the two levels
can differ by one edge.

=======================================================  ======================================
Event                                                    Edge
=======================================================  ======================================
Ready outputs low after the pin falls                    After edge 3, no transfer from edge 4
Logic takes its reset values                             4, and each edge until it leaves reset
Inputs ignored after the pin falls                       Sampled at edge 4 or later
Logic out of reset after the pin rises                   4 is the first normal edge
Inputs taken after the pin rises                         Sampled at edge 4 or later
``fwd_req_ready`` rises after the core reset pin rises   5, first transfer at edge 6
``host_ready`` rises after the core reset pin rises      7, first transfer at edge 8
=======================================================  ======================================

A reset pin must be held low for at least 4 cycles of its clock with the clock
running. Inputs sampled before edge 4 after the pin falls are handled, but all
that they change is reset at edge 4. No port accepts a transfer while the
logic behind it is in reset. ``host_ready`` and ``fwd_req_ready`` are low,
notices, credits and dones are ignored, pool beats that arrive for a PHY side
in reset are discarded, and ring bytes that arrive at a node in reset are
dropped.

Core reset alone
================

Everything on ``core_clk`` at both levels returns to reset. The queues are
empty, all pool lines are free, the credits are 0 (the partitions then return
theirs), the history, overflow counters and RFM requests are cleared, all
table ages are 2 and the settings take their reset values, so tracking is
disabled. Accepted writes that are still in the block are lost, because the
controller core that sent them is reset with it.

The PHY side finishes a line whose first beat it has sent and then takes part
in the FIFO clear. Beats of lines that have not started are discarded, and
``drain_`` never carries half a line. The core side keeps its write pointer and
beats unchanged until the PHY side has acknowledged the clear, so no stale beat
is sent. ``sch_drain_flush`` is not pulsed. No pick is made until the clear has
ended, after the PHY side's acknowledge has risen and fallen again. With the
PHY side running, picks are possible from ``core_clk`` edge 11 to 15 after the
pin rises, and later when the PHY side is in reset too. The first write taken
after the reset can therefore be picked up to three edges later than its edge 3.

A ring frame for a node whose core side is in reset is dropped when its last
byte arrives while the ring side sees the reset, or while it waits to raise its
request. A request that is already raised is always answered, with an abort
when the core side is in reset at the edge at which its transfer lands, and the
frame is then dropped. Frames for
other nodes pass, and the ring side keeps its acknowledge through a core
reset.

After the reset, ``host_ready`` and ``fwd_req_ready`` rise as given in the
table above and in section "Host ingest". The first write taken is handled
normally, and a forward request taken at the first possible edge is answered
with a miss.

PHY reset alone
===============

A reset of ``rst_phy_n[c]`` acts on partitions 2c and 2c+1. Their
``drain_valid`` is low from edge 4 of ``phy_clk[c]`` after the pin falls until
the PHY side leaves reset, and a line in progress is cut. A line whose second
beat was sent before the cut is complete and is never sent again. The PHY side
holds its read pointer until the core side has taken its final value.

The core side sees the reset at the second ``core_clk`` edge after the PHY
side enters it, makes no pick from the next edge, and waits three more edges
while the last read pointer settles. The lines sent in full before the reset
complete first. At the next edge with no such line left, every other IN
FLIGHT entry returns to QUEUED with its age and row hold flag, and
``sch_drain_flush`` is loaded for one cycle, after the last
``sch_drain_valid`` that it voids. A SUPERSEDED entry is not returned but
completed afterwards, with its slot and pool line freed, and so is an entry
that an enqueue supersedes at the flush edge. The entries that were IN
FLIGHT at the flush are then taken in pick order, one at each edge from the
edge after the flush. A returned entry is passed over and a SUPERSEDED one is
completed, so the k-th of them is taken at the k-th edge after the flush, one
edge later for each edge in which a completion waits for ``line_free_``. The
FIFO is then
cleared in both domains. Beats that arrive outside normal running are dropped,
and beats of lines requested before the clear are discarded, counted by
``pool_beat_last``.

Counted as in section "Timing", the PHY side enters reset at ``phy_clk`` edge
4, and ``sch_drain_flush`` is loaded at the sixth ``core_clk`` edge after that
PHY edge. This is ``core_clk`` edge 9 to 11 after the pin falls, and up to 13
when both synchronizers resolve late. It comes one edge later for each edge in
which a completion of a line sent in full still waits for ``line_free_``
(section "Completion and line free").

No pick is made while the clear is in progress or the PHY side is in reset.
After that, the returned entries are picked and announced again in age order
with the rest. Pool reads made before the clear still count against the limit
of 12 outstanding reads (section "Pick and pool read") until their beats have
arrived. The first pick after the reset can come from the later of
``core_clk`` edge 13 to 16 after the pin rises and edge 13 to 15 after the
flush plus one edge for each notice that the flush voids and one for each
edge in which a completion waits for ``line_free_``. It comes later still
while 12 pool reads are outstanding. After a PHY reset that begins before the
clear of an earlier one has ended, the first pick can come up to two edges
later than this. The credits, the tracker, the host port and forwarding are not
affected. A returned line is present for forward requests throughout.

The core side is not reset, so enqueues, lookups, notices and credits in the
first cycle after the PHY reset ends are handled as usual. The first line on
``drain_`` after the reset belongs to the first notice after the flush, and it
leaves once the PHY side is out of reset and the clear has ended.

Ring reset alone
================

All ring nodes return to idle, ``ring_out_valid`` is low, and bytes that
arrive during the reset are dropped. A frame on the ring is dropped wherever it
is, so a write in it may or may not have taken effect. The live settings, the
key and the tracker are unchanged, and core traffic goes on. A frame whose
first byte is sampled at edge 4 of ``ring_clk`` after the pin rises, or later,
is handled normally. Frames carry no start marker, so the ring master must be
reset with the ring and must send no byte of a frame begun before the reset.

Resets together
===============

Resets may overlap and may end in any order. The FIFO clear ends when both of
its sides are out of reset, and each side of the ring and core handshake
resets on either of its resets.

===================
Requests that meet
===================

The outcome is fixed, or the order is stated to be free, wherever requests can
meet on one address or resource, as listed below.

+------+------------------------------------+--------------------------------------------------------------+
| Case | Requests                           | Outcome                                                      |
+======+====================================+==============================================================+
| 1    | A host write and a forward request | The lookup is ordered first and does not see that write. The |
|      | to the same line are accepted at   | response carries the write to the line accepted before that  |
|      | the same edge.                     | edge, or a miss. In the partition the lookup and the enqueue |
|      |                                    | are captured at the same edge 1, and the lookup is compared  |
|      |                                    | at edge 2 against the queue as it was before that enqueue.   |
+------+------------------------------------+--------------------------------------------------------------+
| 2    | A write reaches a line whose       | The pick wins. The older entry is drained with its own data  |
|      | QUEUED entry is picked at the same | and notice, and is marked SUPERSEDED, so it no longer hits.  |
|      | edge, or whose entry is already IN | The new write takes a new slot as the youngest entry. Both   |
|      | FLIGHT.                            | lines are drained, the older one first.                      |
+------+------------------------------------+--------------------------------------------------------------+
| 3    | A write reaches a line that has a  | The entry takes the new pool line and keeps its slot, age    |
|      | QUEUED entry.                      | and holds. The old pool line is on ``line_free_`` and the    |
|      |                                    | slot's credit on ``enq_credit`` at edge 2. The line is       |
|      |                                    | announced and drained once, with the newest data.            |
+------+------------------------------------+--------------------------------------------------------------+
| 4    | A lookup hits a line that          | The pool line stays allocated until the forward read is      |
|      | completes on ``drain_`` or is      | done, so the response carries the data that hit. When the    |
|      | replaced before the top reads the  | hit and the free of that line reach the top in the same      |
|      | pool.                              | cycle, the hit is recorded first.                            |
+------+------------------------------------+--------------------------------------------------------------+
| 5    | A pool line is freed while a       | The allocator does not hand the line out again until the     |
|      | forward read of it is pending.     | read is done, so no new write overwrites it. A new write to  |
|      |                                    | the same address takes another pool line.                    |
+------+------------------------------------+--------------------------------------------------------------+
| 6    | The second beat of the newest      | Let S be the ``phy_clk`` edge that loads that beat into      |
|      | write to a line leaves ``drain_``  | ``drain_``. The partition compares the request at B + 3.     |
|      | close to a forward request of that | When that edge comes before S, the response is a hit with    |
|      | line, taken at edge B.             | that write's data. When it comes after the completion of the |
|      |                                    | line, at the third ``core_clk`` edge after S or later        |
|      |                                    | (section "Completion and line free"), the response is a      |
|      |                                    | miss. In between the order is free, and the response is      |
|      |                                    | either of the two.                                           |
+------+------------------------------------+--------------------------------------------------------------+
| 7    | An epoch boundary falls between a  | The notice is judged with the parity it read with, so its    |
|      | table read and its write-back (the | blacklisting decision belongs to the old epoch. The word is  |
|      | parity changes at edge 4 of a      | written with age 1, so the next read clears the slot of the  |
|      | notice).                           | new epoch. The activation stays counted in the slot that is  |
|      |                                    | active in the new epoch.                                     |
+------+------------------------------------+--------------------------------------------------------------+
| 8    | A key write arrives while notices  | The key is accepted only before tracking is first enabled    |
|      | are in flight.                     | after a core reset. Notices sampled while tracking has never |
|      |                                    | been enabled are ignored, so no notice in flight uses a new  |
|      |                                    | key. Any later key write is refused, and the key and the     |
|      |                                    | counts stay unchanged.                                       |
+------+------------------------------------+--------------------------------------------------------------+
| 9    | A blacklisting occurs in a bank    | The bank stays pending with one request, and nothing is      |
|      | whose RFM request is pending.      | counted. The row's history or overflow action still happens. |
+------+------------------------------------+--------------------------------------------------------------+
| 10   | A done arrives for a bank that is  | It is ignored, and STATUS.DONE_UNMATCHED is set.             |
|      | not pending.                       |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 11   | A done and a blacklisting notice   | The done takes effect at d + 1 and the blacklisting at n +   |
|      | of the same bank are close         | 3, and the set wins at the same edge. The bank stays pending |
|      | together (done sampled at edge d,  | when n >= d - 2, and the done clears it when n <= d - 3.     |
|      | notice at edge n).                 |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 12   | A blacklisted row finds the        | The bank's overflow counter is loaded with MIN_INTERVAL, or  |
|      | history full.                      | reloaded if it runs, and STATUS.HISTORY_FULL is set. The     |
|      |                                    | whole bank is held while the counter is not zero. The RFM    |
|      |                                    | request is raised as usual. An entry that expires at the     |
|      |                                    | notice's edge 4 does not count as free.                      |
+------+------------------------------------+--------------------------------------------------------------+
| 13   | A history entry expires at the     | The entry restarts with MIN_INTERVAL, and no write to the    |
|      | edge at which its row is           | row is picked before the new interval ends.                  |
|      | blacklisted again.                 |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 14   | A write is enqueued at the edge at | The write uses the history as it is after that edge. It gets |
|      | which a history entry of its row   | the row hold when the entry is made at that edge, and does   |
|      | is made or expires.                | not get it when the entry expires at that edge without a     |
|      |                                    | restart.                                                     |
+------+------------------------------------+--------------------------------------------------------------+
| 15   | A subchannel's queue is full at    | ``host_ready`` is low for every write, whatever its          |
|      | the host port.                     | subchannel, until the subchannel has room again. A write     |
|      |                                    | offered meanwhile is not taken. No accepted write is refused |
|      |                                    | or delayed later.                                            |
+------+------------------------------------+--------------------------------------------------------------+
| 16   | A subchannel's pool is full at the | As case 15. A pool line counts as free once it has been      |
|      | host port.                         | freed on ``line_free_`` and no forward read of it is         |
|      |                                    | pending.                                                     |
+------+------------------------------------+--------------------------------------------------------------+
| 17   | A drain credit arrives while the   | The credit is dropped and STATUS.CREDIT_DROPPED is set,      |
|      | credit count is 15.                | unless a pick at the same edge takes a credit, in which case |
|      |                                    | the count stays at 15.                                       |
+------+------------------------------------+--------------------------------------------------------------+
| 18   | A replacement and a completion     | ``enq_credit`` is 2. The replaced pool line is on            |
|      | return slots in the same cycle.    | ``line_free_`` at that edge. The completed line waits in a   |
|      |                                    | one-entry register and goes out at the first later edge with |
|      |                                    | no enqueue that matches a QUEUED entry.                      |
+------+------------------------------------+--------------------------------------------------------------+
| 19   | An ingest write, a forward read    | The ingest write goes first, then the forward read, then the |
|      | and a drain read meet on one pool  | drain read. The ingest write never waits. A drain read waits |
|      | pair.                              | as given in section "Pick and pool read".                    |
+------+------------------------------------+--------------------------------------------------------------+
| 20   | A STATUS bit is set by an event at | The bit stays set.                                           |
|      | the edge at which a STATUS write   |                                                              |
|      | clears it.                         |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 21   | A settings write lands while       | The write takes effect at the edge at which its transfer     |
|      | notices are in the pipeline.       | lands. A notice uses ``CONTROL`` bit 0 and ``KEY`` as held   |
|      |                                    | after its edge 1, THRESHOLD as held after its edge 2 and     |
|      |                                    | MIN_INTERVAL as held after its edge 4. A new EPOCH_LENGTH    |
|      |                                    | applies as in section "Tables and epochs".                   |
+------+------------------------------------+--------------------------------------------------------------+
| 22   | A notice that blacklists a row     | With the notice sampled at edge 1, no ``sch_drain_valid``    |
|      | meets a pick of the same bank.     | for its bank is asserted at edge 6 or later until all holds  |
|      |                                    | of the bank have ended. A pick at edge 4 or earlier may      |
|      |                                    | still take the bank.                                         |
+------+------------------------------------+--------------------------------------------------------------+
| 23   | A reset of one domain arrives in   | As section "Resets".                                         |
|      | mid-traffic.                       |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 24   | A PHY clear returns IN FLIGHT      | That entry is superseded instead of returned, and it         |
|      | entries at the edge at which an    | completes after the flush with its slot and pool line freed. |
|      | enqueue of the line of one of them | The write takes a new slot as the youngest entry.            |
|      | arrives.                           |                                                              |
+------+------------------------------------+--------------------------------------------------------------+

=========
Latencies
=========

The latencies at the top's ports are below, as edges at which an output is
loaded (section "Conventions"). ``L_E`` = 2 and ``L_F`` = 7 are fixed by the
design and the same for all subchannels. A figure marked "at the earliest"
varies only as stated.

================================================  ====================================================
From                                              To, in edges of the clock named
================================================  ====================================================
Host write taken at edge A                        SRAM A written at A + 1, SRAM B at A + 2, enqueue
                                                  captured by its partition at A + ``L_E``
Forward request taken at edge B                   Lookup captured at B + ``L_E``, answered at B + 3
Forward request taken at edge B                   ``fwd_rsp_valid`` at B + ``L_F`` at the earliest,
                                                  later while a hit waits for ingest writes to its
                                                  pool pair or for the requests before it (section
                                                  "Forward return")
Host write taken at edge A                        Its ``sch_drain_valid`` at A + 5 at the earliest
``rst_core_n`` rises between edges 0 and 1        ``fwd_req_ready`` at 5, ``host_ready`` at 7
``rst_phy_n[c]`` falls between ``core_clk``       ``sch_drain_flush`` at ``core_clk`` edge 9 to 11,
edges 0 and 1                                     13 with late synchronizers, later while a
                                                  completion waits (section "PHY reset alone")
Ring frame with no idle cycles, first byte        Last byte of the returned frame sampled by the
sampled by the root at ring edge S                master at S + 111 when a node executes it (S + 112
                                                  with a late acknowledge), S + 107 when none does
================================================  ====================================================

The partition latencies are below, with the capture edge as edge 1.

================================================  ====================================================
Input captured at edge 1                          Output or effect
================================================  ====================================================
``enq_valid``                                     Queue updated, ``line_free_`` and ``enq_credit``
                                                  of a replacement at edge 2, earliest pick at 3
``lookup_valid``                                  ``lookup_hit`` and ``lookup_pool_line`` at 2
Pick at edge P                                    ``pool_read_valid`` and ``sch_drain_valid`` at
                                                  P + 1, beats captured at P + 5 and P + 6 at the
                                                  earliest
``sch_act_valid``, blacklisted                    ``sch_rfm_req`` at 4, pick holds at 5, no drain
                                                  notice of the bank from 6,
                                                  ``STATUS.HISTORY_FULL`` at 5 on a full history
``sch_act_valid``, blacklisted                    Row (or bank on overflow) not picked before
                                                  ``MIN_INTERVAL`` + 5
``sch_rfm_done_valid``                            ``sch_rfm_req`` falls at 2, bank pickable at 3
``sch_drain_credit``                              Counted at 2, usable by a pick at 3
Second beat loaded into ``drain_`` at             Completion, slot in ``enq_credit``, at the third
``phy_clk`` edge S                                ``core_clk`` edge after S at the earliest
Core reset ends, first edge out of reset is 4     ``enq_credit`` of 2 at edges 4 to 19
================================================  ====================================================
