============================================
r09: macro clock buffers and the first route
============================================

The placed database of run r06 went through the clock tree stage with each macro's clock pins on a
BUFx12 of their own (commit aa788d3), then through global and detailed routing (commits b71475b and
04a40bb), all with 8 threads.

1. Clock tree
=============

The stage took 6,748 s. Each macro clock buffer stands at the macro's clock pin and is fed from the net
above the leaf buffer nearest to it. The results are in the next table, against run r07.

==========================  ======================  ======================
Point                       r07                     r09
==========================  ======================  ======================
Tree built, setup WNS       -158.9 ps               -151.8 ps
Tree built, hold WNS (FF)   -147.2 ps               -129.5 ps
After repair, setup WNS     -100.1 ps               -86.7 ps
After repair, setup TNS     -187.1 ns               -133.1 ns
After repair, hold WNS      -67.4 ps                -46.9 ps
Macro clock pin slew (SS)   44 to 188 ps            26 to 47 ps
Macro clock latency (SS)    385 to 493 ps           373 to 458 ps
Hold buffers                10,860 (+3.2%)          14,147 (+3.7%)
Cells, area, utilization    146,301, 17,503.2 um2,  148,248, 17,648.4 um2,
                            59.5%                   59.8%
==========================  ======================  ======================

The slew at the macro pins is fixed, but the latency is not: the feed nets are late branches of the
register tree, and the worst path still starts at a meta macro clocked at 452.8 ps and ends at
u_depmatrix.dep[74], clocked at about 300 ps. Hold repair stopped with RSZ-0064 on the scan input of
u_release.rel_err.

2. Global route
===============

The first global route, with 0.10 and 0.05 of reserve on M4 to M7 (record r08), left 169 overflows in
152 gcells after 15 iterations, beside the link macros. Estimated from the global routes, setup read
-378.4 ps (TNS -1,289.5 ns) and hold -140.0 ps, and the repair that followed was stopped after a few
minutes, since at that size it would have run for hours. The stage now reserves nothing above M3 and
does no repair, and took 1,487 s: 18 overflows in 2 gcells are left. Setup reads -374.1 ps (TNS
-1,111.9 ns) and hold -129.8 ps with global-route parasitics.

The worst path runs between two link register files. Its clock buffer (macro_clkbuf_14) drives both
clock pins of one register file, 50.8 fF, from the end of a long feed wire, and takes 258.7 ps:

::

    12   73.7   20.9   29.6  320.6 ^ clkbuf_4_14__f_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
     2   50.8   77.8  258.7  579.3 ^ macro_clkbuf_14/Y (BUFx12_ASAP7_75t_SL)
     1   24.6  309.4  120.5 1788.9 ^ _230097_/Y (NOR2x1_ASAP7_75t_L)
               244.9   41.0 1830.0 ^ u_store.g_bank[2].u_bank.u_link.u_macro/ren_in (fakeregfile_64x64)
                            -374.1   slack (VIOLATED)

3. Detailed route
=================

The detailed router's first pass took 50 min 47 s on 8 threads and 22.7 GB, and ended with 88,663
violations over 1,179,141 um of wire. Most lie on M2 and M4 and are end-of-line keep-out, short and
spacing faults, as the next table shows (lower layers, from the router's log).

=================  ========  ========  ========  ========
Violation          M2        M3        M4        M5
=================  ========  ========  ========  ========
eolKeepOut         22,143    5,800     7,594     1,079
Short              9,370     2,732     4,392     823
Metal spacing      2,478     4,662     2,179     196
End of line        4,573     1,811     1,479     177
=================  ========  ========  ========  ========

The second pass reached 10% in about ten minutes, which put the end of the repair passes well past the
time left, so the run was stopped there. The final stage, fill, the GDS of the routed layout and the
hand-off views were not reached. What the router needs first is the floorplan change of record r08 and
a global route without overflow; the violation count after its first pass is the figure to compare.

4. Sign-off on the global-route database
========================================

To have the whole sign-off run once, signoff ran on the global-route database of this run, with a GDS
streamed from it, through a copy of the configuration that names those two files (section 5 of the
README gives the verdict). Every check that needs routed wires fails there or cannot run, as expected.
