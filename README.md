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

![Placed top, run 16](runs/2026-12-21-top-place-16.png)

The design is **not signed off**. The RTL is frozen at commit 999ea32
(runs/2026-12-21-rtl-freeze.rst), with the outline of 604.8 x 591.12 um as a
die-area goal in the top's sign-off configuration. The partition is routed to
GDS in its second pass and has been through a full sign-off run: grid, IR
drop (0.51%), DRC aside from one M3 corner, LVS, equivalence, crossings and
the gate-level simulation pass, and it misses setup by 17.1 ps, hold by 17.1
ps, the clock pin slew and its clock-tree targets (runs/2026-12-20-partition-second-pass.rst,
signoff/pending). The ECO stage (`make eco`) repaired the first pass's
routed partition to within 1.5 ps of every timing limit in sign-off
(runs/2026-12-20-partition-eco.rst). On the second pass it stopped twice on
a pin without an access point (DRT-1231), and its third run, with the retry
fixed, met hold and slew but left setup at -38.8 ps and 160 routing
violations, so its result is not used. The top's global route was brought from 23,287 overflows to 1,610 after
five rounds (runs/2026-12-20-top-tower.rst), and its tree is built
(review F20: 887 ps of insertion against 600); its routing stage had not
finished at this commit, so the top has no GDS and no sign-off run.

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
| Top setup slack at placement, SS, ideal clocks | no worse than -55 ps | +14.7 ps | runs/2026-12-20-top-tower.rst, run 16 |
| Top global route | no overflow | 1,610 after five rounds (23,287 in run 12); the routing stage's 50 rounds had not ended at this commit | runs/2026-12-20-top-tower.rst, run 16 |
| Partition setup and hold after the tree and global route, SS and FF, estimated | met | tree +13.5 ps, +5.8 ps; global route -3.2 ps, -19.7 ps | runs/2026-12-20-partition-second-pass.rst, run 5 |
| Partition routing violations, DRC, LVS | none, pass, pass | 1 M3 corner spacing (routing and DRC); LVS passes | `signoff run` on the partition, run 5 |
| Partition utilization | 54% routed | 54.3% | scripts/check_utilization.tcl on the partition's 6_final.odb, run 5 |
| Scan chains | at most 1,000 flops | partition: 12 chains, longest 946; top: 8 own chains | scripts/scan_shift.py: the shift simulation and the four-state reset simulation pass on the first-pass partition's routed netlist; not yet run on run 5 or the top |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl |
| SLVT share | at most 25% of cells | 0% (routed partition, placed top) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition run 5: setup -17.1 ps, hold -17.1 ps at FF (func and shift), shift hold at SS met; first pass after the ECO stage: setup +12.7 ps, hold +5.7 ps, shift hold -1.5 ps (one endpoint); top not routed | `signoff run` on the partition (signoff/pending), runs/2026-12-20-partition-eco.rst |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition run 5: core_clk skew 95.8 ps, 448.1 ps from its own port, SRAM offsets -75.3 and -77.5 ps (all miss); top tree estimate: about 887 ps from the top's port (F20), 81 ps across the hierarchy | scripts/check_clocks.tcl on the partition; the top's tree stage log |
| Hold buffers | under 8% (partition), 10% (top) | partition 7.31% (run 5); top 5.90% after its tree (estimate) | scripts/check_hold_buffers.tcl on the partition's 6_final.odb; the top's tree stage |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.51%; top not run | `signoff run` on the partition, run 5; scripts/check_ir_sum.py needs the top |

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
crossings in sign-off, and the outline with its die-area goal.

Open: the partition's sign-off misses in signoff/pending (setup and hold by
17.1 ps, clock pin slew, one M3 corner, its clock tree's insertion, skew and
SRAM offsets, review F18), where the ECO stage's run on its second pass
made setup and routing worse; the top's routing stage, GDS and sign-off run, whose global route had
1,610 overflows left after five rounds; the top's insertion of about 887 ps
against 600 ps (F20), its port budgets without a top register (F21) and
the VSS rails cut off at its south edge and under the notch (F22); flat
timing, the summed IR drop and the top's scan shift simulation on routed
levels; `make signoff` from a clean checkout. The drain rate holds at 2.000
PHY cycles a line on the workload's default seed but measures 2.01 to 2.03 on
three other seeds (review finding F6). CI (`.ci/run` on a fresh clone of
commit f398679, empty HOME) passed in 13 min 30 s, the top's mutant check
(12 minutes) the longest part. doc/design_review.rst lists the open weaknesses (F12
to F22). Sign-off's RTL bench runs start from all-zero register values, so
only its gate-level runs exercise random start values (F19).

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
