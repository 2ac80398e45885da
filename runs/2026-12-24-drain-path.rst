Drain path mends: reads across a PHY clear, drain rate, a status bit
====================================================================

This record covers the RTL changes of 2026-12-24 and the trials that chose
them. The testbench figures come from Verilator runs of the top-level
testbench (``+test=NAME``), the old RTL being commit ``51c9217`` and the new
one the commit that adds this record. Times are UTC.

Pool reads from before a PHY clear
----------------------------------

After a PHY clear's flush the pick resumed while pool reads made before the
clear still waited at the top, because the limit on IN FLIGHT lines counts
only lines picked since the clear. With the pool pair of the subchannel kept
busy by rewrites and forward hits, the new test ``+test=reset_phy_reads``
fired the drain feed's ``queue_overflow`` assertion right after the first
reset. The new partition bench (``make bench-partition-depths``, the
partition alone at ``WQ_DEPTH`` 32, 40 and 48) reported "pool read picked
with 8 reads outstanding", then ``line of write 0 left on drain_ when 4 of
the 32 pool reads made before the last flush had been answered``, then lines
paired with the wrong notices: the 5-bit counts ``lines_out_q`` and
``discard_q`` had wrapped after four resets.

``wdb_phy_crossing`` now stops the pick while half the FIFO's places in pool
reads (12 lines) are outstanding, old and new, from a register loaded from
the next value of the outstanding count. The top's read queue (12 entries)
and both counts are bounded for every ``WQ_DEPTH``, and an assertion
(``reads_bounded``) holds the count to that bound. Both tests pass on the
new RTL. The first pick after a PHY reset can now wait for old reads.

``STATUS.KEY_REFUSED`` on a malformed frame
-------------------------------------------

``wdb_settings`` set the bit on any KEY write after the seal, including a
frame with both flags, which is refused as malformed. The sealed-key
refusal now leaves out frames with the read flag. ``+test=ring_key`` now
checks frames with both and with neither flag: the old RTL read STATUS as
``0000000000000001``, the new one reads 0.

Drain rate under pool-pair load
-------------------------------

The testbench's ``+test=drain_rate`` (``make drain-rate``) measures the drain
over three loads and three seeds each. Load 1 is the host alone at full rate, load 2 is 40 rounds of a
300-cycle fill and a 150-cycle drain with host writes on 80% of cycles and a
forward request every cycle, and load 3 is both at 100%. The figure is the
slowest subchannel in PHY cycles per line, counted where a ready line stayed
queued after both picks. Shares are of each pool pair's cycles.

Two causes were found. A drain read could not use the cycle after the
previous one, so with a share p of the pair's cycles taken by writes and
forward reads a read took 1 + 1/(1 - p) cycles, 2.25 at p = 20%, the whole
of a line's time on ``drain_``. And 16 FIFO beats (8 lines IN FLIGHT)
against a loop of about 14 core cycles from pick to completion left 3.5
beats for the waits. Trace of load 1, seed 1 on the first trial, subchannel
0: the picks stop for 7 cycles after the eighth (cycles 6986 to 6993) and the
line at cycle 7041 leaves 3 PHY cycles after the one before.

The trials below ran at the new RTL with the variations named, with the
sweep run after the sustained workload in one run, so their start state
differs from that of ``make drain-rate``. "Hold" is the
number of beats that the top's drain feed can keep, so that a read may come
in the cycle right after the last one.

.. code-block:: text

   trial   FIFO beats  hold  load 1, seeds 1-3      load 2                 load 3
   old     16          0     2.027 2.014 2.016      2.101 2.093 2.100      2.119 2.144 2.158
   A       16          1     2.006 2.000 2.000      2.012 2.010 2.012      2.030 2.033 2.065
   C       16          2     2.006 2.000 2.000      2.009 2.005 2.005      2.019 2.008 2.030
   E       24          1     2.000 2.000 2.000      2.008 2.012 2.005      2.008 2.000 2.000
   F       24          2     2.000 2.000 2.000      2.000 2.004 2.000      2.000 2.010 2.000
   B       32          1     2.000 2.000 2.000      2.011 2.000 2.005      2.000 2.017 2.000
   G       32          2     2.000 2.000 2.000      2.000 2.000 2.000      2.056 2.000 2.000
   shares: load 1 about 11% writes; load 2 about 9% writes, 7 to 8% forward reads;
           load 3 about 11% writes, 8% forward reads

A first trial of 32 beats without the hold register (the old drain read
rule) measured 2.056 on a shorter form of load 2, against 2.018 at 16, so
depth alone does not help while the pool read rule leaves no slack. Trial E
was taken into the RTL: it meets the rate with the host writes alone at
full rate, which the requirements set, for 8 x 2,048 beat flops in the
partitions and 8 x 258 flops in the top. F and G add 8 x 256 more flops in
the tower and still miss at some seed. The remaining misses come from
forward reads in runs: a hit that waits behind an ingest write holds the
hits after it, and the pair is then busy on 10 of 11 cycles (subchannel 2,
seed 1, cycles 32692 to 32702, on trial A). ``make drain-rate`` on the
committed RTL reads:

.. code-block:: text

   load 1 (about 11% writes)                  2.000  2.000  2.000
   load 2 (about 9% writes, 7% forward)       2.009  2.006  2.014
   load 3 (about 11% writes, 8% forward)      2.061  2.040  2.022   (75 to 92 lines each)

The sweep is a run of its own and not one of sign-off's bench runs,
because the mutant and coverage checks need every listed run to pass. It
fails, and stands in ``signoff/pending`` as ``drain_rate``; ``make
signoff`` runs it.

The 24-beat FIFO keeps Gray-coded pointers of 6 bits (modulo 64) and wraps
its place index, the in-flight list and the top's read queue at their
depth. The partition's flops rose from 9,914 to 11,992 (elaboration), so
its scan chains went from 12 to 13 and the top's own from 8 to 10, since
the scan stitch gave the partition a single chain over three domains when
the domains did not fit 12 chains of 1,000 (place stage at 03:33, "scan
stitch: 1 chains over 3 clock domains").

Review of the change
--------------------

The two drain changes were worked through edge by edge against the
interface and the RTL of the drain feed and pool (all 2^16 busy patterns of
16 cycles, and 200,000 cycles a load at 0 to 90% busy). No beat is lost or
reordered, beat 1 always follows beat 0, the outstanding count never passes
its bound, and ingest and forward latencies are unchanged. Three text
faults were found and mended: the beat capture at P + 5 and P + 6 holds only
when no beat of the line before is still to be sent, the wait rule read as
waiting whenever a beat is held, and the specification's flop, scan chain
and clock gate counts were those of the old RTL. That review ran on trial
A's RTL, before the FIFO went to 24 beats.

Mutants and coverage
--------------------

``signoff run signoff/svendborg_wdb.toml --only
lock,design,bench,mutants,coverage -j 5`` on the new RTL: 12 of 12 bench
runs pass, coverage 99.4% of lines and 98.7% of branches, mutants 28 of 30
(bar 26) and 17 of 20 in control logic (bar 14), in 1,030 s for the mutant
check. The survivors are 17 (``wdb_epoch.sv:31``, bit 20 of the epoch
position) and the control mutants 101 (``wdb_ring_node.sv:119``), 106
(``wdb_count_table.sv:82``), known from
runs/2026-12-20-mutant-survivors.rst, and two that the edits brought into
the draw: 25 (``wdb_write_queue.sv:274``, one age bit of subchannel 2 stuck
at 0) and 108 (``wdb_write_queue.sv:142``, the bank compare of a row hold
set stuck at 1).

Partition layout: partition-rebuild-4
-------------------------------------

``make -j2 abstract-wdb_subchannel place-svendborg_wdb`` from an empty build
folder, on the RTL of commit ``74e0ab1``, 8 threads for the partition, from
03:37 to 05:12 (1 h 35 min to the routed abstract). Areas below leave out
the two counter SRAMs (1,404.5 um2).

.. code-block:: text

   stage            setup SS (ps)   hold FF (ps)   cell area (um2)   other
   synthesis                                       8,188             41,787 cells, 11,985 flops
   place            +21.5           -0.2           7,878             13 chains, 1 lockup latch
   tree             +17.3           +6.4           8,790
   global route     +10.8           +6.3           8,871             0 overflows
   route                                                             0 violations
   final            +14.6           +3.7           8,911             ECO: no shift hold pin missed
   sign-off         +14.6           +6.0           8,813.3           power 14.77 mW, IR 0.69%

The outline is 59.184 x 315.36 um (partition-rebuild-3: about 283 um tall),
at 55.4% utilization. ``signoff run signoff/wdb_subchannel.toml -j 6``
(05:12 to 05:35) passed 24 checks and failed structure, crossings, clocks
and record. The first two came from the RTL change: the partition's scan
stitch joins its two small domains in one chain through a lockup latch
(``scan_lockup_1``, now under ``[[allow]]``), and the Gray pointers' top bit,
which synthesis shares with the binary pointer, moved from bit 4 to bit 5
(the crossing entry now names ``write_ptr_q[5]`` and ``read_ptr_q[5]``).
Both checks pass on a rerun with ``--only``, which also renewed the
recorded figures (``--record``) for the larger partition. The clock check
failed on clock pin slew at TT:

.. code-block:: text

   fail slew/func/TT: 73.491 ps (at most 60), u_tracker.u_permute.index_a[2]$_DFF_P_/CLK; 19 of 11986 pins over

The leaf net ``clknet_2_2_0_u_tracker.notice_clk`` (a BUFx12) drives seven
index flops placed from y = 214 to 284 um along the counter SRAMs' pins and a
balance load. It was not repaired and stands in ``signoff/pending``. The
project's own checks on the routed partition:

.. code-block:: text

   scripts/check_clocks.tcl     core_clk skew 70.2 ps (limit 80, pass; 105.1 ps on rebuild-3),
                                insertion 424.0 ps, SRAM offsets -55.5 and -54.6 ps (pass)
   check_utilization.tcl        55.4% (pass)
   check_hold_buffers.tcl       8.49%, 747.9 of 8,813.3 um2 (miss)
   check_slvt.tcl               pass
   scan_shift.py                13 of 13 chains, 11,985 flops, 1 lockup latch (pass)
   xcheck (four-state reset)    pass

The scan simulation first stopped because its reader of the specification's
scan table did not take a table row wrapped over two lines; the row was put
on one line.

Top layout: top-route-30
------------------------

The same build folder, from the partition's early views: synthesis (7,868
flops), floorplan and placement at 7 threads beside the partition, 03:37 to
04:36; the tree at 8 threads from 05:13, once the partition's routed views
were written, to 06:23; the grt stage at 14 threads from 06:24. The die is
604.8 x 623.52 um, since the partition row is taller.

.. code-block:: text

   stage                              setup SS (ps)   hold FF (ps)   other
   place (ideal clocks)               -24.4           -19.3
   tree                               -155.7          +8.1           83,016 cells, 11,920.8 um2, hold buffers 6.03%
   grt, first session                 -238.6          -158.5         89 overflows, 12,671.7 um2, hold buffers 9.65%
   grt, second session                -196.5          -65.0          93 overflows, 12,767.2 um2, hold buffers 9.58%
                                      (core_clk_pin -63.5)

The worst setup path after the tree runs from
``u_drain_feed.g_subchannel[5].beat_data_q[13]`` into partition 5, and the
worst in the top's own logic from ``u_forward.answer_subchannel_q[1]`` to a
pool SRAM, as on the old RTL (reviews F17, F26). The tree's first taps
left pool pairs 3 and 4 from 96 to 142 ps off their offsets, and its pool
clock delays then brought every pool SRAM within 16 ps on placement
estimates (tree stage's log). The worst hold after the first grt session
runs into pool pair 4's SRAM from
``u_pool_alloc.g_subchannel[4].candidate_line_q[4]`` (-158.5 ps at FF); its
cause was not traced. The global route's overflows lie in the tower at x = 546
to 572 um, on the forward gather's ``high_half`` nets and pool read data,
where the old RTL's routes also failed.

The grt stage's second session (``grt_repair.tcl``, 06:53 to 08:08, single
threaded for most of its 74 minutes) read:

.. code-block:: text

   grt repair: routed again, setup -191.9 ps (15.9 min)
   grt repair: slews repaired, setup -275.2 ps (45.2 min)
   grt repair: setup repaired, setup -224.7 ps (72.4 min)
   grt repair: done, setup -196.5 ps (74.2 min)
   Error: grt_repair.tcl, 96 setup slack -196.5 ps at global route is below -100.0 ps: no detailed route

The stage stopped at its floor for a detailed route, so top-route-30 has no
route, ECO or final database, and was not signed off. The paths into the
partitions improved to -63.5 ps (``u_drain_feed.g_subchannel[4].beat_data_q[143]``
into partition 4). The worst path is now the drain feed's own launch select:
from ``u_drain_feed.g_subchannel[0].high_q`` through the select's buffer tree
(fanouts of 10), an OA211 and AOI21 near the pool SRAMs, and then eleven
repeaters of the wire to ``beat_data_q[239]`` for subchannel 0 at the tower's
west edge, 2,010.3 ps of arrival against 1,813.8 ps required. Before the
change the launch register took a two-way AND-OR of the SRAM outputs; the
hold register adds a third source and a select that depends on two more
flops, and this path was not met by the repair. Moving the hold register and
the select beside the launch registers, or decoding the select a cycle
earlier, are the changes that this path points to; neither was tried. Hold
at FF reads -65.0 ps (the ECO's repair was not reached).

Not checked
-----------

The partition's 24-entry read select met timing (partition-rebuild-4);
the top's hold register select did not (top-route-30). The Murphi models
were not rerun, since they model the queue and the notices and not the FIFO
depth or the pool pair.
