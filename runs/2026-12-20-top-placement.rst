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

Four placements were started with ``make place-svendborg_wdb``; the
fourth, from a revised floorplan and placement script, gave a legal
placement (``runs/2026-12-20-top-place-1.png``).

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

Run 4 read a version of the functional SDC that timed each scan output
against its chain's own clock and bounded two more crossings. That
version failed ``signoff run --early`` (scan output budgets of 0 ns,
and two exceptions without a reason that match no path), so it was not
kept; the SDC in the repository is the one that passes the early run,
and run 4 is to be repeated with it.

The next run repairs slew and capacitance at the top before timing
repair, and then reads the worst paths again. The top is therefore not
yet within 5% of the period. Not checked: the top's congestion.
