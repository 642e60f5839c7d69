Celadon-MBO RTL coverage
========================

We measure line and branch coverage of the RTL with the bench that the
sign-off command runs: the twelve runs that ``design.json`` lists, with the
same plusargs and the core clock's period (``+period_ns=0.833``) added last.
The bench is built once with Verilator's line coverage, every run writes its
own counts, and ``scripts/coverage.py`` merges them and reports each RTL file
and the total. The check fails when lines or branches in total fall below
90%, when a run leaves no data, exits with an error or ends without a bench
verdict, when a line of the data can't be parsed, or when an RTL file has no
points that should have some. The project's simulator takes the coverage
options but writes no counts, so this one build runs Verilator itself (see
the tool notes in ``tools/``).

Running it
----------

``make coverage`` builds the bench into ``build/coverage/model`` when the
sources have changed, runs the twelve runs four at a time and prints the
report. It leaves these files in ``build/coverage``:

=====================  ====================================================
File                   Contents
=====================  ====================================================
``report.txt``         runs with their exit codes, verdicts and times, then
                       lines and branches per file and in total
``uncovered.txt``      every line and arm that no run reached, with its source
``runs/NAME.dat``      the counts of one run, named after its plusargs
                       (``test=random,seed=2``)
``runs/NAME.log``      the run's command and output
``logs/build.log``     the build
=====================  ====================================================

``make coverage-bad`` runs the report on the cases in ``tests/cases`` (see
below) and passes only when each of them fails for its own reason.

What is counted
---------------

The build gives a point to every block of statements, to each arm of an
``if`` (also the empty arm of an ``if`` without ``else``, and each arm of an
``else if`` chain), to each arm of a ``?:`` and to each case item, ``default``
included. A line is reached when a point that covers it was hit in some run.
Every point but a plain block is a branch. The four shards and every other
module with several instances or parameter sets have one set of points, so a
point counts as reached when any instance reached it.

Only the files that ``design.json`` lists are counted, which leaves out the
SRAM and clock gate models in ``models/`` and the bench. Code that a
parameter switches off gets no point, and neither does a loop whose
conditions test only loop indices, since both are settled when the design is
elaborated. Note that a ``?:`` gets a point only where it is the whole right
side of an assignment: inside a larger expression or in a port connection it
has none. The RTL has 38 of those, and they are not counted.

Three files have no points at all. The report accepts that only for the
files that ``coverage.mk`` lists, and fails if one of them gains points.

=========================  ================================================
File                       Why it has no points
=========================  ================================================
``mbo_pkg.sv``             types, constants and the way hash, whose two
                           functions are straight-line code
``shard_pkg.sv``           types and the prefix subtractor ``difference``,
                           whose loops and ``if`` test only loop indices
``mbo_clock_gate.sv``      one instance of the kit's clock gate cell
=========================  ================================================

Nothing is excluded. The points that no input can reach stay in the figures
as misses (see below); at 90% there is no need to take them out.

Results
-------

The figures below are for the 30 RTL files of ``design.json`` whose digest
the report prints as ``sha256 f12997cfd4a7ad5d`` (SHA-256 over each file's
name and contents, in the order of ``design.json``).

===========================  ===========  =====  =========  =====
File                         Lines        %      Branches   %
===========================  ===========  =====  =========  =====
``celadon_mbo.sv``           2 / 2        100.0  0 / 0      none
``mbo_bist.sv``              88 / 88      100.0  36 / 36    100.0
``mbo_reset_sync.sv``        1 / 1        100.0  2 / 2      100.0
``mbo_shard.sv``             27 / 27      100.0  4 / 4      100.0
``mbo_sram_256x128.sv``      6 / 6        100.0  10 / 10    100.0
``mbo_sram_256x256.sv``      6 / 6        100.0  10 / 10    100.0
``mbo_sram_256x64.sv``       6 / 6        100.0  10 / 10    100.0
``mbo_sram_64x256.sv``       6 / 6        100.0  10 / 10    100.0
``mbo_sync.sv``              4 / 4        100.0  2 / 2      100.0
``mbo_tap.sv``               88 / 89      98.9   88 / 90    97.8
``shard_bank_crossbar.sv``   145 / 152    95.4   47 / 50    94.0
``shard_command_queue.sv``   27 / 27      100.0  18 / 18    100.0
``shard_dispatcher.sv``      165 / 165    100.0  76 / 76    100.0
``shard_front_end.sv``       403 / 405    99.5   165 / 166  99.4
``shard_level_queue.sv``     76 / 76      100.0  17 / 17    100.0
``shard_level_state.sv``     21 / 21      100.0  12 / 12    100.0
``shard_record_buffer.sv``   221 / 221    100.0  38 / 38    100.0
``shard_record_state.sv``    95 / 101     94.1   31 / 34    91.2
``shard_register.sv``        2 / 2        100.0  0 / 0      none
``shard_reorder_buffer.sv``  314 / 314    100.0  133 / 133  100.0
``shard_walk_engine.sv``     81 / 83      97.6   63 / 70    90.0
``top_bist_control.sv``      37 / 38      97.4   20 / 21    95.2
``top_dispatch.sv``          62 / 62      100.0  34 / 34    100.0
``top_feed.sv``              84 / 84      100.0  36 / 36    100.0
``top_parser.sv``            102 / 102    100.0  35 / 35    100.0
``top_sequencer.sv``         57 / 57      100.0  26 / 26    100.0
``top_status.sv``            13 / 13      100.0  5 / 5      100.0
**total**                    2139 / 2158  99.1   928 / 945  98.2
===========================  ===========  =====  =========  =====

Every run exits normally. The sweep run ends in BENCH FAIL on its check
of the event rate beside one-order fills (*Celadon-MBO design review*, R12).
The report prints that verdict and counts the points of the run, which runs
to its end. The 90% bound applies to the totals. The lowest file is
``shard_walk_engine.sv``, at 90.0% of its branches.

The shard's own design file (``designs/mbo_shard.json``) lists the same
twelve runs and takes the top's RTL as part of its bench. Over its 18 files
the same data give 1677 of 1694 lines (99.0%) and 660 of 674 branches
(97.9%), with ``scripts/coverage.py report --design designs/mbo_shard.json``
on ``build/coverage/runs``.

Note that the line figure says little alone: one random run
(``+test=random +seed=1``) already reaches 94.2% of the lines, against 87.3%
of the branches. The list of points not reached is the useful part.

Points not reached
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Place
     - Cause
   * - ``mbo_tap.sv`` 95, the ``tms`` arm of Capture-DR
     - Reachable. No run leaves Capture-DR with ``tms`` high, which skips
       Shift-DR.
   * - ``mbo_tap.sv`` 108, ``default``
     - Unreachable. The sixteen states fill the 4-bit state code.
   * - ``shard_bank_crossbar.sv`` 146 to 160
     - Reachable. An engine reads or shortens a stash record when a sweep
       follows a level's list past its head into the stash. No run sweeps
       such a level.
   * - ``shard_front_end.sv`` 1034 and 1094, stage U with no accept, cancel or amend
     - Unreachable from the top. Only lookups issue into stage M, because
       fills and purges go to the dispatcher and the top parser rejects event
       kinds above configuration.
   * - ``shard_record_state.sv`` 226 to 234
     - Reachable. These arms apply stage U's change of a stash record's
       previous pointer (change slot 1) and of its next pointer through change
       slots 1 and 3, which a cancel or an amend beside a stash record makes.
       In the bench, stash records take only whole writes (slot 2) and next
       pointers through slot 0.
   * - ``shard_walk_engine.sv`` 298 and 303, state LAST
     - Reachable. An engine waits in LAST when a level's last order is read
       while its two-entry delta queue is full, so that the order's delta
       can't be built yet. In every run the queue had room at that point.
   * - ``shard_walk_engine.sv`` 307, ``default``
     - Unreachable. No transition loads the eighth code of the 3-bit state.
   * - ``top_bist_control.sv`` 84, ``default``
     - Unreachable. The four states fill the 2-bit code.

The reachable ones are the stash paths of the sweep and the front end, the
engine's wait for a full delta queue and a data register scan that shifts
nothing. Each needs a directed case. The bench already has the twelve runs
that the sign-off command allows, so such cases would join existing runs.

Run time
--------

Times on this machine with four threads:

=============================================  ==========
Step                                           Time
=============================================  ==========
build, from clean                              184 s
twelve runs, four at a time                    16 to 17 s
report                                         under 1 s
``make coverage`` from clean                   203 s
``make coverage`` with the build up to date    18 s
=============================================  ==========

The build spends 31 s in Verilator and 150 s compiling C++ at ``-O1``. The
default ``-Os`` took 253 s to build and 19 s to run, and ``-O0`` 114 s to
build and 98 s to run. The longest run is ``bist`` at 6 to 10 s. Without
coverage, the sign-off command takes 41 to 42 s for the same runs one after
the other.

Runs beside the twelve
----------------------

Three cases of the bench measure the shard's event rate and stay out of
``design.json``, since the shard has missed the rate in each of them and
the twelve runs must pass for the gate-level and mutant runs. They run
on the coverage build, each from its own make target, which prints the
case's figures and passes only when the bench's last result line is
BENCH PASS. All events go to one instrument of shard 0, every order is a bid,
and the events are offered back to back. Each figure is the rate over one
draw, counted from the 100th taken command to the 100th before the last
unless the table says otherwise, and checked against the interface's 500
events per 1,000 cycles.

=================  ===================  ==============================================
Target             Plusarg              Draws
=================  ===================  ==============================================
``accept-rate``    ``accept_rate``      1,000 accepts over four levels of a ladder of
                                        8, on consecutive and on random ids
``amend-rate``     ``amend_rate``       over 400 resting bids of quantity 1,000 to
                                        1,999 on four levels of a ladder of 8: 1,600
                                        amends that move an order to another of the
                                        four levels, 1,600 that lower a quantity by 1
                                        in place, and 1,600 mixed by thirds of both
                                        amends and accepts or cancels that keep about
                                        500 orders; over 1,200 resting bids, 1,000
                                        cancels; 1,600 amends that move an order
                                        four levels, within one level bank
``accept-levels``  ``accept_levels``    1,000 accepts, accept i at step 7i mod L of a
                                        ladder of 16, for L = 1, 2, 8 and 16 on random
                                        ids and L = 4 on ids 2^28 + 255i; six draws of
                                        the accept-rate ladder on fresh random ids;
                                        ten draws of 2,400 accepts over random levels
                                        of a ladder of 1,024 on consecutive ids,
                                        counted from the 400th to the 2,000th command
=================  ===================  ==============================================

Note that the ids 255 apart lose 77 of their 1,000 accepts as table full,
where random ids see the first reject at about 1,370 orders. Those rejects
are events like any other and count in the figure. In the draws over 1,024
levels the table takes the first 2,080 orders, every record and stash entry,
and rejects the last 320, after the counted window. ``+spread_draws=N`` sets
the number of those draws. On the coverage build amend-rate takes about 15 s
and accept-levels about 55 s with all ten draws.

The last amend draw keeps both levels of every amend in one level bank, so
the level write queue can write only one entry a cycle. On the present RTL
the record write buffer's room holds the amends back (it runs out of free
entries in the amend-rate run), and the queue holds at most 4 of its 8 entries
in that run (5 with the pushes in flight), and 5 in model_cases. The draw is
there for the assertions below once amends issue faster.

Cases inside the twelve runs
----------------------------

Three cases sit at the end of existing runs, since the sign-off command's
design check allows no more than twelve. Each starts its watchdog bound
from its own first cycle and can also run alone by its own plusarg.

==================  ==============  ==================================================
Plusarg             Run             What it checks
==================  ==============  ==================================================
``partial_fills``   ``sweep``       thirty fills of 13 over bids of 10 in shard 0, each
                                    leaving one order partly filled, whose record a
                                    walk engine writes back to its bank; the next fill
                                    deletes that order with the id read back
``level_writes``    ``amend``       400 bids at random levels of four, then 300 amends
                                    that move them, so that each level passes 64
                                    orders while the level write queue holds entries;
                                    messages only, no rate
``cancel_rate``     ``table_full``  1,000 cancels of 1,200 resting bids in shard 2,
                                    whose unlinks read neighbour records on both of
                                    the record write buffer's read ports; the rate
                                    against the interface's 500 (500 on the present
                                    RTL)
==================  ==============  ==================================================

Each was seen to fail on a hand-mutated copy of the RTL kept outside the
repository and to pass on the RTL itself: ``partial_fills`` on the record
banks' engine write data with bit 2 inverted in shard 0 (order ids off by 4
in the deletes), ``level_writes`` on bit 41 of the level write queue's third
entry stuck at 0 in its write data (order counts of 96 published as 32), and
``cancel_rate`` on read port 1 of shard 2's record write buffer never firing
(448 cancels per 1,000 cycles at the end of ``table_full``, 452 alone).

Assertions
----------

``tb/shard_checks.sv`` binds two checkers into the shard's write structures
by module name, so they sit in every shard copy. They report an ERROR line
and call ``$error``, which ends the run without a bench verdict, and they
judge nothing before the first clock edge with the shard's reset low.

==========================  ===============================================
Module                      Checked on every clock edge
==========================  ===============================================
``shard_record_buffer``     no two live entries (dirty, or clean copies
                            that stay) hold the same slot; the changes that
                            take an entry are no more than the free entries
``shard_level_queue``       no two valid entries hold the same level, and
                            the two pushes name different levels; the
                            pushes of levels without an entry are no more
                            than the free entries (an entry written in the
                            cycle is freed only at the edge); each of the
                            two lookups hits exactly when a valid entry or
                            a push holds its level, and returns the push's
                            data where both do
==========================  ===============================================

Verilator drops a bind whose module the build lacks without a word, so a
third checker, bound into the bench's top, counts the others at time 0 and
fails the run unless each of the four shards carries both.

Each check was seen to fail once, over a copy of the RTL with a fault put in
by hand, on the amend-rate run unless noted:

=======================================  =====================================================
Fault                                    Check that fails
=======================================  =====================================================
a change of a live slot takes a free     two live entries of one slot (entries 0 and 3
entry                                    both hold slot 1c7)
the buffer reports all 16 entries free   record write buffer overflow (4 changes need an
                                         entry, 2 are free)
a push takes a free entry although its   a level held twice (entries 1 and 2 hold level 514)
level is held
the second push register takes the       a level held twice (both pushes name level 512),
first push's level                       also on model_cases
the third entry's level compare          lookup hit (lookup 0 of level 513 misses)
inverted for both lookups
an entry's data taken over a newer push  lookup data (lookup 1 of level 514)
=======================================  =====================================================

The queue overflow did not show on the full bench. With the room count held
at zero and the writes never firing, the queue fills its 8 entries but the
front end stops issuing before a push of a new level arrives, and the bench's
drain times out. The check was therefore seen to fail on the unchanged queue alone, driven by a
small bench with two pushes of new levels every cycle and no write grant (2
pushes need an entry, 0 are free).

The sign-off command's design check fails a bench that binds into the
design, so the file is not among the bench files of ``design.json``. It is
added to the coverage build alone, which makes ``make coverage`` and the
three rate targets carry the checks, while the sign-off command's bench,
gate-level and mutant runs do not. No gate-level run sees the file, and
the project's own gate-level benches in ``tb/gate`` do not use it.

Bad inputs
----------

Each case in ``tests/cases`` holds a small ``design.json`` and the data of
its runs, cut down from a real run to the points of ``mbo_tap.sv`` and
``top_bist_control.sv``. ``make coverage-bad`` gives:

=====================  ==========================================================
Case                   Result
=====================  ==========================================================
``coverage_low``       fails: lines 80.3% and branches 69.4%, below 90%
``coverage_unparsed``  fails: line 41 of the data is cut in the middle of a point
``coverage_missing``   fails: the second run (``test=tap``) has no data
=====================  ==========================================================

On the whole design, a report over the one run ``+test=random +seed=1``
fails with 94.2% of the lines and 87.3% of the branches.
