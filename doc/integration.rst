============================
Comber-RXO Integration Notes
============================

1. Block
========

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller. It is
hardened as one flat block, ``comber_rxo``, on the ASAP7 kit, with an 850 MHz core clock and an APB register
port on its own 100 MHz clock. TLPs enter on the west edge from the transaction layer, wait in a 1,024-entry
store of 16 SRAM macros and leave on the east edge to the application router. What is seen at the ports and
registers is specified in the Comber-RXO Interface Specification, and the design behind it in the
Comber-RXO Specification.

The block is not signed off. The sign-off run on the final layout of run r23 (the RTL of commit cecd987,
the flow of commit ca9792b from the ECO on) ended open with 26 checks passed, equivalence, gate
simulation, clocks and electrical among them. Hold, slew and capacitance are met at every corner, and
setup at SS misses by 18.9 ps on 18 endpoints (section 10). Sections 1 and 3.2 and the open items give
run r23's figures. The figures of sections 2 and 4 to 9 come from the final layout of run r21 (commit
554d072 from the ECO on), except where another run is named; run r23 has the same RTL and stage inputs up
to the detailed route, and its placement and clock tree gave the same figures, while its routes and ECO
differ. Timing figures rest on typical-only
SRAM models and are estimates (section 8).

The physical figures of the final layout of run r23 are given in the next table.

=================================  ==========================================================
Item                               Value
=================================  ==========================================================
Die                                250.722 x 193.320 um (48,469.6 um2)
Core                               248.562 x 191.160 um, 1.08 um inside the die on every side
Standard cells                     145,237 (17,658.0 um2), fillers and taps not counted
Macros                             16 (10,767.7 um2)
Utilization of the core            59.8%
Signal routing                     M2 to M7, nothing above M7
Supply mesh                        M8 and M9, supply pins on M9
Power at TT, sign-off workload     92.55 mW
=================================  ==========================================================

2. Ports and budgets
====================

2.1 Pins
--------

The 489 signal pins are placed by edge as in the next table. The west and east pins lie beside the logic
band, below the macro row. ``core_clk`` is at the middle of the south edge (x = 125.36 um), under the root
of its clock tree.

=====  ======================================================================  ====  =====
Edge   Ports                                                                   Pins  Layer
=====  ======================================================================  ====  =====
West   ``ing_*``, ``crd_*``                                                    181   M4
East   ``rel_*``                                                               188   M4
South  ``apb_*``, ``scan_*``, ``test_mode``, ``core_clk``, ``core_rst_n``      120   M5
=====  ======================================================================  ====  =====

The APB group on the south edge includes ``apb_clk`` and ``apb_rst_n``. The width, direction and function of
every port are listed in the Comber-RXO Interface Specification, section 2. Every output is driven by a
flop, and every input except ``rel_ready`` goes straight to a flop, apart from the buffers at the pins.

In run r21's layout no signal port meets logic directly. Placement puts a ``BUFx4_ASAP7_75t_R`` at the pin
of every port whose net reaches logic (287 ports), and the clock tree stage adds one at the pin of every
output whose driver lies more than 10 um from it (67 outputs, ``crd_valid`` and 66 ``rel_*`` bits). Each
clock port drives one ``BUFx12_ASAP7_75t_SL`` at its pin. A port whose net met only a buffer or an
inverter keeps that cell at its pin. Hold repair later put one or more ``BUFx2_ASAP7_75t_R`` between 214
inputs and their port buffers. The cells at the pins of run r21's final layout are given in the next table.

=========================================================  ===========================================
Ports                                                      Cell at the pin
=========================================================  ===========================================
``ing_*`` (177)                                            ``BUFx2_ASAP7_75t_R``
``rel_ready`` (3)                                          ``BUFx4_ASAP7_75t_SL``
Other inputs except the clocks (58)                        ``BUFx2_ASAP7_75t_R`` (37),
                                                           ``BUFx4_ASAP7_75t_R`` (21)
``apb_pwdata[30:25]``, ``apb_pwdata[23:21]``               none, not connected inside the block
``core_clk``, ``apb_clk``                                  ``BUFx12_ASAP7_75t_SL``
``rel_*`` outputs (185)                                    ``INVx1_ASAP7_75t_L`` (95),
                                                           ``BUFx4_ASAP7_75t_R`` (66),
                                                           ``BUFx2_ASAP7_75t_L`` (23),
                                                           ``BUFx6f_ASAP7_75t_L`` (1)
``ing_ready``, ``crd_valid``, ``crd_class`` (4)            ``BUFx4_ASAP7_75t_R`` (2),
                                                           ``INVx1_ASAP7_75t_L`` (2)
``apb_prdata``, ``scan_out`` (48)                          ``BUFx4_ASAP7_75t_R``
``apb_pready``, ``apb_pslverr``, ``apb_irq``               ``INVx1_ASAP7_75t_L``
=========================================================  ===========================================

2.2 Functional mode
-------------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and the top must keep
them low. The port budgets of the functional constraints are given in the next table. A budget is the
delay outside the block, counted from the mean arrival of the port's clock at the block's registers
(section 3.2), and the minimum delay is 0 on every port.

====================================================================  ====  ========  =======
Ports                                                                 Dir   Clock     Outside
====================================================================  ====  ========  =======
``ing_valid``, ``ing_hdr``, ``ing_prefix``, ``ing_prefix_valid``,     in    core_clk  470 ps
``ing_ptr``, ``ing_func``
``ing_ready``, ``crd_valid``, ``crd_class``                           out   core_clk  470 ps
``rel_ready``                                                         in    core_clk  590 ps
``rel_valid``, ``rel_hdr``, ``rel_prefix``, ``rel_prefix_valid``,     out   core_clk  590 ps
``rel_ptr``, ``rel_func``, ``rel_slot``, ``rel_class``, ``rel_err``
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,         in    apb_clk   4.0 ns
``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``          out   apb_clk   4.0 ns
``scan_in``, ``scan_en``, ``test_mode``                               in    core_clk  470 ps
``scan_out[14:0]``                                                    out   core_clk  470 ps
``scan_out[15]``                                                      out   apb_clk   470 ps
``core_rst_n``, ``apb_rst_n``                                         in    own       section 4
====================================================================  ====  ========  =======

The block keeps the rest of the period, 706 ps on the west ports, 586 ps on the east ports and 6.0 ns on the
APB ports, from which the setup uncertainty of 35 ps is taken. ``rel_ready`` passes the choice of its class
bit, an AND with ``rel_valid`` and a 2:1 select in front of every register that a transfer changes
(Comber-RXO Interface Specification, section 5.1), and its 586 ps covers that logic.

The budgets hold for the drives and loads in the next table, which are the same in both modes.

=====================================  ===========================
Ports                                  Drive or load
=====================================  ===========================
Every input                            ``BUFx2_ASAP7_75t_R``
East outputs (``rel_*``)               20 fF
Every other output                     6 fF
=====================================  ===========================

2.3 Shift mode
--------------

In shift mode ``scan_en`` and ``test_mode`` are held at 1, and both clock ports run at 10 ns in phase
(section 6). Every port is timed at the shift rate with the budgets in the next table.

=====================================================================  ====  ========  =======
Ports                                                                  Dir   Clock     Outside
=====================================================================  ====  ========  =======
``scan_in``                                                            in    core_clk  4.0 ns
``scan_out[14:0]``                                                     out   core_clk  4.0 ns
``scan_out[15]``                                                       out   apb_clk   4.0 ns
``ing_*``, ``rel_ready``, ``scan_en``, ``test_mode``, ``core_rst_n``   in    core_clk  4.0 ns
``ing_ready``, ``crd_*``, ``rel_*`` outputs                            out   core_clk  4.0 ns
``apb_*`` inputs, ``apb_rst_n``                                        in    apb_clk   4.0 ns
``apb_*`` outputs                                                      out   apb_clk   4.0 ns
=====================================================================  ====  ========  =======

The tester holds both reset ports deasserted from the first shift of a pattern to the last, because
``test_mode`` bypasses the reset synchronizers and a reset while shifting would clear the chains. The shift
constraints hold ``core_rst_n`` and ``apb_rst_n`` at 1 by case analysis, so they carry no timing in this
mode, and a reset is applied only outside shift mode.

3. Clocks
=========

3.1 Clock definitions
---------------------

The clocks of the two modes are given in the next table.

========  ========  ====================  ========================  =============================
Mode      Clock     Period                Uncertainty               Relation
========  ========  ====================  ========================  =============================
func      core_clk  1,176 ps (850 MHz)    35 ps setup, 8 ps hold    asynchronous to ``apb_clk``
func      apb_clk   10 ns (100 MHz)       35 ps setup, 8 ps hold    asynchronous to ``core_clk``
shift     both      10 ns (100 MHz)       35 ps setup, 8 ps hold    driven in phase by the tester
========  ========  ====================  ========================  =============================

Every crossing between the two functional clocks passes a synchronizer (Comber-RXO Specification, section
11.1). The constraints bound each crossing by one ``core_clk`` period (1,176 ps) without clock latency and
remove its hold check. In shift mode the APB-to-core crossings keep that treatment, while the core-to-APB
direction, which holds the lockup hop of chain 15, is timed for setup and hold. Cell and net delays carry a
5% early and late derate, and the macro arcs 10% (section 8). Sign-off times setup and hold at SS, TT and
FF.

3.2 Latency and skew
--------------------

Port budgets count from the mean arrival of the clock at the block's registers and not from the clock
port, so the top must include the block's insertion delay when it balances its own clock tree against the
block. The timing models carry each clock pin's insertion as minimum and maximum clock tree path arcs
(section 9).

The clock figures of run r23's final layout, with the sign-off parasitics, are given in the next table.
Insertion and tree skew come from the project's own clock tree check, which reads the late rising arrival
at every register and macro clock pin (Comber-RXO Own Sign-off Checks, section 3.6). Its skew is the spread
of those arrivals over the whole tree and not that of one launch and capture pair. The mean arrival and
port skew rows come from sign-off: its mean is that of every register's clock arrival taken midway between
the early and the late one, and the port budgets count from the register nearest that mean. Its port skew
is the largest distance of a port register's arrival from the mean, in functional mode; the port registers
are those that a port reaches or that drive a port, scan ports included.

=====================================  ===========================  ===============================
Figure                                 ``core_clk``                 ``apb_clk``
=====================================  ===========================  ===============================
Insertion delay at SS                  320.6 to 402.5 ps            85.2 to 89.1 ps
Tree skew at SS                        81.8 ps                      3.9 ps
Insertion delay at TT                  249.5 to 314.7 ps            65.2 to 69.3 ps
Tree skew at TT                        65.2 ps                      4.0 ps
Insertion delay at FF                  210.0 to 266.7 ps            54.0 to 58.3 ps
Tree skew at FF                        56.7 ps                      4.3 ps
Mean register arrival at SS, TT, FF    336.9, 260.1, 218.4 ps       81.3, 63.1, 53.0 ps
Port skew at SS, TT, FF                41.1, 35.5, 32.3 ps          2.0, 2.2, 2.5 ps
                                       (limit 58.8 ps)              (limit 0.5 ns)
Worst register clock pin slew at TT    51.6 ps                      -
=====================================  ===========================  ===============================

The port register farthest from the mean of ``core_clk`` is ``u_ingress.skid_tlp[12]`` at every corner
(378.0 ps at SS). From the 1st to the 99th percentile the register arrivals of ``core_clk`` spread
over 55.9 ps at SS (328.1 to 383.9 ps), 45.5 ps at TT and 39.7 ps at FF, within the skew budgets of 60 ps
at SS and 45 ps at FF (Comber-RXO Specification, section 11.3). The last register, 402.5 ps at SS, lies
outside that range.

No register or macro clock pin of run r23 exceeds the 60 ps limit at TT in either mode; the worst is
``u_ingress.i1_meta[52]/CLK`` at 51.6 ps. Both constraint sets hold clock-path slew to 75 ps at every
corner, which keeps TT under 60 ps (Comber-RXO Specification, section 11.1), and the flow builds the tree
to 65 ps at SS and repairs routed clock pins over 65 ps in the ECO. The project's own check finds no pin of
the tree over 75 ps at any corner. The worst is the input of ``clkbuf_0_clk_buffer``, the first buffer
after the root clock gate ``u_clock_ctrl.g_gate[2].u_gate``, at 70.8 ps at SS and 56.4 ps at TT; at FF it is
``macro_clkbuf_11/A`` at 54.3 ps. An electrical check outside the project read one clock pin of run r21
over 75 ps at SS where the own check read it at 66.7 ps; that check has not been run on run r23, so a
chip team that holds clock-path slew to 75 ps with its own extraction should check the pins above 70 ps
again.

4. Resets
=========

Both resets are active low and asynchronous at the port. Each is synchronized in its own domain by two
flops and applied synchronously, so its assertion and its release reach the logic two or three cycles of
that domain after they reach the port. The resets and their minimum assertion lengths are given in the
next table.

==============  ========  ==================================  ============================================
Reset           Domain    Synchronizer                        Minimum time low
==============  ========  ==================================  ============================================
``core_rst_n``  core_clk  ``u_core_reset``                    8 ``apb_clk`` periods (80 ns, 68 ``core_clk``
                                                              periods)
``apb_rst_n``   apb_clk   ``u_apb_bridge.u_apb_reset``        4 ``apb_clk`` periods (40 ns)
==============  ========  ==================================  ============================================

Both clocks must run during either reset, and ``core_clk`` must run at least as fast as ``apb_clk``. The
two resets may be asserted and released in any order and at any distance in time. The derivation of the
lengths is given in the Comber-RXO Interface Specification, section 12.3, and the behaviour of the ports
during and after each reset in sections 12.1 and 12.2.

In functional mode the wire from each reset port to the first flop of its synchronizer is bounded by one
``core_clk`` period (1,176 ps) without clock latency, and has no hold check. In shift mode the tester holds
both reset ports deasserted, and the constraints hold them at 1 (section 2.3). In run r21's layout
synthesis builds the scan-safe core reset that ``test_mode`` selects from two terms, one of the
synchronizer's last flop and one of ``core_rst_n``, which each reach 86 loads. Their buffer trees have up
to three and up to five levels.

5. Credit contract
==================

The block returns one header credit to the transaction layer for every TLP that it releases. The contract
is specified in the Comber-RXO Interface Specification, section 4.3, and its rules are summarized in the
next table.

============================================  ==============================================================
Event                                         Credit
============================================  ==============================================================
Transfer on the east port in cycle k          ``crd_valid`` high in cycle k + 1, with ``crd_class`` equal to
                                              that TLP's ``rel_class``
Any other cycle                               ``crd_valid`` low, so exactly one credit per released TLP
``crd_class``                                 Meaningful only while ``crd_valid`` is high (0 posted, 1
                                              non-posted, 2 completion)
Transfer in the last cycle before the         Credit returned in the first cycle of the reset
applied core reset
Core reset                                    TLPs held in the block are discarded and return no credit.
                                              ``crd_valid`` is low from the second cycle of the reset
Fatal error                                   Credit returned for every transfer made before ``rel_valid``
                                              fell. A TLP not transferred by then never returns one
APB reset alone                               No effect on the TLP ports or the credits
============================================  ==============================================================

Admission is held back by ``ing_ready`` alone and does not depend on the credits. ``ing_ready`` falls only
when no bank that may be written has a free entry, while the age throttle holds, after a fatal error and
during the core reset (Comber-RXO Interface Specification, section 4.1), and no TLP offered while it is
high is lost. The number of TLPs of each class that the transaction layer may keep in the block against the
1,024-entry store is given in the Comber-RXO Interface Specification, in its section on per-class TLP
limits.

6. Scan and test pins
=====================

The block has full scan in 16 chains, stitched by the flow after synthesis. The test pins are listed in the
next table.

=============  =====  ======================================================================================
Pin            Width  Function
=============  =====  ======================================================================================
``scan_en``    1      Shift enable of every scan flop and test enable of every root clock gate
``scan_in``    16     Chain inputs
``scan_out``   16     Chain outputs, tied low in the RTL and connected to the chains by the flow
``test_mode``  1      Static, bypasses both reset synchronizers so that each reset port acts directly
=============  =====  ======================================================================================

The chains are given in the next table. The 13,542 scan flops are ``SDFH`` flops, which have only an
inverted output, so a chain of odd length returns its bits inverted. The lengths are those of run r21's
final layout, and the library's stitch puts the longer chains first.

=========  ==========  =================================================  ============
Chains     Flops       Clock                                              Polarity
=========  ==========  =================================================  ============
0 to 5     847 each    ``core_clk``                                       inverted
6 to 14    846 each    ``core_clk``                                       not inverted
15         846         763 on ``core_clk``, lockup latch, 83 on           not inverted
                       ``apb_clk``
=========  ==========  =================================================  ============

In run r21's layout the clock tree stage stitches the chains again along the clock tree, so that most scan
hops join flops on one clock leaf (1,513 hops cross between leaves, against 7,487 in the order of the first
stitch). The core-domain
flops are taken in the order of a walk over the tree's leaves and cut into consecutive pieces, one a chain,
in the west-to-east order of the ``scan_in`` pins. Each chain starts at the flop nearest its ``scan_in`` pin
and ends near its ``scan_out`` pin. The APB-domain flops close chain 15 behind the lockup latch
``scan_lockup_15`` (a ``DLLx2`` on an ungated ``core_clk`` leaf, transparent while ``core_clk`` is low, with
its output net ``scan_lockup_15_q``). Because the tester drives both clocks in phase, a bit crosses the
latch within the cycle. No chain ends on the first flop of a synchronizer, and no chain ends on a flop that
drives a port other than its own ``scan_out``. The flow writes each chain's flops
in order, with its length and polarity, to ``build/comber_rxo/reports/scan_chains.txt``.

A load of the longest chain takes 847 shift cycles (8.47 us at 10 ns). The project's own scan check
shifted random bits through all 16 chains on run r21's final netlist in simulation (Comber-RXO Own Sign-off
Checks, section 3.1). Only the shift mode is constrained, so capture with ``test_mode`` high and
``scan_en`` low is not timed. The hold misses on scan hops and at the reset synchronizers in shift mode
are listed in section 10.

7. Power
========

7.1 Supply pins and grid
------------------------

The block has one supply domain with the pins ``VDD`` and ``VSS``. Each pin is the set of M9 straps of its
net, 47 for each net in run r21's abstract, running the height of the core. The grid is given in the next
table.

=======  ==========  ========  ========  ===========================================================
Layer    Direction   Width     Pitch     Use
=======  ==========  ========  ========  ===========================================================
M1, M2   horizontal  0.018 um  0.27 um   Cell rails at every row edge, VDD and VSS alternating
M5       vertical    0.12 um   5.4 um    Landing straps for the rails, and the macros' M4 supply bars
M8       horizontal  1.6 um    5.4 um    Mesh, VDD and VSS alternating
M9       vertical    1.6 um    5.4 um    Mesh and supply pins, VDD and VSS alternating
=======  ==========  ========  ========  ===========================================================

Via stacks join M2 to M5, M5 to M8 (at most seven cut rows) and M8 to M9. The M5 landing straps are a
departure from the requirement that power use M8 and M9 only (section 10). The abstract blocks every layer
from M1 to M9 over the whole die, so the top routes no signal over the block and connects to the supply
only at the M9 pins.

7.2 Bump assumptions
--------------------

The IR analysis feeds the mesh at bump sites with ideal supplies. The assumptions are given in the next
table, and ``make bumps`` writes the feed points from the floorplan database to
``signoff/comber_rxo.bumps.toml``.

============================  ========================================================================
Item                          Assumption
============================  ========================================================================
Bump grid                     50 um pitch, first row and column 25 um from the die origin
Nets                          VDD and VSS alternating as a checkerboard, VDD where the column and row
                              numbers add up to an even number
Pad                           16 um wide, feeding every M9 strap of its net under it, at the bump's
                              centre line
Sites                         20, 10 for each net
Feed points                   32 for VDD, 34 for VSS
Macro power                   1.6 mW for each 256x128, 0.9 mW for each 256x64 and 0.5 mW for each
                              other macro, 14.0 mW in all
============================  ========================================================================

The VDD sites are at (25, 25), (25, 125), (75, 75), (75, 175), (125, 25), (125, 125), (175, 75), (175,
175), (225, 25) and (225, 125) um, and the VSS sites at the other points of the grid. A chip that feeds
the block elsewhere, or through a grid of its own, must repeat the analysis with its own feed points.

7.3 IR drop
-----------

Static IR drop must stay within 3% on each rail. The figures of run r21's sign-off, with the feed points of
section 7.2 and the power at TT on the workload, are given in the next table.

=====  ====================  ======  ================================================
Rail   Drop                  Limit   Result
=====  ====================  ======  ================================================
VDD    1.94% (13.6 mV)       3%      met, worst at the west edge just below bank 0's
                                     header macro
VSS    1.60% (11.2 mV)       3%      met, worst beside bank 2's link register file
=====  ====================  ======  ================================================

These figures take the supply as ideal at the feed points. In a chip the drop of the top's grid, bumps and
package up to those points adds to the block's, so the 3% must be divided between the top and the block. At
run r21 the block uses 65% of it on VDD and 53% of it on VSS, which leaves the top 7.4 mV on VDD. A chip
budget that gives the block a smaller share needs a stronger block grid (section 10).

8. SRAM macro models
====================

The store uses the kit's macros in the next table, four of each, one in each bank.

=========================  =====  ============================================
Macro                      Count  Content
=========================  =====  ============================================
``fakeram_256x128``        4      TLP headers
``fakeram_256x64``         4      Meta words (stamp, queue, pointer, checks)
``fakeram7_256x32``        4      PASID prefixes
``fakeregfile_64x64``      4      Next links, written by mask
=========================  =====  ============================================

The kit gives these macros a typical Liberty view only, and the flow, sign-off and the timing models use
that one view at SS, TT and FF. The constraints derate the macro arcs by 10% early and late, against 5%
elsewhere. Every figure that rests on a macro arc is therefore an estimate, which includes the block's setup
slack, the worst paths of the store and the arcs of the timing models that pass through a macro. The
macro power of the IR analysis is an assumption, not a measurement.

The kit ships no layout for these macros, so their cells are empty in the GDS, and sign-off's LVS check
traced the metal to their pins with the macros as black boxes. A gate-level simulation of the block needs the
project's own models of the four macros, which have the kit's module and pin names.

9. Views
========

9.1 Files
---------

``make views`` runs the final stage first and then writes the hand-off views to ``build/comber_rxo/views/``,
as in the next table, and ``make views-check`` checks them (Comber-RXO Own Sign-off Checks, section 3.7).
None of them is committed.

============================================  ===========  ==================================================
File                                          View         Content
============================================  ===========  ==================================================
``comber_rxo.gds``                            GDS          Final layout with fillers, macro cells empty
``comber_rxo.lef``                            Abstract     Pins, M9 supply pins, every layer blocked
``comber_rxo.v``                              Netlist      Flat, with scan, clock tree, fillers and taps
``comber_rxo_ss.spef``, ``_tt``, ``_ff``      Parasitics   One extraction with the kit's single rule set,
                                                           written once for each corner
``comber_rxo_func.sdc``, ``_shift.sdc``       Constraints  Each mode as read on the extracted layout, with
                                                           propagated clocks
``comber_rxo_ss.lib``, ``_tt``, ``_ff``       Timing       One model for each corner, functional mode
``model_ss.sdc``, ``_tt``, ``_ff``            Constraints  The constraints each model was written from
============================================  ===========  ==================================================

The views of run r21 are exactly these 14 files. Its abstract holds 491 pins, the 489 signal pins of section
2.1 and the two supply pins, and its GDS is the final stage's layout unchanged.

9.2 Reading the views
---------------------

The kit has one set of extraction rules, so the three SPEF files hold the same extraction, and each says so
in a comment line. Each timing model is written by an OpenROAD run with only its own corner loaded, from
the hand-off netlist and that corner's SPEF, so the supply pins stay out of the model. Its constraints
(``model_<corner>.sdc``) give every input the transition that the constraints' driving cell produces at that
corner, but no driving cell, on the clock ports too, so that the top's own drivers are counted once. The
models cover the functional mode only, and their clock pins carry the block's insertion delay as minimum
and maximum clock tree path arcs.

The mode SDC views are written on the extracted layout with propagated clocks, so their port delays count
from the mean clock arrival at the registers, as sign-off counts them (section 3.2). The source constraints
``constraints/func.sdc`` and ``constraints/shift.sdc`` reach the same values through the sign-off
installation's ``sdc.tcl``.

The netlist keeps the flop names of the RTL (``u_release.rel_hdr[0]`` and so on), with the scan
connections and the clock tree that the flow added.

10. Open items
==============

The block is not signed off. Every known miss stands as a row of ``signoff/pending``, and the rows at run
r23 are given in the next table.

===========================  ====================================================================================
Row                          Status at run r23
===========================  ====================================================================================
``comber_rxo:slack``         Functional setup at SS -18.9 ps on 18 endpoints (TNS 0.093 ns), the worst from
                             the read data of bank 3's meta macro to ``u_depmatrix.dep[182]``. The ECO's repair
                             read +10.3 ps, and the full route of its changes lost 30.4 ps. Hold is met at
                             every corner in both modes
``power_grid_layers``        M5 landing straps under the M8 and M9 mesh, because the grid generator refused
                             every via stack from the rails through an M8 strap
``correlation``              Placement estimate 18.20% off the extracted delay at the median and 24.20% at
                             worst, against 5% and 15%
``stage_wns``                Global to detailed route lost 46.6 ps of setup against 20 ps
===========================  ====================================================================================

Clocks, electrical, equivalence, gate-level simulation, IR drop (VDD 1.91%, VSS 1.60%) and the hand-off
views' check (21 of 21) pass on run r23, and so do the project's checks of the register clock spread
(55.9 ps at SS, 39.7 ps at FF) and of the clock-path slew (70.8 ps at SS against 75 ps). Run r22, the same
layout up to the detailed route, failed port skew at SS (60.4 ps against 58.8 ps) after its ECO put clock
buffers in series on a late register's path; run r23's ECO feeds each new clock buffer from the net above
the old driver instead. An outside check's reading of one clock pin of run r21 over the 75 ps clock-path
slew limit has not been repeated on run r23 (section 3.2).
