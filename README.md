# Comber-RXO

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller. It
takes one TLP per cycle from the transaction layer, holds up to 1,024 of them in a store of 16 SRAM macros,
links each into one of 3 x `NUM_SLOTS` virtual queues, and releases one unblocked queue head per cycle to
the application router in an order that obeys the PCIe ordering rules. A dependency matrix over the queue
heads decides which head may leave. The block is one flat level, `comber_rxo`, on the ASAP7 kit at 850 MHz
(`core_clk`, 1.176 ns), with an APB register port on its own 100 MHz clock.

![Global placement density](runs/layout.png)

The picture shows the placement density after legalization and repair (run r06): the four banks
of macros along the north edge with their pin channels, the 2 x 2 register file cluster at the top of the
logic band, and the logic band below.

The block is **not signed off**. The trial netlist is placed and meets `core_clk` at SS with placement
parasitics (run r06). The first clock tree (run r07) leaves setup at -100.1 ps and hold at -67.4 ps,
because the macros are clocked late. Routing, GDS and the whole sign-off run are still to come.

## Targets and results

The next table compares the specification's targets with the results measured so far. Each figure names
the commit and run it comes from (run records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Release rate, mixed workload | at least 85% | 100% | bench run workload, commit 4847223 |
| Release rate, one queue of 64-byte writes | at least 85% | 100% | bench run single_queue, commit 4847223 |
| Admission into an empty queue to `rel_valid` | at most 10 cycles | 8 cycles | bench run ordering, commit 4847223 |
| Line and branch coverage | at least 90% each | 99.5%, 98.0% | signoff coverage, commit 56be1f3 |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 90% | signoff mutants on the bench of the commit that checks stored fields under rel_err |
| Size | about 50,000 cells | 125,616 cells (12 slots) | synthesis r04, commit 671e3b8 (open) |
| Starting utilization, aspect | 53%, 1.3 | 52.9%, 1.300 (53.2% with scan flops, fanout buffers removed) | floorplan r06 |
| `core_clk` setup at SS, placed | WNS no worse than -0.059 ns | +3.1 ps, TNS 0 | run r06, netlist of commit 671e3b8 |
| SLVT share of cells | at most 32% | 0% (LVT only so far) | synthesis, commit 671e3b8 |
| Idle standard-cell power against full load | at most 15% | not measured | needs the routed layout |
| Hold buffers against cell area | under 10% | +3.2% of cell area at the clock tree (not final) | run r07 |
| Static IR drop per rail | within 3% | not measured | needs the routed layout |
| Pre-route against extracted delay, 1,000 worst paths | median 5%, each 15% | not measured | needs the routed layout |
| WNS lost between stages against margin | within each margin | not measured | needs the full run |

Figures that rest on the fakeram macros' typical-only Liberty views are estimates.

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | Hand-written SystemVerilog, one module per file; compile order in `rtl/files.f` |
| `tb/` | Self-checking testbench with its reference model, and macro models with fault injection |
| `tests/` | Long benches and the four-state reset simulation (`tests/xcheck`) |
| `models/` | Murphi models of the ordering protocol (`make model`, outside CI) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library (`flow/lib/`), this block's setup, floorplan, power grid and placement files, and the make fragment |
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

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place` (legalization and timing
repair), `make cts` (clock tree and its repair; each stage is redone only when the content of its inputs
changes), `make bumps` (the bump feed points for the IR analysis), `make bench`, `make model`, and `make signoff` (the whole sign-off run, which needs
the stages after placement that are not written yet).

A clean checkout of commit 8e3a4ff passed all five in about 45 minutes (synthesis 663 s, floorplan 295 s,
global placement 870 s, mutants 542 s). `build/` holds every generated file and is never committed.

## Open items

Every known miss stands in `signoff/pending` with its figure. The main ones are the size (about 2.5 times
the planned 50,000 cells), the clock tree's late macro clocks (run r07), routing congestion, the power grid's M5 landing straps under the M8 and M9 mesh (the
requirements put power on M8 and M9 only), a grid sized for the 3% IR limit only up to about 52 mW, the
mutant score, and the stages from global routing to GDS. The known weaknesses
of the design are listed in the Comber-RXO Specification, section 19.
