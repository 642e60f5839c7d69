Celadon-MBO plan
================

Celadon-MBO keeps the market-by-order book of the exchange's 1,024
instruments and publishes its add, modify and delete messages on two feeds.
It is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C) in
two levels. The book shard ``mbo_shard`` is hardened once and placed four
times, as ``u_shard0`` to ``u_shard3``, and the top ``celadon_mbo`` holds the
shared logic around them. The ports and test registers are specified in
*Celadon-MBO interface*, the front end of a shard cycle by cycle in *Shard
front-end pipeline*, and what the chip must provide in *Celadon-MBO
integration notes*.

Figures marked "estimate" rest on the planned cell counts, on our own power
assumptions or on the SRAMs' typical-only timing model. The runs replace them
as each level is built.

Units
-----

Top
~~~

The event parser registers each beat, decodes it and reads the instrument's
directory entry. Command dispatch sends every event that is not rejected to
its owning shard as a 256-bit command, and the event order queue records
which shard that was. The sequencer takes the shards' return beats back in
event order, and the message path writes each delta into its feed's buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Storage
     - Work
   * - Event parser
     - event input register, reject counters
     - decodes the kind, reads the directory, turns the price into a level,
       numbers the event and rejects what the specification rejects
   * - Instrument directory
     - 4 x ``fakeram_256x64``
     - 1,024 entries of 64 bits, written by configuration packets and cleared
       by a 256-cycle sweep after reset
   * - Command dispatch
     - command register, 8 credits per shard
     - builds the command and sends it while the shard's credit count is
       above zero
   * - Event order queue
     - flip-flops
     - the shard of every event sent, in sequence order
   * - Sequencer
     - four 4-beat return queues (10,240 flip-flops)
     - takes beats of the oldest event from its shard's queue until the slot
       marked last, and returns a credit for each beat
   * - Message path
     - holding registers
     - sends each delta to its feed and marks the event's last message there
       with ``tlast``
   * - Feed buffers
     - 2 x ``fakeram7_256x256``
     - 256 slots per feed, split by slot parity over both macros, bypassed
       when empty
   * - TAP and BIST controller
     - TAP registers on ``tck``, BIST engine for the 6 top macros
     - IEEE 1149.1 TAP, starts every BIST engine, gathers the results and the
       reject counters

Shard
~~~~~

A shard owns the instruments that the directory gives it. Its front end
takes one event every two cycles and applies accepts, cancels and amends. A
fill goes to the sweep dispatcher, which hands the instrument's levels in
turn to the walk engines. Deltas leave through the reorder buffer in event
order and, within a sweep, in level order.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Storage
     - Work
   * - Command queue
     - 8 commands in flip-flops
     - covers the command credit loop and returns a credit on ``cmd_credit``
   * - Front end
     - pipeline registers, record write buffer, level write queue
     - hash, record and level read, update and delta build (see *Shard
       front-end pipeline*)
   * - Record table with stash
     - 8 x ``fakeram_256x128``, 32-entry stash and 2,048 valid bits in
       flip-flops
     - 2,048 order records in four hashed ways of 512, searched with the
       stash on every lookup
   * - Level table
     - 4 x ``fakeram_256x128``, valid and side bits in flip-flops
     - 1,024 price levels, level bits 1:0 selecting the bank
   * - Crossbar
     - none
     - connects the front end and the engines to the twelve banks, one access
       per bank and cycle
   * - Sweep dispatcher
     - sweep state
     - finds the best level with one find-first over the valid and side bits
       and gives each level, with its quantity, to a free engine
   * - Walk engines
     - ``WALK_ENGINES`` engines (2, chosen at trial synthesis)
     - walk a level from its head, retiring one order every two cycles, and
       write the level back once
   * - Reorder buffer
     - 2 x ``fakeram7_64x256``
     - 128 delta slots, even and odd slots in different macros, one write and
       one release a cycle beside the bypass, and an 8-entry release queue
   * - Return output
     - return register, 4 return credits
     - packs up to two deltas of one event with the header into a 640-bit beat
   * - BIST
     - BIST engine
     - tests the 14 macros at once

Latency
-------

The latency of an event is counted from the edge that takes it on the event
port to the edge that raises the feed's ``tvalid`` with its first message,
with nothing ahead of it.

=============================================  ======
Stage                                          Cycles
=============================================  ======
event input register                           1
parse and directory read                       2
command build and register                     1
top to shard (one M7 run)                      1
shard lookup (hash, record and level read)     2
update and delta build                         1
reorder buffer bypass and release queue        2
shard to sequencer                             1
merge and message format                       1
feed buffer bypass and output register         1
total for an accept, cancel or amend           13
=============================================  ======

An accept, cancel or amend takes 13 cycles against the specification's 16. A
fill adds a level read and a head record read, so it takes 15. Registers on
the top's side of the shard pins would add two more cycles and take a fill
past the limit, so every M7 run between the top and a shard has to fit in
one cycle.

Clocks
------

===========  ==============================  ==========================================
Clock        Period                          Reaches
===========  ==============================  ==========================================
``clk``      833 ps in func and bist,        every register outside the TAP, and all
             5 ns in shift                   62 macros
``tck``      20 ns, asynchronous to ``clk``  the TAP only
===========  ==============================  ==========================================

The chip brings ``clk`` to the middle of the middle strip's west edge. The
top's tree drives its own registers and the ``clk`` pin of each shard, which
lies on the shard's inner edge. The clocks of ``u_shard0`` and ``u_shard3``,
and the branches to both end strips, leave the strip through a driver at its
edge and run on M7 over the inner shard at five times the least width and
double spacing (the kit's width rules bar even multiples of the least width
on M4 to M7), to a buffer in the channel. The strip's tree is built first,
without the ends, whose long branches would otherwise set its balance. Then the strip, each
shard (its pin's arrival plus the insertion delay of its timing view) and
each end's clock gates are brought to within 10 ps of the latest by buffers
ahead of whichever is early; the strip's tree is the one that waits, since a
shard's own tree takes about 425 ps at SS. The macros' clock pins hang on
the register tree, not on a tree of their own, so that a macro is clocked
with the registers that feed and read it.

The balance works on the flow's estimates, and those understate the runs
over the shards. In sign-off's extraction of the routed top (run top-ca) the
north end's first run took 244.5 ps at SS against 146.0 ps estimated, so the
north end's registers were clocked 117 ps after the strip's at SS and 144 ps
at FF, and ``u_shard0``'s clock 113 and 125 ps after it, where the balance
had aimed within 10 ps. The event inputs' hold misses at the top follow from
that. Balancing on extracted delays needs a routed top whose extraction the
flow accepts, which it does not have yet.

Registers that hold state while idle are clocked through ``mbo_clock_gate``,
an ICG whose test enable is tied to ``scan_en``. Every gated register
therefore shifts in scan. Examples are the command queue and return queue
entries, the stash, the front end's stage registers and the feed holding
registers.

Crossings
~~~~~~~~~

Synchronizer flip-flops and the TAP stay off the scan chains. A multi-bit
value crosses only where it is held steady long before it is read.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - pin to ``clk``
     - ``mbo_reset_sync``, asserted at once and released on the second edge,
       bypassed while ``test_mode`` is set
   * - ``rst_n``
     - pin to ``clk`` at each end of the band
     - a two-stage ``mbo_sync`` in the end strip, cleared at once and
       released on the second edge, beside the gates that fence the ports
   * - ``rst_n``
     - pin to ``tck``
     - a reset synchronizer on ``tck`` that clears ``test_mode`` and BIST
       start at once, also while ``tck`` is stopped
   * - BIST start
     - ``tck`` to ``clk``
     - start is a level, passed by a two-stage ``mbo_sync``. The ``clk`` side
       answers with a taken level, which returns through ``mbo_sync`` on
       ``tck`` and clears start in the TAP.
   * - BIST algorithm
     - ``tck`` to ``clk``
     - written with start and steady by the time the synchronized start
       rises, so it has no synchronizer
   * - ``test_mode``
     - ``tck`` to ``clk``
     - static within a mode and held by case analysis in each timing mode, so
       it has no synchronizer
   * - BIST done
     - ``clk`` to ``tck``
     - two-stage ``mbo_sync``
   * - BIST fail flags
     - ``clk`` to ``tck``
     - steady from before done rises until the next start or reset, and
       meaningful only with done
   * - STATUS request
     - ``tck`` to ``clk``
     - Update-IR of STATUS toggles a request, a two-stage ``mbo_sync`` passes
       it, and the ``clk`` side copies the eight counters into a snapshot
       register and toggles an acknowledge in the same edge
   * - STATUS snapshot
     - ``clk`` to ``tck``
     - the acknowledge returns through ``mbo_sync``, and Capture-DR takes the
       snapshot only while the synchronized acknowledge equals the request,
       when the snapshot holds still

Reset
-----

The core reset ``rst_n`` is synchronized by ``mbo_reset_sync`` at the top.
ASAP7's scan flip-flop has no asynchronous reset, so every register of the
top resets synchronously from the synchronized reset. The top drives each
shard's ``rst_n`` from a register, and the shard registers it again at its
edge, so a shard enters and leaves reset two cycles after the top's
registers. That lag is harmless because the top sends no command during the
256-cycle directory sweep, and a beat that a shard sends during the lag
meets a return queue that is itself in reset. The shards' registers need one
edge in reset after those two, so a core reset must last at least 4 ``clk``
cycles, which leaves one to spare.

The ports are fenced at the band's ends, two shards away from the reset pin,
so that no port takes a transfer while the logic behind it is in reset. A
gate after the registers of ``ev_tready``, ``feed0_tvalid`` and
``feed1_tvalid`` takes both the pin itself and a two-stage ``mbo_sync`` of
its own in the same end strip. When ``rst_n`` falls, the pin forces the
ports low at once, without a clock edge, and they can rise again only after
the end's synchronizer releases on the second edge. Neither the assertion
nor the release therefore has to cross the band from the core synchronizer
within a cycle.

While ``test_mode`` is set, the core synchronizer is bypassed and ``rst_n``
drives the reset directly, so that scan patterns control it. Note that a low
``rst_n`` also clears ``test_mode`` through the ``tck`` reset synchronizer,
so ``rst_n`` stays high throughout scan test. The end synchronizers
therefore need no bypass, since their output equals the pin whenever
``test_mode`` is set.

The TAP has no TRST pin. Five ``tck`` edges with ``tms`` high reset it, and
a five-bit history of ``tms`` forces Test-Logic-Reset, so that a four-state
simulation leaves no unknown state in the controller. Test-Logic-Reset and a
core reset both clear ``test_mode`` and BIST start.

Test
----

===========  ==========  ===========  =============  ==================================
Mode         ``clk``     ``scan_en``  ``test_mode``  Use
===========  ==========  ===========  =============  ==================================
``func``     833 ps      0            0              traffic
``shift``    5 ns        1            1              scan load and unload
``bist``     833 ps      0            0              memory test at speed
===========  ==========  ===========  =============  ==================================

Scan capture runs at the shift clock with ``scan_en`` low, so the ``func``
mode's timing covers it, apart from the reset from the pin, which only test
mode uses.

Scan
~~~~

Every register on ``clk`` outside the synchronizers is on a scan chain.
Each shard has 4 chains and the top has 4 of its own, which gives 20 chain
pairs on the west edge (``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]`` for
shard ``s``, bits 19:16 for the top). Chains are stitched by placement after
a first global placement and never cross a clock.

=========  ============================  ==================  =======================
Level      Scan flip-flops (estimate)    Per chain           One load at 200 MHz
=========  ============================  ==================  =======================
shard      12,000                        about 3,000         15 us
top        about 12,100                  about 3,030         15 us
=========  ============================  ==================  =======================

The top's count is its 12,400 flip-flops less about 300 in the TAP and the
synchronizers. ASAP7's scan flip-flop has only an inverted output, so the
chains invert at every stage, which the pattern generator reads from the
netlist.

Memory BIST
~~~~~~~~~~~

Each shard has one BIST engine that tests its 14 macros at once, and the top
has one for its 6. BIST_CTRL starts all five together through the crossing
above. The top first holds ``ev_tready`` low until every event in flight has
been published and both feeds stand at a packet boundary. March C- makes 10
accesses per address and MATS+ makes 5, each over 256 addresses and on two
backgrounds (the 64-word macros sit out the upper addresses). A test
therefore takes 5,120 cycles (4.3 us) with March C- and 2,560 cycles
(2.1 us) with MATS+. Each shard reports on ``bist_done`` and
``bist_fail[13:0]``, and the top gathers all 62 flags into BIST_STATUS. BIST
leaves the tables invalid, so ``rst_n`` must follow it.

Floorplan
---------

Area
~~~~

The macro areas come from the kit's LEF sizes. The cell areas are estimates
from the planned cell counts. A scan flip-flop (``SDFHx1``) is 1.35 x 0.27 um
= 0.365 um², and we take 0.073 um² for the average other cell, between a
``NAND2xp5`` (0.058 um²) and an ``AOI22xp5`` (0.087 um²).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Shard
     - Top
   * - Macros
     - 12 x 16.72 x 84 = 16,854 um²,
       2 x 33.25 x 46.8 = 3,112 um²,
       19,966 um² in all
     - 4 x 16.72 x 42 = 2,809 um²,
       2 x 33.25 x 84 = 5,586 um²,
       8,395 um² in all
   * - Flip-flops (estimate)
     - 12,000 x 0.365 = 4,380 um²
     - 12,400 x 0.365 = 4,526 um²
   * - Other cells (estimate)
     - 59,000 x 0.073 = 4,307 um²
     - 25,600 x 0.073 = 1,869 um²
   * - Cells and macros
     - 28,653 um²
     - 14,790 um²
   * - Area at 63% utilization
     - 45,481 um²
     - 23,476 um²

In the shard, the flip-flop arrays alone hold 10,240 bits (command queue
2,048, stash 4,096, record valid bits 2,048, level valid and side bits
2,048), and the port registers, engines and pipelines make up the rest of
the 12,000. In the top, the return queues hold 4 shards x 4 beats x 640 bits
= 10,240 flip-flops, and about 2,200 more sit around the parser, the
sequencer, the feeds and the TAP.

Outline
~~~~~~~

The band's area is 4 x 45,481 + 23,476 = 205,400 um². At 6:1 its width is
the square root of 205,400 / 6, which is 185 um (185.004 um on the site
grid), and its length is 1,110 um. Each shard is then 45,481 / 185 = 246 um
long. The top owns everything outside the four shard footprints, so the
channels and end strips count in its utilization. It needs 23,476 / 185 =
127 um of the band's length, which makes the band 4 x 246 + 127 = 1,111 um
long. From north to south the 127 um are spent as follows.

==================  ===========  ===================================================
Piece               Length (um)  Contents
==================  ===========  ===================================================
north end strip     3            buffers of the event port
``u_shard0``        246          shard, pins facing south
channel             5            repeaters for ``u_shard0``'s wires and the event bus
``u_shard1``        246          shard, pins facing south
middle strip        111          top logic and macros, TAP, west-edge pins
``u_shard2``        246          shard mirrored about the x axis, pins facing north
channel             5            repeaters for ``u_shard3``'s wires and the feed buses
``u_shard3``        246          shard mirrored about the x axis, pins facing north
south end strip     3            buffers of the feed ports
total               1,111
==================  ===========  ===================================================

The top's area is 185 x 127 = 23,496 um², which puts its cells and macros at
63.0%. We keep the channels well under the 10 um allowed, because every
micron of them counts as top area but holds only repeaters. A 5 um channel
keeps 0.54 um (two rows) clear of each shard, which leaves 14 rows of
0.27 um, 2,590 um of row. The north channel's 1,178 repeaters (``BUFx4``,
0.378 um wide) take 445 um of it and the south channel's 1,438 take 544 um,
17% and 21%. The top's rows run to the die edge, so an end strip keeps
only two rows clear of its shard, which leaves 9 rows (1,665 um), and its
port buffers take 6% (north) and 12% (south). The channels and end strips
are fenced for these buffers, so that the placer keeps the top's own logic
in the middle strip.
The 3,392 repeaters and port buffers add about 350 um² that synthesis does
not count, so the placed top will stand near 64.5% (estimate).

The middle strip is 111 x 185 = 20,535 um². Its six macros stand in one row,
unrotated because their pins are on M4: the directory as two stacks of two
(2 x (9 + 16.72) = 51.4 um wide with pin channels) and the two feed buffer
macros (2 x (9 + 33.25) = 84.5 um). That leaves 49 um of the width beside
the row and 13.5 um above and below it. All of the top's cells and macros in
the strip come to 14,790 / 20,535 = 72%, well above the level's 63%. The
return queues (3,740 um² of flip-flops) must sit beside the inner shards'
pins in the bands above and below the macro row and spill into the pin
channels, which is the tightest part of the top.

The first placements (*First placements of the shard and the top*) bear this
out. Once repair had grown the top's cells, its strip held them at over 85%.
The shard synthesized to between 122,600 and 138,800 cells, nearly twice the
71,000 planned, which stretched it to 185 x 332 um and the band to 1,409 um,
or 7.7:1.

The floorplan scripts therefore derive the band from the synthesized
netlists of both levels rather than from these estimates. They take each
level's cell area and macro area, multiply the cell area by the growth that
placement was seen to add (1.21 for the shard, 1.47 for the top), and size
the band at 63% utilization and 6:1. At 126,932 shard cells this gives a band
of 220.4 x 1,323 um, shards of 220.4 x 298.4 um, a strip of 92.9 um set by
the 84 um feed buffer macros and their keep-outs, channels of 9.72 um, and
end strips of 4.3 um (north) and 13.0 um (south) for the port registers
(*Band outline from both netlists*). The figures of this plan stay at the
specification's counts.

The first routes of the top (*Top floorplan for routing*) overflowed where
the two stacks of directories spanned the strip, so that only M6 crossed
them, and in the south end under the feed buffers. The directories now
stand in one row along the strip's north edge, and the strip keeps 3.1 um
of rows above and below the feed buffers (94.2 um), which carry the inner
shards' wires past them. The shard's pins keep clear of the band's east
92 um, where the feed buffers and their pin channel stand. The feed data
pins stand in bit order east of x = 40 um, each bit of feed 0 beside the
same bit of feed 1, the south end is sized for that span at 62% (13.0 um),
each bit's output stage stands under its pin, and the repeater of a
crossing with close loads stands over the end strip's side, so that its
run along the band falls in the middle strip (*Second pass: the shard's
pin edge and the top's feed stages*). That run now crowds the strip around
the feed buffers, which block M1 to M4: the top's detailed route still ends
with violations there.

The channels then held their repeaters at 26% (north) and 46% (south) of
their rows while the strip held its cells at 85%, so they now keep rows for
about 50%: 7.02 um north and 8.64 um south, which gives the strip 97.74 um
and halved the violations. Each output bit's incoming mux takes both feed
buffers' read data and the message, and stands above the bit's pin, so the
read data of both buffers spread along the strip's south rows, under feed
buffer 0 as well, where most violations are left. Moving that spread
elsewhere (muxes beside the buffers, pins to the east, the buffers at the
strip's north edge or facing each other) was worse at global route (*Third
pass: shard port hold, top strip and clock*).

The outer shards' pins face their channels, and their wires cross the inner
shard to the strip. Left to slew repair, those wires got chains of buffers
that could stand nowhere over a shard and so went back into the channel,
where the wires ran along it on M6 to reach them. Each such pin now has a
stage in the channel at its own x, an input pin's stage has a driver in the
strip at the same x, and every wire that leaves a channel over a shard ends
in a receiver at the mean y of its loads. The wires then run straight over
the shard on M7, and repair works only on the strip's side of the receiver.
The strip's rows beside u_shard2's pin edge, which take that shard's pin
wires and the south channel's drivers and receivers, are held to 45% in
global placement (*Seventh pass: channel stages and receivers*).

Shard
~~~~~

A shard is 185.004 x 246 um. The twelve banks stand in two rows of six with
the walk engines between them, and the reorder buffer sits by the pins. From
the inner edge outwards:

==================================================  ===========
Piece                                               Height (um)
==================================================  ===========
core margin                                         1.08
port strip (port registers, command queue)          10
reorder buffer (2 x ``fakeram7_64x256``)            46.8
gap                                                 4
bank row A (6 x ``fakeram_256x128``)                84
engine strip (engines, crossbar, dispatcher)        15
bank row B                                          84
core margin                                         1.08
total                                               246
==================================================  ===========

A ``fakeram_256x128`` has 267 signal pins on M4 along its 84 um west edge.
They turn onto vertical M3 and M5 in a channel on that side, whose 36 nm and
48 nm pitches give 48.6 tracks a micron, so the wires need about 5.5 um. The
rest of a 9 um channel holds the hold buffers on the macro's inputs. A row of
six is then 6 x (9 + 16.72) = 154.3 um wide, centred in the 185 um. The
farthest bank from an engine is about 154 um along the row and 50 um across
it, so the longest bank read wire is about 205 um. The walk engines' loop
across it is described in *Shard front-end pipeline*.

Pins at the shard edge
~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of a shard is on its inner edge, on M5.

===============  ==================================================================  =====
Group            Ports                                                               Pins
===============  ==================================================================  =====
command          ``cmd_valid``, ``cmd_data[255:0]``, ``cmd_credit``                  258
return           ``ret_valid``, ``ret_data[639:0]``, ``ret_credit``                  642
BIST             ``bist_start``, ``bist_algo``, ``bist_done``, ``bist_fail[13:0]``   17
scan             ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``                    9
clock, reset     ``clk``, ``rst_n``                                                  2
total                                                                                928
===============  ==================================================================  =====

The inner edge is 185 um long and M5 has a 48 nm pitch, so it crosses 3,854
tracks. With pins at least two tracks apart and 2 um clear of each corner
there are (185 - 4) / 0.096 = 1,885 places, and the 928 pins take 49% of
them, on average one every 0.195 um. In the built shard (218.9 um wide) the
pins keep to x = 2 to 127 um, clear of the top's feed buffers: 125 um, with
1,302 places at that spacing, of which the pins take 71%.

Each port register stands in the port strip beside its own pin, with the
inverter or buffers between them, because the shard keeps only 150 ps of the
cycle on its side of a port: a register, its inverter and a few microns of
wire take about 120 ps at SS. The placement stacks these cells in columns 2 um
wide above the pins and keeps them there, so eight or nine pins share a column
about 4 um tall.

M7 over the shards
~~~~~~~~~~~~~~~~~~

M7 is vertical in ASAP7, so it runs along the band, and the top's wires to
the outer shards and to the band's ends cross the shards on it. An outer
shard's chain pins sit on the west edge beside its own pin edge and cross
nothing. The event port has 258 wires (``ev_tvalid``, ``ev_tready``,
``ev_tdata``) and the two feeds 518 (259 each).

==============  =====  ===============================================================
Over            Wires  From
==============  =====  ===============================================================
``u_shard0``    258    event port
``u_shard1``    1,178  ``u_shard0``'s pins less its 8 scan chain pins, and the event port
``u_shard2``    1,438  ``u_shard3``'s pins less its 8 scan chain pins, and both feeds
``u_shard3``    518    both feeds
==============  =====  ===============================================================

At a 64 nm pitch the band's width holds 185.004 / 0.064 = 2,890 M7 tracks.
The M7 straps (below) are 18 pairs of 0.544 um, and each strap with its
spacing blocks about 0.64 um, 10 tracks, so they take 360 tracks and leave
2,530. The busiest shard, ``u_shard2``, then uses 1,438 / 2,530 = 57% of
its free M7 tracks.

Layers
~~~~~~

==========  ==========  ===================================
Level       Signals     Supply
==========  ==========  ===================================
shard       M1 to M6    M1 to M6, supply pins on M6
top         M1 to M7    M1 to M9, M8 and M9 for supply only
==========  ==========  ===================================

Timing
------

The top's port budgets are given in *Celadon-MBO integration notes*. Every
shard port is registered right at the shard's edge, and the shard keeps
150 ps of each cycle beside its pins on both sides. Its constraints therefore
set 683 ps of input and output delay against the mean clock arrival. An
input may change no sooner than 70 ps after the mean arrival, and an output
has a minimum of 0.

====================================================================  =========
Share of one 833 ps cycle between the top and a shard                 ps
====================================================================  =========
inside the shard (pin to register with setup, or register to pin)     150
setup uncertainty                                                     25
the top's register and its local wiring (estimate)                    about 150
M7 run with its repeater                                              about 500
====================================================================  =========

We check the runs against the kit's RC estimates for M7 (12.5 ohm and 0.147
fF per micron). From ``u_shard0``'s pins to the middle strip is about 280
um, 3.5 kohm and 41 fF, so the wire takes 0.38 RC = 55 ps and the run about
150 ps with its repeater and the top's register (estimate), well inside its
683 ps. The event and feed buses run about 530 um from the band's ends into
the middle strip, with a repeater in the channel halfway. Two 265 um halves
take 49 ps each and their two buffers about 50 ps each, about 200 ps in all
(estimate). At placement, with a ``BUFx24`` beside the source and another in
the channel, such a run takes about 280 ps, most of it in the two wires over
the shards (about 90 ps each) and in the slow edges at their far ends. An
event input has 833 - 330 - 25 = 478 ps from its pin to the event register,
and a feed output has 833 - 375 - 25 = 433 ps from its register to its pin.

Sign-off's extraction of the routed top (run top-ca) gives the runs over the
shards far more than these estimates: about 4.4 kohm and 42 fF at the median
of the 3,003 nets over 4 kohm, and up to 8.3 kohm and 121 fF in the densest
bundles, where neighbours at the least spacing give most of the load. Such a
wire alone has edges of 1 ns and more at its far end, and 1,842 of the 1,885
pins over the slew limit stand there. A buffer at the receiving end cannot
help and no cell stands over a shard, so the remedy lies in the shards: a
repeater inside each inner shard for every bus that crosses it (a pin pair
and a buffer in the shard's abstract), or fewer crossing wires. Double
spacing for the crossing nets alone does not fit (run top-ce: the M7 tracks
over a shard, about 2,860 once the straps are taken off, against about 1,440
wires over ``u_shard2`` at twice the pitch). Neither remedy is built.

The 150 ps on the shard's side is tight once the tree is built. An input
path starts from the reference register's late clock and is captured on the
port register's early one, and its hold check takes the reverse, with no
common clock path between them for the timer to take back. With 5% derates
on a tree of about 440 ps, each side loses about 45 ps: a setup check has
150 - 25 - 28 (setup) - 47 = 50 ps for the input buffer and the wire to the
register, and with a minimum of 0 the hold check asked for about 65 ps of
delay from the pin at SS and 62 ps at FF. No port register met both (run
shard-am: setup -89.5 ps with three hold buffers, hold -18.7 ps at FF).

The hold side is therefore shared with the top. Every shard input is
launched by a register of the top and crosses at least the top's local
wiring, so the shard takes 70 ps of it as the minimum input delay. The top
must hold each shard input that long after the mean arrival, and the top's
own timing checks that against the shard's views, where the shard's side
of the hold check stands in full. Scan inputs in the shift mode come
straight from the chip's pins through the top, which pads them with its own
hold buffers.

The SRAM views are typical only (a 218 ps read at 0.7 V and 25 C), so their
arcs take a 10% derate both ways, and a bank read counts as about 240 ps
(estimate). That read and the next-address setup bound the walk engines'
loop.

At most 28% of each level's cells may be SLVT, the chip's leakage budget. At
the planned counts that is 19,880 of the shard's 71,000 cells and 10,640 of
the top's 38,000 (estimate). A project script measures the share on each
placed level, with utilization and skew.

Power
-----

Peak power
~~~~~~~~~~

Peak is every shard sweeping with all engines busy and both feeds streaming.
The macro powers are the specification's (1.1 mW per 256x128, 0.8 mW per
64x256 or 256x64, 1.6 mW per 256x256). The logic is our estimate.

==================================  =========  =========  =========
mW at peak                          One shard  Top        Band
==================================  =========  =========  =========
macros                              14.8       6.4        65.6
clocked flip-flops (estimate)       10.8       8.6        51.8
other cells (estimate)              4.3        1.8        19.0
M7 buses (estimate)                 none       3.5        3.5
leakage at SS, 100 C (estimate)     1.7        0.9        7.7
total (estimate)                    31.6       21.2       147.6
==================================  =========  =========  =========

The assumptions behind the estimates are these:

* A clocked flip-flop costs 1.5 fJ a cycle with its share of the clock
  tree. At peak half of a shard's 12,000 flip-flops are clocked, and the top
  clocks one 640-bit queue entry per shard and its other 2,200 flip-flops,
  4,800 in all. So a shard takes 6,000 x 1.5 fJ x 1.2 GHz = 10.8 mW.
* Other cells make 0.1 transitions a cycle at 0.6 fJ each, so 59,000 cells
  take 4.3 mW.
* The top's long wires add up to about 0.99 m (``u_shard0`` and
  ``u_shard3``, 2 x 928 x 280 um, the event and feed buses, 776 x 530 um,
  and the inner shards' short runs), 145 pF at 0.147 fF/um. At 0.1 transitions a cycle
  that is 0.5 x 145 pF x (0.63 V)² x 0.1 x 1.2 GHz = 3.5 mW.
* The SS Liberty gives about 10 nW of leakage for an LVT cell and 60 nW for
  an SLVT cell. At the 28% limit that averages 24 nW a cell.

The peak current is 147.6 mW / 0.63 V = 234 mA (estimate). For the power
run, the workload must be this peak case, and the top's analysis takes each
shard's power from the shard's own run, applied at its M6 supply pins. The
top's total current is checked against the sum of both levels.

IR drop
~~~~~~~

The specification allows 3% per rail at 1.25 times peak power. The drop
scales with current, so that is 3% / 1.25 = 2.4% at peak, shared out as 2.0%
for the top and 0.4% for the shard (12.6 mV and 2.5 mV at 0.63 V), because
the drops of the two levels add. A project script adds the two levels' worst
drops and scales them by 1.25 to report against 3%.

Bumps
~~~~~

Package bumps sit on a 50 um grid across the whole outline, VDD and VSS
alternating in both directions. At least three grid columns fall on the
band's 185 um width wherever the chip's grid lies, and we plan with three,
at 42.5, 92.5 and 142.5 um from the west edge when the grid is centred.
Along the 1,111 um there are 22 rows, which gives 66 bumps, 33 of each rail,
and 234 mA / 33 = 7.1 mA a bump at peak (estimate). The bump map is
generated by a script from the band's place on the chip's grid, and it
gives the IR analysis its feed points.

An end shard has bumps on its inner side along the band but none beyond its
outer edge, so its sweep current reaches its outer corners from the three
columns alone. With the first row 30.5 um from the end of the band, an outer
corner is sqrt(42.5² + 80.5²) = 91 um from the nearest bump of one rail,
against at most 50 um anywhere away from the edges. That corner is the
worst point of the band.

Grid
~~~~

==========  ==========  ===============================  ==========
Layer       Direction   Straps (width, pair pitch)       Level
==========  ==========  ===============================  ==========
M1, M2      rails       0.018 um on every row            both
M5          vertical    0.12 um every 5.4 um             both
M6          horizontal  0.288 um every 5.4 um            both
M7          vertical    0.544 um every 10 um             top
M8          horizontal  1.6 um every 10 um               top
M9          vertical    1.6 um every 10 um               top
==========  ==========  ===============================  ==========

The shard's M6 straps are its supply pins, and the top's M7 straps land on
them. Bumps land on the M9 straps beneath them.

We check the top's share to first order (estimate). The M8 and M9 straps of
one rail cover 16% of each layer, and at the kit's 0.34 and 0.36 ohm per
square they act together as a sheet of about 2.2 ohm per square. One bump
feeds about 5,000 um² of its rail (a disc of 40 um radius). Taking a bump
pad of 8 um radius, the drop across the disc is I x R / (2 pi) x
(ln(40 / 8) - 0.5) = 7.1 mA x 2.2 ohm / 6.28 x 1.11 = 2.8 mV, 0.44%. Along
the long edges and at the end shards' outer corners the current comes from
one side, which about doubles it to 0.9%. With the M7 straps and the vias
down to M6, we expect the top's worst drop near 1% against its 1.8%. The
shard's own drop, from its M6 pins to its cells, should be near 0.2% against
its 0.6%. The IR runs of both levels on the grid as built decide it.
