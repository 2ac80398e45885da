Partition clock tree, route and first sign-off
==============================================

The partition was taken from its placement (``partition-place-4``,
+17.5 ps at ideal clocks) through ``make cts-wdb_subchannel``,
``route-wdb_subchannel`` and ``final-wdb_subchannel`` at 8 threads, then
through ``signoff run signoff/wdb_subchannel.toml`` and
``make abstract-wdb_subchannel ABSTRACT_SOURCE=6_final``. Stage figures
are from ``build/flow/wdb_subchannel/reports/``, with estimated
parasitics up to global routing and the flow's own extraction at the
final stage. Sign-off figures are from ``build/signoff/wdb_subchannel``.

Clock tree
----------

Each domain gets one tree from its clock mux (BUFx4 to BUFx12, LVT,
wires estimated on M5, no non-default rule), and each clock port an
input buffer. The two counter SRAM clock pins are taken off before the
tree and hung on it afterwards, each through a buffer of its own, at the
skew schedule's -60 ps (``flow/skew_schedule.tsv``):

.. code-block:: text

   skew schedule: u_tracker.u_table_a.u_sram.u_ram/clk on clknet_1_0_0_core_root, 16.5 ps from its offset
   skew schedule: u_tracker.u_table_b.u_sram.u_ram/clk on clknet_1_0_0_core_root, 2.4 ps from its offset

Measured on sign-off's extracted views at the slow corner
(``scripts/check_clocks.tcl``), the offsets are -53.8 and -57.5 ps. At
the fast corner they are only -13 to -17 ps, because the 200 um tap wire
from the tree does not scale with the corner as the cells do.

The tree is deep. core_clk reaches its latest sink 494 ps after the
partition's clock pin at the slow corner, against the 300 ps planned
inside a partition (review finding F18), and its unscheduled sinks
spread over 90 ps:

.. code-block:: text

   scope            domain       sinks  late min  late max  mid mean    skew
   wdb_subchannel   core_clk      9460     403.7     494.1     414.5    90.3
   FAIL  skew wdb_subchannel core_clk: 90.3 ps (at most 80)

Hold repair
-----------

After the tree, 8,781 endpoints missed a 20 ps hold margin, nearly all
scan inputs fed from the previous flop's QN across branches of the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 8781 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -42.518 | -25554.389 | u_write_queue.g_address[7].entry_address_q[26]$_DFF_P_/SI

``repair_timing -hold`` ran a full required-time update for each buffer
(a stack of the tool stood in ``RepairHold::repairEndHold`` under
``Sta::worstSlack``) and was stopped after 45 minutes, and again after
40 minutes at a 10 ps margin (5,496 endpoints). The stage now gives each
scan input short of the 10 ps margin one delay cell (HB1, HB2 or HB4 by
the size of the miss), and ``repair_timing -hold`` then mends the rest
with the delay cells freed for that step:

.. code-block:: text

   scan path hold: 5115 delay cells
   [INFO RSZ-0032] Inserted 1201 hold buffers.

The stage took 11 minutes. Hold cells are 6.0% of the standard-cell area
after global routing, against the specification's 8%.

Route
-----

Global routing (M2 to M5, adjustment 0.25) had no overflow, with 37% of
the capacity used. Repair on its parasitics took setup from -61.6 to
+9.1 ps. The inverted ``test_mode`` net, held by case analysis in both
modes, had 561 ps of slew because ``repair_design`` passes over constant
nets, so the stage frees it for that step. Detailed routing took 18
minutes and left one marker in 60 iterations:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tracker.u_table_b.u_sram.u_ram net:u_tracker.u_table_a.read_word\[0\]
     bbox = (42.4440, 240.9600) - (42.4680, 241.0080) on Layer M4

The two SRAMs abut, and ``rd_out[0]`` of the upper one lies 0.048 um
above its lower edge, so its M4 access meets the lower SRAM's
obstruction. The floorplan needs a gap between the SRAMs. The first
route also stopped in fill with DPL-0050 (``No fillers found for
RVTN``); the fill list now holds both thresholds' fill cells.

Results by stage
----------------

The table gives the worst core_clk slack in ps (setup at SS, hold at
SS and FF) and the cell figures; cells leave out taps, fill and the
SRAMs. Placement has ideal clocks, and its hold is the worse of the two
corners. phy_clk and ring_clk keep over 300 ps of setup slack
throughout.

===========================  ======  ======  ======  ======  ========  ============  ======
Stage                        Setup   TNS     Hold    Hold    Cells     Hold cells    Util.
                             SS      SS      SS      FF
===========================  ======  ======  ======  ======  ========  ============  ======
Placement                    +17.5   0       --      -0.3    38,212    0             49.5%
Tree, before repair          -39.6   -76.4   -42.5   -34.1   41,187    0             52.4%
Tree, after repair           -2.5    -2.5    +21.9   +8.0    47,509    6,316 (5.9%)  55.1%
Global route, before repair  -61.6   -2,621  -8.4    -16.8   47,509    6,316         55.1%
Global route, after repair   +9.1    0       +26.0   +8.5    47,742    6,476 (6.0%)  55.3%
Final, flow's extraction     -16.7   -145.5  -10.5   -16.1   47,742    6,476 (6.0%)  55.3%
Sign-off                     -16.7   -145.5  -6.6    -13.9   47,742    6,476 (6.0%)  55.3%
===========================  ======  ======  ======  ======  ========  ============  ======

Sign-off
--------

The run took 13 minutes and ended ``SIGNOFF FAIL``. Lock, size,
structure, placement, design, crossings, equivalence, macros, bench,
coverage, parasitics, corners, LVS, DRC (no marker beyond the stock
ones), RTL, power (15.1 mW), clocks, constrained, exceptions and sdc
passed. The failures are below.

==========  ================================================================================
Check       Figure and cause
==========  ================================================================================
grid        574 VSS pins cut off, all in the bottom and top rows (taps and fill): the die-edge
            VSS rails reach no strap
ir          Not computed: VSS is not in one piece (follows from grid)
routing     The one M4 spacing marker between the SRAMs
slack       Setup -16.7 ps in func at SS (27 endpoints, -145.5 ps), write queue CAM paths from
            ``enq_addr_q``. Hold -13.9 ps in func at FF (23 endpoints), ``enq_addr`` inputs.
            Hold -140 ps in shift at SS (134 endpoints), functional D inputs of scan flops
            across domains, such as ``u_ring_node.request_q`` to
            ``u_ring_node.u_to_core.stage1_q[1]/D``: in shift all three trees run on
            scan_clk, and the ring and PHY trees arrive 120 to 165 ps before the core tree
electrical  Slew 413 ps (limit 320) and 25.0 fF (limit 23.0) on ``_42234_/Y``, an AOI21x1
            driving a long net; scan ports ``scan_in[7]``, ``scan_in[9]``, ``scan_out[0]``,
            ``scan_out[1]`` and ``scan_out[3]`` have no buffer, since the chains are stitched
            after the ports are buffered
gatesim     All 20 runs fail on the synthesized and the final netlist alike, on the assertion
            ``free_of_free_line`` in ``wdb_pool_alloc.sv:203``
mutants     76.7% caught (at least 85%)
record      ``runs/signoff.csv`` has no row for wdb_subchannel
==========  ================================================================================

The project's own scripts read on ``6_final.odb`` and sign-off's views:
utilization 55.3% (pass, 52 to 56%), hold buffers 5.99% (pass), SLVT
0% (pass), core_clk skew 90.3 ps (fail, at most 80), both SRAM offsets
within 15 ps (pass).

The gate-level runs stopped at the first or second core edge because
the testbench started from random or all-ones register values, and the
reset synchronizers, which have no reset of their own, let the
synchronized core reset read high before every domain was reset. The
design's assertions, disabled only by that reset, then checked
registers not yet reset; the RTL fails the same way from the same start
values (review finding F19). The testbench now turns the assertions on
once every reset pin has been held low for six ring cycles. With that
change ``signoff run signoff/wdb_subchannel.toml --only gatesim`` passes
20 of 20 runs on the synthesized and the routed netlist.

The scan shift simulation (``make scan-shift-wdb_subchannel
SCAN_STAGE=6_final``) traced 12 chains and 9,862 flops and passed, and
the four-state reset simulation of the routed netlist passed
(``XCHECK PASS``, 3,431 samples).

The partition's views were then written from ``6_final``: the LEF and
one Liberty file a corner, each session with the flow's own extraction
(``6_final.spef``) and no driving cell on the clock pins.

Not done
--------

Flat timing with the top and the IR sum need the top's routed database,
which does not exist yet. The grid, the SRAM gap and the scan port
buffers are floorplan and placement matters; the setup, slew and input
hold misses are left for an ECO on the routed database; the shift-mode
hold misses need the domain trees balanced for scan_clk or an exception
in the shift constraints.
