===============================
r07: first clock tree, 12 slots
===============================

The placed database of run r06 went through the clock tree stage (flow/comber_rxo/clock.tcl) with 8
threads in 4,375 s. The stage buffers scan_en (513 buffers), keeps the four root clock gates fixed at the
root, takes the 20 macro clock pins off core_clk, builds the tree with SLVT buffers (BUFx4, x8, x12),
hangs each macro clock pin on the nearest leaf net of the register tree, reads the functional constraints
again with the tree built, and repairs setup at SS and hold at FF. The results are in the next table.

==========================  ================  ================  ==================
Point in the stage          Setup WNS (ps)    Setup TNS (ns)    Hold WNS, FF (ps)
==========================  ================  ================  ==================
placed (r06)                +3.1              0                 -11.2
tree built, no repair       -158.9            -377.3            -147.2
after repair                -100.1            -187.1            -67.4
==========================  ================  ================  ==================

The stage ends with 146,301 cells, 17,503.2 um2 and 59.5% utilization. Hold repair inserted 10,860
buffers (+3.2% area) and stopped with RSZ-0064, the worst remaining hold endpoint being the scan input
of u_release.rel_err.

The cause of the setup loss is the macro clock. The leaf nets that the macro pins join lie at the end of
the deepest branches, and the macro pins add their own wire, so the macros are clocked 385 to 493 ps after
the root, against about 300 ps at the flops they feed. The worst path starts at a meta macro clocked at
459.5 ps and ends at u_depmatrix.dep[74], clocked at 303.6 ps:

::

    78.7   14.5  459.5 ^ u_store.g_bank[0].u_bank.u_meta.u_macro/clk (fakeram_256x64)
            0.0 1517.5 ^ u_depmatrix.dep[74]/D (SDFHx1_ASAP7_75t_L)
                -100.1   slack (VIOLATED)

The slew at the macro clock pins is 44 to 188 ps at SS, above the 60 ps that the sign-off holds register
clock pins to at the typical corner, for the same reason (one leaf buffer drives a long wire to each
macro). The next run gives the macro pins their own buffers, driven from a tree level whose latency
matches the flops', and sized for slew, before global routing. Global routing, detailed routing, GDS and
the sign-off run were not reached in this session.
