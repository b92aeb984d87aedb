=====================================
r13: the threshold ECO and sign-off
=====================================

This run continues run r12 from its saved detailed route database (record r12, section 5), with the
netlist of commit 671e3b8 and the row floorplan. It is ``make signoff`` on 8 threads (14 for the ECO),
with every stage up to the detailed route skipped as unchanged. The ECO stage ran four times: with new
and resized cells and an incremental route (section 1), which was stopped, then three times with
threshold swaps only (section 2), of which the third stands.

1. ECO with new cells and an incremental route
==============================================

The ECO stage as committed in b435afd entered at the detailed route's figures (setup -119.9 ps, TNS
-239.7 ns at SS; hold -6.5 ps at FF; 403 max-slew violations in the timer's count, none of capacitance) and
made these changes on the extracted parasitics:

- a buffer (``BUFx4_ASAP7_75t_R``) at each of 53 ports whose net reached a cell other than a buffer or an
  inverter: 32 ``apb_prdata`` bits, 9 ``scan_out`` bits, ``ing_ready``, ``rel_valid`` and 10 inputs
  (``apb_penable``, ``apb_psel``, ``apb_rst_n``, ``core_rst_n``, ``ing_valid``, ``rel_ready[2:0]``,
  ``scan_in[3]``, ``scan_in[4]`` and ``test_mode``);
- repair_design with the case analysis of ``test_mode`` and ``scan_en`` lifted: 27 slew and 1
  capacitance violations found, 56 buffers in 27 nets and 1 cell resized; with the functional constraints
  read again, 11 slew violations remained in the timer's count;
- setup repair with a margin of 5 ps: -118.3 ps (7,006 endpoints) to +1.2 ps, with 2,104 resizes (1,623
  threshold swaps, 481 up in drive), 184 pin swaps, 8 clones and 1 buffer; 13 endpoints stayed under the
  margin;
- hold repair with a margin of 3 ps: 57 endpoints from -15.4 ps to +3.0 ps with 60 buffers.

Against the routed database this left 178 new cells, 380 resized cells and 1,423 threshold swaps. With the
unchanged cells locked, legalization moved 558 cells (16.1 um at most), and the net comparison, which now
ignores threshold swaps, named 1,481 nets to route again, against 5,543 in run r12.

The detailed router stopped 7 minutes into its first pass with DRT-1231 on
``u_queues.g_queue[3].t_stamp[16]/SE``, the same scan enable pin as in run r12; the stage's retry removed
that net's wires and routed again. The router keeps every net that still has wires fixed during its first
three passes, and routes only the others. Its first pass ended with 65,718 violations (shorts and
end-of-line keep-out violations on M2 to M7, 8,798 shorts on M6 alone) and added 43,745 vias to the
1,961,043 of the routed database; the second pass stood at 41,769 at 90%, where the full route of record
r12 had 16,874 after its second pass. It was stopped.

The stage therefore swaps threshold flavours only (section 2). The code for port buffers, the reset net,
hold repair and the incremental route stays in the stage behind ``eco_new_cells``, which is off.

2. Threshold ECO
================

The stage then repaired setup with threshold swaps only (``repair_timing -setup -sequence vt_swap``, a
margin of 5 ps, clock reconvergence pessimism removal off as at the earlier stages). It took three starts:

- The first stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``, called from the database
  callback of the resizer's first master swap.
- The second opened the global router's incremental mode before the repair (commit f47eef0) and ran
  through in 1,577 s, but its database was not routed: the resizer's swaps had removed the wires of the
  nets that they touched (8,680 nets without wires, counted on the saved database), so its extraction read
  -47.2 ps of setup on nets with no wire, and the final stage stopped on its routing check (FLW-0052).
- The third (commit 25daf45) writes the repair's swaps to a list and applies them by odb alone in a fresh
  session on the routed database (``eco_apply.tcl``), which fails if any net has no wires. It applied
  3,413 swaps with no net left without wires, and the stage took 2,034 s.

The repair repeated its figures in the second and third starts exactly:

======================================  =============  =============
Figure                                  Entry          After the ECO
======================================  =============  =============
Setup WNS at SS, repair's reading       -119.9 ps      -84.1 ps
Endpoints under the 5 ps margin         7,025          5,748
Threshold swaps                         -              3,413
New or resized cells                    -              0
Nets whose pins changed                 -              0
Setup WNS at SS, extracted              -119.9 ps      -84.1 ps
Setup TNS at SS, extracted              -239.7 ns      -103.3 ns
Hold WNS at FF, extracted               -6.5 ps        -6.5 ps
Hold TNS at FF, extracted               -0.034 ns      -0.034 ns
Max-slew violations (timer's count)     403            406
======================================  =============  =============

The extracted figures come from a new extraction of the saved database, with clock reconvergence
pessimism removal on. The repair ended when no swap improved the worst path, whose cells had reached the
fastest flavour; that path still runs from ``u_release.pop_select[16]`` into the dependency matrix's age
bits (``u_depmatrix.age[40]``). Every wire of the detailed route stands unchanged.

3. Final stage
==============

The final stage ran on the ECO's database in ``make signoff`` in 997 s: 488,394 fillers of all three
flavours, 146,617 standard cells of 17,552.3 um2 (59.6% of the core with the macros' 10,767.7 um2), no
antenna violation, and a GDS of 266.3 MB. Its timing report repeats the ECO's extracted figures (setup
-84.1 ps, TNS -103.3 ns at SS; hold -6.5 ps at FF). The routed picture (``make layout-picture``) of this
database is byte for byte that of run r12's final layout, since the ECO changed no wire and no cell
outline.

4. Hand-off views
=================

After the final stage the ``make signoff`` run was stopped, and the views stage (``make views``) and the
sign-off run were started side by side, the latter outside make with the command that ``make signoff``
runs (``signoff run signoff/comber_rxo.toml -j 8 --record``), so that the sign-off did not wait for the
views. The views stage's first step wrote the netlist, abstract, constraints and parasitics and then
stopped on a ``return`` outside a procedure. With ``exit`` in its place (commit a112324) the stage ran
again: the layout views in 318 s and the timing models of SS, TT and FF in 200, 167 and 161 s, each in a
session of its own. ``make own-checks`` ran beside the sign-off once its parasitics were written
(section 6).

5. Sign-off
===========

The whole sign-off (``signoff run signoff/comber_rxo.toml -j 8 --record``, signoff 1.6d, both modes,
every corner, time-outs multiplied by six) ran on the final layout from 13:05 to about 15:18, 2 h 13 min;
the timing audits of the two modes at SS, which had not ended within 60 minutes on run r12's layout, ended
after about 72 minutes each (started at 13:50, reported at 15:02). Verdict: SIGNOFF FAIL, 21 checks passed; sdc, constrained and exceptions
failed only on their stale pending rows (every item of their own passed); ir, slack, clocks and
electrical are open.

==============  ======================================================================================
Check           Result on run r13's final layout
==============  ======================================================================================
passed          lock, design, bench (16 of 16), coverage (3 of 3), mutants (2 of 2), gatesim (24 of 24),
                size, structure (7 of 7), crossings (8 of 8), equiv (6 of 6), rtl (6 of 6), placement
                (4 of 4), macros (19 of 19), grid (7 of 7), routing (6 of 6: no open, short or rule
                violation in 148,018 nets), power (92.22 mW at TT on the workload), drc (258 rules, no
                judged marker), lvs (7 of 7), corners (11 of 11), parasitics (3 of 3), goals (2 of 2)
sdc             23 of 24: every item passed; the stale pending row failed
constrained     19 of 20: every item passed; the stale pending row failed
exceptions      3 of 4: every item passed; the stale pending row failed
clocks          14 of 16: port skew within its bars in both modes at every corner (core_clk 27.6 ps at
                SS against 58.8); one clock pin, ``u_alloc.free_map[343]/CLK``, has 79.4 ps of slew at
                TT against 60 ps, in both modes
ir              VDD 3.028% (21.2 mV at bank 2's link register file) against 3%; VSS 2.581%
electrical      406 pins over the 320 ps slew limit at SS (up to 3.45 ns) behind the unbuffered
                scan-safe reset net of ``_142573_`` (220.3 fF against 46.08 fF in shift mode); 18
                ports meet logic with no buffer between
slack           functional setup at SS -84.1 ps on 4,329 endpoints (102 ns), ``u_release.pop_select[16]``
                to ``u_depmatrix.age[40]``; hold -15.4 ps at SS (37 endpoints), -6.7 ps at TT (12) and
                -10.1 ps at FF (11), all on scan hops, in both modes; shift-mode setup -5.31 ns at SS on
                9,606 endpoints and output setup -8.53 ns, all from the reset ports (below)
==============  ======================================================================================

The shift-mode hold misses of run r12 at the APB-to-core synchronizers (-314.5 ps on 459 endpoints) are
gone: with the crossings' hold relation removed in shift mode (commit b435afd), shift hold equals the
functional hold on the scan hops. But the shift constraints of this run also bounded ``core_rst_n`` and
``apb_rst_n`` by the functional one-period maximum delay with no hold relation, and with ``test_mode``
held at 1 the reset ports reach every reset multiplexer through the unbuffered reset net, so 9,527 paths
from ``core_rst_n`` and 81 from ``apb_rst_n`` missed that bound. ``runs/signoff.csv`` (written by signoff
with ``--record``) gives this run's worst setup, -8.5269 ns, which is that output path in shift mode.

Two corrections of the reset ports in the shift constraints were tried with the placed-database run
(``--early``, which CI runs) before the third was kept:

- the shift-rate input budget with no hold relation and no bound: the slack check alone, run again on the
  final layout (``--only slack`` on a copy of the configuration that names those constraints, in its own
  output folder, 1,695 s), passed shift-mode setup at every corner (+310.8 ps at SS) and output setup
  (+711.2 ps), but the constrained check failed on the placed database: a port whose hold is cut must be
  bounded by a maximum delay;
- the one-period bound only into each synchronizer's first flop, with no hold relation: the constrained
  check failed the same way;
- kept: the reset ports stay clocked inputs at the shift rate, for setup and for hold, as in run r12.
  The placed-database run and the slack check of this version are given below.

With the kept version, the placed-database run passed sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3), and the slack check alone on the final layout (1,736 s) passed 29 of 36 items: shift
setup and output setup pass at every corner; functional setup at SS (-84.1 ps) and the functional hold
misses on scan hops remain, and shift hold misses by up to 45.5 ps at SS (39 endpoints: the 37 scan hops
and the two reset ports into their synchronizers' first flops, ``core_rst_n`` into
``u_core_reset.stage[0]/D`` the worst), -43.1 ps at TT and -44.0 ps at FF.

The clock pin over the slew limit and the cause of its slew have not been read yet.

6. Own checks
=============

``make own-checks`` ran on the final layout with the sign-off run's parasitics, beside the sign-off run
once those were written (from 14:16 to 15:48, in a results folder of its own; the second start that the
``make signoff`` sequence would have made after the sign-off was stopped, since its inputs were the
same):

=================  ==================  ================  ======  ==============================================
Check              Figure              Bar               Result  Note
=================  ==================  ================  ======  ==============================================
scan               16 of 16 chains     all               pass    shifted through on the final netlist
slvt               9.49%               at most 32%       pass    13,919 of 146,617 cells
idle_power         14.01%              at most 15%       pass    5.394 of 38.489 mW at TT, TT parasitics
hold_buffers       5.34%               under 10%         pass    12,857 buffers, 937.3 of 17,552.3 um2
correlation        23.38% / 34.34%     5% / 15%          miss    median / worst of 1,000 endpoints
stage_wns          3 steps over        none              miss    place to tree hold 24.3 ps; global to
                                                                 detailed route setup 122.9, hold 21.5 ps
clock_tree_ss      110.6 / 519.6 ps    recorded          pass    core_clk skew / insertion (409.1 to 519.6)
clock_tree_ff      79.9 / 319.3 ps     recorded          pass    core_clk skew / insertion (239.4 to 319.3)
=================  ==================  ================  ======  ==============================================

The threshold swaps raised the SLVT share from 7.17% to 9.49% and the idle share from 13.91% to 14.01%.
The correlation check's median grew from 14.05% to 23.38% (signed range -34.34% to +0.48%, the estimate
below the extracted delay); why the swaps moved it has not been read yet. The step from the detailed route to the ECO is within its margin.
