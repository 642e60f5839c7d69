Celadon-MBO interface
=====================

Celadon-MBO keeps a market-by-order book for 1,024 instruments and turns the
matching core's events into add, modify and delete messages on two feeds. This
document gives what is seen at the ports and the test registers, in enough
detail to verify the block from. Field layouts are also written out as packed
structures in the RTL package ``mbo_pkg``, and the two agree bit for bit.

All of the core logic runs on ``clk``. The TAP runs on ``tck``, which is
asynchronous to ``clk``.

Ports
-----

Top (``celadon_mbo``)
~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ===================================================
Port                   Dir    Width   Use
=====================  =====  ======  ===================================================
``clk``                in     1       core clock, 1.2 GHz (5 ns in scan shift)
``rst_n``              in     1       core reset, asserted low, asynchronous assertion
``ev_tvalid``          in     1       event beat valid
``ev_tready``          out    1       event beat accepted when both are high
``ev_tdata``           in     256     one event or one configuration packet
``feedN_tvalid``       out    1       feed N message valid (N is 0 or 1)
``feedN_tready``       in     1       feed N message taken when both are high
``feedN_tdata``        out    256     one message
``feedN_tlast``        out    1       last message of one event on feed N
``tck``                in     1       test clock, 50 MHz, asynchronous
``tms``                in     1       test mode select, sampled on the rising edge
``tdi``                in     1       test data in, sampled on the rising edge
``tdo``                out    1       test data out, changes on the falling edge
``scan_en``            in     1       scan shift enable
``scan_in``            in     20      scan chain inputs
``scan_out``           out    20      scan chain outputs
=====================  =====  ======  ===================================================

The event port and the feeds are AXI4-Stream. A transfer happens on a rising
edge of ``clk`` where ``tvalid`` and ``tready`` are both high. The event port
carries exactly one event or configuration packet per beat and has no
``tlast``. Once a feed raises ``tvalid`` it holds the message and ``tvalid``
until the transfer, except through a core reset.

Chains ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]`` belong to shard ``s``,
and ``scan_in[19:16]`` and ``scan_out[19:16]`` to the top's own registers.

Shard (``mbo_shard``)
~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ===================================================
Port                   Dir    Width   Use
=====================  =====  ======  ===================================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronous reset from the top, asserted low
``cmd_valid``          in     1       command valid
``cmd_data``           in     256     command
``cmd_credit``         out    1       one command queue entry freed
``ret_valid``          out    1       return beat valid
``ret_data``           out    640     return beat
``ret_credit``         in     1       one return queue entry freed at the top
``bist_start``         in     1       one-cycle pulse that starts the memory test
``bist_algo``          in     1       test algorithm, held while the test runs
``bist_done``          out    1       memory test finished
``bist_fail``          out    14      one flag per macro, valid while ``bist_done``
``scan_en``            in     1       scan shift enable
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs
=====================  =====  ======  ===================================================

Every shard port is registered at the shard's edge. The shard takes a
command from ``cmd_valid`` with no handshake, so the top sends a command only
while it holds a credit. The top starts with 8 command credits per shard and
gets one back for each cycle in which ``cmd_credit`` is high. The shard starts
with 4 return credits and gets one back for each cycle in which
``ret_credit`` is high. Credits are restored by reset on both sides. The
shard ignores ``cmd_valid`` on the first ``clk`` edge that samples ``rst_n``
high and takes commands from the next edge on.

Event beat
----------

Unused fields of an event type are ignored. Bits 255 to 174 are reserved and
ignored.

==========  ==============  =================================================
Bits        Field           Meaning
==========  ==============  =================================================
2:0         ``kind``        0 accept, 1 fill, 2 amend, 3 cancel, 4 configuration
3           ``side``        0 bid, 1 ask (for a fill, the resting side swept;
                            ignored for a cancel or an amend, whose order
                            keeps its own side)
13:4        ``instrument``  instrument number
53:14       ``order_id``    order identifier (accept, amend, cancel)
85:54       ``price``       order price, fill limit price, or amend's new price
109:86      ``quantity``    order quantity, fill quantity, or amend's new quantity
173:110     ``entry``       directory entry (configuration only)
==========  ==============  =================================================

Kinds 5, 6 and 7 are rejected and counted as invalid events.

Directory entry
~~~~~~~~~~~~~~~

=======  =================  ==================================================
Bits     Field              Meaning
=======  =================  ==================================================
1:0      ``shard``          owning shard
2        ``enable``         instrument trades
3        ``feed``           feed that carries the instrument's messages
35:4     ``base_price``     price of the ladder's first level
39:36    ``tick_log2``      the tick is 2 to this power
49:40    ``first_level``    first level of the ladder in the shard's price table
60:50    ``level_count``    levels in the ladder, 1 to 1,024
63:61    reserved           stored, not used
=======  =================  ==================================================

Level ``first_level + k`` of a ladder has the price
``base_price + (k << tick_log2)``. A ladder may have any length, and the
ladders of one shard share its 1,024 levels. The core must keep the ladders of
enabled instruments in one shard apart; the block does not check that.

Configuration
~~~~~~~~~~~~~

A configuration packet writes the directory entry of ``instrument`` and makes
no message. It is applied only when

* the instrument's current entry is disabled, and the new entry has
  ``level_count`` from 1 to 1,024 and ``first_level + level_count`` at most
  1,024, or
* the current entry is enabled and the new entry has ``enable`` clear.

Any other configuration packet is rejected and counted. Disabling an enabled
instrument also purges its book: the owning shard deletes every resting order
of the instrument, in level order from the ladder's first level, and
publishes a delete for each on the feed of the entry being replaced (cause
cancel), under the configuration packet's own sequence number. A purge of an empty book
publishes nothing. A disabled instrument therefore never has resting orders,
and a new ladder never meets old orders.

Events and their messages
-------------------------

Every event that is not rejected at the top is given the next sequence number
(44 bits, starting at 0 after reset) and sent to its instrument's shard.
Configuration packets that purge a book are given one too. Messages leave in
sequence order over both feeds together: every message of an event is
published before any message of a later event. Within one event, messages
leave in the order given below.

Prices map to levels as ``level = first_level + ((price - base_price) >>
tick_log2)``. An accept or amend price is outside the ladder when it is below
``base_price``, not a whole number of ticks above it, or at or beyond
``level_count`` ticks above it. Such an event is rejected at the top and
counted. An event for a disabled instrument is rejected and counted too.

Bids and asks share the ladder. A level holds orders of one side at a time.
Orders at a level are kept in arrival order. An order's priority is the
level's arrival count when the order joined the level's tail: the first
order at an empty level has priority 0, and every later order joining that
level gets the next value. A lower priority is ahead. The count restarts at 0
when the level empties.

Accept
~~~~~~

A new order joins the tail of its level and an add message is published. The
accept is rejected and counted (and makes no message) when

* an order with the same ``order_id`` rests in the shard (duplicate),
* the level holds orders of the other side (side conflict), or
* the order's four hash slots and the stash are all in use (table full).

Cancel
~~~~~~

The order is removed and a delete message is published. A cancel for an
order that does not rest in the shard, or that rests under another
instrument, is rejected as an unknown order and counted.

Amend
~~~~~

An amend gives the order's new price and new quantity. A new quantity of 0,
or an amend of an unknown order, is rejected and counted (a new price outside
the ladder is rejected at the top). Otherwise one modify message is
published.

* Same price and a smaller or equal quantity: the order keeps its place and
  priority.
* A larger quantity, or another price: the order leaves its level and joins
  the tail of its new level with a new priority. An amend to a level that
  holds the other side is rejected as a side conflict.
* The only order of a level that moves to the tail of that same level (same
  price, larger quantity) leaves an empty level first, so its new priority
  is 0.

Fill
~~~~

A fill names the resting side swept (``side``), a limit price and a
quantity. It retires resting orders of that side from the best level (highest
bid, lowest ask) towards the limit, at each level from the head, until the
quantity is used up. Bids at or above the limit and asks at or below it take
part. An order of quantity 0 that the fill reaches before its quantity is
used up is retired with a delete whose ``change_quantity`` is 0. A limit
beyond the far end of the ladder is taken as that end, and a
limit that is not a whole number of ticks is rounded towards the best price.
A limit beyond the near end, or a fill of quantity 0, takes nothing. The fill
is never rejected for its limit.

Every fully filled order gives a delete, and a last partly filled order gives
a modify that keeps its priority. Messages leave in level order from the best
level and, within a level, from the head. A fill larger than the book at its
limit retires all that qualifies, and the rest of its quantity is dropped
without notice.

Rejects
~~~~~~~

An event that meets several reasons is counted under the first that applies,
in this order. At the top: invalid kind, disabled instrument, price outside
the ladder. In the shard, for an accept: duplicate, side conflict, table full.
For an amend: new quantity 0, unknown order, side conflict. A cancel or amend
of an order that rests under another instrument is an unknown order. An
accept of quantity 0 is not rejected.

Events that make no message
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rejected event and a fill or purge that finds nothing publish no message.
Every event sent to a shard still returns one return beat slot, an empty one
if it makes no message, so that the sequencer closes it and moves on.

Message format
--------------

The shard builds each message as a delta, and the top publishes it unchanged
on the instrument's feed.

==========  =====================  =================================================
Bits        Field                  Meaning
==========  =====================  =================================================
1:0         ``kind``               1 add, 2 modify, 3 delete
2           ``side``               0 bid, 1 ask
4:3         ``cause``              0 accept, 1 fill, 2 amend, 3 cancel or purge
14:5        ``instrument``         instrument number
54:15       ``order_id``           order identifier
86:55       ``price``              the order's price (after an amend, the new one)
110:87      ``quantity``           the order's quantity after the change, 0 for a delete
134:111     ``change_quantity``    quantity added, filled or removed by this change
164:135     ``prio``               the order's priority at its level
176:165     ``level_orders``       orders resting at the level after the change
211:177     ``level_quantity``     total quantity resting at the level after the change
255:212     ``seq_num``            the event's sequence number
==========  =====================  =================================================

``change_quantity`` is the order's quantity for an add and for the delete of
a cancel or purge, the quantity traded for a fill's delete or modify, and the
absolute difference between the old and new quantity for an amend. For an
amend that moves an order, ``level_orders`` and ``level_quantity`` describe
the new level.

A feed's ``tlast`` is high on the last message of each event on that feed.
All messages of an event go to one feed (the instrument's), so ``tlast``
closes the event's packet. A packet cut by a core reset ends without
``tlast``, and the feed packetizer drops it.

Command and return channels
---------------------------

Command
~~~~~~~

The command is 256 bits. ``kind`` is 0 accept, 1 fill, 2 amend, 3 cancel,
4 purge. A field that a command kind does not use is ignored by the shard.

==========  =================  =====================================================
Bits        Field              Meaning
==========  =================  =====================================================
2:0         ``kind``           command type
46:3        ``seq_num``        event sequence number
56:47       ``instrument``     instrument
57          ``side``           side of the order, or side swept
58          ``feed``           instrument's feed
98:59       ``order_id``       order identifier
108:99      ``level``          order level, or the fill's limit level after clamping
140:109     ``price``          order price, or fill limit price
164:141     ``quantity``       order or fill quantity
174:165     ``new_level``      amend's new level
206:175     ``aux_price``      amend's new price; for every other kind, the ladder's base price
230:207     ``new_quantity``   amend's new quantity
240:231     ``first_level``    ladder's first level
251:241     ``level_count``    ladder's level count
255:252     ``tick_log2``      ladder's tick
==========  =================  =====================================================

For a fill, ``level`` is the limit level rounded towards the best price and
clamped into the ladder, and a fill that can take nothing is sent with
``quantity`` 0.

Return beat
~~~~~~~~~~~

A return beat is 640 bits: a 128-bit header in bits 127:0, the first delta
in bits 383:128 and the second in bits 639:384.

==========  =================  =====================================================
Bits        Field              Meaning
==========  =================  =====================================================
43:0        ``seq_num``        event sequence number
53:44       ``instrument``     event instrument
54          slot 0 ``valid``   delta 0 holds a message
55          slot 0 ``last``    slot 0 ends the event
56          slot 0 ``feed``    feed of delta 0
57          slot 1 ``valid``   delta 1 holds a message
58          slot 1 ``last``    slot 1 ends the event
59          slot 1 ``feed``    feed of delta 1
62:60       ``status``         0 done, 1 unknown order, 2 duplicate, 3 table full,
                               4 side conflict, 5 bad amend
63          ``side``           event side
103:64      ``order_id``       event order identifier
127:104     ``quantity``       event quantity
==========  =================  =====================================================

A beat carries the deltas of one event only. Slot 1 is valid only when slot 0
is. The last slot of an event is its last valid delta, or an empty slot 0
with ``last`` set when the event makes no message. ``status`` is valid on the
beat that ends the event.

Throughput and latency
----------------------

* The top takes one event beat a cycle while nothing is full. A
  configuration packet holds the event port for three cycles.
* A shard takes one event every two cycles when all events go to it and none
  is a fill (at least 500 events per 1,000 cycles).
* From the edge that takes an event to the edge that raises ``tvalid`` with
  its first message, with no contention: 13 cycles for an accept, cancel or
  amend, and at most 15 for a fill. The specification's limit is 16.
* A long sweep leaves the shard at about one delta a cycle.

Capacity
~~~~~~~~

The order table holds 2,048 records in four hashed ways of 512 and a
32-entry stash. An order can take only the slot that each way's hash gives
it, or a free stash entry. Way ``w`` (0 to 3) folds the identifier to the
9-bit value

``f_w = rot(c0, w) ^ rot(c1, 1+2w) ^ rot(c2, 2+3w) ^ rot(c3, 3+4w) ^ rot(c4, 4+5w)``

where ``c0`` to ``c3`` are order id bits 8:0, 17:9, 26:18 and 35:27, ``c4`` is
bits 39:36 widened to 9 bits, and ``rot`` rotates a 9-bit value left by its
amount modulo 9. Bits 7:0 of ``f_w`` are the address, and the parity of the
whole order id (the XOR of the nine bits of ``f_w``) selects bank ``2w`` or
``2w+1``, the same parity in every way. Along any step of a power of two
(consecutive identifiers, or identifiers 2, 4, 8 or more apart) the bank
changes at least every second identifier; steps of ``2^j - 1`` or
``2^j + 1``, such as 255 or 257, keep one bank for up to ``2^j``
identifiers. A new order takes the first free way in order 0 to 3, else the
lowest free stash entry, else it is rejected as table full. Orders never move
between slots.

With random order identifiers the first table-full reject came at 1,370
resting orders, 67% of the records (testbench run ``+test=table_full``).
The table is sized on that figure: a shard holds about 1,300 resting orders
before a reject becomes likely.

Reset
-----

Core reset
~~~~~~~~~~

``rst_n`` low forces ``ev_tready``, ``feed0_tvalid`` and ``feed1_tvalid`` low
at once, without waiting for a clock edge, so that no port takes a transfer
while the logic behind it is in reset. The core leaves reset two to three
``clk`` edges after ``rst_n`` rises. The core reset empties every book,
clears the reject counters, restarts the sequence numbers at 0 and returns
all credits. A feed packet cut by the reset ends without ``tlast``.

After the reset the directory is cleared by a 256-cycle sweep, while
``ev_tready`` stays low. Every instrument is then disabled. A beat offered in
the first cycle in which ``ev_tready`` is high is taken.

The core reset also clears ``test_mode`` and BIST_CTRL (start and
algorithm) in the TAP, through a reset synchronizer on ``tck``. Both stay
clear until the second rising edge of ``tck`` after ``rst_n`` rises, so a
SCAN_CTRL or BIST_CTRL write that would take effect on either of those two
edges is lost. The
TAP controller and its instruction are left as they are.

TAP reset
~~~~~~~~~

There is no TRST pin. Five ``tck`` rising edges with ``tms`` high put the
controller in Test-Logic-Reset from any state. Test-Logic-Reset selects
IDCODE, and clears ``test_mode`` and BIST_CTRL (start and algorithm). It
has no effect on traffic.

Test access port
----------------

The TAP follows IEEE Std 1149.1 with the full 16-state controller, a 4-bit
instruction register, and ``tdo`` driven on the falling edge of ``tck``.
``tdo`` is the last bit of the selected register, or of the instruction
register in its shift state. It is driven to 0 in Test-Logic-Reset and
holds its last value in the other states outside Shift-IR and Shift-DR. Registers
shift from ``tdi`` towards ``tdo``, least significant bit first out. The
instruction register captures ``0001``.

============  ======  ======  ================================================
Instruction   Code    Length  Register
============  ======  ======  ================================================
IDCODE        0001    32      identification, selected in Test-Logic-Reset
SCAN_CTRL     1000    1       ``test_mode``
BIST_CTRL     1001    2       bit 0 start, bit 1 algorithm
BIST_STATUS   1010    63      bit 0 done, bits 62:1 fail flags
STATUS        1011    128     reject counters
BYPASS        1111    1       bypass; every unlisted code also selects it
============  ======  ======  ================================================

A write to SCAN_CTRL or BIST_CTRL takes effect on the rising edge of ``tck``
on which the controller goes from Update-DR to Run-Test/Idle. Leaving
Update-DR for Select-DR-Scan discards the write, so the TAP reset and every
other path with ``tms`` high write neither ``test_mode`` nor BIST_CTRL.

IDCODE
~~~~~~

The IDCODE register captures ``0x1CE1A001``: version 1, part number
``0xCE1A``, manufacturer field 0 (set at chip integration) and bit 0 set.

SCAN_CTRL
~~~~~~~~~

Capture-DR loads the current ``test_mode`` and Update-DR writes it. While
``test_mode`` is set, the core's reset synchronizer is bypassed so that
``rst_n`` acts directly, for scan test.

BIST_CTRL
~~~~~~~~~

A write with bit 0 set starts the memory test of all 62 macros at once, with
the algorithm of bit 1 (0 March C-, 1 MATS+). Capture-DR loads start and the
algorithm. Start clears itself once the core has taken it.

Before the test starts, the core holds ``ev_tready`` low and waits until every
accepted event has been published and both feeds stand at a packet boundary.
Each macro is then tested with background data of all zeros and all ones.
The test leaves the books and the directory invalid, so ``rst_n`` must be
pulsed before traffic resumes.

BIST_STATUS
~~~~~~~~~~~

Capture-DR loads done (bit 0) and 62 fail flags (bits 62:1). Done is high once
every macro has been tested since the last start. Fail flags are ordered:
bits 1 to 4 the directory macros 0 to 3, bits 5 and 6 feed buffer macros 0
and 1, then 14 bits for each shard 0 to 3 (record banks 0 to 7, level banks 0
to 3, reorder buffer macros 0 and 1). A flag is set when its macro read a
wrong value. Flags and done clear when a test starts and on a core reset.

STATUS
~~~~~~

Capture-DR loads eight 16-bit counters, counter 0 in bits 15:0. Counters
count from the core reset and stop at 65,535.

=========  ====================================================
Counter    Counts
=========  ====================================================
0          events rejected for a price outside the ladder
1          events for a disabled instrument
2          events of an invalid kind
3          configuration packets rejected
4          unknown orders (cancel, amend)
5          duplicate order identifiers
6          accepts rejected as table full
7          side conflicts and bad amends
=========  ====================================================

The counters are copied into the TAP's register when STATUS is loaded by
Update-IR, and Capture-DR loads that copy. To read fresh values the
instruction is loaded again.

Where requests meet
-------------------

* Events for one order, one level or one instrument take effect in sequence
  order, one after the other, whatever the timing. Two events for one order
  in consecutive beats, two cancels of neighbouring orders, and an amend that
  moves an order to a level under sweep all give the messages of the events
  applied one at a time.
* A configuration packet takes effect for every later event, including the
  next beat.
* An event for the instrument under sweep waits until the sweep ends; events
  for other instruments go on around a fill. Behind a purge every event and
  fill of the shard waits until the purge ends, because a new ladder may
  already cover the levels that it is still clearing.
* An accept for another instrument whose order identifier, hash slots or
  stash entry meet an order that a running sweep is retiring waits until the
  sweep ends, so it too takes effect in sequence order. Every later accept,
  cancel and amend of the shard waits with it.
* Each feed has a 256-message buffer. Backpressure on one feed stops the
  other one only once that buffer is full and the sequencer reaches a message
  for the stopped feed. Messages are never dropped or reordered.
* A TAP register access and core traffic do not interact, except through
  BIST_CTRL's start, which drains the traffic first.
