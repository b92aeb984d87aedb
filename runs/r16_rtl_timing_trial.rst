===========================================
Run r16: RTL trial on the worst path groups
===========================================

Run r16 is a trial of RTL changes against the three groups of paths that led run r15's placement. It ran on
a copy of commit 5cb1a8f's RTL (with the east-port rule) outside the committed flow's build folder, through
synthesis, floorplan, global placement and placement on 4 threads. The changes were not committed, because
none improved the worst slack.

1. Causes
=========

The 20 worst setup paths of run r15's placement (-40.5 ps, TNS -65.8 ns) fall into three groups, traced
through the RTL as follows.

* ``u_queues.retry_bank`` to the queues' pointer and tail registers and the pre macros' addresses
  (-40.5 ps). Every queue weighs the retry registers before the pop select, so the first net has 36 loads.
  The popped queue's view then travels to the allocator at the west end of the band and back, and the
  write address of every bank that is not read waits for the allocator's bank choice. Fanout and wire
  dominate, not logic depth.
* The meta macros' read data to ``u_depmatrix.dep`` and ``age`` (-36.6 ps). The landed stamp feeds 73
  comparators and 108 queue stamp selects per bit behind a 240 ps macro clock-to-output, then an 18-bit
  modular compare and the matrix update. The per-bank clean test of the word gates the same registers.
* ``u_release.pop_select`` to ``u_depmatrix.age`` and, after the clock tree, to the queues' tail and
  pointer registers. Each select bit drives every per-queue multiplexer, its matrix row and column and the
  pop views, so its buffer tree alone takes 225 ps.

2. Changes and results
======================

The trial changed no behaviour at the ports and moved no latency:

1. a bank that is not read takes its own next free index as its write address, so the bank choice reaches
   only the enables;
2. the retry registers are weighed once, after the pop select, instead of in every queue;
3. two copies of the pop select with flops of their own feed the queues' pop view and the matrices' stamp
   selects (Yosys merged plain copies even with ``keep``, so one is stored inverted and one gated with the
   pick, and assertions check that both equal the select);
4. the matrices' comparators take the landed stamp from a select of their own, whose bank select comes
   from flops.

The testbench gained three-slot random drains over every posted queue, after a newly drawn mutant of the
changed RTL survived the earlier runs. With the changes, sign-off's bench (16 of 16), coverage (99.55%,
98.02%) and mutants (27 of 30, 18 of 20) passed. The placement results are given in the next table.

==================================  ================  ==========  =========  ==========  ==========
Netlist                             Cells, area       Core (um2)  WNS (ps)   TNS (ns)    Endpoints
==================================  ================  ==========  =========  ==========  ==========
Run r15 (commit 671e3b8)            114,103 14,511.2  47,515.1    -40.5      -65.8       --
Changes 1 to 4, first version       113,536 14,504.2  47,515.1    -48.6      -53.8       2,540
Changes 1 to 4                      114,928 14,617.0  47,783.9    -52.2      -65.9       2,956
Changes 1 to 3                      114,801 14,560.4  47,783.9    -71.4      -127.7      4,165
Changes 1 to 4 and a late select    126,199 15,574.9  49,686.7    -138.5     -491.2      7,054
==================================  ================  ==========  =========  ==========  ==========

Cells and area are counted at the floorplan. The pop select and retry groups left the 20 worst paths, and
the meta word's landing took their place (15 of 20, -50.4 to -48.2 ps, mostly through the clean test),
with the release's R1 to R2 registers (-52.2 ps) and the allocator's first-free search (-50.6 ps). Hold at
placement read -9.7 ps. Two of the netlists differ only in change 4, yet one is about 20 ps worse on
paths that neither touches, so single placements differ by about 20 ps of WNS and a factor of two in TNS,
and cannot resolve an RTL effect of 10 ps. The synthesis with the changes also grew the outline that the
flow derives by one row pair.

3. Outcome
==========

No change was committed. The landing of the meta word is the next limit. Its fix needs either a registered
landing, one cycle later, which changes the ordering pipeline and needs the protocol model and the rate
runs again, or a narrower late select than the fifth netlist's, which added 8% of area. The clock tree,
route, gate-level runs and equivalence were not run on the trial.
