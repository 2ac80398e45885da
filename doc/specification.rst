.. ====================================================================
.. specification.rst
.. Svendborg-WDB plan and specification
.. ====================================================================

###########################
Svendborg-WDB Specification
###########################

.. sectnum::

======
Design
======

Svendborg-WDB is the write data buffer and row-hammer activation tracker of a
four-channel DDR5-6400 memory-expansion controller. It accepts 64-byte host
writes, holds them per DDR5 subchannel, forwards queued data to reads and
drains each subchannel to its ECC and DFI stage. Writes to banks and rows under
row-hammer mitigation are held back until the mitigation allows them. The block
is built in ASAP7 for a 900 MHz core clock, with 32 SRAMs.

The block has two hardened levels. The partition ``wdb_subchannel`` is
hardened once and placed eight times, once for each subchannel. The top
``svendborg_wdb`` holds the write data pool, the host ingest and forward-return
paths, pool allocation and the root of the register ring. The two levels are
summarized below. The planned cell counts are those corrected after the first
synthesis (section "Size plan").

==================  =========  ===============  ======================  ========  =========
Level               Instances  Cells (planned)  SRAMs                   Signal    Supply
==================  =========  ===============  ======================  ========  =========
``wdb_subchannel``  8          48,000 each      2 x fakeram_256x64      M1 to M5  M1 to M5
``svendborg_wdb``   1          34,000 of its    16 x fakeram7_64x256    M1 to M7  M8 and M9
                               own
==================  =========  ===============  ======================  ========  =========

A host write enters the top on ``host_``. The top decodes its subchannel from
``host_addr[8:6]``, writes the line into a free line of that subchannel's pool
and enqueues it to the partition with its 37-bit line address and its pool
line. The partition's write queue holds the address, the pool line and the hold
flags of each write. The drain pick chooses the oldest entry that is not held,
announces it to the scheduler on ``sch_drain_`` and asks the top for its pool
line. The top returns the line as two 256-bit beats over the subchannel's pool
bus, and the partition passes them through an asynchronous FIFO to its
channel's ``phy_clk`` and out on ``drain_``.

A forward request from the host side is looked up in all eight partitions at
once. A hit returns the pool line of the newest queued write to that line, and
the top reads it from the pool and returns it on ``fwd_rsp_``. The scheduler
reports each row activation of a subchannel on ``sch_act_``, and the
partition's tracker decides from these notices which banks and rows must be
held.

Everything that is seen at the ports and registers, with the outcome wherever
requests meet, is specified in ``interface.rst``. The requirements of the chip
around the block are in ``integration.rst``, and the review of this plan is in
``design_review.rst``.

===============
Partition units
===============

The partition ``wdb_subchannel`` contains the units below, each in its own
file. The tracker units are grouped in ``wdb_activation_tracker``.

==========================  ======================================================================================
Unit                        Function
==========================  ======================================================================================
``wdb_activation_tracker``  Tracker pipeline from the notice port flops to the blacklisting decision. It contains
                            ``wdb_row_permute``, the two ``wdb_count_table`` instances and ``wdb_epoch``, and
                            holds the notice's bank and row from the permutation to the write-back.
``wdb_row_permute``         Keyed permutation of {bank, row}, a four-round Feistel network over 24 bits with a
                            64-bit key from the ring. Two disjoint 9-bit fields of the result index tables A and B.
``wdb_count_table``         Two instances, A and B. Each holds 512 entries in one 256x64 SRAM, two entries a word,
                            and each entry holds two 16-bit saturating counts. Each tracked notice does a
                            read-modify-write. The 2-bit age of each word is kept in flops as two thermometer bits.
``wdb_epoch``               Half-refresh-window timer (length in core cycles from the ring) and epoch parity. No
                            sweep competes with notices for the SRAM, because the clearing is lazy.
``wdb_history``             16 entries of {bank, row, deadline} for recently activated blacklisted rows. Deadlines
                            are compared against one shared cycle counter, and one entry expires per cycle.
``wdb_overflow``            One deadline per bank, loaded from the shared cycle counter when a blacklisted row of
                            that bank finds the history full.
``wdb_bank_state``          Refresh-management (RFM) request and bank hold for each of the 32 banks.
``wdb_write_queue``         ``WQ_DEPTH`` entries (default 32, range 32 to 48) with the 37-bit line-address CAM, the
                            per-entry row hold flags with the history slot of the row, the entry states and an age
                            matrix. A write takes any free slot. It also keeps the IN FLIGHT entries in pick order,
                            returns the enqueue credits and drives ``line_free_``.
``wdb_drain_pick``          One-cycle pick of the oldest ready entry, a registered bank hold flag per entry and the
                            drain credit counter.
``wdb_phy_crossing``        Asynchronous FIFO of 24 beats of 256 bits from ``core_clk`` to ``phy_clk``, the clear
                            handshake for either reset and the registered ``drain_`` outputs.
``wdb_ring_node``           Ring node on ``ring_clk``. Each register access crosses into ``core_clk`` as one
                            transfer by a four-phase request and acknowledge handshake.
``wdb_settings``            Live settings on ``core_clk`` (``CONTROL``, ``KEY``, ``THRESHOLD``, ``EPOCH_LENGTH``,
                            ``MIN_INTERVAL``), the key seal and the sticky ``STATUS`` bits.
==========================  ======================================================================================

The partition module itself holds the port flops, a clock mux for each of its
three domains and a reset synchronizer for each. It takes the raw clock and
reset pins from the top and roots and synchronizes them itself.

=========
Top units
=========

The top ``svendborg_wdb`` contains the units below.

======================  ==========================================================================================
Unit                    Function
======================  ==========================================================================================
``wdb_ingest``          Host port with a registered ``host_ready``, subchannel decode, pool write and the enqueue to
                        the partition at a fixed latency. It also drives the lookup bus for forward requests at the
                        same latency.
``wdb_pool_alloc``      A 64-bit free map per subchannel with the next line held in a candidate register, the free
                        line and enqueue credit counts. A line can be allocated again once the partition has freed
                        it on ``line_free_`` and no forward read of it is pending.
``wdb_pool``            16 x fakeram7_64x256 behind ``wdb_sram_64x256``, two per subchannel, and the arbiter of
                        each pair. SRAM A holds the low 256-bit half of all 64 lines and SRAM B the high half.
``wdb_drain_feed``      Takes ``pool_read_`` requests in order per subchannel into a 12-entry queue, reads the pool
                        and sends beat 0 and beat 1 over the subchannel's pool bus from launch flops at the tower
                        edge, with a one-beat hold register that lets a read follow the last one at once.
``wdb_forward``         Forward port with a registered ``fwd_req_ready``, hit and pool line back from the
                        partitions, an 8-entry in-order queue of answers waiting for the pool, the mark that keeps
                        a waiting hit's line allocated, and the registered 512-bit ``fwd_rsp_data``.
``wdb_ring_root``       Ring entry and hop-0 node with the top registers, then the chain through partitions 7 to 0.
======================  ==========================================================================================

Each pool operation (ingest write, forward read, drain read) uses SRAM A in one
cycle and SRAM B in the next, so each subchannel's pair starts one operation
per cycle. When operations meet in a cycle, the ingest write goes first, then
the forward read, then the drain read. The ingest write therefore never waits,
and each accepted write reaches its pool line and its partition at a fixed
latency. A line takes two cycles on the pool bus. A drain read can still come
in the cycle after the last one, once, because a hold register keeps the
newer beat for a cycle, so a pair cycle taken by a write or a forward read
between two drain reads costs the bus nothing. The ``enq_`` and
``lookup_`` address buses are shared by all partitions, with a valid for each
partition, and both have the same latency from the top's ports, so a lookup
sees all writes accepted in an earlier cycle. The top has clock muxes and reset
synchronizers for ``core_clk`` and ``ring_clk`` only, and passes the raw clock
and reset pins to the partitions.

==================
Activation tracker
==================

The tracker follows the dual counting scheme of Spatial Blacklist Mechanism,
sections 2 and 3. Each row has counts in two tables, each count has two slots
that are cleared half a refresh window apart, and a row is blacklisted when the
slot that was cleared longer ago has reached the threshold in both tables. Once
blacklisted, a row is kept from a further write-driven activation for a minimum
interval by a small history, as in Spatial Blacklist Mechanism, section 4.

The tables are indexed through a keyed permutation of {bank, row}. The keyed
mapping and the two tables that must both reach the threshold follow DAPPER: A
Performance-Attack-Resilient Tracker, section "Proposed Solution", so that an
attacker who does not know the key cannot aim many rows at one count. The key
is loaded over the ring after a core reset and is sealed by the first enable
of tracking until the next core reset.

The clearing is lazy. Each SRAM word has a 2-bit age in flops that counts epoch
boundaries since its last write, and a read applies the clears that the age
implies. No sweep of the SRAM is needed, and the single-port SRAMs serve the
notices alone. The exact read, write-back and age rules are in
``interface.rst``, section "Tracker".

A blacklisted activation has three effects. It raises the bank's RFM request,
and the bank is held until the scheduler reports the refresh done. It makes or
restarts the row's history entry, which holds writes to that row for the
minimum interval. When the history is full, it loads the bank's overflow
counter with the minimum interval instead, and the whole bank is held until the
counter reaches zero, so no blacklisted row is released early.

Parameters
==========

The tracker's parameters are ring registers in each partition, with the reset
values below (``rtl/wdb_pkg.sv``).

=================  =====  ==============  ==========================================================
Register           Bits   Reset value     Meaning
=================  =====  ==============  ==========================================================
``THRESHOLD``      16     8,192           Blacklisting threshold BL, in activations
``EPOCH_LENGTH``   32     28,800,000      Epoch in core cycles, 32 ms at 900 MHz, half of tREFW
``MIN_INTERVAL``   16     2,330           Minimum interval in core cycles, 2.589 us at 900 MHz
``KEY``            64     0               Permutation key
=================  =====  ==============  ==========================================================

The design figures behind these values are a refresh window tREFW of 64 ms, a
row-hammer threshold RH of 32,768 activations, a blacklisting threshold BL of
8,192 and a bank activate-to-activate time tRC of 46.25 ns. Each count slot is
cleared every second epoch, so it gathers activations for one refresh window
before it is cleared. The minimum interval follows from Spatial Blacklist
Mechanism, section 3, with the counting window E equal to tREFW, as below.

.. math::

   \Delta = \frac{E - BL \cdot t_{RC}}{(E / t_{REFW}) \cdot RH - BL}
          = \frac{64\,\mathrm{ms} - 8192 \cdot 46.25\,\mathrm{ns}}{32768 - 8192}
          = 2.589\,\mu\mathrm{s}

At 900 MHz this is 2,329.9 core cycles, rounded up to 2,330. A device with
other figures needs ``MIN_INTERVAL`` recomputed with the same formula and
rounded up (``integration.rst``).

With a notice at most every two core cycles, up to 1,165 activations of one
subchannel fit in one minimum interval. The 16-entry history covers the usual
case of a few blacklisted rows at a time, and the per-bank overflow counters
keep the bound when more rows are blacklisted within one interval.

Tracker pipeline
================

An activation notice must block its bank's next pick within six core cycles of
the partition port. The pipeline below counts the ``core_clk`` edge that
captures the notice in its port flop as edge 1.

====  ============================================================================================
Edge  Action
====  ============================================================================================
1     Notice captured in the port flops. Tracking enable and the key, as held after this edge,
      decide.
2     Permutation result registered. ``THRESHOLD``, as held after this edge, is registered for
      the compare.
3     Both table SRAMs sample their read address.
3-4   Lazy clear, increment and compare, combinational from the SRAM data.
4     Write-back sampled by both SRAMs. RFM request set, so ``sch_rfm_req`` shows it, and the
      pick's bank hold flags updated. The blacklisting is registered.
5     The pick uses the new bank hold. History entry made or restarted, overflow counter loaded,
      row hold flags set and ``STATUS.HISTORY_FULL`` set, with ``MIN_INTERVAL`` as held after
      edge 4.
6     No ``sch_drain_valid`` for the held bank from this edge on, until the hold ends.
====  ============================================================================================

Notices arrive at most every two core cycles, so each table SRAM alternates a
read cycle and a write cycle and needs no bypass. The pick is blocked from edge
5, one edge inside the six-cycle bound. A pick at edge 4 can still take the
bank, and its ``sch_drain_valid`` appears at edge 5.

The history and the overflow counters act one edge after the write-back, which
keeps their compares out of the path from the SRAM data. Their intervals are
loaded short by that edge, so every hold ends on the edge given in
``interface.rst``, and the RFM request set at edge 4 holds the bank in the
cycle between. Only ``STATUS.HISTORY_FULL`` is seen one edge later at the
ports.

History entries and overflow counters hold a deadline, compared against one
cycle counter shared by the partition, and each queue entry holds the history
slot of its row hold, so an expiry clears the row holds by slot. The history
announces one expiry per cycle. When ``MIN_INTERVAL`` is lowered while entries
are live, several entries can fall due at one edge, and a row hold can then end
up to 15 cycles late, which is on the safe side.

=====================
Write queue and drain
=====================

A write queue entry is free, QUEUED or IN FLIGHT. An IN FLIGHT entry can also
be SUPERSEDED when a newer write to its line arrives. Each partition holds at
most one live entry per line address, where a live entry is QUEUED, or IN
FLIGHT and not SUPERSEDED. A write to a QUEUED line replaces the pool line of
that entry and keeps its slot, age and holds. The partition reports the
replaced pool line on ``line_free_`` in the cycle of the replacement.

An entry is ready when it is QUEUED, its row hold flag is clear and its bank is
not held. The pick takes the oldest ready entry by an age matrix, one AND-OR
level per entry, so the priority rotates with age and held entries leave no
holes. The row hold flag is kept on IN FLIGHT entries as well, so an entry that
returns to QUEUED after a PHY reset still carries the hold of its row.

The PHY FIFO depth follows from the loop from a pick to the return of its two
places, which are reserved at the pick and returned at the completion. With no
wait on the pool pair, the beats are written into the FIFO 6 and 7 core cycles
after the pick. The PHY side starts the line at its third edge after the
second write, or at the edge after the previous line's second beat when that
is later, and sends the second beat one edge later, and the line completes
at the third core edge after that, about 14 core cycles after the pick. One
line every 2.25 core cycles therefore keeps about 12.5 beats in use. The FIFO
holds 24 beats, so at most 12 lines are IN FLIGHT, and the 11.5 beats left
over cover drain reads delayed by ingest writes and forward reads on the same
pool pair, as long as the drain reads, on average, keep ahead of the drain.
Forward reads come in runs, because a hit that waits behind an ingest write
holds the hits after it, which the 3.5 beats of a 16-beat FIFO do not cover. With
such operations on a share p of the pair's cycles spread at random, a drain
read that could never follow the last one at once would take 1 + 1/(1 - p)
core cycles a line, 2.25 at p = 20%, which leaves no slack at all. The top's
one-beat hold register lets a read come right after the last one when the
register is empty, so a pair cycle lost after that read costs the bus
nothing.

The pick also stops while 12 pool reads are outstanding, reads made before a
PHY clear included, since their beats still come and are discarded. The top's
read queue of 12 entries for each subchannel and the partition's counts of
outstanding and discarded lines are therefore bounded for every ``WQ_DEPTH``,
however many PHY resets come while the pool pair is busy.

Lines complete in the order in which they were picked, because the FIFO keeps
that order. The write queue therefore keeps the slots of its IN FLIGHT entries
in a list in pick order, and completes the head of that list when the PHY side
has read both beats of a line. Age order is not used here, because an older
entry held by its bank can be picked after a younger one.

A completion frees its slot at once. Its pool line goes out on ``line_free_``
at the same edge, unless an enqueue matches a QUEUED entry then, because a
replaced line goes first. The completed line then waits in a one-entry
register. A completion itself waits only when that register is full and such
an enqueue arrives. Two slots can therefore be returned in one cycle, and
``enq_credit`` is 2 bits wide.

=========
Size plan
=========

The partition was planned at 24,000 cells and the top's own logic at 17,000.
The first synthesis of the partition, at ``WQ_DEPTH`` = 40, is recorded in
``runs/2026-12-20-partition-first-synthesis.rst``, and its figures are compared
with the plan below. The figures for 32 entries come from the next synthesis
run.

==================  ==================  =========================================  ====================
Figure              Plan, 40 entries    First synthesis, 40 entries                32 entries
                                        (2026-12-20-partition-first-synthesis)
==================  ==================  =========================================  ====================
Cells               24,300              41,230                                     see ``runs/``
Flops               10,342              10,555                                     see ``runs/``
Cell area (LEF)     4,000 um²           6,520 um²                                  see ``runs/``
Table SRAMs         1,404 um²           1,404 um²                                  1,404 um²
==================  ==================  =========================================  ====================

The flops came out close to the plan, and the excess is combinational. Each
queue entry has three address compares (37, 37 and 23 bits) and a 32-to-1 bank
select, and the age-matrix pick and the 256-bit FIFO read mux add to that.
``WQ_DEPTH`` is therefore set to 32, the lowest value of its range of 32 to 48,
to bring the partition nearest the plan. The saving is estimated at about 3,900
cells and is to be confirmed by the next synthesis run. The partition stays far
above 24,000 cells, so the planned size is corrected to 48,000 cells for each
partition and 34,000 for the top's own logic. Nothing is padded or cut.

The flops of the RTL at ``WQ_DEPTH`` = 32 are counted below by unit from the
elaborated design.

==========================  ===========================================================================  ======
Unit                        Storage                                                                       Flops
==========================  ===========================================================================  ======
``wdb_phy_crossing``        24 x 256 beat bits, ``drain_`` register, pointers, synchronizers              6,521
``wdb_write_queue``         32 x 52 entry bits (address, pool line, history slot, state), 496 age bits,   2,335
                            pick-order list, output registers
``wdb_drain_pick``          Bank hold flag per entry, credit counter                                         36
``wdb_activation_tracker``  2 x 256 x 2 age bits, epoch counter, notice, index and threshold registers    1,122
``wdb_history``             16 x 39 entry bits, cycle counter, expiry                                       717
``wdb_overflow``            32 x 16 deadlines, busy flags                                                   544
``wdb_bank_state``          RFM requests                                                                     32
``wdb_ring_node``           Frame, handshake, response                                                      162
``wdb_settings``            Live settings, key seal, status                                                 134
Port flops                  ``enq_``, ``lookup_``, ``pool_beat_``, ``sch_``, ring input                     380
Reset synchronizers         Three domains                                                                     9
Total                                                                                                    11,992
==========================  ===========================================================================  ======

Each queue entry adds about 90 flops, its own entry bits and one row of the age
matrix, so a partition at ``WQ_DEPTH`` = 48 holds about 13,500 flops.

The top's own logic was planned at about 6,000 flops (pool bus launch flops,
host data pipeline, forward response, free maps) and 11,000 other cells. Its
RTL holds about 7,630 flops, 2,088 of them in the drain feed's hold registers
and read queues, and its cell count comes from its first synthesis
run (see ``runs/``). Its 16 pool SRAMs take 24,900 um².

Scan replaces each flop by SDFHx1, 0.073 um² larger, which adds about 720 um²
to the partition at 32 entries. The clock tree, hold buffers and repairs are
planned at 16%. The routed partition is sized from these factors in section
"Floorplan".

========
Clocking
========

Domains
=======

The block has four clocks, all asynchronous to each other.

==============  ===============  ======  =========  ==================================================
Clock           Port             Period  Frequency  Registers
==============  ===============  ======  =========  ==================================================
``core_clk``    ``core_clk``     1.111   900 MHz    Queue, tracker, ring settings, pool, ingest, forward
``phy_clk0-3``  ``phy_clk[c]``   1.250   800 MHz    PHY side of the FIFO and ``drain_`` of 2c and 2c+1
``ring_clk``    ``ring_clk``     5.000   200 MHz    Ring nodes
``scan_clk``    ``scan_clk``     10.00   100 MHz    All registers in shift mode
==============  ===============  ======  =========  ==================================================

Periods are in ns. Subchannels 2c and 2c+1 share channel c and its
``phy_clk[c]``. The top has no ``phy_clk`` registers, and its ``phy_clk`` and
``rst_phy_n`` pins go straight up the channel between the two partitions of a
channel.

Muxes and gates
===============

The root of each domain at each level goes through ``wdb_clock_mux``, which selects
``scan_clk`` when ``test_mode`` is set. The SDC names the mux output as the root
of that domain's generated clock. The top has muxes for ``core_clk`` and
``ring_clk``, and each partition for ``core_clk``, ``phy_clk`` and
``ring_clk``.

Clock gates are ``wdb_clock_gate`` (ICGx1) with ``scan_en`` on the test enable.
They are placed on the registers below, 111 in each partition at
``WQ_DEPTH`` = 32 (119 at 40) and 22 in the top.

==========  =========  ========================================================================
Domain      Level      Gated registers
==========  =========  ========================================================================
core_clk    partition  PHY FIFO beat storage (one gate per beat), pool beat capture, queue entry
                       address (one per entry), history entries (one per entry), overflow
                       deadlines (one per bank), word ages (one per table), notice registers,
                       ring access response register
core_clk    top        Host data capture, high half of the pool write, pool bus launch
                       registers and beat hold registers (one each per subchannel), forward
                       low half and response, ring access response register
phy_clk     partition  ``drain_data`` output register
ring_clk    both       Ring node frame register
==========  =========  ========================================================================

Insertion and skew
==================

The clock tree budgets are below. Insertion is counted from the top's clock
port.

==========================================================  ==========
Item                                                        Budget
==========================================================  ==========
Insertion delay, any sink, ``core_clk`` and ``phy_clk``     600 ps
Top trunk to the partition clock pins                       250 ps
Partition tree, pin to sink                                 300 ps
Tower tree                                                  Trunk plus partition, built to the same total
Skew among unscheduled sinks within a partition             80 ps
Skew among unscheduled sinks across the hierarchy           100 ps
Scheduled offsets after routing                             Within 15 ps of the schedule
Clock slew at register pins, typical corner                 60 ps
==========================================================  ==========

All eight partitions have the same internal insertion, because they are one
hardened block. The top balances its trunk to their clock pins and builds the
tower's tree to the same total.

Skew schedule
=============

The skew schedule below is implemented after clock-tree synthesis by a script
and measured after routing. Offsets are against the mean arrival of the
unscheduled sinks of the same clock, and negative offsets are early.

================  ==========  ========  ==================================================================
Group             Level       Offset    Reason
================  ==========  ========  ==================================================================
Counter SRAMs     partition   -60 ps    The 218 ps read feeds the compare, the write-back and the hold
                                        update in one cycle. The SRAMs' 50 ps input hold is met by flop
                                        launch without buffers.
Pool SRAMs        top         -60 ps    The 218 ps read feeds the pool bus launch flops and the forward
                                        response. The 50 ps input hold is met without buffers.
Other sinks       both        0         Unscheduled, port registers included
================  ==========  ========  ==================================================================

The counter SRAM group is the clock pins of the two table SRAMs of each
partition, and the pool SRAM group the 16 pool SRAM clock pins. The same
groups are listed in ``flow/skew_schedule.tsv``, which the clock-tree stage
and the clock measurement read.

The offsets are plan figures. Port registers stay unscheduled, so the port
budgets count from the mean arrival. Early SRAM clocks make the SRAM outputs
change earlier, which the 218 ps access time covers at the fast corner.

A late group for the drain-pick loop flops (the write queue's entry state, row
hold flags and age matrix, and the drain pick's hold flags and credit counter)
was planned at +40 ps. It is not used, because the placed partition met setup
with 17.5 ps of slack without it (run ``partition-place-3``), and the loop must
close in one cycle on its own in any case.

Crossings
=========

Each signal that crosses between domains goes through one of the structures
below.

==============  ====================================================  ==============================
Crossing        Structure                                             Constraint
==============  ====================================================  ==============================
core to phy     FIFO beats written under a gray write pointer         Max delay 1.0 ns, no hold check
phy to core     Gray read pointer, reset and clear handshake          Max delay 1.0 ns, no hold check
ring and core   Four-phase request and acknowledge through            Max delay 4.0 ns, no hold check
                ``wdb_sync``, with the access held stable
reset pins      ``wdb_reset_sync`` in each domain of each level       Max delay one period of the
                                                                      receiving clock
==============  ====================================================  ==============================

The max delays are taken without clock latency. The 1.0 ns bound keeps the
bits of a gray pointer within one period of the faster clock of the pair.

======
Resets
======

The block has three resets, all active low: ``rst_core_n``, ``rst_phy_n[c]``
and ``rst_ring_n``. The top's reset pins drive the partitions' reset pins
directly, and each level synchronizes each reset pin in each domain that it
has logic in, with ``wdb_reset_sync``. Both the assertion and the release are
synchronized, by two ``wdb_sync`` stages and a third flop. The third stage
(``rst_n``) resets the logic. The second stage (``rst_early_n``) clears the
registered ready outputs ``host_ready`` and ``fwd_req_ready``, so that they are
low one edge before the logic behind them is reset and come up no earlier than
one edge after it leaves reset. No output has an asynchronous gate.

All flops use a synchronous reset from ``rst_n`` or no reset at all (data
registers and synchronizer stages). Scan flops (SDFH) have no asynchronous
reset, and none is used anywhere. ``test_mode`` holds all ``rst_n`` and
``rst_early_n`` outputs inactive.

The reset of one domain alone is specified at the ports in ``interface.rst``,
section "Resets". The PHY FIFO is cleared from either side. Each reset clears
both pointer sets and the beats in flight through a handshake, and each side
leaves its clear only after the other has acknowledged. The side that is not in
reset holds its own pointer until the other side has taken its final value, so
no beat is sent twice and no line counts as sent before it is.

====
Scan
====

The design has full scan with muxed scan flops, stitched after synthesis. The
chain counts are fixed in ``rtl/wdb_pkg.sv`` as shown below.

=============  ===================  ============  ==============================  ===============
Level          Chains               Top ports     Flops per chain                 Limit per chain
=============  ===================  ============  ==============================  ===============
Partition      13 each, 104 in all  10 + 13s + k  about 920 (11,992 / 13)         1,000
Top            10                   0 to 9        about 770 (7,660 / 10)          1,000
=============  ===================  ============  ==============================  ===============

Chain k of partition s is top chain 10 + 13s + k, and the top connects its
``scan_in`` and ``scan_out`` bits straight to the partition's ports. In the RTL
the partition's ``scan_out`` and the top's own ten ``scan_out`` bits are tied
low. The flop counts are those of the RTL (section "Size plan"). At
``WQ_DEPTH`` = 48 a partition chain holds about 950 flops, still under the
limit.

Chains are stitched by location and by clock-tree branch. A lockup latch is
placed where a chain crosses between clock domains. Inside one domain the
branches of the tree are balanced to one insertion, and the shift paths between
them get hold repair like any other path, so no latch is placed there. No chain
ends on the
first stage of a synchronizer. In shift mode ``test_mode`` and ``scan_en`` are
1, all domains run on ``scan_clk`` and all clock gates are open. Hold repair
at the fast corner leaves the scan enable free, and the hold buffers stay under
8% of standard-cell area in each partition and 10% in the top.

=========
Floorplan
=========

Outline
=======

The outline is an L. The eight partitions sit in one row along the south edge,
in order 0 to 7 from west to east. The top is a tower above the eastern 30% of
the row, and the command scheduler fills the notch above the western 70%. The
notch has no rows, cells, wires or straps of this block. The die is the
bounding box, and the notch is covered by placement and routing blockages. The
outline is frozen at RTL freeze.

The outline is built by ``flow/scripts/floorplan_top.tcl`` from the figures
below, in um. Every size is a multiple of the 0.432 um M5 pitch in x and of
2.16 um in y, so each partition copy sits on the same site and track grids.

===========================================  ==========================  ========
Item                                         Extent                      Size
===========================================  ==========================  ========
West margin (channel for partition 0)        x 0 to 8.64                 8.64
Partition s, s = 0 to 7                      x 8.64 + 67.824 s           59.184
Channel between partitions                                               8.64
East margin                                  x 542.592 to 604.800        62.208
Die width                                                                604.800
South strip                                  y 0 to 4.32                 4.32
Partition row                                y 4.32 to 287.28            282.96
Strip over the row                           y 287.28 to 300.24          12.96
Tower and notch                              y 300.24 to 591.12          290.88
Die height                                                               591.12
Notch                                        x 0 to 423.36               423.36
Tower                                        x 423.36 to 604.8           181.44
===========================================  ==========================  ========

The die is 604.8 x 591.12 um (357,509 um²). The tower's width is set by its two
logic channels (section "Tower"), and the notch takes 70% of the die's width,
so the die is wider than the row and leaves a margin east of partition 7.
Partition 0 needs the west margin because its ``sch_`` pins are on its west
edge and are reached from the channel beside it. The south strip holds the
``drain_`` port buffers. The strip over the row holds the ``sch_`` pins'
repeaters and carries the partitions' north-edge buses westward from the
tower's foot on M2, M4 and M6. At 4.32 um high it overflowed the global route
at the notch's corner (run ``top-place-15``).

Row height from M6
==================

The pool buses for subchannels 0 to 5 run west over the row on M6, which is the
top's only horizontal signal layer there. The worst cut is at the tower's west
edge (x = 423.36), where the wires below cross it, counted from the port lists
in ``rtl/svendborg_wdb.sv`` and ``rtl/wdb_subchannel.sv``.

======  ==============================================================================
Wires   Group crossing x = 423.36 on M6
======  ==============================================================================
1,548   Pool buses of subchannels 0 to 5 (``pool_beat_valid``, ``pool_beat_last``,
        ``pool_beat_data``)
150     Per-partition signals of subchannels 0 to 5, 25 each (``enq_valid``,
        ``enq_credit``, ``lookup_valid``, ``lookup_hit``, ``lookup_pool_line``,
        ``pool_read_``, ``line_free_``)
80      Shared ``enq_addr``, ``enq_pool_line`` and ``lookup_addr``
48      Scan chains of partitions 6 and 7 from the west edge
30      Top's own scan chains, ``ring_in_``, ``test_mode``, ``scan_en``, ``scan_clk``,
        ``ring_clk`` and ``rst_ring_n``
2       ``core_clk`` and ``rst_core_n`` from the notch corner
1,858   Total
======  ==============================================================================

At the M6 pitch of 0.064 um with 60% of the tracks usable, 1,858 wires need a
row 198.2 um high. The built row is 282.96 um high (4,421 M6 tracks), set by
the partition's area. The global router counts only half of M6 over a macro
that blocks M5, because the M5 to M6 via is wide for the M6 pitch, so the top
gives M6 no further adjustment (``flow/settings/svendborg_wdb.grt.tcl``).
No signal via lands on M5 inside a partition, so the tracks are usable there.

Partition size
==============

The partition's area is sized for 54% utilization on the routed design, where
utilization is the area of cells, taps and SRAMs over the core. The floorplan
script derives the outline from the synthesized netlist. It adds 9% to the
synthesized cell area for scan and 16% for the clock tree, hold buffers and
repairs, adds the two table SRAMs of 16.72 x 42.0 um (1,404 um²), and divides by
0.54 at a fixed width.

.. math::

   A = \frac{5997 \cdot 1.09 \cdot 1.16 + 1404}{0.54}
     = \frac{7583 + 1404}{0.54} = 16\,643\ \mathrm{um}^2

The width of 59.184 um (137 M5 pitches of 0.432 um) is set by the top's row,
which holds eight partitions and nine channels in about 550 um. The height is
rounded up to a multiple of 2.16 um, so the outline is 59.184 x 282.96 um
(16,747 um²). The synthesized cell area of 5,997 um² at ``WQ_DEPTH`` = 32 is
the floorplan stage's own sum in run ``partition-place-4``.

The plan's outline of 64.26 x 199.8 um assumed 4,000 um² of synthesized cells
and cannot hold the partition. The taller outline keeps the row of eight within
the die width, and its M6 height over the row (282.96 um, 4,421 tracks) is
larger than the 200 um that the bus count needs (section "Row height from
M6"). Utilization was 49.5% after placement and 52.4% after the clock tree
(runs ``partition-place-4`` and ``partition-route``).

The regions inside the partition follow the data flow, as listed below.

==================  ===================================================================================
Region              Contents
==================  ===================================================================================
South               PHY FIFO and ``drain_`` register, ``pool_beat_`` input flops, ``drain_`` and
                    ``pool_beat_`` pins on M5, ``phy_clk`` and ``rst_phy_n``
Middle              Write queue, age matrix and pick, history, overflow counters, bank state
North               Table SRAMs and permutation, port flops of ``enq_``, ``lookup_``, ``pool_read_``,
                    ``line_free_``, and their pins on M5
West edge           ``sch_`` pins, clocks, resets, scan and test pins and the ring output on M4
East edge           Ring input pins on M4
==================  ===================================================================================

The two table SRAMs are stacked in the north-east corner in R0 orientation, so
their M4 pins on the west side face the logic. Each has a 2 um halo. The
SRAMs block M1 to M4 only, so the partition routes over them on M5.

Partition pins
==============

The partition's 772 signal pins are placed on its edges as counted below from
the placed layout. Buses are kept together and in bit order, in groups of at
most 48 pins between two M5 straps.

=====  ============================================================================  ====  =====
Edge   Ports                                                                         Pins  Layer
=====  ============================================================================  ====  =====
North  ``enq_`` (46), ``lookup_`` (45), ``pool_read_`` (7), ``line_free_`` (7)       105   M5
South  ``pool_beat_`` (258), ``drain_`` (257), ``phy_clk``, ``rst_phy_n``            517   M5
West   ``sch_`` (102), ``ring_out_`` (9), ``core_clk``, ``ring_clk``, ``scan_clk``,  141   M4
       ``rst_core_n``, ``rst_ring_n``, ``test_mode``, ``scan_en``, ``scan_in``
       (12), ``scan_out`` (12)
East   ``ring_in_`` (9)                                                              9     M4
=====  ============================================================================  ====  =====

The pool beats enter at the south edge, beside the PHY FIFO that stores them,
rather than at the north. With them at the north, a global route of the placed
partition overflowed on every vertical track beside the SRAMs (about 28,000
overflow, run ``partition-place-1``). The top brings each beat bus down over
its own partition on M7, where the partition has no wires.

Tower
=====

The tower is 181.44 x 290.88 um. It holds the 16 pool SRAMs of 33.25 x 46.8 um
in four columns and four rows. The two SRAMs of a subchannel (A and B) sit side
by side with their pin edges facing across a logic channel. The SRAM west of a
logic channel is mirrored (MY) so that its pins face east, and the SRAM east of
it is in R0 with its pins facing west. The width is built as below.

===================================  ==========
Item                                 Width (um)
===================================  ==========
Four SRAM columns, 4 x 33.25         133.000
Two logic channels, 2 x 24.22        48.440
Tower width                          181.440
===================================  ==========

About 530 pins of each of the eight SRAMs beside a logic channel face it, and
the read data, write data and beat buses run along it. With channels of
16.012 um the global route overflowed on every layer at the SRAMs' pin edges
(runs ``top-place-13`` and ``-14``), and with 24.22 um it did so at a fifth of
that (run ``top-place-15``).

The SRAM rows start 17.28 um above the tower's foot and are 17.28 um apart, so
the tower has M2, M4 and M6 across its width at four heights, which the SRAMs
block elsewhere up to M4. At 12.96 um the pin edges of rows 0 and 1 still
overflowed. The pairs of subchannels 0 to 3, whose partitions lie farthest
west, take the two lower rows of both logic channels, so their beat registers
sit at the foot where the buses leave. Pairs 5 and 6 take the upper rows of the
west channel and pairs 4 and 7 those of the east channel. The forward read
gathers the read data of each logic channel on its own (``rtl/wdb_forward.sv``),
so that only the two halves cross between the channels.

The top's own cells are fenced into the tower for global placement, with bands
of 6.48 um along its north and east edges left for the port buffers. Without
the fence the drain feed followed the partitions' pins into the channels and
strips, and missed timing by 85.8 ps (run ``top-place-5``). The fence is dropped
before legalization, so repair buffers stay where repair puts them.

Top pins
========

The top's 4,235 signal pins are placed as counted below from the floorplan
database.

===============================  =========================================================  =====  =====
Edge                             Ports                                                      Pins   Layer
===============================  =========================================================  =====  =====
Tower north                      ``host_`` (560)                                            560    M7
Tower east                       ``fwd_`` (562), one track apart                            562    M6
Notch south edge (y = 300.24)    ``sch_`` of subchannels 0 to 5, above the channel west of  612    M7
                                 each partition (102 each)
Notch east edge (x = 423.36)     ``sch_`` of subchannels 6 and 7 (204), ``core_clk`` and    206    M6, M7
                                 ``rst_core_n`` at the notch corner
South                            ``drain_`` under each partition (8 x 257), ``phy_clk[c]``  2,064  M7
                                 and ``rst_phy_n[c]`` between partitions 2c and 2c+1
West (y 2 to 298.24)             ``scan_in``, ``scan_out`` (208), ``test_mode``,            231    M6
                                 ``scan_en``, ``scan_clk``, ``ring_clk``, ``rst_ring_n``,
                                 ``ring_in_`` (9), ``ring_out_`` (9)
===============================  =========================================================  =====  =====

The notch pins are placed inside the die on the notch's inner edges. The
``fwd_`` pins are one track apart because the SRAMs reach the tower's east
edge, and at two tracks only 540 places were left for 562 pins.

Bus drop and channels
=====================

The westward bundle must drop out of the tower inside its footprint, because
the notch carries no wires. It drops on M7 over the eastern part of the row and
on M3 and M5 in the channel between partitions 6 and 7 and in the east margin.
The channel under the tower also carries the signals of partition 7 that enter
from its west edge. The budget is below.

=========================================================  ========  =====================
Resource                                                   Tracks    Usable at 60%
=========================================================  ========  =====================
M7 over the tower foot (181.44 um)                         2,835     1,701
M3 and M5 in channel 6-7                                   420       252
M3 and M5 in the east margin (62.208 um)                   3,024     1,814
Total                                                                3,767
=========================================================  ========  =====================

The demand on these resources is listed below.

======  ==============================================================================
Wires   Demand
======  ==============================================================================
1,810   Bundle from the tower (the 1,858 above less the 48 scan wires of partitions 6
        and 7)
204     ``sch_`` of partitions 6 and 7
58      Scan chains of partitions 6 and 7 and their five shared test and ring clock
        wires
29      Ring chain (root to 7, 7 to 6, 6 to 5), ``phy_clk[3]`` and ``rst_phy_n[3]``
2,101   Total
======  ==============================================================================

The drop uses 56% of the usable tracks. Each channel is 8.64 um wide and gives
240 M3 and 180 M5 tracks. The channels carry the top-level repeaters of the
bundle, the ``sch_`` drops, the ring chain, the ``phy_clk`` buffers and tap
cells placed by script, because rows under 14 um get none from the flow. The
bundle has launch flops in the tower and capture flops at the partition pins.

Placement gives each of the 1,548 bus wires to partitions 0 to 5 its own
height over the row, interleaved between buses, a first repeater in its bus's
sixth of the tower's foot and a repeater in every channel that it crosses
(``before_repair`` in ``flow/settings/svendborg_wdb.place.tcl``). Five rounds
of global routing of that placement overflow 1,610 times (run
``top-place-16``), nearly all at the SRAMs' pin edges in the tower (review
finding F17). The routing stage runs 50 rounds and stops if any overflow is
left.

=====
Power
=====

The grid of each level is listed below, as ``flow/scripts/pdn_subchannel.tcl``
and ``flow/scripts/pdn_top.tcl`` build it. A pitch is that of one VDD and VSS
pair.

=========  ========================  ==========  ========  ========  ==============================
Level      Layer                     Direction   Width     Pitch     Use
=========  ========================  ==========  ========  ========  ==============================
Partition  M1, M2                    Rails       0.018 um  0.54 um   Follow the cell rows
Partition  M5                        Vertical    0.12 um   10.8 um   Straps, exposed as power pins
Top        M1, M2 (tower, channels)  Rails       0.018 um  0.54 um   Follow the cell rows
Top        M5                        Vertical    0.12 um   10.8 um   Joins rails and pool SRAM pins
Top        M6                        Horizontal  0.288 um  10.8 um   Crosses the partitions' M5 pins
Top        M7                        Vertical    0.544 um  21.6 um   Joins M6 to M8
Top        M8                        Horizontal  1.6 um    43.2 um   Straps over the row and tower
Top        M9                        Vertical    1.6 um    43.2 um   Straps carrying the feed points
=========  ========================  ==========  ========  ========  ==============================

The partition has no M4 straps: its M5 straps join the M1 and M2 rails through
via stacks, and the table SRAMs' M4 pins directly. The top's M6 straps cross
the partitions' M5 pins and its own M5 straps, and M7 carries the supply up to
M8 and M9. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and
those between M8 and M9 one of 0.114 um, because pdngen's default arrays break
the kit's cut spacing rules. The notch has no straps of this block.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The partition is allowed 1% from its M5 pins, and the top 2%
from its feed points to the partition pins and its own cells. The IR analysis
takes each counter table SRAM at 1.2 mW and each pool SRAM at 4 mW, so the
SRAMs add 2.4 mW per partition and 64 mW in the top. The cell power comes from
the workload run, which has not been run yet.

The top's feed points stand for the chip's bumps. They lie on a 54 um grid in
both directions, starting at (27, 27) um, over the row and the tower and not
over the notch, and alternate between VDD and VSS along each grid line. Each
point is placed on the nearest M9 strap of its net by
``flow/scripts/bump_sources.tcl``, which writes them into
``signoff/svendborg_wdb.power.toml`` (``make bump-sources``). On the outline of
the RTL freeze that gives 41 VDD and 40 VSS points.

==============
Timing budgets
==============

Corners and derates
===================

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
the fast corner, in both modes (``func`` and ``shift``). Sign-off uses 5% OCV,
early and late, on cells and nets, and 10% on the SRAMs, which have typical
views only. Figures that rest on the SRAM models are estimates. RVT is the
default threshold, and SLVT cells stay under 25% of all cells.

The clock uncertainties are below.

==============  ======  ===========  ==========
Clock           Period  Setup        Hold
==============  ======  ===========  ==========
``core_clk``    1.111   35 ps        10 ps
``phy_clk0-3``  1.250   40 ps        10 ps
``ring_clk``    5.000   35 ps        10 ps
``scan_clk``    10.00   35 ps        10 ps
==============  ======  ===========  ==========

Top port budgets
================

The top's port budgets are external delays, counted from the mean clock
arrival at the registers, with a BUFx2 driver and a 5 fF load.

======================  ==========  ================  ==================
Ports                   Clock       Input             Output
======================  ==========  ================  ==================
``sch_``                core_clk    450 ps            450 ps
``host_``               core_clk    550 ps            550 ps
``fwd_``                core_clk    550 ps            550 ps
``drain_``              phy_clk[c]                    560 ps
``ring_in_``            ring_clk    2.0 ns
``ring_out_``           ring_clk                      2.0 ns
======================  ==========  ================  ==================

Partition port budgets
======================

The partition is timed on its own with the budgets below. They are plan
figures, to be confirmed by the top's global route to partition 0, the farthest
from the tower. Each port between the levels has a flop on both sides.

===========  ===========================================  ========  =======  =======  =========================================
Group        Ports                                        Clock     Input    Output   Basis
===========  ===========================================  ========  =======  =======  =========================================
Scheduler    ``sch_``                                     core_clk  570 ps   570 ps   Top budget 450 ps plus 120 ps for the
                                                                                      route from the notch edge down the channel
From top     ``enq_``, ``lookup_valid``, ``lookup_addr``  core_clk  826 ps            The partition keeps 250 ps from pin to flop
             and ``pool_beat_``
To top       ``enq_credit``, ``lookup_hit``,              core_clk           826 ps   The partition keeps 250 ps from flop to pin
             ``lookup_pool_line``, ``pool_read_``,
             ``line_free_``
Drain        ``drain_``                                   phy_clk            570 ps   Top budget 560 ps plus 10 ps for the stub
Ring         ``ring_in_``, ``ring_out_``                  ring_clk  2.5 ns   2.5 ns   Half the period on each side of a hop
===========  ===========================================  ========  =======  =======  =========================================

The 826 ps on the pool bus and the enqueue and lookup buses covers the launch
flop, about 400 um of repeated M6 and the drop to partition 0. The top is timed
with the partition's Liberty view. A flat timing script over both levels checks
the paths that cross them.

============
Verification
============

The testbench is self-checking at the top level and is written from
``interface.rst`` by someone other than the RTL's author. Its runs are listed
below.

===========================  ======================================================================
Run                          Checks
===========================  ======================================================================
``+test=workload``           Sustained traffic. Ingest cycles per line and PHY cycles per drained
                             line on the worst subchannel, and the activity for power.
``+test=tracker``            Blacklisting, epochs, the history, RFM requests and dones, the
                             notice-to-hold bound, enqueues around blacklisting and expiry.
``+test=history_overflow``   17 and more blacklisted rows in one interval, overflow holds,
                             restarts over queued lines.
``+test=epochs``             Counts in slot 0 and the lazy clear two epochs on, each with one table
                             ahead of the other, and epochs of one cycle.
``+test=forward``            Forwarding against the reference model, rewrites under a bank hold,
                             pool occupancy, hits racing drains and replacements.
``+test=holds_order``        Pick order with held entries and a stream behind them, a held row
                             in every queue slot.
``+test=reset_core``         ``rst_core_n`` alone in mid-traffic at several clock phases.
``+test=reset_phy``          ``rst_phy_n[c]`` alone in mid-drain, the flush and its earliest edge,
                             the re-announced lines, superseded lines voided under a rewrite at
                             every edge.
``+test=reset_ring``         ``rst_ring_n`` alone during traffic and ring frames.
``+test=ring_key``           Key loads while tracking is disabled and refused while enabled, a
                             minimum interval over 8,192 cycles.
``+test=full_port``          A full queue and a full pool at the host port, credits above the
                             counter's range.
===========================  ======================================================================

The forwarding protocol (enqueue, replacement, lookup, completion and pool line
free) is model-checked in Murphi before its RTL is written, in one model of the
messages and one of the partition pipeline, run by ``make model``. No result of
these models is recorded yet.
