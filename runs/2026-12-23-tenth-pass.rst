Tenth pass: clean copies in the record write buffer, and a new layout
=====================================================================

Runs shard-br and top-db in ``runs.csv``, in the main checkout on the
machine's cache, eight threads, with the flow and RTL of commit ``ab84dcd``.
The shard of run shard-br serves the top of run top-db; both are the layout
handed on. Sign-off ran on them in the same checkout (below).

RTL and bench
-------------

Accepts alone over four levels of one ladder left two entries each in the
record write buffer: the new record, and a pointer change of the level's
old tail record, which had to read its slot before it could be written.
The buffer's ports fire only in banks that the lookups have not claimed,
and an accept issues only while the buffer has room for it and for the
event in stage U, so the front end waited on the buffer. A probe in the
front end (outside the bench, not committed) counted the cycles in which
an accept that could issue waited, over both of the bench's accept-only
cases:

=======================================  ======  ==============  ========
Candidate cycles of the accept-only run  waited  buffer full     claim
                                                                 dropped
=======================================  ======  ==============  ========
before the mend (8 entries)              3,704   1,341           365
clean copies, 12 entries                 2,049   49              2
clean copies, 16 entries                 1,998   0               0
=======================================  ======  ==============  ========

The remaining waits are the cycles in which stage M holds the event ahead,
one in two by design. Commit ``ab84dcd`` keeps a written entry as a clean
copy of its slot's record until its place is taken, so the old tail's
pointer change merges into a whole record and needs only the write. The
free entries are taken in turn from a pointer that moves past the last one
taken, so the copies written last stay longest; clean copies take no part
in stage M's lookup and are all dropped in a cycle in which a walk engine
asks to write a record bank. Trials of each step on the bench's accept-only
run (``make accept-rate``, commands per 1,000 cycles):

=============================================  ===========  ==========
Variant (trial builds, not committed)          consecutive  random
=============================================  ===========  ==========
before the mend, 8 entries                     334          367
8 entries, no claim while the buffer is full   371          384
12 entries                                     387          455
12 entries, no claim while the buffer is full  367          457
clean copies, 8 entries                        479          411
clean copies, 12 entries                       500          488
clean copies, 12 entries, port choice away     500          488
from the head's banks
clean copies, 16 entries (committed)           500          500
=============================================  ===========  ==========

The twelve sign-off runs of the bench, coverage (99.5% of lines, 98.8% of
branches) and ``make shard-bench`` pass on the committed RTL. The workload
run's figures stay as they were (500 on consecutive ids, 503 on random ids,
500 on ids 8, 16 and 32 apart, latency 15 cycles), and the sweep run's
one-order fills beside accepts of other instruments gave 490 (485 before).
The workload's power window moved to 9,084 to 9,174 ns.

The buffer's 8 more entries and the clean copies cost 1,212 registers and
12,832 cells in synthesis (134,731 against 121,899), and the shard's
outline grew to 223.83 x 303.75 um at 67.5% (the floorplan sizes it from
the netlists), the top's band to 1,342.71 um.

Flow
----

The shard's ECO and hold stages repair the scan enable's tree for slew once
more after their other repairs (commit ``71d508d``): in run shard-bq the
setup repair had turned a BUFx8 at the head of 24 enable pins into a BUFx2,
behind the 54 slew misses that sign-off found. On shard-bq's hold database
that repair mended 45 slew misses and left none in the flow's timing.

Shard (run shard-br, WNS at SS in ps):

==========  =====  =====  =====  =====  ==========
Stage       place  tree   route  ECO    hold stage
==========  =====  =====  =====  =====  ==========
shard-bq    -57.5  -47.7  -48.9  -30.2  -23.9
shard-br    -31.7  -38.1  -70.1  -48.2  -48.5
==========  =====  =====  =====  =====  ==========

Shard-br ends with a wall of ends near -39 ps behind the worst: clock gate
enables of the command queue and the engines, the records' engine read
register, the front end's stage registers and ``ret_data``. On the bank
paths the SRAMs' clock pins reach about 500 ps while the registers that
their read data reach are clocked at 420 to 430 ps, so about 80 ps of the
tree's spread stands against them; the SRAMs' own buffers aim at the mean
of all registers (444.5 ps at the tree stage).

Top (run top-db): the route stage's hold repair met hold -512.7 ps (shift
constraints) and -368.1 ps (repair constraints) before it ran, on paths into
the south end, whose clock run over the shards the route stage prices on
the platform's wire values (511 ps in top-da; this run's figure was not
read). It inserted hold cells until the rows were full, and the
legalized delay cells stand 110 to 370 ps each on the feed buffers' read
data into the south end: setup -2330.8 ps at SS in the flow, with 2,371
router violations (1,858 in top-da). The top's band is 30 um longer than
top-da's with the larger shard.

Sign-off
--------

The shard ran whole with ``--record`` (``-j 4``), from 23:11 until it was
stopped at 04:17 to free the machine for CI: its timing audits for clocks,
sdc and constrained had then run for two and a half hours on the func and
shift modes, about a quarter through the func mode's 926 ports. The machine's
memory held it and one part of the top's checks at a time: a whole top run
at ``-j 1`` and then at ``-j 2`` were ended when free memory fell under
2.5 GB, beside the shard's coverage and mutant builds and its timing audits.
The top then ran in parts, each with its own output folder: slack,
electrical, routing, lvs, corners, parasitics and clocks (``-j 1``, ended in
clocks' timing audit), and power and ir (``-j 2``). The top's drc ran at two
to three minutes a window over 621 windows and was stopped twice, after
about 30 windows each (``-j 1``, then ``-j 10``); the ninth pass's top drc
(``-j 6``) took 82 minutes.

==============  ==============================================  ===================================================
Check           Shard (shard-br)                                Top (top-db)
==============  ==============================================  ===================================================
slack           setup -42.3 ps (func, bist), -8.8 ps (shift);   setup -2,267.0 ps at SS, -753.8 at FF; hold -3.0
                hold met at every corner                        at SS, -32.5 at FF; shift hold -104.9; min period
                                                                -48.5 ps
electrical      every limit met (the row of the ninth pass's    2,489 pins over 0.32 ns at SS, one delay cell over
                slew misses had to go)                          its capacitance limit
routing, lvs    lvs passes; routing had not ended               39 of 43 routing items fail, 199 shorts
drc             pass                                            not judged (stopped)
power, ir       pass; 0.37% and 0.39% against 0.4%              172.07 mW; 2.02% and 3.02% against 2.0%
gatesim         24 of 24                                        not run
bench           pass                                            not run
coverage        pass                                            not run
mutants         25 of 30, control draw passes                   not run
clocks, sdc,    stopped in their timing audits                  clocks stopped in its audit; the others not run
constrained
record, levels  not ended                                       not run
==============  ==============================================  ===================================================

The shard's rtl check proved all but three of 73,562 compare points: bits
of the write buffer's free count rest on 20,000 random cycles. Its mutants
check found a new survivor in the buffer's order of free entries (the
entry after the place pointer stuck, which can give two entries one rank,
so that a change takes both and the copies stay equal); an assertion of one
entry a slot would catch it and is not built.

What was not done
-----------------

The top's hold repair was not given both corners, and its tree was not
balanced to the end strips' clock runs as sign-off reads them; both are
the next steps for its setup and hold. The shard's SRAM clock lead was not
changed. No ECO was run on either routed database.
