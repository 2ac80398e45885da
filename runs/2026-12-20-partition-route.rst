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

The stage was started again with both fill flavours and repeated the
route to the same single violation. The final stage then wrote the
database, netlist and GDS (``runs/2026-12-20-partition-route.png``).

First sign-off run
------------------

``signoff run signoff/wdb_subchannel.toml`` ran every check on the
routed partition in both modes (verdict FAIL). DRC and LVS of the GDS
pass, as do equivalence, crossings, clocks, the constraints checks,
placement, macros, power and coverage. The misses, each listed in
``signoff/pending``:

.. code-block:: text

   slack       setup/func/SS: -0.01669 ns, enq_addr_q[9]$_DFF_P_/QN to u_write_queue.superseded_q[3]$_SDFF_PN0_/D; 27 of 19963 endpoints miss
   slack       hold/func/FF: -0.013871 ns, enq_addr[36] to enq_addr_q[36]$_DFF_P_/D; 23 of 19944 endpoints miss
   slack       hold/shift/SS: -0.14 ns, u_ring_node.request_q$_SDFFE_PN0P_/QN to u_ring_node.u_to_core.stage1_q[1]$_DFF_P_/D; 134 of 19970 endpoints miss
   grid        connected/VSS: 574 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_1048/VSS, ...
   ir          drop/VSS: VSS is not in one piece; see the check grid
   routing     rules/Metal_Spacing/M4: 1, inst:u_tracker.u_table_b.u_sram.u_ram and u_tracker.u_table_a.read_word[0]
   electrical  slew/func/SS: 3 pins over; worst _42242_/B 0.413 ns (at most 0.32)
   electrical  port_buffers: scan_in[7], scan_in[9], scan_out[0], scan_out[1], scan_out[3]
   mutants     all: 76.667 % (at least 85), 23 of 30 caught
   gatesim     synth/test=workload: fails from seed1, seed3, ones: Assertion failed in
               svendborg_wdb_tb.dut.u_pool_alloc.g_subchannel[1].free_of_free_line

The gate-level runs stop at 1,000 ns in every test, on both the
synthesized and the routed netlist, while the RTL runs pass (review
finding F19). The hold misses in shift mode lie on the ring node's
clock-domain crossing, whose synchronizer input is timed as a scan
shift path there.

The own scripts on the routed database and sign-off's extraction gave
the figures below.

==============================  ==================================================================  ======
Script                          Figure                                                              Result
==============================  ==================================================================  ======
scripts/check_utilization.tcl   55.3% (band 52 to 56%)                                              pass
scripts/check_slvt.tcl          0.0%                                                                pass
scripts/check_hold_buffers.tcl  5.99% of cell area                                                  pass
scripts/check_clocks.tcl        core_clk skew 90.3 ps (limit 80), phy_clk 9.9 ps, ring_clk 22.2 ps  miss
                                SRAM offsets -53.8 and -57.5 ps (-60 scheduled, within 15)          pass
==============================  ==================================================================  ======

The same script gives 494 ps of core_clk insertion from the
partition's own port at SS (F18).

Not done
--------

The partition's ECO for its routing violation, its grid fix and a
second sign-off run; the scan shift simulation on the routed netlist;
the routed partition's abstract, and everything at the top that needs
it.
