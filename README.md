# Comber-RXO

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller. It
takes one TLP per cycle from the transaction layer, holds up to 1,024 of them in a store of 16 SRAM macros,
links each into one of 3 x `NUM_SLOTS` virtual queues, and releases one unblocked queue head per cycle to
the application router in an order that obeys the PCIe ordering rules. A dependency matrix over the queue
heads decides which head may leave. The block is one flat level, `comber_rxo`, on the ASAP7 kit at 850 MHz
(`core_clk`, 1.176 ns), with an APB register port on its own 100 MHz clock.

![Final layout, run r20](runs/routed.png)

The picture (`make layout-picture`) shows run r20's final layout: the four banks of SRAM macros along the
north edge, the row of four link register files below them, and the logic band in the south half, drawn
with its M2 to M5 signal routing. The west (ingress) and east (release) pins lie beside the logic band,
and the APB, scan and clock pins along the south edge.

The block is **not signed off**, and no release has been made. The RTL is that of commit cecd987, which
mends three faults of the earlier frozen RTL (commit 41a4672), each shown by a bench check that fails
before the mend: a pending queue head could starve behind the fixed-priority retry of owed meta reads, a
write held across the APB release could end with `apb_pslverr` and still take effect, and STATUS bit 2 read
1 after a fatal error (record r19, section 1). The outline is that of commit 671e3b8: a core of 248.562 x
191.160 um (47,515.1 um2) in a die of 250.722 x 193.320 um (48,469.6 um2, the locked outline goal). Run r20 (record r19) is the layout of that RTL. Its `make signoff` on commit af9d592 ended SIGNOFF OPEN with 26 checks passed, equivalence, gate simulation and clocks among them. Setup at SS misses by 9.2 ps on 5 endpoints, hold by 3.6 ps at FF on one scan input, and 4 pins exceed the slew limit. The targets table and the sign-off section below still give run r17's figures where not stated otherwise; `signoff/pending` gives run r20's.

## Targets and results

The next table compares the specification's targets with the results measured. Each figure names the run
and commit it comes from (run records in `runs/`). Run r17 is the netlist of commit 41a4672 built by the
flow of commit 2279aa8; its sign-off figures come from `make signoff` of that commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Release rate, mixed workload | at least 85% | 100% | bench run workload, commit 4847223 |
| Release rate, one queue of 64-byte writes | at least 85% | 100% | bench run single_queue, commit 4847223 |
| Release rate, one queue whose writes could share a bank | at least 85% | 100% | bench run single_queue+bank_share, commit 5c0e0c2 |
| Posted writes while reads and completions are held at their class limits | at least 85% | 89% (60% with the east-port rule of commit 671e3b8) | bench run class_limits, commit 41a4672 |
| Admission into an empty queue to `rel_valid` | at most 10 cycles | 8 cycles | bench run ordering, commit 4847223 |
| Line and branch coverage | at least 90% each | pass (signoff coverage, 3 of 3) | run r17 sign-off, commit 2279aa8 |
| Mutants caught, all modules / control | 85% / 70% | pass (signoff mutants, 2 of 2) | run r17 sign-off, commit 2279aa8 |
| Size | about 50,000 cells | 145,138 cells, 17,602.4 um2 (12 slots; open) | run r17 final layout |
| Starting utilization, aspect | 53%, 1.3 | 52.9%, 1.300 | floorplan r06 |
| `core_clk` setup at SS, placed | no worse than -0.059 ns | -30.5 ps, TNS -22.0 ns | run r17, commit 20bbe7e |
| `core_clk` setup at SS, after the clock tree | no worse than -0.059 ns | -29.5 ps, TNS -15.2 ns; hold +19.1 ps at FF | run r17, commit 20bbe7e |
| Clock tree stage time | within 45 min on 8 threads | 33 min (1,964 s) | run r17 |
| `core_clk` setup at SS, global route | met to the stage margin | -33.7 ps, TNS -0.25 ns (miss); hold +15.4 ps; no overflow | run r17 |
| Detailed route | no violation | 0 violations after 12 passes | run r17, commit 5fc776a |
| Routed ECO with new and resized cells | routes clean | 11 new cells, 1 resized, 493 threshold swaps, 36 nets routed again, 0 violations on the first attempt | run r17, commit 5fc776a (record r17, section 5) |
| `core_clk` setup at SS, sign-off | met | -11.2 ps on 19 endpoints, TNS 0.071 ns (miss); run r15: -24.8 ps on 109 | run r17 sign-off |
| Hold at every corner, sign-off | met | met in both modes, worst +4.2 ps at FF; run r15: -10.5 ps | run r17 sign-off |
| Slew at SS | at most 320 ps | 5 pins up to 338 ps (miss); run r15: 50 pins up to 377.3 ps | run r17 sign-off |
| Equivalence of the final netlist | proved | 722 registers differ (miss), the scan restitch fault, fixed in commit c966fc7 for the next layout | run r17 sign-off |
| Clock pin slew at TT | at most 60 ps | 35.3 ps | run r17, own clock-tree check on sign-off's parasitics |
| Port skew | at most 58.8 ps | 98.2 ps at SS at `u_release.r1_entry[0]/CLK` (miss) | run r17 sign-off |
| Register clock spread, 1st to 99th percentile | at most 60 ps at SS, 45 ps at FF (Specification 11.3) | 62.9 ps at SS, 46.4 ps at FF (miss); run r15: 57.7 and 41.9 ps | run r17, own check |
| Clock-path slew, every clock tree pin | at most 75 ps | 140.0 ps at SS at `wire46837/A`, 6 pins over (miss); run r15: 112.9 ps, 16 pins | run r17, own check |
| SLVT share of cells | at most 32% | 9.46% | run r17, own check |
| Idle standard-cell power against full load | at most 15% | 13.49% (5.220 of 38.704 mW at TT) | run r17, own check |
| Hold buffers against cell area | under 10% | 3.20% | run r17, own check |
| Static IR drop per rail | within 3% | VDD 2.61%, VSS 1.82% | run r17 sign-off |
| Pre-route against extracted delay, 1,000 worst paths | median 5%, each 15% | 5.22%, 22.60% (miss); run r15: 2.79%, 24.38% | run r17, own check on sign-off's SS parasitics |
| WNS lost between stages against margin | within each margin | global route to detailed route 23.9 ps of setup (margin 20) and 19.9 ps of hold (margin 15) (miss); run r15: 64.3 ps of setup | run r17, own check |
| Hand-off views against the block's timing | within 5 ps | 21 of 21 checks, worst 3.0 ps | run r17, `make views-check` |
| Whole flow and sign-off | about 6 h | 4.2 h of stages (15,072 s) and 59 min of sign-off, about 5.2 h | run r17, `runs/table.rst` |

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
Run r17 took 15,072 s from synthesis to the final stage and its sign-off run about 3,560 s, with the
views (641 s) and the own checks beside it (`runs/table.rst` gives every stage's time).
`make layout-picture` draws the macros and the M2 to M5 signal routing of a routed database
(`runs/routed.png`, the final layout of run r17).

`make drc-map-test` checks `flow/drc_map.py`, which counts the detailed router's markers or the global
router's overflowing gcells in bins of the die, on a known report and on two that it must refuse. The CI
run of commit 458c585 passed all six steps then in 2,772 s. `build/` holds every generated file and is
never committed.

## Sign-off

The whole sign-off has run on run r17's final layout (`make signoff` of commit 2279aa8, both modes,
every corner; record r17, section 6).

| Group | Checks that passed | Checks that failed or are open |
|---|---|---|
| function | design, bench (16 of 16), coverage, mutants | gatesim: the final netlist fails four bench runs (the scan restitch fault) |
| logic | size, structure, crossings | equiv (722 registers) and rtl (1,666 registers), the scan restitch fault |
| layout | placement, macros, grid, power, ir (VDD 2.61%, VSS 1.82%) | none |
| decks | drc, lvs | none |
| timing | parasitics, corners, sdc, constrained, exceptions | slack (setup -11.2 ps on 19 endpoints at SS; hold met), electrical (5 pins up to 338 ps), clocks (port skew 98.2 ps against 58.8 ps) |
| routing | routing | none |

The verdict is SIGNOFF FAIL: 21 checks passed, gatesim, equiv, rtl and clocks failed, and slack and
electrical are open on their rows in `signoff/pending`, which now lists the failed ones too. The run wrote
its figures to `runs/signoff.csv` (generated by signoff), and `runs/r17_excerpts/` holds the worst path of
each mode and corner, the IR drop maps and the clock tree records (generated by `runs/excerpts.py`).

The project's own checks ran beside it on sign-off's parasitics (`doc/checks.rst`): scan (16 of 16),
SLVT share 9.46%, hold buffers 3.20%, idle power 13.49% and the register clock pin slew at TT (35.3 ps)
pass, and the view check passes 21 of 21. Correlation (5.22% and 22.60%), the clock-path slew (140.0 ps
on 6 pins at SS), the register clock spread (62.9 ps at SS, 46.4 ps at FF) and the stage slack check (two
steps over) miss.

## Open items

Every known miss stands in `signoff/pending` with its figure and reason. In order of work:

- A layout with the scan restitch fix (commit c966fc7), built again from the floorplan, and its sign-off.
  Run r18 (commit ad1ea99) reached global route (-54.3 ps after its repair) with the chain 7 tail corrected
  (record r17, section 7). Run r17's final netlist is not equivalent to the synthesized one.
- Setup at SS: -11.2 ps on 19 endpoints from bank 2's meta macro into the dependency matrix, the meta
  word's landing (record r16). The ECO's repair reached +5.3 ps, but the router's first pass reroutes
  wires across the die and moved the worst path by 17.6 ps (record r17, section 5).
- Port skew at `u_release.r1_entry[0]` (98.2 ps against 58.8 ps) and the worst clock-path slew (140.0 ps
  at SS at `wire46837/A`) have one root: a clock leaf behind a long-wire tree buffer, whose driver is
  already of the largest size, so the ECO cannot mend it. That flop ends scan chain 8 and so counts as a
  port register (record r17, section 6). The register clock spread (62.9 ps at SS against 60) is open too.
- Five data pins over the 320 ps slew limit after the ECO.
- The wire model's correlation (5.22% at the median, 22.60% at worst) and the stage margins, not yet
  derived from the correlation figures; the fit still comes from run r13's extraction.
- The release: the release commit, the tags `v1.0` and `flow-lib-1.0`, and `signoff run --release` on the
  release run, after a layout passes equivalence. `flow/lib/scan.tcl` still cites a run of this block in
  one comment, which goes with the next change to that file.

The known weaknesses of the design are listed in the Comber-RXO Specification, section 19.
