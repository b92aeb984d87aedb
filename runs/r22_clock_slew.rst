=====================================================================
Runs r22 and r23: clock-path slew repair in the ECO
=====================================================================

Run r22 is the RTL of commit cecd987 built again from synthesis, with the flow of commit af9d592 up to the
detailed route (the stages' inputs are those of runs r20 and r21) and the ECO and final stages of commit
fc6b966. The ECO now repairs clock pins over 65 ps (section 2). The detailed route and the ECO ran on 14
threads, the other stages on 8, with nothing else on the machine but read-only probe sessions of up to 8
threads beside the global and detailed route.

1. Clock-path slew at ``wire46859/A``
=====================================

The constraints hold clock-path slew to 75 ps in both modes at every corner. On run r21's final layout an
electrical check outside the project read ``wire46859/A`` at 75.5 ps at SS in both modes, one pin over
the limit, while the own clock check read it at 66.7 ps on sign-off's parasitics and passed (worst pin
``clkbuf_4_14__f_core_clk_regs/A`` at 73.5 ps). Sign-off's electrical check holds clock pins to Liberty's
limits and did not show it.

``wire46859`` is a ``BUFx12f`` that the tree builder put on a long leaf net of the ``clk_buffer`` tree.
On run r22's routed database, with the detailed route stage's extraction, its input lay 68.0 um of
Manhattan distance from its driver ``clkbuf_5_18__f_clk_buffer`` (a ``BUFx12``, the largest tree size), on
a net with five loads, and read as in the next table in a probe session at SS (functional constraints).

==================================  ==========================  =========  ===========  =========
Pin                                 Driver, distance            Default    Arnoldi      Prima
==================================  ==========================  =========  ===========  =========
``wire46859/A``                     ``clkbuf_5_18__f``, 68.0    74.7       71.5         74.7
``clkbuf_4_15__f_core_clk_regs/A``  ``clkbuf_3_7_0``, 85.6      72.1       74.4         72.1
``clkbuf_4_14__f_core_clk_regs/A``  ``clkbuf_3_7_0``, 56.2      72.1       74.4         72.1
``clkbuf_0_clk_buffer/A``           root gate 2, 78.6           67.2       72.7         67.2
``macro_clkbuf_11/A``               ``macro_clkbuf_10``, 120.3  62.0       60.5         62.0
==================================  ==========================  =========  ===========  =========

Slews are in ps and distances in um. The default delay calculator is OpenSTA's ``dmp_ceff_elmore``; the
``dmp_ceff_two_pole`` calculator read every one of these pins 16 to 42 ps lower and is left out. On run r22's
detailed route the flow's own extraction read ``wire46859/A`` 8 ps higher than the own check did on
sign-off's parasitics of run r21's final layout, and within 1 ps of the outside reading on that layout; the
two layouts differ from the global route on, so this compares readings of two routes of the same net. The ECO of run r21 swapped a clock driver only for a pin
over 75 ps on its extraction, so this pin, at 74.7 ps with the largest driver already in place, was left
as it was. Every pin of the table has the largest tree buffer or a root gate as its driver, so only a
shorter wire can lower its slew.

2. ECO change
=============

From commit fc6b966 the ECO repairs every clock input pin over 65 ps, the slew that the tree is built for,
on its extraction (``repair_clock_slew``, ``flow/lib/eco.tcl``). A pin more than 40 um from its driver gets
a ``BUFx12_ASAP7_75t_SL`` halfway between the two, which then drives that pin alone, and a nearer pin's
driver is swapped for the next tree size. The new buffers are legalized and routed with the ECO's other
new cells, and their nets keep the clock signal type through the change list, so that the global router
puts them on the clock layers. The ECO reports the clock pins over 65 and 75 ps at its entry and after its
route.

3. Stages
=========

=======================  =========  =========  ==========  ==========  ===========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells
=======================  =========  =========  ==========  ==========  ===========
synthesis                343        -          -           -           -
floorplan                117        -          -           -           -
global placement         870        -          -           -           -
placement                882        -60.5      -73.4       -12.1       135,238
clock tree               1,700      -11.3      -0.56       +18.6       144,986
global route, entry      -          -11.0      -0.03       -10.0       144,986
global route             2,223      +25.7      0           +15.1       145,230
detailed route           3,095      -20.9      -1.18       +1.4        145,230
ECO repair, own reading  -          +10.3      0           +8.3        -
ECO, routed again        3,729      -20.0      -0.13       +9.0        145,238
final                    490 -20.0      -0.13       +9.0        145,238
=======================  =========  =========  ==========  ==========  ===========

Placement and the clock tree repeated run r20's figures. From the global route on the figures differ from
run r20's (+21.0 ps at global route, -30.0 ps after the detailed route) on the same inputs; the cause was
not read. The detailed route ended clean after 9 passes.

The ECO found 4 clock pins over 65 ps and none over 75 ps at its entry, the four first pins of the table of
section 1, and put a buffer halfway on each (``eco_clkbuf_0`` to ``eco_clkbuf_3``). The repair then added
one slew buffer, took 964 cells to a faster threshold (-17.1 ps on its own reading), reached +10.3 ps with
10 upsized cells, 5 more swaps, 14 pin swaps and 2 clones, and added one hold buffer. The changes touched
52 nets. The detailed route of all 146,648 nets ended clean after 14 passes in 2,670 s. The route lost
30.3 ps of setup against the repair's reading, against 45.2 ps on run r21.

After the route no clock pin read over 65 ps on the ECO's extraction. The worst was
``macro_clkbuf_11/A`` at 61.4 ps, then ``clkbuf_leaf_200_core_clk_regs/A`` at 60.3 ps.

4. Sign-off
===========

``make signoff`` ran on the final layout of run r22 on 8 threads, from a checkout of commit fc6b966 (so the
lock group was not applicable). The views took 677 s and the sign-off run 3,506 s. It ended SIGNOFF FAIL:
25 groups passed, clocks failed, slack was open on the pending row of run r21, and lock, frozen, antenna,
rebuilt, levels, faults and record were not applicable.

==============  ==================================================================================
Group           Result
==============  ==================================================================================
slack           setup in functional mode at SS -18.4 ps on 18 of 28,658 endpoints (TNS 0.078 ns),
                ``u_release.pop_select[7]/QN`` to ``u_depmatrix.dep[182]/D``; hold +9.0 ps
electrical      pass, 13 of 13
clocks          fail: port skew in functional mode at SS 60.4 ps against 58.8 ps,
                ``u_release.r1_entry[4]/CLK`` at 397.7 ps against a mean of 337.3 ps, 1 of 663 port
                registers over; the other 15 items pass
power           pass, 92.6 mW
==============  ==================================================================================

The own checks gave the following (the own check report is in ``reports/checks`` of the build).

==================  ==============================================================================
Own check           Result
==================  ==============================================================================
clock_slew_ss       pass, worst 61.2 ps at ``macro_clkbuf_11/A``, 0 of 17,033 clock pins over 75 ps,
                    both modes; ``wire46859/A`` no longer the worst pin
clock_slew_tt/ff    pass, 56.4 and 54.5 ps, both at ``macro_clkbuf_11/A``
clock_skew_ss       pass, 57.5 ps from the 1st to the 99th percentile (335.4 to 392.9 ps) against 60 ps;
                    first and last register 331.7 and 423.1 ps
clock_skew_ff       pass, 39.3 ps against 45 ps
correlation         miss, 17.40% at the median and 22.22% at worst against 5% and 15%
stage_wns           miss, global route to detailed route 46.6 ps of setup against 20 ps
hold_buffers, slvt  pass, 3.20% and 11.34%
scan, idle_power    pass, 16 of 16 chains, idle at 13.74% of the workload power
views               pass, 21 of 21
==================  ==============================================================================

The port skew failure comes from the ECO's change of section 2. ``u_release.r1_entry[4]`` is the first flop
of scan chain 6, so ``scan_in[6]`` makes it a port register. Its leaf ``clkbuf_leaf_338_clk_buffer`` sits at
x = 75 um and hangs from ``wire46859`` (x = 135 um), which hangs from ``clkbuf_5_18__f_clk_buffer``
(x = 196 um), whose four other leaves lie within 20 um of it (cell origins). The ECO put ``eco_clkbuf_0`` in series on
that path, and ``eco_clkbuf_3`` between the root gate ``u_clock_ctrl.g_gate[2].u_gate`` and
``clkbuf_0_clk_buffer``, at the head of the same ``clk_buffer`` tree. In a probe session on the final
database with sign-off's SS parasitics each of the two buffers took 24.9 to 27.9 ps of cell delay and
about 4 ps of wire on each side, and the register's late clock arrival at SS was 422.5 ps, where run r21's
latest port register read 392.8 ps in the own check. The assumption of commit fc6b966, that the new buffer's delay is about
what the wire loses, did not hold for these wires. Run r23 (section 5) changes the repair so that a split
does not add a buffer to the pin's path.

5. Run r23: the new buffer fed from the net above
=================================================

Run r23 takes run r22's databases up to the detailed route (the inputs of those stages did not change) and
runs the ECO and final stages of commit ca9792b. The ECO and its route ran on 14 threads, the final stage
and the sign-off on 8, with nothing else on the machine.

From commit ca9792b a clock pin more than 40 um from a buffer gets its new buffer with the input on the
net above that buffer, halfway between that net's driver and the pin. The new buffer takes the old
driver's place on the pin's path, so the number of buffers from the root to every register stays as it
was. A pin more than 40 um from a clock gate gets a buffer in series only when it is over the 75 ps
limit, since that buffer would delay the gate's whole branch; below the limit it is reported and kept.

The ECO's entry was run r22's: 4 clock pins over 65 ps, none over 75 ps. The repair report reads:

=====================================  =======  ================================================================
Pin                                    Slew     Repair
=====================================  =======  ================================================================
``wire46859/A``                        74.7 ps  ``eco_clkbuf_0`` fed from ``clknet_3_4_0_clk_buffer``
                                                (``clkbuf_3_4_0_clk_buffer``), halfway along 81.5 um
``clkbuf_4_15__f_core_clk_regs/A``     72.1 ps  ``eco_clkbuf_1`` fed from ``clknet_2_3_0_core_clk_regs``, halfway
                                                along 67.2 um
``clkbuf_4_14__f_core_clk_regs/A``     72.1 ps  ``eco_clkbuf_2`` fed from ``clknet_2_3_0_core_clk_regs``, halfway
                                                along 71.2 um
``clkbuf_0_clk_buffer/A``              67.2 ps  kept: 78.6 um from the root gate ``u_clock_ctrl.g_gate[2].u_gate``
                                                (``ICGx4``), under the 75 ps limit
=====================================  =======  ================================================================

The repair then added one slew buffer, took 1,021 cells to a faster threshold (-17.1 ps on its own reading),
reached +10.3 ps with 2 clones, 15 pin swaps, 7 resized cells and 4 more swaps, and added one hold buffer
(+6.4 ps). Its changes touched 54 nets, and 7 cells were new. The detailed route of all 146,647 nets ended
clean after 18 passes in 2,874 s, and the ECO stage took 4,287 s. The route lost 30.4 ps of setup against
the repair's reading.

=======================  =========  =========  ==========  ==========  ===========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells
=======================  =========  =========  ==========  ==========  ===========
ECO repair, own reading  -          +10.3      0           +6.4        -
ECO, routed again        4,287      -20.1      -0.15       +3.8        145,237
final                    500        -20.1      -0.15       +3.8        145,237
=======================  =========  =========  ==========  ==========  ===========

After the route one clock pin read over 65 ps on the ECO's extraction and none over 75 ps:
``clkbuf_0_clk_buffer/A`` at 70.9 ps, the pin that the repair kept, against 67.2 ps at the entry; its
net did not change, and why the full route gave it 3.7 ps more was not read. The next was ``macro_clkbuf_11/A`` at 61.1 ps. The final layout has
17,658.0 um2 of standard cells, 59.8% of the core.

6. Sign-off of run r23
======================

``make signoff`` ran on the final layout of run r23 on 8 threads, from a checkout of commit ca9792b beside
the repository (so the lock group was not applicable). The views took 797 s and the sign-off run 4,192 s
to its last group. It ended SIGNOFF OPEN: 26 groups passed, slack was open on its pending row, and lock,
frozen, antenna, rebuilt, levels, faults and record were not applicable. ``runs/r23_excerpts/`` holds the
worst path of each mode and corner, the IR drop maps and the clock tree records (generated by
``runs/excerpts.py``), and ``runs/signoff.csv`` the run's figures (generated by signoff).

==============  ==================================================================================
Group           Result
==============  ==================================================================================
slack           open: setup in functional mode at SS -18.9 ps on 18 of 28,658 endpoints (TNS
                0.093 ns), ``u_store.g_bank[3].u_bank.u_meta.u_macro/rd_out[46]`` to
                ``u_depmatrix.dep[182]/D``; hold met in both modes at every corner, worst +3.8 ps at
                FF (``u_admit.i2_prefix[1]`` to a macro write-data pin)
clocks          pass, 16 of 16: port skew of ``core_clk`` 41.1, 35.5 and 32.3 ps at SS, TT and FF
                against 58.8 ps (``u_ingress.skid_tlp[12]/CLK`` at 378.0 ps against a mean of 336.9
                ps at SS); register clock pin slew at TT 51.6 ps at ``u_ingress.i1_meta[52]/CLK``
electrical      pass, 13 of 13; worst slew at SS 307.6 ps against 320 ps
ir, power       pass; VDD 1.91%, VSS 1.60%; 92.55 mW at TT on the workload
equiv, gatesim  pass; 13,542 of 13,542 registers and 224 outputs; 24 of 24
==============  ==================================================================================

The own checks gave the following.

==================  ==============================================================================
Own check           Result
==================  ==============================================================================
clock_slew_ss       pass, worst 70.8 ps at ``clkbuf_0_clk_buffer/A``, 0 of 17,031 clock pins over
                    75 ps, both modes
clock_slew_tt/ff    pass, 56.4 ps at ``clkbuf_0_clk_buffer/A`` and 54.3 ps at ``macro_clkbuf_11/A``
clock_skew_ss       pass, 55.9 ps from the 1st to the 99th percentile (328.1 to 383.9 ps) against 60 ps;
                    first and last register 324.6 and 402.5 ps
clock_skew_ff       pass, 39.7 ps against 45 ps (212.6 to 252.3 ps)
clock_tree_ss       ``core_clk`` insertion 320.6 to 402.5 ps, 81.8 ps over the whole tree
correlation         miss, 18.20% at the median and 24.20% at worst against 5% and 15%
stage_wns           miss, global route to detailed route 46.6 ps of setup against 20 ps
hold_buffers, slvt  pass, 3.20% and 11.37%
scan, idle_power    pass, 16 of 16 chains; idle 5.353 mW against 38.950 mW on the workload, 13.74%
views               pass, 21 of 21, worst 2.9 ps
==================  ==============================================================================

Against run r22 the last register of the tree came 20.6 ps earlier at SS (402.5 against 423.1 ps), and the
port register that failed there, ``u_release.r1_entry[4]``, is no longer the worst. The pin that the repair
kept, ``clkbuf_0_clk_buffer/A``, is now the worst clock pin at SS on sign-off's parasitics, 4.2 ps under the
limit. The check outside the project that read ``wire46859/A`` over the limit on run r21 (section 1) was not
run on this layout. On run r21 it read ``wire46859/A`` 8.8 ps above the own check (75.5 against 66.7 ps),
so a reading of ``clkbuf_0_clk_buffer/A`` over 75 ps by it cannot be ruled out from here. On this layout
the own check and the ECO's extraction agree on that pin (70.8 and 70.9 ps).

Run r23's setup miss is 0.5 ps worse than run r22's and its hold 5.2 ps smaller, on 18 endpoints in both.
