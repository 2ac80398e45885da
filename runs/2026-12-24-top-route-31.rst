================================================================
Runs of 2026-12-24 (second part): partition-eco-15, top-route-31
================================================================

Partition: partition-eco-15
---------------------------

partition-rebuild-4 (runs/2026-12-24-drain-path.rst) failed sign-off's
clock check on one figure: 73.5 ps of clock pin slew at TT on 19 pins
(limit 60), behind the tracker's notice clock leaf
``clknet_2_2_0_u_tracker.notice_clk``. The ECO stage already gives a
long clock leaf a copy of its buffer among its far sinks, but it chose
leaves by the name ``clknet_leaf_*``, and the last level of a small
gated tree is named like an inner net. ``flow/scripts/eco.tcl`` now
takes any ``clknet_*`` net that drives no ``clkbuf_*`` cell. On
partition-rebuild-4's route stage database this selects the four leaves
of the notice clock and no other net (a probe of the route database
before the run):

.. code-block:: text

   eco: clknet_2_2_0_u_tracker.notice_clk, 6 of its sinks beyond 35 um driven by clkbuf_2_2_0_u_tracker.notice_clk_far
   eco: clknet_2_3_0_u_tracker.notice_clk, 6 of its sinks beyond 35 um driven by clkbuf_2_3_0_u_tracker.notice_clk_far
   eco: clknet_2_1_0_u_tracker.notice_clk, 7 of its sinks beyond 35 um driven by clkbuf_2_1_0_u_tracker.notice_clk_far
   eco: clknet_2_0_0_u_tracker.notice_clk, 15 of its sinks beyond 35 um driven by clkbuf_2_0_0_u_tracker.notice_clk_far

``make abstract-wdb_subchannel`` then ran the ECO, final and abstract
stages again (8 threads, about 14:50 to 15:28; the ECO took 34 minutes,
one detailed route with no violation). The ECO's own report, on its
extraction:

.. code-block:: text

                         before (route stage)   after
   func  SS  setup       -4.5 ps                +6.6 ps
   func  FF  hold        -0.7 ps                +0.1 ps
   572 cells added, 14 resized; 1,171 nets routed again

``signoff run signoff/wdb_subchannel.toml -j 6 --record`` (from 15:40, about
24 minutes) failed only its clock check, on the pending row ``wdb_subchannel:clocks``,
under which nothing failed any more. The row was removed and the run
repeated (ending at 16:29):

.. code-block:: text

   SIGNOFF PASS wdb_subchannel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS   +6.589 ps   enq_addr_q[25] to _69408_/D
   hold/func/FF    +0.078 ps   act_row_q[11] to u_tracker.black_row[11]/D
   cell area 8,817.3 um2, power 14.77 mW, 49,188 timed endpoints

The hold margin at FF fell from +6.0 to +0.08 ps, on a path into a flop
of the notice clock whose leaf the ECO split, and setup from +14.6 to
+6.6 ps. The timed endpoint count rose from 40,677 to 49,188; its cause
was not traced. The project's own checks on the new final database:

.. code-block:: text

   scripts/check_clocks.tcl     core_clk skew 70.4 ps (pass), insertion 424.9 ps,
                                SRAM offsets -55.7 and -54.8 ps (pass)
   check_utilization.tcl        55.4% (pass)
   check_hold_buffers.tcl       8.52%, 751.1 of 8,817.3 um2 (miss)
   check_slvt.tcl               0.0% (pass)
   scan_shift.py                13 of 13 chains, 11,985 flops, 1 lockup latch (pass)
   xcheck (four-state reset)    pass

Picture of the final partition: runs/2026-12-24-partition-eco-15.png.

Top: select mends and top-route-31
----------------------------------

top-route-30's grt stage had stopped at -196.5 ps on the drain feed's
launch select (review F29): from ``high_q`` of subchannel 0 through the
decode ``~held_valid_q & high_q``, a fanout tree whose first wire had
491 ps of slew, an OA211 and an AOI21 beside the pool SRAMs, then eleven
repeaters to the launch register. Commit ``abfc1c1`` decodes the launch
register's three selects and the hold register's select a cycle ahead,
from the flags' next values, into registers whose only loads are the
select gates (assertion ``selects_decoded``). The top's bench runs pass and
``make drain-rate`` reads the same nine figures, as a cycle-for-cycle
equal change must.

Synthesis, floorplan and placement on that RTL (7 threads, about 14:57 to
15:22, beside the partition's ECO) read:

.. code-block:: text

   worst slack max -71.2 ps   u_forward.answer_subchannel_q -> u_pool.g_pair[*].u_low.u_ram (14 paths)
                     -53.4 ps   u_forward.answer_subchannel_q -> u_pool.g_pair[*].high_line_q
                     +8.8 ps    u_drain_feed.g_subchannel[*].beat_data_q -> partitions
   worst slack min  -19.3 ps

The drain feed's select paths no longer appeared among the misses. The
worst path now ran from the forward's answer subchannel register through
the 8:1 select of the captured partition answers, the read queue's
bypass and the pool's address priority mux into every pool SRAM's
address. Commit ``39ed50e`` selects the asked partition's answer before
its capture, by the last lookup stage's subchannel register, so the
answer leaves a register with no select behind it; again the bench runs
pass and ``make drain-rate`` reads the same figures. Placement again
(7 threads, about 15:53 to 16:16):

.. code-block:: text

   worst slack max -18.9 ps   u_drain_feed.g_subchannel[*].queue_line_q -> scan_out (shift path)
                    +10.2 ps   u_drain_feed.g_subchannel[*].beat_data_q -> partitions
                    +17.6 ps   u_forward.answer_hit_q -> pool SRAM
   worst slack min  -19.3 ps
   design area 185,281 um2, 49% utilization

This is top-route-31's placement (picture:
runs/2026-12-24-top-route-31-place.png). Its tree and grt stage started
at 16:17 on partition-eco-15's routed views, 8 threads for the tree and
14 for the grt stage.

The tree (8 threads, 16:17 to 17:34) and the grt stage's first session
(14 threads, to 18:10):

.. code-block:: text

   stage                              setup SS (ps)   TNS (ps)     hold FF (ps)   other
   tree, before its repair            -397.8                       (SS -101.1)    held_valid_q -> beat clock gate enable
   tree                               -157.2          -107,745.0   +7.8           78,572 cells, 11,439.3 um2, hold buffers 5.67%
   grt, first session                 -164.4          -13,008.9    -140.7         354 overflows, 12,143.4 um2, hold buffers 9.12%
                                      (core_clk -126.0)
   top-route-30, same stages          -155.7 / -238.6  -118,731.0 / -   +8.1 / -158.5  89 overflows

After the tree the worst paths are the pool beat buses into the far
partitions (``beat_data_q`` of subchannel 1 to its partition pin, -157.2
ps: 93 ps clock-to-output, an inverter and eight BUFx4 bus repeaters and
two wire buffers, 847 ps in all, against a window of about 780 ps between
the top's register clock at 799 ps and the partition pin's clock at 383 ps
with its 122.6 ps setup from the partition's view), then the forward
answer into pool SRAM addresses (-117.7 ps) and the drain outputs (-43.5
ps). The global route's 354 overflows lie in the tower's east logic
channel beside pool pair 4 and between x = 545 and 572 um, on the forward
gather's ``high_half`` and ``high_word`` nets and the pool SRAMs' read
data, where earlier routes also overflowed.

The grt stage's second session (``grt_repair.tcl``, 18:10 to 19:07, 14
threads, single threaded for most of its repair):

.. code-block:: text

   grt repair: routed again, setup -155.2 ps (19.0 min)
   grt repair: slews repaired, setup -124.2 ps (40.2 min)
   grt repair: setup repaired, setup -28.8 ps (55.3 min)
   grt repair: done, setup -132.4 ps (57.5 min)
   Error: grt_repair.tcl, 96 setup slack -132.4 ps at global route is below -100.0 ps: no detailed route

   group          setup SS (ps)   worst path
   core_clk_pin   -132.4          beat_data_q -> partition pool_beat_data (19 of the reported paths)
   core_clk       -52.8           u_forward.release_subchannel -> fwd_rsp_data
   phy_clk0 to 3  -28.8           partition -> drain_data ports
   TNS -617.3 ps; hold -72.1 ps at FF; 414 overflows (M6 169, M4 100, M5 71);
   85,946 cells, 12,211.5 um2, hold buffers 9.07%

   top-route-30, same stage: -196.5 ps (core_clk_pin -63.5), hold -65.0 ps at FF, 93 overflows

The repair met -28.8 ps on its own estimate, and the new global route of
the changed nets took the pool beat buses back to -132.4 ps, so the stage
stopped at its floor for a detailed route, and top-route-31 has no route,
ECO or final database and was not signed off. Against top-route-30 the
top's own logic gained 144 ps (core_clk -196.5 to -52.8 ps) and the
global route lost: 414 overflows in place of 93, in the same place, the
east logic channel at the pin edges of the second SRAM row from the top
(picture: runs/2026-12-24-top-route-31-congestion.png, the repair
session's congestion report in 5 um squares). Why the overflow grew was
not traced. The pool beat buses to the far partitions carry about 850 ps
of repeated wire in one core cycle, from a register at the tower's foot
to a partition pin whose clock is about 400 ps earlier than the top's
registers; no repair of this flow has met them, and a mend needs either a
register stage on those buses or faster wires, neither of which was tried.

Mutants
-------

``signoff run signoff/svendborg_wdb.toml --only lock,design,bench,mutants
-j 4`` on the select mends caught 29 of 30 mutants and 18 of 20 in control
logic (CI on commit ``1802099`` read the same). The survivors are 17
(``wdb_epoch.sv:31``), 101 (``wdb_ring_node.sv:119``) and 106
(``wdb_count_table.sv:82``), the ones that runs/2026-12-20-mutant-survivors.rst
explains. Mutant 101's netlist form was read from the mutant check's
mutated netlist: it forces to 1 the value that ``holding_q`` of partition
4's ring node takes when ``response_seen`` is low, so it removes only the
drop of a held frame whose request is not yet raised while the core side
is not running. It therefore differs from the design only when partition
4's core side enters reset in the one ring cycle between the node's taking
a frame's last byte and raising its request, as that record says. A
source-level mutant that instead keeps ``holding_q`` set after the
response, tried by hand in partition 4 alone, failed ``+test=ring_key``,
``+test=reset_core`` and ``+test=tracker`` on the existing reply checks;
it is a different mutant, and no test for mutant 101 was written.
