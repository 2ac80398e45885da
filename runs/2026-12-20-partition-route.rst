Partition clock tree and first route
====================================

The partition was taken from its placement (``partition-place-4``,
+17.5 ps) through the new clock-tree and routing stages
(``flow/scripts/cts.tcl``, ``flow/scripts/route.tcl``) at 8 threads.
Figures are from the stage reports under
``build/flow/wdb_subchannel/reports/``, with placement-estimated
parasitics up to the tree and global-route parasitics after it; none is
an extracted or signed-off figure.

Clock tree
----------

Each domain gets one tree from its clock mux (BUFx4 to BUFx12, LVT,
wires estimated on M5). The two counter SRAM clock pins are taken off
before the tree and hung on it afterwards, each through a buffer of its
own, at the skew schedule's -60 ps (``flow/skew_schedule.tsv``):

.. code-block:: text

   skew schedule: u_tracker.u_table_a.u_sram.u_ram/clk on clknet_1_0_0_core_root, 16.5 ps from its offset
   skew schedule: u_tracker.u_table_b.u_sram.u_ram/clk on clknet_1_0_0_core_root, 2.4 ps from its offset

The tree is deep. At the slow corner core_clk reaches its latest sink
651 ps after the partition's clock port, 141 ps of it ahead of the mux
(the port buffer and the mux) and 510 ps of network, against the
300 ps planned inside a partition (review finding F18):

.. code-block:: text

   Clock core_clk
      min     max
     66.1   140.6 source latency
    298.7         network latency u_tracker.u_table_b.u_sram.u_ram/clk
            510.3 network latency u_overflow.g_bank[25].bank_end_q[12]$_DFF_P_/CLK

Earlier attempts of the stage were stopped during hold repair after more
than 40 minutes. The run recorded here wrote its tree at 17:08 and its
repaired database at 17:18, with the delay cells (HB) allowed for hold
repair only.

Timing by stage
---------------

The table gives the worst slack of core_clk in ps (setup at SS, hold at
FF) and the cell figures.

===========================  =======  ======  ===========  ============  ===========
Stage                        Setup    Hold    Cells        Hold buffers  Utilization
===========================  =======  ======  ===========  ============  ===========
Placement                    +17.5    -0.3    41,199       0             49.5%
Tree, before repair          -44.1    -34.1   41,187       0             52.4%
Tree, after repair           -2.5     +8.0    47,509       6,316 (5.9%)  55.1%
Global route, before repair  -61.6    -16.8   47,509       6,316         55.1%
Global route, after repair   +9.1     +8.5    47,742       6,476 (6.0%)  55.3%
===========================  =======  ======  ===========  ============  ===========

phy_clk and ring_clk keep over 300 ps of setup slack throughout. The
hold buffers are counted as a share of standard-cell area, against the
specification's 8%.

Detailed route
--------------

The first detailed route (M2 to M5) took 20 minutes and left one
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M4
   Metal Spacing        1

The antenna check found no violation. The fill step then stopped
because the fill list held only LVT fillers, and rows that hold RVT
cells need RVT ones:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The stage was started again with both fill flavours. The remaining
violation is for the ECO stage on the routed database.

Not done
--------

At the time of this record the partition had no GDS and no sign-off
run; flat timing, the clock measurement and the IR sum need them.
