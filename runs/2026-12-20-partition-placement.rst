Partition placement
===================

The partition was placed three times on the day's RTL drops with
``make place-wdb_subchannel``: scan flops swapped in at the floorplan,
chains stitched after global placement, timing-driven and
routability-driven placement at a target density of 0.62, then
``repair_design`` and ``repair_timing`` at the slow corner with 5% OCV
and the specification's uncertainty. Clocks are ideal at this stage.

Run 1 met timing but could not be routed. A five-round global route
overflowed 28,125 times, nearly all on vertical tracks between 200 and
250 um, where the SRAMs leave 40 um of width. The 256-bit pool beat bus
entered at the north edge and ran the whole height of the partition to
the PHY FIFO at the south edge:

.. code-block:: text

   ('Vertical', 210) 18840     overflow by band of y (um)
   ('Vertical', 240)  5732
   ('Horizontal', 210) 1325

The same run left the scan enable unbuffered (slew 99 ns at 10,667 SDFH
pins), because the functional SDC holds ``scan_en`` by case analysis and
``repair_design`` skips constant nets.

Fixes. The ``pool_beat_`` pins moved to the south edge, beside the
``drain_`` pins over the FIFO that both buses serve; the top drops the
beats from its M6 buses on M7. The north edge keeps ``enq_``,
``lookup_``, ``pool_read_`` and ``line_free_``, west of the SRAMs. The
flow now removes the case analysis on ``scan_en`` and ``scan_in`` after
reading the SDC, so the enable gets its buffer tree and later hold
repair sees the shift paths; sign-off's modes still hold them.

The core grid's M4 straps were dropped at the same time: they covered
rails whose M2 to M5 stacks pdngen then removed, and
``check_power_grid`` failed (PSM-0069) on rails under them. The grid is
M1 and M2 rails and M5 straps, with the SRAMs' M4 rails tied to M5.

The table gives each run. WNS and hold are at ideal clocks; overflow is
from five rounds of global routing.

=====  =============  =========  ========  ========  ==========  =========
Run    Outline (um)   WNS (ps)   TNS       Hold      Overflow    Area
=====  =============  =========  ========  ========  ==========  =========
1      59.2 x 302.4   +11.0      0         -0.1      28,125      9,025
2      59.2 x 306.7   +16.1      0         -0.3      3,164       8,982
3      59.2 x 283.0   +17.5      0         -0.3      --          8,289
4      59.2 x 283.0   +17.5      0         -0.3      1           8,289
=====  =============  =========  ========  ========  ==========  =========

Run 4 is run 3's netlist placed again with the scan outputs timed
against their own clocks and a second repair round after legalization
(which found nothing to repair here). Its five-round global route
overflowed once, so the partition as placed is routable at this
outline.

The worst path of run 2 runs from the history's new entry to the write
queue: ``u_history.hold_set_row[12]`` through the {bank, row} compare
against all 40 entries (XOR, OR4, OR5, OR3, AND4) into
``u_write_queue.slot_q[2][6]``, 1,030 ps of 1,041. In run 3 (queue of
32) the worst is the tracker's read-modify-write:
``u_tracker.u_table_b.u_sram.u_ram`` (240 ps clock to output, with the
10% derate) through the increment and threshold compare (MAJ chain) to
760 ps, then into the bank hold of ``u_drain_pick.bank_held_q[1]`` at
1,035 ps. The skew schedule's early SRAM clock is meant for this path.

Not checked: the clock tree, hold at the fast corner with a real tree,
and routing.
