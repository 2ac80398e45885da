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
