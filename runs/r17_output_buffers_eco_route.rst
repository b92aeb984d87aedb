=================================================================
Run r17: current RTL, output buffers at the pins, ECO route retry
=================================================================

Run r17 is the first layout of the RTL with the east-port rule (commit 41a4672). It was built from
synthesis with the flow of commit 20bbe7e through global route, and from the detailed route on with
commit 5895c01, whose changes touch only the ECO. The probes of sections 2 to 4 ran on copies of run
r15's saved databases, outside make, with the committed scripts' commands.

1. Stage results
================

Stage times are wall times on 8 threads (14 for the detailed route and the ECO). Synthesis and global
placement ran beside the probes of section 3 and took longer than in run r15 for that reason.

=======================  =========  =========  ==========  ==========  ===========
Stage                    Time (s)   WNS (ps)   TNS (ns)    Hold (ps)   Cells
=======================  =========  =========  ==========  ==========  ===========
synthesis                347        -          -           -           -
floorplan                125        -          -           -           -
global placement         1,033      -          -           -           -
placement                1,433      -30.5      -22.0       -9.8        135,383
clock tree               1,964      -29.5      -15.2       +19.1       144,983
global route, entry      -          -16.9      -0.22       -5.4        144,983
global route             3,511      -33.7      -0.25       +15.4       145,127
detailed route           4,270      -57.6      -4.86       -4.5        145,127
ECO                      1,962      -12.3      -0.10       -4.5        145,138
final                    427        -12.3      -0.10       -4.5        145,138
=======================  =========  =========  ==========  ==========  ===========

Setup is read at SS and hold at FF, on placement parasitics up to the clock tree, on the global
routes' parasitics at global route, and with the kit's extraction from the detailed route on. Against run r15 the placement gained 10.0 ps and the clock tree
28.7 ps of setup. The clock tree stage took 1,964 s against 2,923 s, of which hold repair 187 s against
1,219 s.

2. Output buffers and the timing models
=======================================

The view check of run r15 found the models' clock-to-output of ``rel_hdr[0]``, ``rel_class[0]`` and
``rel_class[1]`` 6.2 to 10.5 ps earlier than the block's own timing. ``rel_hdr[0]`` is driven by
``place23617``, a BUFx2 that placement repair put 38 um from the pin, behind 1.69 kOhm of port wire.
``write_timing_model`` times the port with its load on the driver pin, so the delay of the 20 fF load
through that wire (about 34 ps of Elmore delay, 7.4 to 11.3 ps of cell and wire delay) is missing from
the model. The table compares the model with the block timed twice without derates, once with the load
at the port and once with the load moved onto the driver's node.

=================  ===============  ===============  =================  ====================
Corner, edge       Model (ps)       Load at port     Load at driver     Port minus driver
=================  ===============  ===============  =================  ====================
SS rise / fall     486.65 / 472.37  495.58 / 481.33  488.03 / 473.94    7.54 / 7.39
TT rise / fall     362.08 / 356.30  372.25 / 367.21  363.74 / 358.14    8.51 / 9.07
FF rise / fall     293.03 / 291.01  305.42 / 304.26  294.85 / 292.93    10.58 / 11.33
=================  ===============  ===============  =================  ====================

The model is optimistic and the check is right, so the check was left as it is. The port buffer step of
the placement counts any buffer on a port's net as the port's buffer, wherever it sits: on run r15's
placement 98 of 240 outputs had their driver more than 10 um from the pin, up to 65 um. The clock tree
stage of commit 20bbe7e puts a BUFx4 at the pin of each such output before the tree is built. On run
r15's placement that cost 3.8 ps of worst setup after legalization (-40.5 to -44.3 ps), with 92 ps or
more of slack left on every east output. Run r17's clock tree stage buffered 46 outputs.

3. The ECO route's stop on a pin without access point
=====================================================

Run r15's ECO route stopped twice with DRT-1231 on scan enable pins of flops that no change touched. The
same database, loaded and routed again with nothing changed, stopped on the same pin at the same point
of the first pass, so the stop belongs to the routed database and not to the changes.

==============================================  ============  ===========================================
Probe on run r15's detailed route (6 threads)   Time (s)      Result
==============================================  ============  ===========================================
access points computed again                    about 1,400   DRT-1231 on g_queue[14].t_stamp[5]/SE
access points stored by the first route         about 500     same pin, same point of the first pass
retry, attempt 1                                1,491         same pin, its net's wires removed
retry, attempt 2 (stored access points)         778           DRT-1231 on g_queue[18].t_stamp[13]/SE
retry, attempt 3 (stored access points)         -             first pass complete, 58 violations
==============================================  ============  ===========================================

Both pins belong to SDFHx1 flops, whose scan enable pin runs 1.04 um across the cell on M1 and M2. The
router works in regions of seven global routing cells (3.99 um), and each pin crosses a region boundary
with its access point on the other side: ``g_queue[14].t_stamp[5]/SE`` crosses x = 143.640 um with 5 nm
of pin on the left and its access point at 143.649 um, ``g_queue[18].t_stamp[13]/SE`` crosses
x = 123.690 um with 32 nm on the right and its access point at 122.697 um. About 34,500 pins of the
routed database cross such a boundary, and 21,500 of them with a guide of their net beyond it, so the
crossing alone does not predict the stop, and no filter that named the two pins and few others was
found. The ECO of commit 5895c01 therefore removes the wires of each named net and routes again, up to
eight attempts, the later ones with the access points that the first attempt stored, which saves the
access point search (about 7 minutes on 14 threads).

4. Clock drivers over the clock-path limit
==========================================

On run r15's routed database four clock pins were over the 75 ps clock-path limit at SS. Each is driven
by a buffer of the largest size that the tree uses, so ``upsize_clock_drivers`` reports them and
changes nothing. Their slew comes from long wires behind a large driver, which only a tree built with
shorter wires can mend.

======================================  ==========  ===========================================
Pin                                     Slew (ps)   Driver
======================================  ==========  ===========================================
``u_release.pop_select[19]/CLK``        90.4        ``wire47017`` (BUFx16f)
``clkbuf_leaf_28_core_clk_regs/A``      90.9        ``wire47018`` (BUFx16f)
``clkbuf_leaf_332_clk_buffer/A``        113.4       ``clkbuf_5_16__f_clk_buffer`` (BUFx12)
``wire47021/A``                         93.1        ``clkbuf_3_4_0_clk_alloc`` (BUFx12)
======================================  ==========  ===========================================

5. Global route, detailed route and ECO
=======================================

The global route stage's setup repair reached +20.1 ps on its own estimate, and the stage ended at
-33.7 ps after hold repair and the incremental route of the changed nets. The worst path runs from bank
2's meta macro through ``_172367_`` (NAND2x2), which drives 23 um of wire to a rebuffer that the repair
added, at 137 ps of slew. The cause of the 54 ps between the repair's estimate and the stage's figure was
not read further. The detailed route ended clean after 12 passes at -57.6 ps, a loss of 23.9 ps against
the stage's 20 ps margin (run r15: 64.3 ps).

The ECO's repair on the route's extraction took setup from -62.2 to +5.3 ps with 493 threshold swaps,
one resized cell and seven pin swaps, and added 10 slew buffers on 8 nets and one hold buffer. Its route
of the 36 changed nets ended clean on the first attempt (1,067 s on 14 threads, six passes, no stop
without access point), so new and resized cells were routed in an ECO for the first time. Extracted
again, the layout reads -12.3 ps of setup (TNS -0.10 ns), still on the meta macro's paths into
``u_depmatrix.dep`` and ``age``: the router's first pass reroutes wires across the whole die, not only
the changed nets, and the worst path moved by 17.6 ps. Hold reads -4.5 ps at FF on ``scan_in[10]`` to
``u_ingress.i1_hdr[51]``, a port path that the ECO's hold repair read at +1.9 ps or more, so it added no
buffer there. Five data pins remain over the 320 ps slew limit at SS, worst ``_136977_/A2`` at
338.6 ps.

Four clock-tree pins were over 75 ps at SS in the ECO session, all driven by the largest buffer size or
by a root gate, so ``upsize_clock_drivers`` changed nothing (worst ``wire46837/A`` at 141.2 ps). On the
final layout with the stage's extraction, the own clock-tree check at TT reads 136.0 ps at
``wire46837/A`` with 5 pins over 75 ps, and 35.5 ps at the worst register clock pin, under the 60 ps bar.

6. Sign-off and the scan restitch fault
=======================================

``make signoff`` ran on commit 2279aa8 with every stage taken from the cache of this run. The views and
their check took 641 s and pass 21 of 21, with the worst clock-to-output 3.0 ps inside the 5 ps tolerance
(section 2). The sign-off run took about 3,560 s and gave SIGNOFF FAIL: 21 checks passed, equiv, rtl,
gatesim and clocks failed, and slack and electrical are open on their pending rows.

=============  ===============================================================================
Check          Result
=============  ===============================================================================
slack          setup at SS -11.2 ps on 19 of 28,548 endpoints (TNS 0.071 ns), bank 2's meta macro
               to ``u_depmatrix.dep[182]``; hold met at every corner in both modes, worst +4.2 ps
               at FF
electrical     5 pins over 320 ps at SS, worst ``_136977_/A2`` at 338 ps
clocks         port skew 98.2 ps at SS against 58.8 ps at ``u_release.r1_entry[0]/CLK``, 2 of 661
               port registers over
equiv          722 of 13,487 registers differ from the synthesized netlist
rtl            1,666 of 11,765 registers differ from the RTL
gatesim        the final netlist fails four bench runs on every seed; the synthesized netlist passes
ir             VDD 2.61%, VSS 1.82%
=============  ===============================================================================

The worst paths, IR drop maps and clock tree records of this sign-off are in ``runs/r17_excerpts/``
(written by ``runs/excerpts.py``). The project's own checks read: scan 16 of 16, SLVT 9.46%, hold
buffers 3.20%, idle power 13.49% (5.220 of 38.704 mW at TT) pass; correlation 5.22% and 22.60% against
5% and 15%, clock-path slew 140.0 ps at SS on 6 pins, register clock spread 62.9 ps at SS and 46.4 ps at
FF against 60 and 45 ps, and the stage slack check, two steps over (global route to detailed route 23.9 ps
of setup and 19.9 ps of hold against 20 and 15 ps), miss.

The equivalence failure was traced by comparing the connections of the placement and clock tree
databases. The clock tree stage stitches the scan chains again along the tree, and ``scan_tail_sink``
walks back from each ``scan_out`` port through buffers to find the pin that takes the chain's last QN.
On run r17 it walked through ``load_slew46025``, a buffer that placement repair put on the QN net of
``u_queues.g_queue[23].aged[1]``, chain 7's last flop at the first stitch, and that drives both logic and
the buffers towards ``scan_out[7]``. The restitch moved that buffer's input to the new last flop of the
chain, ``u_release.post_stamp[4][0]``, so the logic behind it reads the wrong register in functional
mode. The walk now stops at any net with another load. On run r17's placement database the corrected
walk names ``wire46024/A`` for chain 7, where the old one named ``load_slew46025/A``, and gives the same
pin as before for the other 15 chains. Run r15's layout passed equiv with the same walk, because no
repair buffer sat in that place. The fix changes an input of the floorplan stage, so it takes effect with
the next layout from synthesis; no layout with it has been built or signed off.

The port skew failure has the same root as the worst clock-path slew. ``u_release.r1_entry[0]`` is chain
8's last flop, so the constraints time it as the register of ``scan_out[8]``. Its leaf,
``clkbuf_leaf_314_clk_buffer``, hangs behind ``wire46837``, the long-wire buffer that the tree builder
added after ``clkbuf_5_18_0_clk_buffer``: 75.6 ps in that buffer and 60.6 ps in the leaf, driven with
134 ps of slew, make its clock the latest of the tree, 460.9 ps at SS against a mean of 335.8 ps at the
port registers (probe on run r17's final database with sign-off's SS parasitics).


The leaf's eight loads, ``u_release.r1_entry[0]`` to ``[7]``, sit near x = 42 um, but its parent
``clkbuf_5_18_0_clk_buffer`` and that buffer's five other leaves sit near x = 205 um. The tree builder
placed the leaf beside its loads and reached it from the east branch through 160 um of wire, with
``wire46837`` half way at x = 119 um. Why the clustering put these west flops under an east branch was not
read; a tree whose branches are formed after the last placement change, or a limit on a branch's wire,
is the next thing to try.

7. Run r18, started with the fix
================================

Run r18 runs the flow of commit ad1ea99, whose only stage input change against run r17 is the restitch
fix. Synthesis was taken from the cache. Floorplan, global placement and placement gave the same figures
as run r17 (placement -30.5 ps, TNS -22.0 ns, hold -9.8 ps), since the first stitch runs before placement
repair adds any buffer. The clock tree stage took 1,086 s on an otherwise idle machine and ended at
-29.5 ps of setup and +19.1 ps of hold, as in run r17. In its database ``load_slew46025`` takes
``u_queues.g_queue[23].aged[1]`` again and ``wire46024`` takes the new last flop of chain 7, and the
fan-in of ``aged[1]`` compared to depth 12 equals that of the placement database, where run r17's
differed. Its global route stage took 2,176 s. The route entered at -11.4 ps and the stage's setup repair again
reached +20.1 ps on its own estimate, but after hold repair and the incremental route of the changed
nets the stage ended at -54.3 ps (TNS -0.92 ns, worst from bank 2's meta macro to
``u_queues.g_queue[18].h_stamp[9]``), against -33.7 ps in run r17 from nearly the same database. The
loss after the repair, 54 ps in run r17 and 74 ps here, is the global route stage's open cause and
comes before the next detailed route. Nothing after global route has been built or signed off.
