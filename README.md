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

- RTL: changed after the freeze (commit 999ea32) by three mends, recorded
  in runs/2026-12-24-drain-path.rst and reviews F6, F27 and F28. The
  partition stops picking while 12 pool reads are outstanding, reads made
  before a PHY clear included, so the top's read queue and the
  partition's counts stay bounded across PHY resets. `STATUS.KEY_REFUSED`
  is no longer set by a malformed KEY frame. The top's drain feed gained
  a one-beat hold register per subchannel and the PHY FIFO grew from 16
  to 24 beats (12 lines IN FLIGHT), so the host's writes at full rate
  leave the drain at one line every two PHY cycles. With forward hits on
  7% of a pool pair's cycles as well, the drain still measures 2.006 to
  2.014 PHY cycles a line (`make drain-rate`, listed in signoff/pending).
  The partition's flops went from 9,914 to 11,992, so it has 13 scan
  chains and the top 10 of its own. At 54% utilization the partition is
  now 315.36 um tall in place of about 283 um, and the die 623.52 um in
  place of 591.12 um, 5.5% over the die-area goal of the RTL freeze's
  outline (signoff/pending).
- Partition `wdb_subchannel`: **SIGNOFF PASS** on partition-eco-15
  (runs/2026-12-24-top-route-31.rst): partition-rebuild-4, built by `make`
  from an empty build folder on the RTL of commit 74e0ab1 in 1 h 35 min
  (runs/2026-12-24-drain-path.rst), with its ECO stage run again after the
  ECO's long-leaf split was widened to every clock leaf, which takes the
  tracker's notice clock leaves (clock pin slew 73.5 ps at TT before, 49.7 ps
  after, limit 60). `signoff run` passes all 27 checks that apply: setup
  +6.6 ps at SS, hold +0.08 ps at FF, DRC, LVS and IR drop (0.69%). Its
  core_clk skew (70.4 ps), SRAM offsets, utilization (55.4%), SLVT share
  (0%), scan shift and four-state reset simulations meet their targets; its
  insertion (424.9 ps from its own port) and hold buffers (8.52%) stay over
  theirs (signoff/pending).
- Top `svendborg_wdb`: the drain feed's launch selects and the forward
  answer's select are now decoded a cycle ahead into registers of their
  own (commits abfc1c1 and 39ed50e; cycle for cycle the same RTL
  behaviour). top-route-31 on that RTL stopped at its grt stage, below the
  stage's -100 ps floor for a detailed route (-132.4 ps at SS, 414
  overflows in the tower's east logic channel beside pool pair 4;
  runs/2026-12-24-top-route-31.rst). Commit ec894ba caps that channel's
  density beside SRAM row 2 in global placement, which took the short
  global route of the placed top from 492 to 35 overflows. On it,
  top-route-32 (runs/2026-12-24-top-route-32.rst) placed at +13.4 ps
  setup at SS with ideal clocks, and its grt stage's first session left
  50 overflows (354 on top-route-31), setup -230.1 ps at SS (forward
  answer into the pool SRAM addresses; -173.0 ps on the beat buses into
  the far partitions), TNS -44,267 ps, hold -108.6 ps at FF. Its second
  session, the repair on the global route's own parasitics, stopped the
  run at the stage's floor: it met -113.2 ps on those parasitics after
  removing 1,639 buffers, and the new route of the changed nets left
  -251.2 ps (pool beat wires, 218 slew misses). The stage's setup repair
  now keeps every buffer (`-skip_buffer_removal`); run again so as a
  trial on that database, it left 21 slew misses and -176.4 ps, still on
  the beat buses into the far partitions, about 700 ps of repeated wire
  in one core cycle, which no repair of this flow had met on routed
  parasitics (review F31).
- Top `svendborg_wdb`, top-route-33 (runs/2026-12-25-top-route-33.rst):
  for F31, placement now moves each beat register of partitions 0 to 5
  onto its wire's planned course, halfway from the tower to the pin, and
  the tree's first leaf balance takes its target from the other leaves.
  Placement read +17.4 ps at SS with ideal clocks and its short global
  route 29 overflows; after the tree the beat buses read +15.5 ps
  (-188.5 ps on top-route-32), the worst path -25.7 ps (partition to
  `drain_data` ports), TNS -234.9 ps, hold +3.7 ps at FF, hold buffers
  7.68%, with ten of sixteen pool SRAM clocks late against their
  scheduled offsets. Its grt stage left no overflow after the second
  session's global route, and the beat buses into every partition met
  setup on the global route's parasitics (+10.0 ps), which no earlier
  top did; it stopped at the stage's -100 ps floor with -154.7 ps at SS
  in the tower (a forward select whose launch and capture registers came
  214 ps apart on the routed clock wires, review F32), hold -155.3 ps at
  FF and hold buffers 11.94%. The tree stage now estimates the top's
  clock wires on M5, where the router lays them, and feeds each pool
  SRAM from the clock mux by a trunk of its own: top-route-34's tree
  (same placement) reads -75.3 ps at SS, -20.9 ps on the beat buses,
  hold +3.6 ps at FF, hold buffers 8.29%, every pool SRAM -26.5 to
  -52.9 ps against its -60 ps offset. Its grt stage's first session then
  read -224.3 ps at SS, TNS -94,640 ps and hold -161.5 ps at FF (hold
  buffers 8.24%): on the global route's parasitics the top's clock sinks
  spread from 576 to 1,314 ps, and the tree's balance on placement
  estimates still does not hold on the routed clock wires (F32). Its
  second session stopped at the floor with -188.6 ps (beat_valid_q into
  partition 0), TNS -5,715 ps, hold -144.2 ps at FF, hold buffers 8.15%,
  so top-route-33's database stays the better one at this stage. Scan
  chains that run between wire registers and tower registers cost hold
  buffers (F33). No route, ECO,
  final database or sign-off of a top on the current RTL exists, so
  every top row in signoff/pending still cites the old RTL's trial
  top-route-28.
- Top `svendborg_wdb` on the RTL before those mends: top-route-30
  (runs/2026-12-24-drain-path.rst) stopped at the same point with setup
  -196.5 ps at SS on the drain feed's launch select (review F29), hold
  -65.0 ps at FF and 93 overflows.
- Top `svendborg_wdb` on the old RTL (commits 5c9cb71 to 51c9217): no top has been routed clean and
  repaired through its ECO, whose detailed route of every net takes longer
  than a session. The trial top-route-28 (runs/2026-12-23-route-parasitics.rst),
  repaired on the global route's parasitics and finalized without the
  ECO, signed off as SIGNOFF FAIL (22 passed; failed: record; open:
  routing, ir, drc, lvs, slack, clocks, electrical): setup -146.2 ps at
  SS, hold -103.4 ps at FF, shift hold -241.4 ps, port skew 79.4 ps, 621
  slews over the limit, 122 LVS shorts and 197 DRC markers, nearly all
  beside pool SRAM pair 4. The flow's grt stage repairs a second time on
  the global route's own parasitics (flow/scripts/grt_repair.tcl;
  top-grt-repair-2: setup from -376.5 ps to +3.0 ps on core_clk).
- The top's hold-buffer target has not been judged on a top whose hold
  was met. Its best figure from a top whose hold repair ran is 10.39%
  (run 17, with hold -73.3 ps at SS), a miss listed in signoff/pending;
  the 7.03 to 7.05% of the tops finalized without their ECO do not count,
  since their hold repair never ran.
- Trials that the flow does not run stay in flow/trials/ and apply to the
  commits that they name: schedule_feed.patch and port_hold.patch to
  5c9cb71 (partition-tap-1 and partition-tap-3), route_parasitics/ to the
  databases of top-route-27 at 99db44a, drt_rounds.tcl to a route
  stage's global route database at 9541a42, and retap_pool_clocks.tcl to
  the tree settings of f49e3ae (trials top-cts-33b and 33c).
- `make signoff` from a clean checkout has run once (make-signoff-1,
  runs/2026-12-22-make-signoff.rst) and did not end before that machine
  was replaced. A whole run takes longer than a session on this flow.
- CI: `.ci/run` on a fresh clone with an empty HOME passed on 1802099
  (14 min), on 1ba0a9b and ec894ba (15 min each), on cdf0574 (13 min)
  on f49e3ae, 2d3f779 and 5b43517 (13, 12 and 13 min).

## Targets and results

Figures are from the commit that last changed this table and the runs named
in it; a dash means that the stage that measures the target has not run yet.
Partition figures come from partition-eco-15 on the current RTL; top
figures come from databases of the RTL before the mends of
runs/2026-12-24-drain-path.rst, as the Status section says.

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
| Top setup slack at placement, SS, ideal clocks | no worse than -55 ps | +17.4 ps (top-route-33); +13.4 ps (top-route-32); -18.9 ps on a shift-mode path and +10.2 ps on functional paths (top-route-31); +9.3 ps on run 17 (old RTL) | runs/2026-12-25-top-route-33.rst, runs/2026-12-24-top-route-32.rst, runs/2026-12-24-top-route-31.rst; runs/2026-12-21-top-route.rst |
| Top global route | no overflow | 31 after the grt stage's first session on top-route-33 and none after its second's global route (current RTL; 50 and 32 on top-route-32, 354 and 414 on top-route-31); on the old RTL 44 after the route stage's ten rounds on the placement of top-place-22b (top-route-23: pins at wire width, `fwd_` pins shared over the gaps), 45 after the place stage's five; 406 after ten rounds in top-route-21 | runs/2026-12-25-top-route-33.rst, runs/2026-12-24-top-route-32.rst, runs/2026-12-24-top-route-31.rst, runs/2026-12-21-top-route-21.rst |
| Partition setup and hold after the tree and global route, SS and FF, estimated | met | tree +9.6 ps, +8.4 ps; global route -19.0 ps, +1.2 ps | runs/2026-12-21-partition-third-pass.rst, run 6 |
| Routing violations, DRC, LVS | none, pass, pass | partition: none, pass, pass (partition-eco-15); top: 1,297 router violations after the route stage's five rounds, 12 DRC rule groups failing with 197 markers and 122 LVS shorts (trial top-route-28-noeco, no ECO); 1,508, 10 groups with 179 markers and 122 shorts on top-route-27-noeco; earlier: 1,296 after five rounds (top-route-26), 20 after 58 rounds in the route stage of top-route-24, 22,317 after two rounds with 17 of 20 DRC rule groups failing (top-route-21) | `signoff run` on each level, runs/2026-12-23-rebuild-3.rst, runs/2026-12-22-make-signoff.rst |
| Partition utilization | 54% routed | 55.4% (52 to 56% accepted) | scripts/check_utilization.tcl on the partition's 6_final.odb, partition-eco-15 |
| Scan chains | at most 1,000 flops | partition-eco-15: 13 chains, 11,985 flops, shift and four-state reset simulations pass; the top's 10 own chains (114 in all) not yet simulated. Before the mends: 12 and 8 own chains | scripts/scan_shift.py: shift and four-state reset simulations pass on the final netlists of partition-rebuild-3 and top-route-27-noeco (104 chains, 84,476 flops) |
| Channels between partitions | at most 10 um | 8.64 um | scripts/check_channels.tcl on the 6_final.odb of top-route-27-noeco |
| SLVT share | at most 25% of cells | 0% (partition-eco-15, top-route-27-noeco) | scripts/check_slvt.tcl |
| Setup and hold in both modes, SS and FF, routed | met | partition-eco-15: setup +6.6 ps at SS, hold +0.08 ps at FF (sign-off, met); trial top-route-28-noeco without ECO, sign-off: setup -146.2 ps at SS, hold -77.5 ps at SS and -103.4 ps at FF, shift hold -241.4 ps (runs/2026-12-23-route-parasitics.rst); top-route-27-noeco without ECO, flat with partition-rebuild-3: func setup -500.9 ps at SS, hold -124.3 ps at SS and -132.8 ps at FF; across a partition edge -208.8 ps setup at SS (drain feed beat data into partition 5) and -75.7 ps hold at FF (sch_act_row into partition 4); shift hold -206.7 ps at SS and -170.3 ps at FF | scripts/flat_timing.tcl on sign-off's extraction of each level, runs/2026-12-23-rebuild-3.rst; `signoff run` on top-route-28-noeco |
| Skew, insertion delay, skew schedule | 80/100 ps, 600 ps, 15 ps | partition-eco-15: core_clk skew 70.4 ps (pass), 424.9 ps from its own port (miss against the 300 ps planned inside a partition), SRAM offsets -55.7 and -54.8 ps (pass), clock pin slew 49.7 ps at TT (sign-off's limit 60, pass); trial top-route-28-noeco: core_clk skew across the hierarchy 214.4 ps (miss), insertion 1,006.3 ps (miss), 13 of 16 pool SRAM offsets miss (-90.0 to +88.9 ps); top-route-27-noeco: core_clk skew across the hierarchy 231.9 ps (miss), ring_clk 98.7 ps, insertion 1,027.9 ps from the top's port (miss; phy_clk 326.0 to 327.5 ps, pass), 15 of 16 pool SRAM offsets miss (-85.5 to +69.5 ps against -60) | scripts/check_clocks.tcl on sign-off's extraction of each level |
| Hold buffers | under 8% (partition), 10% (top) | partition 8.52% (partition-eco-15, miss; 8.49% on partition-rebuild-4); top 10.39% (run 17, with hold -73.3 ps at SS, miss; no top has met hold, and the tops finalized without their ECO never ran the hold repair) | scripts/check_hold_buffers.tcl on each level's 6_final.odb |
| Static IR drop | 1% partition, 2% top, 3% summed | partition 0.69% (partition-eco-15); top 22.7% on VDD and 22.9% on VSS (top-route-27-noeco) and 22.7% and 23.0% on the trial top-route-28-noeco, at the same point in both (two BUFx16f repair buffers; the grid check finds every supply shape connected); summed 23.3% on VDD and 23.6% on VSS on either (miss) | `signoff run` on each level; scripts/check_ir_sum.py on the two sign-off reports |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with its
covering runs, the two Murphi models (`make model`, no error), the reference
model and its tracker case, the full-size RTL of both levels with the mends
of runs/2026-12-24-drain-path.rst, constraints by mode, synthesis and the
project's floorplan, grid, scan, placement, tree, global route, detailed
route, ECO and final stages, the testbench (every sign-off bench run passes,
and the partition bench passes at `WQ_DEPTH` 32, 40 and 48), the mutant
bars and coverage (in CI), the scan shift simulation and the four-state
reset simulation (scripts/scan_shift.py, tb/*_xcheck_tb.sv), the own target
scripts, each seen failing on its bad input (`make check-faults`,
`make scan-faults`, `make xcheck-fault`). The routed partition of the
current RTL is signed off (partition-eco-15, SIGNOFF PASS), its skew and
SRAM offsets meet their targets, and utilization (55.4%), SLVT share (0%)
and its scan simulations pass; on the
old RTL the top's channels (8.64 um) and SLVT share (0%) met theirs.

Open: a top laid out on the current RTL (top-route-32 stopped at its
grt stage with 32 overflows and setup -251.2 ps at SS, on the far pool
beat buses, F31, which top-route-33 meets through its grt stage, where
the tree's clock wires then miss in the tower, F32); the die area, 5.5%
over the goal since the PHY FIFO grew; the drain rate with
forward hits on the pool pair (2.006 to 2.014 PHY cycles a line, F6); a
top routed clean through its ECO, whose detailed route of every net takes
longer than a session; the top's sign-off on a routed and repaired
database (on the old RTL the trial top-route-28-noeco found 122 LVS
shorts, 197 DRC markers and 621 slews over the limit); the top's setup
(-146.2 ps there, drain feed beat data into partitions 4 and 5) and its
hold in both modes; the top's hold buffers, not yet judged on a top with
hold met (10.39% on run 17); the top's IR drop, whose worst point was the
same in three routes; the top's insertion (1,006.3 ps against 600 ps,
F20), its skew across the hierarchy (214.4 ps) and its pool SRAM offsets,
and its port budgets without a top register (F21); the partition's clock
insertion (424.9 ps, F18) and hold buffers (8.52%); the
partition's port budgets, which differ between doc/specification.rst and
its SDC (F23); the stages other than the ECO stage read the SDC before any
parasitics, so their port budgets hang on another reference register than
sign-off's; the summed IR drop; and a `make signoff` from a clean checkout
that ends. doc/design_review.rst lists the open weaknesses (F6, F12 to
F26 and F31 to F33). Sign-off's RTL bench runs start from all-zero register values, so
only its gate-level runs exercise random start values (F19).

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
