Shard paths after the first placements
======================================

The shard of run shard-j placed at -306 ps, and every group of worst paths
had 26 to 38 cells between registers where one cycle at SS holds about 25.
Synthesis reports the clock as out of reach on every run, and in
that mode it builds adders and compares as slow chains up to the worst
path's slack. Each fix that removes one kind of path therefore lets the next
kind relax, and small unrelated edits move placed WNS by 25 to 45 ps, so the
table credits groups of changes, not single ones.

The runs were made in a copy of the tree with the committed flow, one after
the other, each on the RTL with all changes above it. Every change is an
exact rewrite: each bench run takes the same number of cycles as before
(workload 11,258, sweep 9,636), and the latencies stay at 12 cycles for an
accept, cancel or amend and 14 for a fill.

=====  ==================================================================  ========  ========  ==============
Run    Changes added                                                       WNS (ps)  TNS (ns)  cells / flops
=====  ==================================================================  ========  ========  ==============
p0     RTL as placed in shard-j                                            -306      -1,837    123,810 / 21,734
p1     walk-engine outcomes side by side; valid and side bits of an        -210      -1,195    125,356 / 21,708
       accept or amend read in stage M; dispatcher remainder next to its
       compare; one BIST check register per macro depth
p2     reorder buffer's end slot in place of skip adders; record buffer    -261      -1,188    126,084 / 21,834
       port slots registered with a one-hot index
p3     head slot-valid lookups registered; queue hashes built before the   -226      -1,242    128,393 / 21,839
       choice; early clock enables in the level queue and record buffer
p4     one find-first encoder for both sweep directions                    -199      -1,157    129,747 / 21,839
p5     buffered order-id compares beside the slot compares                 -244      -1,132    129,543 / 21,839
p6     engines take sequence and instrument from the dispatcher; written   -247      -1,077    128,696 / 21,553
       prefix subtractors
p7     level-queue bank set without a compare; reorder tickets chosen by   -228      -1,142    126,932 / 21,553
       the allocation pointer
=====  ==================================================================  ========  ========  ==============

Hold stayed between +13.6 and +15.6 ps with ideal clocks. The release
pointer of the reorder buffer went from -293 to -119 ps, and the level-bank
write data, the read index and the engines' remaining and aggregate
quantities left the worst list.

About twenty kinds of path now lie within 40 ps of each other, between -190
and -228 ps: the dispatcher's find-first and remainder, the reorder buffer's
staging, free pointer and beat registers, stage U's delta and pushes, the
head slot-valid lookup, the level and record bank addresses, the engines'
stash read, and the ``bist_fail`` outputs, which their port budget limits.
The next changes are to apply stash pointer changes a cycle later with a
bypass into stage M, to split the reorder buffer's engine choice by macro
parity, to register the sweep range in the head register (a fill then takes
one more cycle, 15 against 16), and to write the compares on macro outputs
as prefix compares. Reaching -42 ps needs several of these together.
