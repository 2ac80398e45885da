Partition third pass: ECO routing, clock leaves and SRAM taps
=============================================================

The second pass (run ``partition-route-5``) missed sign-off on setup,
hold, slew, clock pin slew and one M3 corner spacing marker, and its
tree missed the skew, insertion and SRAM offset targets. The ECO
stage's third run on it (``partition-eco-5``) met hold and slew, but
left setup at -38.8 ps and 160 routing violations after 48 minutes.
This pass finds the cause of that regression, changes how the ECO
stage routes, rebuilds the tree with smaller leaf clusters (run
``partition-route-6``) and runs the ECO on both routed databases. All
runs were pinned to 8 cores, beside a run of the top.

ECO regression on run 5
-----------------------

The repair round ended at setup +22.1 ps on estimated wires, and the
routed result read -38.8 ps. The new worst paths end at
``u_write_queue.init_q[4]``, ``superseded_q[3,5,15]`` and
``u_phy_crossing.used_q[1]``, and all run through ``_40290_``, an OR4x1
that the setup repair had sized up to OR4x2. Both of its nets were
routed again, and both came back longer:

.. code-block:: text

   net       driver      load          route stage   ECO
   _15801_   _40289_/Y   _40290_/D     5.2 fF        14.3 fF   (22.4 um of M5 -> 75 um on M2 to M5)
   _15802_   _40290_/Y   _40307_/A     15.3 fF       19.3 fF
   init_q[4] setup: +1.8 ps -> -38.8 ps (_40289_ XOR2x2 137.9 ps, its wire 20.5 ps)

The stage took the wires off the 992 changed nets and ran
``global_route``, which routes only nets without wires and counts no
kept wire. With the route stage's 25% track reserve, the changed nets
overflowed among themselves, and the overflow rounds sent them on
detours: ``_15801_`` got 93 guides in a repeat of that session and 9
without the reserve. The detailed router then had to fit those routes
between the kept wires of the other 46,400 nets. Of its 160 markers,
149 involve a net routed again: 118 against a kept net, 24 against the
VSS or VDD grid and 7 between two such nets. The 75 shorts are 52 on M2
between a new and a kept net, 9 on M3 against the grid and 14 others.

The two hours went to four runs. Three stopped on DRT-1231 about 12
minutes into the detailed route (the first had no retry, the second
did not find the pin's name and the third its cell). In the fourth (48.0 min),
extraction, slack sessions and repair took 8.5 minutes and the first
detailed route 21.4: it stopped on DRT-1231 in iteration 2, started
again from pin access, and from iteration 4 ran 60 idle iterations at
160 markers. The second DRC round took 14.1 minutes and changed
nothing. The same run also left its 20 shift-mode delay cells off the
supply: they were ``dont_touch`` for the repair, and ``global_connect``
passes over such cells (``ODB-0383``, 20 times).

Fix
---

The changed nets alone are routed globally, with no track reserve, and
every other net keeps the route stage's guides. Every signal wire is
then destroyed, and the detailed router routes all nets along their
guides, as the route stage does. A first version that routed every net
globally again (``partition-eco-6``) routed clean in 21 minutes, but
its new guides changed 1,163 nets by more than 1 fF and setup fell to
-73.6 ps. The delay chains lose ``dont_touch`` after the repair, before
``global_connect``. On run 5 the stage now reads:

.. code-block:: text

   eco: round 1, setup 22.1 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
   eco: detailed route 1, 0 violations (53.3 min)
   func slow setup wns 17.7 ps;  func fast hold wns 2.2 ps;  shift fast hold wns -1.0 ps (2 endpoints)

Clock tree
----------

The tree stage's estimate (``set_wire_rc -clock -layer M5``) predicts
clock pin slew well: 79.8 ps at TT at ``u_drain_pick.bank_held_q[9]``
for run 5's tree, where sign-off read 80.7 ps. That pin hangs on a
leaf of 30 flops spread over 28.6 x 83.4 um with 161 um of wire:

.. code-block:: text

   clkbuf_leaf_3_core_root_regs/Y (BUFx12)   fanout 30   44.6 fF   slew 60.6 ps   (SS)
   u_drain_pick.bank_held_q[9]$_DFF_P_/CLK                          slew 91.9 ps   wire 24.7 ps

Clusters of 30 flops within 40 um still read 86.6 ps at the tree
stage, and 20 flops within 40 um 53.3 ps, so the leaf buffer's load
sets the slew more than the leaf's span. Run 6 uses 20 within 40 um,
and sign-off's clock check passes on it.

The spread does not follow the estimate. By sink group, run 5's routed
arrivals differ from the tree stage's estimate of the same tree in both
directions, so no single wire resistance fits them (the platform's
51 ohm/um read 109 ps of spread, 35 ohm/um 90 ps). The table gives the
late arrivals at SS in ps.

=====================================  =====  ===============  ===============  ==========
Group (run 5)                          Sinks  Routed           Tree stage       Mean shift
=====================================  =====  ===============  ===============  ==========
Write queue entries (32 gates)         1184   368.0 - 448.1    365.4 - 417.6    +25.7
Notice gate                              41   399.5 - 419.7    374.0 - 387.7    +31.9
Ungated registers                      1673   390.1 - 433.6    398.8 - 436.2    -4.3
History entries                         624   360.9 - 422.9    375.7 - 408.0    -7.4
Overflow banks                          512   355.4 - 418.4    372.1 - 416.9    -16.0
PHY FIFO places                        4096   352.4 - 387.1    377.4 - 397.7    -18.2
Beat register                           256   352.3 - 368.4    377.5 - 391.1    -24.1
Age tables A and B                     1024   354.1 - 365.2    366.9 - 379.1    -12.2, -17.2
=====================================  =====  ===============  ===============  ==========

Run 6's smaller leaves did not narrow it. Before its ECO the routed
spread was 115.1 ps, from three early gates (``u_overflow.g_bank[10]``
at 336.4 ps, ``g_bank[15]`` at 342.0 ps, ``u_history.g_entry[8]`` at
350.3 ps) to the ungated registers at 451.4 ps. Pads on early gates,
set on the extracted tree, were tried in the ECO stage
(``clock_balance.tcl``). On run 5, 39 pads would have brought the
spread to 65.0 ps, but they moved the clock of whole gated branches by
20 to 50 ps, the repair then found 1,086 hold endpoints and the shift
check 194 chains to add, and the hold repair stopped with ``RSZ-3009``
(``partition-eco-7``). The pads are off (``pad_gates 0``).

The SRAM taps were the schedule step's coarsest part: tree nets lie 25
to 35 ps apart, run 5's taps were placed 4.9 and 12.9 ps from their
offset, and they ended at -75.3 and -77.5 ps. The tree stage now tries
each tap at six sizes (0.7 and 0.1 ps at that step in run 6), and the
ECO stage sets each tap again on the extracted tree, with up to two
buffers between the tap and the SRAM, all of BUFx4 or larger. Run 6's
tree stage picked BUFx2 taps, which gave the SRAM clock pins 81.2 and
78.2 ps of slew at TT once routed, until the ECO replaced them. A first
version put the extra buffers ahead of the tap, on the tree net; an
edit drops the extracted parasitics of the net it touches, and the
repair then saw 563 hold endpoints and stopped with ``RSZ-3009``
(``partition-eco-8``).

.. code-block:: text

   clock balance: u_tracker.u_table_a.u_sram.u_ram/clk tap, 2 buffers after, BUFx6f_ASAP7_75t_L, 15.5 -> -0.1 ps from its offset
   clock balance: u_tracker.u_table_b.u_sram.u_ram/clk tap, 2 buffers after, BUFx8_ASAP7_75t_L, -13.2 -> -1.7 ps from its offset
   pass  offset u_tracker.u_table_a.u_sram.u_ram/clk: -53.4 ps (scheduled -60, within 15)
   pass  offset u_tracker.u_table_b.u_sram.u_ram/clk: -57.3 ps (scheduled -60, within 15)

Results
-------

.. image:: 2026-12-21-partition-third-pass.png

The table gives run 5 before (sign-off of ``partition-route-5``), run 5
after ``partition-eco-10`` (the stage's own sessions, and its clocks
timed on the stage's extraction; not signed off) and run 6 after
``partition-eco-11`` (sign-off, and ``scripts/check_clocks.tcl`` on
sign-off's slow extraction). Times are
at 8 threads for the route stage, and at 3 and 5 threads for the two
ECO runs, which ran side by side.

=====================================  =================  =================  =================
Figure                                 Run 5              Run 5, ECO 10      Run 6, ECO 11
=====================================  =================  =================  =================
Setup WNS at SS (ps, endpoints)        -17.1 (28)         +17.7              -18.2 (1)
Func hold at FF (ps)                   -17.1 (7)          +2.2               met (+1.5 stage)
Shift hold at FF (ps, endpoints)       -17.1 (21)         -1.0 (2)           -6.4 (81)
Slew misses at SS                      11                 0                  0 (electrical met)
Clock pin slew at TT (ps, limit 60)    80.7               81.3               met
Routing violations                     1 (M3)             0                  0 (routing met)
core_clk spread (ps, limit 80)         95.8               93.5               107.5
core_clk insertion from port (ps)      448.1              446.7              444.7
SRAM offsets (ps, -60 within 15)       -75.3, -77.5       -51.0, -55.2       -53.4, -57.3
Hold buffers (% of cell area, max 8)   7.31               7.65               8.39
ECO run time (min)                     48.0 (eco-5)       59.6               39.9
=====================================  =================  =================  =================

Run 6's setup miss is one port path, ``pool_beat_valid`` to
``u_beat_gate.u_icg/ENA``, which the stage's session read as met. Its
shift-mode hold misses are PHY FIFO beats into
``u_phy_crossing.drain_data[*]/D``, paths between domains that only the
shift mode times. Before the ECO they were within the 10 ps margin but
met (``drain_data[207]`` at +0.1 ps), and the stage leaves such pins to
the functional repair, which does not time them. The new detailed
route then took up to 6.5 ps from them.

Sign-off
--------

``signoff run signoff/wdb_subchannel.toml`` on run 6's ``6_final``
(after ``partition-eco-11``) took 30 minutes and ended ``SIGNOFF FAIL``.
Routing, DRC, clocks and electrical failed only on their pending rows,
which are now removed: the M3 corner spacing marker is gone, no pin
misses its slew, and clock pin slew at TT is met. Grid, IR, LVS (with
the delay chains now on the supply), equivalence, crossings, gate-level
simulation, bench, coverage, mutants and power (14.5 mW) passed. Slack
is open:

.. code-block:: text

   fail setup/func/SS: -0.018224 ns (at least 0), pool_beat_valid to u_beat_gate.u_icg/ENA; 1 of 19963 endpoints miss
   fail hold/shift/FF: -0.006381 ns (at least 0), u_phy_crossing.g_place[9].beat_q[207]$_DFF_P_/QN to
     u_phy_crossing.drain_data[207]$_DFF_P_/D; 81 of 19970 endpoints miss

The project's own scripts on the same database:

.. code-block:: text

   FAIL  skew wdb_subchannel core_clk: 107.5 ps (at most 80)
   info  insertion core_clk: 444.7 ps from the port
   pass  offset u_tracker.u_table_a.u_sram.u_ram/clk: -53.4 ps (scheduled -60, within 15)
   pass  offset u_tracker.u_table_b.u_sram.u_ram/clk: -57.3 ps (scheduled -60, within 15)
   HOLD BUFFER CHECK FAIL: wdb_subchannel: hold buffers are 8.39% of the cell area (under 8%)
   SCAN SHIFT PASS    (1956 shift cycles, 13622 output bits compared)
   XCHECK PASS        (the 6_final netlist)

``make final-wdb_subchannel`` and ``make abstract-wdb_subchannel
ABSTRACT_SOURCE=6_final`` rebuilt the GDS and the views; the abstract's
LEF is the same as run 5's, line for line, so the top's outline, pins
and straps are unchanged.

Not done
--------

Run 5's ECO (``partition-eco-10``) was not signed off, since sign-off
reads only the build's own ``6_final``, which holds run 6, and its
clock figures come from the stage's extraction rather than sign-off's.
By those it leads run 6 on setup (+17.7 ps), shift-mode hold (-1.0 ps
on 2 endpoints), hold buffer area (7.65%) and spread (93.5 ps), and it
misses clock pin slew (81.3 ps at TT) with run 5's leaves.

The shift-mode delay chains go only on pins that miss, and pins within
the margin are left to a functional repair that does not time paths
between domains; every such pin should get a chain. The tree stage's
tap sizes still include BUFx2 and BUFx3, which gave the SRAM clock pins
81.2 ps at TT before the ECO; they were left so that run 6 rebuilds
from its settings. The gate pads stay in ``clock_balance.tcl``, off.
Flat timing with the top, the summed IR drop, utilization, SLVT and the
top's own runs were not run on this database, and the top has not been
placed against the new timing views.

ECO 12 on run 6
---------------

Run 6 after ``partition-eco-11`` missed sign-off on slack alone:

.. code-block:: text

   fail setup/func/SS: -0.018224 ns (at least 0), pool_beat_valid to u_beat_gate.u_icg/ENA; 1 of 19963 endpoints miss
   fail hold/shift/FF: -0.006381 ns (at least 0), u_phy_crossing.g_place[9].beat_q[207]$_DFF_P_/QN to
     u_phy_crossing.drain_data[207]$_DFF_P_/D; 81 of 19970 endpoints miss

The stage's own slow session read the port path at +10.4 ps. Both
sides give it the same required time (1229.8 ps), but sign-off's
arrival is 28.6 ps later, all of it in the input delay. The SDC hangs
port budgets on the register whose clock arrives nearest the mean
(``at_mean_arrival``), and that register is picked from the arrivals
that the session holds when the SDC is read. Sign-off reads the SPEF
first. The ECO stage read the SDC on pins alone, with no wire delay in
the tree, and read the SPEF afterwards. On the same database and SPEF
the two orders give:

.. code-block:: text

   SDC, then SPEF   core_clk reference u_tracker.u_table_a.aged_q[100]   u_beat_gate.u_icg/ENA  1229.84 1219.49   10.35 (MET)
   SPEF, then SDC   core_clk reference u_phy_crossing.g_place[15].beat_q[53]
                                                                          u_beat_gate.u_icg/ENA  1229.84 1248.06  -18.22 (VIOLATED)

The ECO session and its slack sessions now read the extracted
parasitics before the SDC, and again after it for the SDC's loads, as
sign-off does. The early reference had also shown hold misses at FF on
input registers such as ``enq_addr_q[26]`` (-5.8 ps), and the repair
buffered their ports. With the right reference they meet hold, and the
ECO added 535 BUFx2 cells in place of 645.

The shift-mode hold list now carries each path's launch and capture
clock. A pin within the 10 ps margin whose path runs between two scan
clocks gets a chain as a failing pin does, because the functional
repair has no hold check on that path. On run 6 that added 199 pins
(160 of them ``u_phy_crossing.drain_data``, the rest settings registers
loaded from the ring), for 300 chains in all.

.. code-block:: text

   eco: 300 shift hold pins with chains, 199 of them between scan clocks within the margin
   eco: round 1, setup 20.0 ps, hold 10.0 ps, 0 slew and 0 capacitance misses (10.6 min)
   eco: detailed route 1, 0 violations (33.0 min)
   func slow setup wns 16.2 ps;  func fast hold wns 1.5 ps;  shift fast hold wns 1.0 ps

The ECO took 38.8 minutes, the final stage 4.5, both at 8 threads
beside the top's route.

``signoff run signoff/wdb_subchannel.toml`` on the new ``6_final``
took 21 minutes. Every one of the 36 slack items passes, and slack
fails only on its pending row, which is now removed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 746 s
           fail pending/*: nothing fails under the pending row wdb_subchannel:slack: remove the row
   FAIL  clocks       20 of 22 items passed, 1273 s
           fail slew/func/TT: 61.284 ps (at most 60), u_drain_pick.bank_held_q[9]$_DFF_P_/CLK; 5 of 9862 pins over
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.016165, recorded as -0.018224 (within 0.0222)
   SIGNOFF FAIL wdb_subchannel (not signed off): 25 passed; failed: slack, clocks, record

Clock pin slew at TT, met at 58.0 ps after ECO 11, now misses on five
pins, the worst at ``u_drain_pick.bank_held_q[9]`` as in run 5. The stage routes every net again,
the clock leaves too, so a leaf's wiring changes from one ECO to the
next. It stands in the pending list. The record check fails because
setup moved by more than its tolerance from the figure recorded for
ECO 11, and ``runs/signoff.csv`` was not written again.

The table compares sign-off on ``partition-eco-11`` and on
``partition-eco-12``, both on run 6.

=====================================  =================  =================
Figure                                 ECO 11             ECO 12
=====================================  =================  =================
Setup WNS at SS (ps)                   -18.2 (1)          +16.2
Func hold at FF (ps)                   +1.5               +1.5
Shift hold at FF (ps, endpoints)       -6.4 (81)          +1.0
Clock pin slew at TT (ps, limit 60)    58.0               61.3 (5 pins)
core_clk spread (ps, limit 80)         107.5              108.5
core_clk insertion from port (ps)      444.7              446.6
SRAM offsets (ps, -60 within 15)       -53.4, -57.3       -54.2, -57.1
Routing and DRC                        met                met
Cell area (um2)                        7711.4             7723.7
Hold buffers (% of cell area, max 8)   8.39               8.54
Power (mW)                             14.5               14.5
ECO run time (min)                     39.9               38.8
=====================================  =================  =================

The scan shift simulation (12 chains, 1956 shift cycles) and the
four-state simulation pass on the new ``6_final`` netlist, and the
clock figures come from ``scripts/check_clocks.tcl`` on sign-off's slow
extraction. The abstract's LEF is the same as ECO 11's, line for
line.

Not done
~~~~~~~~

Sign-off was not run again after the slack row was removed, so no run
has yet shown the slack check passing without it, and
``signoff run --record`` was not run. The clock pin slew miss was not
repaired. Flat timing with the top and the summed IR drop were not run
on this database. The specification's partition port budgets for the
top's buses (826 ps in and out) and for ``sch_`` (570 ps) are tighter
than the 700 ps and 550 ps of the SDC and the sign-off limits, and the
two have not been reconciled. The final stage's own reports still read the SDC
before the parasitics, so their port paths keep the early reference.
