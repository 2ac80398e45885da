Top route on the committed flow (top-route-21)
==============================================

This record covers run ``top-route-21``: the top's tree, route and final
stages at commit 698cbd0 on the placement of ``top-place-20`` (channel
blockages of 25% beside SRAM rows 0 and 1, scheduler pins on their
tracks), with the partition of record, ``partition-eco-14``. Unlike the
trial ``top-route-17b``, no stage was edited or run by hand, except that
the final stage read the route stage's database in place of the ECO
stage's: the ECO stage was not run on the top. Threads: 6 for every top
stage.

Tree
----

.. code-block:: text

   4_cts (placement parasitics)   slow setup core_clk -101.3 ps   hold core_clk +9.1 ps (SS), +6.6 ps (FF)
   worst setup path   host_valid (port, 550 ps budget) -> AND2 -> u_ingest.u_capture_gate.u_icg/ENA

The tree stage's skew schedule missed its offset by 83 to 90 ps on
pool SRAM pairs 3 and 4 (``skew schedule:`` lines of the stage log); the
stage only reports it.

Global route
------------

Ten congestion rounds left 406 overflows (1,675 in the trial after ten
rounds, 533 after five on this placement in the short route of the
place stage), under the stage's cap of 3,000, so the stage went on to
detailed routing against the rule of no overflow, as the trial did.

.. code-block:: text

   Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
   M2       2094639   497142   23.73%   4 / 0 / 100
   M3       2651123  1135364   42.83%   0 / 5 /  46
   M4       2042558   501815   24.57%   4 / 0 / 141
   M5       2563657  1022282   39.88%   1 / 4 /  43
   M6       5773905  1224313   21.20%   2 / 0 /  63
   M7       5370222   694236   12.93%   0 / 2 /  13
   Total   20496104  5075152   24.76%  11 / 11 / 406

Of the 388 overflow markers in 5_1_grt_congestion.rpt, 265 lie where the
tower's south-west corner meets the strip over the partition row (x 400
to 440 um, y 280 to 320 um), where the scheduler's and the beat buses'
wires turn west.

Timing on the global route's parasitics, after the stage's repairs on
placement parasitics (5_1_grt_summary.rpt): setup -196.4 ps (core_clk)
and -175.8 ps (core_clk_pin) at SS, hold -154.7 ps at SS and -218.8 ps
at FF. The worst hold path reaches pool SRAM pair 7 through a clock net behind a BUFx24
(``max_length91299``, present in the tree stage's reports) with 124 fF
and a 972 ps slew on the global route's wire.

Detailed route
--------------

Two rounds, as the route settings allow:

.. code-block:: text

   round   violations   time (6 threads)
   0       67,168       36 min
   1       22,317       25 min        (trial top-route-17b: 80,081 and 40,175)

   Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   CutSpcTbl       0    0    0    0  586    0  916    0  233    0  121    0
   EOL             0  818    0  526    0  580    0  212    0  100    0   27
   Metal Spacing   7  436    0  625    0  370    0  212    0  200    0   28
   Recheck         1  160    0  113    0   19    0    1    0    0    0    0
   Rect Only       0    0    0    0    0    0    0    0    0  612    0  930
   Short           0 1419  113  924   16  989   45  377   18  794   11   35
   eolKeepOut      0 3373    0 1682    0 3043    0  977    0  582    0   84

By 20 um bins of 5_route_drc.rpt, the most crowded are the east channel
at the gap over SRAM row 1 (x 540 to 560 um, y 440 to 460 um: 3,864),
the east channel beside row 0 (1,705), the west channel at the same gap
(1,518) and the east channel beside row 1 (1,421). The channel blockages
moved the crowding from beside row 1 to the gap over it.

Two causes were found in the markers, and a third change follows
from the hot spot's move:

- Every ``Rect Only`` marker (612 on M6, 930 on M7) lies on a scheduler
  pin, at its edge on the notch. The pins were 0.064 um wide, a width
  that the M6 and M7 width tables (0.032, 0.16, ...) do not allow, and
  each wire that joined one made a shape that is not a rectangle. The
  floorplan now draws the pins at the layer's wire width.
- The 562 ``fwd_`` pins, placed by ``place_pins`` after a rough
  placement, lay in the three lowest gaps between SRAM rows, 219 of
  them at the gap over row 1, where the hot spot is. The floorplan now
  shares them out in order over the four gaps and the band above the
  top row.
- The blockages could cover the channels to the top of SRAM row 3.

These were placed in two runs and judged by the place stage's short
global route (five rounds), as ``top-place-20`` was:

.. code-block:: text

   run             change                                     setup (ideal)  overflow
   top-place-20    blockages beside rows 0 and 1 (committed)  +13.3 ps        533
   top-place-22    + pins at wire width, fwd_ shared out,     +0.6 ps         972
                   blockages to the top of row 3
   top-place-22b   + pins at wire width, fwd_ shared out      -26.5 ps         45
                   (blockages beside rows 0 and 1 as before)

With the blockages over the full height, the channels' logic moved
into the gap over row 1, and the pool read data of pairs 4 and 7 ran
west through that gap to it: 406 of the 972 overflows lay at x 540 to
560 um, y 420 to 460 um, nearly all on read_data nets. Without that
extension the overflow fell to 45, at most 7 in any 20 um bin. The
floorplan change (pin width and ``fwd_`` pins) is committed; the blockage
extension is not. The setup figure is with ideal clocks; the two failing endpoints of
top-place-22b are the ports scan_out[5] and scan_out[6] on the west
edge, whose chains end on ingest registers in the tower (-26.5 and
-24.7 ps), not the forward paths.

Final database
--------------

The final stage on the route database (no ECO) reports, on its own
extraction:

.. code-block:: text

   slow setup   core_clk -324.4   core_clk_pin -196.4   phy_clk0..3 +35.1 to +38.4
   slow hold    core_clk -180.2   core_clk_pin +54.0
   fast hold    core_clk -178.4   core_clk_pin -42.5
   cells 60,562, 9,372.4 um2; hold buffers 8,059, 588.5 um2 (6.28%)
   utilization 47.3% (cells, taps and macros over the core)

The worst setup path runs from ``u_forward.release_subchannel[2]`` to
``u_forward.fwd_rsp_data[364]``; an AO22x1 on it drives 28.9 fF at a
462 ps slew, a wire that the route stage, which repairs on placement
parasitics, did not see. The ECO stage's repair on the extracted wires
would take it; it was not run. The worst hold paths are the ingest's
write data into pool SRAM pair 7 and a drain feed beat register into
the pool allocator, both -178 ps at FF.

Sign-off
--------

``signoff run signoff/svendborg_wdb.toml --record`` ran on the final
database of top-route-21, both modes, with the partition of record's
sign-off run (run 6 after partition-eco-14) beside it; the longest check
(drc) took 6,460 s on 6 cores.

.. code-block:: text

   SIGNOFF FAIL svendborg_wdb: 21 passed; failed: levels, record;
     open: routing, ir, drc, lvs, slack, clocks, electrical

   levels       the only failing item: the pending row svendborg_wdb:levels,
                under which nothing fails any more (row removed)
   record       the same for svendborg_wdb:record; 15 figures written to
                runs/signoff.csv (row removed)
   routing      39 of 43 items fail: the router's violations, the rectangle
                rule at each scheduler pin among them
   drc          17 of 20 rule groups fail (732 of 3,660 windows drawn),
                1,096 M4.S.2 and 491 V4 spacing markers among them
   lvs          1,044 shorts, VDD to VSS among them
   slack        setup -324.4 ps at SS (881 endpoints); hold -180.2 ps at SS,
                -178.4 ps at FF (ingest write data into pool SRAM pair 7);
                shift hold -409.0 ps at SS (ring root into its crossing);
                scan_out[8] output hold -26.4 ps at FF
   clocks       core_clk port skew 103.6 ps at SS (limit 55.6); clock pin
                slew 108.7 ps at TT (limit 60, 37 pins)
   electrical   1,208 pins over 320 ps at SS, worst 851 ps at
                clock_delay_1202/A; scan_out[0] without a port buffer
   ir           22.7% on VDD, 22.8% on VSS at (479, 419) um, with the rails
                shorted

Own scripts on the same run (partition-eco-14 beside it):

.. code-block:: text

   scripts/check_clocks.tcl      hierarchy skew core_clk 276.1 ps, ring_clk
                                 106.4 ps (limit 100); insertion core_clk
                                 1,092.7 ps from the top's port (limit 600),
                                 phy_clk 327.1 to 328.8 ps; 14 of 16 pool
                                 SRAM offsets miss (-106.9 to +132.2 ps
                                 against -60), both partition offsets pass
   scripts/flat_timing.tcl       func SS setup -324.4 ps, hold -180.2 ps;
                                 func FF hold -178.4 ps; shift SS hold
                                 -409.0 ps, FF -311.6 ps; across the
                                 partition edge -213.2 ps setup (SS, drain
                                 feed into partition 3), -38.3 ps hold (FF,
                                 sch_ inputs into partition 2)
   scripts/check_ir_sum.py       23.1% on VDD, 23.4% on VSS (limit 3%)
   scripts/check_hold_buffers    top 6.28% (limit 10%), partition 8.54%
   scripts/check_slvt.tcl        0% at both levels
   scripts/check_channels.tcl    8.64 um
   scripts/scan_shift.py         104 of 104 chains, 84,476 flops: PASS
   xcheck (Icarus, four-state)   6,499 samples, 0 errors: PASS

Route of top-place-22b (top-route-23)
-------------------------------------

The committed floorplan change was taken through the tree stage and the
route stage's global route (6 threads), from a placement made at the
same inputs as this commit's:

.. code-block:: text

   4_cts (placement parasitics)   setup core_clk -102.9 ps (ingest write address
                                  into pool SRAM pair 0), hold +8.7 ps SS, +8.3 ps FF
                                  skew schedule taps up to 137.8 ps off their offset
   global route, ten rounds       44 overflows (top-route-21: 406)
     M2 3, M3 4, M4 18, M5 10, M6 8, M7 1
   before repair, route parasitics   setup -191.7 ps, hold -73.9 ps SS, -111.8 ps FF
   after repair (2,356 hold buffers) setup -156.9 ps, hold -58.8 ps SS, -83.8 ps FF
                                     (top-route-21: -196.4, -154.7 and -218.8 ps)

The route stage went on to detailed routing. Its first round ended with
51,224 violations in 23 minutes (top-route-21: 67,168 in 36), none of
them under the rectangle rule; its second round ended with 10,780 (23
minutes; top-route-21: 22,317), and the stage wrote its database. Of the
second round's markers, read from the stage's 5_route_drc.rpt:

.. code-block:: text

   end-of-line keep-out   M2 1,947   M3 766   M4 1,385   M5 580   M6 351
   shorts                 M2 579     M3 457   M4 376     M6 573
   end-of-line spacing    M2 445     M3 239   M4 287
   cut spacing            V3 305     V4 416
   metal spacing          M3 374
   others                 1,700
   signal nets 10,187, a supply net among the sources 593
   in the tower, x 400 to 600 um and y 300 to 600 um: 9,892 (92%)

The ECO stage, which routes again only the nets that it changes and
those at the route stage's markers, had not run on the top when this
record was written.
