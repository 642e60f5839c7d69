Repeaters over the shards
=========================

The top's first placement (run top-a, RTL of 16:38 and the views of run
shard-b) missed the clock by 320 ps, and its worst paths were not in its
logic. The feeds' ``tready`` inputs enter at the south edge and travel about
700 um to the feed stage in the strip as one unbuffered wire, and ``rst_n``
crosses the band the same way to ``feed0_tvalid``, ``feed1_tvalid`` and
``ev_tready``::

    375.0  375.0 v input external delay
     66.7  441.7 v feed0_tready (in)
   1197.7 1639.4 v rebuffer840/Y (BUFx6f_ASAP7_75t_SL)
   ...
                  -1112.7   slack (VIOLATED)

That read is on the platform's average wire. Over a shard only M7 is free,
so the top's placement now estimates vertical wires on M7 and horizontal
ones on M4, which gives these paths -410 ps in run top-j. No cell can stand
over a shard, so repair cannot split such a wire where it would help.

We tried to give every wire that crosses a shard a repeater in the channel
or end strip beyond it, by a script that finds the crossing nets and inserts
a buffer under the middle of their far loads. It made timing worse in every
form:

========  ==================================================  =========  ==========
Run       Change                                              WNS (ps)   TNS (ns)
========  ==================================================  =========  ==========
top-a     no repeaters, rows 2 um from the shards             -320       -381
top-b     repeaters inserted, free to move                    -398       -509
top-c     repeaters fixed after legalization                  -422       -541
top-d     rows 0.54 um from the shards                        -696       -254
top-e     soft blockages over channels and end strips         -1174      -553
top-f     as top-e, placement density 0.85                    -913       -366
top-g     30% partial blockages                               failed     failed
top-h     as top-f, 300 um wire limit                         -813       -433
top-i     top-a's flow again, RTL of 17:10                    -353       -413
========  ==================================================  =========  ==========

The 2 um keep-out leaves the 5 um channels and 3 um end strips only a few
rows, so the repeaters were legalized into the strip (top-b, top-c). Closer
rows (top-d) let the placer spread the top's own logic into the channels,
300 um from the rest of it. Blocking the channels (top-e to top-h) kept the
logic in the strip, but the strip then held it at over 85%, legalization
moved cells up to 330 um, and the partial blockages left too few rows for
the cells (DPL-0038: 10,544 um² of cells for 9,882 um² of rows).

We went back to top-a's flow and kept the M7 estimate. The repeaters belong
in the channels once the strip has room for the logic, which needs a taller
strip or the smaller cell area that a met clock brings (repair grows the
top's cells from 6,500 to 8,500 um² now). The RTL side of the same paths is
that ``feed0_tready`` and ``feed1_tready`` steer 256-bit output stages
without a register at the pin, so the 700 um run and the stage's fan-out
share one cycle of 433 ps.

Not checked: whether the router can take the unbuffered runs without
antenna or slew faults; the top has not been routed.
