========================
Comber-RXO Design Review
========================

1. Method
=========

The plan of Comber-RXO was reviewed before any design work by reviewers who had only the requirements and
the plan. Each reviewer hunted one kind of failure (ordinary operation, limits and errors, or budgets),
worked concrete cases through the plan step by step and reported only faults that a failing case shows.
The revised plan was reviewed again in the same way. Every fix is part of the Comber-RXO Specification, and
each finding is covered by the test or run named in its row. A finding reported more than once appears
once.

Severity is high where the failing case loses, duplicates or misorders a TLP, deadlocks, or misses a
required rate, and medium where it breaks a requirement without corrupting traffic.

2. Findings
===========

The findings of the first review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Two posted queues hold strictly ordered writes a1, b1, a2, b2 (RO and IDO clear). After a1 is picked,
       a2 gets a conservative row that blocks it on b1, while the held column of its queue blocks b1, until
       a2's meta word lands 3 to 4 cycles later. The rate falls to between 0.20 and 0.33.
     - high
     - Each queue keeps its first successor's stamp, RO and IDO in flops, and an age matrix A records which
       heads each first successor is older than. The check after a pick takes the promoted head's exact row
       and column from A. The second successor's stamp is kept too, so conservative rows remain only for a
       promotion whose refill read was delayed.
     - Bench runs of two and three interleaved slots (rate at least 0.85 each), 1,000 slot-1 writes followed
       by one slot-2 write, and the pipeline model with two posted queues.
   * - 2
     - One queue streams with the router ready. A pick holds a buffer entry for 5 cycles, so a 3-entry buffer
       allows 3 picks in 5 cycles (rate 0.6), and a buffer that leaves the new pick out of its room check
       overflows when ready drops.
     - high
     - The buffer is sized for the 5-cycle loop and the pick reserves its entry (now three 5-entry class
       FIFOs, row 16).
     - Bench run single queue (rate at least 0.85) and bench run back-pressure with random ready and an
       occupancy check.
   * - 3
     - With a registered ``rel_ready``, a TLP taken in the cycle that ready rises is shown and taken again.
       With a registered ``ing_ready``, a bank stall decided late in a cycle cannot refuse a TLP that ready
       already accepted, and the TLP is lost.
     - high
     - ``rel_ready[rel_class]`` acts on the output register and the buffer pop in the same cycle, through a
       final 2:1 select between the next states for a transfer and for none. The ingress register has a
       skid entry.
     - Bench protocol checks on both ports, bench run back-pressure with single-cycle ready pulses, an
       ingress run with a near-full store and bank stalls, and STA of ``rel_ready`` to the enables.
   * - 4
     - With one ready for all classes, a read at the front of the buffer that the router refuses until a
       posted write arrives blocks every posted write behind it, and the block deadlocks.
     - high
     - One ready bit per class. A shown TLP that is not taken may be replaced by another that may be
       released, so posted TLPs pass a held read or completion.
     - Message model with a router that takes a read only after a posted write (deadlock check), and bench
       run back-pressure holding non-posted ready low while posted writes stream.
   * - 5
     - With a read held at the router, posted traffic runs 2^19 admissions in about 617 us, after which a
       20-bit compare calls a stalled posted head younger than a new completion, which passes it.
     - high
     - An 18-bit stamp and an admission throttle keep every compare inside the half window by construction
       (refined in row 17).
     - Proof of the window in the Comber-RXO Specification, section 5.4, bench run age throttle, and the
       long throttle bench.
   * - 6
     - Slot 0 streams writes back to back and a read from slot 1 arrived after the first. Each promoted write
       is picked before its meta word lands, so the column stays held and the read starves.
     - high
     - A landed meta word of a queue narrows that queue's column to the heads younger than its entry
       (limited in row 18). With the successor fields of row 1 the column is exact at most promotions.
     - Bench run old_read (bound on each read's wait), the same run for 100,000 cycles with
       ``+old_read_cycles=100000`` (outside the sign-off bench list), and the pipeline model's progress
       check.
   * - 7
     - A meta word lands after its queue emptied and was refilled by a younger admission. Writing the row
       from the stale stamp lets the new head pass an older posted head.
     - high
     - Meta reads carry their queue and entry. A word writes a row or refills a successor only if its entry
       still holds that place, and otherwise can only narrow the column.
     - Directed bench case of this sequence, and the pipeline model with back-to-back picks, reads in
       flight, the admission bypass and buffer stalls.
   * - 8
     - A landed word writes a column from a stale head stamp and clears a bit of a conservative row, so a
       read passes an older write from the same requester group.
     - high
     - Only row writes set bits. Column updates only clear and never touch a pending row. No comparator
       uses a pending stamp.
     - Directed bench case, and a per-cycle check from the reference model that every required matrix bit
       is set.
   * - 9
     - An admission into an empty queue and a column write computed against the old state meet on one
       matrix bit. If the column wins, the new head passes an older posted head.
     - high
     - Each cycle's writes are computed against the heads as they will be after the cycle, and a row write
       wins over a column update on the same bit.
     - Directed bench cases aligning an admission with a promotion and with a landing word, and the pipeline
       model with all three in one cycle.
   * - 10
     - A write for function 5 without a prefix leaves by promotion, and nothing stored gives ``rel_func`` or
       ``rel_prefix_valid``. The 63-bit meta word has no room for 4 more bits under SEC-DED in 64.
     - high
     - The meta word is laid out to hold the function within 64 bits with its own check (Comber-RXO
       Specification, section 8). An absent prefix is stored as zero, so no prefix-valid bit is needed.
     - Bench run of all 8 functions with and without a prefix on entries at least two deep, and a meta
       bit-flip run.
   * - 11
     - ``ing_ready``, loaded before the core reset reached the input stage, takes a TLP at the edge where
       that stage is reset. The APB reset alone drops ``rel_valid`` under a held TLP and stops ingress.
     - medium
     - ``ing_ready`` and ``rel_valid`` are ANDed with the applied core reset. The APB reset resets only the
       APB side.
     - Bench run core reset at each phase with ``ing_valid`` high, and bench run APB reset under
       back-pressure with the valid-stability check.
   * - 12
     - The root clock gates are closed when there is no work, so during the synchronous core reset the gated
       flops get no edge and stay unknown.
     - high
     - Every gate enable is forced on while the core reset is applied.
     - Four-state simulation in which no control output is unknown after reset, and the reset bench runs from
       a random start state.
   * - 13
     - Draining the store for a slot map write stalls admission for up to 1,024 releases, or for ever if
       the router stalls, and breaks the 10-cycle latency.
     - medium
     - The write goes to a shadow map that takes effect when the block is next empty, with a pending bit.
       Admission never stalls for it.
     - Bench run slot map update mid-traffic, checking latency, the old map until the block is empty and the
       new map after.
   * - 14
     - The plan used cells that the platform's cell list removes (``*xp*``, ``*x1p*``, ``SDF*``,
       ``ICG*``), and its area assumed them. Without fractional-drive cells the cells take about 18% more
       area.
     - medium
     - The flow's cell list is derived from the kit, removes fractional-drive cells and keeps the kit's
       ``SDFH*`` and ``ICG*``, with a fallback if DRC shows a broken rule. The area is recomputed.
     - Area and cell-master report of the first synthesis, the CI check for removed cells, and DRC of the
       first full run.
   * - 15
     - With the banks flush north and not flipped, the macro address and clock pins land 80 um or more from
       the logic band, and the macro clock wire breaks the clock-pin slew limit.
     - medium
     - The macros are flipped so that their control and clock pins face the logic band, and the register
       files sit at the top of that band.
     - Macro pin positions after the floorplan, slew at every macro clock pin after the clock tree, and the
       register-file-to-address path at SS after placement.

The findings of the review of the revised plan are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The common 8-entry buffer caps each class at 6 entries. With non-posted and completion TLPs held by
       the router, posted writes keep only 2 entries (rate 0.4), and with both held they get none, so a router
       that waits for a posted write deadlocks.
     - high
     - Three 5-entry FIFOs, one per class, so posted TLPs always have the 5 entries of the pick loop. A
       non-posted or completion entry records the posted entries that it may not pass and waits for them.
     - Bench run back-pressure holding non-posted and completion ready low while posted writes stream, and
       the message model with class FIFOs. The posted rate with both classes held is measured by bench run
       class_limits (row 21).
   * - 17
     - The throttle watched every queue head, so a read that the router holds off stops all admission after
       2^16 admissions, including the posted writes that the router waits for, and the block deadlocks.
     - high
     - The throttle watches posted TLPs only, from admission to transfer (queue heads, the release stages
       and the output buffer). Non-posted and completion queues keep aged counts, and an aged entry waits
       for nothing and is never compared. The throttle point (2^14) lies below the maturity point (2^15),
       because with the throttle at 2^16 a read could become aged while an older posted write that it may
       not pass was still in the store.
     - Proof of the window in the Comber-RXO Specification, section 5.4, bench run age throttle with a
       read held beyond the maturity point, and the long throttle bench.
   * - 18
     - A landed word of a successor narrows its queue's column to the heads younger than the successor. A
       read admitted between the current head and that successor loses its bit and passes the head.
     - high
     - A landed word narrows the column only when its entry is the current head or has already left the
       queue. A successor's word updates only A and the successor fields.
     - Directed bench case of this sequence, and the pipeline model, which fails when successor words may
       clear a column bit.
   * - 19
     - The new slot map takes effect while TLPs under the old map are still in the release stages or the
       output buffer. A new IDO read of the same ID in its new slot passes an older posted write of that ID.
     - high
     - The new map takes effect only when the release stages, the output buffer and the east output register
       are empty too.
     - Bench run slot map update with the router holding TLPs in the output buffer.
   * - 20
     - Every entry of a posted queue lies in the bank of the entry three places ahead, as when the queue
       takes every fourth admission while the allocator deals the banks in turn. At each pick the refill
       read of the new second successor meets the release read on one meta macro and is deferred, so the
       promoted heads stay pending. A lone queue still streams, but while another posted head is present
       each pending head gets a conservative row and waits for a retry read, and the rate falls to half or
       less.
     - high
     - The allocator prefers a bank other than that of the entry three places ahead in the same queue
       (Comber-RXO Specification, section 7.4), so the two reads of a pick never share a bank while another
       permitted bank has a free entry. The preference yields only when every other bank is full or read
       in that cycle, so a queue can still share a bank in a nearly full store.
     - Bench run single_queue+bank_share: 240 writes of one queue at every fourth admission between RO
       completions, with one younger write of another slot behind them, drain at 1.00 (figure
       bank_share_rate_pct). A copy of the allocator without the preference puts all 240 entries in one
       bank and drains the same case at 0.25. No test forces the nearly full store.
   * - 21
     - Reads or completions that the router holds off fill the 1,024-entry store. Admission then stalls for
       every class, ``ing_ready`` falls for posted writes too, and a router that waits for a posted write
       before it takes a read hangs.
     - high
     - The Comber-RXO Interface Specification, section 4.4, limits the TLPs of each class in the block to
       512 posted, 256 non-posted and 256 completions, 1,024 in all, as the transaction layer's initial
       header credits and the read requester's completion reservation keep them. Held reads and
       completions then never take the entries that posted writes need. After a transfer, a class that
       the router has refused rejoins the east port's round robin only after seven transfers without a
       refused class shown, or when no other class is a candidate (section 5.2 of that specification).
       With both classes held and every class a candidate, posted writes leave in 17 of every 19
       cycles. The earlier rule showed the next held class after every posted transfer and gave 0.60.
     - Bench run class_limits: reads and completions fill to their limits with their ready bits low while
       posted writes stream against their credits, and posted writes leave at 0.89 (bar 0.85). The block holds
       at most 940 TLPs in the measuring window and 624 or more in its last 3,000 cycles, against 1,022 or
       more with the earlier rule, so the run no longer reaches a nearly full store. Within the class limits
       the bank stall can still hold a posted TLP in a cycle in which two banks are full and every bank with a
       free entry is read (Comber-RXO Interface Specification, section 4.4). An assertion in ``crx_release``
       checks that each held class is shown at least once in every 20 cycles.
