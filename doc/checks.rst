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
     - ``idle_power``, ``idle_power_run``
     - Idle standard-cell power against full load, and the power of the whole run
     - at most 15%, the whole run recorded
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
     - ``utilization``, ``clock_tree_ss``, ``clock_tree_tt``, ``clock_tree_ff``, ``clock_skew_ss``,
       ``clock_skew_tt``, ``clock_skew_ff``, ``clock_slew_ss``, ``clock_slew_tt``, ``clock_slew_ff``,
       ``clock_pin_slew_tt``
     - Utilization, clock skew, insertion delay, register clock spread, clock-path slew and clock pin
       slew at TT
     - recorded, spread 60 ps at SS and 45 ps at FF, clock-path slew to the SDC's limit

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
   * - ``CORR_SPEF``, ``POWER_SPEF``, ``CLOCK_SPEF_SS``, ``CLOCK_SPEF_TT``, ``CLOCK_SPEF_FF``
     - the sign-off SPEF of the corner
     - correlation, power, clock tree (``placement`` estimates instead)
   * - ``CLOCK_SDC_FUNC``, ``CLOCK_SDC_SHIFT``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - clock tree (other constraints of each mode)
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
40 minutes on 3 threads. The five power simulations take about 10 minutes
each and run ``CHECK_THREADS`` at a time. The clock tree check opens six
sessions, about 3 minutes each with the sign-off SPEF.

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
its two edges (``power_activity.py``). One more run goes to the end of the
bench and gives the whole run from time zero. Every run must print the same
figures as a full run, which must end with ``BENCH PASS``. The simulator
writes only the block's nets, because it inlines the cells, so
``saif_window.py`` writes each net's activity to the cell pins on it.
OpenSTA's ``read_saif`` annotates pins only.

``idle_power.tcl`` reads the workload, idle and whole-run windows in turn at
the typical corner with the sign-off TT parasitics, the functional
constraints and the Liberty of every threshold voltage, and requires 95% of
the pins to take their activity from the SAIF. Standard-cell power is the
total less the macro and pad groups of ``report_power``, so it holds every
standard cell and the clock tree. The result is the idle figure over the
workload figure.

The full-load figure is the workload window, in which one TLP is admitted
and one released in every cycle. Sign-off's power figure is taken at the same
corner with the same parasitics, cells and Liberty, but over the whole run
from time zero to the end of the bench, because its configuration sets no
power window. That run holds reset and configuration before the traffic
starts, and the idle tail and the end after it, so its average is not full
load and the idle target does not use it. Sign-off's figure also holds the
macros, with the IR analysis macro power added to their Liberty power
(14.0 mW for the 16 macros). The check records its own standard-cell power
of the whole run as ``idle_power_run``, beside sign-off's power less its
macro and pad groups when sign-off's report is of the same database, so that
the two methods are compared on every run.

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
with the sign-off parasitics at SS, TT and FF. This is the global skew of the
tree. It matches ``report_clock_latency``. No limit is set for these figures,
so they are recorded.

The register clock spread is the skew budget of the Comber-RXO Specification,
section 11.3. It is read in the same functional session from the late rising
arrivals of ``core_clk`` at the flop and latch clock pins, without the macros
and without the root clock gates, whose outputs carry the clock on. The 1st
and 99th percentiles are the values at ranks ``round(0.01 (n - 1))`` and
``round(0.99 (n - 1))`` of the sorted arrivals, and their difference must be
at most 60 ps at SS and 45 ps at FF. TT is recorded. A corner's shift session
runs even when its functional session misses.

Clock-path slew is read in one session for each corner and mode, so that no
constraint of one mode is left behind in the other. The functional session
runs first and keeps its figures in ``clock_slew_CORNER_func.txt``. The shift
session then reads its own and writes the result of both modes, which stops
when a record is missing or comes from another database or SPEF. Every pin
that a clock reaches is read: the clock ports, the inputs and outputs of the
tree's buffers and inverters, the pins of the root clock gates, and the
clock pins of the flops, the lockup latch and the macros. The slew of a pin
is the larger of its rise and fall slews at the late analysis point.

The limit of a pin is the lowest ``set_max_transition -clock_path`` of the
clocks that reach it. OpenSTA applies that limit to ideal clocks only, so
``report_check_types`` holds a propagated tree to the Liberty limit of each
pin (320 ps) and lists none of the pins over 75 ps in run r13's layout. The
check reads the limits back with ``write_sdc`` and compares every pin
itself. The result misses when a pin is over its limit, when a mode sets no
clock-path limit, or when a clock of the tree has none. It gives, for each
mode, the worst pin, its slew and the count of pins over the limit. Every
pin, with its slew, limit and kind, is listed in
``clock_slew_CORNER_MODE.pins``, worst first.

The specification holds every clock pin to 60 ps at TT (Comber-RXO
Specification, section 11.1), which sign-off judges. The TT run records the
worst register or macro clock pin against that figure as
``clock_pin_slew_tt``.

3.7 Hand-off views
------------------

``views_check.py`` reads the views that ``make views`` writes to
``build/comber_rxo/views/`` and compares them with the final DEF, with the
pin plan and with each other. The plan is typed into
``checks/views_check.toml`` from the Comber-RXO Interface Specification,
section 2 (port names, directions and widths) and the Comber-RXO
Specification, section 17 (edge, layer and pin count of each edge, and
``core_clk`` at the middle of the south edge). ``make views-check`` runs it
and writes ``views.txt`` as the other checks do, and ``VIEWS`` and
``VIEWS_DEF`` name another set of views and its DEF. The results are listed
in the next table.

.. list-table::
   :header-rows: 1

   * - Result
     - Compares
   * - ``files``
     - Every file of the hand-off set is present and not empty
   * - ``gds``
     - One top cell, ``comber_rxo``, whose extent is the abstract's outline
   * - ``lef_def``
     - Outline, and the name, direction, use, side, layer and shape of every pin, against the final DEF
   * - ``lef_plan``
     - Side and layer of every pin, pin count of each edge and place of ``core_clk``, against the plan
   * - ``lef_supplies``
     - ``VDD`` the only power pin and ``VSS`` the only ground pin
   * - ``netlist_spec``, ``netlist_lef``, ``netlist_lib_CORNER``
     - Port names, directions and bus widths of the netlist against the specification, the abstract and each
       Liberty model
   * - ``sdc_MODE``
     - Clocks, periods and case analysis against the mode's constraints, every clock propagated
   * - ``setup_CORNER``, ``hold_CORNER``, ``clock_to_output_CORNER``
     - Every arc of the Liberty model against the block's own timing of its port

The block's own timing comes from ``views_timing.tcl``, which times the
hand-off netlist with the corner's SPEF and the functional constraints, one
corner to an OpenROAD session (about 5 minutes each). It reports the
worst setup and hold path from every input for each edge and the worst path
to every output. The check turns each path into the figure that a model arc
stands for, as in the next table. Times count from the ports, after the
driving cells of the constraints, and the 5% derates are divided out,
because ``write_timing_model`` sets derates aside. A path through a macro
arc, which carries 10%, stops the check.

.. list-table::
   :header-rows: 1

   * - Arc
     - Figure from the block's path
   * - Setup
     - Data delay from the port to the register, less the clock delay from the clock port to the register,
       plus the setup time
   * - Hold
     - Clock delay less data delay, plus the hold time
   * - Clock to output
     - Clock delay to the launching register plus the path to the port, with the model read at the load
       that the driver sees in the block

``core_rst_n`` and ``apb_rst_n`` are bounded by ``set_max_delay``, whose
paths show no capture clock, so the clock delay of the first synchronizer
flop is read from a path that this flop launches. The models carry no
driving cell. Each input port has instead the transition that
``BUFx2_ASAP7_75t_R`` gives it at that corner (``views/model_CORNER.sdc``),
so the model and the block see the same edges.

Two differences between model and block remain by construction. With a
driving cell on an input port, OpenSTA counts the wire of the port's net in
the driving cell's delay, so the block's figure from the port leaves it out,
while the model, whose port has no driver, times that wire. At an output,
the model adds the external load through the driver's delay table, without
the wire between driver and port. Both differences are bounded by the Elmore
delay of the port's net, which ``views_timing.tcl`` computes from the SPEF
with coupling capacitance grounded, and the clock port's net enters every
arc of its clock in the same way. The tolerance of an arc is therefore the
Elmore delay of its port's net, plus that of its clock port's net, plus a
fixed 5 ps. The fixed part covers the slew behind a port wire, which reaches
the first pin undegraded in the block and through the RC network in the
model, the linear reading of the model's load tables between their points
(5.76, 11.52, 23.04 and 46.08 fF) and the rounding of the reports to 1 fs.
On the views written again from run r13's final database the remainder
beyond the wires is at most 3.7 ps at SS, 3.2 ps at TT and 3.5 ps at FF, so
5 ps holds at every corner. The wires of ``core_clk`` come to 4.3 ps, those
of most ports to under 5 ps, and those of the long scan nets to up to
69.2 ps (``scan_out[7]``). A driving cell left on ``core_clk`` moves every
arc of that clock by about 50 ps at SS, far outside the tolerance (section 5).

The figure of a timing result is the largest amount by which an arc's
difference exceeds its wires, so a negative figure means that every arc lies
within them. Each result line names the worst arc, and a miss names every arc
outside its tolerance with the model's and the block's figures.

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

4.3 Final layout of run r13
---------------------------

The clock tree and idle power checks ran on run r13's final layout with the
parasitics that sign-off extracted from it. The idle power check took its
activity from the power model of that layout's netlist. The clock tree
figures are given in the next table.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
     - Limit
     - Note
   * - ``clock_tree_ss``
     - 110.6 / 519.6 ps
     - recorded
     - ``core_clk`` skew and insertion, 13,418 sinks
   * - ``clock_tree_tt``
     - 87.2 / 389.6 ps
     - recorded
     - ``apb_clk`` insertion 46.0 to 48.8 ps
   * - ``clock_tree_ff``
     - 79.9 / 319.3 ps
     - recorded
     - ``apb_clk`` insertion 37.4 to 40.2 ps
   * - ``clock_slew_ss``
     - 160.6 ps (MISS)
     - 75 ps
     - 58 of 16,797 pins over in each mode, worst at ``clkbuf_0_clk_alloc/A``
   * - ``clock_slew_tt``
     - 145.5 ps (MISS)
     - 75 ps
     - 54 pins over in each mode, worst at ``clkbuf_leaf_127_core_clk_regs/A``
   * - ``clock_slew_ff``
     - 146.0 ps (MISS)
     - 75 ps
     - 44 pins over in each mode, worst at ``clkbuf_leaf_127_core_clk_regs/A``
   * - ``clock_pin_slew_tt``
     - 79.4 ps
     - recorded (60 ps)
     - one pin over 60 ps, ``u_alloc.free_map[343]/CLK``

The 16,797 pins are 2 clock ports, 3,282 buffer pins, 8 clock gate pins,
13,485 flop and latch clock pins and 20 macro clock pins. Both modes give the
same slews, because the shift constraints change no clock path. The pins over
the limit lie in the upper levels of the tree: the inputs of the
``core_clk_regs`` leaf buffers that ``BUFx12_ASAP7_75t_SL`` buffers feed over
up to 170 um of wire (145.5 ps at TT), three of the four root clock gates'
outputs and the buffers that they drive, because their ``ICGx1_ASAP7_75t_L``
cells drive up to 51 um (106.2 ps at TT), and the ``core_clk`` port, which the
constraints drive with a ``BUFx2_ASAP7_75t_R`` over 63 um (80.1 ps at TT). One
register pin is over the limit at SS and TT, none at FF.

That pin, the clock of ``u_alloc.free_map[343]``, sees 79.4 ps at TT and
89.9 ps at SS. The tree builder's sink clustering put the flop, at
(139.3, 9.5) um, in one cluster with three flops of ``u_alloc.level`` at about
(4, 26) um, and placed the cluster's buffer (``clkbuf_leaf_97_clk_alloc``, a
``BUFx8_ASAP7_75t_SL``) at their centroid, (38.0, 21.9) um. Its net has a
fanout of 4 and 170.6 um of wire, 133 um of it on M6, with 31.4 fF of wire
capacitance against 2.0 fF of pins. The buffer's output switches in 36.9 ps
and the three near flops see 40.0 ps, so the rest is the RC of the 115 um
branch to the far flop. Two other leaf buffers of the same root gate
(``clkbuf_leaf_96_clk_alloc`` and ``clkbuf_leaf_93_clk_alloc``) lie 3 um
from it. The flop has the same place and the same leaf in the clock tree
stage's database, and its cluster is the smallest of the gate's 98 (4 sinks
against 7 to 14).

The idle power figures are given in the next table, in mW, at TT with 99.5%
of the pins annotated in every window. The last column holds sign-off's
figures of the same layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - Workload
     - Whole run
     - Sign-off, whole run
   * - Sequential
     - 2.074
     - 15.052
     - 11.608
     - 11.634
   * - Combinational
     - 0.353
     - 9.443
     - 7.000
     - 7.245
   * - Clock tree
     - 2.967
     - 13.997
     - 11.087
     - 11.087
   * - Standard cells
     - 5.394
     - 38.489
     - 29.694
     - 29.966
   * - Macros
     - 47.811
     - 47.980
     - 47.934
     - 62.256
   * - Window (ns)
     - 2,352
     - 19,115
     - 29,317
     - 29,317

The result is 14.01%, under the 15% limit. Over the whole run the check
reads 0.9% less standard-cell power than sign-off, with the same clock tree
figure, so the two methods agree. Sign-off's 92.22 mW is higher than the
workload figure because of its macros, and its standard cells are lower
because its window averages reset, configuration and idle with the traffic.
Against the whole-run figure the idle power would be 18.0% of it.

4.4 Hand-off views of run r13
-----------------------------

The view check ran on two sets of views of run r13's final layout, each with
the port timing of its own netlist and SPEF. The first is the set that run
r13 wrote to ``build/comber_rxo/views/``, timed with its one SPEF at every
corner. The second was written again from run r13's final database by the
current ``views.tcl``, into a scratch folder. The results are given in the
next table.

.. list-table::
   :header-rows: 1

   * - Result
     - Views of run r13
     - Views written again
   * - ``files``
     - 5 of 11 (MISS), no GDS, mode SDCs or corner SPEFs
     - 11 of 11
   * - ``gds``
     - cannot run, no GDS in the views
     - 250.722 x 193.320 um
   * - ``lef_def``, ``lef_plan``, ``lef_supplies``
     - pass (489 signal pins: west 181, east 188, south 120)
     - pass
   * - ``netlist_spec``, ``netlist_lef``
     - pass (36 ports)
     - pass
   * - ``netlist_lib_ss``, ``_tt``, ``_ff``
     - MISS, ``VDD`` and ``VSS`` listed as signal inputs
     - pass
   * - ``sdc_func``, ``sdc_shift``
     - cannot run, no such files
     - pass
   * - ``setup_ss``, ``hold_ss``, ``clock_to_output_ss``
     - +9.2, +9.5, +18.7 ps, all three MISS
     - +3.4, +3.7, +2.4 ps
   * - ``setup_tt``, ``hold_tt``, ``clock_to_output_tt``
     - +3.8, +3.1, +11.4 ps, clock to output MISS
     - +2.9, +3.2, +1.8 ps
   * - ``setup_ff``, ``hold_ff``, ``clock_to_output_ff``
     - +1.2, +1.3, +8.9 ps, clock to output MISS
     - +3.2, +3.5, +2.1 ps

Run r13 wrote its models from the database, which holds the supply pins as
ports, and from constraints that left every port with an ideal edge. The
driving cell gives ``core_clk`` a 126 ps edge at SS, so the block's own
``core_clk`` tree is slower than that of the models, and their clock to
output arcs come out up to 25.3 ps early at SS (``rel_hdr[1]``, against
6.6 ps of wires). Its single SDC view was read with ideal clocks. The views written
again take each port's edge from its driving cell and the model's ports from
the netlist. Their worst arcs are on ``scan_in[0]`` (7.8 ps at SS against
4.4 ps of wires) and ``scan_out[0]``. The largest differences, 48.2 ps on the
setup of ``scan_in[4]`` and 41.2 ps on its hold, lie within the 63.5 ps of
its port net and ``core_clk``'s.

5. Failure on bad input
=======================

Each check was run once on a bad input, with the message in the next table.
Every failure also leaves a ``MISS`` line in the result file and a non-zero
exit of make. ``make check-clock-tree-test`` repeats the three clock tree
cases at TT with placement parasitics (run r13's final layout at first, run
r15's clock tree database for the skew budget), and fails unless the corner
misses and every message appears. ``make views-check-test`` runs
the view check on excerpts of five pins in ``tests/cases/views/``, written by
``make_cases.py`` from the views written again from run r13's final
database (section 4.4), and compares every result line with the expected
one. The excerpt as written must pass and each bad one must fail.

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
     - functional constraints with no clock-path limit (``tests/cases/clock_tree/no_limit.sdc``)
     - ``func: no clock-path slew limit in no_limit.sdc, worst 166.6 ps at clkbuf_leaf_129_core_clk_regs/A``
   * - clock tree
     - shift constraints with a clock-path limit of 1 ps (``tests/cases/clock_tree/limit_1ps.sdc``)
     - ``shift: worst 166.6 ps at clkbuf_leaf_129_core_clk_regs/A (buffer), 16794 of 16797 pins over``
   * - clock tree
     - skew budget of 0.001 ps at TT (``CLOCK_SKEW_BUDGET='tt 0.001'``), run r15's clock tree database
     - ``clock_skew_tt 52.8 ps 0.001 ps MISS core_clk register clock arrivals at tt, 13402 pins``
   * - clock tree
     - macro instance names looked up with their escapes, on run r15's clock tree database
     - ``invalid command name "NULL"``: the session stopped and the corner failed
   * - clock tree
     - ``CLOCK_SPEF_SS`` naming a missing file
     - ``cannot run: .../missing.spef is missing or empty``
   * - views
     - abstract with ``crd_class[1]`` moved from the west to the east edge, against the final DEF
     - ``lef_def ... MISS 1 fault: crd_class[1] on the east side in the LEF, west in the DEF``
   * - views
     - the same move in the excerpt (``tests/cases/views/pin_moved.lef``)
     - ``lef_plan ... MISS 1 fault: crd_class[1] on the east side, planned west``
   * - views
     - SS model without ``rel_err`` (``port_missing_ss.lib``)
     - ``rel_err only in the netlist`` and ``rel_err rise rising_edge to core_clk only in the block``
   * - views
     - SS model with the rising setup of ``ing_valid`` 40 ps larger (``setup_shifted_ss.lib``)
     - ``setup_ss +35.1 ps 5.0 ps MISS 1 fault: ing_valid rise: Liberty -16.7 ps, block -60.1 ps``
   * - views
     - SS model cut off inside a group (``cut_ss.lib``)
     - ``cannot run: tests/cases/views/cut_ss.lib line 110: file ends inside a group``
   * - views
     - SS model written with ``BUFx2_ASAP7_75t_R`` driving ``core_clk``
     - ``setup_ss +50.6 ps``, ``hold_ss +52.7 ps``, ``clock_to_output_ss +51.4 ps``, MISS on 390, 388 and 402 arcs

6. Limits of the checks
=======================

Activity comes from a simulation without cell delays, so glitch power is left
out of every window. The skew figure is the spread over the whole tree and
not the skew of each launch and capture pair, which sign-off judges at the
port registers. Sign-off extracts one set of parasitics and writes it for
SS, TT and FF alike, so the corners of the clock tree check differ in cells
only. The slew at a clock port comes from the driving cell that the
constraints give every input (``BUFx2_ASAP7_75t_R``) and is judged with the
tree. The figures of sections 4 to 4.2 rest on placement parasitics.

The view check allows every port the Elmore delay of its net, which reaches
69.2 ps on the scan ports whose nets run far from their pins, so a model
error of that size on those ports would pass. It reads the GDS for its top
cell and extent only, and does not judge where along the west and east edges
the pins lie, for which the plan gives no figure. The models and their check
cover the functional mode only.
