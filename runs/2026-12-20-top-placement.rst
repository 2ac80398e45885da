Top placement attempts
======================

The top was synthesized with the eight partitions as black boxes and
placed against the partition's abstract from its third placement. Its
synthesized netlist holds 24,704 cells, the 16 pool SRAMs and the eight
partitions among them (Yosys chip area 27,648 um2, mostly SRAM), against
a planned 34,000 cells of its own.

.. code-block:: text

   24704 2.76E+04 cells
   Chip area for module '\svendborg_wdb': 27648.028580

Five placements were started with ``make place-svendborg_wdb``; the
fourth and fifth, from a revised floorplan and placement script, gave
legal placements (``runs/2026-12-20-top-place-1.png`` and
``runs/2026-12-20-top-place-5.png``).

=====  ======================================================  =================================
Run    What the log shows                                      Likely cause, not yet confirmed
=====  ======================================================  =================================
1      Global placement oscillated between 0.60 and 0.71       Cells with nowhere to go but the
       overflow for over 2,700 iterations and was stopped.     8.64 um channels between
                                                               partitions
2      Global placement converged; detailed placement          Placement padding around the
       stopped: ``DPL-0011 Padding check failed (4)`` on       abutting SRAM pairs
       the pool SRAMs of pairs 2 and 6.
3      ``DPL-0036 Detailed placement failed`` on 24 cells      Cells left in rows too short to
       (repair buffers and logic), ``DPL-0034``.               legalize in, near the channels
4      Legal placement, 53% utilization of the free core.      --
       Setup at SS -585.4 ps, TNS -2,058.5 ps; hold at FF
       -56.1 ps with ideal clocks.
5      Legal placement after a second repair round on the      Drain feed of subchannel 2 placed
       legal placement: setup -85.8 ps, TNS -166.5 ps, hold    far from the tower; see below
       -56.5 ps with ideal clocks; 54 slew or capacitance
       misses left.
=====  ======================================================  =================================

The worst setup path of run 4 is not deep logic but an unrepaired
slew: the drain feed's queue write enable of subchannel 2 passes an
OR4x1 that drives 58 fF at a 542 ps slew and a NAND2x1 at 637 ps, so
1,625 ps arrive against 1,039 required.

.. code-block:: text

   Startpoint: u_drain_feed.g_subchannel[2].push$_DFF_P_
        7   57.7  542.4  260.1  706.4 v _36403_/Y (OR4x1_ASAP7_75t_L)
        1   35.2  636.8  503.9 1381.8 ^ _36404_/Y (NAND2x1_ASAP7_75t_R)
   u_drain_feed.g_subchannel[2].queue_line_q[2][4]$_DFFE_PP_/D  1039.43 1624.87 -585.44 (VIOLATED)

Run 4 read an intermediate functional SDC that failed ``signoff run
--early``. Run 5 read the version that passes it on both levels: each
scan output is timed against its chain's own clock with 100 ps outside,
and the ring crossing names both the port and the generated clocks (see
``2026-12-20-constraints-early.rst``).

Run 5 repaired slew and capacitance again on the legal placement, which
cleared 183 slew misses, and left five setup endpoints. Legalization
still moved cells up to 143 um in the first round and 89 um in the
second. The worst path is the same drain feed logic, now through a
legal but distant placement:

.. code-block:: text

   Startpoint: u_drain_feed.g_subchannel[2].push$_DFF_P_
   Endpoint: u_drain_feed.g_subchannel[2].queue_line_q[3][0]$_DFFE_PP_
   u_drain_feed.g_subchannel[2].queue_line_q[3][0]$_DFFE_PP_/D  1052.81 1138.65  -85.85 (VIOLATED)

The drain feed's flops follow their loads: the pool beat pins sit on
each partition's south edge, so the placer pulls the feed of the
nearer subchannels out of the tower into the channels and strips of
the row, where rows are short and cells are legalized far away. The
plan puts the feed's launch flops at the tower edge; the next run fences
the drain feed and forward logic into the tower and leaves the row to
repeaters. The top is not yet within 5% of the period (-85.8 ps against
-55 ps).

A five-round global route of run 5 (``make congestion-svendborg_wdb``,
30 minutes) overflowed at least 36,558 times; its report stops at
20,000 regions. The overflow lies where the pool buses leave the
tower for the row, over partitions 3 to 5 below the notch and in the
tower's lower west corner, by 100 um squares:

.. code-block:: text

   ('Horizontal', 300, 200) 4997     ('Vertical', 300, 300) 6629
   ('Horizontal', 300, 300) 4357     ('Vertical', 400, 300) 2845
   ('Horizontal', 200, 200) 2507     ('Vertical', 500, 300) 2344

This is the drop out of the tower that the plan budgets on M7 over
partitions 5 to 7 and in the channels under the tower; the floorplan
does not yet steer the buses there, and the notch's obstructions on
every layer leave the corner no capacity. The top is not routable in
this state.

Not checked: the top's crossings, and every check that needs a tree or
a routed layout.
