# Svendborg-WDB

Svendborg-WDB is the write data buffer and row-hammer activation tracker of a
four-channel DDR5-6400 memory-expansion controller, built in ASAP7 for a
900 MHz core clock. It holds 64-byte host writes for each of eight DDR5
subchannels, forwards queued data to reads, and drains each subchannel to its
ECC and DFI stage on the channel's PHY clock, while a keyed two-table counting
scheme holds writes off banks and rows under row-hammer mitigation. The
subchannel partition `wdb_subchannel` is hardened once and placed eight times
in a row along the south edge; the top `svendborg_wdb` holds the 16 pool SRAMs,
ingest, forward return and the register ring root in a tower at the east end.

![Top with its eight partitions, route top-route-21 (router violations remain)](runs/2026-12-21-top-route-21.png)

The design is **not signed off**. The RTL is frozen at commit 999ea32
(runs/2026-12-21-rtl-freeze.rst), with the outline of 604.8 x 591.12 um as a
die-area goal in the top's sign-off configuration. The partition is routed to
GDS in its fourth ECO pass (run 6 after partition-eco-14), with copies of its
three longest clock leaf buffers and a shift-hold round after the ECO's new
route; its full sign-off run (`signoff run --record`, about 1,560 s) ends
SIGNOFF PASS: 27 checks pass, slack (setup +6.4 ps, hold +1.0 ps) and clocks
among them. Its clock skew, insertion and hold-buffer area, which the
project's own scripts measure, stay over their targets (signoff/pending). The
top has been routed by the committed stages, from the placement of
top-place-20 with the partition of record (top-route-21,
runs/2026-12-21-top-route-21.rst): ten global-route rounds left 406
overflows, and two detailed-route rounds left 22,317 violations (40,175 in
the earlier trial top-route-17b), most in the tower's channels at the gap
over SRAM row 1. It was taken to GDS by the final stage without the ECO
stage, and signed off in both modes (`signoff run --record`, about 6,500 s
on 6 cores): SIGNOFF FAIL with 21 checks passing (grid, placement, power,
crossings, equivalence, bench, mutants, coverage, goals among them) and its
levels check finding the partition of record's passing run (it and the
record check failed only on their stale pending rows, since removed); routing,
DRC, LVS (1,044 shorts), slack (setup -324.4 ps, hold -180.2 ps, shift hold
-409.0 ps), slews, clock port skew and IR drop stay open in
signoff/pending. Two causes of those violations were found and fixed in the
floorplan: the scheduler pins were drawn at a width that M6 and M7 do not
allow (1,542 violations, one at each pin), and the 562 `fwd_` pins crowded
three of the tower's gaps. With both fixed, the place stage's short global
route left 45 overflows after five rounds (top-place-22b), against 533 for
top-place-20; its tree stage (top-route-23) reads -102.9 ps setup and
+8.3 ps hold on placement parasitics, about as top-route-21's did, and its
ten global-route rounds left 44 overflows (406 in top-route-21) and its
two detailed-route rounds 10,780 violations (22,317 in top-route-21), 92%
of them in the tower. Ten rounds of the router from the same global route
left 175 violations (runs/2026-12-22-make-signoff.rst), so the route and
ECO stages now let the router run its rounds to the end (commit 1047a57);
with that, the route stage on the same tree (top-route-24) left 20
violations after 58 rounds (2 h 57 min), with setup -277.1 ps and hold
-105.8 ps at FF extracted before the ECO; its ECO stage had not ended when
the machine that held it was replaced, and its databases were lost. The ECO stage, run on the top for the first
time, stopped on a net feeding a shift hold chain and then on kept wires;
both are fixed in the top's ECO settings (review F25).

`make signoff` has been run from a clean checkout (make-signoff-1, started
at commit 1bd6d43 and fast-forwarded before the top's ECO stage to
e7a7ad2, whose differences touch only the top's ECO settings and
documents; runs/2026-12-22-make-signoff.rst). Its partition, a build of
the same inputs that differs from the partition of record from placement
on, signs off: SIGNOFF PASS, 28 checks, setup +11.4 ps, hold +1.2 ps. Its
top was routed with the cap of two router rounds then in force (11,200
violations), and its ECO stage's new route of every net with two rounds,
and a late shift-hold round, left 160,598; its final stage streamed the
GDS, and the scan shift and four-state simulations pass on its final
netlist. The top's sign-off ends SIGNOFF FAIL with 22 checks passing
(levels among them, on the run's own partition sign-off) and routing, DRC,
LVS (1,592 shorts), slack (setup -756.3 ps, hold -15.5 ps at FF), clocks,
slews and IR (23.7%) open, and record failing against top-route-21's
figures; so `make signoff` fails, as it must on those misses. Its own
target scripts were still running when the machine that held the run was
replaced, and their outputs were lost with its build folder: of them, only
the clock check (FAIL, 22 items, pool SRAM offsets up to 200 ps off) and
flat timing at func SS (FAIL, setup -756.3 ps, -606.9 ps across the
partition edge) had been read from the log; the others' results are not
known.
On the replaced machine the partition was built again from an empty
build folder at commit cce3623 (2 h 19 min on 8 threads) and signed off
with the same figures as make-signoff-1's partition (SIGNOFF PASS, 28
checks, setup +11.4 ps, hold +1.2 ps; runs/2026-12-22-make-signoff.rst),
so its stages repeat exactly across machines; the top was not built
again.
In the next session the build folder was empty once more. The partition was
built a third time (partition-rebuild-2, 2 h 49 min on 8 threads beside the
top's runs) and signed off with the same figures again (SIGNOFF PASS, 28
checks, setup +11.4 ps, hold +1.2 ps; runs/2026-12-22-early-views.rst).
Its sign-off was then run with `--record` (SIGNOFF PASS, 27 checks, record
not applicable in the recording run), so partition-rebuild-2, the build
that `make` gives from a clean checkout, is now the partition of record in
runs/signoff.csv in place of run 6 after partition-eco-14.
The top now floorplans and places on partition views written after the
partition's tree (commit 66e9a4f), so that it starts while the partition
routes; its tree and later stages read the routed partition's views, whose
core_clk insertion is 112 ps above the early ones'. A registered per-pair
select for the forward read's gather (review F26) met setup at placement
but raised the placement's global-route overflow from 57 to 783, and was
reverted (f2ad163). The top was placed again on the reverted RTL (the same
placement as the trial top-place-25-ab: setup -17.3 ps, 57 overflows) and
its tree stage (top-route-26) on the routed partition's views reads
setup -143.8 ps (core_clk_pin, paths to and from the partitions) and -90.7 ps (core_clk) at SS and hold
+4.8 ps at FF on placement parasitics, with core_clk skew of 286.0 ps;
its global route left 31 overflows after ten rounds (44 in top-route-23)
and -186.0 ps setup after repair; its detailed route had not ended at this
commit, so this session has no routed top.

## Targets and results

Figures are from the commit that last changed this table and the runs named
in it; a dash means that the stage that measures the target has not run yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Drain rate, worst subchannel with a backlog | at most 2.0 PHY cycles per line | 2.000 | bench `+test=workload`, seed 1 (signoff bench) |
| Host ingest, spread traffic | at most 1.0 core cycles per line | 1.000 | bench `+test=workload`, seed 1 |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | top's draw over both levels: 29 of 30, 17 of 20; partition's own draw: 29 of 30, 19 of 20 | `signoff run --only mutants` on each level, runs/2026-12-20-mutant-survivors.rst |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | `signoff run --only coverage` (top) |
| Partition cells | planned 48,000, synthesis at most 1.5 times | 37,832 (`WQ_DEPTH` 32) | runs/2026-12-20-partition-first-synthesis.rst |
| Top cells, own and macros | planned 34,000 | 24,704 | runs/2026-12-20-top-placement.rst |
| Partition setup slack at placement, SS, ideal clocks | no worse than -55 ps | +17.5 ps | runs/2026-12-20-partition-placement.rst, run 4 |
| Top setup slack at placement, SS, ideal clocks | no worse than -55 ps | +9.3 ps | runs/2026-12-21-top-route.rst, run 17 |
| Top global route | no overflow | 44 after the route stage's ten rounds on the placement of top-place-22b (top-route-23: pins at wire width, `fwd_` pins shared over the gaps), 45 after the place stage's five; 406 after ten rounds in top-route-21 | runs/2026-12-21-top-route-21.rst |
| Partition setup and hold after the tree and global route, SS and FF, estimated | met | tree +9.6 ps, +8.4 ps; global route -19.0 ps, +1.2 ps | runs/2026-12-21-partition-third-pass.rst, run 6 |
| Routing violations, DRC, LVS | none, pass, pass | partition: none, pass, pass (run 6 after partition-eco-14); top: 22,317 router violations after two rounds, 17 of 20 DRC rule groups fail, LVS 1,044 shorts (top-route-21; 40,175 violations in the trial top-route-17b); 10,780 after two rounds on top-route-23, 175 after ten in a trial from its global route, 20 after 58 in the route stage of top-route-24; 160,598 after make-signoff-1's ECO stage, whose sign-off finds 17 of 20 DRC rule groups failing and 1,592 LVS shorts | `signoff run` on each level, runs/2026-12-21-top-route-21.rst, runs/2026-12-22-make-signoff.rst |
| Partition utilization | 54% routed | 55.1% (52 to 56% accepted) | scripts/check_utilization.tcl on the partition's 6_final.odb, run 6 after partition-eco-14 and partition-rebuild-2 |
| Scan chains | at most 1,000 flops | partition: 12 chains, longest 946; top: 8 own chains, 104 in all | scripts/scan_shift.py: shift and four-state reset simulations pass on the partition's run-6 final netlist and on the top's final netlist of top-route-21 (104 chains, 84,476 flops) |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl on the 6_final.odb of top-route-21, and on the floorplan of this session's top (`make check-channels TARGET_STAGE=2_floorplan`) |
| SLVT share | at most 25% of cells | 0% (partition run 6 after partition-eco-14 and partition-rebuild-2, top top-route-21) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition run 6 after partition-eco-14: setup +6.4 ps at SS, hold +2.1 ps at FF, shift hold +1.0 ps at FF (met); top-route-21 without ECO, flat with partition-eco-14: setup -324.4 ps at SS, hold -180.2 ps at SS and -178.4 ps at FF, shift hold -409.0 ps at SS; across a partition edge -213.2 ps setup and -38.3 ps hold in func | scripts/flat_timing.tcl on sign-off's extraction of each level, runs/2026-12-21-top-route-21.rst |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition run 6 after partition-eco-14: core_clk skew 107.6 ps, 444.4 ps from its own port (both miss), SRAM offsets -53.8 and -57.6 ps (pass); top top-route-21: core_clk skew across the hierarchy 276.1 ps, ring_clk 106.4 ps, insertion 1,092.7 ps from the top's port (phy_clk 327.1 to 328.8 ps, pass), 14 of 32 SRAM offsets miss, all pool SRAMs | scripts/check_clocks.tcl on sign-off's extraction of each level |
| Hold buffers | under 8% (partition), 10% (top) | partition 8.54% (run 6 after partition-eco-14, miss), 8.50% (partition-rebuild-2, miss); top 6.28% (top-route-21, pass, with hold unmet by 178 ps and no ECO repair; 10.39% on the trial top-route-17b) | scripts/check_hold_buffers.tcl on each level's 6_final.odb |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.62% on VSS, 0.45% on VDD (run 6 after partition-eco-14); top 22.8% on VSS and 22.7% on VDD (top-route-21), with VDD and VSS shorted through signal wires in its route; summed 23.4% (miss) | `signoff run` on each level; scripts/check_ir_sum.py on the two sign-off reports |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with its
covering runs, the two Murphi models (`make model`, no error), the reference
model and its tracker case, the full-size RTL of both levels, frozen at commit
999ea32, constraints by mode, synthesis and the project's floorplan, grid,
scan, placement, tree, routing, ECO and final stages, placed timing within 5%
of the period at both levels, `signoff run --early` on the placed partition
and the top's netlist, the testbench (all runs pass), the mutant bars and
coverage (in CI), the scan shift simulation and the four-state reset
simulation (scripts/scan_shift.py, tb/*_xcheck_tb.sv), the own target
scripts, each seen failing on its bad input (`make check-faults`, `make
scan-faults`, `make xcheck-fault`), and the outline with its die-area goal.
The partition's sign-off (partition-rebuild-2, recorded; run 6 after
partition-eco-14 before it) passes every check that the command makes, its slack and clock pin slew included, and its SRAM
offsets meet the skew schedule. The floorplan check (scripts/check_floorplan.tcl) passes on the top's
placement; its top-only items have not been seen failing on a damaged
top, as its partition items have on a damaged partition. The top has been
routed (with violations) and streamed to GDS twice (top-route-17b,
top-route-21); its grid check passes (the rails
of review F22), and the scan shift and four-state simulations pass on the
final netlist of top-route-21.

Open: the top's routing, which the detailed router has not converged on
(22,317 violations after two rounds on top-route-21, crowded in the tower's
channels at the gap over SRAM row 1), so its LVS, slack, slews and clock
checks fail in sign-off (signoff/pending); the global route handed over with
406 overflows (44 on the newer placement), against the rule of no overflow, and the ECO stage has not run
on the top; the floorplan fixes of top-place-22b have been taken through
the route stage only (top-route-23: 10,780 violations after two
detailed-route rounds, 92% of them in the tower; top-route-24, with the
router's rounds to the end, 20 after 58 rounds); the
top's ECO stage, whose new route of every net started from twice the route
stage's count and whose late shift-hold round found 1,973 pins in
make-signoff-1, and its setup (-220 ps extracted before the ECO, on the
forward read's gather from the tower, where a registered per-pair select
was tried and reverted for its congestion, F26); the top's insertion of
1,092.7 ps against 600 ps (F20), its skew across the hierarchy (276.1 ps)
and 14 of its 16 pool SRAM offsets, and its port budgets without a top
register (F21); the partition's clock skew of 107.6 ps and insertion of
444.4 ps (review F18) and its hold buffers at 8.54% (signoff/pending); the
partition's port budgets in doc/specification.rst (826 ps on the top's
buses, 570 ps on `sch_`) differ from those in its SDC (700 and 550 ps), and
flat timing on top-route-21 misses across the partition edge by up to
213 ps (setup) and 38 ps (hold), so neither split is met yet (F23); the stages
other than the ECO stage read the SDC before any parasitics, so their port
budgets hang on another reference register than sign-off's; the summed IR
drop, which the route's shorts taint (23.4%); and `make signoff` from a
clean checkout, which has run once (make-signoff-1) but on a top routed
with the old two-round cap. The drain rate holds at 2.000 PHY
cycles a line on the workload's default seed but measures 2.01 to 2.03 on
three other seeds (review finding F6). CI (`.ci/run` on a fresh clone of
commit 66e9a4f, empty HOME) passed in 18 min 54 s, beside the top's tree
stage on 7 cores (11 min 3 s alone on 0957dd9); in a clone outside the
project's folder, sign-off's lock check reads not applicable.
doc/design_review.rst lists the open weaknesses (F12 to F26). Sign-off's RTL
bench runs start from all-zero register values, so only its gate-level runs
exercise random start values (F19).

## Use

The project needs these tools on the PATH: `signoff` (the installed sign-off
command, which judges every level; only SIGNOFF PASS is signed off), `yosys`
with `read_slang`, `verilator`, `openroad`, `klayout` and, for `make model`
only, `rumur` (Debian package). OpenROAD-flow-scripts is taken from
`$FLOW_HOME`. `build/` holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench checks on both levels, mutants and coverage at the top, the model self-test, the partition through placement with its early sign-off run and the floorplan and scan check, the top's early run, and the floorplan check on a damaged copy |
| `make place` | Synthesis, floorplan, grid, scan and placement of both levels |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with the skew schedule, global and detailed routing with fill, the ECO repair of the routed database, and the final database, netlist and GDS |
| `make signoff` | Every level through `make final`, `signoff run` on each (the partition's while the top is built, 6 cores each), the scan simulations and the own target scripts; each writes its exit status to build/signoff/status, and any miss fails the target at the end |
| `make check-targets`, `make check-faults` | The own target scripts (utilization, channels, SLVT share, hold buffers, summed IR drop, clocks, flat timing), and each on its bad input |
| `make scan-shift`, `make xcheck`, `make scan-faults`, `make xcheck-fault` | Scan shift simulation through every chain, the four-state reset simulation, and each on its bad input |
| `make bump-sources` | Writes the top's bump feed points for sign-off's IR analysis (signoff/svendborg_wdb.power.toml) from its floorplan's grid |
| `make model` | The Murphi models (outside CI, about 2.5 minutes) |
| `signoff run signoff/LEVEL.toml` | The whole sign-off of one level; with `--record` it writes runs/signoff.csv, whose figures later runs are held to |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | Top-level testbench, its scoreboard and hold model, and the SRAM simulation models |
| model/ | Python reference model, tracker case generator, Murphi models |
| doc/ | Specification, interface, review table, integration notes |
| flow/ | Constraints by mode, synthesis settings, the project's Tcl stages |
| signoff/ | Sign-off configuration of each level, the locked limits, the pending list |
| scripts/ | The project's own checks |
| tests/ | Test inputs (cases/), deliberately damaged inputs for the own checks (faults/), model self-test |
| runs/ | Run table, run records, layout pictures, and signoff.csv (written by `signoff run --record`) |
