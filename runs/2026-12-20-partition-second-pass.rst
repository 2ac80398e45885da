Partition second pass: clock tree, shift hold, grid and SRAM gap
================================================================

The partition was rebuilt with ``make final-wdb_subchannel`` at 8
threads, starting from synthesis in run 2 and from the tree stage in
runs 3 to 5, and signed off with ``signoff run
signoff/wdb_subchannel.toml`` after runs 2 and 5. Run 3 was stopped in
its tree stage once run 2's sign-off showed the clock pin slew misses,
and run 4 at global route. The tree was first worked out on run 1's
placement in scratch ``clock_tree_synthesis`` sessions, each measured
at the slow corner from the partition's clock port.

Clock tree
----------

In run 1 core_clk reached its latest sink 494 ps after the partition's
port. A trace of that sink at the tree stage gave the cause:

.. code-block:: text

   u_core_clock.u_mux/A1                      AO22x2_ASAP7_75t_R  arr  62.5  net 92 um
   clkbuf_0_core_root/A                       BUFx12_ASAP7_75t_L  arr 145.1  net 41 um
   delaybuf_15_core_clk/A .. delaybuf_12_core_clk/A               4 delay buffers, 150 ps
   u_overflow.g_bank[25].u_gate.u_icg/CLK     ICGx1_ASAP7_75t_R   arr 409.2
   u_overflow.g_bank[25].bank_end_q[12]/CLK                       arr 492.2

The placer had left the domain mux 92 um from its port, and the RVT
two-input mux then drove 41 um to the tree, so 145 ps were spent before
the root. Below the root the tree builder puts the 103 clock gates on
one tree and pads the short gated branches with whole delay buffers of
30 to 40 ps until they match the longest ones (the two 512-flop age
tables and the sixteen 256-flop PHY FIFO places, about 150 ps below
their ICGx1 gates). The padding overshot, and the small branches of the
write queue, history and overflow counters ended 40 ps after the large
ones.

The tree stage now moves each domain mux beside its port buffer with a
BUFx16f after it, swaps the muxes to LVT and the gates to ICGx4 (the
same function), builds leaf clusters of up to 30 flops within 80 um on
BUFx12, and then takes out delay buffers above the latest sink where
that narrows the domain's spread, or adds one ahead of a gate that was
left early. The settings are in ``flow/settings/wdb_subchannel.cts.tcl``,
and ``cts.tcl`` keeps its former behaviour for the top. At the tree
stage of run 2 the mux output moved from 141 to 58 ps, three delay
buffers were taken out and three gates padded:

.. code-block:: text

   clock gates: 103 to ICGx4_ASAP7_75t_L
   delay buffers: 3 removed on core_clk
   gate pads: 3 on core_clk

After routing (``scripts/check_clocks.tcl`` on sign-off's slow
extraction) core_clk reaches its latest sink 448 ps after the port, 46 ps
earlier than in run 1, but the spread grew past its limit and the SRAM
offsets moved out of their window:

.. code-block:: text

   wdb_subchannel   core_clk   9460   350.0   444.3   354.8   94.4     (run 2)
   FAIL  skew wdb_subchannel core_clk: 95.8 ps (at most 80)             (run 5)
   info  insertion core_clk: 448.1 ps from the port
   FAIL  offset u_tracker.u_table_a.u_sram.u_ram/clk: -75.3 ps (scheduled -60, within 15)

At the tree stage the same tree was estimated at 436 ps with a 71 ps
spread. Routing added about 25 ps to the spread: the earliest sinks are
the age tables and a FIFO place at 350 ps, and the latest the ungated
registers of the drain pick and the scheduler ports at 444 ps.

Insertion is still well above the 330 ps planned inside a partition.
After routing the latest sinks are ungated registers on leaf nets up to
100 um long, whose tree the builder pads by three delay buffers (about
95 ps) to the gated branches, and those need four buffer levels below
each gate on nets of 50 to 60 um, because each FIFO place's 256 flops
and each age table are spread over much of the partition's height.
Shorter trees need the gated registers kept together in placement, or a
built trunk, and neither was tried. The same long leaf nets give the
clock pin slew misses.

Shift-mode hold
---------------

In shift mode every domain tree runs on scan_clk behind its mux, and in
run 1 the ring and PHY trees reached their registers 120 to 165 ps
before the core tree. The tree stage now measures each domain's mean
register arrival from scan_clk at the slow corner (with a probe clock
on scan_clk) and puts cells on the scan_clk input of each earlier mux
until it matches, which leaves the functional clocks alone:

.. code-block:: text

   scan clock balance: u_phy_clock.u_mux 348.0 ps -> 421.3 ps (latest 414.0 ps)
   scan clock balance: u_ring_clock.u_mux 268.8 ps -> 411.2 ps (latest 414.0 ps)

Run 2 used delay cells for this. They kept only a third of their delay
at FF, where the trees keep about 60%, and 71 ring-to-core endpoints
missed by up to 16.8 ps at FF (``u_ring_node.frame_q[70]`` to
``u_settings.key[54]/D``). Runs 4 and 5 use tree buffers (BUFx4, BUFx2).
At the tree stage the core side's synchronizer first stages still
missed by 36 ps at SS, because they sit late in the core tree. The
functional mode bounds these paths by ``set_max_delay`` alone, so each
synchronizer input fed from another domain gets two delay cells (HB4,
HB2). Run 2 also showed two chains' first flops missing shift hold from
``scan_in`` by 28 ps at SS, on paths that the functional mode leaves
unconstrained, and runs 4 and 5 add one HB2 on each scan input.

Note that a session with both corners loaded mixes the corners in the
generated clocks' source latency. It showed shift hold at -108 ps where
single-corner sessions, as sign-off runs them, showed -36 ps, so shift
timing was judged one corner a session.

Floorplan, grid and scan ports
------------------------------

The core area equalled the die, so the north and south rows had their
VSS rails on the die edge, half outside it, and pdngen placed no M2 to
M5 via on them. The 574 cut-off pins of run 1 were the taps and fill of
those rows. The core now stops one row (0.27 um) inside both edges, and
both edge rails have their via stacks; sign-off's grid and IR checks
pass (0.46% drop in run 2). The table SRAMs are now 0.48 um (ten M4
tracks) apart, which removed the one M4 spacing marker, and the router
ended with no violation. The stitched scan ports get a BUFx4 each in
the scan stitch step, since ``buffer_ports`` runs while ``scan_in`` has
no loads and ``scan_out`` is tied.

Results
-------

.. image:: 2026-12-20-partition-second-pass.png

The table gives run 1 (before) and runs 2 and 5. Stage figures are the
flow's, with both corners in one session, and are the worst core_clk
slack in ps. Sign-off figures are one corner a session. Clock figures
are from ``scripts/check_clocks.tcl`` on sign-off's slow extraction.

=====================================  ==========  ==========  ==========
Figure                                 Run 1       Run 2       Run 5
=====================================  ==========  ==========  ==========
Tree stage setup / hold FF (ps)        -2.5 / 8.0  13.5 / 5.8  13.5 / 5.8
Global route setup / hold FF (ps)      9.1 / 8.5   5.4 / -6.2  -3.2 / -19.7
Global route overflow                  0           0           0
Final setup WNS / TNS, SS (ps)         -16.7 /     -18.1 /     -17.1 /
                                       -145.5      -70.7       -208.9
Sign-off setup, SS (ps, endpoints)     -16.7 (27)  -18.1 (13)  -17.1 (28)
Sign-off func hold, FF (ps)            -13.9       -10.6       -17.1
Sign-off shift hold, SS (ps)           -140        -28.0       met
Sign-off shift hold, FF (ps)           --          -16.8 (71)  -17.1 (21)
core_clk insertion from port (ps)      494         444.3       448.1
core_clk unscheduled spread (ps)       90.3        94.4        95.8
SRAM offsets, scheduled -60 (ps)       -53.8,      -65.0,      -75.3,
                                       -57.5       -67.4       -77.5
Clock pin slew at TT (ps, limit 60)    pass        88.8        80.7
Port register skew at SS (ps)          pass        61.3        55.0 (pass)
Routing violations                     1           0           1 (M3)
VSS pins cut off the grid              574         0           0
IR drop                                --          0.46%       0.51%
Slew misses at SS (pins)               3 (+1 cap)  4           11
Scan ports without a buffer            5           0           0
Hold buffers (% of cell area)          5.99        7.67        7.31
Utilization                            55.3%       54.5%       54.3%
=====================================  ==========  ==========  ==========

Run 4, with leaf clusters of 20 within 50 um, reached global route with
setup at -61.3 ps and hold at -67.3 ps at FF before repair, against
-28.6 ps in run 2, and its hold repair was still running when it was
stopped. Its leaf nets were no shorter, and its settings were not kept.

Sign-off
--------

Run 5's sign-off ended ``SIGNOFF FAIL``. Grid, LVS, equivalence (with the
ICGx4 gates and LVT muxes), crossings (with the delay cells on the
synchronizer inputs), structure, placement, macros, bench and coverage
passed. IR drop was 0.51% and power 14.2 mW. Grid and IR failed only on
their pending rows, which are now removed, and port register skew now
passes (55.0 ps at SS against 55.6). The misses are below.

.. code-block:: text

   fail setup/func/SS: -0.017127 ns, u_write_queue.row_hold[0]$_DFFE_PP_/QN to u_write_queue.queued[2]$_SDFF_PN0_/D; 28 of 19963 endpoints miss
   fail hold/func/FF: -0.017093 ns, u_write_queue.g_address[23].entry_address_q[15]$_DFF_P_/QN to u_write_queue.g_address[26].entry_address_q[18]$_DFF_P_/SI; 7 of 19944 endpoints miss
   fail hold/shift/FF: -0.017093 ns, (the same scan path); 21 of 19970 endpoints miss
   fail slew/func/SS: 11 pins over; worst _43227_/A 0.3618 ns (at most 0.32)
   fail slew/func/TT: 80.681 ps (at most 60), u_drain_pick.bank_held_q[9]$_DFF_P_/CLK; 63 of 9862 pins over
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (38.84, 47.22)

Shift-mode hold now passes at SS, and its misses at TT and FF are the
write queue address flops that miss in functional mode too (worst on a
scan input): the route stage's hold repair stopped at -19.7 ps at FF on
them (RSZ-0064). The
enq_addr port flops no longer miss hold. The setup misses moved from the
CAM paths of run 1 to the write queue's row hold to queued paths and
are left, with the hold and slew misses, for the ECO stage.

Run 2's sign-off (the same tree with delay cells for the scan clock
balance and no scan input cells) ended SIGNOFF FAIL with grid, routing
and IR failing only on their pending rows, and clocks failing on the
clock pin slew (88.8 ps at TT, 40 pins) and port register skew
(61.3 ps at SS, limit 55.6).

Not done
--------

The clock tree misses its plan: insertion (448 ps against about 330),
spread (95.8 ps against 80), the SRAM offsets (-75 ps against -60 within
15) and the clock pin slew (80.7 ps at TT against 60) all come from the
same long leaf nets and padded register tree, and were not fixed. The
routed runs are the only measure of spread here, since the tree stage's
estimate read 71 ps where routing gave 95.8. The setup, functional hold
(scan inputs of the write queue), slew and M3 corner spacing misses are
left for the ECO stage. The mutant figure is unchanged (23 of 30). The
scan shift and four-state simulations, flat timing with the top and the
summed IR drop were not run on these databases. The run 3 and 4
databases were not kept.
