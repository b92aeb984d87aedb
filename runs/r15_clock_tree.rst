==================================================
Run r15: tap placement, root gates and hold repair
==================================================

Run r15 starts again from the floorplan of commit 31fb762, whose register files have their own grid, and
builds the clock tree and its repair of commit 967aca5. Synthesis was skipped (same inputs as run r14).
The trials of sections 1 and 2 ran on copies of run r14's placed and clock tree databases, outside make,
with the committed scripts' commands.

1. Tap placement and root gates
===============================

Run r14's worst hold path at FF after the tree was captured by ``u_release.rel_prefix[31]``, whose leaf
buffer ``clkbuf_leaf_185_core_clk_regs`` took 118.2 ps at FF, nearly all of it wire:

::

   17.1  215.9 ^ clkbuf_4_8__f_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
  118.2  334.1 ^ clkbuf_leaf_185_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)

The tap ``clkbuf_4_8__f_core_clk_regs`` sat at (186.7, 68.6) um, at the centre of its sub-region of the
tree builder, while its 13 loads lay between x = 231 and 248 um, so its net spanned about 60 um to each
side (38.6 fF). The free-running tree's registers were clocked from 361 to 475 ps at SS, and the gated
branches from 358 to 447 ps. The root gates, ``ICGx1_ASAP7_75t_L``, drove their branches' first buffers
with up to 98.6 ps of slew at SS.

Four trees were built on run r14's placed database with the same clock buffers and slew target, and the
late clock arrival at SS was read at every register and macro clock pin with placement parasitics. The
next table gives the spread of the register clock arrivals of ``core_clk`` (root gate pins left out).

========================================================  =========  =========  =========  =========
Tree                                                      1st pct.   99th pct.  Latest     Gate slew
========================================================  =========  =========  =========  =========
Run r14 (ICGx1, no level balance)                         362.0      446.6      474.7      98.6
ICGx4, ``-balance_levels``                                333.4      413.9      444.6      14 to 32
The same, taps moved onto their loads (committed)         333.5      392.8      411.5      14 to 32
Every branching level moved, beyond 10 um                 347.1      409.3      432.4      --
Taps and the tree builder's long-wire buffers moved       333.5      392.8      425.1      --
========================================================  =========  =========  =========  =========

Moving the taps (12 of them lay farther than 15 um from the centroid of their loads) cut the late tail by
33 ps.
Moving the upper levels as well broke the tree's symmetry and moved every arrival later, and moving the
long-wire buffers that ``-repair_clock_nets`` inserts gained nothing, since each drives one load at the
end of a long wire. At FF, in the committed trial, the registers were clocked from 178.4 to 219.4 ps
(1st to 99th percentile). The late end at FF belongs to the free-running tree (95th percentile 225.5 ps
against 192 to 199 ps for the gated branches) while the two agree at SS, because more of its delay is wire.

2. Hold repair and legalization
===============================

Run r14's clock tree stage lost setup from -64.6 ps to -217.7 ps across its hold repair. To find where,
the resizer's 9,030 hold buffers were removed from run r14's clock tree database (setup -84.3 ps, TNS
-146.8 ns, hold -78.4 ps at FF, 503 macro input pins, 356 flop data pins and 2 scan inputs under 0 ps) and
the repair was run again step by step, as in the next table.

=======================================================================  =========  ==========  ========  ========
Step                                                                     Setup SS   TNS (ns)    Hold FF   Time
=======================================================================  =========  ==========  ========  ========
Hold buffers removed                                                     -84.3      -146.8      -78.4
``repair_timing -hold``, 20 ps setup margin (7,871 buffers)              -84.3      -146.7      +20.0     3,661 s
``detailed_placement``                                                   -134.7     -172.5      +17.5
``repair_timing -setup -skip_buffer_removal``, 40 ps margin              -52.6      -94.6       +2.1      1,494 s
``repair_timing -hold`` again                                            -52.6      -94.7       +20.0     1,065 s
``detailed_placement``                                                   -52.9      -96.3       +20.0
=======================================================================  =========  ==========  ========  ========

With the setup margin the hold repair itself cost no setup. Legalizing its 7,871 buffers cost 50 ps,
because they land in the densest rows and shift the cells of critical paths, and a setup repair after
legalization that may not remove buffers more than won it back. The clock stage now runs that sequence
(commit 2f2e102) and the global route's hold repair keeps the detailed route's setup margin (commit
967aca5). The trial's repairs took 104 minutes (the first hold repair on 6 threads, the rest on 4, on a shared
machine), so the stage still misses its 45-minute target.

A faster alternative was tried on the same database and dropped: one buffer (``BUFx2_ASAP7_75t_R``) in
front of each macro input, flop data or scan input under 20 ps of hold, beside the pin, in eight rounds,
only where the pin's setup slack exceeded 20 ps plus 35 ps for the buffer. It put 2,701 buffers in 1,880 s
and left hold at -66.9 ps at FF on 621 pins, 600 of them held back by their setup slack, so it saved no
time against the resizer and left more to repair.

3. Run r15 through the clock tree
=================================

Run r15 ran in make from the floorplan on 8 threads, beside the trials above and a routing trial, so its
stage times stand for a machine shared by up to about 20 threads on 15 cores. Its figures are compared
with run r14's in the next table (placement parasitics with the fitted wires, setup at SS, hold at FF).

===========================================  =====================  =========================
Figure                                       Run r14                Run r15
===========================================  =====================  =========================
Placement: setup WNS / TNS                   -75.1 ps / -155.5 ns   -40.5 ps / -65.8 ns
Placement: hold WNS                          -6.3 ps                -6.1 ps
Tree built: setup WNS / TNS                  -200.1 ps / -651 ns    -171.0 ps / -724 ns
Tree built: hold WNS / TNS                   -77.0 ps / -23.7 ns    -50.1 ps / -6.4 ns
Hold endpoints before the resizer's repair   1,265                  973
Resizer hold buffers                         8,004                  1,782 (1,771 and 11)
Scan hop hold buffers                        5,965                  5,961
Stage end: setup WNS / TNS                   -217.7 ps / -152.3 ns  -58.2 ps / -99.9 ns
Stage end: hold WNS                          +12.6 ps               +18.6 ps
Standard cells / cell area                   153,473 / 18,196.8     146,464 / 17,748.3
Utilization                                  61.0%                  60.0%
Register clock spread, 1st to 99th pct., SS  84.6 ps                64.9 ps
Register clock spread, 1st to 99th pct., FF  not read               50.7 ps (section 5)
Stage time                                   4,767 s                6,662 s (2,923 s rebuilt)
===========================================  =====================  =========================

The clock stage moved 14 taps onto their loads. Its setup repairs took the tree's -171.0 ps to -76.1 ps
before the hold repair and from the legalized state to -67.0 ps after it, and the stage ends at -58.2 ps
with clock reconvergence pessimism removed. The worst paths at the stage's end run from
``u_release.pop_select[26]`` to the tail and pointer registers of the queues (``u_queues.g_queue[18].tail[1]``,
-58.2 ps): a pop select that crosses the logic band to 36 queues, with about 30 cells of which a third are
repeaters on long wires, almost all already SLVT. The stage took 6,662 s against the 45-minute target,
most of it in the two setup repairs and the first hold repair.

4. How much the threshold flavour can still give
================================================

On the trial database of section 2 after its last step (setup -52.9 ps, TNS -96.3 ns, SLVT 9.39% of
153,697 cells), every LVT or RVT logic cell whose output had negative setup slack at SS was swapped to its
SLVT twin (flops, clock gates, latches and ties kept), and then every one under +30 ps, as in the next
table.

==========================================  ===========  ==========  ==========  =========
Cells swapped to SLVT                       Setup WNS    TNS (ns)    Hold FF     SLVT
==========================================  ===========  ==========  ==========  =========
None                                        -52.9        -96.3       +20.0       9.39%
22,286 with negative slack                  -53.1        -24.3       +17.4       23.89%
15,687 more under +30 ps                    -53.3        -24.5       +13.9       34.10%
==========================================  ===========  ==========  ==========  =========

The swap recovers three quarters of the TNS within the 32% SLVT limit but none of the WNS, because the
worst paths are already SLVT from end to end. What is left at the top is the paths' structure and length
(section 3), which the threshold flavour cannot reach. The leakage that the swap adds was not measured
against the idle power target, which stands at 14.01% of full load against 15% (run r13).

5. Rebuild and global route
===========================

The build folder of run r15 was lost while its global route was in its congestion iterations. The run was
built again from synthesis on the flow of commit f266941, whose changes against the first build only add
step times to the stage logs and ten more paths to the setup reports. Every figure through the clock tree
stage came out equal to the first build (placement -40.5 ps, TNS -65.8 ns, hold -6.1 ps, 136,447 cells;
clock tree -58.2 ps, TNS -99.9 ns, hold +18.6 ps, 1,771 and 11 resizer hold buffers, 146,464 cells), so the
flow repeats itself at a fixed thread count. The rebuild shared the machine with one 4-thread trial at most.
Its stage times were 261 s for synthesis, 95 s for the floorplan, 770 s for global placement, 1,559 s for
placement and 2,923 s for the clock tree, against 6,662 s for the clock tree of the first build on a machine
shared by up to 20 threads. The clock tree stage's log splits its time as in the next table.

=========================================================  =========
Step                                                       Time (s)
=========================================================  =========
Loading, scan enable tree, clock tree, taps, restitch      156
Timing reports of the built tree                           129
Scan hop hold buffers (5,961) and legalization             20
``repair_design``                                          42
Setup repair                                               501
Hold repair (1,771 buffers)                                930
Setup repair after legalization                            628
Hold repair after legalization (11 buffers)                289
Legalization, checks, database and reports                 228
=========================================================  =========

The stage takes 49 minutes against its 45-minute target, and the first hold repair, which asks the timer
for the setup slack around every buffer that it tries, is the largest step.

The own clock-tree check now judges the skew budget of the Specification, section 11.3. On the clock tree
database with placement parasitics, one corner a session, it reads:

::

   clock_skew_ss    64.8 ps        60 ps            MISS  core_clk register clock arrivals at ss, 13402 pins:
                    1st pct. 305.2 ps, 99th pct. 369.9 ps, first 292.2, last 429.2
   clock_skew_ff    50.7 ps        45 ps            MISS  core_clk register clock arrivals at ff, 13402 pins:
                    1st pct. 196.6 ps, 99th pct. 247.2 ps, first 192.8, last 293.9

The SS figure agrees with section 3 (64.9 ps). The FF figure of section 3 (44.1 ps, 174.0 to 218.1 ps) came
from a script that loaded both corners in one session, and it is not used further.

The global route stage (commit f266941, 2,875 s) routed with no overflow in 1,396,857 um, the most used
layers M2 (43.7%) and M3 (41.2%). Its 20 worst setup paths before repair, timed on the calibrated global
route parasitics, fall into four groups:

=================================================================  =====  =========
Paths                                                              Count  Worst
=================================================================  =====  =========
``u_release.pop_select[1]`` to ``u_queues.retry_entry``, ``bank``  11     -53.0
``u_release.pop_select[10]`` to ``u_depmatrix.age``                5      -34.7
``u_alloc.next_index[7]`` to ``u_alloc.next_index``                3      -38.9
``u_release.r2_meta_syndrome[6]`` to ``rel_slot``, ``rel_ptr``     2      -35.4
=================================================================  =====  =========

The worst path has 35 cells, 11 of them placement buffers, all LVT or RVT.
Its cells and not its structure set it, since the setup repair can still swap them, and its launch clock passes three
delay buffers that the tree builder put on the free-running tree to balance it against the gated branches
(345.1 ps at the launch flop against 301.1 ps at the capture flop). The stage's setup repair took the
entry's -53.0 ps (TNS -8.7 ns) to +2.5 ps with 1,733 cells resized (1,266 threshold swaps), 115 buffers and
3 clones, and its hold repair took -12.1 ps at FF to +14.8 ps with 73 buffers. It ends at setup +2.5 ps
(TNS 0), hold +14.8 ps at FF, 146,687 cells, 17,792.1 um2 and 60.1%. The worst paths at the end run from
the meta macros' read data to ``u_depmatrix.dep`` and ``age``. The repair stopped short of its 20 ps
margin, so the detailed route enters with 2.5 ps in hand.

==============================  =====================  ===================
Figure                          Entry (before repair)  End of stage
==============================  =====================  ===================
Setup WNS / TNS at SS           -53.0 ps / -8.7 ns     +2.5 ps / 0
Hold WNS at FF                  -12.1 ps               +14.8 ps
Overflowing gcells              0                      0
Standard cells                  146,464                146,687
==============================  =====================  ===================

The step times of the stage were 947 s for the global route, 770 s for its timing report, ``repair_design``
and the incremental route, 692 s for the setup repair, 173 s for the hold repair, 37 s for legalization and
209 s for checks and reports.

6. Detailed route
=================

The detailed route (4,253 s on 14 threads, peak 25.9 GB) ended with no violation after 14 passes (55,862
and 16,325 after the first two, against 55,477 and 16,874 on run r12's route), with 1,145,567 um of wire and
1,930,353 vias. Extraction with the kit's rules reads setup at SS -61.8 ps (TNS -22.1 ns) and hold at FF
+2.9 ps, so the step from the global route lost 64.3 ps of setup against the 20 ps margin of the global route
stage (run r12: 122.9 ps). The 20 worst paths all run from ``u_release.pop_select[11]`` to
``u_depmatrix.age`` (-61.8 to -56.3 ps).

The same two pins, timed on the global route database with its parasitics, gave an arrival 118 ps earlier at
``u_depmatrix.age[390]/D`` (1,396.5 against 1,514.8 ps). The timer takes another route through the logic on
each database, so the two paths share only their last ten cells, and those take 244.9 ps at the global
route and 279.8 ps after extraction. The largest differences are on buffers that drive long nets (for
example ``place32162``, 36.3 against 59.5 ps). The launch clock arrives 5.8 ps later after extraction
(367.0 ps) and the capture clock, on a gated branch, at 327.3 ps, so this path also pays about 40 ps of clock
skew between the free-running tree and the gated branches. The own correlation check was not run on this
database; it runs on the final layout with sign-off's parasitics.

7. ECO
======

The ECO stage (commit 851de1f, 2,958 s) read the detailed route's extraction at -61.8 ps of setup, +2.9 ps
of hold and 51 slew violations. Its repair, in a session of its own on those parasitics, reached +5.1 ps of
setup and +5.4 ps of hold with 1,639 threshold swaps, 25 resized cells, 6 hold buffers and 8 slew buffers,
which changed 132 nets, under the limit of 300 for a route. The route of the new and resized cells then
failed twice, and the stage applied the threshold swaps alone, as the next lines of its log show.

::

   detailed route attempt 1: 823 s
   [WARNING FLW-0063] attempt 1 stopped on pin u_queues.g_queue\[14\].t_stamp\[5\]/SE without access
   point: wires of net net46497 removed, routing again
   detailed route attempt 2: 849 s
   [WARNING FLW-0072] the ECO's route of new and resized cells failed (log .../5_3_eco_all.log):
   threshold swaps only
   threshold swaps applied: 1639; nets without wires before 0, after 0

On 14 threads the router's pin access over the whole die took 7 min 5 s (40 min 47 s on 5 threads in the
trial on run r13's database). Each attempt stopped in its first pass, with 1,712 and 3,944 violations
left at the stop, on the scan enable pin of a ``t_stamp`` flop of another queue (``g_queue[14].t_stamp[5]``,
then ``g_queue[18].t_stamp[13]``). Neither flop nor its scan enable net is in the change list, so the
router had taken up a net that the ECO did not touch, and removing that net's wires moved the stop to the
next such pin. Why those pins lose their access points has not been found. The threshold swaps alone took
setup to -27.4 ps (TNS -1.1 ns) with hold unchanged at +2.9 ps and the 51 slew violations still open.

=================================  ===================  ====================
Figure                             Detailed route       After the ECO
=================================  ===================  ====================
Setup WNS / TNS at SS              -61.8 ps / -22.1 ns  -27.4 ps / -1.1 ns
Hold WNS at FF                     +2.9 ps              +2.9 ps
Slew violations (Liberty limits)   51                   51
=================================  ===================  ====================

The late clock arrivals of the ``core_clk`` registers on the ECO's database with its own extraction at SS
are given by clock branch in the next table (register clock pins grouped by the branch of their leaf
buffer, macros and single registers on long-wire buffers left out).

=====================  =========  =========  =========  =========  =========
Branch                 Registers  Mean       1st pct.   Median     99th pct.
=====================  =========  =========  =========  =========  =========
``clk_admit``          225        333.3      326.6      331.1      346.9
``clk_buffer``         3,159      343.3      331.9      342.5      353.1
``core_clk_regs``      1,868      346.3      322.0      346.8      385.8
``clk_alloc``          1,106      360.6      349.2      360.9      369.2
``clk_core``           7,042      372.0      356.8      373.1      383.4
=====================  =========  =========  =========  =========  =========

The gated branches each spread by 20 to 27 ps, but their means lie 39 ps apart, and the free-running
branch, which the tree builder's latency balancing delays with three buffers at its root, spreads by
64 ps on its own. The skew budget of the Specification, section 11.3, is therefore missed between branches more than within them,
and the next tree balances the branches' means after the tree is built. One register behind the long-wire
buffer ``wire47019`` is clocked at 457.1 ps, the latest of all.

8. Sign-off
===========

``make signoff`` was started on run r15's layout from a checkout of commit f266941 with the ECO and
check changes of commits 851de1f to bcbee21, after the final stage (575 s, 146,687 cells, 60.1%). Its first
sign-off run was stopped after 30 minutes, because its parasitics had been deleted: a dry run of
``make signoff`` in a second checkout that shares the build folder carried out the recipe's first line,
since make runs every recipe line that calls make even with ``-n``. The checks that had ended by then gave
the next results, and the run was started again from the same final stage.

=================================  ================================================================================
Check                              Result of the stopped run
=================================  ================================================================================
structure                          FAIL: 16 ``scan_out`` nets with two drivers (below)
lvs, drc, equiv                    PASS (drc on 104 of 520 windows)
placement, crossings               PASS
power, grid, rtl, size             PASS
bench, coverage, mutants, gatesim  open on the pending rows of commit f266941 (run ``class_limits``)
views check                        18 of 21, clock-to-output of ``rel_hdr[0]`` and ``rel_class`` 9 to 10.5 ps later
                                   in the block's own timing than in the models, at every corner
correlation                        2.79% median, 24.38% worst (5% and 15%), worst at ``u_depmatrix.age[437]/D``
scan, slvt, hold buffers           16 of 16 chains, SLVT 10.93%, hold buffers 3.20% of cell area, all pass
=================================  ================================================================================

The structure failure comes from the scan stitch. Its test for the ``scan_out`` port compared the object
type's number with a name, so it never removed the tie cell that held each port low in synthesis. The
16 tie cells stayed on orphan nets named ``scan_out[0]`` to ``scan_out[15]``, and the final netlist
writes each as a second driver of its port. Commit c52b0c2 corrects the test. A stitch of run r15's
floorplan database with it leaves no tie cell on a ``scan_out`` net, against 16 before.

The second sign-off run, on the same final layout, had judged the next checks when this was written
(the rest, among them clocks, ir, routing and the constraint audits, were still running).

=========================  ====================================================================================
Check                      Result
=========================  ====================================================================================
slack, setup func SS       -24.8 ps on 109 of 28,542 endpoints (TNS -0.79 ns), worst ``u_queues.g_queue[30].ptr[9]``
                           to the address of bank 2's header macro (run r13: -84.1 ps on 4,329 endpoints)
slack, hold                -1.2 ps (SS), -6.8 ps (TT), -10.5 ps (FF) in both modes, on one or two endpoints, all
                           from ``scan_in[4]`` to ``u_alloc.level[7]/SI`` (run r13: -15.4, -6.7, -10.1 ps on
                           scan hops)
electrical                 50 scan enable pins over the 320 ps slew limit at SS in both modes, worst 377.3 ps
                           (run r13: 406 pins up to 3.45 ns behind the reset NAND)
parasitics, corners        PASS
drc, lvs, macros, equiv    PASS
gatesim                    22 of 24, run ``class_limits`` on both netlists (RTL before the east-port change)
structure                  FAIL, the 16 ``scan_out`` ports of the stopped run
=========================  ====================================================================================

The ECO's entry counted 51 slew violations, which its repair mended with eight buffers in five nets whose
names were not read. Those buffers and its six hold buffers were dropped with the failed route (section 7).

Later in the same run the remaining checks gave the next results.

=========================  ====================================================================================
Check                      Result
=========================  ====================================================================================
ir                         VDD 2.28%, VSS 1.79% (limit 3%; run r13: 3.028% and 2.581%), failed only on the
                           pending row of commit f266941 that nothing fails under any more
clocks                     14 of 16: ``u_release.pop_select[19]/CLK`` has 84.8 ps of slew at TT against 60 ps in
                           both modes; port skew and every other pin pass
constraint audits          PASS: sdc 23, constrained 19 and exceptions 3 items, with the shift constraints'
                           routed audits
=========================  ====================================================================================

The register whose clock pin misses is the one behind the tree's long-wire buffer ``wire47019`` (section 7),
so the pin lies far from its leaf cluster.

The own checks, which ``make signoff`` runs on the final layout with sign-off's parasitics, gave the next
results. The register clock spread meets the skew budget once routed, although the clock tree stage's
placement parasitics read 64.8 and 50.7 ps (section 5).

::

   clock_skew_ss    57.7 ps        60 ps            pass  core_clk register clock arrivals at ss, 13402 pins:
                    1st pct. 324.9 ps, 99th pct. 382.7 ps, first 308.5, last 456.4
   clock_skew_ff    41.9 ps        45 ps            pass  1st pct. 212.0 ps, 99th pct. 253.9 ps
   clock_slew_ss    112.9 ps       SDC clock path   MISS  worst 112.9 ps at clkbuf_leaf_332_clk_buffer/A (buffer),
                    16 of 16957 pins over (limit 75 ps)
   clock_pin_slew_tt 84.8 ps       record           pass  worst register or macro clock pin
                    u_release.pop_select[19]/CLK against 60 ps at tt
   idle_power       13.74%         <= 15%           pass  idle 5.366 mW against workload 39.044 mW at tt
   correlation      2.79%/24.38%   5%/15%           MISS
   slvt             10.93%         <= 32%           pass
   hold_buffers     3.20%          < 10%            pass
   scan             16 of 16       all              pass

The run ended in 5,521 s with SIGNOFF FAIL: 18 checks passed, routing among them (6 of 6, 1,145,570 um of
wire); structure failed on the 16 ``scan_out`` ports and ir on its stale pending row; bench, coverage,
mutants and gatesim were open on the RTL before the east-port change, and slack, clocks and electrical on
the misses above. The figures went to ``runs/signoff.csv`` (power 92.62 mW at TT). The stage slack check,
run after sign-off, read two steps over their margins: the global route to the detailed route lost 64.3 ps
of setup against 20 ps, and the ECO's database to sign-off lost 13.4 ps of hold against 10 ps (+2.9 ps at
FF with the stage's extraction, -10.5 ps in sign-off).
