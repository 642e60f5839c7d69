Protocol models
===============

Two Murphi models check the ordering rules and the shard front end before
their RTL is written. The ordering model follows every message between the
top and the shards (commands, credits, return beats, the event order queue
and the sequencer) and each shard's reorder buffer with its release rule.
The pipeline model runs the shard front end cycle by cycle, with its record
and level tables, the record write buffer, the level write queue, the park
register and a walk engine. Both are small enough that the checker visits
every reachable state, and both are run with a faulty variant that must fail,
so that a model which has lost a check is noticed.

``make model`` runs them outside CI. It needs the ``rumur`` checker (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run
with 8 threads and a limit of 300 seconds per run. The runs and their logs,
with any counterexample trace, are kept under ``build/model``, and a summary
of every run is written to ``model/results.txt``. A run that does not end as
expected, a missing tool and a time-out all fail the target.

Ordering model
--------------

The model (``model/ordering.m``) has two shards and three events. The
matching core offers each event in turn and the parser holds it until the
owning shard has a command credit and the event order queue has room, which
is when ``ev_tready`` is high. Each shard has its command queue, a front end
with the park register, the sweep dispatcher with its tickets, the walk
engines and the reorder buffer. Released deltas travel in return beats of
two slots to the shard's return queue at the top, and the sequencer takes
them in event order into one feed buffer, which the feed drains at any time.

An event is one of these shapes, on either shard:

* an accept, cancel or amend with a message, on the swept instrument or
  another one, or without a message (an empty slot) on another one,
* a fill that finds nothing (an empty slot),
* a fill over two levels of 1 and 1 orders, on either instrument, or of 1
  and 2,
* a fill over three levels of 4, 2 and 1 orders, whose first level is deeper
  than the buffer.

Fills of the other shapes sweep only the first instrument. The dispatcher
takes the next fill once it has given every level of the last one to an
engine and no engine walks the new fill's instrument, so sweeps of the two
instruments walk side by side. An event waits while the dispatcher or an
engine holds a level of its instrument, and a parked event issues once no
sweep is left.

The buffer follows the specified rule. The oldest unfinished ticket takes
slots one at a time. A later level, or a later event, reserves its whole
count before it writes, and only while one free slot stays unreserved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - shards
     - 2
     - 4
   * - events in a run
     - 3
     - any
   * - command credits per shard
     - 1
     - 8
   * - return credits per shard
     - 1
     - 4
   * - event order queue
     - 2
     - sized by the top
   * - reorder buffer slots
     - 3
     - 128
   * - reorder buffer tickets
     - 3
     - 16
   * - walk engines
     - 3
     - 6 (2 to 7)
   * - feed buffer
     - 1 message, one feed
     - 256 messages on each of two feeds

The sizes are cut down to fit the five-minute limit. With two command
credits, two return credits and a 4-slot buffer the run had not finished
after seven minutes. One command credit is also the smallest queue at which
``ev_tready`` can fall for want of a credit in a run of three events, since
with two the third event always finds one.

Every delta carries a tag (event, level, index) through the buffer and the
beats. The model checks:

* ownership: no command queue, return queue or reorder buffer slot is
  written while held, no credit comes back twice, and reservations never
  exceed the free slots,
* data: every delta is published exactly once and nothing else is,
* order: the sequencer sees each event's deltas in level order and index
  order, a beat never carries two events, nothing follows the slot marked
  last, and every event returns at least one slot (an empty one when it has
  no message), so a beat or slot that the sequencer does not expect is an
  error,
* deadlock: the only state with no move is the one in which everything has
  been published.

Every rule moves some count forward, so the state graph has no cycle. A state
with work left always has a move, so the end can always be reached, and the
checker's deadlock search stands in for a liveness check (rumur's own
liveness search ran for minutes on two events without finishing).

Cover points show that the interesting states are reached: a later level
reserving while a deeper level is unfinished, a full buffer, a beat with two
levels of one sweep, an event parked and one of another instrument issued
during a sweep, a sweep that starts while another instrument's walk runs,
and a full feed buffer that backs up through the return
queue, the shard and its command credit until ``ev_tready`` is low.

The model leaves out the message contents (deltas carry only their tags),
the second feed and ``tlast``, configuration packets and the events that
the top rejects, reset and BIST. The registered wires between the top and a
shard are folded into the queues, because they keep order and have no
backpressure. An accept, cancel or amend writes its slot in the step that
issues it, because it never stalls after issue. Buffer addresses are not
modelled (see the decisions below), and the engines write whenever the
buffer allows, with no crossbar or bank timing.

Pipeline model
--------------

The model (``model/shard_pipeline.m``) runs one clock cycle per step. An
event issues in stage I, reads the record banks at its two hashed slots (and
the new level for an amend), takes the merged way data, the valid bits and
its level in stage M, and decides and writes in stage U, exactly as *Shard
front-end pipeline* describes. The tables are the record banks, the record
valid bits, the level banks, the level valid bits, the record write buffer
and the level write queue. Data that a bank returns is the bank as it was in
the read cycle, and each merge happens in the stage that the specification
names. The walk engine retires one order every two cycles and writes the
level back once. Only the stalls of the specification are modelled: one
issue every two cycles, buffer and queue room, the swept instrument and the
parked order, and a fill waiting for the engine, the parked event and the
writes of its own instrument. The writes are followed as in the RTL, by a
register that names the instrument of the events issued since the stages and
write structures were last empty, or marks a mix, so a fill may start beside
events of the other instrument and their writes.

A run starts from one of four books and then takes five events, each chosen
from 35 (accepts, cancels, amends that keep or lose priority, fills of one
or two lots), with any number of idle cycles between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Model
     - Design
   * - record slots
     - 4 (2 ways of 2 slots, a bank each)
     - 2,048 in 8 banks and a 32-entry stash
   * - order identifiers
     - 3 (A, B, D)
     - 2^40
   * - levels
     - 3 (two of instrument X, one of Y)
     - 1,024
   * - record write buffer
     - 8 entries, no clean copies
     - 16 entries, clean copies of written records
   * - level write queue
     - 4 entries, one per level
     - 8 entries, one per level
   * - walk engines
     - 1
     - 6
   * - order and fill quantities
     - 1 or 2
     - 24 bits
   * - starting books
     - empty, A B D on one level, A B and D on two levels, A on X and B on Y
     - any

Three levels are needed rather than two, because two levels of one
instrument let an amend move an order between levels, and a level of a
second instrument lets events run beside a sweep. The model keeps the book as the
specification defines it and applies each event to it in stage U. It checks:

* every level that the engine is not walking, seen through the write queue,
  holds the book's count, quantity, arrival count, head and tail, and its
  list, seen through the write buffer, holds the book's orders in order
  with their quantity, priority and level, every previous pointer but the
  head's and every next pointer but the tail's,
* the record valid bits equal the slots of the book's resting orders,
* every add, modify and delete of the front end and the engine matches the
  book in quantity, priority, level count and level quantity,
* no record is written into the slot of a resting order, the write buffer
  and queue never overflow, so the room rules (2 or 4 buffer entries, 1 or 2
  queue pushes) are enough, and the queue never holds a level twice,
* the engine never meets a swept record in the write buffer or a swept
  level in the queue, which is what the write register must ensure (a fill
  that ignores the register fails on it in under a second),
* no event waits 24 cycles at issue, and the pipeline is idle within 24
  cycles of the last event.

The cover points include every hazard of the specification: two events for
one order in consecutive slots, two cancels of neighbouring records, an
amend that moves an order to a level under sweep, a cancel that takes its
record's pointers from the write buffer, a fill that starts beside writes of
the other instrument, the unlink of a head whose
previous slot was retired by a fill and reused by another order, a push that
replaces the queue entry of its level, and a queue write past an entry whose
level is being read.

Removing any one bypass (the buffer merge in stage M, the queue merge in
stage U, the amend's queue merge in stage M), or letting the queue write a
bank that stage M reads, makes the model fail within a second. These were
tried by hand and are not part of ``make model``.

The model leaves out the stash (with these hashes no set is ever full),
sides and side conflicts, the reorder buffer and its slot stall (the
ordering model covers them), stage O and the output bypass, purges and
configuration packets, more than one engine, and the crossbar, so an engine
and the front end never delay each other. The buffer writes as soon as it
may, a write in every bank and two reads a cycle in banks that no stage or
engine uses in that cycle, instead of choosing them a cycle ahead. The queue
writes, as in the design, only in cycles in which stage M is empty, and then
every entry whose level nothing reads. Its buffer has 8 entries rather than
4, because with 4 an amend could never issue beside an event in stage U, and
the queue's merges and out-of-order writes were then never reached.

Results
-------

The table gives the last ``make model`` run (``model/results.txt``), made
with 3 threads and a limit of 1,500 seconds (``make model THREADS=3
LIMIT=1500``). Both models take more than the default limit of 300 seconds
at these thread counts; a run at 8 threads has not been tried. The variants
stop at their first error, so their state counts change from run to run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 38

   * - Run
     - States
     - Time
     - Result
   * - ``ordering``
     - 28,450,435
     - 539 s
     - no error, every cover point reached
   * - ``ordering_first_plan``
     - 230,262
     - 3 s
     - deadlock, as expected
   * - ``shard_pipeline``
     - 42,604,084
     - 604 s
     - no error, every cover point reached
   * - ``shard_pipeline_stale_prev``
     - 117,620
     - 0 s
     - level differs from the book, as expected

Findings
--------

**Reservations must leave a slot free.** With the first plan's rule
(``ordering_first_plan``) a fill over L0, L1 and L2 deadlocks: L1 and L2
reserve every free slot while L0, the oldest level, has none, and neither
can be released before L0. The specified rule, which keeps one slot free
for the oldest unfinished ticket, passes. The case is
``tests/cases/model_rob_keep_free_slot.txt``.

**An unlink must not trust a previous pointer.** A variant whose unlink
takes a record as the head only when its previous slot is not valid
(``shard_pipeline_stale_prev``) corrupts the lists. The trace that it finds
needs no fill. An amend moves the head A to another level, B becomes the
head with a previous pointer to A's still valid record, and a cancel of B
then writes A's next pointer and leaves the level's head at B. The same
happens after a fill retires A and a new order reuses A's slot, as a run
limited to that sequence showed. The specified rule, which takes the ends of
a list from the level entry, passes. The cases are
``tests/cases/model_stale_prev_after_amend.txt`` and
``tests/cases/model_stale_prev_after_fill.txt``.

**An accept beside a sweep can see a retired order.** An accept for another
instrument is not held during a sweep. When its order identifier is that of
an order the sweep is retiring, its lookup may still find the order valid
and reject the accept as a duplicate, although the fill comes first in
sequence order. The first version of the model, whose book applied the fill
first, failed on this. The outcome depends on timing, so the specification
must state it. The model now accepts either outcome in that case only. The
case is ``tests/cases/model_sweep_duplicate_race.txt``. In the same way an
accept may or may not reuse a record slot that the sweep is freeing, which
is seen at the ports only as the usable capacity.

Decisions
---------

The specification did not settle these points, so the models had to.

* The reorder buffer cannot be a queue by address, because a later level
  holds its reserved slots while the oldest level cycles through the rest.
  The model keeps deltas by event, level and index and releases them in
  that order. The RTL needs a free list, or an equivalent, for slot
  addresses, and it must hand out a slot in the macro that the release
  does not read in that cycle.
* A level or event is the oldest unfinished ticket when no unfinished
  ticket is ahead of it. A level that has its ticket but no engine yet
  counts as unfinished.
* A parked event takes its ticket and its one slot when it is parked, under
  the same rule as an issue.
* A return beat takes the next delta of the same event as its second slot
  when that delta is already in the buffer, and otherwise leaves with one.
* A change from stage U to a record whose buffer entry is written to the
  bank in the same cycle opens a new entry, which then reads, merges and
  writes again. Merging into the entry being written would lose the change
  unless that write is cancelled.
* A record retired by the engine is free for the front end from the cycle
  after the retirement.
