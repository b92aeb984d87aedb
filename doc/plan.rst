========================
Comber-RXO Specification
========================

1. Function
===========

Comber-RXO is the receive TLP ordering engine of a Gen5 x16 multi-function PCIe endpoint controller, one per
controller. It accepts one TLP per cycle from the transaction layer, stores it in a 1,024-entry SRAM store,
links it into one of 3 x ``NUM_SLOTS`` virtual queues (a slot and a class each) and releases one unblocked
queue head per cycle to the application router, in an order that obeys the PCIe ordering rules. It is one
flat block on ASAP7 at 850 MHz with 16 SRAM macros. It was planned at about 50,000 standard cells, and the
latest synthesis gives about 2.5 times that (section 18).

What is seen at the ports and registers is specified in the Comber-RXO Interface Specification. This
document describes the design behind it, with its floorplan and clocking.

The names in the next table are fixed, because the sign-off limits use them.

============================  ===========================================================================
Item                          Name
============================  ===========================================================================
Level and top module          ``comber_rxo``
Clocks                        ``core_clk`` (1.176 ns), ``apb_clk`` (10 ns), asynchronous to each other
Modes                         ``func``, ``shift`` (both clocks 10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
Resets                        ``core_rst_n``, ``apb_rst_n``, active low
Port prefixes                 ``ing_`` and ``crd_`` (west), ``rel_`` (east), ``apb_`` and ``scan_`` (south)
Size parameter                ``NUM_SLOTS``, 12 as built, accepted 12 to 18, queues = 3 x ``NUM_SLOTS``
============================  ===========================================================================

The RTL has one module per file, and every SRAM, clock gate and synchronizer sits behind a wrapper. The
units are listed in the next table, hardest first.

==========================  ================================================================================
Unit                        Function
==========================  ================================================================================
``crx_depmatrix``           Dependency matrix M and age matrix A, stamp comparators, head check, age throttle
                            of the posted queue heads
``crx_queues``              Pointers, stamps and counts of each queue, link chase, meta reads and retry,
                            aged counts
``crx_release``             Pick, release stages, SEC-DED decode, class FIFOs, east output register, credits,
                            age throttle of the posted TLPs that it holds
``crx_output_select``       Transfer select in front of the east port registers
``crx_alloc``               Free bitmap, next free entry of each bank, write-bank choice, store level
``crx_ingress``             Input register with skid entry, classification, slot lookup, effective RO and
                            IDO, stamp, SEC-DED encode (I0 and I1)
``crx_admit``               Admission register I2
``crx_store_port``          Bank steering of store reads and writes
``crx_store``               Four banks (``crx_bank``) of four macro wrappers
``crx_regs``                Registers in the core domain
``crx_apb_bridge``          APB slave and request and acknowledge handshake
``crx_clock_ctrl``          Root clock gates and their enable flops
``crx_ecc_enc``             SEC-DED encoder
``crx_ecc_dec``             SEC-DED decoder
``crx_sync``                Synchronizer
``crx_reset_sync``          Reset synchronizer with scan bypass
``crx_clock_gate``          Clock gate wrapper
==========================  ================================================================================

2. Classification and slot map
==============================

The ingress stage I1 classifies each TLP from its Fmt and Type fields into posted, non-posted or completion,
with the rule in the Comber-RXO Interface Specification, section 3.1. The class is coded 0 (posted), 1
(non-posted) and 2 (completion). The queue number is class x ``NUM_SLOTS`` + slot, in 6 bits.

The slot comes from the ID in DW1 bits 31:16, looked up in the 16-entry slot map as in the Comber-RXO
Interface Specification, section 3.2. The lookup compares the ID with all 16 entries in parallel and takes
the lowest matching entry, and an ID that matches none goes to the default slot. The classification, the
lookup and the function enables are evaluated from the I0 register and loaded into I1 in the last cycle
that the TLP spends in I0, together with the queue number, the effective RO and IDO (the header bits ANDed
with the enables of the TLP's function) and the stamp. Both attributes are stored with the entry, so a later
change of an enable never affects a TLP that has reached I1.

Two IDs that share a slot are treated as one ID. This is the safe direction for IDO, because it can only
add ordering.

A slot map or default slot write goes to a shadow copy and sets the pending flag, even when the value is
unchanged. The core copies the shadow to the active map at the end of the first cycle in which the update
is pending and the block is empty, which means all of the following:

* the store has no allocated entry,
* I0, the skid entry and I1 hold nothing (a flop, valid from the start of the cycle),
* I2 is empty,
* no pick is in P, R0, R1 or R2,
* the class FIFOs are empty and ``rel_valid`` is low.

A shadow write in the copy cycle is not part of the copy and leaves the flag set. A TLP taken on the west
port in the copy cycle is looked up from I0 later, so it uses the new map. This holds only while the lookup
stays behind the I0 register. An ID therefore never has TLPs in two slots at once, and admission never
stalls for an update. A slot value of ``NUM_SLOTS`` or more is stored as ``NUM_SLOTS`` - 1 when it is
written, so the lookup uses the stored values as they are and never produces a slot that has no queue.

3. Ordering rules
=================

Each TLP belongs to one queue, given by its slot and class. Within a queue the linked list keeps arrival
order. Between queues, the head i of a queue must wait for an older head j of another queue exactly when j
is posted and pass(i, j) is false, where::

    pass(i, j) = (class(i) is posted or completion and ro(i)) or (ido(i) and slot(i) != slot(j))

Posted heads therefore never wait for non-posted or completion heads, and non-posted and completion heads
never wait for each other. Older means admitted earlier, and age is taken from the admission stamp (section
5).

The rule is kept in three places:

* within a queue, by the linked list,
* between queue heads in the store, by the dependency matrix (section 4),
* between TLPs that have been picked and wait in the output buffer, by a mask in each entry (section 6).

A TLP that is not at the head of its queue never needs its own check, because every entry behind a head has
the same slot, class and passing relation to other queues as the head, and is younger.

The ordering protocol is model-checked in Murphi, as described in the Comber-RXO Ordering Protocol Models.
The message model holds 2 slots, the three classes, class FIFOs of 2 entries and a router that may hold any
class off and takes a read only after a posted write. It checks the order rule at every pick and transfer,
loss and duplication, credits, buffer reservations and deadlock. Its results are given in the next table.

==================  =========  ===========  =======  ========
Model               TLPs       States       Time     Result
==================  =========  ===========  =======  ========
comber_msg          4          5,488,373    72 s     no error
comber_pipe         4          2,200,911    168 s    no error
comber_pipe, aged   3          274,239      17 s     no error
==================  =========  ===========  =======  ========

The pipeline model (release and promotion, cycle by cycle, with the matrices, successors, tagged reads, the
output buffer occupancy and aged heads) runs with 4 queues of the posted and completion classes. Copies with
one rule broken fail on the matrix invariant, and their traces are turned into directed tests. What the two
models leave out is listed in the Comber-RXO Ordering Protocol Models. The figures come from one run of
``make model``.

4. Dependency matrix
====================

4.1 State
---------

The matrix bit M[i][j] means that the head of queue i may not leave before the head of queue j. Only
columns of posted queues can ever be set, so M is built with 3 x ``NUM_SLOTS`` rows of ``NUM_SLOTS``
columns. The age bit A[q][j] means that the first successor of queue q is older than the head of queue j.
A is built for the rows of posted queues (every column) and for the posted columns of the other rows,
because every other bit would pair two non-posted or completion TLPs. The bits that are not built, and the
diagonal, are constant zero.

Each queue keeps the fields in the next table. The third and fourth successor pointers take the link read
output off the meta read address and the write-bank choice, and the stamp of the second successor gives a
promoted head its stamp in time for back-to-back picks.

=====================  ===========================================================================
Position               Fields
=====================  ===========================================================================
0 (head)               Pointer, stamp, RO, IDO, pending flag
1 (first successor)    Pointer, stamp, RO, IDO, pending flag
2 (second successor)   Pointer, stamp, RO, IDO, pending flag
3 and 4                Pointer
Queue                  Entry count, tail pointer, banks of the two entries before the tail, aged
                       count and candidate count (non-posted and completion queues)
=====================  ===========================================================================

A pending flag marks a stamp that has not yet been read from the meta word. The pick masks each head with
its blocked bit, which is the OR of its row over valid heads. The fill level of each queue is also held as
registered flags (one or more entries up to six or more), so the valid bits of the head and first successor
and the conditions of the refill and link reads come straight from flops.

4.2 Rules
---------

Three rules keep M safe:

1. Only a row write sets bits, and a row write defines the whole row. An exact row has a 1 for each valid
   posted head j of another queue that is older and may not be passed, where a pending head j counts as
   older. A conservative row has a 1 for every valid posted head of another queue.
2. Column updates only clear bits and never touch a pending row. A queue that empties clears its row and its
   column. A landed meta word of queue q narrows column q to the heads younger than its entry, but only when
   that entry is the current head of q or has already left q. A word for the first or second successor of q
   updates only A and the successor fields, because heads between the current head and that successor in
   age must still wait for the current head.
3. Each cycle's writes are computed against the heads as they will be after the cycle, including the I2
   admission and every queue that empties. Where a row write and a column update meet on one bit, the row
   write wins.

Every meta read is tagged with its queue and entry. A landed word fills the head, the first or the second
successor only if its entry holds that position after the cycle's pop and the position is still pending.
Otherwise it can only narrow the column under rule 2. No comparator uses a pending stamp.

4.3 How a head arrives
----------------------

A pick in cycle k is applied to the queue state at the end of cycle k + 1 (the pop). In cycle k + 1 the
head check already sees the queue with its first successor as head, the release read takes the old head's
pointer from the queue flops, and the queue issues its refill reads (section 7.3). A head arrives in one
of the ways in the next table, which gives the row and column that it gets.

=================================================  ========================================================
Arrival                                            Row and column
=================================================  ========================================================
Admission into an empty queue                      Exact row without a compare, because the new TLP is the
                                                   youngest in the store. Column zero
Admission while the only entry leaves              As above, through the admission bypass
Promotion of a filled first successor              The row holds the posted heads j that may not be passed
                                                   and have A[q][j] = 0, and the column is the old column
                                                   ANDed with row q of A. Both are applied by the check in
                                                   the cycle after the pick
Promotion of a pending first successor             Only when a refill read was delayed (section 7.4).
                                                   Conservative row and the old column, held until its own
                                                   meta word lands
Promotion of an aged first successor               Row zero. Its row of A is not used
Head becomes aged (section 5)                      Row written as zero, so the head waits for nothing
=================================================  ========================================================

The promotion with a filled successor keeps two strictly ordered posted streams from different slots
alternating at one TLP per cycle. The column of the released head clears one cycle after the pick, which
the requirements allow. A single stream is not slowed by a conservative row, because no other posted head
exists. Where a conservative row closes a cycle of waits with a held column, the cycle lasts only until the
pending meta word lands and the exact row replaces it.

A promotion also moves the second successor up to first successor. If its stamp is filled, its row of A
comes from a third bank of comparators (its stamp against every head). If it is still pending, it moves up
as a pending first successor, and its own landing writes the row of A. An admission fills positions 0, 1
and 2 of its queue with the stamp and attributes from I2, without a memory read, and positions 3 and 4 with
the pointer only.

5. Age window
=============

5.1 Stamp and compare
---------------------

Each TLP gets an 18-bit stamp in I1 from a counter that advances by one for each TLP taken into I2, so
consecutive admissions have consecutive stamps. The first TLP after the core reset gets stamp 0. The
current stamp (``stamp_now``) is the stamp of the TLP in I1, or the next stamp to be given while I1 is empty.
Two stamps are compared modulo 2^18, and entry e is older than entry f when stamp(f) - stamp(e), taken
modulo 2^18, lies between 1 and 2^17. The compare is correct when the two entries were admitted fewer than
2^17 admissions apart. The age of an entry is the number of admissions since its own.

The comparators in the design are listed in the next table. Each result that is kept pairs a posted TLP
with another TLP, or the current stamp with a stored one, because the other bits of M and A are not built.

==================================================  ==================================================
Compare                                             Used for
==================================================  ==================================================
Landed stamp against every head after the cycle     Row of a landed head, column narrowing, row of A
                                                    of a landed first successor
Every first successor against the landed stamp      Column of A of a landed head
Every first successor against the promoted head     Column of A of a promotion
Rising second successor against every head          Row of A of a promotion
Rising second successor against the landed stamp    Bit of that row for a head landing in the cycle
Current stamp against every posted head             Age throttle in ``crx_depmatrix``
Current stamp against posted picks in R0 to R2      Age throttle in ``crx_release``
and posted buffer entries
Current stamp against the mark stamp                Aged count maturity
==================================================  ==================================================

An admission into an empty queue needs no compare, and the class FIFOs of section 6 use none.

5.2 Posted throttle
-------------------

Admission stalls while any posted TLP that has been admitted and not yet transferred has a stamp 2^14
(16,384) or more behind the current stamp. Two registered flags watch the posted TLPs, and their OR stalls
I2 and drives STATUS bit 2. The flag in ``crx_depmatrix`` compares the current stamp with every posted queue
head, which also covers the successors, because they are younger than their head. The flag in
``crx_release`` compares it with the posted TLPs that the release side holds, as listed in the next table.

=================  ============================================================================
Place              Stamp compared
=================  ============================================================================
R0                 Stamp of the queue head that was picked, which is still in place in R0
R1                 The R0 stamp, registered
R2                 Stamp of the corrected meta word
Posted FIFO        Stamp kept with each of the 5 entries, which include the TLP shown on the
                   east port
=================  ============================================================================

Each posted TLP is therefore watched in every cycle from its admission to its transfer, and the stall
lasts until the old posted TLPs have been transferred. The flag is set in the cycle after the current stamp
reaches 2^14 past a watched stamp. In that cycle I2 can still admit the TLP whose stamp is 2^14 - 1 past
it, and the next TLP moves into I2, so at most 2^14 - 1 TLPs are admitted after a watched TLP and the
current stamp stops at most 2^14 + 1 past it. The bound that follows at the west port is derived in the
Comber-RXO Interface Specification, section 6.3. The throttle run of the testbench takes 16,386 or 16,387
TLPs after the oldest posted TLP over seeds 1 to 5.

A pending posted head carries the stamp of the entry before it in its queue, and so does a pick made from
it while it is in R0 and R1. Its age is then overstated, which can only stall earlier. From R2 on the stamp
comes from the meta word. A posted head waits only for older posted heads, so the oldest posted TLP is
always eligible, and the stall ends when the router takes posted TLPs.

5.3 Aged counts
---------------

Non-posted and completion TLPs can stay in the store for any time, because the router may hold a read or a
completion off indefinitely. They are kept out of the stamp compares instead. Each non-posted and completion
queue keeps an aged count and a candidate count, as described in the next table.

==================  ======================================================================================
Field               Meaning
==================  ======================================================================================
aged count          Number of entries at the front of the queue that are older than every posted TLP in
                    the store and every later one
candidate count     Number of entries the queue held when the candidates were last marked
==================  ======================================================================================

All queues mark their candidates at the same moment, so one mark stamp, the stamp counter value at the
mark, serves them all. The candidates mature when the stamp counter is 2^15 (32,768) or more past the mark
stamp. Each aged count then takes its candidate count, each candidate count takes its queue's entry count,
and the mark stamp takes the current stamp. Both counts are decremented, down to zero, on each release from
the queue. The head is aged while the aged count is at least 1, the first successor while it is at least 2,
and the second successor while it is at least 3. An aged head has an all-zero row, an aged first successor
is promoted with a zero row, and no comparator result is kept for an aged entry.

5.4 Proof of the window
-----------------------

Write S for the current stamp and d = 1 for the distance by which S can pass the throttle point before the
registered stall holds it (section 5.2). The maturity check is taken from S directly, and S advances by one
at a time, so a mark matures exactly when S is 2^15 past it. The bounds in the next table follow from the
rules above.

====  ====================================================  ==================================================
Step  Claim                                                 Reason
====  ====================================================  ==================================================
1     S is at most 2^14 + d past the stamp of every         Every posted TLP is watched from admission to
      unreleased posted TLP                                 transfer, and S stops once a watched stamp is
                                                            2^14 behind it and the stall is set
2     An entry becomes aged only if it is older than        At maturity S is 2^15 past the mark, so by step 1
      every unreleased posted TLP                           every unreleased posted TLP was admitted after
                                                            the mark, while every candidate entry was
                                                            admitted before it
3     S is at most 2^16 past the stamp of every non-aged    It was admitted after the previous mark, which
      non-posted or completion entry                        lies 2^15 before the current mark, and S is at
                                                            most 2^15 past the current mark
4     Every compare lies inside the half window             By the table of section 5.1 each compare pairs a
                                                            posted TLP or S with a non-aged entry, a posted
                                                            entry or a mark, so the distance is at most
                                                            2^16, below 2^17 by a margin of 2^16
====  ====================================================  ==================================================

Step 2 needs the maturity point (2^15) to lie above the throttle point plus d (2^14 + 1), and step 4 needs
twice the maturity point to stay below 2^17. Both hold with wide margins, which leaves room for a further
registered stage in either check. A throttle point of 2^16 with a maturity point of 2^15 would break step 2
(a read could become aged while an older posted write it may not pass is still in the store), and no
maturity point of 2^16 or more satisfies step 4.

6. Output buffer
================

The output buffer has 15 entries, organized as three 5-entry FIFOs, one for each class. A class never uses
another class's entries. Posted TLPs therefore always have 5 entries whatever the router holds off, and
each class alone sustains one TLP per cycle.

The pick reserves an entry in its class FIFO, and a class whose FIFO is full with its reservations is masked
from the pick. The reservation is held from the pick to the cycle after the transfer, as shown in the next
table, so one pick per cycle from one class needs exactly 5 entries.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
k      P: check and pick, entry reserved
k + 1  R0: header, prefix and meta read
k + 2  R1: macro outputs through the bank multiplexer, syndromes
k + 3  R2: correct, entry written
k + 4  Shown on ``rel_``, transferred at the end of the cycle
k + 5  Entry free for the pick of this cycle
=====  ==========================================================

When a non-posted or completion TLP is written into its FIFO, it records in a 5-bit mask every posted
entry then present that it may not pass. The mask is formed from the pass rule with the corrected RO and IDO
of its meta word and the slots of the posted entries, without a stamp compare. Every posted entry present
is taken as older, because one held by the router can be older than any compare covers, and one that is in
fact younger only delays the TLP (section 19). The TLP may be shown only while its mask is clear, and a
mask bit clears when that posted entry is transferred. Posted entries never wait for non-posted or
completion entries, so the masks of the posted FIFO are set only by the reset and stay zero.

The east output register shows one TLP at a time. It is a copy of the head of one class FIFO, and the FIFO
entry is freed by the transfer. When its class FIFO is empty, the register can load the word leaving R2
directly, as it is written into the FIFO, which is what keeps the loop of the table above at 5 cycles.

The block must know of a transfer in the cycle in which it happens, so ``rel_ready[rel_class]`` acts on the
output register and the FIFOs directly. Every register that a transfer changes is loaded from one of two
values, both formed from flops: the value for a transfer of the shown TLP in this cycle and the value for no
transfer. The transfer (``rel_valid`` and ``rel_ready[rel_class]``) selects between them in
``crx_output_select``, a 2:1 multiplexer in front of each of these flops, so ``rel_ready`` reaches the
registers through that select only. ``crx_release`` holds the four instances in the next table.

=====================  =====  =================================================================
Instance               Width  Registers
=====================  =====  =================================================================
``u_select_east``      193    Shown flag, ``rel_class``, round-robin class, refused flags,
                              transfer count, ``rel_hdr`` to ``rel_err``
``u_select_reserve``   9      Reservation counts of the three classes
``u_select_buffer``    68     Read index and fill of the three FIFOs, wait masks of the
                              non-posted and completion FIFOs
``u_select_credit``    2      ``crd_valid`` and the error flag of the credit
=====================  =====  =================================================================

The class shown next is chosen by the rule of the Comber-RXO Interface Specification, section 5.2. It is
round robin after a transfer, and after a refusal it prefers a class that the router has not refused since
that class's last transfer, which takes one refused flag for each class. After a transfer a refused class
takes part only when a 3-bit count of transfers, saturating at 7, has reached 7 since a transfer last moved
the port to a refused class, or when no other class is a candidate. A choice that leaves a refused class out
keeps the round-robin pointer.

A posted TLP therefore passes a read or completion that the router holds off. With two classes held off and
TLPs of every class waiting, posted TLPs leave in 17 of every 19 cycles, and every held class is still shown
in turn, at least once in every 20 cycles.

7. Pipelines
============

7.1 Admission
-------------

The admission pipeline has the three registers in the next table. A TLP taken on the west port in cycle c
is in I0 during cycle c + 1 and in I1 from cycle c + 2 when I1 is free or moves on in cycle c + 1.

=====  ============================================================================================
Stage  Content and work
=====  ============================================================================================
I0     West ports registered, with a skid entry for a stall decided late in the cycle. The
       classification, slot lookup, enables, stamp and SEC-DED encode of header, prefix and meta
       word are computed from this register
I1     The classified TLP with its meta word and check bits (``crx_ingress``)
I2     The TLP while its entry is allocated and its header, prefix and meta word are written in its
       bank, the link of the old tail is written (a masked 16-bit lane of the link register file) and
       its queue is updated (``crx_admit``)
=====  ============================================================================================

I1 moves into I2 (``i1_take``) when I1 is valid and I2 is empty or admits in that cycle. I2 admits when a
bank may be written, the throttle does not hold and no fatal error has occurred. The permitted banks depend
on the release read bank and the refill meta read bank of the cycle, which both come from flops through the
pop multiplexer. When I1 is held, a TLP taken in that cycle lands in the skid entry and ``ing_ready`` falls
in the next cycle. It rises again in the cycle after the skid entry has moved into I0. At most three TLPs
are held in the skid entry, I0 and I1, and none is lost or repeated.

The tail of the queue that the TLP in I1 joins, the banks of the two entries before the tail and the link
lane are looked up when I1 moves into I2 and held in flops in ``crx_queues``. An admission into the same
queue in that cycle is forwarded into them. The link write mask comes from one flop per bank and lane, each
driving 16 mask pins, and the same flops gate the link write data of their lane. The check bits of the link
word are encoded for the next free entry of every bank ahead of the bank choice, which then only selects
among them.

7.2 Release
-----------

The release pipeline has four stages. P checks the blocked bits and picks in one cycle. It masks each head
with its blocked bit, arbitrates round robin among the classes that have an eligible head and room in their
FIFO, and round robin among the slots within the chosen class, and registers the grant (one-hot queue, class
and slot). Each class keeps the slots after its last pick as a mask rather than as a slot number, so the round
robin within a class is two prefix-OR trees with no decoder between the ready bits and the grant. R0 reads the
head's pointer from the queue flops and reads the header, prefix and meta word of that entry. R1 takes the
macro outputs of the entry's bank through the bank multiplexer and computes, right behind them, the syndrome
of the meta word and the check bits of the header and prefix data. R2 corrects the meta word, joins the header
and prefix check bits from R1 with the corrected stored check bits, corrects those two words and writes the
class FIFO. A TLP admitted into an empty block is shown 8 cycles after the cycle in which it was taken (I0,
I1, I2, P, R0, R1, R2 and the output register), within the required 10.

7.3 Link chase
--------------

The link chase refills the five positions of a queue. At a pop the queue reads the meta word of the entry
that becomes its second successor (old position 3), which gives its stamp and attributes. When the queue
holds at least 6 entries it also reads the link of old position 4, which gives the new fourth successor.
The meta read address always comes from flops. The link read address is the link read output of the
previous cycle when the same queue popped then, and a flop otherwise. That is the only path from a register
file output to a read address, and the longest in the design (section 15). The link lane is decoded and
corrected before it is used as the next link address, so a single-bit link error costs no replay.

The chase reads the link of an entry only while that entry has a successor in its queue. The link of a tail
has not been written for its current use and may hold any value, including one that fails the check, so it
is never read. A link is read only at position 4 of a queue of six or more entries, and the admission
writes the link of the tail, so a link read and a link write of one entry never fall in one cycle.

A landed meta word is clean when its data bits encode again to the stored check bits, which is the
zero-syndrome test without the decode. The test is made on the output of each bank ahead of the bank
select, and a clean word is applied raw. A pending first or second successor takes the landed stamp and
attributes even when the word is not clean, because they are never read while the position is pending. Its
pending flag, the head and both matrices wait for the test. A word with a single-bit error is held and
applied, corrected, in the next cycle in place of that cycle's landing. The dropped landing stays pending
and is read again through the retry register (section 7.4).

Every choice of one queue's state (the popped queue, the queue of a landed word, the queue in I2 and the
retry candidate) is a one-hot AND-OR over the queues. Each queue works out from its own flops what a pop of
that queue would do: the release read bank, whether the refill read or the retry is issued, and the bank
that it reads. The one-hot pop select then only chooses among the results. The queues and matrices take the
pop select without its valid bit, so the select must be all zero in a cycle without a pop, as the P
register makes it. None of these selects adds a stage, a stall or a cycle of latency.

7.4 Memory ports
----------------

In one cycle there are at most one release read (header, prefix, meta), one refill meta read, one link read,
one admission write (header, prefix, meta) and one link write. The link register file has separate read and
write ports, so the link read and the link write always proceed. The single-port SRAMs of a bank can serve
only one of the others.

The allocator therefore writes into a bank other than those of the release read and the refill meta read of
that cycle (the permitted banks). Among the permitted banks it takes the one with the most free entries,
ties going to the lower bank, and it prefers a bank other than that of the entry three places ahead in the
same queue. The release read of an entry and the refill read of the entry three places behind it fall in
the same cycle, so this preference keeps back-to-back picks of one queue free of meta bank conflicts. It is
a preference only and never stalls admission.

When the refill meta read of a pop would use the bank of that cycle's release read, it is not issued. Any
head, first or second successor that is pending with no read in flight is read later from a retry register, in
a cycle with no conflict, and its stamp stays pending meanwhile. A retry that has waited one cycle takes
precedence over the next pop's meta read. An admission never leaves a read owed, because it fills the position
that it creates, so the retry candidates are worked out from the pop alone. The retry register takes them
round robin, starting from the queue after the last one whose retry was issued, so a queue that owes a read
waits for at most 3 x ``NUM_SLOTS`` - 1 retries of other queues. Within a queue the head goes first, then the
first and the second successor. A retry that has waited one cycle loses only to the release read of its bank.
When it loses twice in a row, the next pick is held, so the cycle after has no release read and the retry is
issued. Each retry is therefore issued within 5 cycles of the one before, and a head that becomes pending has
its meta read issued within 5 x 3 x ``NUM_SLOTS`` + 2 cycles (182 at 12 slots). Its stamp lands in the next
cycle, or in the one after with a corrected word.

The address of a header, prefix or meta macro follows the release read or the refill read of its bank when
there is one, and otherwise takes the write address. The bank choice of the write therefore reaches only
the enables. The address of a macro whose ``ce_in`` is low is not defined.

An entry is freed in the cycle after its release read (R1) and can be allocated again from the next cycle,
so it is never written and read in one cycle. Every refill read of an entry is issued while the entry is
still in its queue, which is before its release read.

7.5 Stalls and bypasses
-----------------------

The next table lists every stall and bypass of the design.

======  ============================================================================================
Kind    Case
======  ============================================================================================
stall   Admission, when no bank outside that cycle's release read and refill meta read has a free entry
stall   Admission, while a posted TLP is 2^14 or more stamps old, until it is transferred (section 5.2)
stall   Admission and pick, for good, after a fatal error
stall   Pick of a class, when its output FIFO is full with its reservations
stall   Refill meta read, one or more cycles, when its bank equals the release read's
stall   Pick, one cycle, after a waiting retry loses to the release read's bank twice in a row
stall   Landing of a meta word, one cycle, after a corrected word from the chase
bypass  The check after a pick uses the promoted head's row and column from A
bypass  An admission into a queue whose only entry leaves in the same cycle becomes the head directly
bypass  An admission fills positions 0 to 2 of its queue from I2, without a memory read
bypass  The link read output of one cycle is the link read address of the next in back-to-back pops
bypass  The output register loads the word leaving R2 when its class FIFO is empty
======  ============================================================================================

8. Entry store
==============

8.1 Words
---------

An entry number is 10 bits, {bank[1:0], index[7:0]}. Entry e of a bank is at address index[7:0] of the
bank's three SRAMs, and its link is lane index[1:0] of row index[7:2] of the bank's register file. Every
stored word is protected by SEC-DED, and the flops are not. The macros of one bank are listed in the next
table, with the instance path of each (b = 0 to 3), by which the flow and the floorplan find them.

=======================  ======  ===========================================  ====================================
Macro                    Bits    Content                                      Instance
=======================  ======  ===========================================  ====================================
``fakeram_256x128``      128     TLP header, check bits in the meta word      ``g_bank[b].u_bank.u_hdr.u_macro``
``fakeram7_256x32``      32      PASID prefix, zero when absent, check bits   ``g_bank[b].u_bank.u_pre.u_macro``
                                 in the meta word
``fakeram_256x64``       64      Meta word                                    ``g_bank[b].u_bank.u_meta.u_macro``
``fakeregfile_64x64``    64      Four 16-bit link lanes, written by mask      ``g_bank[b].u_bank.u_link.u_macro``
=======================  ======  ===========================================  ====================================

The instance paths are relative to ``u_store``. ``crx_store`` passes every port straight to the macro pins,
with no read multiplexer and no logic, and both clocks of the register file are the store clock
(``core_clk``). The read multiplexing across banks is done by the units that read, because only they know
which bank they read. The wrapper ports are given in the next table.

=========================  ===============================================================================
Wrapper                    Ports
=========================  ===============================================================================
``crx_sram_256x128``       ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``
``crx_sram_256x64``        as above
``crx_sram_256x32``        as above
``crx_regfile_64x64``      ``clk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``,
                           ``wdata[63:0]``, ``wmask[63:0]``
=========================  ===============================================================================

The meta word is laid out as in the next table. Its own check bits cover bits 56:0, which include the check
bits of the header and the prefix.

=======  =================  =======================================================
Bits     Field              Content
=======  =================  =======================================================
17:0     stamp              Admission stamp
23:18    queue              Queue number (class x ``NUM_SLOTS`` + slot)
35:24    ptr                Payload pointer
44:36    hdr_check          SEC-DED check of the header (128 + 9)
51:45    prefix_check       SEC-DED check of the prefix (32 + 7)
52       ro                 Effective RO
53       ido                Effective IDO
56:54    func               Target function
63:57    check              SEC-DED check of bits 56:0 (57 + 7)
=======  =================  =======================================================

A link lane holds the next entry in bits 9:0, a reserved zero in bit 10 and the SEC-DED check of bits 10:0
in bits 15:11. A prefix-valid bit is not stored, because a PASID prefix is never zero. An absent prefix is
zeroed on its way into I1, and its check bits cover the zero.

8.2 SEC-DED code
----------------

The code is a Hsiao code at every width. Column i of the check matrix holds the check bits that data bit i
alone produces, and check bit r is the XOR of the data bits whose column has bit r set. The columns are
chosen from the odd-weight values of the check width, weight 3 first, then 5 and so on. Within a weight
the candidates are taken in ascending order, and each next column is the first remaining candidate that
gives the smallest largest row weight once added. Columns go to data bits 0, 1, 2 and onwards in the order
in which they are chosen. A separate model of this rule reproduces the columns of the RTL at all four
widths. The encoder and the decoder each hold a copy of the column function, and the two copies must stay
identical. The resulting codes are listed in the next table.

=========  ==========  ==========  ======================================
Word       Data bits   Check bits  Data bits per check bit (row weight)
=========  ==========  ==========  ======================================
Link lane  11          5           7 in every row
Prefix     32          7           at most 15
Meta       57          7           31 in every row
Header     128         9           at most 55
=========  ==========  ==========  ======================================

The syndrome is the recomputed check XOR the stored check. The decoder treats a zero syndrome as no error,
a syndrome equal to a data column as a single error in that bit, which it flips, and a syndrome of weight
one as a single error in a check bit, which leaves the data unchanged. Every other syndrome is reported as a
double error with the data unchanged. For the 32-bit and 128-bit words this includes the odd syndromes that
match no column, which only three or more flipped bits can produce.

8.3 Simulation models
---------------------

The kit's register file model has the wrong ports for this use, so the project writes its own simulation
models of all four macros, with exactly the kit's module and pin names. Their behaviour is given in the
next table. The RTL must depend on neither the held output nor the unknown start value.

=========================  ===================================================================================
Model                      Behaviour at a rising clock
=========================  ===================================================================================
Single-port SRAM           With ``ce_in`` high, a write replaces the row and ``rd_out`` takes the old row.
                           With ``ce_in`` low, ``rd_out`` holds
Register file, read        With ``ren_in`` high on ``rclk``, ``rdata_out`` takes the old row, even when that
                           row is written at the same edge. With ``ren_in`` low, ``rdata_out`` holds
Register file, write       With ``wen_in`` high on ``wclk``, only the bits with ``wmask_in`` set take
                           ``wdata_in``
=========================  ===================================================================================

Rows start unknown, and an unknown address is not trapped. Faults are injected through the package
``crx_mem_fault_pkg``, which holds an armed flag and a 128-bit mask for each kind of word (0 header, 1
prefix, 2 meta, 3 link). When the flag of a kind is set, the next write to any model of that kind stores
its data XOR the mask, over the written bits only in the register file, and clears the flag at once, so a
second model that writes at the same edge stores clean data. A register file write consumes the fault even
when its mask covers none of the fault bits. Each injection prints one line with the time, the instance, the
kind, the row and the mask. The package must be compiled before the models, both in the testbench and in
the gate-level simulation's model list, and the RTL never imports it.

Verilator 5.046 triggers a virtual-interface member on every write rather than on a change (fixed upstream
after that release, Verilator pull request 7323). A testbench that connects the ports of the design to
interface members directly therefore fails in two ways. A port driven by gates (``ing_ready``, ``rel_valid``)
never settles, and gates fed by an input port are not always evaluated again, so a flop can load a stale
value. The testbench must connect the design through module-level signals. The RTL also reads ``rel_ready``
only inside flop processes, so that it does not depend on that connection.

The fakeram Liberty views are typical only. The constraints derate them by 10%, and every figure that rests
on them is marked as an estimate.

9. Error handling
=================

The response to each kind of stored-word error is given in the next table. Every corrected read counts in
CORR_COUNT and sets ERR_STATUS bit 0 (Comber-RXO Interface Specification, section 9).

==============================  =========================================================================
Error                           Response
==============================  =========================================================================
Single, header or prefix        Corrected in R2, TLP released unchanged
Single, meta at release         Corrected in R2 before the header and prefix are decoded with its check
                                bits
Single, link at the chase       Corrected before the pointer is used as the next link address
Single, meta at the chase       Applied corrected in the next cycle, in place of that cycle's landing,
                                which is read again later (section 7.3)
Double, header or prefix        TLP released in its normal place with ``rel_err``, with ``rel_ptr``,
                                ``rel_func`` and ``rel_class`` from the meta word and ``rel_slot`` from
                                the pick. UNCORR_COUNT and ERR_STATUS bit 1
Double, link or meta            Fatal error, whether the word was read by the chase or at R2
==============================  =========================================================================

Up to five corrected reads can occur in one cycle (header, prefix and meta at R2, link and meta at the
chase). The five flags are registered before the adder, to keep the decoders of the chase and of R2 off it,
so a corrected read is counted one cycle later than without them, from the third cycle after its decode. The
release unit reports at most 2 a cycle to the counter and carries the rest, up to 15, into later cycles.

A fatal error stops the block, because the queue structure can no longer be trusted. The fatal flag is set in
the cycle after the error. From then on no pick and no admission is made, and the ingress is held in reset, so
``ing_ready`` falls in the cycle in which the flag is set. The held reset clears the stamp counter while the
TLPs in the block keep their stamps, so the stamp of the stop cycle is kept and ORed into the current stamp,
and the age compares see no jump. ``rel_valid`` is low from the cycle after, and the TLPs in the release
stages and the class FIFOs are dropped. A TLP whose meta word at R2 is uncorrectable is neither written into
its FIFO nor shown. A credit is still returned for every transfer made before ``rel_valid`` fell. STATUS bit 0
and ``apb_irq`` are set, and only the core reset clears them. Words are not written back after a correction.

10. Registers
=============

The register map, with every field, reset value and side effect, is given in the Comber-RXO Interface
Specification, section 9. The registers live in the core domain in ``crx_regs``, so that the enables, the
slot map and the counters need no crossing of their own. The address decode uses all 12 address bits.
FUNC_EN and IRQ_ENABLE are not shadowed and take effect at the end of the write cycle. The interrupt is a
core flop, set one cycle after its inputs, and reaches ``apb_irq`` through a two-flop synchronizer. The
admission event comes late out of the allocator, so it is registered before the adder, and ADMIT_COUNT
includes an admission from the second cycle after it rather than the first. The counter timing seen over APB
is given in the Comber-RXO Interface Specification, section 9.8.

``crx_apb_bridge`` passes each APB access over a four-phase request and acknowledge handshake. It takes the
access in the first cycle in which ``apb_psel`` and ``apb_penable`` are high and the synchronized
acknowledge is low, raises its request, and ends the access with one cycle of ``apb_pready``. The address,
write flag and data are held stable in APB-domain flops while the request is high and are qualified in the
core by the synchronized request, which gives one ``acc_valid`` pulse per request, about 3 ``core_clk``
cycles after the request is raised. The read data is held in core flops while the acknowledge is high and
is captured by the APB side on the synchronized acknowledge. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are flops.

The request fields (address, write flag and data) have no reset. They load only at the start of an access,
while the request is low, so an APB reset never changes them under a request that the core may already
have seen. A version that reset them produced false reads at address 0. The reset of either side alone
therefore never creates a false transfer. The bridge holds immediate assertions only, because the
SystemVerilog front end of the synthesis tool rejects concurrent assertions and Icarus Verilog 13 does not
parse them. Synthesis reads the RTL with ``read_slang --ignore-assertions``, since otherwise the immediate
assertions become ``$check`` cells.

Bits 30:25 and 23:21 of ``apb_pwdata`` reach no register. Synthesis removes their flops, so they are unread
inputs of the top, and the structure check needs an allow entry for them.

11. Clocks
==========

11.1 Clock domains
------------------

``core_clk`` (850 MHz) clocks everything except the APB side of the bridge, which runs on ``apb_clk`` (100
MHz). The two are asynchronous, and every crossing is listed in the next table. Instance names are relative
to ``u_apb_bridge``, except the core reset synchronizer, which is ``u_core_reset`` at the top.

===========================  ==============  ===============================  ===================================
Signal                       Direction       Synchronizer                     Qualifies or selects
===========================  ==============  ===============================  ===================================
APB request                  APB to core     ``u_req_sync``, reset by the     Held address, write flag and data
                                             applied core reset               into ``crx_regs`` and the read
                                                                              hold register (``acc_valid``)
APB acknowledge              core to APB     ``u_ack_sync``                   Held read data into ``apb_prdata``
Applied core reset           core to APB     ``u_core_reset_sync``            The error response
Interrupt level              core to APB     ``u_irq_sync``                   ``apb_irq``
``apb_rst_n``                port to APB     ``u_apb_reset``                  APB-side reset
``core_rst_n``               port to core    ``u_core_reset``                 Core reset
===========================  ==============  ===============================  ===================================

``crx_sync`` has two flops for each bit (``STAGES`` = 2), all cleared while its synchronous reset is low at a
clock edge. Its first stage's input is gated by that reset, which the crossing check must accept as the
allowed gating signal. ``u_core_reset_sync`` and ``u_ack_sync`` have no reset, so that the APB side sees the
applied core reset and the acknowledge during its own reset and from its first cycle after it. The constraints
bound each crossing with a maximum delay of one ``core_clk`` period and no hold check. In shift mode, where
both clocks run in phase, the APB-to-core crossings keep that bound without a hold check, because every flop
takes SI; the core-to-APB direction, which holds chain 15's lockup hop, keeps its hold check. The tester holds
both reset ports deasserted from the first shift of a pattern to the last and applies a reset only outside
shift mode, because ``test_mode`` bypasses the synchronizers and a reset while shifting would clear the
chains. The shift constraints therefore hold both ports at 1 by case analysis.

Clock-path slew is held to 60 ps at TT at every clock pin. The kit's clock buffers drive a 1.40 times slower
edge at SS than at TT over their whole load range, while the wire part of a slew does not change with the
corner, so a slew of S at SS leaves at most S / 1.40 plus 0.29 of its wire part at TT. Both constraint sets
hold clock-path slew to 75 ps at every corner, which keeps TT at 57 ps with 10 ps of wire slew. The tree is
built to 65 ps at SS, which leaves 10 ps for the routed wires.

11.2 Root clock gates
---------------------

``core_clk`` enters at the middle of the south edge. Root-level clock gates in ``crx_clock_ctrl`` stop the
groups in the next table when they have no work, which is what the idle power target needs.

======  ==================================  ==================================================================
Group   Flops                               Open while
======  ==================================  ==================================================================
core    ``crx_queues``, ``crx_depmatrix``   A queue holds an entry or has a chase read in flight, the ingress
                                            or I2 holds a TLP, or the release side is not empty
admit   The I2 register                     The ingress holds a TLP or I2 is valid
buffer  R1, R2, class FIFO data, posted     A pick in this cycle, a pick in R0, R1 or R2, or a FIFO holds an
        stamps, indices and wait masks      entry
alloc   Free bitmap, next free entries,     I1 or I2 is valid, or a pop or a free occurs in this cycle
        store level
======  ==================================  ==================================================================

I0 and I1 (both in ``crx_ingress``), P, R0, the reservation counters, the output register, the credits, the
event counter inputs, the fatal flag, the registers and the synchronizers stay on the free-running clock.
The core group stays open until every chase read has landed, because a stale read held over a closed clock
could land on a reused entry.

Each enable is a flop set from the state of the previous cycle, with no logic after it, because a root gate
sees the clock about 250 ps before the leaf registers that it feeds. An enable launched by a leaf flop must
then reach the gate within 1,176 - 250 - 35 ps, less the gate's setup, which a flop output driving a short
wire meets easily. Every enable is forced on while the core reset is applied, because the resets are
synchronous and a closed gate would leave its flops unreset. The test enable of every gate is ``scan_en``.

``crx_clock_gate`` holds a latch, transparent while the clock is low, that holds the enable ORed with the
test enable, and its output clock is the clock ANDed with the latch. It holds nothing else, so synthesis can
replace it by ``ICGx1_ASAP7_75t_L`` with the enable on ``ENA`` and the test enable on ``SE``. The clock stage
sizes each root gate up to ``ICGx4_ASAP7_75t_SL`` once placement has fixed it, because an ``ICGx1`` drove
its branch's first buffer with 98.6 ps of slew at SS on run r14, over the 75 ps clock-path limit.

The macros' clock pins are joined to the register tree after it is built. Each pin branches from the
tree one level above the leaf buffers' feed, through a buffer beside the tree buffer that it leaves and,
when the pin is more than 20 um away, a second buffer beside the pin, so that its slew is one buffer's and
its latency near the flops'.

11.3 Skew budget
----------------

The tree is built so that the register clock arrivals of ``core_clk`` spread by at most 60 ps at SS and
45 ps at FF, counted from the 1st to the 99th percentile so that the root gates and a few stray leaves do
not set the figure. The FF figure follows from the shortest paths. A scan hop or a flop-to-flop path with no
logic arrives one clock-to-output after its launch edge, 40.9 ps for ``SDFHx1_ASAP7_75t_L`` at FF, and
must clear the capture flop's hold time (6.9 ps) and the 8 ps hold uncertainty, so such a path takes
26 ps of skew without a buffer, and one gate more (about 10 ps at FF) takes 36 ps. A spread of 45 ps
therefore leaves hold buffers to the pairs at the two ends of the distribution and to paths that start and
end next to each other on different branches. The SS figure is 5% of the period, which setup repair can
carry on the critical paths.

The tree builder puts each tap, the last branching buffer, at the centre of its sub-region, and where the
leaf buffers below sit at one edge, the tap's net spans the sub-region and clocks them late. The clock
stage therefore moves every tap that lies more than 15 um from the centroid of its loads onto it. In a
trial on run r14's placement the spread came to 59 ps at SS (333.5 to 392.8 ps) and 41 ps at FF (178.4 to
219.4 ps), against 85 ps at SS before (362.0 to 446.6 ps). Run r15's tree, built this way, spreads by
64.9 ps at SS (305.1 to 370.0 ps), 4.9 ps over the budget, and 50.7 ps at FF (196.6 to 247.2 ps), 5.7 ps over,
as the own clock-tree check reads them on its clock tree database with placement parasitics. Its hold
repair inserted 1,782 buffers besides the scan hops' 5,961, against 8,004 and 5,965 on run r14 (record r15,
section 3). The 27 registers over 390 ps at SS (``u_ingress.i1_meta``, ``u_release.pop_select``, two of
``rel_hdr`` and ``u_alloc.free_count``, up to 429.2 ps) were not traced on run r15. In the trial the
latest leaves hung behind the long-wire buffers that the tree builder inserts.

12. Resets
==========

Each reset is synchronized in its own domain by ``crx_reset_sync`` and applied synchronously, since no
ASAP7 scan flop has an asynchronous reset. The synchronizer is two flops with no reset of their own, so both
the assertion and the release reach the logic after two clock edges, and the clock must run during the
reset. In ``test_mode`` the synchronizer is bypassed, so that scan controls the reset directly.

``core_rst_n`` resets the whole core domain, including the registers, and forces every root clock gate open.
``ing_ready`` and ``rel_valid`` are ANDed with the applied core reset, so no transfer is taken while it is
applied. The flop behind ``ing_ready`` is set by the reset, so ``ing_ready`` rises in the first cycle after
the applied reset ends. The ingress reset is also held after a fatal error (section 9). The APB side sees the
applied core reset through a synchronizer and ends every access with ``apb_pslverr`` while it lasts.
``apb_rst_n`` resets only the APB side of the bridge, apart from the core reset and acknowledge synchronizers.
The core keeps running with its registers, and a handshake cut by the APB reset is completed by the core side
when it sees the request fall.

The behaviour of each reset alone and together, the minimum lengths (8 ``apb_clk`` periods for the core
reset, 4 for the APB reset) and their derivation are given in the Comber-RXO Interface Specification,
section 12.

13. Scan
========

Full scan uses 16 chains, balanced within 5%, stitched by placement and stitched again along the clock tree
once it is built. At the 12,910 flops of the first
synthesis (section 18) a chain holds about 810 flops, so a load takes about 8.1 us at the 100 MHz shift
clock. The flow replaces every
``DFFHQN`` flop by the kit's ``SDFH`` scan flop of the same drive. These have only an inverted output, so the
chains invert along their length, and the scan patterns account for it.

The flops of the APB domain form one segment at the end of chain 15, behind a lockup latch, so that the
skew between the two clocks in shift mode cannot cause a hold failure. No chain ends on the first stage of a
synchronizer. The clock gates take ``scan_en`` as their test enable, and ``test_mode`` bypasses the reset
synchronizers. ``scan_out`` is tied low in the RTL and rewired by the scan stitch.

A scan hop carries the skew between the clock leaves of its two flops as a hold margin, and the stripes of the
first stitch put neighbours on different leaves on most hops (run r12 left 12,520 hold buffers, 76% of them on
scan hops, and its clock tree stage took 13,280 s, mostly in hold repair). After the tree is built, the flow
walks it from each clock port, taking the flops of a leaf in nearest-neighbour order and the branches of each
buffer in the order of their flops' mean x, so that the walk sweeps the block from west to east. The walk is
cut into chains of the first stitch's lengths in the order of their ``scan_in`` pins, and each chain starts at
its flop nearest the ``scan_in`` pin and ends at the fit flop nearest the ``scan_out`` pin, since both ports
are timed in functional mode. A flop behind a leaf that the tree reaches through a long-wire buffer ends no
chain, because its clock arrives well after the other port registers'. Neighbours then share a leaf buffer
except where the walk moves on. On run r14's tree the stripes left 7,380 of the 13,484 hops between leaves,
and the walk 1,509.

The flow's cell list is derived from the kit's libraries. It removes the fractional-drive cells (``*xp*``,
``*x1p*``) for pin access, as the platform does, and keeps the kit's ``SDFH*`` scan flops and ``ICG*`` clock
gates, which the platform's own list leaves out only because its flow inserts neither. If the first DRC run
shows a rule that these cells break, scan falls back to ``DFFHQN`` with an ``AO22`` select and the gates to
a latch and AND.

14. Power grid
==============

14.1 Structure
--------------

The power mesh uses M9 (vertical) and M8 (horizontal) straps, joined by via stacks to the M1 and M2 rails and
to the macros' M4 pins. Signals use M1 to M7 only. The IR analysis feeds the mesh at bump sites on a 50 um
pitch, alternating VDD and VSS, and adds the macro power in the next table.

=======================  =====  ========  =========
Macro                    Count  Each      Total
=======================  =====  ========  =========
``fakeram_256x128``      4      1.6 mW    6.4 mW
``fakeram_256x64``       4      0.9 mW    3.6 mW
``fakeram7_256x32``      4      0.5 mW    2.0 mW
``fakeregfile_64x64``    4      0.5 mW    2.0 mW
Total                    16               14.0 mW
=======================  =====  ========  =========

14.2 IR budget
--------------

Static IR drop must stay within 3% on each rail, 18.9 mV at the 0.63 V slow corner. The block is flat, so
the whole limit belongs to it. The budget is divided as in the next table.

================================================  ======  ========
Part of the path                                  Share   Drop
================================================  ======  ========
M8 and M9 mesh from the bump to the worst point   40%     7.5 mV
Via stacks from M9 to the rails and macro pins    20%     3.8 mV
M1 and M2 rails between two M9 straps             40%     7.6 mV
Total                                             100%    18.9 mV
================================================  ======  ========

The standard-cell power comes from the activity of the sustained workload run and is to be measured. The grid
is sized for an assumed 60 mW of cell power at full load, spread over the logic band at no more than about 3
uW per um2, and the IR analysis checks the result. A VDD rail feeds the rows on both sides (0.54 um of
height), so it carries about 2.6 uA per um. The M1 and M2 rails in parallel have about 28 ohm per um (from the
kit's per-layer resistance), and a rail fed at both ends of a length L drops j R L^2 / 8. The rail share of
7.6 mV allows an M9 strap pitch of up to about 29 um, and the grid keeps it at 25 um or less for margin. A
stack at each crossing then carries about 65 uA, and with about 80 ohm for a single-cut stack from M2 to M9 it
needs at least two cuts on every via level to stay within its share. The mesh share sets the width of the M8
and M9 straps, which the IR analysis confirms.

The worst drop of run r13 (VDD 21.2 mV, 3.03%, against 1.0% to 1.6% in the logic around it) lay at the
supply pins of the link register files, whose current enters through their M4 bars. A register file is
8.36 um wide, so the core grid's M5 landing straps, 5.4 um apart, cross it only once or twice per net. The
four register files therefore get a macro grid of their own, with M5 straps at a quarter of that pitch
joined to their M4 bars and to the M8 mesh, and the other macros keep the core straps. On run r13's final
layout with sign-off's solver, powers and feed points this takes VDD to 18.9 mV (2.70%) and VSS from 18.1 to
12.5 mV (record r14, section 2).

15. Timing budgets
==================

The timing budgets follow from the requirements, as in the next table. Figures that rest on the macro
models are estimates.

=========================================================  ========  =========  ===============================
Path                                                       Outside   Inside     Note
=========================================================  ========  =========  ===============================
``core_clk`` register to register                                    1,141 ps   1,176 ps less 35 ps uncertainty,
                                                                                5% OCV, 10% on macro arcs
West inputs and outputs (``ing_``, ``crd_``)               470 ps    706 ps
East inputs and outputs (``rel_``)                         590 ps    586 ps     with ``rel_ready`` to the
                                                                                transfer selects
APB ports                                                  4.0 ns    6.0 ns
Scan ports in ``shift``                                    4.0 ns    6.0 ns
Crossings between ``core_clk`` and ``apb_clk``                       1,176 ps   maximum delay, no hold check
Root clock gate enables                                              890 ps     clock at the gate 250 ps early
Link chase (section 7.3)                                             815 ps     estimate at SS
Meta word to A row (raw stamp, 18-bit compare)                       850 ps     estimate at SS, syndrome
                                                                                check in parallel
=========================================================  ========  =========  ===============================

The link chase is the tightest path of the design by structure. The link output reaches only the next link
address, because the meta read address and the write-bank choice are taken from the third and fourth
successor flops (section 4.1). Its estimate is built up in the next table.

=====================================================================  ===========
Part                                                                   Delay
=====================================================================  ===========
Register file clock to output (218 ps in the typical view, +10%)       240 ps
Lane multiplexer, bank multiplexer and wires across four banks         about 360 ps
SEC-DED correction of the lane (about six gates)                       about 120 ps
Link address multiplexer (previous output or flop)                     about 40 ps
Register file address setup (50 ps in the typical view, +10%)          55 ps
Total                                                                  about 815 ps
5% OCV on the cell and wire part                                       about 25 ps
Slack left within 1,141 ps                                             about 300 ps
=====================================================================  ===========

Each stage of the flow repairs timing to its own margin, which is also the most slack that it may lose to the
next stage. The margins are given in the next table, with what each covers. The placement margin is raised
from the library's 80 ps because the link chase wires grow more than usual after placement.

=================  =======  ======  ================================================
Stage              Setup    Hold    Covers
=================  =======  ======  ================================================
Synthesis          150 ps   0 ps    wires and placement still to come
Placement          100 ps   20 ps   clock tree skew and latency
Clock tree         40 ps    20 ps   global route parasitics
Global route       20 ps    15 ps   detailed route parasitics
Detailed route     20 ps    10 ps   extraction at sign-off
=================  =======  ======  ================================================

The estimates that placement, the clock tree and global routing time with are fitted to the sign-off
extraction of a routed layout of this block, because the kit's own ``setRC.tcl``, a correlation over other
designs, left placement estimates 23.4% short of the extracted data-path delay at the median on run r13's
layout. ``flow/lib/layer_rc.py`` reads the routed DEF and the SS SPEF, and fits each routing layer's
resistance and capacitance per micron and each cut layer's resistance by non-negative least squares over
every signal and clock net of 5 um or more, on relative error so that long and short nets count alike. It also derives the placement
wire RC from the routed layer mix. A signal net, mostly of two or three pins, takes its vias in series, so
its resistance per micron includes them, and both values are stretched by the ratio of routed length to
the placement estimate's Steiner length. The sinks of a clock net take their own vias in parallel, so clock
wires carry the layers' resistance alone. The fit from run r13 is given in the next table (via resistance
17.4 to 17.7 ohm on V1 to V3, 12.1 to 12.2 on V4 and V5, 8.7 on V6). The layer resistances are those of the
kit's extraction rules within 0.1%. The kit's ``setRC.tcl`` gives 46.2 ohm/um and 0.185 fF/um for M2, and
32.3 ohm/um and 0.173 fF/um for placement signals.

===========================  ==============  ==============
Layer or use                 ohm/um          fF/um
===========================  ==============  ==============
M2                           29.8            0.184
M3                           31.3            0.159
M4                           18.0            0.214
M5                           19.0            0.193
M6                           11.9            0.200
M7                           12.5            0.199
Placement signal             42.5            0.213
Placement clock              18.1            0.194
===========================  ==============  ==============

Signal nets run 1.097 times longer routed than their Steiner trees. The fit records the SHA-256 of the tech
LEF and the extraction rules, and every stage stops when either differs, so the fit is made again
(``make layer-rc``) whenever the stack changes. On run r13's layout the own correlation check gave 23.38%
median and 34.34% worst error with the kit's values, and 3.42% and 20.17% with the fit (record r14, section
1). The paths still short by up to 20% carry long nets of high fanout, such as a 14-load net of 55.6 fF whose
far pin sees 395 ps of slew, which the placement estimate underrates. With the fit, placement repair sees
such nets as they will be routed.

The admission take signal (``i1_take``) fans out to about 420 flop enables in the ingress stages.
``crx_ingress`` was synthesized alone on the ASAP7 RVT SS libraries without the fractional-drive cells and
timed at 1,176 ps with 35 ps uncertainty and a 5% late derate, without wires or placement. It has 4,217
cells (598 um2) and 621 flops, and its worst flop-to-flop path (ID compare, first-match tree, queue number,
meta check bits) has a slack of +65 ps. That run met timing only when ``i1_take`` arrived by about 600 ps
after the clock edge, so the core must deliver it by 550 ps at SS. These figures are estimates, not
sign-off.

The ``rel_ready`` path has 586 ps from the port to the selects of the four ``crx_output_select`` instances
(section 6), which feed 272 flops, 193 of them in the east output register. Both inputs of every select come
from flops, so the path holds only the choice of the ready bit by ``rel_class``, the AND with ``rel_valid``
and the buffer tree to the select pins. The tree has to be shallow, from a port placed at the middle of the
east edge, and the output register sits next to that edge.

The SystemVerilog front end (``read_slang``) flattens the whole hierarchy, after which ABC would merge the
select into the logic ahead of it. Synthesis therefore reads ``crx_output_select.sv`` with
``read_verilog -sv`` and has ``read_slang`` treat the module as a black box. Each derived module is kept
through ABC and flattened afterwards, so the netlist written is flat and the register names do not change
(``u_release.rel_hdr[0]`` and so on). ``crx_output_select.sv`` must stay within what ``read_verilog -sv``
accepts. Full synthesis at ``NUM_SLOTS`` = 12 (ASAP7 LVT, SS corner, ideal clocks, no wires, functional
constraints) gave the figures in the next table before and after the select was moved into its own module.

================================  ============  ============
Figure                            Before        After
================================  ============  ============
``rel_ready`` to ``rel_hdr``      -147.4 ps     +285.9 ps
``core_clk`` WNS                  -147.4 ps     +54.0 ps
``core_clk`` TNS                  -24,378 ps    0 ps
Standard cells                    120,187       125,616
================================  ============  ============

The added cells build both candidate TLPs, which are two 16-way AND-OR selects of 182 bits. The worst
``core_clk`` path after the change runs from the meta syndrome register of R2 through the meta and header
correction into ``rel_hdr``.

16. Area and outline
====================

The trial outline is derived from the cell area of the synthesis at the built size of 12 slots (section
18, run r04, RTL commit 671e3b8) and the macro area of the kit's LEF views, at the required 53% utilization
and an aspect ratio of 1.3 (width over height). The height is rounded up to a whole pair of rows (0.54 um),
and the width is 1.3 times the height rounded up to whole sites (0.054 um). The derivation is given in the
next table.

=================================================================  ==================
Item                                                               Value
=================================================================  ==================
Cell area, ``NUM_SLOTS`` = 12, synthesized netlist                 14,368.2 um2
Macro area (4 x (1,404.48 + 702.24 + 351.12 + 234.08) um2)         10,767.7 um2
Cell and macro area                                                25,135.9 um2
Core area at 53% utilization                                       47,426.2 um2
Height (square root of area / 1.3, up to 354 row pairs)            191.160 um
Width (1.3 x height, up to 4,603 sites)                            248.562 um
Core outline and its utilization                                   47,515.1 um2, 52.9%
Die, with a margin of 1.08 um on every side                        250.722 x 193.320 um
=================================================================  ==================

The floorplan removes the synthesis fanout buffers after the outline is fixed and swaps every flop for its
scan twin, which gives 53.2% (run r06).

The RTL was frozen at commit 671e3b8, whose synthesis the table derives, so the outline is fixed: a core of
248.562 x 191.160 um (47,515.1 um2) in a die of 250.722 x 193.320 um (48,469.6 um2). After freeze an RTL
change needs a reason from a report, a review finding or a failing test, and the outline is then derived
again from its synthesis. The RTL has changed once since, for the east-port show rule of the Comber-RXO
Interface Specification, section 5.2, which the failing class limits run of the testbench required. The
change adds a 3-bit transfer count, loaded through ``u_select_east``, and a wider choice of the next class,
and the RTL is frozen again at commit 41a4672. The outline has not yet been derived
from a synthesis of that commit.

17. Floorplan
=============

The floorplan follows the data flow from west to east. The four banks stand side by side along the north
edge, bank 0 at the west. Each bank is a pin channel with the 256x128 on its west side and the 256x64 and
256x32 stacked on its east side, the 256x64 at the bottom because the link chase and the refill read it. The
kit puts every macro pin on M4 along one long edge, with the address, control and clock pins at its north
end. The macros are oriented so that every pin edge faces the channel and those pins face the logic band
below, as in the next table.

=======================  ===========  =====================  =========================
Macro                    Place        Orientation            Pin edge
=======================  ===========  =====================  =========================
``fakeram_256x128``      west         R180                   east, control pins south
``fakeram_256x64``       east, low    MX                     west, control pins south
``fakeram7_256x32``      east, high   MX                     west, control pins south
``fakeregfile_64x64``    row          MX west, R180 east     west for banks 0 and 1,
                                                               east for banks 2 and 3
=======================  ===========  =====================  =========================

The channel width comes from the signals that leave a bank through it. A bank has 481 signal pins (267 on
the 256x128, 139 on the 256x64 and 75 on the 256x32), and they turn south in the channel on the vertical
layers M3, M5 and M7, which give about 64 tracks per um. At half of those tracks a channel of 15 um carries
them. The banks span the core width, with a keep-out of 2.16 um around every macro, and the width that the
macros and the gaps between banks leave goes to the four channels. At the trial outline each channel is
about 23.8 um wide. The channels are soft placement blockages, so that buffers can still sit next to the pins.

The four link register files sit in one row at the top of the logic band, centred under the gap between
banks 1 and 2, banks 0 to 3 from west to east. Banks 0 and 1 face their pins west and banks 2 and 3 east,
so the outer two face the band and the inner two face a 12 um pin gap at the back of the outer ones;
banks 1 and 2 stand back to back. The row is 61.8 um wide and reaches 32.3 um into the band with its
keep-outs. It lies inside the queue and matrix logic, which keeps the link chase, crossing all four banks,
about as short as the row allows. The plan's first layout put them in a 2 x 2 cluster 60 um deep under the
same gap, which left the west-east wires of the band 43 um below it: the detailed route of run r10 kept 92%
of its violations there, and the row removed the global route's overflow at global placement (records r10
and r11). The ingress pipeline and
allocator sit at the west end of the band, the release pipeline and output buffer at the east end, and the
APB bridge, registers and scan ports along the south edge. The die adds a margin of 1.08 um to the core on
every side.

The pins are placed by edge, as in the next table. The west and east pins lie along the part of their edge
beside the logic band, on M4, and the south pins on M5. ``core_clk`` is at the middle of the south edge,
under the root of the clock tree.

=====  ============================================================  ====
Edge   Ports                                                         Pins
=====  ============================================================  ====
West   ``ing_*``, ``crd_*``                                          181
East   ``rel_*``                                                     188
South  ``apb_*``, ``scan_*``, ``test_mode``, clocks and resets       120
=====  ============================================================  ====

Each macro input keeps room for about five hold buffers near its pin.

18. Size parameter
==================

``NUM_SLOTS`` moves the size more than any other choice, because the matrices and their comparators grow
with the square of the queue count. M holds 3 x ``NUM_SLOTS`` x ``NUM_SLOTS`` bits and A 5 x ``NUM_SLOTS``
x ``NUM_SLOTS``, less the diagonals. The first synthesis (ASAP7 LVT, SS corner) at each accepted value is
given in the next table. All three rows come from one RTL commit (7836eaa), synthesized with
flow/lib/synth.tcl and only the slot count changed.

=========  ======  ===========  ========  ======  ================
NUM_SLOTS  Queues  Matrix bits  Cells     Flops   Cell area (um2)
=========  ======  ===========  ========  ======  ================
12         36      1,128        115,550   12,910  13,245.6
16         48      2,016        147,302   15,606  16,765.4
18         54      2,556        162,506   17,079  18,590.1
=========  ======  ===========  ========  ======  ================

Every accepted value is well above the planned 50,000 cells. ``NUM_SLOTS`` is set to 12, the value that comes
nearest. The latest synthesis at 12 slots (ASAP7 LVT, SS corner, commit 671e3b8) has 125,616 cells, which is
about 2.5 times the planned size. The outline of section 16 still rests on the first synthesis. An earlier
count on generic gates (Yosys 0.69, ``read_slang --ignore-assertions``, ``synth -flatten``, macros as black
boxes) gave 99,240, 129,669 and 146,631 cells at 12, 16 and 18 slots, and the 16-slot netlist mapped to the
ASAP7 RVT SS libraries without a timing target had 107,714 cells. Synthesized alone to generic gates at 16
slots on the earlier RTL state, the four largest units are those in the next table, so the matrices with their
comparators and the queue state carry most of the size.

===================  ================  ==============
Unit                 Generic cells     Flops
===================  ================  ==============
``crx_depmatrix``    60,702            2,017
``crx_queues``       45,375            7,333
``crx_release``      12,807            not measured
``crx_alloc``        12,356            not measured
===================  ================  ==============

19. Known weaknesses
====================

The weaknesses of the design as it stands are listed below.

* The block has 125,616 standard cells at 12 slots in the latest synthesis (commit 671e3b8), about 2.5 times
  the planned 50,000, and no accepted slot count comes near the plan (section 18). The outline is larger
  than planned.
* A non-posted or completion TLP written into the output buffer records every posted entry already in the
  posted FIFO as one that it may not pass, without an age compare (section 6). It can therefore wait for
  posted TLPs that are younger than it. This never gives a wrong order, but a read can be held back for as
  long as the router holds those posted TLPs off.
* The mutant check catches 27 of 30 mutants, against a bar of 26, and 18 of the 20 in control logic, in the
  signoff mutants run on the RTL with the east-port show rule. The three survivors of the first draw change
  nothing that this specification defines at the ports: two enables of power-saving clock gates and
  ``apb_prdata`` after an APB reset, for which no reset value is given. Of the two survivors in control
  logic, one repeats a register access one core cycle later with the same fields, which no port shows,
  because no register clears on read and a write need only act before ``apb_pready``. The other holds bit 5
  of the aging candidate count of one non-posted queue at 0, which can matter only when that queue holds 32
  or more TLPs at a maturity point, and no run of the testbench catches it.
* The pipeline model of the ordering protocol leaves out the link-chase timing, uses class FIFOs of 2
  entries and frees an entry at R2 (section 3), so those parts rest on the proof of section 5.4 and the
  testbench.
* The link register files were a 2 x 2 cluster that split the logic band in the middle; the global route
  overflowed beside it unless M4 to M7 kept no reserve (record r08), and the detailed route of run r10
  kept 4,994 violations after ten passes, 4,579 of them in the 40 x 40 um square below it (record r10,
  section 7). They now stand in one row at the band top (section 17), where a global route of the global
  placement with the platform's reserve on every layer left 1 overflowing gcell against 2,208 (record
  r11). On that floorplan placement repair ended at -6.8 ps and the clock tree's repair at -0.2 ps of
  setup and -32.5 ps of hold (run r12), and the detailed route ended with no violation after 13 passes
  (record r12, section 5).
* The placed logic of some paths crosses the die several times. The worst path after the clock tree of run
  r12 runs from a queue's count flop into a bank's meta macro address through cells at x = 75, 24, 140,
  188, 178, 159, 87, 105 and 143 um, with two nets over 200 um. The global route as first committed put
  such nets partly on M2 to M5 and read -232.9 ps of setup and -138.4 ps of hold at its entry, against
  -0.2 ps and -32.5 ps with placement parasitics. A resistance-aware route of the same database reads
  -37.7 ps and -17.7 ps (record r12, section 3), and the flow now routes that way, but the gap between
  estimated and routed wires stays larger on such paths than the stage margins assume: after the detailed
  route of run r12, extraction read -119.9 ps of setup against the global route's +3.0 ps, with up to 1.7
  times the estimated wire delay on long nets, and the placement estimate of the 1,000 worst data paths
  lies 14.05% below the extracted delay at the median and up to 34.58% (record r12, sections 5 and 9).
  With the wire estimates fitted to run r13's extraction (section 15) the estimate lies within 3.42% at the
  median and 20.17% at worst on run r13's layout, and placement of run r14 ends at -75.1 ps of setup at SS
  on the meta-word and pop-select paths, which the kit's values had hidden (record r14, section 4).
* The scan-safe core reset (the NAND of ``test_mode`` and ``core_rst_n``) drove about 100 loads from one
  gate without a buffer tree on run r13, since case analysis held ``test_mode`` wherever the flow repaired;
  sign-off read 406 pins over the slew limit behind it (record r13, section 5), and eighteen ports met
  logic with no buffer between. Placement now lifts the case for one repair_design and buffers every port
  that reaches logic (287 ports in run r14).
* The ECO on the routed block applies its changes by odb and routes only the changed nets, but the
  detailed router holds every other net's wires fixed in its first passes. With 1,481 changed nets it left
  65,718 violations after its first pass (record r13, section 1), and with 324 it left 7,552 (record r14,
  section 3). Beyond 300 changed nets the stage therefore applies threshold swaps only.
* The scan chains link neighbouring flops, whose hops have almost no wire delay, so clock skew and derates
  decide their hold slack at FF. On run r10's global-route database 10,930 of its 14,403 hold buffers lie
  on scan hops, and hold repair, which asks the timer for the worst setup slack around every buffer, took
  about 3 h 10 min of run r12's clock tree stage (record r12, section 4). Stitched along the tree's leaves
  (section 13), most hops still hold only 10 to 20 ps at FF, under the clock tree stage's 20 ps margin, so
  the stage puts a buffer in front of each such SI pin at once (5,965 in run r14) and leaves the resizer
  the rest.
* The power grid joins its M5 landing straps to M8 with via stacks, which broke rule M6.W.2 with ten cut
  rows (run r09); with seven rows the DRC deck found no judged marker on run r12's final layout (record
  r12, section 8). The grid's static drop on VDD is 3.03% there, just over the 3% limit, at the link
  register files, which the grid of section 14.2 addresses.
* The macros are clocked late. Fed one level above the leaves' feed, each clock pin through its own
  buffers (run r10), they see 25 to 27 ps of slew at SS but are clocked 354 to 412 ps after the root,
  against about 315 to 345 ps at the flops that take their data.
* Setup is missed after the clock tree by 88.9 ps before repair and by 13.8 ps after it, and hold at FF by
  35.7 ps (run r10). Besides the late macro clocks, the paths are deep in the RTL: a meta word into the dependency and age matrices and the head
  stamps, the pop select into the aging and stamp updates, a link word into the queue pointers, the
  applied core reset and ``rel_ready`` to their registers (record r10, section 4).
* The fakeram Liberty views are typical only, so every timing figure that involves a macro is an estimate.
