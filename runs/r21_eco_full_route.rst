=====================================================================
Run r21: ECO routed again from the global routes
=====================================================================

Run r21 is run r20's layout up to the detailed route, taken from the same stage databases (their inputs'
content is unchanged), with the ECO and final stages of commit 554d072. Two changes went into them: the
ECO's new and resized cells are routed with the whole block from its global routes (section 2), and the
ECO and final stages read the constraints again after the extracted parasitics (section 1). The ECO and
the detailed route ran on 14 threads, the other stages on 8, with nothing else on the machine.

1. Port budgets before the parasitics
=====================================

Run r20's sign-off read hold at FF as -3.6 ps on ``scan_in[7]`` to ``u_queues.g_queue[20].count_ge[4]/SI``,
while every stage of the flow read hold as met. The port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival`` in the constraints), which is chosen when the constraints are read.
The flow's stages read them before the extracted parasitics, so the choice fell on another register. On
run r20's final database the same path read as follows.

=====================================================  =================================  ==========
Order in the session                                   Register chosen for ``core_clk``   Hold (ps)
=====================================================  =================================  ==========
Constraints, no parasitics                             ``u_queues.g_queue[10].ptr[12]``   -12.1
Constraints, then the final SPEF                       the same                           +7.5
Final SPEF, then the constraints                       ``u_release.rel_prefix[18]``       -3.6
=====================================================  =================================  ==========

The last reading equals sign-off's. Since commit 554d072 the ECO reads the constraints again after the
routed stage's SPEF, and the ECO's apply session and the final stage after their own extraction. The
stages before the ECO still read them before their parasitics, and the detailed route stage's figures
(the ECO's entry point in the stage slack check) come from that order too. With the new order only one
hold endpoint at FF or SS was under 5 ps on run r20's final database.

2. ECO route from the global routes
===================================

On runs r17, r19 and r20 the incremental route of the ECO's changed nets on the routed database stopped
with DRT-1231 on scan enable pins that the ECO had not touched, and on runs r19 and r20 it then kept 573
and 624 violations through its last passes (record r19, sections 4 and 5). From commit ee9699c the
threshold swaps alone are still applied to the routed database, while any other change is applied to the
global-routed database of the same netlist and placement, whose changed nets get new global routes, and
the whole block is then routed in detail with the detailed route stage's pass limit. The moves now
repair setup to 10 ps and hold to 5 ps, since the full route was expected to move slack by a few
picoseconds.

3. Stages
=========

The ECO's repair on run r20's routed database found -30.0 ps at SS, hold -3.6 ps at FF and 4 pins over the
slew limit. repair_design added one buffer on two nets, the threshold swaps took 2,131 cells, as many as in
run r20, to a faster threshold (-39.2 ps on the repair's own reading), and the other moves reached
+10.2 ps with 2 upsized cells, 2 more swaps and 13 pin swaps. The hold repair added one buffer for the
``scan_in[7]`` path, its only endpoint under the margin. The changes touched 24 nets. The detailed route of all 146,636 nets ended clean after 10
passes in 3,789 s, with no DRT-1231 stop.

=======================  =========  =========  ==========  ==========  ===========  ========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells        Slew pins
=======================  =========  =========  ==========  ==========  ===========  ========
detailed route (r20)     3,628      -30.0      -1.55       -3.6        145,224      4
ECO repair, own reading  -          +10.2      0           +6.7        145,226      -
ECO, routed again        4,866      -35.0      -0.46       +8.0        145,226      0
final                    608        -35.0      -0.46       +8.0        145,226      0
=======================  =========  =========  ==========  ==========  ===========  ========

A dash marks a figure that the step does not report. The detailed route row gives hold in the new
reading order; the stage's own report read +6.7 ps. The
route lost 45.2 ps of setup against the repair's reading. The worst path, ``u_queues.rp_valid`` to
``u_depmatrix.dep[139]``, read -11.9 ps on the routed database before any swap and -35.0 ps after the
swaps and the new route. In the new route an ``AOI221x1`` on it (``_158524_``) drives 11.6 fF with
189.0 ps of slew and 78.5 ps of delay. The full route does not keep the wires of the first, so the
repair's reading does not hold for the nets that it routes differently, and the 10 ps margin is far
short of that loss. Hold and slew, which the repair mended, held through the new route.

4. Sign-off
===========

``make signoff`` on commit 554d072 ran in a second working tree of the repository, on the build folder of
runs r20 and r21, so that its stages up to the detailed route were taken from run r20. Its sign-off run
took 3,902 s and ended SIGNOFF FAIL with 25 checks passed. The lock check did not apply in that tree
(N/A).

=============  ==============================================================================
Check          Result
=============  ==============================================================================
slack          open: setup at SS -32.0 ps on 42 of 28,658 endpoints (TNS 0.338 ns),
               ``u_queues.rp_valid`` to ``u_depmatrix.dep[139]``; hold met in both modes at every
               corner, worst +7.9 ps at FF (``u_admit.i2_prefix[7]`` into a macro's ``wd_in[7]``),
               and +34.9 ps at SS on ``scan_in[7]``
electrical     fail: every measured item passes (0 slew pins, worst 310.8 ps at SS at
               ``_161239_/A1``; 0 capacitance pins), and nothing failed under run r20's pending
               row, which sign-off then fails
clocks         pass, port skew 35.9 ps at SS
ir             pass, VDD 1.94%, VSS 1.60%
other checks   pass: design, bench, size, structure, placement, crossings, coverage, equiv,
               grid, power, lvs, gatesim, rtl, macros, drc, mutants, parasitics, corners,
               constrained, exceptions, sdc, routing, goals
=============  ==============================================================================

In sign-off's worst path the launch register ``u_queues.rp_valid`` is clocked at 367.9 ps and the capture
register ``u_depmatrix.dep[139]`` at 318.3 ps, 49.6 ps earlier. The electrical row was removed from
``signoff/pending`` after this run, and ``signoff run signoff/comber_rxo.toml --only electrical,slack`` on
the same layout, with its own output folder, then gave electrical PASS (13 of 13 items, 949 s) and slack
OPEN with the same figures, so that a full run of this layout is expected to end SIGNOFF OPEN. That full
run was not made.

The project's own checks ran beside it on sign-off's parasitics.

=================  ====================  ============  ======
Check              Result                Limit         Status
=================  ====================  ============  ======
scan               16 of 16 chains       all           pass
slvt               12.17%                32%           pass
hold_buffers       3.19%                 10%           pass
idle_power         13.73%                15%           pass
clock_slew_ss      73.5 ps               75 ps         pass
clock_skew_ss      66.2 ps               60 ps         miss
clock_skew_ff      47.8 ps               45 ps         miss
correlation        18.72% / 23.33%       5% / 15%      miss
stage_wns          1 step over           none          miss
views_check        21 of 21              all           pass
=================  ====================  ============  ======

The stage slack check's only step over margin is the global to detailed route (51.0 ps of setup against
20 ps), which this run shares with run r20. It compares the stages' own reports, so the ECO's loss of
45.2 ps between its repair and its route does not show in it. The excerpts are in ``runs/r21_excerpts/``.
