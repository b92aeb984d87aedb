==================================
Comber-RXO Interface Specification
==================================

1. Overview
===========

Comber-RXO takes transaction layer packets (TLPs) from the transaction layer on its west edge, holds them in
a 1,024-entry store and releases them to the application router on its east edge in an order that obeys the
PCIe ordering rules. One TLP can be accepted and one released in every ``core_clk`` cycle. The router has one
ready signal per class, so it can hold back reads or completions while posted writes keep flowing. A header
credit is returned to the transaction layer for every released TLP. Registers for the ordering enables, the
slot map, status and counters are reached over APB on the south edge, on their own clock.

The block has one size parameter, ``NUM_SLOTS`` (12 as built, accepted range 12 to 18). It sets the number of
slots and of queues (3 x ``NUM_SLOTS``). No port width depends on it.

This document gives everything that can be observed at the ports and registers. The internal design is
described in the Comber-RXO Specification.

2. Ports
========

Every output is driven by a flop. ``ing_ready`` and ``rel_valid`` are also ANDed with the applied core reset
(section 12.2). Every input goes straight to a flop, except ``rel_ready``, which passes one select in front of
the east output register and the output buffer state (section 5.1). The clock column gives the clock to which
a port is timed.

The west edge carries ingress and credit return from the transaction layer, as listed below.

======================  =====  =====  ==========  ============================================================
Port                    Dir    Width  Clock       Description
======================  =====  =====  ==========  ============================================================
``ing_valid``           in     1      core_clk    A TLP is offered
``ing_ready``           out    1      core_clk    The block takes the offered TLP in this cycle
``ing_hdr``             in     128    core_clk    TLP header, DW0 in bits 127:96, DW3 in bits 31:0
``ing_prefix``          in     32     core_clk    PASID prefix
``ing_prefix_valid``    in     1      core_clk    ``ing_prefix`` holds a prefix
``ing_ptr``             in     12     core_clk    Payload pointer, carried unchanged
``ing_func``            in     3      core_clk    Target function (0 to 7)
``crd_valid``           out    1      core_clk    One header credit is returned
``crd_class``           out    2      core_clk    Class of the returned credit
======================  =====  =====  ==========  ============================================================

The east edge carries the release to the application router, as listed below.

======================  =====  =====  ==========  ============================================================
Port                    Dir    Width  Clock       Description
======================  =====  =====  ==========  ============================================================
``rel_valid``           out    1      core_clk    A TLP is shown
``rel_ready``           in     3      core_clk    Router ready, one bit per class (bit 0 posted)
``rel_hdr``             out    128    core_clk    TLP header as received
``rel_prefix``          out    32     core_clk    PASID prefix, zero when absent
``rel_prefix_valid``    out    1      core_clk    ``rel_prefix`` holds a prefix
``rel_ptr``             out    12     core_clk    Payload pointer as received
``rel_func``            out    3      core_clk    Target function as received
``rel_slot``            out    5      core_clk    Slot assigned at admission
``rel_class``           out    2      core_clk    Class (0 posted, 1 non-posted, 2 completion)
``rel_err``             out    1      core_clk    Header or prefix has an uncorrectable error
======================  =====  =====  ==========  ============================================================

The south edge carries the APB slave, scan and the clock and reset inputs, as listed below.

======================  =====  =====  ==========  ============================================================
Port                    Dir    Width  Clock       Description
======================  =====  =====  ==========  ============================================================
``apb_psel``            in     1      apb_clk     Select
``apb_penable``         in     1      apb_clk     Access phase
``apb_pwrite``          in     1      apb_clk     Write access
``apb_paddr``           in     12     apb_clk     Byte address
``apb_pwdata``          in     32     apb_clk     Write data
``apb_prdata``          out    32     apb_clk     Read data
``apb_pready``          out    1      apb_clk     Access ends in this cycle
``apb_pslverr``         out    1      apb_clk     Access ended with an error
``apb_irq``             out    1      apb_clk     Interrupt, active high level
``scan_en``             in     1      (shift)     Scan shift enable, also the clock gate test enable
``scan_in``             in     16     (shift)     Scan chain inputs
``scan_out``            out    16     (shift)     Scan chain outputs
``test_mode``           in     1      static      Bypasses the reset synchronizers for scan
``core_clk``            in     1                  Core clock, 850 MHz (1.176 ns)
``apb_clk``             in     1                  APB clock, 100 MHz, asynchronous to ``core_clk``
``core_rst_n``          in     1      async       Core reset, active low
``apb_rst_n``           in     1      async       APB reset, active low
======================  =====  =====  ==========  ============================================================

In functional operation ``scan_en`` and ``test_mode`` must be low, and ``scan_out`` carries no meaning.

3. Classes, slots and queues
============================

3.1 Classification
------------------

Each TLP is classified from the Fmt (DW0 bits 31:29) and Type (DW0 bits 28:24) fields of its header. The
class is reported on ``rel_class`` and on ``crd_class``. The next table gives the rule, in which the first
matching row applies.

================================  ==============================  ============
Fmt and Type                      TLPs                            Class
================================  ==============================  ============
Fmt 010 or 011, Type 00000        MWr                             0 posted
any Fmt, Type 10xxx               Msg, MsgD                       0 posted
any Fmt, Type 01010 or 01011      Cpl, CplD, CplLk, CplDLk        2 completion
anything else                     MRd, MRdLk, IO, Cfg, atomics    1 non-posted
================================  ==============================  ============

The attribute bits are taken from DW0. Relaxed ordering (RO) is bit 13 and ID-based ordering (IDO) is bit
18. The effective RO of a TLP is its RO bit ANDed with the RO enable of its function (``ing_func``) in
register FUNC_EN, and the effective IDO is formed in the same way with the IDO enable. Both are fixed when
the TLP is admitted, so a later change of FUNC_EN never affects a TLP already in the store (section 13 gives
the outcome for a write that meets traffic).

3.2 Slot lookup
---------------

The ID used for the slot lookup is DW1 bits 31:16 for every class (requester ID, or completer ID of a
completion). It is compared with the 16 entries SLOT_MAP[0] to SLOT_MAP[15] of the active map. An entry
matches when its valid bit is set and its ID equals the TLP's ID, where an entry with the bus and device bit
set compares only ID bits 15:3. The matching entry with the lowest number gives the slot. An ID that matches
no entry goes to DEFAULT_SLOT. The slot is reported on ``rel_slot``.

Each TLP belongs to exactly one queue, given by its slot and its class (queue number = class x
``NUM_SLOTS`` + slot). Two IDs that map to one slot are treated as one requester. They share the queue of
each class and are never separated by IDO.

4. West interface
=================

4.1 Ingress handshake
---------------------

A TLP is taken in every ``core_clk`` cycle in which ``ing_valid`` and ``ing_ready`` are both high. The block
samples ``ing_hdr``, ``ing_prefix``, ``ing_prefix_valid``, ``ing_ptr`` and ``ing_func`` in that cycle only.
The sender may raise, drop or change ``ing_valid`` and the data in any cycle, and the block makes no
assumption about their stability.

``ing_ready`` is a flop, so the block cannot withdraw it in the cycle in which it decides to stall. The input
stage therefore has a second (skid) entry that takes the TLP offered in that cycle. ``ing_ready`` is low
while the skid entry holds a TLP, so it falls in the cycle after the skid entry fills and rises in the cycle
after it empties. No TLP offered while ``ing_ready`` is high is lost. ``ing_ready`` is also ANDed with the
applied core reset, which makes it low in every cycle of the reset (section 12).

Admission stalls, and ``ing_ready`` can fall, only in the following cases:

* the store has no free entry in a bank that may be written in that cycle (section 13), which within the
  class limits of section 4.4 needs two full banks,
* the age throttle holds admission (section 6.3),
* a fatal error has stopped the block (section 11.3),
* the core reset is applied.

4.2 Stored fields
-----------------

The header, pointer and function are carried to the east port unchanged. A prefix is stored only when
``ing_prefix_valid`` is high. An absent prefix is stored as zero, and a stored zero is released as absent,
because a PASID prefix is never zero. A TLP offered with ``ing_prefix_valid`` high and ``ing_prefix`` equal
to zero is therefore released with ``rel_prefix_valid`` low.

4.3 Credit return
-----------------

For every TLP transferred on the east port in cycle k, ``crd_valid`` is high in cycle k + 1 with
``crd_class`` equal to that TLP's ``rel_class``. ``crd_valid`` is high for exactly one cycle per released TLP
and is low in every other cycle. ``crd_class`` is meaningful only while ``crd_valid`` is high. The credit of
a transfer in the last cycle before the applied core reset is still returned, in the first cycle of the
reset (section 12.2).

4.4 Class limits
----------------

A read or completion that the router holds off keeps its entry in the store for as long as it is held. If such
TLPs could fill the store, admission would stall for posted TLPs too, and a router that waits for a posted
write before it takes a read would never be served. The transaction layer therefore keeps the TLPs of each
class in the block within the limits in the next table. A TLP counts against its class from the cycle in which
it is taken on the west port through the cycle in which its credit is returned on ``crd_valid``, so a returned
credit can be used from the next cycle.

============  ======  ====================================================================================
Class         Limit   Enforced by
============  ======  ====================================================================================
posted        512     Initial posted header credits of the transaction layer
non-posted    256     Initial non-posted header credits of the transaction layer
completion    256     The read requester, which reserves room for every completion TLP of a read before
                      it issues the read
all           1,024   Sum of the three limits, the size of the store
============  ======  ====================================================================================

Lower limits are allowed. Within the limits the block never holds more than 1,024 TLPs, so the store never
fills, and held reads and completions never take the entries that posted TLPs need. Within the limits, the bank stall of section 4.1 can still hold a posted TLP in a cycle in which
two banks are full and every bank with a free entry is read.

The posted TLPs must also keep the rate of section 7 while the router holds reads and completions at their
limits. The show rule of section 5.2 provides this.

5. East interface
=================

5.1 Release handshake
---------------------

A TLP is transferred in every ``core_clk`` cycle in which ``rel_valid`` is high and ``rel_ready[rel_class]``
is high. The ready bits of the other classes have no effect in that cycle. The router may change any ready
bit in any cycle.

``rel_ready[rel_class]`` acts on the east output register and on the output buffer in the same cycle,
because the block must know of a transfer in the cycle in which it happens. This is the one input that
reaches logic beyond its first flop. It passes only the choice of the ready bit by ``rel_class``, an AND
with ``rel_valid`` and a 2:1 select in front of each register that a transfer changes.

5.2 Replacement of a shown TLP
------------------------------

When a shown TLP is not transferred, the next cycle shows either the same TLP, with every ``rel_`` output
unchanged, or another TLP that may be released at that moment under the rules of section 6. The replaced TLP
remains in the block and is shown again later. This is how a posted TLP passes a read or completion that the
router holds off. Once high, ``rel_valid`` stays high until a transfer, except when the core reset is applied
(section 12) and after a fatal error (section 11.3).

The class shown in the next cycle is chosen as in the next table. A class is a candidate when the head of its
output FIFO (Comber-RXO Specification, section 6), or the TLP that R2 writes into its empty FIFO, may be
shown. TLPs still in the store do not count. Each class has a refused flag, which is set in every cycle in
which the class is shown and not transferred and cleared by a transfer of that class. A transfer count gives
the transfers since a transfer last moved the east port to a class whose refused flag was set. It saturates at
7 and is cleared by such a transfer.

======================================  ==================================================================
Cycle                                   Class shown in the next cycle
======================================  ==================================================================
Transfer                                The next candidate class in round-robin order. A class whose
                                        refused flag is set takes part only when the transfer count is 7
                                        or no other class is a candidate
``rel_valid`` low                       The next candidate class in round-robin order
Shown TLP not transferred               The first candidate class after the shown one whose refused flag
                                        is clear, otherwise the first candidate class after the shown
                                        one, with the shown class last
======================================  ==================================================================

Classes follow the order posted, non-posted, completion and back to posted. The round-robin pointer moves with
the choices of the first two rows, except that a choice after a transfer that leaves out any refused candidate
keeps the pointer, so the held classes still take their turns in order. The transfer count is taken before the
transfer of that cycle is counted. A class whose ready bit is held low therefore does not stop the other
classes. The transfer count and the refused flags are loaded through the transfer select of section 5.1, like
the other east registers.

While the router holds non-posted and completion ready low and takes every posted TLP, and every class is a
candidate in every cycle, the east port repeats a pattern of 19 cycles: a non-posted TLP, 8 posted transfers,
a completion and 9 posted transfers. Posted TLPs then leave in 17 of every 19 cycles and in at least 8 of
every 9, and each held class is shown once in every 19 cycles. The class limits run of the testbench measures
0.89 against the 0.85 of section 7.

While only ``rel_ready[0]`` is high and the refused flags of both held classes are set, a held class that
stays a candidate is shown at least once in every 20 cycles, whatever the other classes hold. The extra
cycle follows a posted buffer that runs empty, which can leave the round-robin pointer on the held class
shown last.

5.3 Released fields
-------------------

Every admitted TLP is transferred exactly once. ``rel_hdr``, ``rel_ptr`` and ``rel_func`` equal the values
taken on the west port. ``rel_prefix`` equals the stored prefix and ``rel_prefix_valid`` is high when it is
not zero (section 4.2). ``rel_slot`` is the slot that the TLP got at admission and ``rel_class`` its class.
``rel_err`` is low unless section 11.2 applies. The ``rel_`` data outputs are meaningful only while
``rel_valid`` is high.

6. Ordering
===========

6.1 Pass rule
-------------

A TLP is older than another when it was taken on the west port in an earlier cycle. Write ro(X) and ido(X)
for the effective attributes of TLP X (section 3.1). X may pass an older TLP Y, that is be transferred while
Y has not yet been transferred, under the rules in the next table.

===========================  ==========================================================================
Case                         X may pass the older Y
===========================  ==========================================================================
same queue                   never (arrival order within a queue)
Y posted, other queue        only when pass(X, Y) holds
Y non-posted or completion   always, for any class of X in another queue
===========================  ==========================================================================

The condition pass(X, Y) is true when X is posted or a completion and ro(X) is set, or when ido(X) is set and
X and Y have different slots. A non-posted TLP never passes an older posted TLP by RO. Posted TLPs therefore
never wait for non-posted or completion TLPs, and non-posted and completion TLPs never wait for each other.

The rule is applied to transfers. A TLP that is shown and then replaced (section 5.2) has not been released.
The rule holds for any pattern of ``rel_ready``.

6.2 Progress
------------

While ``rel_ready`` is high for every class, the block releases a TLP in every cycle in which it holds a TLP
that may leave, apart from the short stalls listed in the Comber-RXO Specification, section 7.5, and no more
than 10 cycles pass without a transfer. The pick is round robin over the classes and, within a class, over the
slots. A queue head that may leave is therefore picked within 3 x ``NUM_SLOTS`` picks, and a non-posted or
completion TLP is never held indefinitely by a stream of younger posted TLPs.

6.3 Age throttle
----------------

Every TLP gets an 18-bit admission stamp, which is internal and numbers the TLPs in the order in which they
are taken. Admission stalls while the stamp of the TLP in I1, the last stage before admission (or, with I1
empty, the next stamp to be given), is 2^14 (16,384) or more past the stamp of any posted TLP that has been
admitted and not yet transferred. ``ing_ready`` falls once the skid entry fills, and STATUS bit 2 shows the
stall. Non-posted and completion TLPs may stay in the block for any time and never cause the stall. The
stall ends when the old posted TLPs have been transferred.

Every posted TLP is watched from its admission to its transfer, in the store, in the release stages and in
the output buffer, which holds the shown TLP. The stall is registered, so it holds from the cycle after the
point is reached. Up to then 2^14 - 1 TLPs can be admitted after the watched TLP, the last of them from I2
in the cycle in which the point is reached, and 4 more taken on the west port wait before admission (in the
skid entry and the stages I0, I1 and I2). A testbench can check the throttle with two bounds:

* the throttle does not hold admission while every unreleased posted TLP has fewer than 2^14 - 1 TLPs taken
  after it on the west port,
* while a posted TLP is unreleased, at most 2^14 + 3 (16,387) TLPs are taken on the west port after it
  (2^14 - 1 admitted and 4 held before admission).

For the first bound, a posted TLP that has just become the head of its queue counts as old as the posted
TLP before it in that queue until its own stamp has been read from the store, which can make the stall
begin a few cycles early.

7. Latency and throughput
=========================

A TLP taken into an empty queue, while no other TLP is in the block, is shown on ``rel_valid`` at most 10
``core_clk`` cycles after the cycle in which ``ing_valid`` and ``ing_ready`` were both high. The design
figure is 8 cycles.

The throughput figures in the next table hold with every ``rel_ready`` bit high and ``ing_valid`` high in
every cycle. A rate is TLPs released per ``core_clk`` cycle over a steady window. The design aims at one TLP
per cycle in each case, and 0.85 carries 64-byte writes at the Gen5 x16 rate.

====================================================================  ========  ================
Traffic                                                               Required  Measured
====================================================================  ========  ================
64-byte posted writes, one ID, one queue                              0.85      to be measured
mixed classes, slots, attributes and prefixes                         0.85      to be measured
posted writes from two or three slots, strictly ordered (RO, IDO 0)   0.85      to be measured
ingress alone, store not full                                         1.0       to be measured
====================================================================  ========  ================

Posted TLPs must keep 0.85 also while the router holds reads and completions at their class limits (section
4.4), with ``rel_ready[0]`` high and posted TLPs offered as fast as their credits allow.

8. APB interface
================

8.1 Protocol
------------

The APB slave follows the AMBA APB protocol with wait states and error response, without ``pprot`` and
``pstrb``. Every access is 32 bits wide, and an address with ``apb_paddr[1:0]`` not zero is an unused
address. An access begins with a setup phase (``apb_psel`` high, ``apb_penable`` low) and ends in the
access-phase cycle in which ``apb_pready`` is high. Every access has wait states, because it crosses to the
core clock domain and back.

The registers live in the core clock domain. Each access crosses over a request and acknowledge handshake and
ends at most 12 ``apb_clk`` cycles after its setup phase while ``core_clk`` runs at 850 MHz and ``apb_clk`` at
up to 300 MHz. The wait states (access-phase cycles with ``apb_pready`` low) measured in simulation are given
in the next table.

=====================  =====================  ===========
``core_clk``           ``apb_clk``            Wait states
=====================  =====================  ===========
850 MHz                100 MHz                7
850 MHz                300 MHz                7 to 9
100 MHz                100 MHz                12
=====================  =====================  ===========

A write takes effect in the core before ``apb_pready`` rises. Read data is sampled in the core once per access
and is valid on ``apb_prdata`` in the cycle in which ``apb_pready`` is high. ``apb_prdata`` is meaningful only
in the cycle in which ``apb_pready`` ends a read.

The slave starts an access in the first ``apb_clk`` cycle in which its APB side is out of reset, ``apb_psel``
and ``apb_penable`` are high and no earlier handshake is still completing. An access that the master holds
while the APB side leaves reset is therefore performed, or ended with ``apb_pslverr`` and no effect when the
APB side then sees the applied core reset. The APB side keeps sampling the applied core reset and the
acknowledge during its own reset, so it sees the core's state from its first cycle out of reset.

8.2 Error response
------------------

``apb_pslverr`` is high only in the last cycle of an access that met the core reset, and ``apb_prdata`` is
zero in that cycle. Such an access has no lasting effect, because a write that reached the core just before
the reset is cleared by the reset. An access that starts while the APB side sees the reset ends after one
wait state, and one during which the reset reaches the APB side ends within 7 wait states at the nominal
clocks. An access that ends with ``apb_pslverr`` low was performed exactly once. Section
12.4 gives the cycles in which each response can occur. Accesses to unused addresses and writes to
read-only registers end normally, with no effect, and unused addresses read as zero.

9. Register map
===============

9.1 Summary
-----------

The registers are listed in the next table. Addresses are byte offsets on ``apb_paddr``. Every register is
reset by the core reset only, and the APB reset leaves all of them unchanged. Reset values are given for
``NUM_SLOTS`` = 12. Bits not listed read as zero and ignore writes.

==========  ==============  ======  ===========  ====================================================
Address     Name            Access  Reset        Content
==========  ==============  ======  ===========  ====================================================
0x000       ID              RO      0x43525830   Identification ("CRX0")
0x004       PARAM           RO      0x0000240C   Slot and queue counts
0x008       STATUS          RO      0x00000008   Fatal, update pending, throttled, store empty
0x00C       ERR_STATUS      RW1C    0x00000000   Error flags
0x010       IRQ_ENABLE      RW      0x00000000   Interrupt enables
0x020       FUNC_EN         RW      0x000000FF   RO and IDO enables per function
0x024       DEFAULT_SLOT    RW      0x00000000   Slot for unmatched IDs, shadowed
0x040-07C   SLOT_MAP[0:15]  RW      0x00000000   Slot map entries, shadowed
0x080       ADMIT_COUNT     RO      0x00000000   Admitted TLPs
0x084       RELEASE_COUNT   RO      0x00000000   Released TLPs
0x088       CORR_COUNT      RO      0x00000000   Corrected single-bit errors
0x08C       UNCORR_COUNT    RO      0x00000000   TLPs released with ``rel_err``
0x090       STORE_LEVEL     RO      0x00000000   Entries in the store
==========  ==============  ======  ===========  ====================================================

9.2 ID and PARAM
----------------

ID reads 0x43525830. PARAM gives the size of the block, with fields as in the next table.

=====  ===========  =====================================================
Bits   Field        Value
=====  ===========  =====================================================
4:0    num_slots    ``NUM_SLOTS``
15:8   num_queues   3 x ``NUM_SLOTS``
=====  ===========  =====================================================

PARAM reads 0x0000240C at the built size of 12 slots.

9.3 STATUS
----------

STATUS shows the state of the core at the time the access is performed. Its fields are given in the next
table.

=====  ==============  =====================================================================================
Bit    Field           Meaning
=====  ==============  =====================================================================================
0      fatal           An uncorrectable link or meta error stopped the block (section 11.3)
1      map_pending     A slot map or DEFAULT_SLOT write waits to take effect (section 9.7)
2      throttled       Admission is held by the age throttle (section 6.3)
3      store_empty     The store holds no entry (STORE_LEVEL is zero)
=====  ==============  =====================================================================================

9.4 ERR_STATUS and IRQ_ENABLE
-----------------------------

ERR_STATUS records errors until software clears them. Writing 1 to bit 0 or 1 clears it, and writing 0 has
no effect. When the hardware sets a bit in the same cycle in which a write clears it, the bit stays set. Its
fields are given in the next table.

=====  ==============  ======  ======================================================================
Bit    Field           Access  Meaning
=====  ==============  ======  ======================================================================
0      corrected       RW1C    A single-bit error was corrected in some stored word
1      uncorrectable   RW1C    A TLP was released with ``rel_err`` set
2      fatal           RO      Copy of STATUS bit 0, not cleared by a write
=====  ==============  ======  ======================================================================

IRQ_ENABLE holds bit 0 (enable for ``corrected``) and bit 1 (enable for ``uncorrectable``). The interrupt is
described in section 10.

9.5 FUNC_EN
-----------

FUNC_EN holds the ordering enables of the eight functions, with fields as in the next table. The reset value
enables RO and disables IDO for every function. A write takes effect for TLPs admitted after it (section 13).

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
7:0    ro_en       Bit f enables RO for function f
15:8   ido_en      Bit 8 + f enables IDO for function f
=====  ==========  ==========================================================

9.6 SLOT_MAP and DEFAULT_SLOT
-----------------------------

SLOT_MAP[k] is at address 0x040 + 4k for k from 0 to 15, with fields as in the next table. DEFAULT_SLOT holds
only a slot field in bits 4:0. A slot value of ``NUM_SLOTS`` or more is stored as ``NUM_SLOTS`` - 1, and the
stored value is read back.

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
15:0   id          Requester or completer ID
20:16  slot        Slot for TLPs whose ID matches
24     bus_dev     Compare ID bits 15:3 only (every function of one device)
31     valid       Entry takes part in the lookup
=====  ==========  ==========================================================

9.7 Slot map update
-------------------

SLOT_MAP and DEFAULT_SLOT writes go to a shadow copy, and reads return the shadow copy. A write sets STATUS
bit 1. The shadow copy becomes the active map in the first ``core_clk`` cycle in which the block holds no
TLP (the store, the ingress stages, the release stages, the output buffer and the east output register are
all empty), and STATUS bit 1 clears in that cycle. A write in that same cycle is not part of the update and
stays pending for the next one. Admission never stalls for an update. An ID therefore never has TLPs in two
slots at once. Under continuous traffic an update can wait indefinitely, and software that needs it applied
lets the block drain.

A TLP uses the map that is active in the last cycle that it spends in the input register (I0), which is the
cycle after it is taken unless admission is held. Seen from the ports, the block is empty in a cycle when
every TLP taken on the west port in earlier cycles has been transferred on the east port.
For a write whose APB access runs from setup phase S to ``apb_pready`` cycle E, let F be the first empty
cycle at or after E. The map used by each TLP is then given in the next table, in which the first matching
row applies.

========================================================================  ==========
TLP taken on the west port                                                Map used
========================================================================  ==========
before S                                                                  old
after F + 2                                                               new
before F, with the block not empty in any cycle from S until taken        old
any other                                                                 either
========================================================================  ==========

A STATUS read whose access starts after F + 2 shows bit 1 clear unless a later write is pending, and a read
made while the block has not been empty since S shows it set.

9.8 Counters
------------

The counters are 32 bits wide, count up and wrap from 0xFFFFFFFF to zero. Writes are ignored. A read returns
the value of one cycle within the access. Their events are given in the next table.

==============  ========================================================================================
Counter         Counts
==============  ========================================================================================
ADMIT_COUNT     TLPs admitted into the store
RELEASE_COUNT   Transfers on the east port
CORR_COUNT      Stored words read with a corrected single-bit error, at most 2 counted in a cycle
UNCORR_COUNT    TLPs released with ``rel_err`` set
==============  ========================================================================================

A word is counted each time a read of it is decoded, and stored words are never rewritten. One flipped bit
therefore raises CORR_COUNT by one in a header or prefix word, and by one or none in a link word, which is
read only when the link chase needs it. In a meta word it raises CORR_COUNT by one at release and by one
for each read of the link chase, which reads the word at most once unless an earlier corrected word has
delayed that read. Up to five corrected reads can occur in one cycle, and those above 2 are counted in
later cycles.

The counters follow their events with the delays in the next table, counted in ``core_clk`` cycles from the
cycle of the event. ERR_STATUS bit 0 is set in the same cycle as CORR_COUNT changes, and bit 1 in the same
cycle as UNCORR_COUNT.

==============  ============================================  ============================
Counter         Event                                         First cycle that includes it
==============  ============================================  ============================
ADMIT_COUNT     Admission of the TLP from I2 into the store   Second after the event
RELEASE_COUNT   Transfer on the east port                     Second after the event
CORR_COUNT      Decode of the corrected word                  Third after the event
UNCORR_COUNT    Transfer on the east port                     Second after the event
STORE_LEVEL     Admission from I2, or the free in the cycle   First after the event
                after the release read
==============  ============================================  ============================

STORE_LEVEL bits 10:0 give the number of entries allocated in the store, from 0 to 1,024. A TLP is counted
from its admission until its entry is freed, in the cycle after the release read. It is not counted in the
ingress stages or the output buffer.

10. Interrupt
=============

``apb_irq`` is a level. It is high while the following core-domain expression is true, delayed by the
synchronizer into the APB domain (at most 4 ``apb_clk`` cycles)::

    STATUS.fatal or (ERR_STATUS[1:0] and IRQ_ENABLE[1:0]) != 0

It is cleared by writing 1 to the ERR_STATUS bits or by clearing IRQ_ENABLE, except the fatal part, which
only the core reset clears. ``apb_irq`` is low while the APB reset is applied and for two ``apb_clk`` cycles
after it.

11. Error reporting
===================

11.1 Corrected errors
---------------------

Every stored word (header, prefix, meta and link) is protected by SEC-DED. A single-bit error is corrected on
every read. The TLP leaves unchanged, CORR_COUNT counts the read and ERR_STATUS bit 0 is set. Flops are not
protected.

11.2 Uncorrectable header or prefix
-----------------------------------

A TLP whose header or prefix word has an uncorrectable error is released in its normal place with ``rel_err``
high. Its ``rel_hdr`` and ``rel_prefix`` hold the stored data and are not meaningful, and neither is its
``rel_prefix_valid``. Its ``rel_class``, ``rel_ptr`` and ``rel_func`` come from the meta word and its
``rel_slot`` from the queue it was picked from, so all four are correct. UNCORR_COUNT counts the TLP once, and
ERR_STATUS bit 1 is set.

11.3 Fatal errors
-----------------

An uncorrectable error in a link or meta word stops the block in the cycle after the word is read. STATUS
bit 0 and ERR_STATUS bit 2 are set from that cycle, ``apb_irq`` rises, and only the core reset clears them.
From then on the block behaves as follows:

* ``ing_ready`` is low from the cycle in which the block stops,
* ``rel_valid`` is low from the cycle after, whether or not the shown TLP was transferred,
* no TLP is picked, admitted or shown again, so every TLP not transferred by then is never released,
  including the one with the bad word and those in the ingress and release stages and the output buffer,
* a credit is still returned for every transfer made before ``rel_valid`` fell,
* the registers stay accessible.

12. Resets
==========

12.1 Reset behaviour
--------------------

Both resets are active low. Each is synchronized in its own domain by two flops and applied synchronously,
so both of its edges reach the logic two or three cycles of that domain after they reach the port. Both
clocks must run during either reset. The behaviour of each reset is given in the next table.

====================  ======================================================================================
Reset                 Effect while applied
====================  ======================================================================================
``core_rst_n`` alone  Every core flop is reset, every root clock gate is forced open, the store and
                      queues become empty (TLPs and credits in the block are discarded) and every register
                      returns to its reset value. ``ing_ready`` and ``rel_valid`` are low, and
                      ``crd_valid`` is low from the second cycle. The APB side keeps running and ends
                      every access with ``apb_pslverr``.
``apb_rst_n`` alone   The APB side of the bridge is reset. ``apb_pready``, ``apb_pslverr`` and ``apb_irq``
                      are low and no access is taken. The data path, the registers and both TLP ports keep
                      working, and a TLP shown on ``rel_`` stays shown.
both                  Both effects. The two resets may be asserted and released in any order and at any
                      distance in time.
====================  ======================================================================================

In ``test_mode`` the synchronizers are bypassed and each reset port acts on its logic directly.

12.2 Port timing at reset
-------------------------

No port takes a transfer while the logic behind it is in reset. The port-level timing is as follows:

* ``ing_ready`` and ``rel_valid`` are low from the third ``core_clk`` cycle after the cycle in which
  ``core_rst_n`` falls, and stay low while it is low. Transfers in the cycles before are normal, and the
  TLPs taken on the west port that have not been released are then discarded by the reset.
* ``crd_valid`` is low from one cycle later. It still returns the credit of a transfer made in the last
  cycle before ``rel_valid`` fell.
* ``ing_ready`` rises within 4 ``core_clk`` cycles after the cycle in which ``core_rst_n`` rises. A TLP
  offered in the first cycle after the reset is taken as soon as ``ing_ready`` is high.
* ``rel_valid`` stays low after the core reset until a TLP has been admitted.
* ``apb_pready`` stays low while ``apb_rst_n`` is low and for up to 3 ``apb_clk`` cycles after it rises. An
  access started in that time is held with wait states and then performed (section 8.1).

``ing_ready`` and ``rel_valid`` are ANDed with the applied core reset, which is why they fall without waiting
for their own flops to be reset.

12.3 Minimum reset lengths
--------------------------

``core_rst_n`` must stay low for at least 8 ``apb_clk`` periods (80 ns, 68 ``core_clk`` periods), and
``apb_rst_n`` for at least 4 ``apb_clk`` periods (40 ns). Both edges of a reset pass the same synchronizer,
so the applied reset lasts as long as the port pulse, within one period of its clock. The lengths are set by
the APB bridge handshake, which is the slowest thing that either reset must clear. The core pipelines need
only a few ``core_clk`` edges with the clock gates open. Both derivations assume that ``core_clk`` runs at
least as fast as ``apb_clk``, which holds in both modes.

The core reset must outlast the chain in the next table (worst case in each step). If it did not, the core
would leave reset while a request from before the reset is still high, and perform an access that the APB
side has already ended with an error.

=========================================================================  ========
Step                                                                       Time
=========================================================================  ========
Applied core reset seen by the APB side (one period to sample, 2 stages)   30 ns
APB side ends the access in flight and drops its request                   10 ns
Low request sampled by the core before the core leaves reset               1.2 ns
Uncertainty of the applied length (one ``core_clk`` period)                1.2 ns
Total                                                                      42.4 ns
=========================================================================  ========

The APB reset must outlast the chain in the next table, so that the APB side leaves reset with its request low
and the acknowledge low. A longer acknowledge only delays the first access, because no access starts while the
APB side sees it high.

=========================================================================  ========
Step                                                                       Time
=========================================================================  ========
Port pulse sampled at least once                                           10 ns
Request flop cleared at the first applied edge                             10 ns
Core side sees the low request and drops its acknowledge (4 cycles)        4.7 ns
Low acknowledge reaches the APB-side synchronizer input                    10 ns
Total                                                                      34.7 ns
=========================================================================  ========

Both minimum lengths are rounded up to whole ``apb_clk`` periods, the core reset with a margin of about 90%
because it also bounds the window of section 12.4.

12.4 Register access around a reset
-----------------------------------

The outcome of an APB access that meets a reset is given in the next table, in which the first matching
row applies. Cycles are ``apb_clk`` cycles, and an access is placed by its setup phase.

===========================================================================  ===============================
Access                                                                       Outcome
===========================================================================  ===============================
while ``apb_rst_n`` is applied                                               not taken, ``apb_pready`` low
in flight when ``apb_rst_n`` falls                                           abandoned, see below
4 or more cycles after ``core_rst_n`` falls, ending before it rises          ``apb_pslverr`` high, no effect
4 or more cycles after ``core_rst_n`` rises                                  normal
any other access that meets ``core_rst_n`` low or the 4 cycles after it      either response (section 8.2)
===========================================================================  ===============================

An access in flight when ``apb_rst_n`` falls can still end, normally or with ``apb_pslverr``, in the two or
three ``apb_clk`` cycles before the reset is applied. One that has not ended by then gets no ``apb_pready``,
since the master is expected to be reset with it. A write that is cut takes effect once if its request had
been raised before the reset was applied, and otherwise not at all, never with mixed address or data. If the
master still presents the access when the APB side leaves reset, the access is performed again and ends
normally, and a repeated write leaves the same register state. The core side completes a cut handshake by
itself, and the next access waits for that, so the reset never creates a false access.

13. Requests that meet
======================

The next table gives the outcome wherever two requests can meet on one queue, bank, entry, register or
reset, or states that the order is free. Cases that are internal are listed because they bound what a
testbench may see at the ports.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
Admission and pick on one queue in one cycle         The admission links behind the tail while the head leaves.
                                                     Order within the queue is kept
Admission into a queue whose only TLP is picked      In one cycle, the new TLP becomes the head at once and
                                                     leaves after the picked one, with no gap
Admission and pick on other queues in one cycle      Both proceed. The new TLP never waits for a head that
                                                     leaves in that cycle
Admission behind a lone head                         The new TLP becomes the first successor with no memory
                                                     read
Admission and release reads in one bank              The admission writes another bank. Admission stalls only
                                                     when no bank outside that cycle's reads has a free entry
Two reads of one meta bank (release and refill)      The refill waits one or more cycles. The release is not
                                                     delayed
Entry freed and allocated again                      An entry is freed in the cycle after its release read and
                                                     reused at the earliest in the next cycle, so it is never
                                                     written and read in one cycle
Link write and link read of one entry in one cycle   Does not occur. A link is read only for the fifth entry of
                                                     a queue of six or more, and the admission writes the link
                                                     of the tail
Two picks from one queue in consecutive cycles       Allowed. Order within the queue is kept
Store full (1,024 entries)                           Admission stalls until an entry is freed. Within the
                                                     class limits the store never fills, but the bank stall
                                                     of section 4.1 can still hold an offered TLP
Slot map or DEFAULT_SLOT write during traffic        Section 9.7
FUNC_EN write during traffic                         A TLP uses the enables in force in its last cycle in I0.
                                                     TLPs taken after ``apb_pready`` use the new enables. TLPs
                                                     taken before the setup phase use the old ones unless
                                                     admission stalled (section 4.1) between their transfer
                                                     and ``apb_pready``, and any other TLP uses either
IRQ_ENABLE write                                     Takes effect in the core before ``apb_pready``
Error flag set while a write clears it               The flag stays set
Counter event during a read                          The read returns the value before or after the event
Register access during the core reset                Section 12.4, ``apb_pslverr``
Register access during the APB reset                 Not taken (section 12.4)
APB reset during a transfer                          Section 12.4, the write takes effect once or not at all
Core and APB resets together                         Each acts as alone, in any order of edges
Two IDs in one slot                                  Treated as one requester, with one queue per class in
                                                     arrival order. IDO does not let them pass each other
One ID in two map entries                            The lower entry number wins
===================================================  ===========================================================
