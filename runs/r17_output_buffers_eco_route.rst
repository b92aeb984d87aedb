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
=======================  =========  =========  ==========  ==========  ===========

Setup is read at SS and hold at FF, on placement parasitics up to the clock tree and on the global
routes' parasitics at global route. Against run r15 the placement gained 10.0 ps and the clock tree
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
