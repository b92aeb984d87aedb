==========================================
r10: macro clock feed and pin-side density
==========================================

Run r10 took the floorplan of commit eb1ecd7 (seven cut rows in the grid's M5-to-M8 via stacks) through
placement and then through the clock tree stage with two macro clock feeds, and tried one floorplan change
beside it, all from the same netlist (RTL commit 671e3b8). The committed chain ran with 8 threads and the
trials beside it with 6. The stage times and results follow.

1. Placement
============

The floorplan and global placement of commit eb1ecd7 were legalized and repaired in 2,302 s. The result
is close to run r06, as the next table shows.

==================  ======================  ======================
Figure              r06                     r10
==================  ======================  ======================
Setup WNS (SS)      +3.1 ps                 -2.2 ps
Setup TNS (SS)      0                       -3.4 ps
Hold WNS (FF)       -11.2 ps                -10.4 ps
Cells               131,856                 131,729
Area, utilization   16,253.5 um2, 56.9%     16,242.8 um2, 56.8%
==================  ======================  ======================

2. Partial blockages beside the link register files
====================================================

Global routing overflowed only in the strip beside the link register files (record r08), so one trial
held the standard cells in two 12 um lanes along the cluster's pin edges to 40% with partial placement
blockages (``setMaxDensity``). Global placement honoured them and more, as the next table shows (cell
area over region area, at global placement).

==============================  ==============  ==============
Region                          Without         With
==============================  ==============  ==============
Lanes at the pin edges          62 to 66%       24 to 27%
20 um beyond each lane          68 to 72%       72 to 79%
Below the cluster               68%             75%
Logic band                      63%             63%
==============================  ==============  ==============

The cells moved just past the lanes, so the crowding moved with them. Timing repair after legalization
ended at -24.4 ps against -1.3 ps without the lanes, and the stage then stopped on the detailed placer's
own check:

::

    [ERROR DPL-0033] detailed placement checks failed.

The cells that the check lists are the taps and row-end cells under the lanes, so the detailed placer's
check appears to treat a partial blockage as a hard one. The trial was dropped without a clock tree or global route.

3. Macro clock feed
===================

Run r09 gave each macro a buffer at its clock pin, fed from the net above the nearest leaf buffer. That
stretched the feed nets by up to 70 um, and with global route parasitics one of their leaf buffers took
243.7 ps. Two other feeds were tried on this placement, and the next table compares them with the tree
built and before any repair (placement parasitics, setup at SS, hold at FF).

a. Beside the leaf: one buffer per macro clock pin, placed beside the leaf buffer nearest to the pin and
   fed from the same net.
b. One level up: fed from the net above the buffer that drives the leaf's feed, through a buffer beside
   that tree buffer, and through a second buffer beside the pin when the pin is over 20 um away (all 20
   pins here).

==============================  =================  =================
Figure                          a                  b
==============================  =================  =================
Macro clock pin slew            31.5 to 128.7 ps   24.9 to 27.1 ps
Macro clock latency             382.9 to 465.8 ps  355.6 to 413.9 ps
Setup WNS                       -104.8 ps          -88.9 ps
Setup TNS                       -266.2 ns          -179.7 ns
Hold WNS                        -106.5 ps          -88.7 ps
Hold TNS                        -74.0 ns           -49.0 ns
==============================  =================  =================

With one buffer beside the leaf, the buffer drives the whole wire to the pin, and the 256x32 macros, 50 to
70 um from the nearest leaf, see 97 to 129 ps of slew. The second feed keeps the tree's nets short and the
pin slew at one buffer's, and clocks the macros about 30 ps earlier. They are still 40 to 70 ps later than
the flops that take their data (about 315 ps on the gated branches and 345 ps on the free-running one).
Feed b is in the flow from commit 589bf6e. Feed a was stopped about two hours into its setup repair with no
pass reported, and b on 6 threads early in its repair, in favour of a run of b in the committed chain.

4. Where setup fails
====================

The violating endpoints of run r09 after the clock tree's repair (3,923, placement parasitics) fall into
a few families of start and end registers. The largest are in the next table.

=======================================================  ===========  =========
Start and end                                            Endpoints    Worst
=======================================================  ===========  =========
meta macro read to ``u_depmatrix.dep``, ``age``            955          -86.7 ps
meta macro read to ``u_queues`` head stamps                627          -79.2 ps
``u_release.pop_select`` to ``u_depmatrix.age``            167          -74.8 ps
``u_release.pop_select`` to queue tail and front stamps    723          -60.6 ps
link macro read to ``u_queues`` pointers                   535          -59.7 ps
``u_core_reset.stage`` to queue and allocator state        178          -38.9 ps
``rel_ready`` to the release output registers              24           -46.9 ps
=======================================================  ===========  =========

The macro families start at macros clocked late, which feed b partly mends. The rest are logic depth in
the frozen RTL. A count of gate levels on single units (Yosys, no layout) puts the release clear and pop
paths at 17 levels and shows which changes would shorten them: registered copies of the applied reset,
a compare ahead of the pop select, the landing position carried as a tag, and the bank write address
taken from each bank's own free index. The largest family needs the meta word's landing a cycle later,
which changes the ordering pipeline of the specification (sections 4.3 and 7.3). None of these is made
yet, since the RTL is frozen and a change needs a report that calls for it. These figures are that report
for the next RTL round.

5. Repair run time
==================

Setup repair after the tree had not reported a pass after two hours with feed a, nor after 1 h 45 min
with feed b when it was limited to the worst tenth of the violating endpoints (685 of 6,857). A stack
sample showed the repair inside the timer's arrival and required time updates
(``sta::Search::findArrivals1``, ``findRequireds``), with most threads waiting on the tag group lock. The
timer was then timed on run r09's clock tree database with and without clock reconvergence pessimism
removal (CRPR), with the results in the next table.

=================================  ==============  ==============
Figure                             CRPR on         CRPR off
=================================  ==============  ==============
Tags                               110,056         2,032
Tag groups                         88,442          18
Full timing update                 58.2 s          11.8 s
Five incremental updates           249 ms          63 ms
Setup WNS (SS)                     -86.67 ps       -86.67 ps
=================================  ==============  ==============

CRPR keeps a tag for each clock path divergence point, which on a tree of this size multiplies the work
of every update. Setup is now repaired with CRPR off at the clock tree, global route and the ECO, which can
only add pessimism (7,105 violating endpoints after the tree against 6,857 with CRPR), and hold with CRPR
on, so that no hold buffer is added for pessimism alone.

With CRPR off, the setup repair after the tree with feed b went over all 7,105 violating endpoints in
about 20 minutes and ended at -17.2 ps (TNS -2.05 ns, 3,625 endpoints left, CRPR off), where run r09's
repair had ended at -83.3 ps:

::

    final |  0 | 4055 | 109 | 24 | 206 | +0.1% | -17.160 | -38973.3 | -2045.2 | 3625 | u_store.g_bank\[3\].u_bank.u_meta.u_macro/addr_in[6]

The worst endpoint is now a macro address pin, so the paths into the macros, which the earlier macro clock
made easier, are the ones left.

The clock tree stage of the committed chain (feed b, setup repair with CRPR off, hold repair with it on)
took 7,624 s, most of it in the hold repair. Its results, with CRPR on, are in the next table against run
r09.

==========================  ======================  ======================
Point                       r09                     r10
==========================  ======================  ======================
Tree built, setup WNS       -151.8 ps               -88.9 ps
After repair, setup WNS     -86.7 ps                -13.8 ps
After repair, setup TNS     -133.1 ns               -1.11 ns
After repair, hold WNS      -46.9 ps                -35.7 ps
Macro clock pin slew (SS)   26 to 47 ps             24.9 to 27.3 ps
Macro clock latency (SS)    373 to 458 ps           353.9 to 411.7 ps
Hold buffers                14,147 (+3.7%)          13,339 (+3.5%)
Cells, area, utilization    148,248, 17,648.4 um2,  147,390, 17,598.7 um2,
                            59.8%                   59.7%
==========================  ======================  ======================

Hold repair stopped with RSZ-0064 at -37.6 ps on the scan input of ``u_ingress.i1_hdr[90]``.

6. Global route
===============

Global route followed in the same make, with the platform's reserve on M2 and M3 and none above. It
converged with no overflow in 5 min 45 s, where run r09 had kept 18 overflows after 15 congestion
iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              976486        421245           43.14%             0 /  0 /  0
    M4             1344774        464590           34.55%             0 /  0 /  0
    M6             1293344        287563           22.23%             0 /  0 /  0
    Total          7710094       1953426           25.34%             0 /  0 /  0

With global route parasitics and before the stage's own repair, setup reads -82.1 ps (TNS -62.9 ns) and
hold at FF -30.3 ps (TNS -0.28 ns), against -374.1 ps (TNS -1,111.9 ns) and -129.8 ps in run r09, since no
tree net is stretched to a macro any more. The worst path now runs from a queue pointer into a link
register file's address, a path into a macro, which the earlier macro clock makes shorter. The stage's
setup repair (CRPR off) took it from -101.3 ps to -21.3 ps (TNS -5.07 ns, 1,913 endpoints left, CRPR off)
in about 12 minutes:

::

    final | 8 | 3544 | 227 | 29 | 259 | +0.2% | -21.287 | -38739.5 | -5074.5 | 1913 | u_depmatrix.age\[687\]/D

Hold repair then started on 564 endpoints (-42.2 ps). That run was stopped before its hold repair ended, and
the stage was run again from the saved clock tree database with the same inputs. The second run repeated
the first to the figure (same overflow, same setup repair line), and the hold repair ended at +15.0 ps with
811 hold buffers, about 30 minutes after it started:

::

    final |  0 |  811 |  0 | +0.3% | 15.013 | 0.000 | u_release.rel_hdr[17]/D

After the repair's incremental route there is still no overflow (``5_1_grt_overflow.rpt``: 0 overflowing
gcells, 0 before repair). The stage took 5,513 s, global routing 9 min 12 s of it while another job shared
the machine. With the global routes' parasitics at the end of the stage:

==========================  ======================
Figure                      r10 global route
==========================  ======================
Setup WNS at SS             -56.9 ps
Setup TNS at SS             -13.2 ns
Hold WNS at FF              +12.7 ps
Cells, area, utilization    148,762, 17,745.6 um2, 60.0%
==========================  ======================

Setup is 35.6 ps worse than at the end of the setup repair. The hold buffers could not cost it, since the
hold repair undoes any buffer that lowers the worst setup slack, so the loss comes after: the last
legalization places the 811 buffers and moves their neighbours, and the incremental route changes their
wires. The worst path is from the release stage's pop select (``u_release.pop_select[21]``) into the
aging matrix (``u_depmatrix.age[584]``), the pop select family of section 4, with the launching flop on the
ungated register tree at 385.6 ps and the capturing one behind the clock gate at 337.7 ps.


7. Detailed route
=================

The detailed route of the global-route database ran on 14 threads with the stage's bound of 24
iterations. Pin access took 12 minutes. The violations after each pass, and each pass's time, were:

=========  ===========  ==========  =========  ===========  ==========
Iteration  Violations   Minutes     Iteration  Violations   Minutes
=========  ===========  ==========  =========  ===========  ==========
0          90,548       24.4        6          8,314        11.6
1          38,756       24.9        7          7,366        13.3
2          37,426       24.4        8          6,826        15.1
3          15,302       19.6        9          6,186        17.8
4          11,636       15.0        10         4,994        35.9
5          9,413        13.8
=========  ===========  ==========  =========  ===========  ==========

From the fourth pass on, the count fell by 10 to 25% a pass while the passes grew longer, and in the
tenth the router kept 3.7 of its 14 threads busy on average (2 h 14 min of processor time in 35.9 minutes),
because a few windows held most of the work. At that pace the 13 passes left would have taken about four more hours,
so the run was stopped after the tenth pass's marker report; no routed database was saved.

The markers of that report (``5_2_route_drc.rpt-10.rpt``), counted in 20 um bins by ``flow/drc_map.py``
(x across, y up, lower-left corner of each bin, in um; empty rows and columns left out):

::

    y\x       60     80    100    120    140
     40       90     51      2      3     49
     20       19      2   1097   2114    178
      0        0      1    382    988     17

4,579 of the 4,994 markers (92%) lie in the 40 x 40 um square from x = 100 to 140 and y = 0 to 40, the
bottom of the logic band under the link register cluster, which stands from about y = 43 um to the band's
top at x = 115 to 136 um. Most are end-of-line keep-out and shorts on M2 (993 and 962), M4 (586 and 242)
and M3 (432 and 221). The same columns are where the global route overflows when the platform's reserve is
kept on every layer, beside the cluster as well as below it. With 0.25 on M2 to M7 and ten congestion
iterations, the global placement of this run keeps 2,208 overflowing gcells, 2,205 of them horizontal, and
all but 5 between x = 100 and 140 (trial made with a scratch script from ``3_1_gplace``; bins as above):

::

    y\x      100    120    140
    180        0      4      0
    160        0      3      1
    140       12      4      1
    120        1      3      0
    100       34    114      0
     80      151    388      0
     60      171    414      0
     40      152    407      0
     20       79    101      0
      0       71     94      3

The stage's own global route keeps no reserve above M3, and so reports no overflow, but the detailed
router cannot use every track that it was given there. The cause is the floorplan: the cluster blocks M1 to
M4 over 60 um of the band's 105 um height in the middle of the die, where the west-east wires of the
matrices and queues cross, and every one of them on M2 and M4 passes through the 43 um below it.
