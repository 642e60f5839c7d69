Choice of the walk engine count
===============================

The plan sized the shard at six walk engines and 71,000 cells, with 2 to 7
engines accepted after trial synthesis. The shard synthesized to far more,
so the count was set to the value whose cell count comes nearest 71,000.
Both runs used the committed flow on the same RTL (commit ``2a5e052``), one
with ``WALK_ENGINES`` at 6 and one at 2, at SS with estimated wires, ideal
clocks, 5% derates and 25 ps of setup uncertainty.

=========================  ====================  ====================
Figure                     6 engines (shard-r)   2 engines (shard-s)
=========================  ====================  ====================
cells after synthesis      126,911               115,622
registers                  21,553                19,317
WNS at placement           -242 ps               -216 ps
TNS at placement           -1,320 ns             -765 ns
hold, ideal clock          +15.0 ps              +13.9 ps
=========================  ====================  ====================

Each engine costs about 2,500 cells of its own and a share of the crossbar's
arbitration and the reorder buffer's engine choice, so fewer engines also
shorten the paths from the engines into the banks and the buffer. Two
engines still give one delta a cycle on a sweep over several levels, each
retiring an order every two cycles, which matches the reorder buffer's
one write a cycle. On the bench the long-sweep rate fell from 781 to 744
deltas per 1,000 cycles, and every other run gave the same result.

The shard is still over the 110,000 cells that one whole sign-off run fits
on this machine, so the reduction has to come from the logic itself. By
module, with the hierarchy kept in a trial synthesis at six engines, the
record valid bits and the stash take 35,200 cells, the level valid and side
bits 15,400, the reorder buffer 15,300, the record write buffer 13,000, the
front end 10,900, the dispatcher 10,500 and the command queue 6,300.
