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

The design is **not signed off**. Each figure below names the run that
made it; runs/runs.csv and the run records in runs/ hold every figure.
This section was last written at the commit that changed it, and its
figures come from the flow of commit b4c4f13.

- RTL: the RTL of commit 74e0ab1 with the select registers of abfc1c1
  and 39ed50e (cycle for cycle the same). A partition stops picking
  while 12 pool reads are outstanding, reads made before a PHY clear
  included, so the top's read queue (12 lines a subchannel) and the
  partition's 6-bit counts stay bounded across PHY resets
  (`+test=reset_phy_reads`; the partition bench at `WQ_DEPTH` 32, 40
  and 48). A KEY frame with both or neither of the write and read flags
  leaves `STATUS.KEY_REFUSED` clear (`+test=ring_key`). Every sign-off
  bench run passes. The drain rate misses its target where forward reads
  add to the host writes on a pool pair (2.006 to 2.014 PHY cycles a
  line, `make drain-rate`, review F6, signoff/pending).
- Partition `wdb_subchannel`: **SIGNOFF PASS** on partition-rebuild-5,
  built by `make` from an empty build folder in 1 h 37 min
  (runs/2026-12-26-top-route-35.rst): 28 checks pass, setup +16.9 ps at
  SS, hold +0.5 ps at FF, IR drop 0.69%. Its skew (70.1 ps), SRAM
  offsets (-55.0 and -54.0 ps), utilization (55.4%) and SLVT share (0%)
  meet their targets; its insertion (423.3 ps from its own port) and
  hold buffers (8.53%) miss theirs (signoff/pending). `make views` has
  built its hand-off views.
- Top `svendborg_wdb`: no top of the current RTL has been finished.
  top-route-35 (runs/2026-12-26-top-route-35.rst), built from an empty
  build folder, read -89.0 ps setup at SS on the global route's
  parasitics after its grt stage, with 2 routing cells one over
  capacity, and its route stage left 3,364 violations after five rounds.
  Extracted, it reads -186.4 ps setup at SS and -70.0 ps hold at FF
  before the ECO's repairs. Its ECO stage repaired to -177.2 ps setup
  at SS and hold +10.0 ps on estimates (6,039 cells added, 3,395 of them
  shift hold delay cells) and was stopped in its detailed route, which
  as a trial kept the route stage's wires and routed only the changed
  nets: it did not converge (34,170 violations after six rounds, and
  two restarts on pins without an access point, DRT-1231), so the ECO
  routes every net again, as before. The scan shift and four-state
  reset simulations pass on its route stage netlist (114 chains,
  103,723 flops). There is no ECO or final database of it, and no
  sign-off, target check or hand-off views.
  The last top taken to a final database is the trial top-route-28-noeco
  (flow of commit 99db44a, the RTL before the mends, finalized without
  its ECO, SIGNOFF FAIL with setup -146.2 ps at SS, hold -103.4 ps at FF,
  122 LVS shorts and 197 DRC markers; runs/2026-12-23-route-parasitics.rst).
  No hand-off database holds the mends, the top has no hand-off views,
  and the top rows of signoff/pending cite that trial.
- The top's hold-buffer target has not been judged on a top whose hold
  was met: 10.39% on run 17 (hold -73.3 ps at SS) is the figure in
  signoff/pending.
- Trials that the flow does not run stay in flow/trials/ and apply to the
  commits that they name: schedule_feed.patch and port_hold.patch to
  5c9cb71 (partition-tap-1 and partition-tap-3), route_parasitics/ to the
  databases of top-route-27 at 99db44a, drt_rounds.tcl to a route
  stage's global route database at 9541a42, retap_pool_clocks.tcl to
  the tree settings of f49e3ae (trials top-cts-33b and 33c), and
  eco_incremental_route.tcl to the top's ECO settings of ea847d9 (the
  trial route of top-route-35's ECO).
- `make signoff` from a clean checkout has never ended. From an empty
  build folder the partition takes about 1 h 40 min to its views and the
  top about 3 h 15 min more to the end of its route stage, so the whole
  run takes longer than a session.
- CI: `.ci/run` on a fresh clone with an empty HOME passed on 18dd27f
  and b4c4f13 (12 min each), and before on 5b43517, 2d3f779 and f49e3ae
  (12 to 13 min).

## Targets and results

Figures are from the commit that last changed this table and the runs named
in it; a dash means that the stage that measures the target has not run yet.
Partition figures come from partition-rebuild-5 on the current RTL. Top
figures before the route come from top-route-35 on the current RTL, and
those of the routed top from the trial top-route-28-noeco of the RTL
before the mends, as the Status section says.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Drain rate, worst subchannel with a backlog | at most 2.0 PHY cycles per line | 2.000 on the sustained workload; over three seeds, 2.000 with the host writes alone at full rate (about 11% of each pool pair's cycles), 2.006 to 2.014 with forward reads on 7% more (miss), 2.022 to 2.061 at about 19% in all (miss) | bench `+test=workload`, seed 1 (sign-off bench); `make drain-rate` (testbench `+test=drain_rate`) |
| Host ingest, spread traffic | at most 1.0 core cycles per line | 1.000 | bench `+test=workload`, seed 1 |
| Bench runs | all pass | 12 of 12 on the top's bench; the partition bench at `WQ_DEPTH` 32, 40 and 48 | `signoff run --only bench`; `make bench-partition-depths` |
| Mutants caught | 26 of 30, 14 of 20 in control | top's draw over both levels: 29 of 30, 18 of 20 (CI on 1802099); partition's own draw: 29 of 30, 19 of 20 | `signoff run --only mutants` on each level, runs/2026-12-20-mutant-survivors.rst |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.7% branches (CI on 1802099) | `signoff run --only coverage` (top) |
| Partition cells | planned 48,000, synthesis at most 1.5 times | 41,787 (`WQ_DEPTH` 32, 11,985 flops) | synthesis of 2026-12-24 (runs/2026-12-24-drain-path.rst); 37,832 before the mends (runs/2026-12-20-partition-first-synthesis.rst) |
| Top cells, own and macros | planned 34,000 | 24,704 | runs/2026-12-20-top-placement.rst |
| Partition setup slack at placement, SS, ideal clocks | no worse than -55 ps | +17.5 ps | runs/2026-12-20-partition-placement.rst, run 4 |
| Top setup slack at placement, SS, ideal clocks | no worse than -55 ps | -12.5 ps on a scan path to the `scan_out[8]` port (top-route-35); +17.4 ps on top-route-33 | runs/2026-12-26-top-route-35.rst, runs/2026-12-25-top-route-33.rst |
| Top global route | no overflow | 32 after the grt stage's first session and 2 after its second (top-route-35; two routing cells one over capacity); 31 and none on top-route-33 | runs/2026-12-26-top-route-35.rst, runs/2026-12-25-top-route-33.rst |
| Partition setup and hold after the tree and global route, SS and FF, estimated | met | tree +9.6 ps, +8.4 ps; global route -19.0 ps, +1.2 ps | runs/2026-12-21-partition-third-pass.rst, run 6 |
| Routing violations, DRC, LVS | none, pass, pass | partition: none, pass, pass (partition-rebuild-5); top: 1,297 router violations after the route stage's five rounds, 12 DRC rule groups failing with 197 markers and 122 LVS shorts (trial top-route-28-noeco, no ECO); 1,508, 10 groups with 179 markers and 122 shorts on top-route-27-noeco; earlier: 1,296 after five rounds (top-route-26), 20 after 58 rounds in the route stage of top-route-24, 22,317 after two rounds with 17 of 20 DRC rule groups failing (top-route-21) | `signoff run` on each level, runs/2026-12-23-rebuild-3.rst, runs/2026-12-22-make-signoff.rst |
| Partition utilization | 54% routed | 55.4% (52 to 56% accepted) | scripts/check_utilization.tcl on the partition's 6_final.odb, partition-rebuild-5 |
| Scan chains | at most 1,000 flops | partition-rebuild-5: 13 chains, 11,985 flops, shift and four-state reset simulations pass on its final netlist; top-route-35: 114 chains in all, 103,723 flops, both simulations pass on its route stage netlist | scripts/scan_shift.py and tb/*_xcheck_tb.sv (`make scan-shift`, `make xcheck`), runs/2026-12-26-top-route-35.rst |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl on the 6_final.odb of top-route-27-noeco |
| SLVT share | at most 25% of cells | 0% (partition-rebuild-5, top-route-27-noeco) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition-rebuild-5: setup +16.9 ps at SS, hold +0.5 ps at FF (sign-off, met); top-route-35 at global route, estimated: setup -89.0 ps at SS, hold -108.2 ps at FF; trial top-route-28-noeco without ECO, sign-off: setup -146.2 ps at SS, hold -77.5 ps at SS and -103.4 ps at FF, shift hold -241.4 ps (runs/2026-12-23-route-parasitics.rst); top-route-27-noeco without ECO, flat with partition-rebuild-3: func setup -500.9 ps at SS, hold -124.3 ps at SS and -132.8 ps at FF; across a partition edge -208.8 ps setup at SS (drain feed beat data into partition 5) and -75.7 ps hold at FF (sch_act_row into partition 4); shift hold -206.7 ps at SS and -170.3 ps at FF | scripts/flat_timing.tcl on sign-off's extraction of each level, runs/2026-12-23-rebuild-3.rst; `signoff run` on top-route-28-noeco |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition-rebuild-5: core_clk skew 70.1 ps (pass), 423.3 ps from its own port (miss against the 300 ps planned inside a partition), SRAM offsets -55.0 and -54.0 ps (pass), sign-off's clock pin slew passes; trial top-route-28-noeco: core_clk skew across the hierarchy 214.4 ps (miss), insertion 1,006.3 ps (miss), 13 of 16 pool SRAM offsets miss (-90.0 to +88.9 ps); top-route-27-noeco: core_clk skew across the hierarchy 231.9 ps (miss), ring_clk 98.7 ps, insertion 1,027.9 ps from the top's port (miss; phy_clk 326.0 to 327.5 ps, pass), 15 of 16 pool SRAM offsets miss (-85.5 to +69.5 ps against -60) | scripts/check_clocks.tcl on sign-off's extraction of each level |
| Hold buffers | under 8% (partition), 10% (top) | partition 8.53% (partition-rebuild-5, miss); top 10.39% (run 17, with hold -73.3 ps at SS, miss; no top has met hold, and the tops finalized without their ECO never ran the hold repair) | scripts/check_hold_buffers.tcl on each level's 6_final.odb |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.69% (partition-rebuild-5); top 22.7% on VDD and 22.9% on VSS (top-route-27-noeco) and 22.7% and 23.0% on the trial top-route-28-noeco, at the same point in both (two BUFx16f repair buffers; the grid check finds every supply shape connected); summed 23.3% on VDD and 23.6% on VSS on either (miss) | `signoff run` on each level; scripts/check_ir_sum.py on the two sign-off reports |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with its
covering runs, the two Murphi models (`make model`, no error), the reference
model and its tracker case, the full-size RTL of both levels with its mends,
constraints by mode, synthesis and the project's floorplan, grid, scan,
placement, tree, global route, detailed route, ECO and final stages, the
testbench (every sign-off bench run passes, and the partition bench passes
at `WQ_DEPTH` 32, 40 and 48), the mutant bars and coverage (in CI), the
scan shift simulation and the four-state reset simulation
(scripts/scan_shift.py, tb/*_xcheck_tb.sv), and the own target scripts,
each seen failing on its bad input (`make check-faults`, `make
scan-faults`, `make xcheck-fault`). The partition of the current RTL is
signed off (partition-rebuild-5, SIGNOFF PASS) and has its hand-off
views; its skew, SRAM offsets, utilization and SLVT share meet their
targets. On the old RTL the top's channels (8.64 um) and SLVT share (0%)
met theirs.

Open: a finished top of the current RTL, with its sign-off, its own
target checks and its hand-off views (top-route-35 has its route stage's database, and its ECO has not been run to the end); the top's setup and
hold in both modes, its hold buffers, IR drop, insertion (1,006.3 ps
against 600 ps on top-route-28-noeco, F20), skew across the hierarchy
(214.4 ps) and pool SRAM offsets, all last measured on the old RTL's
trial; the top tree's balance on routed clock wires (F32) and the slew
of the core clock mux's output net; the scan chains between wire
registers and tower registers (F33); the top's port budgets without a
top register (F21); the die area, 5.5% over the goal since the PHY FIFO
grew; the drain rate with forward hits on the pool pair (2.006 to 2.014
PHY cycles a line, F6); the partition's clock insertion (423.3 ps, F18)
and hold buffers (8.53%); the partition's port budgets, which differ
between doc/specification.rst and its SDC (F23); the stages other than
the ECO stage read the SDC before any parasitics, so their port budgets
hang on another reference register than sign-off's; the summed IR drop;
and a `make signoff` from a clean checkout that ends. doc/design_review.rst
lists the open weaknesses (F6, F12 to F26 and F31 to F33). Sign-off's RTL
bench runs start from all-zero register values, so only its gate-level
runs exercise random start values (F19).

## Use

The project needs these tools on the PATH: `signoff` (the installed sign-off
command, which judges every level; only SIGNOFF PASS is signed off), `yosys`
with `read_slang`, `verilator`, `openroad`, `klayout` and, for `make model`
only, `rumur` (Debian package). OpenROAD-flow-scripts is taken from
`$FLOW_HOME`. `build/` holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench checks on both levels, mutants and coverage at the top, the model self-test, the partition bench at three queue depths, the partition through placement with its early sign-off run and the floorplan and scan check, the top's early run, and the floorplan check on a damaged copy |
| `make bench-partition`, `make bench-partition-depths` | The partition alone under its own bench at `WQ_DEPTH` 48 (or `BENCH_WQ_DEPTH`), and at 32, 40 and 48 |
| `make views` | The hand-off views of each level in build/flow/LEVEL/views: LEF, a Liberty model at SS, TT and FF, an SDC for each mode written by the timer, and links to the final GDS, netlist and SPEF (integration notes, section "Hand-off views") |
| `make drain-rate` | The drain rate over three loads and three seeds (testbench `+test=drain_rate`); it fails while the rate is missed (signoff/pending) |
| `make place` | Synthesis, floorplan, grid, scan and placement of both levels |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock trees with the skew schedule, global routing with its repair, detailed routing with fill, the ECO repair of the routed database, and the final database, netlist and GDS |
| `make signoff` | Every level through `make final`, `signoff run` on each (the partition's while the top is built, 6 cores each), the scan simulations, the own target scripts, the hand-off views and the drain rate run; each writes its exit status to build/signoff/status, and any miss fails the target at the end |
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
