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

![Top with its eight partitions, top-route-26 taken to GDS without its ECO (router violations remain)](runs/2026-12-23-top-route-26-noeco.png)

## Status

The design is **not signed off**. Figures here come from the runs that
they name, and this section was last written at the commit that changed
it; runs/runs.csv and the run records in runs/ hold every figure.

- RTL: frozen at commit 999ea32 (runs/2026-12-21-rtl-freeze.rst), with
  the outline of 604.8 x 591.12 um as a die-area goal in the top's
  sign-off configuration. A registered forward-read select (review F26)
  was tried and reverted (f2ad163); the RTL is unchanged since the
  freeze.
- Partition `wdb_subchannel`: partition-rebuild-2, built from an empty
  build folder by `make`, is the partition of record in
  runs/signoff.csv (`signoff run --record`: SIGNOFF PASS, 27 checks,
  setup +11.4 ps, hold +1.2 ps; runs/2026-12-22-early-views.rst). Its
  sign-off was run again as the first part of `make signoff` on
  2026-12-23 (SIGNOFF PASS, 28 checks, 2,045 s, the same figures;
  runs/2026-12-23-top-route-26.rst). Its hold buffers (8.50%), core_clk
  skew (107.6 ps) and insertion (444.4 ps), which the project's own
  scripts measure, stay over their targets (signoff/pending).
- Top `svendborg_wdb`: top-route-26 (placement on the partition's early
  views, tree and later stages on the routed partition's views) was
  globally routed with 31 overflows after ten rounds, and its route
  stage, now stopped after the router's fifth round, left 1,296
  violations (runs/2026-12-23-top-route-26.rst). Its ECO stage, which
  repairs and then routes every net again, reached setup -164.4 ps and
  hold +10.0 ps on the route's extraction; its detailed route of every
  net converged too slowly to end in the session and was stopped after
  ten rounds (2,490 violations), so it has no database. The route
  stage's database was taken through the final stage without the ECO
  (top-route-26-noeco, as top-route-21 was): setup -323.2 ps at SS,
  hold -79.4 ps at FF, and its sign-off had not ended at this commit.
  Setup is set by the forward read's gather from the tower's SRAM
  columns (reviews F17, F26).
- `make signoff` from a clean checkout has run once (make-signoff-1,
  runs/2026-12-22-make-signoff.rst); its own target scripts did not end
  before that machine was replaced.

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
scan, placement, tree, global route, detailed route, ECO and final stages,
placed timing within 5% of the period at both levels, `signoff run --early`
on the placed partition and the top's netlist, the testbench (all runs
pass), the mutant bars and coverage (in CI), the scan shift simulation and
the four-state reset simulation (scripts/scan_shift.py,
tb/*_xcheck_tb.sv), the own target scripts, each seen failing on its bad
input (`make check-faults`, `make scan-faults`, `make xcheck-fault`), and
the outline with its die-area goal. The partition's sign-off
(partition-rebuild-2) passes every check that the command makes, and its
SRAM offsets meet the skew schedule. Utilization (55.1%), channels
(8.64 um), SLVT share (0% at both levels) and the top's hold buffers
(7.06% on top-route-26-noeco) meet their targets.

Open: a top routed clean through its ECO: the ECO's detailed route of every
net converges slowly (top-route-26), and a top run from the tree to GDS
takes more than a session on this flow; the top's sign-off on a routed
and repaired database (top-route-26-noeco has no ECO repair); the top's
setup (-323.2 ps before repair, -164.4 ps after the ECO's repairs, on the
forward read's gather, F17 and F26); the top's insertion of 1,092.7 ps
against 600 ps (F20), its skew across the hierarchy (276.1 ps on
top-route-21) and its pool SRAM offsets, and its port budgets without a
top register (F21); the partition's clock skew (107.6 ps), insertion
(444.4 ps, F18) and hold buffers (8.50%); the partition's port budgets,
which differ between doc/specification.rst and its SDC (F23); the stages
other than the ECO stage read the SDC before any parasitics, so their port
budgets hang on another reference register than sign-off's; the summed IR
drop; and a `make signoff` from a clean checkout whose own target scripts
end. The drain rate holds at 2.000 PHY cycles a line on the workload's
default seed but measures 2.01 to 2.03 on three other seeds (review finding
F6). CI (`.ci/run` on a fresh clone of commit 66e9a4f, empty HOME) passed
in 18 min 54 s; in a clone outside the project's folder, sign-off's lock
check reads not applicable. doc/design_review.rst lists the open weaknesses
(F12 to F26). Sign-off's RTL bench runs start from all-zero register
values, so only its gate-level runs exercise random start values (F19).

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
