===============================
Comber-RXO Own Sign-off Checks
===============================

1. Checks
=========

Sign-off judges timing, layout, IR drop, DRC, LVS, the testbench, coverage and
mutants. The targets of the requirements that it does not measure are held by
the scripts in ``checks/``, which read the final database, the flow's reports
and the parasitics that sign-off extracts. ``make own-checks`` runs all of them
and fails when any fails. Each check writes one line (name, figure, limit, and
``pass`` or ``MISS``) to ``build/comber_rxo/reports/checks/NAME.txt``.

The checks are listed in the next table.

.. list-table::
   :header-rows: 1

   * - Make target
     - Result
     - Target
     - Limit
   * - ``check-scan``
     - ``scan``
     - Every scan chain shifts on the netlist
     - 16 of 16 chains
   * - ``check-slvt``
     - ``slvt``
     - SLVT share of the standard cells
     - at most 32%
   * - ``check-idle-power``
     - ``idle_power``
     - Idle standard-cell power against the workload's
     - at most 15%
   * - ``check-hold-buffers``
     - ``hold_buffers``
     - Area of hold repair buffers against cell area
     - under 10%
   * - ``check-correlation``
     - ``correlation``
     - Pre-route against extracted delay, 1,000 worst setup paths
     - median 5%, each 15%
   * - ``check-stage-wns``
     - ``stage_wns``
     - Setup and hold slack lost from each stage to the next
     - the stage's margin
   * - ``check-clock-tree``
     - ``utilization``, ``clock_tree_ss``, ``clock_tree_ff``, ``clock_slew_ss``, ``clock_slew_ff``
     - Utilization, clock skew, insertion delay and clock-path slew
     - recorded, slew to the SDC's limit

Standard cells are the cells of LEF class ``CORE``, ``CORE TIEHIGH`` and
``CORE TIELOW``. Macros, taps, fillers and decaps are not counted.

2. Running
==========

The inputs default to the final run and may be given on the make command
line, so that the checks can run on any database. They are listed in the
next table.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``CHECK_ODB``
     - ``build/comber_rxo/6_final.odb``
     - every check
   * - ``CHECK_SIGNOFF``
     - ``build/signoff/comber_rxo``
     - SPEF (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``) and ``report.json``
   * - ``CHECK_CHAINS``
     - ``build/comber_rxo/reports/scan_chains.txt``
     - scan
   * - ``CHECK_REPORTS``
     - ``build/comber_rxo/reports``
     - stage slack
   * - ``CHECK_STAGES``
     - ``3_place:place 4_cts:cts 5_1_grt:grt 5_2_route:route 5_3_eco:route``
     - stage slack (stage and margin name)
   * - ``CORR_SPEF``, ``POWER_SPEF``, ``CLOCK_SPEF_SS``, ``CLOCK_SPEF_FF``
     - the sign-off SPEF of the corner
     - correlation, power, clock tree (``placement`` estimates instead)
   * - ``CORR_ESTIMATE``
     - ``placement``
     - correlation (``global_route`` routes globally in the session)
   * - ``HOLD_PATTERN``
     - ``hold*``
     - hold buffers
   * - ``CHECK_PROPAGATED``
     - 1
     - 0 times a database without a clock tree with ideal clocks
   * - ``CHECK_THREADS``
     - 3
     - OpenROAD and the Verilator builds

The libraries, corners, layer RC and constraints are loaded by the flow's own
procedures (``read_libraries``, ``apply_kit_settings``, ``read_constraints``),
so the checks time the block as the flow does. Scratch files, logs and the
simulation models go to ``build/comber_rxo/checks``. The two Verilator models
are rebuilt only when the netlist or the bench changes. The scan model takes
about 10 minutes to build and the power model, which traces every net, about
40 minutes on 3 threads.

3. Method
=========

3.1 Scan shift
--------------

``gate_netlist.tcl`` writes the netlist of the database and traces each chain
from ``scan_in[k]`` through the SI pins to ``scan_out[k]``. Buffers and
inverters that repair inserts on the way are followed, and a branch to two
chain elements is an error. The lengths must equal the flow's chain report
when that report exists. Cell models come from the kit's Liberty
(``cell_models.tcl`` in Yosys). Liberty gives no function for the ICG, so a
latch and AND model is written for it, and the macros take the testbench
models.

``scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and runs
``core_clk`` and ``apb_clk`` in phase at the 10 ns shift period. It shifts
random bits into all 16 chains for twice the longest chain plus 16 cycles and
compares every ``scan_out[k]`` bit, once the chain is full, with the bit sent
``L`` cycles before. SDFH flops have only QN, so a chain with an odd count of
inversions returns the bit inverted. The lockup latch of chain 15 passes the
bit within the cycle, because both clocks shift in phase. A failing chain is
reported with the shift and polarity that it shows instead.

3.2 SLVT share and hold buffers
-------------------------------

The SLVT share is the count of ``*_ASAP7_75t_SL`` cells over all standard
cells. A standard cell of no known threshold voltage stops the check. Hold
buffers are the instances that ``repair_timing -hold`` names ``hold<N>``. A
pattern that matches any cell other than a buffer, or matches nothing, stops
the check, because the repair always inserts buffers in this block.

3.3 Idle power
--------------

The bench's ``+test=workload`` run is simulated on the netlist with Verilator
(``tests/power/crx_power_tb.sv`` wraps the bench and writes SAIF). The run
prints the edges of its steady traffic window (``workload_start_ns`` to
``workload_end_ns``, about 16,000 cycles) and of its idle tail after the
store has drained (``idle_start_ns`` to ``idle_end_ns``, 2,000 cycles with the
clock running and no TLPs). Verilator counts activity from time zero whatever
the dump calls say, so each window is the difference of two runs that stop at
its two edges (``power_activity.py``). Every run must print the same figures
as a full run, which must end with ``BENCH PASS``. The simulator writes only
the block's nets, because it inlines the cells, so ``saif_window.py`` writes
each net's activity to the cell pins on it. OpenSTA's ``read_saif`` annotates
pins only.

``idle_power.tcl`` reads both windows in turn at the typical corner with the
sign-off TT parasitics, as the sign-off power figure is taken, and requires
95% of the pins to take their activity from the SAIF. Standard-cell power is
the total less the macro and pad groups of ``report_power``. The result is
the idle figure over the workload figure.

3.4 Delay correlation
---------------------

The first session reads the sign-off SS parasitics and lists the 1,000 worst
setup paths, one for each endpoint, over all path groups. Every loaded net
must carry parasitics. The second session times the same database with the
flow's own estimate (``estimate_parasitics -placement``, or global routing)
and takes the worst path to each of those endpoints in one search. A search
that names the startpoint as well redoes the timing of the whole block, which
took seconds per path here. The delay compared is the data path, from the
launching clock pin (or input port) to the endpoint, so that clock latency is
left out. The number of endpoints whose worst path takes other pins under the
estimate is reported with the result.

3.5 Stage slack
---------------

Each stage's ``<stage>_timing.rpt`` (``report_timing_summary``) gives WNS for
setup at SS and hold at FF. The last stage is compared with the sign-off
figures ``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns``. The margins
are the flow's ``setup_margin_*`` and ``hold_margin_*``, which every stage
repairs to and may then lose to the next. The ECO stage (``5_3_eco``) repairs
on the routed stage's extracted parasitics and has no margin of its own: its
step from the routed stage and its step to sign-off count against the route
margin. It writes its timing report only when it changes the layout, and the
check cannot run without it. The table of every step is written to
``build/comber_rxo/checks/stage_wns.txt``.

3.6 Clock tree
--------------

Utilization is the area of the standard cells and macros over the core. Skew
and insertion delay are the spread and the largest of the late rising clock
arrivals at every register and macro clock pin, by clock, in functional mode
with the sign-off parasitics, one session for each corner. This is the global
skew of the tree. It matches ``report_clock_latency``. No limit is set for
these figures, so they are recorded. Where an SDC sets
``set_max_transition -clock_path``, every clock network pin is held to it in
each mode. The current constraints set no such limit, and the result then
says so.

4. Results on the placed database
=================================

The checks were first run on the placed database of run r05, the 12-slot netlist (130,510 cells, 13,484 scan flops), with placement
parasitics from ``estimate_parasitics -placement`` written as SPEF in place of
extracted ones. The lockup latch and its output net carry the same name
(``scan_lockup_15``) in that database, which Verilog and SPEF cannot express.
The netlist writer renames the net in its own session, and the power,
correlation and clock checks ran on a copy whose net was renamed. The clock
tree stage now renames the net to ``scan_lockup_15_q``. The
figures are given in the next table.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
     - Limit
     - Note
   * - ``scan``
     - 16 of 16 chains
     - all
     - 842 or 843 flops a chain, agrees with the chain report
   * - ``slvt``
     - 3.94%
     - at most 32%
     - 5,138 of 130,510 cells
   * - ``idle_power``
     - 19.61% (MISS)
     - at most 15%
     - idle 2.318 mW against workload 11.818 mW at TT, 99.4% of pins annotated, no clock tree yet
   * - ``hold_buffers``
     - 2.59%
     - under 10%
     - after a trial ``repair_timing -hold`` (5,875 buffers); the placed database has none
   * - ``correlation``
     - 0.00% / 0.00%
     - 5% / 15%
     - both sides placement parasitics, so only the mechanics are shown
   * - ``stage_wns``
     - not run
     - margins
     - only ``3_place_timing.rpt`` exists
   * - ``utilization``
     - 56.5%
     - recorded
     - 26,853.9 of 47,515.1 um2
   * - ``clock_tree_ss``
     - 22,221.7 / 26,827.0 ps
     - recorded
     - skew and insertion of the unbuffered clock net, no tree yet

The idle figure misses its limit already without a clock tree. In the idle
window 2.08 of the 2.32 mW are the internal power of the flops, almost all of
it at their clock pins, against 4.09 mW of flops and 7.53 mW of logic in the
workload window. The tree's buffers will add to both windows.

4.1 Global-route database of run r09
------------------------------------

Run r09 ended at global route, since its detailed route was stopped after the
router's first pass. Global routing and the final stage add no cell to the
netlist apart from fill, so the figures that read only cells are final for
that netlist. They are given in the next table, from ``make check-slvt
check-hold-buffers check-scan`` with ``CHECK_ODB`` set to
``build/comber_rxo/5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
     - Limit
     - Note
   * - ``slvt``
     - 6.85%
     - at most 32%
     - 10,156 of 148,248 cells
   * - ``hold_buffers``
     - 5.84%
     - under 10%
     - 14,147 buffers named ``hold*``, 1,031.3 of 17,648.4 um2
   * - ``scan``
     - 16 of 16 chains
     - all
     - every chain shifted through in Verilator on the netlist of that database

The idle power, correlation, stage slack and clock tree checks read the
parasitics that sign-off extracts from a routed layout, and were not run on
this database.

4.2 Idle power with the clock tree
----------------------------------

The idle power check ran on the clock tree database of run r09 with
placement parasitics (``make check-idle-power`` with ``CHECK_ODB`` set to
that database and ``POWER_SPEF`` to ``placement``). The figures are in the
next table (TT corner, 99.5% of pins annotated in both windows).

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Workload (mW)
   * - Sequential
     - 2.064
     - 15.000
   * - Combinational
     - 0.299
     - 9.277
   * - Clock tree
     - 2.745
     - 13.541
   * - Standard cells
     - 5.108
     - 37.815

The result is 13.51%, under the 15% limit. The tree adds 2.7 mW to the idle
window and 13.5 mW to the workload window, since the root gates stop most of
it in idle. The flops also draw more than on the placed database without a
tree (15.0 against 4.1 mW in the workload window), which this check does not
break down further. This is not the final figure, which needs a routed
layout and its extracted parasitics.

5. Failure on bad input
=======================

Each check was run once on a bad input, with the message in the next table.
Every failure also leaves a ``MISS`` line in the result file and a non-zero
exit of make.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message seen
   * - scan
     - chain report with chain 4 listed at 842 flops
     - ``cannot run: chain 4 has 843 flops in the netlist and 842 in bad_chains.txt``
   * - scan
     - simulation built with chain 3 declared at 844 flops
     - ``chain 3: 844 flops, 430 of 860 bits wrong, shifts by 843 cycles, inverted`` and ``SCAN CHAINS 15 of 16``
   * - scan
     - the original placed database, where one flop's QN drives a port and the next SI
     - ``cannot run: chain 6 branches or breaks after 170 flops`` (the trace then learned to ignore functional ports)
   * - slvt
     - ``CHECK_ODB=/nonexistent.odb``
     - ``cannot run: /nonexistent.odb is missing or empty``
   * - idle_power
     - workload SAIF whose top instance is not the block
     - ``cannot run: only 0.0% of 465640 pins take activity from workload.saif``
   * - hold_buffers
     - the placed database, before hold repair
     - ``cannot run: no buffer in 3_place.odb matches hold*``
   * - hold_buffers
     - ``HOLD_PATTERN='u_apb*'``
     - ``cannot run: the pattern u_apb* also matches cells that are no buffer``
   * - correlation
     - SPEF with ``*C_UNIT 1.5 FF``
     - ``correlation 12.50%/29.09% 5%/15% MISS``
   * - correlation
     - SPEF written from the database with the clashing net name
     - ``cannot run: place_ss.spef does not fit the layout: ... pin scan_lockup_15:0 not found``
   * - stage_wns
     - stage reports in which global route loses 35 ps of setup to detailed route
     - ``stage_wns 1 over 0 over MISS over margin: 5_1_grt to 5_2_route setup 35.0 ps``
   * - stage_wns
     - the placed run's reports
     - ``cannot run: .../4_cts_timing.rpt is missing or empty``
   * - clock tree
     - a copy of func.sdc with ``set_max_transition -clock_path 60``
     - ``clock_slew_ss over SDC limit MISS func_slew.sdc: worst 26249.4 ps, limit 60, 13513 pins over``
   * - clock tree
     - ``CLOCK_SPEF_SS`` naming a missing file
     - ``cannot run: .../missing.spef is missing or empty``

6. Limits of the checks
=======================

Activity comes from a simulation without cell delays, so glitch power is left
out of both windows. The skew figure is the spread over the whole tree and
not the skew of each launch and capture pair, which sign-off judges at the
port registers. The clock-path slew of the shift mode is read into the
session after the functional constraints. None of the checks was run on a
routed or extracted database, and the power and correlation figures above
rest on placement parasitics.
