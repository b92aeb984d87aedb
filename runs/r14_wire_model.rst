==============================================
Run r14: fitted wire model and the tree stitch
==============================================

Run r14 starts the flow again from synthesis of the frozen netlist (commit 671e3b8's RTL), with the wire
estimates fitted to run r13's extraction, port buffers and the buffer trees of case-held nets at
placement, the scan chains stitched again along the clock tree, and a clock-path slew limit. Synthesis
wrote the same netlist as before, byte for byte (507 s).

1. Wire model
=============

The flow timed placement, the clock tree and the global route with the kit's ``setRC.tcl``. On run r13's
final layout the own correlation check found the placement estimate 23.38% short of the sign-off delay at
the median and 34.34% at worst, over the 1,000 worst setup endpoints. ``flow/lib/layer_rc.py`` fits each
layer's resistance and capacitance to run r13's routed DEF and sign-off SS SPEF (32,897 nets of 5 um or
more). The resistance fit matches the extraction within 0.1% at the median, which is the kit's rule table,
and the capacitance fit within 9.0% (21.9% at the 90th percentile, the spread of coupling). Signal nets run
1.097 times longer routed than their placement Steiner trees.

The correlation check's estimate phase was run on run r13's layout with each candidate, against the same
extracted path list, in the next table.

==========================================================  ==========  =========  ===================
Placement wire RC                                           Median      Worst      Signed range
==========================================================  ==========  =========  ===================
Kit ``setRC.tcl`` (32.3 ohm/um, 0.173 fF/um)                23.38%      34.34%     -34.3% to +0.5%
Layer mix, wires only (18.9 ohm/um, 0.194 fF/um)            20.64%      33.52%     -33.5% to -1.5%
Layer mix with vias in series (38.7 ohm/um, 0.194 fF/um)    5.76%       30.52%     -30.5% to +8.3%
The same, stretched by the detour (42.5 ohm/um, 0.213)      3.42%       20.17%     -20.2% to +14.3%
==========================================================  ==========  =========  ===================

The last row is the committed fit. A first trial wrote the capacitance in pF/um where the Liberty unit is
fF/um, which gave 37.24% and 39.15% with the two middle rows, and was corrected before these figures.
The errors were bimodal with the vias in series: about 40% of the paths lay between -21% and -24%, the
rest near 0. The worst of them (``u_release.pop_select[16]`` to ``u_depmatrix.age[40]``) passes a BUFx5
(``place36167``) driving 14 loads over 55.6 fF, whose far pin sees 395 ps of slew and 130.9 ps of wire
delay after extraction:

::

     14   55.6   71.7   48.6  674.8 v place36167/Y (BUFx5_ASAP7_75t_SL)
                395.1  130.9  805.6 v _192060_/B (NAND2x2_ASAP7_75t_SL)

Such a net breaks the 320 ps slew limit once routed, and the kit's values hid it from placement repair.

2. Grid over the link register files
====================================

Run r13's sign-off drop map (``VDD.voltage.csv``, binned by 10 um) puts the worst VDD drop at the supply
pins of the link register files of banks 2 and 3 (21.2 mV, 3.03%), where the logic around them sees 1.0%
to 1.6%. A register file is 8.36 um wide, so the core grid's M5 landing straps, 5.4 um apart, cross it
once or twice per net, and all of its current passes the few M4 to M5 vias there. The trial grid gives the
four register files a macro grid of their own, with M5 straps at a quarter of the core pitch (1.35 um)
joined to their M4 bars and to the M8 mesh. It was drawn again on run r13's final layout with
``pdngen -ripup`` and analysed with sign-off's own solver script, powers and feed points, as in the next
table.

=========  =================  ==============
Net        Run r13 grid       Trial grid
=========  =================  ==============
VDD        21.2 mV (3.03%)    18.9 mV (2.70%)
VSS        18.1 mV (2.58%)    12.5 mV (1.79%)
=========  =================  ==============

Run r14 was floorplanned before the trial, so its grid is still run r13's. The trial's routing and DRC
effects over the register file row have not been seen.

3. ECO with new cells, trial on run r13's routed database
=========================================================

The ECO stage now repairs in a session whose database is thrown away, writes the netlist changes to a list
(``eco_write_changes``) and applies them to the routed database by odb in a fresh session, threshold swaps
first and then the new and resized cells, legalized with every other cell locked, with the wires of the
changed nets removed and routed again. A trial of that path ran on run r13's saved detailed route, with the
setup repair left out so that only the port buffers, the buffer trees and hold repair remained, on 4
threads.

* Repair: 53 port buffers, repair_design 65 buffers on 27 nets with scan_en and test_mode lifted, and 61 hold
  buffers on 58 endpoints (hold ending at +3.0 ps); 179 new cells, 1 resized, 324 nets changed.
* Apply: no net lost its wires from the threshold part; 180 cells legalized with 146,612 locked; 324 nets
  stripped.
* Route: the pin access of the whole block took 30 min. The first attempt stopped with DRT-1231 at
  ``u_queues.g_queue[3].t_stamp[16]/SE``, the pin that stopped run r13's ECO route too, and the retry
  removed that net's wires and started again. The second attempt left 7,552 violations after its first pass,
  spread over M2 to M7 (1,542 shorts on M6 alone) and 5,633 at 60% of its second, while the process held
  25 GB. It was stopped to leave memory for run r14's stages.

A first start of the trial stopped at once with RSZ-0074 (no tree from the global routes for a net that
the port buffers had changed), because the threshold repair had run before the port buffers; the stage now
buffers ports and repairs slew first. Whether the incremental route of a few hundred nets ends clean is
still open: the router keeps the other wires fixed in its first passes, so the new wires run into them.

4. Placement
============

Global placement took 1,256 s and placement 2,154 s on 8 threads. Placement put a BUFx4 at 287 ports that
reached logic and built the buffer trees of the nets that case analysis holds (``scan_en``, ``test_mode``
and the scan-safe reset), with repair_design inserting 1,254 buffers on 525 nets (167 slew and 368 fanout
violations). Setup repair with the fitted wire model started at -430.7 ps and ended at -75.1 ps (TNS
-155.5 ns) at SS with 5,940 resized cells (731 upsized, 5,209 threshold swaps), where run r12 ended at
-6.8 ps with the kit's values; hold at FF reads -6.3 ps. The block holds 136,463 cells (16,713.1 um2, 57.8%
with the macros).

The worst paths run from the meta macros' read data through the SEC-DED correction and the stamp compare
into the dependency and age matrices (``u_store.g_bank[0].u_bank.u_meta.u_macro`` to
``u_depmatrix.age[230]``, 27 cells after 239.8 ps of macro clock-to-output), and from
``u_release.pop_select`` into the age matrix. The first is the meta-word path of the Specification's timing
budget (850 ps estimated, section 15), which the fitted wires leave short.

5. Clock tree
=============

The first start of the stage stitched the chains again with a walk that took the nearest branch first.
Its chain ends lay far from their ports, and ``scan_out[8]`` read -317.8 ps in functional mode before
repair, 465 ps of it on the wire from ``u_regs.shadow_id[219]``, so the stage was stopped and the walk
changed to sweep west to east, with each chain starting and ending at the flops nearest its ports. A second
start ran its resizer hold repair for over an hour on 7,195 endpoints and was stopped: on run r12's tree
restitched along its leaves, 6,398 of the 6,480 endpoints under the 20 ps hold margin at FF were SI pins,
nearly all between 10 and 20 ps. The stage now puts a BUFx2 in front of each such SI pin at once.

The third start took 4,767 s on 8 threads, against 13,280 s for run r12's stage, and gave the figures in
the next table.

=============================================================  =================================
Step                                                           Result
=============================================================  =================================
Tree, SS characterization to 65 ps, clock port buffers         worst macro clock pin 67.8 ps
Restitch along the tree                                        hops between leaves 7,380 to 1,509
Timing after the tree (placement parasitics)                   setup -200.1 ps, hold at FF -77.0
Scan hold buffers, one at each SI pin under 20 ps              5,965, in seconds
Setup repair (margin 40 ps)                                    -182.4 to -64.6 ps, 217 buffers,
                                                               979 upsized, 4,574 threshold swaps
Resizer hold repair (margin 20 ps, SS and FF)                  1,265 endpoints, 8,004 buffers
Stage end                                                      setup -217.7 ps, TNS -152.3 ns;
                                                               hold at FF +12.6 ps
=============================================================  =================================

The block holds 153,473 cells (18,196.8 um2, 61.0% with the macros); the 13,969 hold buffers of the stage
take 5.6% of the cell area. The hold repair's worst endpoints were the write data pins of the macros
(``u_admit.i2_meta`` into ``u_store.g_bank[1].u_bank.u_meta.u_macro/wd_in[34]``, -77.3 ps), which are
clocked later than the flops that feed them, and the resizer put four of its buffers on the shared tail of
a setup-critical path. The stage therefore ends 153 ps worse in setup than after its setup repair:

::

     1    4.9   43.2   53.9 1335.9 ^ hold54301/Y (BUFx2_ASAP7_75t_R)
     1    5.0   66.9   59.4 1395.3 ^ _130825_/Y (AND3x1_ASAP7_75t_L)
     1    5.5   48.2   62.5 1457.8 ^ hold54302/Y (BUFx2_ASAP7_75t_R)
     1    5.1   51.6   36.8 1494.7 v _130826_/Y (NAND2x1_ASAP7_75t_L)
     1    4.9   34.7   58.3 1553.0 v hold54303/Y (BUFx2_ASAP7_75t_R)
     1    4.7   63.3   41.6 1594.5 ^ _235688_/Y (INVx1_ASAP7_75t_L)
     1    5.3   46.1   60.4 1654.9 ^ hold54304/Y (BUFx2_ASAP7_75t_R)
                            1758.9   data arrival time (u_release.r2_meta_syndrome[2] to rel_prefix[31])

The stage's time target of 45 minutes is not met, and the hold repair has to keep setup paths clear,
which the next run must address (the macros' clock feed, and hold repair that does not pass a path with
negative setup slack). The global route of this database was running when this record was written.
