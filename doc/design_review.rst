Celadon-MBO design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each of them hunted one kind of failure (ordinary
operation, limits, errors and mode changes, and budgets) and reported only
faults shown by a worked case. A second review of the plan added R14 to R19.
Every fault in the first table was fixed in the plan, except R19, which
stays open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A cancel of an unknown order makes no delta, so no beat of that event
       is marked last. The sequencer closes the event with the next event's
       beat from the same shard, publishes a later event early and then
       waits forever.
     - high
     - Every event returns at least one slot, an empty one when it makes no
       message, and each slot carries its own valid and last bits.
     - ``+test=errors`` (events without messages interleaved across shards)
   * - R2
     - With one set index for all four ways, the first full set comes at a
       median of about 400 orders in use, and 14% of accepts meet one at
       1,024 orders. The order is lost without a trace.
     - high
     - Each way has its own hash, and a 32-entry stash in flip-flops is
       searched on every lookup. A reject returns an empty slot and is
       counted in STATUS. The specification states the usable capacity.
     - ``+test=table_full`` (fills the table to the first reject, prints the
       occupancy and reads STATUS through the TAP)
   * - R3
     - Level P holds 300 one-lot orders and P+1 holds 5. Reserving P's whole
       count in the 128-slot reorder buffer never succeeds, and taking slots
       on demand lets P+1 overwrite slots that P still needs.
     - high
     - The oldest unfinished level takes slots one at a time and waits when
       the buffer is full. Later levels and events reserve their whole count
       before they write.
     - ``+test=sweep`` (a level deeper than the buffer, then a short one),
       and the ordering model
   * - R4
     - From an all-ones start with ``tck`` idle, ``test_mode`` is set and
       bypasses the reset synchronizer, and BIST start is set, so BIST runs
       over live traffic after reset.
     - high
     - ``test_mode`` and BIST start are cleared in Test-Logic-Reset and by
       ``rst_n`` through a reset synchronizer on ``tck``. Start clears itself
       once the core has taken it.
     - ``+test=core_reset`` (``test_mode`` set, ``tck`` stopped, then a core
       reset). The four-state run after reset and the gate-level run from an
       all-ones start are not yet written.
   * - R5
     - ``rst_n`` falls just before an edge. ``ev_tready``, a synchronously
       reset register, stays high, so the core counts an event that the
       input register drops. A feed packet is cut mid-way, and a BIST started
       during traffic reads buffers under March writes.
     - medium
     - Reset forces ``ev_tready`` and both ``tvalid`` low at once. A packet
       cut by reset ends without ``tlast`` and is dropped downstream. BIST
       first drains traffic to a packet boundary.
     - ``+test=core_reset`` (resets in mid-packet, with a beat offered in the
       first cycle of ``ev_tready``), ``+test=bist`` (started in
       mid-traffic)
   * - R6
     - Two 64x256 macros hold 128 words of 256 bits, not 128 deltas of 320
       bits, and as single-port macros they cannot take 2.5 writes a cycle
       and release as well.
     - high
     - Deltas are 256 bits, and a return beat is a 128-bit header with two
       deltas. Even and odd slots use different macros, with one write and
       one release a cycle, so a long sweep leaves at about one delta a
       cycle.
     - ``+test=sweep`` (a long sweep on one shard, order checked and deltas
       counted per cycle)
   * - R7
     - A fixed window of four levels per instrument loses every order more
       than two ticks from the touch.
     - high
     - Each instrument's ladder has its own first level and a length of any
       size. An order outside its ladder is rejected and counted.
     - ``+test=errors`` (ladders of different lengths, prices outside them)
   * - R8
     - With bids and asks on one ladder and only valid bits in flip-flops, a
       sweep must read head records to find the best ask, which takes the
       first message past 16 cycles.
     - medium
     - A side bit per level in flip-flops, so one find-first gives the best
       level.
     - ``+test=workload`` (latency of fills)
   * - R9
     - A record has no room for a priority that never wraps, so an old order
       can be published behind a newer one.
     - medium
     - The priority is the level's arrival count, kept in the level entry and
       restarted when the level empties. The record's fields add to exactly
       128 bits.
     - ``+test=amend`` (arrival counts restart only when a level empties),
       and every run compares priorities with the reference model. The wrap
       itself is R19.
   * - R10
     - Shard 0's delete for E1 and add for E3 leave in one beat marked last,
       so E3's add is published before E2's.
     - high
     - A beat carries the deltas of one event only.
     - ``+test=backpressure`` (events interleaved across shards while both
       feeds stop, so that return credits are held back),
       ``+test=model_cases``
   * - R11
     - A single-port feed buffer that has been used once runs its feed at
       half rate until it empties, so one cycle of backpressure halves a feed
       for the rest of a sweep.
     - medium
     - Each feed's slots are split by parity over both 256x256 macros with a
       holding register, so one backlogged feed drains at one message a
       cycle.
     - ``+test=backpressure`` (short ``tready`` drops during a sweep, drain
       rate measured)
   * - R12
     - Holding the front end for a whole sweep drops a shard to one event per
       three cycles when accepts alternate with one-order fills.
     - medium
     - Behind a fill, only events of an instrument under walk are held. A
       fill waits only for pending writes and walks of its own instrument and
       for an accept ahead of it that may still be parked, so sweeps of
       different instruments walk side by side, and a fill that has waited at
       the head reads its first level in its start cycle. The bench measures
       489 events per 1,000 cycles (179 before the change). Behind a purge,
       every event and fill of the shard waits until the purge's last level
       is walked, about two cycles for each order of that level, since a new
       ladder may already cover the levels it is still clearing.
     - ``+test=sweep`` (shard event rate with fills on other instruments,
       after the sweep cases); ``+test=model_cases`` (a purge followed by
       another instrument's ladder on its levels)
   * - R13
     - The top's cells were estimated at 0.10 um² each, but its return queues
       alone are 10,240 flip-flops, and its 84 um macros do not fit the strip
       that was left.
     - high
     - The top's cell area is derived from its flip-flop count (about
       6,400 um²), and the outline grows to about 185 x 1,110 um.
     - trial synthesis and the first placement of each level, recorded in
       *First placements of the shard and the top*
   * - R14
     - Later levels of a sweep reserve their whole counts until no slot of
       the reorder buffer is free. The oldest unfinished level can then never
       write, and the shard hangs.
     - high
     - A reservation may never take the last free slot, which stays for the
       oldest unfinished level or event.
     - ``+test=sweep`` (L0 of 200 orders, L1 of 64 and L2 of 64),
       ``+test=model_cases``, and the ordering model
   * - R15
     - A cancel after a fill follows the stale previous pointer that the
       retired order left in the new head, and rewrites a record that now
       belongs to another order.
     - high
     - Unlinking a level's head ignores its previous pointer.
     - ``+test=amend`` (a retired record slot taken by an order on another
       level), ``+test=model_cases``, and the pipeline model
   * - R16
     - The top's IR analysis has no current for the shards, so the band's
       main load is missing and the top's drop reads far too low.
     - high
     - Each shard's power with all engines busy comes from its own run and is
       applied at its M6 supply pins in the top's analysis. The top's total
       current is checked against the sum of both levels.
     - IR run at the top, not yet run
   * - R17
     - A fill whose limit lies beyond the far end of the ladder was
       discarded, so orders that should trade stay on the book.
     - high
     - The limit is clamped into the ladder, and only resting prices are
       checked against it.
     - ``+test=sweep`` (limits beyond either end of the ladder, rounding, a
       fill deeper than the book)
   * - R18
     - The plan claimed that the reorder buffer takes deltas at the rate of
       six engines, but it makes one write a cycle.
     - medium
     - The claim is corrected. Engines wait for the buffer's write port, and
       a long sweep leaves at about one delta a cycle.
     - ``+test=sweep`` (six levels of 20 orders in one fill, checked for
       order, with no throughput target)
   * - R19
     - The 30-bit arrival count wraps on a level that never empties, after
       2^30 joins (about 1.8 s of joins at the front end's full rate). A new
       order then gets a lower priority than the orders ahead of it.
     - low
     - Open. It is not fixed in this design and is listed as an open item.
     - none, no simulation reaches it

Model findings
--------------

The ordering rules and the shard front end were model-checked in Murphi
before their RTL was written, as *Protocol models* describes. Their
findings follow. The points that the models' writer had to decide are listed
there under Decisions.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Ordering model with the first plan's rule. A fill sweeps L0, L1 and
       L2. L1 and L2 reserve every free slot while L0, the oldest level, has
       none, and neither can be released before L0, so the shard deadlocks.
     - high
     - One slot always stays unreserved for the oldest unfinished level or
       event (R14).
     - ordering model and its first-plan variant, ``+test=model_cases``,
       ``+test=sweep``
   * - M2
     - Pipeline model with an unlink that trusts a previous pointer. An amend
       moves the head A to another level, and B becomes the head with a
       previous pointer to A's still valid record. A cancel of B then writes
       A's next pointer and leaves the level's head at B. The same happens
       after a fill retires A and a new order reuses A's slot.
     - high
     - The ends of a list are taken from the level entry, never from the
       record's pointers (R15).
     - pipeline model and its stale-pointer variant, ``+test=model_cases``
       (after an amend and after a fill)
   * - M3
     - Pipeline model. An accept for another instrument, sent just after a
       fill, carries the identifier of an order that the sweep is retiring.
       It is not held, so its lookup may still find that order and reject
       the accept as a duplicate, although the fill comes first in sequence
       order.
     - medium
     - None in the design, because the outcome depends on timing. Either
       outcome (a duplicate reject, or an add) is allowed, as *Celadon-MBO
       interface* (section Where requests meet) now states, and the matching
       core does not reuse an identifier within a session.
     - ``+test=model_cases``, which accepts either outcome

Review of the reworked plan
---------------------------

The plan was reviewed again after the shard went to two walk engines, the
reorder buffer gained its release queue, the front end its stash change
register and the top its copies of the feed stages' counts. The reviewer had
the requirements and the documents, not the RTL. Each finding below is
stated as the reviewer showed it, with what was found against the RTL and
the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - A level's last delta comes late while the release has stepped past
       its slot and kept a queue entry for it. Reads go on into the next
       level until four entries are taken and then stop; if the engine's
       delta waited for a read of its macro that the full queue holds back,
       the beat stage would wait at the kept entry for ever.
     - high
     - No fault in the RTL: an engine waits for its macro only while a read
       of the slot under release can go ahead, and that includes the read
       stop, so the delta is written at once and fills the kept entry.
       *Shard front-end pipeline* now states the rule.
     - ``+test=model_cases`` (16 fills over two levels on one shard, each
       followed by 16 accepts and cancels of another instrument at one event
       per two cycles, with a bound of 300 idle cycles). A probe outside the
       bench counted 26 releases stepping past a slot with the delta still
       due, 7 of them arriving during a read stop (seed 1). The bench sees
       only the ports, so a later RTL change could leave the case unreached
       without a failure.
   * - R21
     - A fill, counted stage by stage from the documents, takes 16 cycles,
       not 15, and 17 when its command does not take the fast path.
     - medium
     - The bench measures 15 cycles for an isolated fill, the specification's
       case without contention. A fill behind a queued command is slower and
       is not bounded by the specification.
     - ``+test=workload`` (latency by event kind)
   * - R22
     - The record read of the fast path runs from the port register through
       the hashes and the crossbar to the far bank row, about 390 um, longer
       than the walk engines' loop, and has no budget in the plan.
     - medium
     - The placement meets the clock on it: the command register to the
       record bank addresses is within the shard's WNS of -28.5 ps.
     - run shard-ad; to be judged again after routing
   * - R23
     - With two engines a fill over five levels of ten orders hands its last
       level to an engine about 46 cycles after the first. The dispatcher
       holds every issue until each level has its ticket, so an accept of
       another instrument waits about 45 cycles, against the specification's
       statement that other instruments go on beside a sweep.
     - medium
     - Open. Since R12's change a fill no longer waits for the sweep before
       it, and a one-level fill holds issue for one or two cycles, but a level
       still takes its ticket only as an engine takes it, so a fill over
       more levels than there are free engines holds every issue until its
       last level has an engine. Taking each level's ticket and reservation
       when the dispatcher reads it, with a short queue of levels waiting
       for an engine, would bound the wait at about two cycles a level. The
       queued levels would then need their own sequence number and price,
       and the held and bounce checks would have to cover them.
     - none: ``+test=workload`` and ``+test=sweep`` measure the rate beside
       one-order fills only (listed open)
   * - R24
     - An accept A is parked because a way holds an order of the ladder
       under sweep, and its ways and the stash are full, so in sequence order
       it must be rejected. A later cancel of another instrument is not held,
       frees one of A's ways, and A, issued again after the sweep, is added
       instead of rejected.
     - medium
     - While an accept is parked, no accept, cancel or amend issues, so
       sequence order holds. The pipeline model has too few ways to reach
       the case.
     - ``+test=model_cases`` (a full set and stash with the swept order in
       one way, the accept parked behind a fill, and a cancel that frees one
       of its ways, sent at once and 12 cycles later). The accept must be
       rejected and never added. Only a cancel overtakes it, and the set is
       full by every way being taken, not by the walked-order rule alone.
   * - R25
     - The plan's 12,000 flip-flops per shard and its port strip are out of
       date: the release queue, the engines' second deltas and the port
       registers take the shard past 15,700.
     - low
     - The plan's table keeps its first estimate; the synthesized shard has
       22,254 registers (run shard-ad), and the layout check measures its
       utilization at 63.1%.
     - runs shard-ad, layout check
   * - R26
     - The documents do not say when a ticket is freed, state the sweep rate
       only for deep levels (two engines give 2N/(2N+3) on levels of N
       orders), still allow either outcome for M3 where the interface now
       gives sequence order, and describe the top's copies of the feed
       stages' counts only in the run records.
     - low
     - Open as document work.
     - none
