==================
Comber-RXO runs
==================

Every run that decided something is listed in the next table. Synthesis runs are timed in OpenSTA at the
SS corner with ideal clocks and no wires, with the uncertainty and derates of the functional constraints.
A dash marks a figure that the stage reached does not give.

=====  ===========  ======================  ===========  =========  ==========  ======  ========  ======  =========  =========================
Run    RTL commit   Stage reached           Slots        WNS (ps)   TNS (ns)    Hold    Overflow  DRC     Cells      Area (um2, cells)
=====  ===========  ======================  ===========  =========  ==========  ======  ========  ======  =========  =========================
r01    before       synthesis               16           -1,519     -2,061.3    -       -         -       128,617    14,568.5
r02    7836eaa      synthesis               12, 16, 18   -          -           -       -         -       see r02    see r02
r03    0bf107c+     synthesis               12           -167       -24.2       -       -         -       120,286    13,879.0
r04    671e3b8      synthesis               12           +54        0           -       -         -       125,616    14,368.2
r04    671e3b8      global placement        12           -1,711     -7,634.4    -       -         -       125,616    17,948.2
r04    671e3b8      repair_design           12           -1,105     -5,582.9    -       -         -       -          -
r05    671e3b8      placement (see record)  12           +8.7       0           -12.5   -         -       130,510    16,086
r06    671e3b8      placement               12           +3.1       0           -11.2   -         -       131,856    16,253.5
r07    671e3b8      clock tree              12           -100.1     -187.1      -67.4   -         -       146,301    17,503.2
r08    671e3b8      global route trials     12           -          -           -       0-4,469   -       146,301    17,503.2
r09    671e3b8      clock tree              12           -86.7      -133.1      -46.9   -         -       148,248    17,648.4
r09    671e3b8      global route            12           -374.1     -1,111.9    -129.8  18        -       148,248    17,648.4
r09    671e3b8      detailed route, pass 1  12           -          -           -       -         88,663  148,248    17,648.4
r10    671e3b8      placement               12           -2.2       -0.003      -10.4   -         -       131,729    16,242.8
r10    671e3b8      lanes trial, placement  12           -24.4      -           -       -         -       -          -
r10    671e3b8      tree built, feed a      12           -104.8     -266.2      -106.5  -         -       -          -
r10    671e3b8      tree built, feed b      12           -88.9      -179.7      -88.7   -         -       -          -
r10    671e3b8      clock tree              12           -13.8      -1.1        -35.7   -         -       147,390    17,598.7
r10    671e3b8      global route, entry     12           -82.1      -62.9       -30.3   0         -       147,390    17,598.7
r10    671e3b8      global route            12           -56.9      -13.2       +12.7   0         -       148,762    17,745.6
r10    671e3b8      detailed route, 10th    12           -          -           -       -         4,994   148,762    17,745.6
r10    671e3b8      global placement        12           -318.6     -631.1      -       2,208     -       -          17,951.0
r11    671e3b8      global placement, row   12           -385.6     -1,390.8    -       1         -       -          17,747.2
r11    671e3b8      gl. placement, row low  12           -382.5     -1,484.6    -       2         -       -          -
r12    671e3b8      placement, row          12           -6.8       -0.007      -8.2    -         -       131,330    16,200.3
r12    671e3b8      clock tree, row         12           -0.2       -0.0002     -32.5   -         -       146,139    17,491.4
r12    671e3b8      global route, entry     12           -232.9     -687.6      -138.4  0         -       146,139    17,491.4
r12    671e3b8      gl. route after setup   12           -95.9      -240.0      -67.9   -         -       -          -
r12    671e3b8      res.-aware route trial  12           -37.7      -5.4        -17.7   -         -       146,139    17,491.4
r12    671e3b8      global route, res.-aw.  12           +3.0       0           +15.0   0         -       146,617    17,552.3
r12    671e3b8      detailed route          12           -119.9     -239.7      -6.5    -         0       146,617    17,552.3
r12    671e3b8      ECO repair, stopped     12           -2.8       -0.006      +0.7    -         15,926  -          -
r12    671e3b8      final, without ECO      12           -119.9     -239.7      -6.5    -         0       146,617    17,552.3
r13    671e3b8      ECO, threshold swaps    12           -84.1      -103.3      -6.5    -         0       146,617    17,552.3
r13    671e3b8      final                   12           -84.1      -103.3      -6.5    -         0       146,617    17,552.3
r14    671e3b8      placement, fitted RC    12           -75.1      -155.5      -6.3    -         -       136,463    16,713.1
r14    671e3b8      tree built              12           -200.1     -651.1      -77.0   -         -       -          -
r14    671e3b8      clock tree              12           -217.7     -152.3      +12.6   -         -       153,473    18,196.8
r15    671e3b8      placement, own grid     12           -40.5      -65.8       -6.1    -         -       136,447    16,742.2
r15    671e3b8      tree built, taps moved  12           -171.0     -724.4      -50.1   -         -       -          -
r15    671e3b8      clock tree              12           -58.2      -99.9       +18.6   -         -       146,464    17,748.3
r15    671e3b8      global route, entry     12           -53.0      -8.7        -12.1   0         -       146,464    17,748.3
r15    671e3b8      global route            12           +2.5       0           +14.8   0         -       146,687    17,792.1
r15    671e3b8      detailed route          12           -61.8      -22.1       +2.9    -         0       146,687    17,792.1
r15    671e3b8      ECO, threshold swaps    12           -27.4      -1.1        +2.9    -         0       146,687    17,792.1
r15    671e3b8      final                   12           -27.4      -1.1        +2.9    -         0       146,687    17,792.1
r16    trial        placement               12           -52.2      -65.9       -9.7    -         -       -          -
r17    41a4672      placement               12           -30.5      -22.0       -9.8    -         -       135,383    16,647.8
r17    41a4672      clock tree              12           -29.5      -15.2       +19.1   -         -       144,983    17,576.8
r17    41a4672      global route, entry     12           -16.9      -0.22       -5.4    0         -       144,983    17,576.8
r17    41a4672      global route            12           -33.7      -0.25       +15.4   0         -       145,127    17,600.3
r17    41a4672      detailed route          12           -57.6      -4.86       -4.5    -         0       145,127    17,600.3
r17    41a4672      ECO, cells and swaps    12           -12.3      -0.10       -4.5    -         0       145,138    17,602.4
r17    41a4672      final                   12           -12.3      -0.10       -4.5    -         0       145,138    17,602.4
r18    41a4672      placement               12           -30.5      -22.0       -9.8    -         -       135,383    16,647.8
r18    41a4672      clock tree              12           -29.5      -15.2       +19.1   -         -       144,981    17,576.3
r18    41a4672      global route, entry     12           -11.4      -0.11       -4.5    0         -       144,981    17,576.3
r18    41a4672      global route            12           -54.3      -0.92       +14.5   0         -       145,166    17,604.4
r19    cecd987      placement               12           -60.5      -73.4       -12.1   -         -       135,238    16,638.7
r19    cecd987      clock tree              12           -11.3      -0.56       +18.6   -         -       144,986    17,613.6
r19    cecd987      global route, entry     12           -14.7      -0.35       -9.7    0         -       144,986    17,613.6
r19    cecd987      global route            12           +18.5      0           +14.8   0         -       145,099    -
r19    cecd987      detailed route          12           -30.2      -1.09       +2.6    -         0       145,099    -
r19    cecd987      ECO route of changes    12           -          -           -       -         573     -          -
r20    cecd987      placement               12           -60.5      -73.4       -12.1   -         -       135,238    16,638.7
r20    cecd987      clock tree              12           -11.3      -0.56       +18.6   -         -       144,986    17,613.6
r20    cecd987      global route, entry     12           -14.7      -0.35       -9.7    0         -       144,986    17,613.6
r20    cecd987      global route            12           +21.0      0           +14.9   0         -       145,224    17,661.6
r20    cecd987      detailed route          12           -30.0      -1.55       +6.7    -         0       145,224    17,661.6
r20    cecd987      ECO, threshold swaps    12           -11.9      -0.035      +6.7    -         0       145,224    17,661.6
r20    cecd987      final                   12           -11.9      -0.035      +6.7    -         0       145,224    17,661.6
r21    cecd987      ECO, routed again       12           -35.0      -0.46       +8.0    -         0       145,226    17,661.8
r21    cecd987      final                   12           -35.0      -0.46       +8.0    -         0       145,226    17,661.8
r22    cecd987      placement               12           -60.5      -73.4       -12.1   -         -       135,238    16,638.7
r22    cecd987      clock tree              12           -11.3      -0.56       +18.6   -         -       144,986    17,613.6
r22    cecd987      global route, entry     12           -11.0      -0.03       -10.0   0         -       144,986    17,613.6
r22    cecd987      global route            12           +25.7      0           +15.1   0         -       145,230    17,656.6
r22    cecd987      detailed route          12           -20.9      -1.18       +1.4    -         0       145,230    17,656.6
r22    cecd987      ECO, clock pins split   12           -20.0      -0.13       +9.0    -         0       145,238    17,658.2
r22    cecd987      final                   12           -20.0      -0.13       +9.0    -         0       145,238    17,658.2
r23    cecd987      ECO, fed from above     12           -20.1      -0.15       +3.8    -         0       145,237    17,658.0
r23    cecd987      final                   12           -20.1      -0.15       +3.8    -         0       145,237    17,658.0
=====  ===========  ======================  ===========  =========  ==========  ======  ========  ======  =========  =========================

The records are r01_first_synthesis.rst, r02_slot_count.rst, r03_rtl_timing.rst (r03 and r04 at
synthesis), r04_trial_placement.rst, r05_timing_driven_placement.rst, r06_committed_placement.rst,
r07_first_clock_tree.rst, r08_global_route_trials.rst, r09_first_route.rst, r10_macro_clock_feed.rst,
r11_link_row.rst, r12_row_chain.rst, r13_threshold_eco.rst, r14_wire_model.rst, r15_clock_tree.rst, r16_rtl_timing_trial.rst, r17_output_buffers_eco_route.rst (run r18 in its section 7) and
r19_rtl_mend.rst (runs r19 and r20), r21_eco_full_route.rst and r22_clock_slew.rst (run r23 in its section 5). Runs r21 and r23 reuse the
databases of runs r20 and r22 up to the detailed route and list only their own stages. Run r19's ECO row counts the violations that its route of new and
resized cells kept, a database that the stage no longer keeps (record r19, section 4).
Placement and clock tree figures use placement parasitics at SS (hold at FF), and global route figures the
global routes' parasitics. The DRC column counts the detailed router's violations, and the global placement
area includes the placer's routability inflation. Run r01 was made on the RTL before its first commit, and
r03 on the working tree just after commit 0bf107c. The r10 trials are described in its record (feed a is
one buffer beside the nearest leaf, feed b the feed one level up). The global route entry rows are
read before that stage's own repair. From run r12's detailed route on, figures come from extracted
parasitics. Its ECO row gives the ECO's repair on those parasitics (setup with clock reconvergence
pessimism removal off, as its repair reads it, hold after its hold repair) and the violations after the
fourth pass of its full route, which was stopped; the repair added 65 buffers and 9 clones
(record r12, section 6). Run r13's rows read the extracted database after the threshold ECO, which
left every wire of run r12's detailed route in place (record r13, section 2). Run r16 is an uncommitted RTL trial on commit 5cb1a8f's RTL (record r16). Run r12's row after setup repair is read with clock reconvergence
pessimism removal off, and its resistance-aware trial is a scratch global route of its clock tree database
(record r12, section 3). The global placement rows of r10 and r11 are timed before placement's
repair, and their overflow comes from a global route of the global placement with the platform's reserve of
0.25 on every layer (record r11).

Stage times
===========

The time of each stage is given in the next table, in seconds, as its log records it (``logs/<stage>.time``).
Every stage ran on 8 threads, except the detailed route and the ECO on 14. A dash marks a stage that the
run did not make. For runs r22 and r23 the views are the sum of the five view steps, the sign-off run's
time is that of its last group, and the own checks ran beside it and were not timed.

=================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Stage              r12        r13        r14        r15        r17        r20        r21        r22        r23
=================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Synthesis          -          -          507        261        347        320        -          343        -
Floorplan          -          -          196        95         125        109        -          117        -
Global placement   -          -          1,256      770        1,033      804        -          870        -
Placement          2,356      -          2,154      1,559      1,433      823        -          882        -
Clock tree         13,280     -          4,767      2,923      1,964      2,341      -          1,700      -
Global route       3,785      -          -          2,875      3,511      2,590      -          2,223      -
Detailed route     4,674      -          -          4,253      4,270      3,628      -          3,095      -
ECO                -          2,034      -          2,958      1,962      2,339      4,866      3,729      4,287
Final              -          997        -          575        427        525        608        490        500
Views              -          846        -          876        641        815        792        677        797
Sign-off run       -          7,980      -          5,521      3,560      5,163      3,902      3,506      4,192
Own checks         -          5,520      -          -          -          -          -          -          -
=================  =========  =========  =========  =========  =========  =========  =========  =========  =========

Run r12's synthesis, floorplan and global placement were made earlier on the same netlist and their times
were not kept with it. Run r13's sign-off run and own checks ran outside make, beside each other, and their
times are the wall-clock spans of record r13, sections 5 and 6. Run r15's times are those of its rebuild from
synthesis (record r15, section 5), which shared the machine with one 4-thread trial at most; its first build
took 1,705 s, 4,041 s and 6,662 s for global placement, placement and the clock tree beside trials of up to
about 12 more threads. Run r15's views were written in its first ``make signoff`` and its sign-off run time is that of the
second, after the first was stopped (record r15, section 8); its own checks ran beside it and were not timed. Run r17's views are the sum of its five view steps, which ran beside its
sign-off run in ``make signoff``; the sign-off run's time is the span of its log, and its own checks ran beside it
and were not timed (record r17, section 6). Run r20's columns are counted the same way: its ECO time includes
three route attempts of its new and resized cells, 1,432 s in all, and a second apply session for the
threshold swaps (record r19, section 5). Run r19 stopped in its ECO stage and is not listed. Runs r21 and r23 reused the databases of runs r20 and r22 up to the
detailed route, so only their ECO, final, views and sign-off are their own.
