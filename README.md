# Comber-RXO

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller. It
takes one TLP per cycle from the transaction layer, holds up to 1,024 of them in a store of 16 SRAM macros,
links each into one of 3 x `NUM_SLOTS` virtual queues, and releases one unblocked queue head per cycle to
the application router in an order that obeys the PCIe ordering rules. A dependency matrix over the queue
heads decides which head may leave. The block is one flat level, `comber_rxo`, on the ASAP7 kit at 850 MHz
(`core_clk`, 1.176 ns), with an APB register port on its own 100 MHz clock.

![Final layout, run r23](runs/routed.png)

The picture (`make layout-picture`) shows run r23's final layout: the four banks of SRAM macros along the
north edge, the row of four link register files below them, and the logic band in the south half, drawn
with its M2 to M5 signal routing. The west (ingress) and east (release) pins lie beside the logic band,
and the APB, scan and clock pins along the south edge.

The block is **not signed off**, and no release has been made. The RTL is that of commit cecd987, which
mends three faults of the earlier frozen RTL (commit 41a4672), each shown by a bench check that fails
before the mend: a pending queue head could starve behind the fixed-priority retry of owed meta reads, a
write held across the APB release could end with `apb_pslverr` and still take effect, and STATUS bit 2 read
1 after a fatal error (record r19, section 1). The outline is that of commit 671e3b8: a core of 248.562 x
191.160 um (47,515.1 um2) in a die of 250.722 x 193.320 um (48,469.6 um2, the locked outline goal). Run
r23 (record r22, section 5) is the latest layout of that RTL: run r22's databases, rebuilt from synthesis
up to the detailed route, with the ECO and final stages of commit ca9792b. Its `make signoff` ended
SIGNOFF OPEN with 26 checks passed: clocks, electrical and hold pass at every corner, and setup at SS
misses by 18.9 ps on 18 endpoints, the one open item of sign-off.

## Targets and results

The next table compares the specification's targets with the results measured. Each figure names the run
and commit it comes from (run records in `runs/`). Run r23 is the RTL of commit cecd987, built by run
r22 up to the detailed route (the stage inputs of commit af9d592) and by the flow of commit ca9792b from
the ECO on; its sign-off figures come from `make signoff` of commit ca9792b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Release rate, mixed workload | at least 85% | 100% | bench run workload, run r23 sign-off, commit ca9792b |
| Release rate, one queue of 64-byte writes | at least 85% | 100% | bench run single_queue, run r23 sign-off |
| Release rate, one queue whose writes could share a bank | at least 85% | 100% | bench run single_queue+bank_share, run r23 sign-off |
| Posted writes while reads and completions are held at their class limits | at least 85% | 89% (98% sustained, longest head wait 36 transfers) | bench run class_limits, run r23 sign-off |
| Admission into an empty queue to `rel_valid` | at most 10 cycles | at most 8 (the bench fails above 8; 16 of 16 bench runs pass) | bench, run r23 sign-off |
| Line and branch coverage | at least 90% each | 99.56% of lines, 98.04% of branches | run r23 sign-off |
| Mutants caught, all modules / control | 85% / 70% | 90% (27 of 30) / 90% (18 of 20) | run r23 sign-off |
| Size | about 50,000 cells | 145,237 cells, 17,658.0 um2 (12 slots; 113,801 logic cells at synthesis; open) | run r23 final layout |
| Starting utilization, aspect | 53%, 1.3 | 52.9%, 1.300 | floorplan r06 |
| `core_clk` setup at SS, placed | no worse than -0.059 ns | -60.5 ps, TNS -73.4 ns (miss) | run r22 |
| `core_clk` setup at SS, after the clock tree | no worse than -0.059 ns | -11.3 ps, TNS -0.56 ns; hold +18.6 ps at FF | run r22 |
| Clock tree stage time | within 45 min on 8 threads | 28 min (1,700 s) | run r22 |
| `core_clk` setup at SS, global route | met to the stage margin | +25.7 ps against the repair's aim of 40 ps, hold +15.1 ps; no overflow | run r22, commit fc6b966 |
| Detailed route | no violation | 0 violations after 9 passes; setup -20.9 ps | run r22 |
| Routed ECO with new and resized cells | routes clean | 7 new cells (3 of them clock buffers), 7 resized, 1,025 threshold swaps; the whole block routed again from its global routes, 0 violations after 18 passes | run r23, commit ca9792b (record r22, section 5) |
| `core_clk` setup at SS, sign-off | met | -18.9 ps on 18 endpoints, TNS 0.093 ns (miss) | run r23 sign-off |
| Hold at every corner, sign-off | met | met in both modes, worst +3.8 ps at FF | run r23 sign-off |
| Slew at SS | at most 320 ps | 0 pins over, worst 307.6 ps | run r23 sign-off |
| Equivalence of the final netlist | proved | 13,542 of 13,542 registers and 224 outputs against synthesis; 13,505 registers against the RTL | run r23 sign-off |
| Gate-level simulation | passes | 24 of 24 (12 bench runs on the synthesized and the final netlist, 4 start states each) | run r23 sign-off |
| Clock pin slew at TT | at most 60 ps | 51.6 ps | run r23 sign-off |
| Port skew | at most 58.8 ps | 41.1 ps at SS; run r22: 60.4 ps (fail) | run r23 sign-off |
| Register clock spread, 1st to 99th percentile | at most 60 ps at SS, 45 ps at FF (Specification 11.3) | 55.9 ps at SS, 39.7 ps at FF | run r23, own check |
| Clock-path slew, every clock tree pin | at most 75 ps | 70.8 ps at SS, 0 of 17,031 pins over (own check); see Known issues | run r23, own check |
| SLVT share of cells | at most 32% | 11.37% | run r23, own check |
| Idle standard-cell power against full load | at most 15% | 13.74% (5.353 of 38.950 mW at TT) | run r23, own check |
| Hold buffers against cell area | under 10% | 3.20% | run r23, own check |
| Static IR drop per rail | within 3% | VDD 1.91%, VSS 1.60% | run r23 sign-off |
| Pre-route against extracted delay, 1,000 worst paths | median 5%, each 15% | 18.20%, 24.20% (miss) | run r23, own check on sign-off's SS parasitics |
| WNS lost between stages against margin | within each margin | global route to detailed route 46.6 ps of setup (margin 20) (miss); the ECO's full route lost 30.4 ps against its repair, which the check does not see | run r23, own check |
| Hand-off views against the block's timing | within 5 ps | 21 of 21 checks, worst 2.9 ps | run r23, `make views-check` |
| Whole flow and sign-off | about 6 h | 3.9 h of stages (14,017 s, run r22's up to the detailed route) and 70 min of sign-off, about 5.1 h | run r23, `runs/table.rst` |

Figures that rest on the fakeram macros' typical-only Liberty views are estimates. Earlier runs' figures
are kept in their records and in `runs/table.rst`.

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
(repair on the extracted routed database; threshold swaps alone are applied to it by odb and keep every
wire, and any other change is applied to the global-routed database, which is then routed again in detail
from its guides), `make final` (fill, checks and GDS), `make views`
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
Run r22 took 13,449 s from synthesis to the final stage, and run r23, on run r22's databases up to the
detailed route, 4,287 s for its ECO, which routes the whole block again, and 500 s for the final stage.
Run r23's sign-off run took 4,192 s, with the views (797 s) and the own checks beside it
(`runs/table.rst` gives every stage's time).
`make layout-picture` draws the macros and the M2 to M5 signal routing of a routed database
(`runs/routed.png`, the final layout of run r23).

`make drc-map-test` checks `flow/drc_map.py`, which counts the detailed router's markers or the global
router's overflowing gcells in bins of the die, on a known report and on two that it must refuse. The CI
run of commit 81551a2 passed all seven steps in 1,484 s. `build/` holds every generated file and is
never committed.

## Sign-off

The whole sign-off has run on run r23's final layout (`make signoff` of commit ca9792b, both modes,
every corner; record r22, section 6).

| Group | Checks that passed | Checks that failed or are open |
|---|---|---|
| function | design, bench (16 of 16), coverage, mutants, gatesim (24 of 24) | none |
| logic | size, structure, crossings, equiv, rtl | none |
| layout | placement, macros, grid, power, ir (VDD 1.91%, VSS 1.60%) | none |
| decks | drc, lvs | none |
| timing | parasitics, corners, sdc, constrained, exceptions, clocks (16 of 16, port skew 41.1 ps at SS), electrical (13 of 13, worst slew 307.6 ps) | slack (setup -18.9 ps on 18 endpoints at SS; hold met) |
| routing | routing | none |

The verdict is SIGNOFF OPEN: 26 checks passed, and slack is open on its row in `signoff/pending`. That
run was made in a second working tree of the repository, where the lock check does not apply (N/A). The
run wrote its figures to `runs/signoff.csv` (generated by signoff), and `runs/r23_excerpts/` holds the
worst path of each mode and corner, the IR drop maps and the clock tree records (generated by
`runs/excerpts.py`). The layout before it, run r22, failed clocks on port skew, 60.4 ps at SS against
58.8 ps, because its ECO put clock buffers in series on a late register's path (record r22, section 4).

The project's own checks ran beside it on sign-off's parasitics (`doc/checks.rst`): scan (16 of 16),
SLVT share 11.37%, hold buffers 3.20%, idle power 13.74%, the clock-path slew (70.8 ps at SS), the
register clock spread (55.9 ps at SS, 39.7 ps at FF) and the clock tree records pass, and the view check
passes 21 of 21. Correlation (18.20% and 24.20%) and the stage slack check (one step over) miss.
`make signoff` therefore ends with a failure.

## Open items

Every known miss of sign-off and of the own checks stands in `signoff/pending` with its figure and reason.
In order of work:

- Setup at SS: -18.9 ps on 18 endpoints into the dependency matrix, the worst from the read data of bank
  3's meta macro. The ECO's repair reached +10.3 ps on the routed parasitics, and the full route of its
  changes lost 30.4 ps on nets that it routed differently (record r22, section 5).
- The ECO's incremental route on the routed database, which stopped with DRT-1231 on scan enable pins
  and then kept 624 violations on run r20 (record r19, section 5); the cause was not read.
- The stages before the ECO read the constraints before their parasitics, so after the clock tree the
  port budgets count from another register than the one sign-off chooses (record r21, section 1).
- The loss from global to detailed route: 46.6 ps of setup on run r22, against a margin of 20 ps, after
  64.3, 23.9, 48.7 and 51.0 ps on runs r15, r17, r19 and r20. The stage slack check does not see the
  loss between the ECO's repair and its route.
- The wire model's correlation (18.20% at the median, 24.20% at worst on run r23) and the stage margins,
  not yet derived from the correlation figures; the fit still comes from run r13's extraction.
- Size: 145,237 cells against about 50,000 planned (12 slots); the locked size limit of sign-off passes.
- The release: the release commit, the tags `v1.0` and `flow-lib-1.0`, and `signoff run --release` on the
  release run, after a layout signs off.

## Known issues

- `comber_rxo:electrical:slew/func/SS` and `comber_rxo:electrical:slew/shift/SS`: an electrical check
  outside the project, run on run r21's final layout (commit f292304), found one clock pin over the
  constraints' 75 ps clock-path slew limit at SS in both modes, `wire46859/A` at 75.5 ps. The sign-off
  command's electrical check holds clock pins to Liberty's limits and passed, and the project's own
  clock-path slew check read that pin at 66.7 ps on sign-off's parasitics and passed too. From commit
  ca9792b the ECO repairs every clock pin over 65 ps on its own extraction (record r22, sections 1, 2
  and 5). On run r23's final layout the ECO's extraction reads no clock pin over 75 ps, and the own check
  reads 0 of 17,031 clock pins over, the worst `clkbuf_0_clk_buffer/A` at 70.8 ps at SS, a pin that the
  repair keeps because a buffer in front of it would delay the whole branch of its root clock gate. The
  outside check has not been run on run r23's layout, so whether it passes there is not known.
- Weakness of the own clock-path slew check: it read `wire46859/A` 8.8 ps below the outside check on run
  r21's layout, so a long clock wire near the limit can pass it and still be over the limit by another
  reading. The readings of a long wire's far-end slew depend on the parasitics and their reduction: on
  run r22's detailed route the delay calculators of the timer read the same pins up to 42 ps apart
  (record r22, section 1).

The known weaknesses of the design are listed in the Comber-RXO Specification, section 19.
