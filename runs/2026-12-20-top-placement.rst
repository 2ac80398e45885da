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

Four placements were started with ``make place-svendborg_wdb``; none has
yet produced a legal placement.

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
4      Running at the time of this record, from a revised      --
       floorplan (global placement reached 0.19 overflow at
       iteration 318).
=====  ======================================================  =================================

Not checked: the top's timing, congestion and early sign-off on a placed
database; ``signoff run --early`` was run on its synthesized netlist
only (lock, sdc, constrained and exceptions pass).
