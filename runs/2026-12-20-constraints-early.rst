Constraints against early sign-off and crossings
================================================

Both levels' mode SDCs were run through ``signoff run --early`` (the
partition on its placed database, the top on its netlist) and the
partition's crossings through ``signoff run --only crossings -D
stage=3_place``. Four faults were found and mended.

The scan outputs failed first. With a false path they had no output
delay (``constrained``) and the false path matched no path
(``exceptions``). With a half-period budget against ``core_clk`` the
crossing check then read the chains that end in the PHY and ring
domains as crossings into ``core_clk``:

.. code-block:: text

   fail synchroniser/u_phy_crossing.write_gray_q*: u_phy_crossing.read_gray_q[2]
        reaches scan_out[11], which is no flip-flop
   fail qualified/u_ring_node.frame_q*: scan_out[10] takes u_ring_node.frame_q
        with no select, enable or clock gate ...

Each ``scan_out`` is now timed against the clock of the flop that ends
its chain, found by query (``get_fanin`` to the port's start point, then
its clocks), with 100 ps outside. A zero budget fails the ``sdc`` check
(``max above 0``).

The PHY FIFO's Gray pointers lost their top bit to synthesis, which
keeps one flop for the Gray code's top bit and the binary pointer's:

.. code-block:: text

   u_phy_crossing.read_ptr_q[4] (phy_clk_pin) to u_phy_crossing.u_to_core.stage1_q[6]
   u_phy_crossing.write_ptr_q[4] (core_clk_pin) to u_phy_crossing.u_to_phy.stage1_q[5]

Both flops are listed with the synchroniser entry, with that reason.

At the top, the partitions' clock pins see the port clocks
(``core_clk_pin``, ``ring_clk_pin``) while the top's own flops see the
clocks generated at its muxes. The ring crossing's bounds now name both,
and a separate PHY-to-core bound was dropped once the scan outputs
followed their own clocks, because it then matched no path.

The partition's first abstract, written from the placed database with
ideal clocks, gave its clock pins an insertion of 2.47 to 5.57 ns: the
delay of one unbuffered net to every flop. The top then read
``macro clock tree delay -2474.0`` on every partition input and failed
by 2.2 ns. The abstract session now builds a trial tree (not saved)
before a tree exists, which gives 342 to 458 ps.

The table gives the verdicts before and after.

The top's crossing entries named the ring root's node ``u_ring_node``;
the RTL calls it ``u_node``. The raw reset pins also reach the
partitions' reset pins, which the reset scheme does not accept as
synchronizers; an entry of scheme other, listed first, takes those
with the reason that each partition synchronizes its own pins.

===========================  =============================  ==================
Run                          Before                         After
===========================  =============================  ==================
Partition, early, placed     constrained, exceptions fail   5 of 5 pass
Top, early, netlist          sdc, exceptions fail           4 of 4 pass
Top, early, placed           --                             5 of 5 pass
Partition crossings, placed  3 of 7 items fail              7 of 7 pass
Top crossings, placed        4 of 5 items fail              6 of 6 pass
===========================  =============================  ==================

Not checked: every check that needs a tree or a routed layout.
