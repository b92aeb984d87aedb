=====================================
r12: the chain on the row floorplan
=====================================

This run takes the netlist of commit 671e3b8 through the committed chain from the floorplan of record r11,
with the four link register files in one row at the top of the logic band and the platform's reserve of
0.25 on every routing layer. It is ``make signoff`` on 8 threads (14 for the detailed route and the ECO),
started from the saved global placement of that record.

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
