Top clock tree and first routing run
====================================

Run ``top-route-1`` takes the placement of run 16
(``2026-12-20-top-tower.rst``) through ``make cts-svendborg_wdb`` with
the top's tree settings (``flow/settings/svendborg_wdb.cts.tcl``) and
then into the routing stage, started by ``make
run-svendborg_wdb-route.tcl`` after the func SDC's scan-output change
(commit ``a9f150e``). The partition is seen through its routed views of
run ``partition-route-1``, the first pass, since the second pass was
still running. All figures are at SS with the flow's placement
estimates unless a sign-off run is named.

Tree
----

The stock tree builder skipped every port net, because the port buffer
is one of its own cells (``CTS-0105``), and a repair pass then chained
the eight partition pins one after another, at 232 to 734 ps. The
top's tree now builds a balanced trunk for each domain along the strip
over the row, dropping down the channel beside each partition's clock
pin, and leaves those cells to itself. The tower's tree is delayed
behind its mux to the partition's own insertion, read from the
partition's slow view (the mean of ``min_clock_tree_path`` and
``max_clock_tree_path``, 399.9 ps on ``core_clk``), so that the
stage runs again when the partition's tree changes. Early leaves get
delay buffers, and one more pass after the skew schedule brings the
registers back together.

.. code-block:: text

   tower core_clk: 124.4 ps short of 839.8, 4 buffers, 3.8 ps after
   tower ring_clk: 125.0 ps short of 682.2, 4 buffers, 21.8 ps after

In this run the tower's registers are built to 839.8 ps from the
``core_clk`` port, the trunk to the partition pins plus the partition's
399.9 ps. In a session of the same settings on run 12's placement the
trunk took 429 ps from the port at the notch's corner to partition 0's
pin, 575 um away, the partitions' flops came to about 887 ps against
600 ps (review finding F20), and the skew across the hierarchy on
``core_clk`` was 81 ps, estimated from the partition's view. Neither
figure was measured on this run.

The stage's report after the tree follows.

.. code-block:: text

   slow, setup (ps)
   core_clk                              -73.2
   core_clk_pin                         -581.6
   phy_clk0                              -16.5
   ...
   slow, hold (ps)
   core_clk                                8.7

The ``core_clk_pin`` paths end on ``scan_out`` ports fed by the
partitions' chain ends. Those start on the port clock, which has no top
register, so the port budget counted from the ideal edge. The func SDC
now times them against the top's domain clock (review F21). The
``core_clk`` path runs from ``host_valid`` into the ingest capture
gate's enable, whose gate sits above the leaf registers in the tree,
and the ``drain_`` outputs start from the ideal ``phy_clk`` edge. The
routing stage's setup floor is set to -80 ps for the top, and these
paths are left to the ECO stage.

The own scripts read the tree stage's database as follows.

====================================  ==========  ==========================
Script                                Result      Figure
====================================  ==========  ==========================
scripts/check_hold_buffers.tcl        pass        6.96% of 9,240.4 um²
scripts/check_slvt.tcl                pass        0%
scripts/check_channels.tcl            pass        8.64 um
====================================  ==========  ==========================

Sign-off on the tree stage
--------------------------

``signoff run signoff/svendborg_wdb.toml -D stage=4_cts --only
placement,macros,grid,structure,crossings,sdc,constrained,exceptions
--out build/signoff/top_cts`` passed placement and macros. Grid failed:

.. code-block:: text

   fail connected/VSS: 383 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_954/VSS,
        PHY_EDGE_ROW_1111_Left_2064/VSS, _40068__3/VSS, _40072__7/VSS, _40067__2/VSS and 378 more

The bottom row's VSS rail lies half outside the die (y = -0.009 to
0.009 um), and the rail at the notch's south edge (y = 300.24 um) is cut
into pieces, so neither gets vias, as in the partition before its second
pass. The floorplan must keep the core one row inside those edges; it
was not changed in this run. Structure and crossings stopped on the
netlist: the tree named each trunk net after its cell
(``clock_delay_0``), which Verilog does not allow. The tree settings now
name the nets apart, and the final stage renames any such net in a
database built before. The timing checks need a routed database and
did not run.

Routing
-------

The routing stage's global route runs 50 rounds and stops on any
overflow left. At about three minutes a round it had reached round 23
of 50 at 02:02 UTC, and it had not ended when this record was written.
The router prints no overflow between rounds, so how far the 1,610
overflows of run 16 have come down is not known.
No detailed route, GDS or full sign-off run of the top exists yet.

The table gives the run's figures.

=========  ===========  ===========  ==========  ==========================
Stage      WNS (ps)     TNS (ps)     Hold (ps)   Note
=========  ===========  ===========  ==========  ==========================
cts        -581.6       -24,933.1    +8.7        before the SDC change;
                                                 -73.2 ps without scan_out
=========  ===========  ===========  ==========  ==========================
