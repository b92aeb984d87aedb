==================================================
r06: timing-driven placement from committed files
==================================================

The netlist of commit 671e3b8 (RTL unchanged since) went through the committed flow with 8 threads. Three
changes to the flow made the difference against run r04. The synthesis fanout buffers (11,513) are removed
after the outline is fixed, so repair rebuilds buffering from placed wires. The second global placement
pass is timing-driven and routability-driven. The rows behind each 256x32 macro are cut instead of being
covered by a hard blockage, so no tap is stranded and legalization passes. A fanout limit of 32 lets
repair_design build trees for scan_en and the synchronized resets.

The stage times and results are in the next table.

===============  =======  ===========================================================================
Stage            Time     Result
===============  =======  ===========================================================================
2_floorplan      188 s    core 248.56 x 191.16 um, utilization 52.9% on the synthesized netlist
3_1_gplace       1,571 s  16 chains of 842 to 843 flops; placer area +11.2% (timing and routability)
3_place          1,866 s  131,856 cells, 16,253.5 um2, 56.9%; setup WNS +3.1 ps, TNS 0; hold -11.2 ps
===============  =======  ===========================================================================

The placed setup figures use placement parasitics at SS with ideal clocks, the scan flops, clock gates,
5% derates and 35 ps uncertainty in. repair_timing started from -385 ps on 9,517 endpoints, all on the
matrices and queue state:

::

       0* | ... | -385.449 |   -84246.5 |  -754987.9 |   9517 | u_depmatrix.age\[107\]/D
    final | ... |    2.383 |   -36470.0 |        0.0 |   7966 | u_depmatrix.dep\[340\]/D

The repair works against a 100 ps margin, so 7,966 endpoints remain inside the margin but none fails. The
two worst paths after repair are the synchronized core reset into the aging candidate of queue 17
(+3.1 ps) and a meta macro read through the SEC-DED syndrome into the dependency matrix (+3.4 ps). Hold at
FF before the clock tree is -11.2 ps, into a meta macro data pin, and is left to the hold repair after the
tree.

The floorplan and scan check passed every item on the placed database, and signoff --early passed sdc
23/23, constrained 19/19, exceptions 3/3 and placement 2/2 on it.

A parallel run with timing-driven but not routability-driven placement, otherwise the same, is compared in
the next table. It placed faster but repaired slower, and ended 3.6 ps worse.

=========================  ==============  ==============  =========  =========
Second placement pass      3_1_gplace      3_place         WNS (ps)   TNS (ps)
=========================  ==============  ==============  =========  =========
timing only                1,265 s         3,048 s         -0.5       -0.5
timing and routability     1,571 s         1,866 s         +3.1       0
=========================  ==============  ==============  =========  =========

Not checked here: congestion, which waits for the clock tree and global routing.
