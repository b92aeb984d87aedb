=====================================
r13: the threshold ECO and sign-off
=====================================

This run continues run r12 from its saved detailed route database (record r12, section 5), with the
netlist of commit 671e3b8 and the row floorplan. It is ``make signoff`` on 8 threads (14 for the ECO),
with every stage up to the detailed route skipped as unchanged. The ECO stage ran three times: with new
and resized cells and an incremental route (section 1), which was stopped, then with threshold swaps only
(section 2), whose first start stopped on a tool fault.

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

``make signoff`` stopped at the views stage's first step, which had written the netlist, abstract,
constraints and parasitics and then ended on a ``return`` outside a procedure. With ``exit`` in its place
(commit a112324) the views were made again beside the sign-off run: the layout views in 318 s and the
timing models of SS, TT and FF in 200, 167 and 161 s, each in a session of its own. The sign-off run
itself was started by hand with the command that ``make signoff`` runs (``signoff run
signoff/comber_rxo.toml -j 8 --record``), as soon as the final stage had ended, so that it did not wait for
the views; ``make own-checks`` followed it.
