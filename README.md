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

![Partition, third pass (run 6 after its ECO)](runs/2026-12-21-partition-third-pass.png)

The design is **not signed off**. The RTL is frozen at commit 999ea32
(runs/2026-12-21-rtl-freeze.rst), with the outline of 604.8 x 591.12 um as a
die-area goal in the top's sign-off configuration. The partition is routed to
GDS in its third pass (run 6 after the ECO stage, partition-eco-12), and its
full sign-off run (`signoff run --record`, 887 s) ends SIGNOFF OPEN: 26 checks
pass, slack among them (setup +16.2 ps, hold +1.5 ps, shift hold +1.0 ps), and
clocks stays open on clock pin slew at TT, 61.3 ps against 60 ps on five pins.
Its clock skew, insertion and hold-buffer area are over their targets
(runs/2026-12-21-partition-third-pass.rst, signoff/pending). The top's run 17
(review F22 fixed in its floorplan) has its tree (setup -64.1 ps, hold met,
after the stage's repair) and went into its routing stage with about 1,560
global-route overflows after ten rounds (runs/2026-12-21-top-route.rst). Three
starts of that stage stopped (a repair that reran the congested router for
each repeater, then crashes in legalization and in the setup repair's buffer
removal, each fixed in the stage). The fourth passed its repair and
the gate (-222.1 ps setup and -73.3 ps hold on global-route parasitics), and
its detailed route stopped in the first iteration (34,957 violations at 30%)
on two scheduler pins on the notch's south edge that it could not leave
(DRT-0255), so the top has no detailed route, GDS or sign-off run yet.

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
| Top global route | no overflow | 1,573 after the routing stage's ten rounds (1,701 after five on the placement; 23,287 in run 12); 28 rounds on the placement did not clear it | runs/2026-12-21-top-route.rst, run 17 |
| Partition setup and hold after the tree and global route, SS and FF, estimated | met | tree +9.6 ps, +8.4 ps; global route -19.0 ps, +1.2 ps | runs/2026-12-21-partition-third-pass.rst, run 6 |
| Partition routing violations, DRC, LVS | none, pass, pass | none, pass, pass | `signoff run` on the partition, run 6 after partition-eco-12 |
| Partition utilization | 54% routed | 55.1% (52 to 56% accepted) | scripts/check_utilization.tcl on the partition's 6_final.odb, run 6 after partition-eco-11 |
| Scan chains | at most 1,000 flops | partition: 12 chains, longest 946; top: 8 own chains, 104 in all | scripts/scan_shift.py: shift and four-state reset simulations pass on the partition's run-6 final netlist; the top's shift simulation passes on the run-17 and partition placement netlists (84,476 flops); not run on the routed top |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl |
| SLVT share | at most 25% of cells | 0% (partition run 6, top run 16 tree) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition run 6 after partition-eco-12: setup +16.2 ps, hold +1.5 ps, shift hold +1.0 ps at FF (met); top not routed (its tree: -64.1 ps setup, hold met) | `signoff run` on the partition, runs/2026-12-21-partition-third-pass.rst |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition run 6 after partition-eco-12: core_clk skew 108.5 ps, 446.6 ps from its own port (both miss), SRAM offsets pass; top: about 887 ps from the top's port in run 16's tree (F20), not measured on a routed top | scripts/check_clocks.tcl on the partition; the top's tree stage log |
| Hold buffers | under 8% (partition), 10% (top) | partition 8.54% (run 6 after partition-eco-12, miss); top 6.83% after its tree (run 17, estimate) | scripts/check_hold_buffers.tcl on the partition's 6_final.odb; the top's tree stage |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.62% on VSS, 0.45% on VDD (run 6 after partition-eco-12); top not run | `signoff run` on the partition; scripts/check_ir_sum.py needs the top |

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
scan-faults`, `make xcheck-fault`), the partition's grid, IR drop, LVS and
crossings in sign-off, and the outline with its die-area goal. Since the
partition's third pass its routing, DRC, electrical and clock-pin checks
pass in sign-off as well, and its SRAM offsets meet the skew schedule. The
top's rails at its south edge and under the notch are fixed in its
floorplan (F22); sign-off's grid check has not yet run on it.

Open: the partition's clock pin slew at TT (61.3 ps against 60, the one open
check in its sign-off), its clock skew of 108.5 ps and insertion of 446.6 ps
(review F18) and its hold buffers at 8.54% (signoff/pending); the
partition's port budgets in doc/specification.rst (826 ps on the top's
buses, 570 ps on `sch_`) differ from those in its SDC (700 and 550 ps), and
the two have not been reconciled; the stages other than the ECO stage read
the SDC before any parasitics, so their port budgets hang on another
reference register than sign-off's; the
top's detailed route, ECO, GDS and sign-off runs, whose global route had
1,573 overflows left after ten rounds and was handed to the detailed router
with them, against the rule of no overflow; the top's setup after its tree
(-64.1 ps), its insertion of about 887 ps against 600 ps (F20) and its port
budgets without a top register (F21); flat timing, the summed IR drop, the
own target scripts and the scan shift and four-state simulations on the
routed top; `make signoff` from a clean checkout. The drain rate holds at
2.000 PHY cycles a line on the workload's default seed but measures 2.01 to
2.03 on three other seeds (review finding F6). CI (`.ci/run` on a fresh
clone of commit 84da290, empty HOME) passed in 15 min 11 s, the top's mutant
check the longest part.
doc/design_review.rst lists the open weaknesses (F12 to F23). Sign-off's RTL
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
| `make signoff` | Every level through `make final`, then `signoff run` on each |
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
