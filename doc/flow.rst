================
Flow Library 1.0
================

1. Library
==========

The flow library takes a block from its RTL to GDS and hand-off views on the ASAP7 kit with Yosys,
OpenROAD and KLayout. It lives in ``flow/lib/`` and is driven by the make fragments ``flow/flow.mk`` and
``flow/back.mk``. A block adds one folder, ``flow/<block>/``, whose scripts run the stages by calling the
library's procedures and plain tool commands. Comber-RXO is the first block built on it.

This document describes flow library 1.0, the version held in ``flow/lib/VERSION``. The release commit of
Comber-RXO is tagged ``v1.0``, and the library at that commit is tagged ``flow-lib-1.0``. A change to a
procedure's arguments or to a make target raises the major number, any other change the minor number. A new block starts from ``flow/lib/`` and the two make
fragments at ``flow-lib-1.0``, with the block folder ``flow/comber_rxo/`` as its example.

The files of the library are given in the next table.

=====================  ===============================================================================
File                   Content
=====================  ===============================================================================
``setup.tcl``          Kit paths, threshold flavours, corners and Liberty lists, LEF lists, cell list,
                       stage margins, Liberty reading and layer RC, then the block's own ``setup.tcl``
``common.tcl``         Build and report folders, routing layers, loading and saving of stage databases,
                       constraint reading and checks, macro and supply checks, area and timing reports
``synth.tcl``          Yosys synthesis to the kit's cell list, clock gates mapped to the kit's ICG
``floorplan.tcl``      Site and taps, outline sizing, macro lookup, soft blockages and row cuts
``pdn.tcl``            Supply nets and the via cut pitches that the kit's deck accepts
``scan.tcl``           Scan flop swap and chain stitching by placement, with a lockup latch
``place.tcl``          Placement density and the layout picture
``cts.tcl``            Clock buffers, root clock gates, macro clock pins hung on the built tree
``route.tcl``          Routing layers and reserve, legalization on a routed design, extraction
``eco.tcl``            Change lists of a routed design, their application, legalization of the changed
                       cells and removal of the changed nets' wires
``finish.tcl``         Fill cells and GDS streaming
=====================  ===============================================================================

2. Starting a block
===================

A new block is set up in the following steps.

1. Add the RTL with a file list, and the constraints of each mode (``constraints/func.sdc`` and
   ``constraints/shift.sdc``). The constraints source the sign-off installation's ``sdc.tcl``, whose port
   budgets count from the mean clock arrival at the registers. The clock stage therefore reads the
   constraints again once the tree is built, and every later stage sets ``::clock_tree_built`` before it
   reads them.
2. Create ``flow/<block>/`` with the files of section 3, starting from a copy of ``flow/comber_rxo/``.
3. Set ``DESIGN`` to the block's name and ``BUILD`` to ``build/<block>`` in the top ``Makefile`` before it
   includes ``flow/flow.mk``. Without ``DESIGN`` the library's setup takes the only block folder under
   ``flow/``, and stops when there is more than one.
4. Write the sign-off configuration ``signoff/<block>.toml`` with the synthesized netlist
   ``build/<block>/1_synth.v``, the final database ``build/<block>/6_final.odb`` and the GDS
   ``build/<block>/6_final.gds``.
5. Run ``make gplace`` and the early sign-off on ``build/<block>/3_1_gplace.odb`` first, since continuous
   integration runs the flow through global placement only.

3. Block files
==============

3.1 Files and what they save
----------------------------

Every stage script of the block sources ``flow/lib/common.tcl`` and the library files that it needs, loads
the previous stage with ``load_stage`` and saves its own with ``save_stage``. The files of a block and what
each must do are given in the next table.

==================  ======================================================================================
File                What it must do
==================  ======================================================================================
``setup.tcl``       Set the variables of section 3.2. It is sourced at the end of the library's setup,
                    so it can also override a stage margin
``layer_rc.tcl``    The fitted layer and wire RC of section 7, written by ``make layer-rc``
``floorplan.tcl``   Load the netlist (``load_netlist``), size the outline (``core_outline``), create the
                    floorplan and tracks, place and fix every macro, cut the taps and place the pins, swap
                    the flops (``scan_swap``), source ``pdn.tcl``, pass ``check_macros`` and
                    ``check_supplies`` and save ``2_floorplan``
``pdn.tcl``         Call ``define_supplies``, define the grid with the library's via cut pitches and run
                    ``pdngen``. The supply pins must be M9 straps, which ``bumps.tcl`` reads
``gplace.tcl``      Read the functional constraints, pass ``check_constraints``, place globally, stitch
                    the chains (``scan_stitch``) to ``reports/scan_chains_place.txt`` and save
                    ``3_1_gplace``
``place.tcl``       Legalize, buffer every port that reaches logic (``buffer_ports``), build the buffer
                    trees of nets that case analysis holds constant with the case lifted, repair setup to
                    ``setup_margin_place``, save ``3_place`` and write ``report_timing_summary 3_place``
``clock.tcl``       Rename nets that share an instance's name (``separate_net_names``), build the clock
                    tree with the root gates fixed and sized (``size_root_gates``) and the macro clock pins
                    detached and hung on it, move the taps onto their loads (``center_clock_buffers``),
                    stitch the chains again along the tree (``scan_restitch``) to
                    ``reports/scan_chains.txt``, set ``::clock_tree_built`` and read the constraints
                    again, repair to the clock tree margins and save ``4_cts``
``groute.tcl``      Route globally with ``route_layers``, repair to the global route margins with
                    ``legalize_routed`` after each repair, check antennas and save ``5_1_grt``
``droute.tcl``      Route in detail, fail on an unrouted net, save ``5_2_route`` before extraction, since
                    extraction drops the router's patches, and extract it (``extract_routed``), which
                    writes ``5_2_route.spef`` for the ECO
``eco.tcl``         Read ``5_2_route.spef`` at each corner and then the constraints, so that the port
                    budgets count from the register that sign-off chooses, repair slew, capacitance and
                    unbuffered ports, repair clock pins over 65 ps (the constraints' clock-path limit
                    is 75 ps): a pin more than 40 um from a buffer gets a new buffer fed from the net
                    above that buffer, halfway between that net's driver and the pin, so that its path
                    keeps its number of buffers; a pin more than 40 um from a clock gate gets a buffer
                    in series only when over 75 ps, since it would delay the gate's whole branch; a
                    nearer pin gets a larger driver (``repair_clock_slew``); repair setup by threshold
                    swaps and then
                    hold with new and resized cells, write the changes with ``eco_write_changes`` to
                    ``5_3_eco_changes.txt`` and run ``eco_apply.tcl`` in an OpenROAD run of its own, with
                    ``ECO_SCOPE`` set to ``all``, or to ``threshold`` when the repair changed more nets
                    than ``eco_max_nets``, and again with ``threshold`` when the run with ``all`` fails,
                    its log kept as ``5_3_eco_all.log``. Its own database is thrown away
``eco_apply.tcl``   With ``threshold``, apply the threshold swaps to ``5_2_route`` by the database alone
                    and fail if any net loses its wires. With ``all``, apply every change to ``5_1_grt``
                    (``eco_apply_changes``), legalize the new and resized cells with every other cell
                    locked, give the changed nets new global routes and route the whole block in detail
                    (a stop on a pin without an access point removes that net's wires and routes again,
                    up to eight attempts, the later ones with the access points of the first). Fail on
                    any violation left, save ``5_3_eco``, extract it, read the constraints again and
                    report the clock pins over 65 and 75 ps (``5_3_eco_clock_slew.rpt``)
``finish.tcl``      Place the fill cells of every threshold flavour, pass the final checks, save
                    ``6_final``, stream the GDS (``stream_gds 6_final``), extract and read the
                    constraints again
``views.tcl``       With ``VIEW_STEP=layout`` write ``views/<block>.gds``, ``.v``, ``.lef``, one SPEF for
                    each corner, the functional SDC and each corner's model constraints, with
                    ``VIEW_STEP=shift`` the shift SDC, and with ``VIEW_STEP`` set to ``ss``, ``tt`` or
                    ``ff`` the timing model ``views/<block>_<corner>.lib`` in a run with only that
                    corner loaded
``bumps.tcl``       Read the database named by ``BUMP_ODB``, find the M9 straps under every bump site and
                    write the feed points to the TOML file named by ``BUMP_TOML``
==================  ======================================================================================

Every stage from placement on writes ``report_timing_summary <stage>``, because the project's stage slack
check reads ``reports/<stage>_timing.rpt``. The ECO writes it only when it changes the layout.

3.2 Block settings
------------------

The variables that the library reads from the block's ``setup.tcl`` are given in the next table, with the
values of Comber-RXO.

=========================  ==================================================  ======================================
Variable or call           Read by                                             Comber-RXO
=========================  ==================================================  ======================================
``design_name``            Every stage, synthesis top, build folder            ``comber_rxo``
``num_slots``              Synthesis, as the RTL's ``NUM_SLOTS``               12
``rtl_list``               Synthesis file list                                 ``rtl/files.f``
``add_macros``             LEF, Liberty and GDS lists                          the four macro masters
``core_clock``             Scan stitch, lockup latch clock, synthesis target   ``core_clk``
``apb_clock``              Scan stitch, the second clock domain                ``apb_clk``
``clock_ports``            Port buffers, ports left to the clock tree          ``core_clk apb_clk``
``async_inputs``           Scan stitch, chain ends                             ``core_rst_n apb_rst_n``
``sdc_func``               Synthesis target, every stage                       ``constraints/func.sdc``
``sdc_shift``              Own clock tree check                                ``constraints/shift.sdc``
``scan_enable``            Synthesis clock gate check, scan swap               ``scan_en``
``test_mode_port``         Placement and ECO, lifted with the scan enable for  ``test_mode``
                           the buffer trees of constant nets
``scan_in_port``           Scan stitch                                         ``scan_in``
``scan_out_port``          Scan stitch                                         ``scan_out``
``scan_chains``            Scan stitch                                         16
``scan_apb_chain``         Scan stitch, the chain that the second domain       15
                           closes behind the lockup latch
``scan_balance``           Scan stitch, largest share by which two chains may  0.05
                           differ in length
``synth_parameters``       Synthesis, top-level parameters                     ``NUM_SLOTS`` 12
``synth_kept_modules``     Synthesis, modules read apart and kept through      ``crx_output_select``
                           ABC, with their files
``clock_gate_module``      Synthesis, the RTL clock gate mapped to the kit's   ``crx_clock_gate``
                           ICG
``clock_gate_ports``       Synthesis, its clock, enable, test enable and       ``clk enable test_enable gated_clk``
                           gated clock
``signal_layers``          Routing layers of signals                           ``M2-M7``
``clock_layers``           Routing layers of clocks                            ``M4-M7``
``route_adjustments``      Global route track reserve by layer range           ``M2-M7 0.25``
``macro_clock_reach``      Clock tree, distance beyond which a macro clock     20 um
                           pin gets a second buffer
``macro_clock_pin_names``  Clock tree report, the macros' clock pins           ``clk rclk wclk``
``gds_allow_empty``        GDS stream, macro cells without layout              ``fake.*``
=========================  ==================================================  ======================================

4. Stages
=========

4.1 Make targets
----------------

The stages run in a fixed order, and each target first runs the stages before it. The targets, the
block's script of each stage and what the stage saves in ``build/<block>/`` are given in the next table.

=============  ===================  ================================  ==================================================
Target         Stage                Script                            Saves
=============  ===================  ================================  ==================================================
``synth``      ``1_synth``          ``flow/lib/synth.tcl``            ``1_synth.v``
``floorplan``  ``2_floorplan``      ``floorplan.tcl``, ``pdn.tcl``    ``2_floorplan.odb``
``gplace``     ``3_1_gplace``       ``gplace.tcl``                    ``3_1_gplace.odb``,
                                                                      ``reports/scan_chains_place.txt``
``place``      ``3_place``          ``place.tcl``                     ``3_place.odb``
``cts``        ``4_cts``            ``clock.tcl``                     ``4_cts.odb``, ``reports/scan_chains.txt``
``groute``     ``5_1_grt``          ``groute.tcl``                    ``5_1_grt.odb``
``droute``     ``5_2_route``        ``droute.tcl``                    ``5_2_route.odb``, ``5_2_route.spef``
``eco``        ``5_3_eco``          ``eco.tcl``, ``eco_apply.tcl``    ``5_3_eco.odb``, ``5_3_eco.spef``,
                                                                      ``5_3_eco_changes.txt``
``final``      ``6_final``          ``finish.tcl``                    ``6_final.gds``, ``6_final.odb``, ``6_final.def``,
                                                                      ``6_final.spef``
``views``      ``7_views``          ``views.tcl``                     ``views/<block>.gds``, ``.v``, ``.lef``, the
                                                                      SPEFs, ``_func.sdc``
``views``      ``7_views_shift``    ``views.tcl``                     ``views/<block>_shift.sdc``
``views``      ``7_views_ss``       ``views.tcl``                     ``views/<block>_ss.lib``
``views``      ``7_views_tt``       ``views.tcl``                     ``views/<block>_tt.lib``
``views``      ``7_views_ff``       ``views.tcl``                     ``views/<block>_ff.lib``
=============  ===================  ================================  ==================================================

Synthesis runs in Yosys and every other stage in OpenROAD, one tool run per stage. The first file in the
last column is the one that make checks after the stage.

4.2 Skipping a stage
--------------------

A stage is redone only when its hash changes. The hash is taken over the hash of the stage before it, the
tool's version (``yosys -V`` or ``openroad -version``), the thread count and the content of each input
file. A stage whose output exists and whose hash equals the stored one (``build/<block>/<stage>.sha256``)
is skipped, whatever the file dates say. The stored hash is removed before a stage runs, so an interrupted
stage runs again. Because every hash includes the one before it, a change reruns every later stage.

The inputs of a stage are the library's and the block's ``setup.tcl``, the library files that the stage
sources and its own block scripts. Synthesis and every stage from global placement on also take
``constraints/func.sdc``, and synthesis takes every file under ``rtl/``. The shift constraints are an input of
no stage, and the kit's files and the sign-off installation's ``sdc.tcl`` are not hashed, so a change of
either needs ``make clean``.

A stage fails when its tool exits with an error, when its log holds a line that starts with ``[ERROR``,
``ERROR:`` or ``Error:``, or when its output was not written. The log goes to ``logs/<stage>.log`` and the
run time to ``logs/<stage>.time``, and the stage's reports to ``reports/``.

4.3 Threads
-----------

Every stage runs on ``NUM_THREADS`` threads (8 by default). The detailed route and the ECO are the longest
stages and run alone, so they take ``ROUTE_THREADS`` (14 by default), and both counts are part of their
hash. The thread count is pinned so that placement and repair give the same result on every machine.

4.4 Other targets
-----------------

The other targets of the flow are given in the next table.

=====================  ======================================================================================
Target                 Work
=====================  ======================================================================================
``bumps``              Runs ``bumps.tcl`` on ``2_floorplan.odb`` and writes the bump feed points of the IR
                       analysis to the sign-off folder. It is not hashed, and its output is committed
``check-floorplan``    Holds the placed database (``CHECK_STAGE``) to the floorplan and scan targets
``picture``            Draws the placement density of a stage (``PICTURE_STAGE``)
``layout-picture``     Draws the cells and signal routing of a routed database (``LAYOUT_ODB``)
``drc-map-test``       Checks the violation map reader on its test reports
``own-checks``         Runs the project's own checks on the final database
``signoff``            Runs ``final`` and ``views``, then the sign-off command and the own checks
=====================  ======================================================================================

5. Kit setup
============

The library's ``setup.tcl`` scripts the kit's settings from the files installed under
``$FLOW_HOME/platforms/asap7``. They are given in the next table.

=====================  ======================================================================================
Setting                Value
=====================  ======================================================================================
Threshold flavours     LVT for synthesis, LVT, RVT and SLVT for repair
Timing corners         SS for setup and FF for hold in every stage, TT for power and timing models
Liberty                The kit's NLDM views of each flavour and corner
Cell list              The kit's cells less the fractional drives (``*xp*``, ``*x1p*``), the cells without
                       a layout view and the flops without a scan twin (``DFFHQx4``, ``DFFLQx4``,
                       ``DFFASRHQNx1``)
Special cells          ``ICGx1`` clock gate, ``DLLx1`` lockup latch, ``TIEHIx1`` and ``TIELOx1``, all LVT
Macros                 Added by ``add_macros``, each with one Liberty view for every corner
Signal and clock       M2 to M7 for signals and M4 to M7 for clocks, each signal layer with a reserve of a
layers                 quarter of its tracks
Rows and taps          Site ``asap7sc7p5t``, rows of 0.270 um, ``TAPCELL_ASAP7_75t_R`` every 25 um
Clock buffers          ``BUFx4``, ``BUFx8`` and ``BUFx12`` of SLVT, ``BUFx12`` at the root
Supply vias            V6 cuts at 0.078 um and V8 cuts at 0.114 um, which the kit's deck accepts
=====================  ======================================================================================

6. Stage margins
================

Each stage repairs timing to its own margin, which is also the most slack that it may lose to the next
stage. The margins of the library's ``setup.tcl`` are given in the next table.

==============  =======  ======  ========================================  ====================================
Stage           Setup    Hold    Covers                                    Used by
==============  =======  ======  ========================================  ====================================
Synthesis       150 ps   0 ps    Wires and placement still to come         Delay target of the logic mapping
Placement       80 ps    20 ps   Clock tree skew and latency               Setup repair of ``place.tcl``
Clock tree      40 ps    20 ps   Global route parasitics                   Setup and hold repair of
                                                                           ``clock.tcl``
Global route    20 ps    15 ps   Detailed route parasitics                 Setup and hold repair of
                                                                           ``groute.tcl``
Detailed route  20 ps    10 ps   Extraction at sign-off, and hold at the   Stage slack check only
                                 top
==============  =======  ======  ========================================  ====================================

The synthesis target is the clock period less the setup uncertainty and the synthesis margin, divided by
the late derate of 1.05, because the mapper sees no uncertainty, derate or wire. For Comber-RXO it is
(1,176 - 35 - 150) / 1.05 = 944 ps. No stage repairs hold to the placement and detailed route margins,
which only the stage slack check judges, and the ECO repairs setup to margins of its own, 20 ps by threshold swaps and 10 ps by other moves,
and hold to 5 ps. A block
overrides a margin in its ``setup.tcl``. Comber-RXO raises the placement setup margin to 100 ps, because
its link chase wires grow more than usual after placement.

7. Per-layer RC
===============

The parasitic estimates of placement, the clock tree and the global route take the resistance and
capacitance of every routing layer, and the placement wire RC, from the block's ``layer_rc.tcl``, which
``apply_kit_settings`` reads after the kit's ``setRC.tcl``. The file is written by ``make layer-rc`` from a
routed layout of the block and its sign-off extraction, and a block starts without it, on the kit's values.
The target runs two scripts of the library.

1. ``flow/lib/steiner_lengths.tcl`` times the routed database with one fF per micron and no resistance, so
   that each net's estimated wire capacitance is its placement Steiner length.
2. ``flow/lib/layer_rc.py`` reads the routed DEF and the SS SPEF, and fits each layer's resistance and
   capacitance per micron and each cut layer's resistance by non-negative least squares over every net of
   5 um or more, on relative error. The placement wire RC follows from the routed layer mix. Signal nets
   take their vias in series and are stretched by the ratio of routed to Steiner length, while clock wires
   carry the layers' resistance alone.

The file records the SHA-256 of the tech LEF and of the extraction rules, and every stage stops when either
differs, so the fit is made again when the stack changes. ``RC_RUN``, ``RC_ODB``, ``RC_DEF`` and ``RC_SPEF``
name the run and its files. A trial fit can be given to any stage or check through ``LAYER_RC``. The fit of
Comber-RXO and its effect on the delay correlation are given in the Comber-RXO Specification, section 15.

8. Library procedures
=====================

The procedures that a block's scripts call are given in the next table, by file.

=================  ===================================================================================
File               Procedures
=================  ===================================================================================
``setup.tcl``      ``add_macros``, ``kit_liberty``, ``read_libraries``, ``apply_kit_settings``
``common.tcl``     ``load_netlist``, ``load_stage``, ``save_stage``, ``read_constraints``,
                   ``check_constraints``, ``check_macros``, ``check_supplies``, ``report_area``,
                   ``report_timing_summary``
``floorplan.tcl``  ``core_outline``, ``macro_instances``, ``macro_size``, ``add_soft_blockage``,
                   ``cut_rows_in``
``pdn.tcl``        ``define_supplies``
``scan.tcl``       ``scan_swap``, ``scan_stitch``
``place.tcl``      ``place_density``, ``save_layout_image``
``cts.tcl``        ``fix_root_gates``, ``size_root_gates``, ``check_root_gates``,
                   ``center_clock_buffers``, ``detach_macro_clocks``, ``attach_macro_clocks``,
                   ``separate_net_names``, ``report_macro_clock_slew``
``route.tcl``      ``route_layers``, ``legalize_routed``, ``overflow_count``, ``extract_routed``
``eco.tcl``        ``routing_snapshot``, ``footprint_snapshot``, ``legalize_changed``,
                   ``destroy_changed_wires``, ``eco_write_changes``, ``eco_apply_changes``,
                   ``repair_clock_slew``, ``report_clock_slew``
``finish.tcl``     ``write_klayout_tech``, ``stream_gds``
=================  ===================================================================================

``read_constraints`` stops the stage on any warning while the SDC is read, because OpenSTA only warns when a
pattern matches nothing or a command is dropped. ``check_constraints`` stops it on an unconstrained
endpoint, a register without a clock or with several, a combinational loop or a faulty generated clock.
``extract_routed`` extracts with the kit's one set of rules and reads the SPEF at every corner, since one
read serves only the first corner's delays.
