Partition first synthesis
=========================

The first synthesis of ``wdb_subchannel`` (``WQ_DEPTH`` 40) ran with the
flow's Yosys scripts at 900 MHz and the slow corner: stock adder map
off, ``SYNTH_ARGS = -noabc``, LVT with RVT, ``DFFHQx4`` kept out. It came
out at about twice the planned size, so the partition outline could not
stay at 59 x 200 um.

The flip-flops alone take more area than the plan gave the whole
partition. The PHY FIFO holds 16 beats of 256 bits in flops, and the
write queue's addresses and age matrix add another 2,260.

.. code-block:: text

   49750 8.42E+03 cells           (first RTL drop)
   41230  7.9E+03 cells           (second RTL drop, used from here on)
   Chip area for module '\wdb_subchannel': 7896.307540
     of which used for sequential elements: 3077.838000 (38.98%)
   outline: 6520 um2 of cells, 1404 um2 of SRAM, 59.184 x 302.400 um

The flops by unit, from the netlist:

.. code-block:: text

   4096 u_phy_crossing.g_place        1480 u_write_queue.g_address
    780 u_write_queue.g_age_row        515 u_tracker.u_table_a
    514 u_tracker.u_table_b            512 u_overflow.count_q
    368 u_history.g_entry              256 u_phy_crossing.drain_data

The table compares the plan with the second drop. Liberty area is
quoted by Yosys; the outline uses the LEF area of the cells.

======================  ========  ==============
Figure                  Plan      Synthesized
======================  ========  ==============
Cells                   24,000    41,230
Flops                   --        10,555
Cell area (LEF)         3,600     6,520 um2
Outline                 59 x 200  59.184 x 302.4
======================  ========  ==============

Fix. The floorplan script now derives the partition height from the
synthesized cell area: scan adds about 9% (SDFH over DFFHQN), the tree
and repairs about 16%, and the result plus the two SRAMs is sized for
54%. The width stays at 59.184 um so that the top keeps its 551 um row
of eight partitions and nine 8.64 um channels; the top's die grows in
height instead. ``WQ_DEPTH`` at 32 would save about 20% of the queue's
flops; that choice is left to the RTL owners.

Not checked: the figure of 24,000 cells in the locked limits is 48,000,
which this netlist meets (the size check allows 1.5 times that).

Queue of 32. ``WQ_DEPTH`` was then set to 32, the end of its range
nearest the plan's 24,000 cells. The next synthesis, used by placement
runs 2 and 3 of ``runs/2026-12-20-partition-placement.rst``, gave:

.. code-block:: text

   37832 7.37E+03 cells
   Chip area for module '\wdb_subchannel': 7372.666840

The partition stays about 1.6 times the plan's estimate and within the
locked planned size of 48,000 cells. Nothing was padded or cut.
