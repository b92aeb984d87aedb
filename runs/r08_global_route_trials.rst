==================================
r08: global route trials, 12 slots
==================================

The clock tree database of run r07 was routed globally four times on M2 to M7 to find the layer
adjustments (the share of each layer's tracks that the global router keeps in reserve). Each trial ran
``global_route -allow_congestion`` from that database without the separate pin access pass. The results
are in the next table.

======  ======================================  ==========  ===========================  ==================
Trial   Adjustment                              Iterations  Overflow (M2 / M4 / M6)       Total overflow
======  ======================================  ==========  ===========================  ==================
g1      0.25 on M2 to M7 (the platform's)       10          489 / 1,499 / 2,456          4,469
g2      0.25 on M2, M3; 0.10 on M4 to M7        10          37 / 76 / 230                345
A       0.25 on M2, M3; 0.10 M4, M5; 0.05 M6,   stopped     -                            -
        M7 (stage script, no overflow allowed)  after 19
g3      0.25 on M2, M3; none on M4 to M7        15          0 / 0 / 0                    0
======  ======================================  ==========  ===========================  ==================

In g1 every overflowing gcell lies in the strip from x = 100 to 140 um, beside and below the 2 x 2 cluster
of link register files, and all of it is on the horizontal layers. The vertical layers ran well below
their capacity there, M5 at 27% and M7 at 4% over the die. The macros block M2 to M4, so the horizontal
wires that cross the middle of the logic band between the west and east halves, and those that reach the
link macros' pins, crowd the few rows beside the cluster. An overflow map of g1 in 20 um bins (x across,
y up, in um):

::

    y\x   100  120  140
    100    67  249    0
     80   340  717    0
     60   283  725    0
     40   305  739    0
     20   216  225   15
      0   186  162   39

The stage script was changed to 0.25 on M2 and M3, 0.10 on M4 and M5 and 0.05 on M6 and M7 before g3
had finished. Trial A, that script with no overflow allowed, was still iterating after 19 of its 50
congestion iterations (about 90 s each) and was stopped. g3 shows that with no reserve on M4 to M7 the
route converges to no overflow in 15 iterations. Run r09 had started with 0.10 and 0.05 before g3 ended,
so that setting is left for the next run of the stage. The
lasting fix is in the floorplan: the link cluster in the middle of the logic band splits it, and its
position is the next floorplan change.
