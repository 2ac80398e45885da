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

![Placed partition](runs/2026-12-20-partition-place-1.png)

The design is **not signed off**. It has been taken through placement at both
levels; clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures are from commit `COMMIT` and the runs named in the table; a dash means
the stage that measures the target has not run yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Drain rate, worst subchannel with a backlog | at most 2.0 PHY cycles per line | RESULT | bench `+test=workload` |
| Host ingest, spread traffic | at most 1.0 core cycles per line | RESULT | bench `+test=workload` |
| Partition cells (planned size in the locked limits) | 48,000, synthesis at most 1.5 times | RESULT | runs/ |
| Partition setup slack at placement, SS, core_clk | no worse than -55 ps | RESULT | runs/ |
| Top setup slack at placement, SS | no worse than -55 ps | RESULT | runs/ |
| Partition utilization | 54% routed | RESULT placed | scripts/check_floorplan.tcl |
| Channels between partitions | at most 10 um | RESULT | flow/scripts/floorplan_top.tcl |
| Setup and hold in both modes, SS and FF, routed | met | - | not routed yet |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | flow settings |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | - | no clock tree yet |
| Hold buffers | under 8% (partition), 10% (top) | - | no clock tree yet |
| Static IR drop | 1% partition, 2% top | - | not routed yet |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with its
covering runs, the two Murphi models (`make model`, no error), the reference
model and its tracker case, the full-size RTL of both levels, constraints by
mode, synthesis and the project's floorplan, grid, scan and placement stages,
and `signoff run --early` on the placed partition and the top's netlist.

Open: every row of signoff/pending, which lists the bench runs that fail on RTL
faults the testbench found; mutants and coverage in CI (they start once the
bench passes); clock trees, the skew schedule, routing, GDS, the full sign-off
run at each level and `make signoff`; the own scripts for flat timing, SLVT
share, hold-buffer area and summed IR drop. doc/design_review.rst lists the
open weaknesses (F12 to F15).

## Use

The project needs these tools on the PATH: `signoff` (the installed sign-off
command, which judges every level; only SIGNOFF PASS is signed off), `yosys`
with `read_slang`, `verilator`, `openroad`, `klayout` and, for `make model`
only, `rumur` (Debian package). OpenROAD-flow-scripts is taken from
`$FLOW_HOME`. `build/` holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench checks on both levels, the model self-test, the partition through placement with its early sign-off run and the floorplan and scan check, the top's early run, and the floorplan check on a damaged copy |
| `make place` | Synthesis, floorplan, grid, scan and placement of both levels |
| `make model` | The Murphi models (outside CI, about 2.5 minutes) |
| `signoff run signoff/LEVEL.toml` | The whole sign-off of one level |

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
| runs/ | Run table, run records and layout pictures |
