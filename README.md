# Nitre-ARE

Nitre-ARE is the BF16/FP8 all-reduce engine of one quadrant of a scale-up
switch. It sums the eight contributions of a reduction slot, 64 elements a
cycle, rounds each sum stochastically with the slot's rounding error carried
forward, and returns one result chunk per cycle. It is hardened on ASAP7 for
1.0 GHz at SS (0.63 V, 100 C) as 16 copies of the tile `are_tile` inside the
L-shaped control top `are_top`, with 16 residual SRAMs.

![routed top](doc/images/are_top_route.png)

The picture is the routed top of run 47 (`make build/are_top/6_final.png`):
16 tiles as abstracts, the top's wires over and between them after five
detailed passes, and the north-east quarter notched out. The placed top of
run 10 is in doc/images/are_top_place.png, the routed tile of run 49 in
doc/images/are_tile_route.png.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 elements per cycle | 64 | bench `+test=workload`, signoff bench |
| latency, contribution port to result port | at most 14 cycles | 13 | bench `+test=workload`, signoff bench |
| tile clock at placement, SS, scan flops, clock gates, 5% OCV, 30 ps uncertainty | WNS no worse than -50 ps | -5.7 ps, TNS -48.5 ps | runs/ run 23 |
| top clock at placement, same conditions | WNS no worse than -50 ps | -19.3 ps, TNS -60.3 ps, with 3,072 waypoint buffers | runs/ run 25 |
| tile size, synthesised | planned 27,500 cells (limit 52,000) | 36,837 cells, 7,164 flops, 5,190 um2 | runs/ run 23 |
| tile size, placed | 3:2 at 58% starting utilisation | 121.6 x 81.3 um core, 59.5% placed, 37,809 cells | runs/ run 23 |
| top size, synthesised, own logic | planned 17,500 cells (limit 26,000) | 34,157 cells, 16,721 flops, 6,270 um2 | runs/ run 25 |
| top size, placed | L in a 985.0 x 492.5 um box | 983.9 x 491.4 um core, 49.4% of it used by cells, tiles and macros (floorplan check) | runs/ run 25 |
| SLVT share, every level | at most 28% | tile 0%, top 0% after synthesis, placement and the clock tree; tile 11 of 43,912 cells (0.03%) after the ECO of run 41 | runs/ runs 23, 25 and 41, `make vt-census-are_tile vt-census-are_top` |
| tile clock tree, SS | insertion recorded, registers within the port skew bound | 425.4 ps mean insertion at SS (408.3 to 445.0 ps), 215.9 ps at FF; WNS -24.5 ps, hold +18.1 ps at SS and +2.2 ps at FF after the tree | runs/tile_second_route.rst, run 23 |
| tile global route | no overflow | run 26: 0 overflow on M2 to M5, 31.8% used; run 28, with the kit's cut resistances in the estimate: WNS -21.0 ps, hold +4.0 ps at FF after repair | runs/tile_second_route.rst |
| top clock tree, SS and FF | port registers within 30 ps of the mean arrival | run 34, repeated by run 37: met at FF (input band -19.6 to +14.7 ps, west band -16.0 to +3.4 ps); not met at SS (input band -3.3 to +48.0 ps, 1,982 of 8,487 beyond 30 ps; west band -50.0 to -23.5 ps, 872 of 1,035 beyond); register mean 1,190.1 ps at SS, 646.1 ps at FF; tile pins 759.9 to 872.9 ps at SS (run 30: 481.9 to 687.5 ps) | runs/top_clock_tree.rst, `make are_top-clock-report` |
| top after the clock tree, SS and FF | setup and hold met | run 34, repeated by run 37: setup -112.7 ps (TNS -9,558 ps) at SS, +201.3 ps at FF; hold -155.3 ps at SS and -150.5 ps at FF after 185 hold cells, the repair stopped (RSZ-0064); 98,294 cells, 72.0% RVT, 28.0% LVT: not met | runs/top_clock_tree.rst |
| top global route | no overflow | run 25: 5,539 after 30 rounds of rip-up in the route stage; run 29, with M2 and M3 held back more: 17,010 after ten rounds; run 37: 14,015 after ten rounds (M3 4,797, M5 4,539, M7 4,174; run 34: 14,021); run 47, with the spread input band: 6,556; setup -454.4 ps and hold -329.7 ps at SS on its wires, without repair: not met | runs/top_route.rst |
| top detailed route | no router violations | run 47, five passes: 3,288 violations (24,361 after the first), 3,235 of them at the spine's foot, x 401 to 450 um, y 4 to 13 um; the sign-off's routing check on it (run 52): 3,892 markers in 33 rules, 3,283 at the spine's foot, 730 shorts, no opens; run 40 (run 37's route, one pass): 32,691: not met | runs/scan_enable.rst, runs/top_route.rst |
| flat timing across the hierarchy | setup and hold met, and the difference from the top's own slack written down | run 51, run 47's top with run 49's tile, each tile on its own parasitics: func SS setup -644.2 ps (the top's sign-off on the tile's views -356.6 ps, same path into tile 13's cfg_seed[0]: the top's wire reaches the pin with a 1,977 ps edge, and the tile's port buffer then takes 323 ps, which the view, with its input constraints taken at an ideal edge, leaves out) and hold -211.4 ps; FF setup -236.7 ps and hold -225.6 ps; registers inside the tiles miss hold by 48.9 ps at FF on paths from the top, against +1.2 ps in the tile's own sign-off (the top's sign-off reads -28.5 ps at that pin on run 45's view); shift mode leaves the gated registers untimed flat: not met | `make flat-timing`, runs/scan_enable.rst |
| coverage of the bench | 90% of lines and branches | 99.6% of lines (464 of 466), 97.9% of branches (232 of 237), with the flush probes of the formats test | `signoff run signoff/are_top.toml --only bench,coverage,mutants`, runs/mutants.rst |
| RVT share after recovery | at least 35% | not run (the recovery ECO follows closure) | |
| static IR drop | 0.75% tile, 2.25% top | tile: 0.30% on VDD and 0.26% on VSS (run 49); top, run 52 on run 47: 2.46% on VDD at the west edge (1,624 nodes over) and 3.21% on VSS along the south edge (16,070 nodes over), where the VSS bumps start 42 um in (run 40: 2.62% and 3.65%): not met. Run 44 (scratch, M8 at 3.2 um and M9 at 8.0 um): VDD 2.31%, over the limit only at the feed band's waypoints; VSS not measured | `signoff run signoff/are_top.toml --only ir`, runs/scan_enable.rst, runs/top_route.rst |
| tile route | no router violations | run 49, the tile rebuilt from its RTL with scan enable in its hold repair: 0 after 10 passes; its ECO (33 swaps) and final stage: WNS +4.9 ps at SS on the extracted wires, hold +0.8 ps at FF | runs/scan_enable.rst |
| scan enable in the shift mode, SS and FF | setup and hold met at every scan enable pin of both levels | tile, run 49 sign-off: met, setup +7,377.8 ps at SS; hold +27.7 ps at SS and +10.8 ps at FF on the final database; top, run 47's final database: setup +6,387.3 ps and hold +214.0 ps at SS, +104.4 ps at FF at the core flops and tiles; the ring chain's 147 flops, a crossing, -1,713.4 ps against the 1 ns bound at SS and -862.0 ps at FF in run 50's sign-off, 1,321.0 ps of it at SS the reference register's clock arrival that the port delay carries: not met | runs/scan_enable.rst, `scripts/scan_enable_report.tcl` |
| routing, DRC, LVS, hold, sign-off | SIGNOFF PASS at every level | tile, run 49, whole sign-off: SIGNOFF PASS, 26 checks pass, setup +4.3 ps at SS, hold +1.2 ps at FF; top, run 47: its whole sign-off (run 50) was stopped with the session after its drc check, and run 52 ran the checks that it had not ended; taken together, 19 of 26 checks pass (sdc, constrained and exceptions among them) and 7 are open, each in signoff/pending: lvs (205 shorts), slack (-356.6 ps setup and -214.8 ps hold at SS, the ring chain's scan enable crossing -1,713.4 ps), electrical (4,318 pins over the slew limit at SS), drc (489 markers in 13 judged rules at the spine's foot), routing (3,892 markers, 730 shorts), ir (2.46% VDD, 3.21% VSS) and clocks (port registers up to 151.0 ps off the mean at SS, clock slew 367.6 ps at TT); no run wrote the record, so the top's rows of runs/signoff.csv are run 40's: not met | `signoff run LEVEL.toml --record`, `--only`, runs/signoff.csv, runs/scan_enable.rst |

## State

Closed: the specification and interface, the reference model with its unit
tests, the full RTL of both levels, the testbench (eleven runs, all passing
on the RTL under `signoff run --only bench`), the mutant check (top 28 of 30 and
18 of 20, tile 30 of 30 and 18 of 20; runs/mutants.rst gives the survivors,
and `make mutant-proofs` proves the top's four and the tile's 111 unseen at
the top ports, while the tile's 99 stays open), bench coverage,
placement at both levels (the tile at -5.7 ps in run 23, the top at
-19.3 ps in run 25, at SS with scan flops, clock gates, 5% derate and 30 ps
uncertainty), and the project's own checks: the scan flush through every
chain (`make scan-flush-are_tile scan-flush-are_top`), the four-state reset
simulation (`make reset-x`), the Vt census (`make vt-census-LEVEL`) and the
floorplan check (`scripts/check_floorplan.tcl`, which both placed levels
pass). Each of these checks fails on a bad input (`make checks-negative`,
runs/own_checks.rst). The early sign-off runs of the placed tile and of the
top's synthesised netlist pass.

Signed off: the tile. Run 49 built it from its RTL with scan enable in
its repair stages' hold repair; its route ended with no violations after
10 passes, and its whole sign-off gives SIGNOFF PASS with 26 checks: setup
+4.3 ps at SS, hold +1.2 ps at FF, scan enable met in the shift mode at
every pin, IR drop 0.30%, power 22.0 mW (runs/scan_enable.rst).

Open: the top. Run 47 (placed before the ring clock's branch of the scan
enable tree) left 3,288 router violations after five passes, 3,235 of them
in the input band's first rows at the spine's foot (x 401 to 450 um, y 4
to 13 um); its final stage reads setup -356.5 ps and hold -214.8 ps at SS
and -225.6 ps at FF on the extracted wires. In shift mode the ring chain's
147 flops take scan enable as a crossing under the 1 ns bound, which counts
the reference register's clock arrival that the port delay carries, so no
layout of the top meets it while the core clock's insertion delay is above
1 ns (-1,713.4 ps at SS). Every check of the top's sign-off has a result
on run 47, from run 50 and from run 52's runs of the checks that run 50 had
not ended: 19 pass and 7 are open (lvs, slack, electrical, drc, routing, ir,
clocks), and signoff/pending lists them. The committed flow places the ring
clock's scan enable flops on a branch of their own (commit 88166a7), after
run 47 was placed; no top of that flow has been routed. The top's
tree meets review finding R15 at FF and not at SS
(runs/top_clock_tree.rst).
`make handoff` collects the hand-off views of both levels; its SDCs stand
alone, one for each mode and corner, written from the final database (run
49's tile and run 47's top).
Flat timing across the hierarchy (`make flat-timing`, run 51) on run 47's
top with run 49's tile reads setup -644.2 ps at SS, 288 ps worse than the top's
sign-off on the tile's timing view along the same path into tile 13, where
the top's wire, over the slew limit, gives the tile's port buffer a 1,977 ps
edge that the view's input constraints, taken at an ideal edge, leave out
(doc/integration.rst, Hand-off views), and
the tiles' registers miss hold by up to 48.9 ps at FF on paths from the top,
which the tile's own sign-off (+1.2 ps) does not see (runs/scan_enable.rst).
The recovery ECO and the leakage report are not run.
The design is not signed off.

The RTL is frozen at commit f8f37d5, the last RTL change, from which both routed levels were built: the signed-off tile of run 49 (die 122.742 x 82.35 um, 10,107.8 um2, cell area 6,490.6 um2) and the top of run 47 (die area 485,070 um2 in a 985.0 x 492.5 um box, own cell area 14,632 um2 in run 40). Coverage runs in CI, and from here on an RTL change needs a reason from a report, a review finding or a failing test.
doc/design_review.rst lists each review finding with the run that covers
it.

## Use

The project needs the installed tools Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the
ASAP7 kit and platform under `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off and judges
what the flow builds.

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, bench on both levels with coverage and mutants, the tile's flow through placement, early sign-off of both levels, floorplan check of the placed tile |
| `make are_tile` | tile from synthesis through routing, its GDS, pictures and views |
| `make are_top` | top from synthesis through GDS, with the tile's views (its detailed route runs five passes, runs/top_route.rst) |
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-final`, `LEVEL-gds` | a level up to one stage |
| `make are_tile-eco` | the tile's Vt swaps (LVT, then SLVT) on its routed and extracted database, which its final stage starts from |
| `make checks` | the project's own checks |
| `make checks-negative` | each own check on a bad input from tests/bad/, required to fail with its own failure line |
| `make mutant-proofs` | Yosys proofs for the mutants that no bench run catches, each with a failing run on a change that shows (runs/mutants.rst) |
| `make flat-timing` | the routed top timed with every tile as its own netlist and parasitics |
| `make are_top-clock-report` | clock arrival at the top's port registers against the register mean |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics and constraints of both levels in build/handoff/; the constraints are one SDC for each mode and corner with the port budgets resolved to numbers, which reads without the sign-off command (`make LEVEL-handoff-sdc`, flow/handoff_sdc.tcl) |
| `scripts/scan_enable_report.tcl`, `scripts/handoff_read.tcl` | reports for the run records: setup and hold from `scan_en` in one mode and corner, and one SDC read in OpenSTA alone (runs/scan_enable.rst) |
| `signoff run signoff/are_tile.toml` | the whole sign-off of a level |
| `python3 model/gen_cases.py` | rewrites the replay vectors in tests/cases/ |

Build results go to `build/`. Every stage saves a database, and a stage
reruns only when the content of one of its inputs changes.

## Documents

- doc/specification.rst: the plan, with its pipeline, loops, clocking,
  power, sizing and floorplan.
- doc/interface.rst: ports, registers and the arithmetic, bit-exact.
- doc/integration.rst: what the chip provides around the block.
- doc/design_review.rst: the review findings and the tests that cover them.
- runs/: the table of runs and a record of each run that decided something.
