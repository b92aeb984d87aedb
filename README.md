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

The block is **not signed off**. The RTL is frozen at commit 671e3b8 (Comber-RXO Specification, section
16): a core of 248.562 x 191.160 um (47,515.1 um2) in a die of 250.722 x 193.320 um (48,469.6 um2). Run r12
took the netlist on the row floorplan (the four link register files in one row at the top of the logic
band, record r11) through placement, the clock tree, a resistance-aware global route and the first
detailed route to end with no violation (13 passes, 4,674 s on 14 threads). Extraction then read setup at
-119.9 ps against the global route's +3.0 ps, since long nets carry up to 1.7 times the estimated wire
delay (record r12, section 5). The ECO stage's repair on the extracted parasitics reached -2.8 ps of setup
and +0.7 ps of hold, but its route did not converge in the time left (section 6), so the final stage, a
GDS and the first whole sign-off of a routed layout were made from the detailed route's database without
the ECO (sections 7 to 9). The sign-off and the project's own checks on that layout are given under
Sign-off below.

![Routed layout, run r12](runs/routed.png)

The second picture (`make layout-picture`) shows that layout's cells and signal routing, with the M8 and
M9 supply mesh hidden.

## Targets and results

The next table compares the specification's targets with the results measured so far. Each figure names
the commit and run it comes from (run records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Release rate, mixed workload | at least 85% | 100% | bench run workload, commit 4847223 |
| Release rate, one queue of 64-byte writes | at least 85% | 100% | bench run single_queue, commit 4847223 |
| Admission into an empty queue to `rel_valid` | at most 10 cycles | 8 cycles | bench run ordering, commit 4847223 |
| Line and branch coverage | at least 90% each | 99.5%, 98.0% | signoff coverage, commit 56be1f3 |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 90% | signoff mutants, commit fb933c5 |
| Size | about 50,000 cells | 125,616 cells (12 slots) | synthesis r04, commit 671e3b8 (open) |
| Starting utilization, aspect | 53%, 1.3 | 52.9%, 1.300 (53.2% with scan flops, fanout buffers removed) | floorplan r06 |
| `core_clk` setup at SS, placed | WNS no worse than -0.059 ns | -6.8 ps, TNS -0.007 ns | run r12, netlist of commit 671e3b8 |
| `core_clk` setup at SS, after the clock tree | no worse than -0.059 ns | -0.2 ps, TNS -0.0002 ns | run r12 |
| Hold at FF, after the clock tree | met | -32.5 ps (miss) | run r12 |
| `core_clk` setup at SS, after global route and its repair | no worse than -0.059 ns | +3.0 ps, TNS 0 | run r12, global-route parasitics |
| Hold at FF, after global route and its repair | met | +15.0 ps | run r12, global-route parasitics |
| Detailed route | no violation | 0 violations after 13 passes | run r12, detailed route stage |
| `core_clk` setup at SS, extracted | met | -119.9 ps, TNS -238.5 ns (miss); -2.8 ps after the ECO's repair, whose route did not end | run r12, sign-off of the final layout without the ECO |
| Hold at every corner, extracted | met | functional -15.4 ps (SS), shift -314.5 ps (SS) (miss) | run r12, sign-off without the ECO |
| SLVT share of cells | at most 32% | 7.17% | own check on run r12's final layout |
| Idle standard-cell power against full load | at most 15% | 13.51% | own check on the clock tree database of run r09, placement parasitics (not yet on a routed layout) |
| Hold buffers against cell area | under 10% | 5.34% | own check on run r12's final layout |
| Static IR drop per rail | within 3% | VDD 3.03% (miss) | run r12, sign-off without the ECO |
| Pre-route against extracted delay, 1,000 worst paths | median 5%, each 15% | 14.05%, 34.58% (miss) | own check on run r12's final layout |
| WNS lost between stages against margin | within each margin | not measured | needs the full run |

Figures that rest on the fakeram macros' typical-only Liberty views are estimates. The placement, clock
tree, route and sign-off figures come from the committed floorplan, with the link register files in a row
(run r12). The final layout of run r12 was made by the committed final stage from the detailed route's
database in a scratch build folder, because the ECO stage between them did not end (record r12, section 6).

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
`make model` also needs rumur (Debian package `rumur`).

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

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place` (legalization and timing
repair), `make cts` (clock tree and its repair), `make groute`, `make droute`, `make eco` (timing repair on
the extracted routed database, which passes a clean one through), `make final` (fill, checks and GDS),
`make views` (netlist, abstract, constraints, parasitics and one timing model for each of SS, TT and FF),
`make bumps` (the bump
feed points for the IR analysis), `make bench`, `make model` and `make own-checks` (the project's own
checks, `doc/checks.rst`). Each stage keeps its database in `build/comber_rxo` and is redone only when the
content of its inputs, the tool version or the thread count (8, `NUM_THREADS`, and 14 for the detailed
route and the ECO, which run alone, `ROUTE_THREADS`) changes.

`make signoff` is the whole sign-off: it builds the layout and views from a clean checkout, runs `signoff
run signoff/comber_rxo.toml --record` (both modes, every corner), then `make own-checks`, and fails when
either fails. No run has yet gone through it to the end: in run r12 it passed the detailed route and
stopped in the ECO stage, whose route did not converge (record r12, section 6). At the present size,
placement took 2,356 s and the clock tree stage 13,280 s on 8 threads, global route 3,785 s, most of the
last two in hold repair, the detailed route 4,674 s on 14 threads and the final stage 913 s (run r12), so a
whole pass spans more than one working day. `make layout-picture` draws the cells and signal routing of a
routed database (`runs/routed.png`, the final stage of run r12 without the ECO).

`make drc-map-test` checks `flow/drc_map.py`, which counts the detailed router's markers or the global
router's overflowing gcells in bins of the die, on a known report and on two that it must refuse; CI runs
it as the sixth step. The CI run of commit 5e5a45c passed all six in 2,316 s. `build/` holds every generated file and is never committed.

## Sign-off

The whole sign-off has run once, on the global-route database of run r09 with a GDS streamed from it,
because its detailed route did not end (`signoff run` on a copy of `signoff/comber_rxo.toml` that names
`5_1_grt.odb` and its GDS, both modes, every corner). Every check that needs routed wires fails there or
cannot run, as the next table shows. The figures come from that run's report.

| Group | Checks that passed | Checks that failed or could not run |
|---|---|---|
| function | bench (16 of 16), coverage (3 of 3), mutants (26 of 30, 18 of 20 in control), gatesim (24 of 24) | none |
| logic | size, structure (7 of 7), crossings (8 of 8), equiv (6 of 6), rtl (6 of 6) | none |
| layout | placement (4 of 4), macros (19 of 19), grid (7 of 7) | routing (149,638 of 149,649 nets open), power and ir (no routed net to extract) |
| decks | none | drc (rule M6.W.2: 692 markers at the grid's M5-to-M8 via stacks, whose M6 pads are 0.756 um tall), lvs (no routed net; n-wells without fill reach no tap) |
| timing | none | parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions (no routed net to extract) |

The goals check passed (2 of 2). The antenna check has nothing to judge, since the kit has
no antenna rules. The DRC deck ran on 104 of the die's 520 windows, as sign-off samples them. The verdict is
SIGNOFF FAIL: 15 checks passed, and routing, power, ir, drc, lvs and the eight timing checks failed or
could not run, each now listed in `signoff/pending`; the record check failed too, because
`runs/signoff.csv` held no row yet. A second whole run of the same configuration with `--record`, after the
pending rows were written, ended SIGNOFF OPEN with the same 15 checks passed, and wrote the figures in
`runs/signoff.csv` (generated by signoff, not edited). No routed database exists, so `make signoff` stops at the
detailed route today. The project's own checks that read only cells ran on the same database
(`doc/checks.rst`, section 4.1): SLVT share 6.85%, hold buffers 5.84% of cell area, and all 16 scan chains
shift; the checks that read extracted parasitics were not run.

## Open items

Every known miss stands in `signoff/pending` with its figure and reason. The main ones are the detailed
route that has not yet ended on this netlist (92% of run r10's remaining route violations lay under the
link register cluster, which now stands as a row at the band top, records r11 and r12), timing (on the
row, -0.2 ps of setup, within its target, and -32.5 ps of hold after the clock tree's repair in run r12,
then -37.7 ps of setup and -17.7 ps of hold at the entry of a resistance-aware global route, now the
stage's setting, against -232.9 ps and -138.4 ps without it; on the cluster, -56.9 ps of setup after the
global route's repair in run r10, with paths into the macros and deep RTL logic left), the size (about 2.5
times the planned 50,000 cells), the power grid's M5 landing straps under the M8 and M9 mesh, and a grid
sized for the 3% IR limit only up to about 52 mW. Hold repair is slow at this size: after the clock tree
it took about 3 h 10 min of the stage's 13,280 s (run r12), and 76% of run r10's hold buffers lie on scan
chain hops between neighbouring flops (record r12, section 4). The known weaknesses of the design are
listed in the Comber-RXO Specification, section 19.
