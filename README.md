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

![Top with its eight partitions, top-route-27 taken to GDS without its ECO (router violations remain)](runs/2026-12-23-top-route-27-noeco.png)

## Status

The design is **not signed off**. Figures here come from the runs that
they name, and this section was last written at the commit that changed
it; runs/runs.csv and the run records in runs/ hold every figure.

- RTL: frozen at commit 999ea32 (runs/2026-12-21-rtl-freeze.rst), with
  the outline of 604.8 x 591.12 um as a die-area goal in the top's
  sign-off configuration. A registered forward-read select (review F26)
  was tried and reverted (f2ad163); the RTL is unchanged since the
  freeze.
- Partition `wdb_subchannel`: partition-rebuild-3, built by `make` from
  an empty build folder at commit 5c9cb71 in 1 h 39 min, passes its
  sign-off (SIGNOFF PASS, 28 checks, setup +6.0 ps, hold +2.2 ps;
  runs/2026-12-23-rebuild-3.rst). runs/signoff.csv still holds
  partition-rebuild-2 (setup +11.4 ps), built before the global and
  detailed routes became stages of their own. Its core_clk skew
  (105.1 ps), insertion (442.9 ps) and hold buffers (8.50%), which the
  project's own scripts measure, stay over their targets
  (signoff/pending). A feed buffer on each counter SRAM tap
  (partition-tap-1) met the hold-buffer target (7.04%) and left 99.9 ps
  of skew, but missed sign-off hold by 0.08 ps at one input, so it is
  kept as a trial (flow/trials/schedule_feed.patch) and not in the flow.
  A delay cell in the ECO on each data input under 15 ps of hold
  (partition-tap-3, flow/trials/port_hold.patch) met sign-off hold and
  the hold-buffer target (7.05%), but the ECO's route of every net
  then left setup 6.4 ps short at SS (SIGNOFF FAIL, slack), and skew
  read 103.9 ps (runs/2026-12-23-route-parasitics.rst).
- Top `svendborg_wdb`: top-route-27 was built by `make route` at 5c9cb71 on
  partition-rebuild-3 (56 global-route overflows, 1,508 router
  violations after the route stage's five rounds) and taken through the
  final stage without its ECO, whose detailed route of every net takes
  longer than a session (top-route-27-noeco: setup -500.9 ps at SS,
  hold -132.8 ps at FF). Setup is set by the forward read's gather from
  the tower's SRAM columns (reviews F17, F26), whose slack moved by
  178 ps between top-route-26 and top-route-27 on the same placement.
  Its sign-off (SIGNOFF FAIL: 22 passed; failed: record; open: routing,
  ir, drc, lvs, slack, clocks, electrical) finds 122 LVS shorts and 179
  DRC markers (runs/2026-12-23-rebuild-3.rst).
- Top trial top-route-28 (runs/2026-12-23-route-parasitics.rst): the
  same grt database repaired again on the global route's parasitics,
  routed globally and in detail again (five rounds, 1,297 violations)
  and finalized without the ECO. Its sign-off (SIGNOFF FAIL: 22 passed;
  failed: record; open: routing, ir, drc, lvs, slack, clocks,
  electrical) reads setup -146.2 ps at SS on 293 endpoints, where
  top-route-27-noeco read -500.9 ps on 906, hold -103.4 ps at FF, shift
  hold -241.4 ps, port skew 79.4 ps, 621 slews over the limit, 122 LVS
  shorts and 197 DRC markers, nearly all beside pool SRAM pair 4. The
  worst setup paths are now the drain feed's beat data into partitions
  4 and 5, whose wires the new route of every net detoured.
- Flow: the top's grt stage now repairs a second time on the global
  route's own parasitics (flow/scripts/grt_repair.tcl): on top-route-27's
  grt database this took setup at SS from -376.5 ps to +3.0 ps on
  core_clk and -82.0 ps on core_clk_pin in 84 minutes
  (top-grt-repair-2). That database, routed by the route stage at 6
  threads in place of 14 (top-route-29, 1,191 router violations after
  five rounds) and finalized without the ECO, reads setup -97.9 ps at SS
  and hold -80.8 ps at FF in the final stage's report; it was not signed
  off. The trial top-route-28, routed from an earlier form of the step,
  is below.
- `make signoff` from a clean checkout has run once (make-signoff-1,
  runs/2026-12-22-make-signoff.rst); its own target scripts did not end
  before that machine was replaced. A whole run takes longer than a
  session on this flow, since the top's ECO does.
- CI: `.ci/run` on a fresh clone with an empty HOME passed on 90a97df
  (13 min), whose flow change adds the top's second grt session.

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
| Routing violations, DRC, LVS | none, pass, pass | partition: none, pass, pass (partition-rebuild-3); top: 1,297 router violations after the route stage's five rounds, 12 DRC rule groups failing with 197 markers and 122 LVS shorts (trial top-route-28-noeco, no ECO); 1,508, 10 groups with 179 markers and 122 shorts on top-route-27-noeco; earlier: 1,296 after five rounds (top-route-26), 20 after 58 rounds in the route stage of top-route-24, 22,317 after two rounds with 17 of 20 DRC rule groups failing (top-route-21) | `signoff run` on each level, runs/2026-12-23-rebuild-3.rst, runs/2026-12-22-make-signoff.rst |
| Partition utilization | 54% routed | 55.1% (52 to 56% accepted) | scripts/check_utilization.tcl on the partition's 6_final.odb, partition-rebuild-2 and partition-rebuild-3 |
| Scan chains | at most 1,000 flops | partition: 12 chains, longest 946; top: 8 own chains, 104 in all | scripts/scan_shift.py: shift and four-state reset simulations pass on the final netlists of partition-rebuild-3 and top-route-27-noeco (104 chains, 84,476 flops) |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl on the 6_final.odb of top-route-27-noeco |
| SLVT share | at most 25% of cells | 0% (partition-rebuild-3, top-route-27-noeco) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition-rebuild-3: setup +6.0 ps at SS, hold +2.2 ps (sign-off, met); trial top-route-28-noeco without ECO, sign-off: setup -146.2 ps at SS, hold -77.5 ps at SS and -103.4 ps at FF, shift hold -241.4 ps (runs/2026-12-23-route-parasitics.rst); top-route-27-noeco without ECO, flat with partition-rebuild-3: func setup -500.9 ps at SS, hold -124.3 ps at SS and -132.8 ps at FF; across a partition edge -208.8 ps setup at SS (drain feed beat data into partition 5) and -75.7 ps hold at FF (sch_act_row into partition 4); shift hold -206.7 ps at SS and -170.3 ps at FF | scripts/flat_timing.tcl on sign-off's extraction of each level, runs/2026-12-23-rebuild-3.rst; `signoff run` on top-route-28-noeco |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition-rebuild-3: core_clk skew 105.1 ps, 442.9 ps from its own port (both miss), SRAM offsets -56.0 and -59.0 ps (pass); trial top-route-28-noeco: core_clk skew across the hierarchy 214.4 ps (miss), insertion 1,006.3 ps (miss), 13 of 16 pool SRAM offsets miss (-90.0 to +88.9 ps); top-route-27-noeco: core_clk skew across the hierarchy 231.9 ps (miss), ring_clk 98.7 ps, insertion 1,027.9 ps from the top's port (miss; phy_clk 326.0 to 327.5 ps, pass), 15 of 16 pool SRAM offsets miss (-85.5 to +69.5 ps against -60) | scripts/check_clocks.tcl on sign-off's extraction of each level |
| Hold buffers | under 8% (partition), 10% (top) | partition 8.50% (partition-rebuild-3, miss; 7.04% on the trial partition-tap-1, which misses sign-off hold by 0.08 ps); top 7.05% (top-route-27-noeco, pass, with hold unmet by 133 ps and no ECO repair) | scripts/check_hold_buffers.tcl on each level's 6_final.odb |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.62% (partition-rebuild-3); top 22.7% on VDD and 22.9% on VSS (top-route-27-noeco) and 22.7% and 23.0% on the trial top-route-28-noeco, at the same point in both (two BUFx16f repair buffers; the grid check finds every supply shape connected); summed 23.3% on VDD and 23.6% on VSS on either (miss) | `signoff run` on each level; scripts/check_ir_sum.py on the two sign-off reports |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with its
covering runs, the two Murphi models (`make model`, no error), the reference
model and its tracker case, the full-size RTL of both levels, frozen at commit
999ea32, constraints by mode, synthesis and the project's floorplan, grid,
scan, placement, tree, global route, detailed route, ECO and final stages,
placed timing within 5% of the period at both levels, `signoff run --early`
on the placed partition and the top's netlist, the testbench (all runs
pass), the mutant bars and coverage (in CI), the scan shift simulation and
the four-state reset simulation (scripts/scan_shift.py,
tb/*_xcheck_tb.sv), the own target scripts, each seen failing on its bad
input (`make check-faults`, `make scan-faults`, `make xcheck-fault`), and
the outline with its die-area goal. The partition's sign-off
(partition-rebuild-3) passes every check that the command makes, and its
SRAM offsets meet the skew schedule. Utilization (55.1%), channels
(8.64 um), SLVT share (0% at both levels) and the top's hold buffers
(7.05% on top-route-27-noeco) meet their targets.

Open: a top routed clean through its ECO: the ECO's detailed route of every
net converges slowly (top-route-26), and a top run from the tree to GDS
takes more than a session on this flow, longer still with the grt
stage's second repair (84 minutes); a top routed from the flow's new
grt stage; the top's sign-off on a routed and repaired database (the
trial top-route-28-noeco has no ECO repair, and its sign-off finds 122
LVS shorts, 197 DRC markers and 621 slews over the limit, most slews on
the drain feed's beat wires into the partitions); the top's setup
(-146.2 ps on top-route-28-noeco, drain feed beat data into partitions
4 and 5; -500.9 ps on top-route-27-noeco on the
forward read's gather, F17 and F26) and its hold in both modes; the top's
IR drop, whose worst point is the same in three routes; the
top's insertion of 1,006.3 ps against 600 ps (F20), its skew across the
hierarchy (214.4 ps; both on top-route-28-noeco) and its pool SRAM offsets, and its port budgets
without a top register (F21); the partition's clock skew (105.1 ps),
insertion (442.9 ps, F18) and hold buffers (8.50%); the partition's port
budgets, which differ between doc/specification.rst and its SDC (F23);
the stages other than the ECO stage read the SDC before any parasitics,
so their port budgets hang on another reference register than
sign-off's; the summed IR drop; and a `make signoff` from a clean
checkout whose own target scripts end. The drain rate holds at 2.000 PHY
cycles a line on the workload's default seed but measures 2.01 to 2.03
on three other seeds (review finding F6). CI (`.ci/run` on a fresh clone
of commit 90a97df, empty HOME) passed in 13 min; in a clone outside the
project's folder, sign-off's lock check reads not applicable.
doc/design_review.rst lists the open weaknesses (F12 to F26). Sign-off's
RTL bench runs start from all-zero register values, so only its
gate-level runs exercise random start values (F19).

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock trees with the skew schedule, global routing with its repair, detailed routing with fill, the ECO repair of the routed database, and the final database, netlist and GDS |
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
