# Comber-RXO

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller. It
takes one TLP per cycle from the transaction layer, holds up to 1,024 of them in a store of 16 SRAM macros,
links each into one of 3 x `NUM_SLOTS` virtual queues, and releases one unblocked queue head per cycle to
the application router in an order that obeys the PCIe ordering rules. A dependency matrix over the queue
heads decides which head may leave. The block is one flat level, `comber_rxo`, on the ASAP7 kit at 850 MHz
(`core_clk`, 1.176 ns), with an APB register port on its own 100 MHz clock.

![Global placement density](runs/layout.png)

The picture (`make picture`) shows the global placement density of the committed floorplan (run r11): the
four banks of macros along the north edge with their pin channels, the row of four link register files at
the top of the logic band, and the logic band below.

The block is **not signed off**, and no release has been made. The RTL was frozen at commit 671e3b8 and has
changed once since, for the east-port show rule that keeps posted writes moving while reads and completions
are held (Comber-RXO Interface Specification, section 5.2). It is frozen again at commit
41a4672, and the outline of commit 671e3b8 stands (Comber-RXO Specification, section 16): a core of 248.562
x 191.160 um (47,515.1 um2) in a die of 250.722 x 193.320 um (48,469.6 um2, the locked outline goal). Run r13
took run r12's detailed route through a threshold ECO, the final stage, the views and a whole sign-off:
SIGNOFF FAIL with slack, clocks, electrical and ir open (records r12 and r13).

Run r14 started the flow again with the wire estimates fitted to run r13's sign-off extraction (the
placement estimate's delay error on run r13's layout falls from 23.38% to 3.42% at the median and from
34.34% to 20.17% at worst), port buffers and the buffer trees of case-held nets at placement, the scan
chains stitched again along the clock tree, and a 75 ps clock-path slew limit (record r14). Its clock tree
stage ended at -217.7 ps of setup at SS. Run r15 (record r15) found the two causes: taps of the clock tree
left at the centres of their sub-regions, which clocked far leaves up to 118 ps late and asked for 8,004
hold buffers, and the legalization of those buffers, which alone cost 50 ps of setup in a trial. With the
taps moved onto their loads, the root clock gates sized up, hold buffers kept within the setup margin and
setup repaired again after their legalization, run r15's clock tree stage ends at -58.2 ps of setup at SS
and +18.6 ps of hold at FF with 1,782 hold buffers. The worst paths are already SLVT from end to end, so
what remains at the top is their structure and length (record r15, sections 3 and 4). Run r15 was built
again from synthesis after its build folder was lost, with every figure through the clock tree equal, and its
global route on the fitted wires ends at +2.5 ps of setup and +14.8 ps of hold with no overflow (record r15,
section 5). Its detailed route ended clean and read -61.8 ps of setup with the kit's extraction, a loss of
64.3 ps against the stage's 20 ps margin (section 6). The ECO's repair reached +5.1 ps, but its route
stopped on pins without access points twice, so the stage applied its threshold swaps alone and ends at
-27.4 ps (section 7). Its whole sign-off gives SIGNOFF FAIL with setup at -24.8 ps on 109 endpoints, hold
missed only on one scan input path, IR within 3% and the structure failure since fixed (section 8, and
the sign-off section below). Its netlist is that of commit 671e3b8, before the east-port change, so a run
of the current RTL follows. The figures below name the run that made each one.

![Routed layout, run r15](runs/routed.png)

The second picture (`make layout-picture`) shows the final layout's cells and signal routing, with the M8
and M9 supply mesh hidden, drawn from run r15's final database (commit f266941's flow on the netlist of
commit 671e3b8).

## Targets and results

The next table compares the specification's targets with the results measured so far. Each figure names
the commit and run it comes from (run records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Release rate, mixed workload | at least 85% | 100% | bench run workload, commit 4847223 |
| Release rate, one queue of 64-byte writes | at least 85% | 100% | bench run single_queue, commit 4847223 |
| Release rate, one queue whose writes could share a bank | at least 85% | 100% | bench run single_queue+bank_share, commit 5c0e0c2 |
| Posted writes while reads and completions are held at their class limits | at least 85% | 89% (60% with the east-port rule of commit 671e3b8) | bench run class_limits, commit 41a4672 |
| Admission into an empty queue to `rel_valid` | at most 10 cycles | 8 cycles | bench run ordering, commit 4847223 |
| Line and branch coverage | at least 90% each | 99.55% (884 of 888 lines), 98.0% (392 of 400 branches) | signoff coverage, commit 41a4672 |
| Mutants caught, all modules / control | 85% / 70% | 90% / 90% (27 of 30, 18 of 20) | signoff mutants, commit 41a4672 |
| Size | about 50,000 cells | 125,616 cells (12 slots) | synthesis r04, commit 671e3b8 (open) |
| Starting utilization, aspect | 53%, 1.3 | 52.9%, 1.300 (53.2% with scan flops, fanout buffers removed) | floorplan r06 |
| `core_clk` setup at SS, placed | WNS no worse than -0.059 ns | -40.5 ps, TNS -65.8 ns (miss) with the fitted wires and the register files' own grid; -75.1 ps in run r14 | run r15, netlist of commit 671e3b8 |
| `core_clk` setup at SS, after the clock tree | no worse than -0.059 ns | -58.2 ps, TNS -99.9 ns (miss); -217.7 ps in run r14 | run r15, commit 2f2e102's clock stage |
| `core_clk` setup at SS, global route | met to the stage margin | +2.5 ps, TNS 0 (margin 20 ps not reached); hold +14.8 ps at FF; no overflow | run r15, commit f266941 |
| Hold at FF, after the clock tree | met | +18.6 ps, 1,782 resizer hold buffers (run r14: +12.6 ps, 8,004) | run r15 |
| Register clock spread, 1st to 99th percentile | at most 60 ps at SS, 45 ps at FF (Specification 11.3) | 57.7 ps at SS, 41.9 ps at FF on the final layout (pass); 64.8 and 50.7 ps at the clock tree stage with placement parasitics | run r15, own clock-tree check, sign-off's parasitics (record r15, section 8) |
| Clock tree stage time | within 45 min on 8 threads | 49 min (miss) beside one 4-thread trial (111 min in its first build on a machine shared with trials); 79 min in run r14, 221 min in run r12 | run r15, commit f266941 |
| `core_clk` setup at SS, after global route and its repair | no worse than -0.059 ns | +3.0 ps, TNS 0 | run r12, global-route parasitics |
| Hold at FF, after global route and its repair | met | +15.0 ps | run r12, global-route parasitics |
| Detailed route | no violation | 0 violations after 14 passes (run r12: 13) | run r15, detailed route stage, commit f266941 |
| `core_clk` setup at SS, detailed route and ECO | met | -61.8 ps, TNS -22.1 ns after the route; -27.4 ps, TNS -1.1 ns after the threshold ECO (miss); the ECO's new cells could not be routed | run r15, stage extraction with the kit's rules |
| `core_clk` setup at SS, extracted | met | -84.1 ps, TNS -102 ns on 4,329 endpoints (miss), after the threshold ECO; -119.9 ps before it | run r13, sign-off of the final layout |
| `core_clk` setup at SS, sign-off | met | -24.8 ps on 109 endpoints, TNS -0.79 ns (miss); run r13: -84.1 ps on 4,329 | run r15, sign-off of the final layout (record r15, section 8) |
| Hold at every corner, extracted | met | -1.2 ps (SS), -6.8 ps (TT), -10.5 ps (FF) on one scan input path in both modes (miss); run r13: -15.4, -6.7, -10.1 ps on scan hops | run r15, sign-off |
| Slew at SS | at most 320 ps | 50 scan enable pins up to 377.3 ps (miss); run r13: 406 pins up to 3.45 ns | run r15, sign-off |
| SLVT share of cells | at most 32% | 10.93% (run r13: 9.49%) | own check on run r15's final layout |
| Idle standard-cell power against full load | at most 15% | 13.74% (5.366 of 39.044 mW at TT) | own check on run r15's final layout, sign-off's TT parasitics |
| Hold buffers against cell area | under 10% | 3.20% (run r13: 5.34%) | own check on run r15's final layout |
| Static IR drop per rail | within 3% | VDD 2.28%, VSS 1.79% with the register files' own grid; run r13: 3.028%, 2.581% | run r15, sign-off of the final layout (record r15, section 8) |
| Pre-route against extracted delay, 1,000 worst paths | median 5%, each 15% | 2.79%, 24.38% (worst a miss) on run r15's layout, built with the fitted wires; 23.38%, 34.34% with the kit's values on run r13's | own check on run r15's final layout, sign-off's SS parasitics (record r15, section 8); run r13 |
| Clock-path slew, every clock tree pin | at most 75 ps (constraints; 60 ps at the clock pins at TT) | 112.9 ps at SS, 16 pins over (miss); run r13: 160.6 ps, 58 pins | own check on run r15's final layout |
| WNS lost between stages against margin | within each margin | global route to detailed route 64.3 ps of setup against 20 ps; ECO to sign-off 13.4 ps of hold against 10 ps (miss); run r13: three steps over | own check on run r15's final layout, after sign-off |

Figures that rest on the fakeram macros' typical-only Liberty views are estimates. The placement, clock
tree, route and sign-off figures come from the committed floorplan, with the link register files in a row
(runs r12 and r13). Run r13's final layout is run r12's detailed route with 3,413 threshold swaps from the
ECO stage, made by `make signoff` (record r13).

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | Hand-written SystemVerilog, one module per file; compile order in `rtl/files.f` |
| `tb/` | Self-checking testbench with its reference model, and macro models with fault injection |
| `tests/` | The four-state reset simulation (`tests/xcheck`), the power workload wrapper (`tests/power`) and test inputs written for the project's scripts (`tests/cases`) |
| `models/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library (`flow/lib/`), this block's setup, floorplan, power grid, placement, clock, routing, finishing and view files, and the make fragments |
| `checks/` | The project's own checks of the targets that sign-off does not measure (`doc/checks.rst`) |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface specification, design review, protocol model results |
| `runs/` | Table of runs, run records, layout picture and short report excerpts |

## Tools

The project needs the machine's EDA tools on the PATH: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed
`signoff` command, which the project does not copy or wrap; only its SIGNOFF PASS counts as signed off.
`make model` also needs rumur (Debian package `rumur`), and `make layer-rc` Python 3 with NumPy.

## Use

The test command is `make ci` (the CI entry point `.ci/run` calls it). It runs, and counts as passed or
failed:

1. `signoff run signoff/comber_rxo.toml --only lock,design,bench,coverage,mutants`
2. `make gplace` (synthesis, floorplan with power grid, scan swap, timing-driven and routability-driven
   global placement with scan stitching)
3. `signoff run signoff/comber_rxo.toml --early build/comber_rxo/3_1_gplace.odb`
4. `make check-floorplan` (utilization, aspect, keep-outs, pin sides, macro orientation, scan chains,
   routing layers, removed cells)
5. `make xcheck` (four-state Icarus simulation after reset)
6. `make drc-map-test` (the violation map reader on its test reports)
7. `make views-check-test` (the hand-off views check on its test cases)

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place` (port buffers, buffer trees of
case-held nets, legalization and timing repair), `make cts` (clock tree, clock port buffers, scan chains
stitched again along the tree and their hold buffers, repair), `make groute`, `make droute`, `make eco`
(repair on the extracted routed database, applied to it by odb: threshold swaps keep every wire, and new
and resized cells are routed on their changed nets only), `make final` (fill, checks and GDS), `make views`
(GDS, netlist, abstract, one SPEF for each corner, one SDC for each mode, and one timing model for each of
SS, TT and FF) and `make views-check`, `make layer-rc` (the wire model fitted to a routed layout and its
sign-off extraction), `make bumps` (the bump feed points for the IR analysis), `make bench`, `make model`
and `make own-checks` (the project's own checks, three at a time, `doc/checks.rst`). Each stage keeps its
database in `build/comber_rxo` and is redone only when the content of its inputs, the tool version or the
thread count (8, `NUM_THREADS`, and 14 for the detailed route and the ECO, which run alone,
`ROUTE_THREADS`) changes. `doc/flow.rst` describes the flow library and how a new block starts from it.

`make signoff` is the whole sign-off: it builds the layout from a clean checkout, then runs three jobs side
by side, the views and their check, `signoff run signoff/comber_rxo.toml --record` (both modes, every
corner), and `make own-checks` once sign-off has written its parasitics, and fails when any of them fails.
Run r13 took the ECO stage 2,034 s, the final stage 997 s, the views 846 s, the sign-off run 2 h 13 min and
the own checks 1 h 32 min (record r13, section 4). In run r14, global placement took 1,256 s and placement
2,154 s and the clock tree 4,767 s on 8 threads, where run r12's clock tree stage took 13,280 s, most of
it in hold repair; run r12's global and detailed routes took 3,785 s and 4,674 s (`runs/table.rst` gives
every stage's time).
`make layout-picture` draws the cells and signal routing of a routed database (`runs/routed.png`, the
final layout of run r15).

`make drc-map-test` checks `flow/drc_map.py`, which counts the detailed router's markers or the global
router's overflowing gcells in bins of the die, on a known report and on two that it must refuse. The CI
run of commit 458c585 passed all six steps then in 2,772 s. `build/` holds every generated file and is
never committed.

## Sign-off

The whole sign-off has run on run r15's final layout (`make signoff`, both modes, every corner; record r15,
section 8). That layout carries the netlist of commit 671e3b8, before the east-port change, and was built
by the flow of commit f266941 with the ECO's fallback of commit 851de1f.

| Group | Checks that passed | Checks that failed or are open |
|---|---|---|
| function | design (14 of 14) | bench, coverage, mutants and gatesim on run class_limits, which the RTL of that netlist misses and commit 41a4672 passes |
| logic | size, crossings (8 of 8), equiv (6 of 6), rtl (6 of 6) | structure: 16 `scan_out` ports driven twice by tie cells that the scan stitch left, fixed in commit c52b0c2 |
| layout | placement (4 of 4), macros (19 of 19), grid (7 of 7), power (92.62 mW at TT) | ir: VDD 2.28% and VSS 1.79% pass, the check failed only on a stale pending row, now removed |
| decks | drc (3 of 3), lvs (7 of 7) | none |
| timing | parasitics (3 of 3), corners (11 of 11), sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3) | slack (setup -24.8 ps on 109 endpoints at SS; hold -1.2, -6.8 and -10.5 ps at SS, TT and FF on `scan_in[4]` to `u_alloc.level[7]/SI`), clocks (`u_release.pop_select[19]/CLK` 84.8 ps at TT against 60), electrical (50 scan enable pins up to 377.3 ps at SS) |
| routing | routing (6 of 6) | none |

The verdict is SIGNOFF FAIL: 18 checks passed, structure and ir failed, and bench, coverage, mutants,
gatesim, slack, clocks and electrical are open with their rows in `signoff/pending`. The run wrote its
figures to `runs/signoff.csv` (generated by signoff). The slack check's shift mode passes setup at every
corner, and its shift hold misses only on the same scan input path.

The project's own checks ran on the same layout with the sign-off run's parasitics (`doc/checks.rst`;
record r15, section 8): all 16 scan chains shift, SLVT share 10.93%, hold buffers 3.20% of cell area, idle
power 13.74% of the workload's (5.366 of 39.044 mW at TT) and the register clock spread (57.7 ps at SS,
41.9 ps at FF) pass. The placement estimate of the 1,000 worst data paths is 2.79% off the extracted delay
at the median and 24.38% at worst, against 5% and 15% (miss), the clock-path slew reaches 112.9 ps on 16
tree pins against 75 ps (miss), the stage slack check misses on two steps, and the view check passes 18 of
21 (clock-to-output of three ports).

## Open items

Every known miss stands in `signoff/pending` with its figure and reason. In order of work:

- Setup at SS. Run r15's global route ended at +2.5 ps, but its detailed route read -61.8 ps with the
  kit's extraction (64.3 ps lost against a 20 ps margin) and the threshold ECO left -27.4 ps. The worst
  paths run from the pop select to the age matrix: long nets whose buffers are slower after extraction than
  the fitted estimate gives, and about 40 ps of skew between the late free-running tree, which the tree
  builder delays with three buffers at its root, and the gated branches (record r15, section 6). Both the
  wire model of long nets and the balance of the two trees come before the next route. At the global route's
  entry the worst 20 paths ran from the pop select to the queues' retry registers and the age matrix,
  through the allocator's next index, and from the meta syndrome to the release registers (section 5). An
  RTL trial against the placement's three worst path groups took them out of the worst 20 but left
  placement at -52.2 ps against -40.5 ps, so nothing of it was committed. The landing of the meta word
  into the matrices is the next limit (record r16).
- An ECO that adds and resizes cells on the routed block. On run r15 the repair needed 14 new cells and
  25 resized ones, but the route stopped twice with DRT-1231 on the scan enable pins of untouched t_stamp
  flops, a different pin each time, so the stage fell back to threshold swaps (record r15, section 7).
- The clock tree stage's run time (49 min against 45), most of it in the first hold repair and the two
  setup repairs. The register clock spread meets the skew budget on run r15's final layout (57.7 ps at SS,
  41.9 ps at FF), but not at the clock tree stage with placement parasitics (64.8 and 50.7 ps), where the
  gated branches' mean arrivals lie 39 ps apart (record r15, sections 5, 7 and 8).
- The hand-off views of run r15 pass 18 of 21 view checks: the models give the clock-to-output of
  `rel_hdr[0]` and `rel_class` 6 to 10.5 ps earlier than the block's own timing, against 5 ps.
- The gate-level runs of bench run class_limits wait for the next synthesized netlist and layout, because
  the netlists of runs r13 and r15 come from commit 671e3b8, before the east-port show rule that the run
  needs.
- Clock-path slew: run r15's final layout has 16 tree pins over the 75 ps limit at SS, worst 112.9 ps at
  the input of a leaf buffer (run r13: 58 pins, 160.6 ps), and one register clock pin at 84.8 ps at TT
  against 60 ps.
- Clock pin slew at TT: `u_release.pop_select[19]/CLK` reads 84.8 ps against 60 ps on run r15, the one
  register behind a long-wire buffer of the tree.
- A run of the current RTL (commit 41a4672 and the scan stitch fix), the stage margins derived from the
  fitted wires' correlation, and the release.

The known weaknesses of the design are listed in the Comber-RXO Specification, section 19.
