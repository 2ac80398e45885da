.. ====================================================================
.. design_review.rst
.. Svendborg-WDB review findings and their fixes
.. ====================================================================

###########################
Svendborg-WDB Design Review
###########################

.. sectnum::

======
Method
======

The plan was reviewed before any design work against the requirements and
the plan alone: concrete cases were worked through it, its budgets were
recomputed, and only faults that a failing case shows were reported. The plan
was then fixed. A second review of the fixed plan found four more cases, and
writing the specification and the RTL and the implementation runs found
further ones. Each fix below is part of the specification.

Severity is high where data are lost or wrong or the row-hammer bound can be
broken, medium where capacity, a physical budget or a rule of the interface is
at stake, and low where throughput in a corner case or software recovery is
affected. Tests are runs of the top-level testbench (``+test=NAME``).

============
First review
============

The findings of the first review are below.

+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| ID  | Failing case                               | Severity | Fix, or reason for none                  | Covered by                 |
+=====+============================================+==========+==========================================+============================+
| R1  | One subchannel drains back-to-back lines   | High     | The FIFO holds 24 beats (F6) and a pick  | ``+test=workload``, PHY    |
|     | through an 8-beat PHY FIFO. Each place is  |          | reserves its two places. The partition   | cycles per line on the     |
|     | held about 11 core cycles from the pick to |          | size includes the extra storage.         | worst subchannel           |
|     | the return of the read pointer, so a line  |          |                                          |                            |
|     | every 2.25 core cycles needs about 10      |          |                                          |                            |
|     | beats in use, and 8 beats cap the drain at |          |                                          |                            |
|     | 21 to 23 GB/s against 25.6 GB/s.           |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R2  | With 16 live history entries, a            | High     | One overflow down-counter per bank is    | ``+test=history_overflow`` |
|     | blacklisted row of bank 3 got no record    |          | loaded, or reloaded, with the minimum    |                            |
|     | and the bank was held only until a slot    |          | interval on each overflow and holds the  |                            |
|     | freed. After the done, a queued write to   |          | bank until it reaches zero.              |                            |
|     | the row was picked about 0.5 us after its  |          |                                          |                            |
|     | blacklisting instead of one minimum        |          |                                          |                            |
|     | interval, and repeated overflows let a row |          |                                          |                            |
|     | pass the row-hammer threshold.             |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R3  | A notice blacklists bank 9, row R and      | High     | The enqueue compares against the history | ``+test=tracker``          |
|     | makes its history entry at edge 4 while a  |          | as it is after the edge, including an    |                            |
|     | write to that row is enqueued at the same  |          | entry made and excluding one that        |                            |
|     | edge. Each CAM saw the other side before   |          | expires at that edge.                    |                            |
|     | the edge, so the write got no row hold and |          |                                          |                            |
|     | was picked inside the interval after the   |          |                                          |                            |
|     | done. The same race at an expiry could     |          |                                          |                            |
|     | leave a flag set for good.                 |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R4  | The PHY FIFO's pointer sets were reset by  | High     | Each reset clears both pointer sets and  | ``+test=reset_phy``,       |
|     | different resets. With both pointers at 6, |          | the beats in flight by a handshake into  | ``+test=reset_core``       |
|     | ``rst_phy_n`` alone set the read pointer   |          | the other clock, and each side leaves    |                            |
|     | to 0 and six stale beats were resent, so   |          | its clear only after the other has       |                            |
|     | every later line was paired with the wrong |          | acknowledged.                            |                            |
|     | notice. ``rst_core_n`` alone set the write |          |                                          |                            |
|     | pointer to 0, and the PHY side saw ten     |          |                                          |                            |
|     | beats in an eight-beat FIFO.               |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R5  | ``rst_ring_n`` alone reset the ring's      | High     | The live settings are ``core_clk``       | ``+test=reset_ring``       |
|     | setting register and its request toggle,   |          | registers under ``rst_core_n``. Each     |                            |
|     | and the core side copied the reset value.  |          | ring access crosses as one transfer,     |                            |
|     | A threshold of 0 blacklisted every row and |          | both ends of the crossing reset on       |                            |
|     | stopped the drain, 0xFFFF let a row take   |          | either reset, and a transfer in flight   |                            |
|     | 65,535 activations, and the key was        |          | is dropped.                              |                            |
|     | remapped.                                  |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R6  | With BL 8,192 and RH 32,768, row R had     | High     | The key is taken only while tracking is  | ``+test=ring_key``         |
|     | 8,191 activations under key K1. Loading K2 |          | disabled and enters the permutation in   |                            |
|     | gave R fresh entries, and R took another   |          | one transfer. A key write while tracking |                            |
|     | 8,189 before blacklisting, 40,956 within   |          | is enabled is refused and flagged.       |                            |
|     | the window. A byte-wide key load could     |          |                                          |                            |
|     | remap eight times.                         |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R7  | With in-order allocation, one held entry   | High     | A write takes any free slot, and an age  | ``+test=holds_order``      |
|     | in slot 0 made the queue full after        |          | matrix gives the oldest ready entry in   |                            |
|     | ``WQ_DEPTH`` - 1 more writes, and the      |          | one AND-OR level per entry.              |                            |
|     | shared host port stopped for up to a whole |          |                                          |                            |
|     | minimum interval. With any-slot            |          |                                          |                            |
|     | allocation, a rotating scan from an oldest |          |                                          |                            |
|     | pointer picked a younger entry in slot 2   |          |                                          |                            |
|     | before an older one in slot 30.            |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R8  | A line rewritten while its bank is held    | Medium   | The partition reports a replaced pool    | ``+test=forward``          |
|     | never has a drain read, so under the rule  |          | line on ``line_free_`` in the cycle of   |                            |
|     | of freeing after the drain and forward     |          | the replacement, with a latency no       |                            |
|     | reads its replaced pool line was never     |          | shorter than a lookup hit's. A line is   |                            |
|     | freed. After 64 such rewrites the pool was |          | freed once drained or replaced with no   |                            |
|     | empty and ``host_ready`` stayed low.       |          | forward read pending.                    |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R9  | About 1,850 wires for subchannels 0 to 5   | High     | The drop is budgeted on M7 over the      | Global route of the top    |
|     | must leave the tower inside its footprint. |          | wider foot and on M3 and M5 in the two   |                            |
|     | M7 over a 144 um foot gave about 1,350     |          | channels under the tower and the east    |                            |
|     | usable tracks, so about 500 wires had no   |          | margin.                                  |                            |
|     | track.                                     |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R10 | The partition was sized at 54% from its    | Medium   | The partition is sized for 54% on the    | Utilization script on the  |
|     | synthesized cells, 9,300 um². Scan, the    |          | routed design, and the growth factors    | routed partition           |
|     | clock tree and repairs then raise the      |          | are confirmed on the first routed        |                            |
|     | routed utilization to 62 to 70%.           |          | partition before the outline is frozen.  |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R11 | About 465 pins on a 50 um north edge took  | Medium   | The ``sch_`` pins moved to the west edge | Global route of the top    |
|     | 99% of the usable M7 tracks over           |          | on M4 and are reached down the channel   |                            |
|     | partitions 0 to 4, where the power stacks  |          | from the top's pins on the notch edge.   |                            |
|     | also pass.                                 |          | The north edge keeps 365 pins, 61% of    |                            |
|     |                                            |          | the usable M7 over a partition.          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| R12 | ``rst_core_n`` fell between edges n and    | Medium   | Replaced by the fix of S4.               | ``+test=reset_core``,      |
|     | n+1 while the host streamed.               |          |                                          | reset asserted at several  |
|     | ``host_ready`` was still 1 at edge n+1, so |          |                                          | clock phases               |
|     | the host counted a write as taken while    |          |                                          |                            |
|     | the ingest registers loaded their reset    |          |                                          |                            |
|     | values at that edge.                       |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+

=============
Second review
=============

The findings of the second review, made on the plan with the fixes above, are
below.

+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| ID  | Failing case                               | Severity | Fix, or reason for none                  | Covered by                 |
+=====+============================================+==========+==========================================+============================+
| S1  | With 32 whole lines per pool SRAM, an      | High     | The pool is split into halves, SRAM A    | ``+test=forward``          |
|     | ingest write could wait for its SRAM       |          | low and SRAM B high, and each operation  |                            |
|     | behind a read. A lookup taken one cycle    |          | uses A and then B, so a pair takes one   |                            |
|     | after the write then reached the partition |          | operation per cycle. The ingest write    |                            |
|     | before the delayed enqueue and missed a    |          | goes first, each accepted write is       |                            |
|     | write that had been taken earlier.         |          | written and enqueued at a fixed latency, |                            |
|     |                                            |          | and ``host_ready`` reserves credits and  |                            |
|     |                                            |          | pool lines for all writes in flight.     |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| S2  | ``rst_phy_n`` alone while lines were       | High     | Picked entries stay in the queue as IN   | ``+test=reset_phy``        |
|     | picked but not yet sent. The picked        |          | FLIGHT and keep their pool lines until   |                            |
|     | entries had left the queue and their pool  |          | both beats are sent. A PHY reset returns |                            |
|     | lines were freed, so accepted writes were  |          | them to QUEUED, and ``sch_drain_flush``  |                            |
|     | lost, and after the reset the scheduler    |          | voids the notices of lines not           |                            |
|     | paired its remaining notices with the      |          | completely sent, which are announced     |                            |
|     | wrong lines.                               |          | again.                                   |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| S3  | ``rst_core_n`` alone while the PHY side    | High     | The PHY side starts a line only when     | ``+test=reset_core``       |
|     | was between the two beats of a line, or    |          | both beats are in the FIFO and finishes  |                            |
|     | before the second beat had reached the     |          | a line it has started. The core side     |                            |
|     | FIFO. The clear cut the line and           |          | keeps its write pointer and beats until  |                            |
|     | ``drain_`` carried half a line.            |          | the PHY side has acknowledged the clear. |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+
| S4  | The ready outputs were gated by the        | High     | Assertion and release are both           | ``+test=reset_core``,      |
|     | asynchronous reset, and the reset's        |          | synchronized. The logic is reset from    | reset asserted at several  |
|     | assertion reached synchronous flops        |          | the third synchronizer stage and the     | clock phases               |
|     | directly. An assertion near a clock edge   |          | ready outputs are cleared from the       |                            |
|     | fell inside the setup window of some       |          | second, one edge earlier. No output has  |                            |
|     | flops, and ready fell within a cycle, so   |          | an asynchronous gate.                    |                            |
|     | the host and the block could disagree      |          |                                          |                            |
|     | about a transfer.                          |          |                                          |                            |
+-----+--------------------------------------------+----------+------------------------------------------+----------------------------+

===================================================
Findings from writing the specification and the RTL
===================================================

The cases below were found while working concrete cases through the plan to
write ``specification.rst`` and ``interface.rst`` (F1 to F11), and while
writing the RTL (F12 to F15). The status gives where the fix is made: in the
RTL, in the plan, accepted with the reason given, or open where the weakness
has no fix yet.

+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| ID  | Failing case                               | Severity | Fix, or reason for none                  | Status        | Covered by                 |
+=====+============================================+==========+==========================================+===============+============================+
| F1  | Entry X (bank 2) is older than Y (bank 5), | High     | Completion follows pick order, from a    | Fixed in RTL  | ``+test=holds_order``,     |
|     | and bank 2 is held. Y is picked at P, the  |          | list of the IN FLIGHT slots kept in pick |               | ``+test=forward``          |
|     | done for bank 2 arrives and X is picked at |          | order.                                   |               |                            |
|     | P+2. When Y's beats have been sent, the    |          |                                          |               |                            |
|     | oldest IN FLIGHT entry by age is X, so X   |          |                                          |               |                            |
|     | completes. Its pool line is freed while    |          |                                          |               |                            |
|     | its drain read may still wait behind       |          |                                          |               |                            |
|     | ingest writes, and lookups of X miss while |          |                                          |               |                            |
|     | it is unsent.                              |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F2  | Entry E (bank 3, row R) is picked at P. A  | High     | The history sets and clears the row hold | Fixed in RTL  | ``+test=reset_phy``        |
|     | notice blacklists (3, R) at P+4, and its   |          | flag on QUEUED and IN FLIGHT entries, so |               |                            |
|     | new history entry sets the row hold only   |          | a returned entry keeps it.               |               |                            |
|     | on QUEUED entries. A PHY reset returns E   |          |                                          |               |                            |
|     | to QUEUED with its hold clear, and after   |          |                                          |               |                            |
|     | the done E is picked inside R's interval.  |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F3  | ``rst_phy_n`` clears the read pointer      | High     | The PHY side holds its read pointer      | Fixed in RTL  | ``+test=reset_phy``        |
|     | before the core side has seen its last     |          | until the core side has taken its final  |               |                            |
|     | advance. A line sent just before the reset |          | value. A line whose second beat was sent |               |                            |
|     | is sent again after the flush although its |          | is complete, and all other lines in      |               |                            |
|     | notice stays valid, or a gray pointer      |          | flight are voided and sent again.        |               |                            |
|     | sampled during the jump to 0 completes     |          |                                          |               |                            |
|     | lines that were never sent.                |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F4  | Software disables tracking, loads a new    | Medium   | The key is sealed in ``wdb_settings``    | Fixed in RTL  | ``+test=ring_key``         |
|     | key and enables tracking again. As in R6,  |          | from the first write of 1 to ``CONTROL`` |               |                            |
|     | the counts gathered under the old key no   |          | bit 0 until the next core reset, so a    |               |                            |
|     | longer match their rows.                   |          | key write after a disable is refused and |               |                            |
|     |                                            |          | flagged too.                             |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F5  | Writes to rows of one held bank fill that  | Medium   | None in the block, because the host port | Accepted      | ``+test=full_port``        |
|     | partition's queue. ``host_ready`` must     |          | has one ready. The integration notes     |               |                            |
|     | then be low for every write, because the   |          | require the scheduler to serve RFM       |               |                            |
|     | port cannot see the next write's           |          | requests promptly.                       |               |                            |
|     | subchannel, and the other seven            |          |                                          |               |                            |
|     | subchannels get no writes until the RFM    |          |                                          |               |                            |
|     | done arrives or the interval ends.         |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F6  | Forward reads go before drain reads on a   | Medium   | The top's drain feed holds one beat, so  | Open          | ``+test=drain_rate``       |
|     | subchannel's pool pair, and a drain read   |          | a drain read can follow the last one at  |               | (``make drain-rate``)      |
|     | could not use the cycle after the previous |          | once when the register is empty, and the |               |                            |
|     | one, so with ingest writes and forward     |          | PHY FIFO holds 24 beats (12 lines IN     |               |                            |
|     | hits on a share p of the pair's cycles a   |          | FLIGHT). The host alone at full rate now |               |                            |
|     | drain read took 1 + 1/(1 - p) cycles       |          | drains at 2.000. Forward hits, which     |               |                            |
|     | against 2.25 for a line on the drain port, |          | come in runs behind ingest writes, still |               |                            |
|     | and 16 FIFO beats left 3.5 for its waits.  |          | cost 2.006 to 2.014 at about 9% writes   |               |                            |
|     | The drain fell short of one line every two |          | and 7% forward reads.                    |               |                            |
|     | PHY cycles at loads the host port allows:  |          |                                          |               |                            |
|     | 2.08 to 2.10 at 9% writes and 5% forward   |          |                                          |               |                            |
|     | reads, 2.01 with the host alone at full    |          |                                          |               |                            |
|     | rate.                                      |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F7  | Partition 0 had no channel west of it for  | Medium   | A 9.99 um west margin serves partition   | Fixed in plan | Global route of the top    |
|     | its ``sch_`` pins, and the channels west   |          | 0. The channels under the tower carry    |               |                            |
|     | of partitions 6 and 7 lie under the tower, |          | these 291 wires beside the drop, which   |               |                            |
|     | where the plan allowed only taps and the   |          | then uses 2,101 of 2,571 usable tracks.  |               |                            |
|     | bus drop. Their ``sch_`` pins (204 wires), |          |                                          |               |                            |
|     | scan chains, ring links and ``phy_clk[3]`` |          |                                          |               |                            |
|     | had no path.                               |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F8  | The plan took 3,600 um² of synthesized     | Medium   | The plan uses 4,000 um² and 19%, which   | Fixed in plan | Utilization script on the  |
|     | cells and 12% for scan. The partition      |          | gives a partition of 64.26 x 199.8 um    |               | routed partition           |
|     | holds about 10,300 flops, 4,096 of them in |          | and a die of 603.99 x 480.06 um. The     |               |                            |
|     | the 16-beat FIFO, which take 3,000 um²     |          | factors are still confirmed on the first |               |                            |
|     | before scan, and SDFHx1 adds 0.073 um² per |          | routed partition. The first synthesis    |               |                            |
|     | flop, about 19%. The 59 x 200 um outline   |          | gave 6,520 um² of cells (run             |               |                            |
|     | would route at about 59%.                  |          | 2026-12-20-partition-first-synthesis),   |               |                            |
|     |                                            |          | and the floorplan script now derives the |               |                            |
|     |                                            |          | height from the synthesized area.        |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F9  | A done clears bank b at the edge at which  | Medium   | The set wins. The interface gives the    | Fixed in RTL  | ``+test=tracker``          |
|     | a new blacklisting in b sets its request.  |          | outcome in terms of the two capture      |               |                            |
|     | The plan did not say which wins, so the    |          | edges.                                   |               |                            |
|     | fresh request could be lost and the bank   |          |                                          |               |                            |
|     | released at once.                          |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F10 | A row's history entry expires at the edge  | Medium   | The restart wins, and no write to the    | Fixed in RTL  | ``+test=tracker``          |
|     | at which the row is blacklisted again.     |          | row is picked in between. An expiring    |               |                            |
|     | Clearing the row holds on expiry would     |          | entry is not free for a new row at that  |               |                            |
|     | release queued writes of a row that has    |          | edge.                                    |               |                            |
|     | just been blacklisted.                     |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F11 | A ring reset, or a core reset while a node | Low      | The master times out after 200 ring      | Accepted      | ``+test=reset_ring``       |
|     | waits for its core side, drops a frame,    |          | cycles and sends the frame again, which  |               |                            |
|     | and the master waits for it on             |          | is safe because each register write can  |               |                            |
|     | ``ring_out_`` for good.                    |          | be repeated.                             |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F12 | A host stream rewrites queued lines of one | Medium   | None. The ingest write keeps the pair    | Open          | None yet                   |
|     | subchannel at every edge. Each replacement |          | first because its fixed latency orders   |               |                            |
|     | returns its credit and its old pool line   |          | every lookup after the writes taken      |               |                            |
|     | at once, so ``host_ready`` stays high and  |          | before it. The interface gives the       |               |                            |
|     | the ingest writes that subchannel's pool   |          | forward latency and the drain rate with  |               |                            |
|     | pair in every cycle. Its drain reads and   |          | this condition.                          |               |                            |
|     | forward reads never get the pair, so its   |          |                                          |               |                            |
|     | drain stops, and the in-order forward port |          |                                          |               |                            |
|     | stalls for all subchannels once 8 requests |          |                                          |               |                            |
|     | wait.                                      |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F13 | The same stream brings an enqueue that     | Medium   | None. The interface states when a        | Open          | None yet                   |
|     | matches a QUEUED entry in every cycle,     |          | completion waits and how it delays the   |               |                            |
|     | which keeps ``line_free_`` for the         |          | flush.                                   |               |                            |
|     | replaced lines. A completed line waits in  |          |                                          |               |                            |
|     | the one-entry register, and once that      |          |                                          |               |                            |
|     | register is full every later completion    |          |                                          |               |                            |
|     | waits too. No FIFO places return, so the   |          |                                          |               |                            |
|     | pick and the drain of the subchannel stop, |          |                                          |               |                            |
|     | and after a PHY reset ``sch_drain_flush``  |          |                                          |               |                            |
|     | waits for the lines sent in full.          |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F14 | Frames carry no start marker, and each     | Medium   | None in the block. The integration notes | Open          | None yet                   |
|     | node counts bytes from its ring reset. A   |          | require the master to be reset with the  |               |                            |
|     | ring master that is not reset with the     |          | ring and to time out on a dropped frame  |               |                            |
|     | ring, or that sends a frame before the     |          | before it sends again.                   |               |                            |
|     | last one has come back, leaves a partial   |          |                                          |               |                            |
|     | frame at a node. Every later frame is then |          |                                          |               |                            |
|     | split at the wrong byte, and a value byte  |          |                                          |               |                            |
|     | can be taken as a register number with the |          |                                          |               |                            |
|     | write flag.                                |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F15 | ``MIN_INTERVAL`` is lowered while history  | Low      | None. The hold ends late, which is the   | Open          | None yet                   |
|     | entries are live. Entries made before and  |          | safe side, and the interface gives the   |               |                            |
|     | after the change reach their deadlines at  |          | bound.                                   |               |                            |
|     | the same edge, and the history expires one |          |                                          |               |                            |
|     | entry per cycle, so a row hold ends up to  |          |                                          |               |                            |
|     | 15 cycles late.                            |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F16 | The partition's pins and the pool SRAMs'   | Medium   | The top's SDCs hold every pin to the     | Fixed in SDC  | Run top-place-7            |
|     | pins have no slew limit in their timing    |          | kit's 320 ps with set_max_transition.    |               | (runs/2026-12-20-top-      |
|     | views, so placement left a 640 um wire     |          |                                          |               | floorplan.rst)             |
|     | from the tower to a partition's beat input |          |                                          |               |                            |
|     | pin without a repeater, at a 2.9 ns slew.  |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F17 | The westward pool buses and their          | Medium   | The buses are spread over the row, the   | Fixed in the  | Runs top-place-6 to top-   |
|     | repeaters meet at the tower's foot, over   |          | global router is given M6's full track   | floorplan     | place-16                   |
|     | partitions 5 and 6 and in the channel      |          | count over the partitions, the forward   | and RTL       | (runs/2026-12-20-top-      |
|     | between them, and the forward read crosses |          | read gathers each logic channel on its   |               | floorplan.rst,             |
|     | between the tower's two SRAM channels      |          | own, and the tower is 181.44 um wide     |               | runs/2026-12-20-top-       |
|     | 1,339 times. Five rounds of global routing |          | with 17.28 um row gaps and a 12.96 um    |               | tower.rst), and the top's  |
|     | overflow 128,242 times.                    |          | strip over the row. Five rounds then     |               | routing stage              |
|     |                                            |          | overflow 1,610 times.                    |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F18 | The partition's core_clk tree, behind its  | Medium   | Open. The muxes stand beside their ports | Open          | scripts/check_clocks.tcl   |
|     | port buffer, clock mux and clock gates,    |          | with a BUFx16f root driver, the gates    |               | on the routed partition,   |
|     | reaches its sinks 494 ps after the         |          | are ICGx4 and delay buffers are trimmed  |               | runs partition-route-1 and |
|     | partition's clock port at SS once routed,  |          | (448.1 ps, 95.8 ps of skew, run          |               | -5 (runs/2026-12-20-       |
|     | with 90.3 ps of skew among unscheduled     |          | partition-route-5). The ungated          |               | partition-second-pass.rst) |
|     | sinks, against 300 ps and 80 ps planned.   |          | registers hang on leaf nets up to 100 um |               |                            |
|     | With the top's trunk the 600 ps insertion  |          | long behind padding; a built trunk or    |               |                            |
|     | budget cannot be met.                      |          | grouped registers are not tried yet.     |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F19 | Gate-level runs of the partition inside    | Medium   | The testbench turns the design's         | Fixed in the  | Sign-off gatesim check of  |
|     | the top's testbench start from random or   |          | assertions on only once every reset pin  | testbench     | the partition, seeds 1 and |
|     | all-ones register values and stop at the   |          | has been held low for six ring cycles    |               | 3 and the all-ones start   |
|     | first or second core edge, on the pool     |          | ($assertoff and $asserton in             |               |                            |
|     | allocator's and the forward unit's         |          | tb/svendborg_wdb_tb.sv). Nothing in the  |               |                            |
|     | assertions. The reset synchronizers have   |          | design changes; the assertions are not   |               |                            |
|     | no reset of their own, so the synchronized |          | checked while the resets are held.       |               |                            |
|     | core reset, which disables the assertions, |          |                                          |               |                            |
|     | can read high before every domain has been |          |                                          |               |                            |
|     | reset. The RTL fails the same way from the |          |                                          |               |                            |
|     | same start values; it passed only from an  |          |                                          |               |                            |
|     | all-zero start.                            |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F20 | core_clk enters the top at the notch's     | Medium   | Open. The port, or the partitions'       | Open          | The top's tree stage       |
|     | corner, 575 um from partition 0's clock    |          | clock pins, must move, or the limit be   |               | (flow/settings/            |
|     | pin. The top's trunk to the partition pins |          | revisited with the chip's clock plan.    |               | svendborg_wdb.cts.tcl),    |
|     | takes 429 ps at SS, so with the            |          | The tower's tree is built to the same    |               | run top-route-1            |
|     | partition's own tree the flops are about   |          | total, so the levels stay balanced.      |               |                            |
|     | 887 ps from the port, against 600 ps.      |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F21 | The top has no register on phy_clk, and    | Low      | Open. The drain outputs miss their       | Open          | The top's tree stage,      |
|     | its partitions' chain ends start on the    |          | 560 ps budget by about 16.5 ps at SS     |               | run top-route-1            |
|     | port clocks, so sign-off's mean arrival at |          | after the tree. The SDC times the scan   |               |                            |
|     | the registers falls back to the ideal edge |          | chain ends against the top's domain      |               |                            |
|     | for the drain and scan_out budgets, and    |          | clock instead, whose registers are built |               |                            |
|     | the partitions' insertion counts against   |          | to the partitions' insertion.            |               |                            |
|     | the port budget.                           |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F22 | The top's bottom row has its VSS rail half | Medium   | Fixed in the floorplan at commit         | Closed        | sign-off grid check on the |
|     | outside the die, and the rail at the       |          | f899153: the core stops one row inside   |               | top trial top-route-17b:   |
|     | notch's south edge is cut into pieces, so  |          | the die's south and north edges, and the |               | 7 of 7 items pass          |
|     | neither gets vias and 383 VSS pins and     |          | last row under the notch starts at the   |               |                            |
|     | shapes are cut off from the grid.          |          | tower.                                   |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F23 | The partition's port budgets in the        | Medium   | Open. The two must be brought to one set | Open          | partition sign-off, run 6  |
|     | specification (826 ps outside on the top's |          | of figures, derived again from the top's |               | after partition-eco-14;    |
|     | buses, 570 ps on the scheduler pins)       |          | routed paths.                            |               | flat timing on the top     |
|     | differ from its SDC and sign-off           |          |                                          |               | trial top-route-17b (up to |
|     | configuration (700 and 550 ps), so the     |          |                                          |               | 271 ps setup and 78 ps     |
|     | partition is timed against looser budgets  |          |                                          |               | hold across the edge) and  |
|     | than the plan gives it.                    |          |                                          |               | on top-route-21 (213 ps    |
|     |                                            |          |                                          |               | setup into partition 3, 38 |
|     |                                            |          |                                          |               | ps hold from the ``sch_``  |
|     |                                            |          |                                          |               | inputs of partition 2)     |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F24 | The tower's channel logic crowds beside    | High     | Partial placement blockages of 25% over  | Open          | top trial top-route-17b;   |
|     | SRAM row 1: the forward read, the drain    |          | the channels beside SRAM rows 0 and 1,   |               | top-place-20; top-         |
|     | feed of the nearest partitions and the     |          | dropped before legalization: the short   |               | route-21; top-place-22 and |
|     | ingest's write data put 876 and 798 um2 of |          | global route leaves 533 overflows in     |               | 22b; top-route-23; top-    |
|     | cells into the two channels there, four    |          | place of 1,701, and the route stage      |               | route-35                   |
|     | times as much as beside row 2, and the     |          | 22,317 violations after two rounds, most |               |                            |
|     | detailed router leaves about 40,000        |          | at the gap over row 1, where the         |               |                            |
|     | violations after two rounds.               |          | ``fwd_`` pins had gathered. Those pins   |               |                            |
|     |                                            |          | are now shared over the four gaps and    |               |                            |
|     |                                            |          | the top band, and the scheduler pins     |               |                            |
|     |                                            |          | drawn at the wire width: the route       |               |                            |
|     |                                            |          | stage's global route leaves 44           |               |                            |
|     |                                            |          | overflows, and two detailed-route rounds |               |                            |
|     |                                            |          | 10,780 violations, 92% of them in the    |               |                            |
|     |                                            |          | tower, most where the two SRAM pin       |               |                            |
|     |                                            |          | channels cross the gaps over rows 0 and  |               |                            |
|     |                                            |          | 1. Blockages over the full channel       |               |                            |
|     |                                            |          | height moved the logic into the gap (972 |               |                            |
|     |                                            |          | overflows). The top's ECO routes every   |               |                            |
|     |                                            |          | net again, to the router's end, which    |               |                            |
|     |                                            |          | takes about three hours. A trial that    |               |                            |
|     |                                            |          | kept the route stage's wires and routed  |               |                            |
|     |                                            |          | only the ECO's changed nets, through the |               |                            |
|     |                                            |          | global router's incremental mode, did    |               |                            |
|     |                                            |          | not converge on top-route-35: its 14,982 |               |                            |
|     |                                            |          | changed nets, most in the tower, left    |               |                            |
|     |                                            |          | 34,170 violations after six rounds       |               |                            |
|     |                                            |          | (3,865 for a route of every net on       |               |                            |
|     |                                            |          | top-route-26), and the router stopped    |               |                            |
|     |                                            |          | twice on a pin without an access point   |               |                            |
|     |                                            |          | (DRT-1231), which starts the route again |               |                            |
|     |                                            |          | (flow/trials/eco_incremental_route.tcl). |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F25 | The ECO stage holds the shift hold delay   | Medium   | At the top the repairs run with the      | Open          | top-route-23's ECO stage   |
|     | chains dont_touch through its repairs. At  |          | chains released; after each repair every |               | (flow/settings/            |
|     | the top, repair_design splits the loads of |          | chain cell is checked, a resized one is  |               | svendborg_wdb.eco.tcl)     |
|     | a net that feeds a chain's first cell      |          | given its delay cell back (about 500     |               |                            |
|     | (pool SRAM write data), and the dont_touch |          | after each repair_design and 155 after   |               |                            |
|     | load stops the stage with RSZ-3006.        |          | each setup repair) and a removed one     |               |                            |
|     |                                            |          | stops the stage. The partition's ECO     |               |                            |
|     |                                            |          | stage keeps the chains held, so it would |               |                            |
|     |                                            |          | stop the same way on such a net. The     |               |                            |
|     |                                            |          | restored cells may leave slews that the  |               |                            |
|     |                                            |          | repair had fixed, and the chains sit on  |               |                            |
|     |                                            |          | setup paths that the setup repair tries  |               |                            |
|     |                                            |          | to speed up.                             |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F26 | The forward read's gather sets the top's   | Medium   | Open. A select decoded a cycle earlier   | Open          | top-route-24's ECO stage   |
|     | worst setup path after the route           |          | into one register a pool pair (commit    |               | (runs/2026-12-22-make-     |
|     | (top-route-24, -277.1 ps at SS before the  |          | 7ba537a, same latency, with an assertion |               | signoff.rst); top-place-25 |
|     | ECO): low_hit_q and low_subchannel_q are   |          | that it equals the old decode) met       |               | (runs/2026-12-22-early-    |
|     | decoded into eight pair selects, each of   |          | setup at placement (+13.0 ps against     |               | views.rst)                 |
|     | which fans out to 256 AND-OR gates across  |          | -17.3 ps) but the placement's short      |               |                            |
|     | the tower's SRAM columns; the flop and the |          | global route then overflowed 783 times,  |               |                            |
|     | decode's NOR2 switch at 270 and 277 ps     |          | 458 of them in the tower's east column   |               |                            |
|     | slew. The ECO's repairs leave -237.8 ps.   |          | between SRAM rows, against 57 with the   |               |                            |
|     |                                            |          | old RTL on the same views and threads    |               |                            |
|     |                                            |          | (top-place-25 and top-place-25-ab). The  |               |                            |
|     |                                            |          | change was reverted.                     |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F27 | After a PHY clear the pick resumed while   | High     | The pick stops while half the FIFO's     | Fixed in RTL  | ``+test=reset_phy_reads``; |
|     | pool reads from before it still waited,    |          | places in pool reads are outstanding (12 |               | the partition bench at     |
|     | because the limit of 8 IN FLIGHT lines     |          | lines), those made before a clear        |               | depths 32, 40 and 48       |
|     | counts only lines picked since the clear.  |          | included, so the top's read queue and    |               |                            |
|     | With the pool pair kept busy by rewrites   |          | the counts are bounded for every         |               |                            |
|     | and forward hits, the ninth read           |          | WQ_DEPTH. The first pick after a PHY     |               |                            |
|     | overflowed the top's 8-entry drain read    |          | reset can wait for old reads.            |               |                            |
|     | queue after one reset, and after four      |          |                                          |               |                            |
|     | resets 32 outstanding lines wrapped the    |          |                                          |               |                            |
|     | partition's 5-bit counts, so a line read   |          |                                          |               |                            |
|     | before the clear left as the line of a     |          |                                          |               |                            |
|     | newer notice.                              |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F28 | A frame to KEY with both the write and the | Low      | The sealed-key refusal leaves out frames | Fixed in RTL  | ``+test=ring_key``         |
|     | read flag, after the key was sealed, was   |          | with the read flag.                      |               |                            |
|     | refused as a malformed frame but also set  |          |                                          |               |                            |
|     | STATUS.KEY_REFUSED, which only a refused   |          |                                          |               |                            |
|     | KEY write may set.                         |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F29 | The drain feed's one-beat hold register    | Medium   | The launch register's three selects and  | Fixed in RTL  | top-route-31 placement and |
|     | (F6) gave each launch register a third     |          | the hold register's select are decoded a |               | grt stage; bench runs and  |
|     | source and a select decoded from three     |          | cycle ahead, from the flags' next        |               | make drain-rate (same      |
|     | flops. On top-route-30 that select set the |          | values, into registers whose only loads  |               | figures)                   |
|     | top's worst setup path after the grt       |          | are the select gates (assertion          |               | (runs/2026-12-24-top-      |
|     | stage's repair: from high_q of subchannel  |          | selects_decoded). Cycle for cycle the    |               | route-31.rst)              |
|     | 0 through a buffer tree of fanout 10 and   |          | same behaviour. On top-route-31 no drain |               |                            |
|     | an AOI21 near the pool SRAMs, then eleven  |          | feed select path is among the misses at  |               |                            |
|     | repeaters to the launch register at the    |          | placement or after the grt stage (top's  |               |                            |
|     | tower's west edge, -196.5 ps at SS, so the |          | own logic -52.8 ps there, elsewhere);    |               |                            |
|     | flow stopped before its detailed route.    |          | routed figures are open.                 |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F30 | The forward's pool address started at      | Medium   | The asked partition's answer is selected | Fixed in RTL  | top-route-31 placement;    |
|     | answer_subchannel_q, which selected one of |          | before its capture, by the last lookup   |               | bench runs and make drain- |
|     | the eight captured partition answers ahead |          | stage's subchannel register, so the      |               | rate (same figures)        |
|     | of the read queue's bypass and the pool's  |          | answer leaves a register with no select  |               | (runs/2026-12-24-top-      |
|     | address priority mux into every pool SRAM. |          | behind it. Cycle for cycle the same      |               | route-31.rst)              |
|     | It was the worst path in the top's own     |          | behaviour. The path then read +17.6 ps   |               |                            |
|     | logic on earlier tops (F17, F26) and on    |          | at placement.                            |               |                            |
|     | top-route-31's first placement (-71.2 ps   |          |                                          |               |                            |
|     | at SS, ideal clocks).                      |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F31 | The pool beat buses into partitions 0 to 5 | High     | Each beat register of partitions 0 to 5  | Open          | runs/2026-12-25-top-       |
|     | carry about 700 ps of repeated wire in one |          | and its output inverter are moved, right |               | route-33.rst;              |
|     | core cycle. With their beat registers in   |          | after global placement, to the place on  |               | runs/2026-12-24-top-       |
|     | the tower, whose clock arrives at 825 ps,  |          | its wire's planned course nearest the    |               | route-32.rst               |
|     | and the partition pins' clock at about 420 |          | middle of the course from the register   |               |                            |
|     | ps with -117 ps of setup at the pin in the |          | to the pin; the places on the pin's side |               |                            |
|     | partition view, every far bus missed by    |          | repeat its output, the others its input  |               |                            |
|     | 185 to 189 ps after the tree, while the    |          | (flow/settings/svendborg_wdb.place.tcl). |               |                            |
|     | registers' own inputs had 677 ps to spare  |          | The tree's first leaf balance takes its  |               |                            |
|     | (top-route-32; -251.2 ps after its grt     |          | target from the other leaves             |               |                            |
|     | stage).                                    |          | (flow/settings/svendborg_wdb.cts.tcl).   |               |                            |
|     |                                            |          | No RTL or interface change. On top-      |               |                            |
|     |                                            |          | route-33 the buses read +15.5 ps after   |               |                            |
|     |                                            |          | the tree; routed figures are open.       |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F32 | The top's tree was balanced on placement   | High     | The tree stage estimates the top's clock | Open          | runs/2026-12-25-top-       |
|     | estimates with M6's wire resistance, while |          | wires on M5, and feeds each pool SRAM    |               | route-33.rst,              |
|     | the global router lays most clock wire in  |          | tap from the core clock mux by a trunk   |               | runs/2026-12-26-top-       |
|     | the tower on M4 and M5 (1.7 times M6's).   |          | of its own, which the pool clock delays  |               | route-35.rst               |
|     | On top-route-33's global route a launch    |          | bring to its offset                      |               |                            |
|     | and a capture register in the tower came   |          | (flow/settings/svendborg_wdb.cts.tcl).   |               |                            |
|     | 214 ps apart (-154.7 ps setup, -155.3 ps   |          | On top-route-34 every pool SRAM read     |               |                            |
|     | hold at FF), and ten of the sixteen pool   |          | -26.5 to -52.9 ps against -60 ps after   |               |                            |
|     | SRAM taps ended late against their         |          | the tree, but on its first global route  |               |                            |
|     | offsets, up to 151 ps, so that the hold    |          | the clock sinks spread from 576 to 1,314 |               |                            |
|     | repair padded the SRAMs' inputs (hold      |          | ps (842 to 1,058 ps estimated) and setup |               |                            |
|     | buffers 11.94%).                           |          | read -224.3 ps: the balance on placement |               |                            |
|     |                                            |          | estimates still does not hold on the     |               |                            |
|     |                                            |          | routed clock. On top-route-35's global   |               |                            |
|     |                                            |          | route the core clock mux's output net,   |               |                            |
|     |                                            |          | which feeds the sixteen trunks, read     |               |                            |
|     |                                            |          | 592.6 ps of slew and the trunks' first   |               |                            |
|     |                                            |          | buffers up to 749.3 ps (limit 320). Not  |               |                            |
|     |                                            |          | mended.                                  |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
| F33 | Scan chains stitched by location run       | Medium   | Not mended.                              | Open          | runs/2026-12-25-top-       |
|     | between the beat registers on their wires  |          |                                          |               | route-33.rst               |
|     | in the row, whose clock comes up to 200 ps |          |                                          |               |                            |
|     | after the tower's registers, and the       |          |                                          |               |                            |
|     | tower's registers. On top-route-34 the     |          |                                          |               |                            |
|     | tree stage's hold repair began at -154.1   |          |                                          |               |                            |
|     | ps on a wire register's scan input and put |          |                                          |               |                            |
|     | in 10,351 hold buffers beside 2,864 scan-  |          |                                          |               |                            |
|     | path delay cells (hold buffers 8.29%).     |          |                                          |               |                            |
+-----+--------------------------------------------+----------+------------------------------------------+---------------+----------------------------+
