===================================
r11: link register files in a row
===================================

Run r10's detailed route kept 4,579 of its 4,994 violations after ten passes in the 40 x 40 um square under
the 2 x 2 cluster of link register files (record r10, section 7). The cluster stood 60 um deep in the
105 um logic band, and its macros block M1 to M4, so every west-east wire on M2 and M4 in the middle of
the die passed through the 43 um below it. This run moves the four files into one row at the top of the
band and judges the change at global placement, as record r08 did for the layer reserve.

1. Floorplans
=============

Only the link register files moved; the outline, macro row, pins, power grid and scan swap are those of
run r10, and synthesis is the netlist of commit 671e3b8. Each trial ran the committed floorplan and global
placement stages on 8 threads in a scratch copy of the repository.

=========  ===================================================================================
Trial      Link register files
=========  ===================================================================================
r10        2 x 2 cluster under the gap between banks 1 and 2, 21 um wide and 60 um deep from
           the band top, pin edges facing west and east out of the cluster
row        one row at the band top, centred under the same gap: 61.8 um wide, its keep-outs
           reaching 32.3 um below the band top. West to east: bank 0 (MX, pins west), a 12 um gap,
           bank 1 (MX, pins west into that gap), 4.32 um, bank 2 (R180, pins east into the next
           gap), a 12 um pin gap, bank 3 (R180, pins east)
row, low   the same row 10.8 um below the band top, leaving a corridor under the macro row
=========  ===================================================================================

The pin gaps are 12 um, the floorplan check's minimum channel in front of a macro's pin edge, and the row
spans x = 94.5 to 156.2 um, so it reaches 12 um under the mouths of the channels of banks 1 and 2. Both
row floorplans pass ``make check-floorplan`` on their global placement (all 12 items), and the bump feed
points that ``make bumps`` writes from the row floorplan equal the committed ones.

2. Global route of the global placement
=======================================

Each global placement was routed globally with a scratch script: the platform's reserve of 0.25 on every
layer from M2 to M7 and ten congestion iterations, as trial g1 of record r08. Overflow is counted in
gcells, from the router's congestion report, by ``flow/drc_map.py``, and in tracks over capacity on the
horizontal layers, from the router's layer table.

=========  ================  =======================  ==============  ===============
Trial      Overflow gcells   Tracks over, M2/M4/M6    Wirelength      Route time
=========  ================  =======================  ==============  ===============
r10        2,208             267 / 896 / 1,561        1,368,998 um    11 min 13 s (1)
row        1                 0 / 0 / 1                1,308,017 um    7 min 35 s
row, low   2                 0 / 1 / 1                1,297,570 um    8 min 13 s
=========  ================  =======================  ==============  ===============

(1) while the detailed route of run r10 still ran on 14 threads.

The overflow of r10's placement lies between x = 100 and 140 um, beside and below the cluster (record
r10, section 7). With the row it is gone, and the wires are 4.5% shorter. The global placer's own
routability loop reached its target at its first check with the row (weighted congestion 0.982) and ran
432 iterations, against 1,620 with 1,245 of them in routability mode and 1.11% of cell inflation for r10;
the stage took 1,189 s against 2,309 s.

3. Setup at global placement
============================

With placement parasitics and ideal clocks, before legalization and repair (scratch script, SS):

=========  ==============  ================  ======================================
Trial      WNS             TNS               Worst link read address (raddr_in)
=========  ==============  ================  ======================================
r10        -318.6 ps       -631.1 ns         -11.1 ps
row        -385.6 ps       -1,390.8 ns       +22.0 ps
row, low   -382.5 ps       -1,484.6 ns       +25.6 ps
=========  ==============  ================  ======================================

The link chase into the register files' read address, the longest path by plan, is 33 ps better with the
row, but the total negative slack at this point is about twice r10's. The worst endpoints are a queue
tail pointer (row) and the aging matrix (row, low), against the release stage's header parity for r10.
These figures come before placement's own repair, which took r10 from this point to -2.2 ps; the row has
not yet been through it, so whether its TNS stays higher is not known.

4. Decision
===========

The row at the band top (trial "row") is the committed floorplan, and the global route stage now keeps
the platform's reserve of 0.25 on M2 to M7 (``flow/lib/route.tcl``), which record r08 had to give up above
M3 because of the cluster. Neither has been through placement repair, the clock tree or routing yet; the
next run of the chain from the floorplan judges both, and the larger TNS at global placement is the first
figure to watch.

The committed chain then ran again from the floorplan. Its global placement took 1,455 s, and the placement
stage's setup repair started from -418.4 ps (TNS -1,601.3 ns, 9,727 endpoints, after repair_design) on
the row floorplan. That repair had not ended when this record was written, so there is no placement result
for the row yet.
