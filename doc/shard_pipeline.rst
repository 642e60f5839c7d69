Shard front-end pipeline
========================

The front end of a book shard applies accepts, cancels and amends to the
order table and the price table, and hands fills and purges to the sweep
dispatcher. It takes at most one event every two cycles and runs four stages
in lock step: issue (I), match (M), update (U) and output (O). An event never
stalls once it has issued, so every stall is decided at issue. A later event
therefore reads a table one cycle after the event ahead of it has updated
the flip-flop copy, and two write-back structures (the record write buffer
and the level write queue) cover the bank copies, which are written later.

Tables
------

================================  ==========  ================================================
Table                             Storage     Contents
================================  ==========  ================================================
record banks                      8 banks     2,048 records, way ``w`` in banks ``2w`` and ``2w+1``
record valid bits                 flip-flops  one bit per record slot
stash                             flip-flops  32 records with valid bits, and a change register
level banks                       4 banks     1,024 levels, bank = level bits 1:0
level valid and side bits         flip-flops  two bits per level
record write buffer               flip-flops  16 entries, pending record writes or clean
                                              copies, at most one per slot, and a change
                                              register
level write queue                 flip-flops  8 pending level writes, at most one per level, and
                                              a push register
reorder buffer tickets            flip-flops  8 tickets, one per event or swept level
================================  ==========  ================================================

A record pointer is 12 bits. Bit 11 is clear for a bank slot (bits 10:8 the
bank, bits 7:0 the address) and set for a stash entry (bits 4:0 the index).

Commands reach stage I from a head register, which the command queue loads
with the command and its four way hashes. When the shard is quiet (no sweep,
no pending write in the record write buffer) and the queue is empty, stage I may take
the command straight from the input register instead (the fast path).

Stages
------

The table gives what each stage reads and writes for an event issued in
cycle ``t``. Bank reads return their data in the next cycle.

=====  ======  ==================================================  ==================================================
Stage  Cycle   Reads                                               Writes
=====  ======  ==================================================  ==================================================
I      t       head register (or park register, or input           reorder buffer ticket (one slot), head register
               register), hold and room checks; record valid       or park register
               bits at the four way slots; record banks at the
               way slots that are valid; level bank at the new
               level (amend only)
M      t+1     way data merged with the record write buffer and    --
               its change register; stash merged with its change
               register; record valid bits; level bank at the
               event's level (accept: command level, cancel and
               amend: record level); level valid and side bits of
               the accept's level and the amend's new level
U      t+2     level data merged with the level write queue;       record valid bits, stash change register, level
               side bit of a found order's level; the amend's new  valid and side bits, change register of the
               level from stage M                                  record write buffer, push register of the level
                                                                   write queue, delta register
O      t+3     delta register, reorder buffer state                reorder buffer slot or release queue (bypass)
=====  ======  ==================================================  ==================================================

Stage U decides the outcome. For an accept it picks the slot (the first free
way in order 0 to 3, then the lowest free stash entry) and links the new
record at the level's tail. For a cancel it unlinks the record. For an amend
it either rewrites the quantity in place or unlinks the record and links it
at the tail of its new level, which may be the same level. Its flip-flop
writes land at the end of cycle ``t+2``, so the next event, in stage M in
cycle ``t+3``, sees them.

Reads in stage I go out before the issue decision is known: the banks of a
registered candidate are claimed at the start of the cycle, and a read whose
event then waits is simply not used. Only way slots whose valid bit is set
are read. The bits of the head register's slots are looked up in the cycle
after it loads and registered, and an event that issues in that first cycle
reads all four ways, as the fast path does. A slot that an accept filled in
the previous cycle is therefore not read, and stage M takes its record,
which is still whole in the write buffer, from there.

Record writes
~~~~~~~~~~~~~

A record in a bank is written whole, so a pointer change needs the rest of
the record. Stage U puts each record change into the change register of the
record write buffer: a new or rewritten record sets every field, a neighbour
update sets only its next or previous pointer, and a cancel marks the freed
slot. In the next cycle each change is merged into the entry of its slot, the
newer field winning, or takes a free entry; a freed slot's entry is dropped.
An entry with only pointer fields first reads its slot and merges the bank
data under its own fields, and then writes the whole record. Every bank can
take one write from the buffer a cycle, and two read ports serve the banks
that have a read waiting but no write, the lowest such bank and the highest.
The choices are made a cycle ahead from registers, leave out the entries
whose write or read goes out in that cycle, check their entry again when they
fire, and fire only in banks that stage I has not claimed. A bank whose
choice meets a claim waits a cycle, and the other banks go on. The buffer
must be able to write several banks of one parity at once, because records of
identifiers that keep one parity (for example 255 apart) all lie in banks of
that parity, and the lookups claim the banks of the same parity.

A written entry stays as a clean copy of its slot's record until its place
is taken. A later change of that slot merges into the copy, which is whole,
so it needs only the write: an accept's change of its level's old tail
record, written a few events before, usually finds that record here. Free
entries are those without a pending write; changes take them in turn from a
pointer that moves past the last one taken, so the copies written last stay
longest, and a copy that a change of its own slot names is not free. Clean
copies take no part in stage M's lookup, and all of them are dropped in any
cycle in which a walk engine asks to write a record bank, since the engines
write the banks around the buffer. Stash records
never enter the buffer. Their changes wait one cycle in a change register of
the stash and are then written in place.

Every record read by stage M is merged with the buffer: the entry for the
slot replaces the bank data where it sets a field, and a change still in the
change register replaces both. Stash records are merged in the same way with
the stash's change register, so a lookup compares a pending whole record's
order identifier beside the stored ones. The buffer never holds a pending
write of a record of an instrument under sweep, so walk engines read the
banks without it.

The unlink follows the level entry, not the record's own pointers, at the
ends of a list. A retired order costs no bank write, so the record behind it
keeps a stale previous pointer, and that slot may since hold another order.

======================  ===============================  ==========================
Record                  Level change                     Record writes
======================  ===============================  ==========================
only order              level becomes empty              none
head, not tail          head = next                      none
tail, not head          tail = previous                  none
neither                 --                               previous.next = next,
                                                         next.previous = previous
======================  ===============================  ==========================

The new head keeps its stale previous pointer and the new tail its stale next
pointer. Neither is ever followed: an engine stops at the level's tail.

An accept writes the new record whole and, when the level was not empty,
sets the old tail's next pointer. An amend that moves an order does the
unlink above, writes the record whole and sets its new tail's next pointer.
When the new tail is the record's old next neighbour (a move to the tail of
the same level), both pointer changes go into one change.

Level writes
~~~~~~~~~~~~

Stage U pushes each changed level into the push register of the level write
queue: one level for an accept or cancel, one for an amend that stays on its
level, and one or two for an amend that moves. A level that becomes empty is
not written, because its valid bit clears and the next accept there starts
from a fresh entry with arrival count 0. In the next cycle each push replaces
the entry of its level, or takes a free entry, so the queue holds a level at
most once and its entries may be written in any order. Every bank writes one
of its entries in any cycle in which neither stage M nor the dispatcher may
read a level bank. The bank that stage I reads for an amend's new level in
that cycle is left out, and its entry waits for the next such cycle.

In steady traffic these are the issue cycles, one in two. An amend that moves
between two of four levels, one level in each bank, pushes two levels, and
the next amend's new-level read takes one bank, so three banks are free to
write them.

Level data is merged with the queue in the cycle it arrives: the push for the
same level, else its entry, replaces the bank data. The compares run on the
registered level index while the bank is read. A level whose valid bit is
clear is taken as empty whatever the bank holds.

Bypasses
--------

Only these paths carry state around the tables:

* record data in stage M from the record write buffer and its change
  register, field by field,
* stash records in stage M from the stash's change register, field by field,
* level data in stages M and U from the level write queue and its push
  register,
* the delta in stage O straight into the reorder buffer's release queue,
  when its slot is the one under release and has not been written (see
  *Reorder buffer*).

The valid and side bits need no bypass, because stage U of one event writes
them before stage M of the next.

Stalls
------

An event issues in cycle ``t`` only when all of these hold (the parked
accept of the previous paragraph adds two more during a sweep):

=================================  ===========================================================
Condition                          Reason
=================================  ===========================================================
no event issued in ``t-1``         stage M of this event must follow stage U of the last one
its banks claimed                  no claim is made in the cycle after the candidate lacked
                                   room in the write structures, and a claim that fails two
                                   cycles in a row is dropped for one cycle, so that the write
                                   buffer and the engines can drain
not for an instrument under walk,  events of an instrument whose level an engine walks
and not the parked order           wait for the walk (see below)
a reorder buffer slot              one ticket and one slot, never the last free slot unless no
                                   unfinished ticket is ahead
record write buffer room           free entries (an entry whose write goes out counts as free),
                                   less those the change register will take, at least the most
                                   that stage U's event and this one can take: 2 for an accept
                                   or cancel, 4 for an amend
level write queue room             entries and pushes, plus the most that stage U's event and
                                   this one can push, at most 8 (2 for an amend, except 1 for
                                   one in stage U that stays on its level)
new level bank not being written   an amend reads its new level in stage I, which the queue
by an engine                       makes way for but an engine's write-back does not
dispatcher idle                    its tickets must all be taken before a later event's
no purge walking                   another ladder may cover the levels that it still clears
=================================  ===========================================================

A fill or purge goes to the dispatcher instead of stage M, so it needs
neither the cycle rule nor the room checks, and it may start in the cycle
after an event has issued. It waits only for what its own walk could meet:

=================================  ===========================================================
Condition                          Reason
=================================  ===========================================================
dispatcher idle                    one sweep is searched at a time
no write of its instrument         the engines and the dispatcher read the banks without the
pending                            write structures
no engine walking its instrument   a later sweep must see the earlier one's write-back
park register empty                the parked event comes first
no accept ahead that may park      in stage M an accept that an engine busy at its issue
                                   could bounce, in stage U one that bounces
no purge walking                   another ladder may cover the levels that it still clears
=================================  ===========================================================

A fill of quantity 0 goes too and returns an empty slot.

Once a purge has started, no event issues and no sweep starts until every
engine is idle. The configuration that disables an instrument may be followed
at once by one that gives another instrument a ladder over the same levels,
and the holds by instrument number would let that instrument's events and
fills reach the levels that the purge has not yet cleared. A flag set at the
purge's start and cleared with the sweep flag makes this hold. Because the
dispatcher already holds every issue until the purge has handed out its last
level, the hold adds only the walk of the levels still in the engines, about
two cycles for each order of the last level. An accept of another instrument
right behind a purge whose last level holds ten orders therefore issues
about 20 cycles later than the search alone would allow.

The pending writes are followed by instrument. A register takes the
instrument of each event that issues, and is cleared in a cycle in which
stages M and U are empty, the record write buffer is idle and the level write
queue is empty. When events of two instruments issue before it clears, it
marks a mix, and a fill of any instrument then waits for the clear. The
register is coarse, but with accepts of one instrument between fills of
others it never holds a fill back.

Each engine keeps its sweep's sequence number, and the level entry names the
instrument, so the dispatcher takes the next fill as soon as it has handed
out every level of the last one. Sweeps of different instruments then walk
side by side, at most one in each engine. The front end copies each engine's
level, head pointer and instrument at the engine's start and keeps the copy
valid for a cycle after the engine goes idle.

While an engine walks a level of an instrument, the first event of that
instrument that is an accept, cancel or amend moves from the head register
to the park register with its ticket, and later events issue around it. An
event that would need the park register while it is full, a fill or purge,
an event of the parked event's instrument and an event with the parked
order's identifier wait at the head. When every sweep has ended the parked
event issues before the queue.

An accept of another instrument can still meet a walk: its identifier may
belong to an order that an engine is about to retire, or its way slots and
the stash may hold such orders, so that the slot it takes depends on how far
the walk has gone. Only engines that were busy when the accept issued, or a
cycle before, count, since a later sweep comes after it in sequence order.
Stage U compares the found order's level and the way levels with those
engines' levels, and bounces the accept when

* the found order lies on such a level,
* a way in the run of taken ways from way 0 holds an order on such a level
  (a free way before it decides the slot anyway), or
* every way is taken, so that the stash decides, whatever the levels of its
  entries.

Once an engine has found that its level's head is also the level's last
order, only the head can still be retired, and the compare with that engine
asks for the head slot alone. Stage M compares the way slots with the
engines' heads for that, and the engine's flag reaches the front end
through a register, which is still in time for an accept that issued after
the engine's start.

A bounced accept's effects are dropped, and it moves to the park register
instead, to issue again once every sweep has ended. So that the park
register is free for it, an accept issues during a sweep only while the park
register is empty, no accept, cancel or amend issues in the cycle in which
such an accept is in stage U, and a fill starts then only if the accept does
not bounce. While such an accept is parked, no accept, cancel or amend issues
at all, because a cancel could free a way that the accept takes when it
issues again, where in sequence order it found its set full.

Reorder buffer
--------------

Every event, and every level of a sweep, takes a ticket at issue (or at
hand-off to an engine) and reserves its slots in a ring of 128 slots, even
slots in one macro and odd slots in the other. Deltas are written to their
own slots in any order and released in ring order. A release moves one item
a cycle into an 8-entry release queue, and the beat stage packs return beats
from the head of that queue. The stages are:

=======  ===============================================  =====================================
Stage    Work                                             Writes
=======  ===============================================  =====================================
write    one delta a cycle, from stage O first, then      macro and slot flags, or the queue
         from an engine                                   tail (bypass)
release  one item a cycle: a read of the slot under       macro read, queue tail, flags of the
         release, a marker for an empty ticket, or the    slot under release
         delta written to that slot in this cycle
read     the macro data of the last cycle's read          the queue entry taken at release
beat     up to two deltas of one event from the queue     return register, return credits
         head, once the head is filled and a credit is
         free
=======  ===============================================  =====================================

Each release takes the entry at the queue's tail, so the queue holds items
in ring order even though a bypass or marker fills its entry at once and a
read fills its entry a cycle later. The beat stage waits at an entry that is
taken but not yet filled. It reads only the queue entries and the ticket
registers, so no macro output or write decision reaches the return register
in the same cycle. On the read path an entry stays taken for four cycles
(release, data, beat, and the count update). Reads stop while four or more
entries are taken, because the beat stage cannot use more and an engine
could use the macro instead. Bypasses and markers may take every entry.

A beat holds deltas of one event and ends with the event's last delta. A
delta that is not the last takes the next entry as its second slot when
that entry is filled, and waits one cycle when the entry's read data is due
in the current cycle. Otherwise it leaves alone. A fill's first delete
therefore does not wait for the engine to build the next one, and a long
sweep, whose entries fill from the macros one a cycle, still sends most of
its deltas two to a beat.

A level whose release waits only for the delta of its last slot steps past
that slot and keeps the queue entry for it, so that the next ticket's reads
start without waiting for the engine. When that delta comes, it fills the
kept entry and is not marked as written. Only one entry is kept at a time.
In a long sweep this hides the read latency at each change from a level
that an engine is still walking to one that is already in the macros.

Each macro has one port, so a write and a read in the same macro cannot
share a cycle. A write from stage O wins over the read, which waits a cycle.
An engine's delta waits whenever a read may take its macro (the engine walks
on into its second queue entry, see *Sweeps*). The check for that uses
the registered written flag of the slot under release and the read stop, so
an engine never waits for a read that the full queue holds back, and leaves
out the ticket's empty flag, which only holds an engine back while a marker
waits. A
bypassed delta is also written to its macro, where nothing reads it, so the
macro enables do not wait for the bypass decision.

These hazards are covered:

* The written and last flags of the slot under release are registers. When
  the release pointer moves, they are loaded from the slot it moves to, and
  a write to that slot in the same cycle is folded in.
* A deliver writes its ticket's status in the cycle in which its bypass fills
  the queue, so the beat stage, a cycle later, reads the new status from the
  ticket.
* Reservations are checked against a registered free count. It follows the
  reserve pointer at once and the release pointer a cycle late, so it is
  never above the true count and the slot rule of *Stalls* still holds.
* A front-end ticket has one slot, so while it is the ticket under release
  the release pointer is on that slot and its bypass needs no slot compare.
* While a slot that the release has stepped past waits for its late delta,
  the free count ends at that slot instead of at the release pointer.
  Reservations are contiguous from the reserve pointer, so none can reach
  the kept slot, and the slots released after it are counted again once
  the delta arrives. That delta is matched by ticket as well as slot.

Examples
--------

Two accepts A and B on one empty level, issued in cycles 0 and 2. A reads
its level in cycle 1 and finds it empty (valid bit clear). In cycle 2 it
sets the level's valid bit, puts record A into the change register and pushes
the level (head A, tail A, one order, arrival count 1). B reads the level in
cycle 3, before the queue writes it, and takes the queue entry that A's push
has become in cycle 4. B links behind A, so A's next pointer goes into the
buffer, merged into A's entry if that has not been written yet.

Two cancels of neighbours B then C in the list A, B, C, D, issued in cycles
0 and 2. B's cancel leaves changes setting A.next to C and C.previous to A.
C's way read in cycle 2 returns C with its old previous pointer B, and the
merge in cycle 3 with the change register replaces it with A. The second
cancel then sets A.next to D, merged into the entry that already holds A, and
D.previous to A.

Sweeps
------

A fill or purge that issues goes to the dispatcher, which walks the
instrument's ladder from the best level in two alternating stages. Stage A
finds, over the level valid and side bits, the first candidate of each group
of 32 levels and the first group with a candidate, and registers both. Stage
B selects the level that they name and reads it from its bank. When the level
data arrives, stage A runs again on the narrowed range while the level, the
fill's remaining quantity and a reorder buffer ticket go to a free walk
engine, so the dispatcher hands out at most one level every two cycles.

While the dispatcher is idle, stage A runs every cycle on the command that
the front end offers (the head register, else the input register), before
the start decision is known, so that stage B can read the first level in the
cycle after the start. A fill that has already waited a cycle at the head
has its first level read in the start cycle itself, from the search of the
cycle before, which ran on the same command and the same level bits of its
ladder. The front end registers that case a cycle ahead from the head
register, stage M and the conditions of *Stalls*, so the level banks are held
for the read without a late decision, and a read whose fill does not start
after all is not used. The first level's data then arrives a cycle after the
start, and an accept can issue two cycles after a one-level fill.

A downward sweep (a fill of the bid side) reverses the ladder before stage A,
so that both directions look for the lowest set bit. The search bounds are
kept as registered group and bit codes, and the level just found becomes the
new bound, exclusive on the lower side, so no adder sits between stage B and
the next stage A.

The dispatcher holds the level banks only in the cycles in which it may read,
not for the whole search, so that an engine of an earlier sweep can write its
level back while the dispatcher waits for an engine.

An engine reads one record every two cycles. In the first cycle the record
arrives and is registered with its two compares against the quantity still
to take (filled in full, and last of the level). In the second the next
pointer goes through engine arbitration and the bank crossbar as the next
read, while the delta is built from the registered record. The engine leaves
the loop in that second cycle when the registered compare marks the level's
last order, without a further read, and it goes idle as soon as the level is
written back and its last delta has been taken.

Each level of a fill starts from the whole quantity still to take, not from
the part that the level's sum can give. A level therefore ends at the order
that uses the fill up, or at its tail. Orders of quantity 0 that the walk
reaches before that point are retired with a delete whose change is 0, and a
level whose sum is 0 is walked to its tail. Orders of quantity 0 behind the
order that uses the fill up stay. For example, a fill of 10 on a level that
holds 1 and then 0 deletes both orders and goes on to the next level with 9.

Built deltas wait for the reorder buffer in a two-entry queue in each engine.
The engine offers the head entry, and it stops building only while both
entries are full. While the reorder buffer reads a finished level out of its
macros, a read takes one macro in every cycle and the two macros in turn, so
every other delta of an engine must wait a cycle for its macro. The second
entry absorbs that cycle, so both engines keep retiring one order every two
cycles and a long sweep stays near one delta a cycle. With one entry an
engine would stall on each such wait and fall to about one order in three
cycles for as long as the read-out lasts.

Timing
------

In stage M the order identifier compare runs on the bank data and, beside the
slot compares, on every whole record in the buffer and its change register,
so that bank data passes one compare and a select before it becomes a
cancel's level bank address, and buffered data passes no compare after its
select. In stage U the level data passes the forwarding select and one
adder before the delta register. Within one level an amend's count and sum
follow from the change of quantity, so no second adder comes after the
first. These two paths and the walk engines' loop are the longest of the
shard.

The dispatcher reads a level's head record as the level data arrives, and a
head in the stash is read from the flip-flops in the same cycle. Its index
comes straight from the level bank, so it has a stash select of its own and
meets the engines' select only at the read register. The head read also wins
the stash over every engine, but that decision picks between the two selects
and never sits in front of the index decode.

Stage I registers each way slot as a one-hot row code (bits 8:5) and column
code (bits 4:0), from which stage M selects the record valid bits without a
decoder. The level checks of a found order (whether an amend stays on its
level, and whether the level lies in the command's ladder) run on every way's
level and every stash entry beside the compares, and are picked with the
hit. The bounce checks of an accept compare the registered way levels, the
found level and pointer, and the head compares of stage M with the front
end's copies of the engines' levels and heads in stage U, away from the
level bank address. They are equality compares on registers only.

The valid and side bits of an accept's level and of an amend's new level are
selected in stage M and carried to stage U, so the 1,024-way selects stay off
the adder. Stage I registers each level as a one-hot row code (bits 9:5) and
column code (bits 4:0), and the select is an AND-OR tree with no decoder.
Stage U of the event ahead has written the bits by then, and between stages
M and U only an engine can clear a level bit, for a level of the swept
ladder, which these events never name. Stage M also registers the codes of
the level it reads, from which stage U selects the side bit of a found
order's level, the level's bank as a one-hot code for the data select, and
the event's kind as one-hot flags.

In stage U the gain and the loss of quantity come from registers while the
bank is read. One row of full adders folds them into the bank data, and a
single prefix adder follows. The price of a found order's level is a
base made in stage M from the command (the ladder's first price less its
first level shifted by the tick size) plus the level shifted by the tick
size. The ladder's end and the shifted first level are made in stage I.

The copies of the engines' levels load at each engine's start, which comes
after every event that the engine's sweep can bounce has issued, and an
engine counted for an event keeps its job until that event has left stage
U, because the next job needs a sweep that starts after the event. The
stash entries carry no sweep flag: an accept bound for the stash bounces
whenever an engine counts for it.

An accept, cancel or amend reaches the return register five cycles after the
command register takes it on the fast path, and six through the head
register. One of these cycles is spent in the reorder buffer's release queue.
