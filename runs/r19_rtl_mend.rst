=====================================================================
Runs r19 and r20: mended RTL, chain tails off late clock leaves
=====================================================================

Run r19 is the first layout of the RTL of commit cecd987, which mends three faults of the RTL of commit
41a4672 (section 1). It was built from synthesis with the flow of commit fc07fba through the clock tree and
of commit 3ebb162 from the global route on, whose only change is the ECO's swap margin (section 4). It is
also the first layout with the scan restitch fix of commit c966fc7. Its machine was shut down during its
ECO, and the build folder was lost with it.

Run r20 is the same RTL built again from synthesis with the flow of commit af9d592, which changes only the
global route's repair (section 5). Up to the clock tree it repeats run r19's figures exactly. Its final
layout went through sign-off in section 6.

1. RTL change
=============

Each fault was shown by a bench check that fails on the RTL of commit 41a4672 and passes on commit
cecd987. The checks run inside three of the existing bench runs, since the bench holds twelve runs at
most.

===========================================  ==================================  ==================================
Fault and bench run                          Before (commit 9a4ee02)             After (commit cecd987)
===========================================  ==================================  ==================================
Retry of owed meta reads by the lowest       a completion head waited 61         longest head wait 36 transfers,
queue number starves a pending head          transfers at the check and 1,916    sustained rate 98%
(class_limits, bound 60 transfers)           in all
A write held across the APB release ends     DEFAULT_SLOT reads 8 after          pass at all 20 core release
with ``apb_pslverr`` yet takes effect        ``apb_pslverr``, 4 of 20 points     points
(apb_reset)
STATUS bit 2 set after a fatal error         STATUS reads 0x5                    STATUS reads 0x1
(ecc)
===========================================  ==================================  ==================================

The retry register of ``crx_queues`` now takes the queues that owe a read round robin, from the queue after
the last retry issued, and a waiting retry that loses to the release read's bank twice in a row holds the
next pick (``retry_hold`` into ``crx_release``), so that a pending head has its meta read issued within
5 x 3 x ``NUM_SLOTS`` + 2 cycles (Comber-RXO Specification, section 7.4). A reproduction of the starving
load outside the bench, 40,000 cycles at every ``rel_ready`` bit high over eight seeds, gave head waits of
up to 1,577 picks before and at most 33 after, with at most 3 urgent losses in a row. In the APB bridge
``u_core_reset_sync`` and ``u_ack_sync`` are no longer reset by the APB reset, which had shown a running
core for two APB cycles after the release. The stamp of a fatal stop is held and ORed into ``stamp_now``,
because the held ingress reset cleared the stamp counter while the posted TLPs kept their stamps.

``signoff run --only lock,design,bench,coverage,mutants`` on commit cecd987 passed all five: bench 16 of 16,
coverage 3 of 3, mutants 2 of 2 with the five survivors listed in the Comber-RXO Specification, section 19.
The rtl simulation of the twelve runs takes about 9.5 s. The crossings check passed 10 of 10 on a synthesized
netlist of the mended bridge, outside make.

The RTL adds 55 flops (13,542 scan flops against 13,487) and synthesizes to 113,838 cells.

2. Stage results
================

Stage times are wall times on 8 threads (14 for the detailed route and the ECO). Up to the clock tree the
run shared the machine with the global route trial of section 3 (6 threads) and the function checks of
section 1 (3 threads).

=======================  =========  =========  ==========  ==========  ===========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells
=======================  =========  =========  ==========  ==========  ===========
synthesis                323        -          -           -           -
floorplan                118        -          -           -           -
global placement         779        -          -           -           -
placement                827        -60.5      -73.4       -12.1       135,238
clock tree               1,867      -11.3      -0.56       +18.6       144,986
global route, entry      -          -14.7      -0.35       -9.7        144,986
global route             1,904      +18.5      0           +14.8       145,099
detailed route           3,381      -30.2      -1.09       +2.6        145,099
=======================  =========  =========  ==========  ==========  ===========

Setup is read at SS and hold at FF, on placement parasitics up to the clock tree and on the global routes'
parasitics at global route. The placement's worst
paths run from ``u_release.r1_entry`` and ``u_release.r2_meta_syndrome`` into R2 and the east output
register, and from bank 0's meta macro into the matrices, and none passes the new logic. The clock tree
stage ended 18.2 ps better than run r17's. The global route kept its repair through the legalization and
incremental route (+18.5 ps, against -33.7 ps on run r17 and -54.3 ps on run r18), with no overflowing
gcell.

The clock stage found 124 flops behind leaves fed through a long-wire buffer: six ``core_clk_regs``
leaves behind ``wire46858`` at about x = 72 um, 55 to 62 um from their branch, and two leaves of the
``clk_buffer`` tree at x = 75 to 78 um behind ``wire46859``, 129 to 133 um from their branch at x = 197 um.
No chain ends on one of them.

3. Global route loss, trial
===========================

The flow of commit 9a4ee02 was rebuilt from synthesis outside this run, beside it, and repeated run r18's
figures to the clock tree (-29.5 ps, hold +19.1 ps). Its global route was then run outside make on 6 threads
with timing reports after the hold repair and after the legalization, and with a second setup and hold
repair on the legalized routes.

=======================================  =========  ==========  ==========
Step                                     WNS (ps)   TNS (ns)    Hold (ps)
=======================================  =========  ==========  ==========
global route, entry                      -11.4      -0.11       -4.5
after setup and hold repair              +20.5      0           +15.0
after legalization, incremental route    -54.3      -0.92       +14.5
=======================================  =========  ==========  ==========

The whole loss comes from the legalization and incremental route (80 s). Every one of the 20 worst
endpoints is a ``u_queues.g_queue[18].h_stamp`` bit behind ``_192217_``, a NOR2x1 that now drives 17.9 fF
with 189.7 ps of slew (75.4 ps of delay). The second repair stopped at once with GRT-0183 (heap underflow
during 3D maze routing, on ``net32992``) in the global router's incremental update, so it was not put into
the flow, and run r19's global route uses run r17's stage script.

4. ECO
======

The ECO's threshold swaps now repair to a 20 ps margin (commit 3ebb162), while the other moves keep 5 ps.
On the routed database (entry -30.2 ps at SS, hold +2.6 ps at FF, 60 pins over the slew limit) the swaps
took 1,089 cells to a faster threshold and reached -11.4 ps on the repair's own reading (clock reconvergence
pessimism removal off), and the other moves reached +12.9 ps with pin swaps on 4 cells; the hold repair
added 5 buffers. The changes touched 26 nets. Their route stopped twice on scan enable pins without access
points (``u_depmatrix.age[331]/SE``, then ``u_queues.g_queue[28].t_stamp[11]/SE``, DRT-1231), and the third
attempt, with the wires of those two scan enable nets removed, kept 573 violations through its last passes.

=========================  =====
Violation                  Count
=========================  =====
Short                      254
Lef58EolKeepOut            222
Lef58SpacingEndOfLine      36
Metal Spacing              36
Lef58CutSpacingTable       23
Cut Short                  2
=========================  =====

The stage kept that database, since only a stop of the route counted as a failure. From commit 82df6b5 a
route that leaves violations fails the apply session, and the stage falls back to the threshold swaps on
the clean routed database. Run r19 stopped in that stage's rerun.

5. Run r20
==========

Run r20 uses the global route stage of commit af9d592. Its repair_design runs with case analysis on
``scan_en`` and ``test_mode`` lifted, as at placement and after the clock tree, and with a 10% margin on
slew and capacitance for the detailed route's parasitics, and its setup repair aims at 40 ps in place of
20 ps, since the loss from global to detailed route had been 64.3, 23.9 and 48.7 ps on runs r15, r17 and
r19. Every stage ran on 8 threads (14 for the detailed route and the ECO) with nothing else on the machine.

=======================  =========  =========  ==========  ==========  ===========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells
=======================  =========  =========  ==========  ==========  ===========
synthesis                320        -          -           -           -
floorplan                109        -          -           -           -
global placement         804        -          -           -           -
placement                823        -60.5      -73.4       -12.1       135,238
clock tree               2,341      -11.3      -0.56       +18.6       144,986
global route, entry      -          -14.7      -0.35       -9.7        144,986
global route             2,590      +21.0      0           +14.9       145,224
detailed route           3,628      -30.0      -1.55       +6.7        145,224
ECO                      2,339      -11.9      -0.035      +6.7        145,224
final                    525        -11.9      -0.035      +6.7        145,224
=======================  =========  =========  ==========  ==========  ===========

Placement and the clock tree gave run r19's figures to the last digit. The global route's repair_design
found 44 nets over the margin and added 80 buffers. The setup repair that followed started at -41.8 ps on
its own reading (clock reconvergence pessimism removal off) and stopped at +18.7 ps with 872 endpoints
under the 40 ps aim, after 1,743 threshold swaps, 309 upsized cells, 61 buffers, 111 pin swaps and 4
clones. The hold repair added 93 buffers, and the stage ended at +21.0 ps with no overflowing gcell. The
detailed route ended clean after 7 passes at -30.0 ps, a loss of 51.0 ps. Its worst path runs from
``u_release.pop_select[1]`` to ``u_depmatrix.age[14]``, and 1,703 endpoints were under 0 ps. The detailed
route left 4 pins over the slew limit, against run r19's 60.

The ECO's threshold swaps took 2,131 cells to a faster threshold and stopped at -39.2 ps on the repair's
own reading, on ``u_depmatrix.dep[175]/D``. The other moves reached +8.7 ps with 2 upsized cells, 2 more
swaps and 13 pin swaps, repair_design added one buffer on two of the four slew pins, and the hold repair
added one buffer. The changes touched 22 nets. Their route stopped twice on scan enable pins without
access points (``u_ingress.i1_meta[9]/SE`` after 500 s, ``u_alloc.free_map[955]/SE`` after 265 s), and the
third attempt held 624 violations from its fourth pass to its last (the 24th, 667 s).

=========================  =====
Violation                  Count
=========================  =====
Lef58EolKeepOut            281
Short                      212
Lef58CutSpacingTable       54
Metal Spacing              37
Lef58SpacingEndOfLine      37
Cut Short                  3
=========================  =====

All 624 lie in the south half of the logic band, 75 to 200 um in x and below 75 um in y, and the nets
named most often are repair buffers of the data paths (``net28729`` 77 times, ``net28246`` 65), not the
two scan enable nets whose wires were removed. The cause was not read further. The stage then fell back
to the threshold swaps on the clean routed database, so the final layout has the 2,131 swaps and none of
the other changes: -11.9 ps at SS from ``u_queues.rp_valid`` to ``u_depmatrix.dep[175]``, hold +6.7 ps
at FF, 4 pins over the slew limit.

6. Sign-off
===========

``make signoff`` on commit af9d592 ended SIGNOFF OPEN: 26 checks passed (equiv, rtl, gatesim, clocks, ir, drc and lvs among them), and slack and electrical are open. Setup at SS reads -9.2 ps on 5 endpoints, hold -3.6 ps at FF on one scan input, and 4 pins exceed the slew limit (worst 334.8 ps). The excerpts are in ``runs/r20_excerpts/``.
