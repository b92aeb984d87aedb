=====================================
r12: the chain on the row floorplan
=====================================

This run takes the netlist of commit 671e3b8 through the committed chain from the floorplan of record r11,
with the four link register files in one row at the top of the logic band and the platform's reserve of
0.25 on every routing layer. It is ``make signoff`` on 8 threads (14 for the detailed route and the ECO),
started from the saved global placement of that record. The chain ran in ``make signoff`` up to the ECO
stage, which did not end (section 6); the final stage, the sign-off run and the project's own checks ran on
the detailed route stage's database in a scratch build folder (sections 7 to 9).

1. Placement
============

The placement stage took 2,356 s. Its setup repair started from -418.4 ps (TNS -1,601.3 ns, 9,727
endpoints, after repair_design) and ended at +2.8 ps against its margin, with 5,295 cells resized (4,713
of them to a faster threshold voltage), 83 buffers inserted and 11 cells cloned::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -418.429 |  -116136.1 | -1601343.1
        final |       0 |    5295 |       83 |     11 |    88 |    +0.1% |    2.824 |   -36000.0 |        0.0

After the last legalization, with placement parasitics and ideal clocks, the stage reports the following
figures, next to run r10's placement on the 2 x 2 cluster.

==================  ================  ================
Figure              r10, cluster      r12, row
==================  ================  ================
Setup WNS at SS     -2.2 ps           -6.8 ps
Setup TNS at SS     -0.003 ns         -0.007 ns
Hold WNS at FF      -10.4 ps          -8.2 ps
Cells               131,729           131,330
Cell area           16,242.8 um2      16,200.3 um2
Utilization         -                 56.8%
==================  ================  ================

The twice larger TNS at global placement (record r11, section 3) did not survive the repair. The worst path
runs from bank 0's meta macro (clock to output 239.8 ps) through 27 cells into a bit of the dependency
matrix (``u_depmatrix.dep[147]``), the path by which a landed meta word writes a matrix row.

2. Clock tree
=============

The clock tree stage took 13,280 s, against 7,624 s in run r10. About 30 minutes went to the tree and the
setup repair, and about 3 h 10 min to hold repair, which inserted 12,520 buffers for 9,720 endpoints::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -67.781 | -36484.805 | u_regs.map_id[35]/SI
        final |       0 |   12520 |            0 |    +3.3% | -32.515 | -1037.785 | u_regs.map_id[35]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The next table gives the stage's figures with placement parasitics and the built tree, next to run r10.

==================================  ================  ================
Figure                              r10, cluster      r12, row
==================================  ================  ================
Setup WNS at SS, tree built         -88.9 ps          -83.7 ps
Hold WNS at FF, tree built          -88.7 ps          -67.8 ps
Setup WNS at SS, end of stage       -13.8 ps          -0.2 ps
Setup TNS at SS, end of stage       -1.11 ns          -0.0002 ns
Hold WNS at FF, end of stage        -35.7 ps          -32.5 ps
Hold TNS at FF, end of stage        -0.639 ns         -0.964 ns
Hold buffers of the stage           13,339            12,520
Cells                               147,390           146,139
Cell area                           17,598.7 um2      17,491.4 um2
==================================  ================  ================

The macros' clock pins see 24.9 to 27.6 ps of slew and 387 to 459 ps of latency at SS. The worst hold
path left is a scan hop into the register block's ``u_regs.map_id[35]/SI``, whose leaf buffer on the
register block's own branch adds 83.8 ps behind a 38.7 fF net; the global route stage repairs hold again.

3. Global route
===============

The global route stage first ran as committed before this record: 30 congestion iterations with the
platform's reserve of 0.25 on M2 to M7. It ended without overflow (1,413,929 um of wire), but its
parasitics moved setup far more than in run r10:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              976271        448898           45.98%             0 /  0 /  0
    M4              999633        411864           41.20%             0 /  0 /  0
    M6              871826        260965           29.93%             0 /  0 /  0
    M7              891983         37325            4.18%             0 /  0 /  0

The worst path runs from a queue's count flop (``u_queues.g_queue[18].count_ge[4]``) into bank 2's meta
macro address, through cells placed at x = 75, 24, 140, 188, 178, 159, 87, 105 and 143 um. Two of its nets
are more than 200 um long, and a 225 um net of it lies 51 um on M2 and M3 and 104 um on M4 and M5, whose
resistance per micron is 1.5 to 3.9 times that of M6 and M7 in the kit's layer table. The stage's setup
repair took it from -273.0 ps to -95.9 ps (TNS -240.0 ns, 7,342 endpoints left, clock reconvergence
pessimism removal off), and hold repair started on 581 endpoints at -67.9 ps. The worst hold path
ends on a scan hop in the register block behind a 318.6 um leaf net of the register block's clock branch,
whose driver stands 136 um from its farthest load.

The clock tree database was then routed twice in scratch runs on 3 threads each, once as the stage does
and once with ``-resistance_aware``, which weighs the layers' resistance in the layer assignment:

==================================  ================  ================
Figure at global route parasitics   As committed      Resistance-aware
==================================  ================  ================
Setup WNS at SS                     -232.9 ps         -37.7 ps
Setup TNS at SS                     -687.6 ns         -5.4 ns
Hold WNS at FF                      -138.4 ps         -17.7 ps
Hold TNS at FF                      -7.71 ns          -0.26 ns
The 225 um net above                224.6 um          163.6 um, 157 um on M6, M7
The clock leaf net above            318.6 um          175.0 um, 161 um on M6, M7
Route time                          498 s             1,012 s
==================================  ================  ================

The first row repeats the stage's own figure at its entry, so the scratch route matches the stage. The
stage was stopped during its hold repair, and the global route stage, its incremental routes after repair
and the ECO's incremental route now use ``-resistance_aware``. The stage then ran again from the saved
clock tree database. Its route took about 23 minutes on 8 threads and left no overflow in 1,396,069 um of
wire, with more of it on M6 and M7, and its entry figures repeat the scratch route's:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              976271        424619           43.49%             0 /  0 /  0
    M4              999633        380512           38.07%             0 /  0 /  0
    M5             1075498        203062           18.88%             0 /  0 /  0
    M6              871826        317011           36.36%             0 /  0 /  0
    M7              891983         92772           10.40%             0 /  0 /  0

    WNS setup at ss (ps)                -37.7
    TNS setup at ss (ps)              -5377.2
    WNS hold at ff (ps)                 -17.7
    TNS hold at ff (ps)                -255.8

The stage ended in 3,785 s. Its setup repair (clock reconvergence pessimism removal off) took -57.3 ps
(3,148 endpoints, after repair_design and legalization) to +3.2 ps, and its hold repair -15.0 ps to
+15.0 ps with 337 buffers. At the end of the stage, with global route parasitics:

==================================  ================  ================
Figure                              r10, cluster      r12, row
==================================  ================  ================
Setup WNS at SS                     -56.9 ps          +3.0 ps
Setup TNS at SS                     -13.2 ns          0
Hold WNS at FF                      +12.7 ps          +15.0 ps
Overflowing gcells                  0                 0
Cells                               148,762           146,617
Cell area                           17,745.6 um2      17,552.3 um2
Stage time                          5,513 s           3,785 s
==================================  ================  ================

The detailed route started from this database in the same make on 14 threads. Its first two passes left
55,477 and 16,874 violations (14 min 33 s and 16 min 6 s), against 90,548 and 38,756 for run r10 on the
cluster, with about 12.5 threads busy in the first pass. It was stopped after the second pass, so no
routed database was saved; the stage ran again from the global route database (section 5).

4. Hold repair and the scan chains
==================================

Hold repair is the longest step of the clock tree and global route stages. A stack sample of the running
clock tree stage showed the repair inside ``RepairHold::repairEndHold``, which asks the timer for the worst
setup slack before and after every buffer it inserts. Each such call seeds the required times of every
endpoint again with clock reconvergence pessimism removal, on one thread, so the repair's run time grows
with the number of buffers.

Most of those buffers serve the scan chains. On the global-route database of run r10 a script walked back
from every scan flop's SI pin through hold buffers to the flop that launches it, and from both clock pins
to the root clock gate or the clock port that feeds them:

======================================  ==========  ===================
Hops of the scan chains                 Count       Hold buffers on them
======================================  ==========  ===================
Flop to flop, same root gate branch     12,645      8,636
Flop to flop, across root gate branches 818         2,294
All flop-to-flop hops                   13,463      10,930
======================================  ==========  ===================

The database holds 14,403 hold buffers, so 76% of them lie on scan hops, and 8,549 of them drive an SI pin
directly. A hop between neighbouring flops has almost no wire delay, so the clock skew between their leaf
buffers and the timer's derates decide its hold slack at FF. The repair put 0.68 buffers on the average
hop within one gate's branch and 2.80 on a hop across branches.
A stitch that puts one delay cell on every hop of neighbouring flops would take most of this work out of
the repair; it changes the global placement stage and has not been tried.

5. Detailed route
=================

The detailed route ran again from the saved global route database, in ``make signoff`` on 14 threads. It
ended with no violation after 13 passes, in 4,674 s for the stage (1 h 2 min 44 s of routing, 11 h 38 min
of processor time, so about 11 threads busy on average; 26.0 GB at its peak):

======  ===========  ======  ===========  ======  ===========
Pass    Violations   Pass    Violations   Pass    Violations
======  ===========  ======  ===========  ======  ===========
0       55,477       5       112          10      7
1       16,874       6       70           11      7
2       16,310       7       51           12      0
3       1,892        8       42
4       292          9       42
======  ===========  ======  ===========  ======  ===========

The counts are the router's own after each pass (DRT-0199). The first two repeat those of the stopped run
of section 3, so the router repeats itself at a fixed thread count. The route holds 1,152,127 um of wire (M2 141,834, M3
224,668, M4 257,487, M5 121,206, M6 258,924, M7 148,008 um) and 1,961,043 vias, with nothing on M1, M8
or M9.

Extraction of the routed database read setup far worse than the global route's estimate, and hold about as
expected:

==================================  ====================  ====================
Figure                              Global route (est.)   Detailed route (ext.)
==================================  ====================  ====================
Setup WNS at SS                     +3.0 ps               -119.9 ps
Setup TNS at SS                     0                     -239.7 ns
Hold WNS at FF                      +15.0 ps              -6.5 ps
Hold TNS at FF                      0                     -0.034 ns
==================================  ====================  ====================

The worst path runs from ``u_release.pop_select[16]`` into ``u_depmatrix.age[873]``. Read on the global
route database with its estimate, the same path through ``_192060_/B`` has +24.1 ps. Of the 144 ps
between the two readings, the wire delay of three long nets makes most: 51.7 to 90.1 ps into
``_124583_/A`` (net ``_000045_``, 26.1 to 35.9 fF of wire), 75.8 to 130.7 ps into ``_192060_/B`` (net
``net36166``, 29.4 to 42.2 fF) and, further on, 45.0 ps into ``place29298/A`` (net ``net29299``, 23.2 to
30.5 fF); the launch clock arrives 29.6 ps later (453.9 against 424.3 ps). Per net, in a comparison of the
global route's estimated SPEF with the routed stage's extracted one (147,193 nets), the 5,456 nets with
more than 10 fF of estimated wire carry 14% more capacitance after extraction (median 19%) at the same
total resistance, the 10,864 nets of 3 to 10 fF 8% more, and the 130,873 nets under 3 fF 21% less. The
stage's margin of 20 ps for the detailed route therefore does not cover long nets on this block; the ECO
stage repairs on the extracted parasitics.

6. Timing ECO on the routed database
====================================

The ECO stage reads the routed stage's extracted SPEF at each corner and repairs on it. Its first run
(the stage as committed at the start of this record's routing, with an incremental route) entered at the
detailed route's figures, with 403 max-slew violations in the timer's count (none of capacitance):

- repair_design, on the wire load model that it falls back to (EST-0027), found 21 slew violations and
  inserted 22 buffers;
- the setup repair, with clock reconvergence pessimism removal off, took -118.3 ps (TNS -279.7 ns, 6,728
  endpoints) to -2.8 ps (TNS -5.9 ps, 4 endpoints) in about 10 minutes, resizing 1,594 cells (1,169 of them
  to a faster threshold voltage, 425 up in drive), cloning 9, swapping pins on 159 and inserting 1 buffer;
  the last endpoints are bank 3's header macro address;
- the hold repair found 42 endpoints at -15.4 ps (TNS -0.189 ns), the threshold voltage swaps having cost
  hold on scan hops, and ended at +0.7 ps with 42 buffers;
- legalization moved cells by 498.2 um in total (15.7 um at most).

The net comparison then named 5,543 nets to route again. The detailed router stopped 8.5 minutes into its
first pass with DRT-1231 on ``u_queues.g_queue[3].t_stamp[16]/SE``, a scan enable pin whose net had not
changed, as the stage's retry expects; the retry removed that net's wires (``net38340``) and routed again.
That route left 113,335, 67,208 and 62,260 violations after its first three passes and 59,765 at 80% of
the fourth, spread over M2 to M7 as shorts and end-of-line keep-out violations, where the full route of
section 5 had 1,892 after its fourth pass. It was stopped. The stage now removes every signal wire after
its repair and routes again from the updated guides.

The stage ran again from the routed database. Its repair repeated the first run's figures exactly, and it
removed the wires of the 5,543 changed nets and of 140,756 more. The full route from the updated guides
converged more slowly than the detailed route stage's, which started from the global route stage's guides:

======  ==================  ====================
Pass    ECO, full route     Detailed route stage
======  ==================  ====================
0       70,506              55,477
1       31,142              16,874
2       30,157              16,310
3       15,926              1,892
======  ==================  ====================

At 15,354 violations halfway through its fifth pass, with each pass taking 15 minutes, the route would not
have ended in time to leave a sign-off run within the working day, and it was stopped. Why the router
clears the ECO's layout so much more slowly than the first one (the same cells but for 65 buffers, 425 cells
sized up and 9 clones, with legalization moving cells by 498 um in total) has not been found; the
violation map of its passes was not written, since the report is written every ten passes. No timing ECO
has therefore ended on a routed layout, and the final stage, the sign-off run and the project's own checks
of sections 7 to 9 ran on the detailed route stage's database without it.

7. Final stage and GDS
======================

The final stage (``flow/comber_rxo/finish.tcl``, unchanged) ran in a scratch build folder on the detailed
route stage's database in place of the ECO's, in 913 s on 8 threads (7.9 GB). A first scratch run of the
stage on the global route database had stopped at the fillers (DPL-0050: the LVT fillers alone leave RVT
gaps unfilled), and the stage now takes the fillers of all three threshold voltages. It placed 488,394
fillers, found the macros fixed, inside the core and on grid, every supply pin connected, no antenna
violation (the kit has no antenna rules) and every net routed, and streamed a GDS of 266.3 MB with the
fakeram and fakeregfile cells left empty, since the kit ships no layout for them. With the stage's own
extraction:

==================================  ====================
Figure                              Final, without ECO
==================================  ====================
Setup WNS at SS                     -119.9 ps
Setup TNS at SS                     -239.7 ns
Hold WNS at FF                      -6.5 ps
Hold TNS at FF                      -0.034 ns
Standard cells (no fillers)         146,617
Cell area                           17,552.3 um2
Macro area                          10,767.7 um2
Utilization of the core             59.6%
==================================  ====================

8. Sign-off of the final layout without the ECO
===============================================

``signoff run`` ran on 8 cores with ``--record`` on a copy of ``signoff/comber_rxo.toml`` that names the
final database and GDS of section 7 (the copy differs in those two file names only). It is the first
sign-off run on a routed layout of the block. The items below come from that run's report.

Function and logic passed as before: bench (16 of 16), coverage (3 of 3), mutants (2 of 2, six named
survivors), gatesim, size, structure (7 of 7), crossings (8 of 8), equiv (6 of 6) and rtl (6 of 6). The
layout checks placement (4 of 4), macros (19 of 19) and grid (7 of 7) passed on the routed layout.

Five checks found nothing wrong in their own items and failed only on a stale row of ``signoff/pending``
("nothing fails under the pending row: remove the row"): parasitics (3 of 4 items), corners (11 of 12),
power (4 of 5), drc (3 of 4) and lvs (7 of 8). So the DRC deck, on 104 of the die's 520 windows as
sign-off samples them, found no marker in the rules it judges (123,029 markers lie in 14 rules that stock
blocks break too and are not judged), including M6.W.2, which run r09's grid broke 692 times before the via
stacks were cut to seven rows; and the layout check traced the GDS's metal and vias to the cells' pins
with the four macros as black boxes (the kit has no LVS deck and no device was extracted). Those five rows
are removed.

The misses:

- slack (29 of 36 items): setup in functional mode at SS -119.9 ps, ``u_release.pop_select[16]`` to
  ``u_depmatrix.age[873]``, 6,061 of 28,542 endpoints by 238.5 ns in all (the path of section 5). Hold in
  functional mode misses at SS (-15.4 ps, 37 endpoints, on the scan hop into ``u_depmatrix.dep[114]/SI``),
  TT (-6.7 ps, 12) and FF (-10.1 ps, 11, from ``scan_in[0]`` into ``u_queues.g_queue[10].count[5]/SI``).
  Hold in shift mode misses by -314.5 ps at SS (459 endpoints, 63.1 ns in all), -241.4 ps at TT and
  -204.5 ps at FF, the worst from the APB domain's ``u_apb_bridge.req`` into the core synchronizer
  ``u_apb_bridge.u_req_sync.stage[0]/D``: in shift mode both clocks run at 10 ns, and the crossing's data
  pin is held for hold against a core clock that arrives about 400 ps after the APB clock. The shift
  constraints give the crossings no hold exception, unlike the functional ones.
- electrical (3 of 13 items): 403 pins over the 320 ps slew limit at SS (224 at TT, 221 at FF), up to
  3.445 ns, all behind one net: ``_142573_``, the NAND of ``test_mode`` and ``core_rst_n`` that makes the
  scan-safe core reset, drives about 100 loads with 220.1 fF against a 46.1 fF limit (shift mode). Case
  analysis holds ``test_mode`` in the flow's constraints, so no repair built a buffer tree for it, as was
  done for ``scan_en`` before the clock tree. And 18 input ports meet logic with no buffer between
  (``apb_penable``, ``apb_psel``, ``apb_rst_n``, ``core_rst_n``, ``ing_valid`` and 13 more).
- ir (1 of 2 items): the static drop on VDD is 3.03% (21.2 mV), against 3%, at bank 2's link register file
  (131.7, 88.4 um), with the 32 VDD and 34 VSS bump points of ``signoff/comber_rxo.bumps.toml``.
- clocks, sdc, constrained and exceptions (0 of 1 item each): the timing audit in functional mode at SS,
  one OpenROAD session on one thread, had not ended after the default time-out of 60 minutes (its table
  had about 30,000 rows by then), so these four checks could not run. The configuration now multiplies
  every time-out by four (``patience = 4``). The own clock tree check of section 9 gives the tree's skew
  and insertion in their place, but no clock slew or port skew figure of sign-off exists for this layout.

The routing check, which checks the layout again in strips with the detailed router's rules, took 7,156 s
and passed its six items: no open among 148,018 signal nets, no short, no rule violation, nothing outside
the die or above M7 (1,152,130 um of wire, 1,961,043 vias), and failed only on its stale pending row, now
removed. An own ``drt::check_drc`` of the final database over one of its strips (x below 51.282 um, a fifth
of the die) listed 281 markers (172 end-of-line keep-out, 36 end-of-line spacing, 35 corner spacing, 34
metal spacing, 4 minimum width), as did the check's first pass over that strip; sign-off's result counts
none of them after its own further passes, and the router counted none at the end of its last pass. Which
of these readings the markers deserve has not been found.

The goals check passed (2 of 2). The verdict is SIGNOFF FAIL: 15 checks passed; routing, power, drc, lvs,
corners and parasitics failed only on their stale pending rows; ir, slack, clocks, electrical, sdc,
constrained and exceptions are open under their pending rows. The run wrote its 27 figures to
``runs/signoff.csv`` (generated by ``signoff``), among them setup slack -0.119888 ns, hold slack
-0.314484 ns, 92.16 mW of power at its workload and 1,152,130 um of wire. The run took about 2 h 6 min on
8 cores, most of it in the two audits that timed out and in the routing check.

9. The project's own checks on the final layout
===============================================

The own checks (``doc/checks.rst``) ran on the final database of section 7 by their make targets, with
``CHECK_ODB`` naming it and the parasitics of the sign-off run of section 8; they ran beside that run.

=======================  ====================  ==============  ======  =============================================
Check                    Result                Limit           Status  Detail
=======================  ====================  ==============  ======  =============================================
scan                     16 of 16 chains       all             pass    every chain shifted through (842 to 843 flops)
SLVT share               7.17%                 at most 32%     pass    10,506 of 146,617 cells
hold buffers             5.34%                 under 10%       pass    12,857 buffers, 937.3 of 17,552.3 um2
correlation              14.05% / 34.58%       5% / 15%        miss    median / worst of 1,000 endpoints
idle power               13.91%                at most 15%     pass    5.345 against 38.421 mW at TT, extracted
clock tree, SS           110.6 / 519.6 ps      recorded        pass    core_clk skew / insertion, 13,418 sinks
clock tree, FF           79.9 / 319.3 ps       recorded        pass    core_clk skew / insertion
=======================  ====================  ==============  ======  =============================================

The correlation check compares the placement estimate with the sign-off SS parasitics: the data path
delays differ from -34.58% to +6.36%, the extracted delay being the longer nearly everywhere, and for 993
of the 1,000 endpoints the estimate's worst path takes other pins. The worst endpoint is
``u_depmatrix.age[274]/D``. The placement estimate was the flow's reading when the clock tree stage closed
setup at -0.2 ps, so the 5% target is far from met on this block. At SS ``apb_clk`` reaches its 83 sinks in
61.2 to 64.6 ps and ``core_clk`` its 13,418 sinks in 409.1 to 519.6 ps; the constraints set no clock path
slew limit.

The stage slack check ran after the sign-off run had written its report, with the stage list ending at the
detailed route, since the ECO stage wrote no final report. It misses on three steps:

::

    from         to           check   from (ps)    to (ps)  lost (ps)     margin
    3_place      4_cts        hold         -8.2      -32.5       24.3       20.0
    5_1_grt      5_2_route    setup         3.0     -119.9      122.9       20.0
    5_1_grt      5_2_route    hold         15.0       -6.5       21.5       15.0
    5_2_route    signoff      setup      -119.9     -119.9       -0.0       20.0
    5_2_route    signoff      hold         -6.5      -10.1        3.6       10.0

The route stage's extraction and sign-off's agree on setup to 0.1 ps.
