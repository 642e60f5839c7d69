Seventh pass: channel stages and receivers
==========================================

Runs shard-bn and top-cm to top-ct in ``runs.csv``. The machine's cache was
lost again, so the shard was built afresh in the checkout from commit
``59b1533`` (shard-bn). Its flow check gave the figures of shard-bm to the
tenth of a picosecond (setup -11.9 ps, hold +6.8 ps at SS, no router
violation), so the shard's flow repeats exactly with its threads pinned.
Every top run below used shard-bn's views and was built in the checkout.

Top: buffers chained along the north channel
--------------------------------------------

``u_shard0``'s pins face the north channel and its 800 wires to the strip
cross ``u_shard1``; the same holds for ``u_shard3`` and the south channel.
Slew repair met the limit on these wires with chains of buffers, and since
no cell can stand over a shard, the legalizer put them back into the
channel. With a stage at each pin (top-cm), the north channel still held
2,121 ``load_slew`` buffers, 1,335 of them driving one another::

    load_slew45881 BUFx4 at (119, 1010)  in  u_shard0_bist_fail_8__far
    load_slew45882 BUFx10 at (12, 1008)  in  net45881

The global route of top-cm had 88,185 gcell edges short, against 41,161 in
top-ck.

The fix puts a stage in the channel at each far shard pin's x, a driver for
an input pin's stage in the strip at the same x, and a receiver at the far
end of every wire that leaves a channel over a shard. Repair leaves the
stages, receivers and the wires between them alone, so the wires run
straight over the shard on M7 and the repair works on the strip's side.
With the receivers on the strip's edge (top-cn) the global route had 56
short edges, and the detailed route ended with 27,657 violations, 19,206 of
them in the strip's southmost 20 um. There the receivers, the south
channel's drivers and ``u_shard2``'s pin wires shared rows filled to 65 to
83%, against 36% over the strip. Receivers at the mean y of their loads
(top-co) took that to 11,123 of 14,909, and a density cap of 45% on those
20 um in global placement (top-cp) to 135 in the strip. The cap is a partial
blockage, which the legalizer takes for a full one, so it is removed after
the timed global placement.

========  ============================================  ===============  ==========  =====================
Run       Change                                        Short edges      Violations  Setup after route
========  ============================================  ===============  ==========  =====================
top-ck    (sixth pass, slew repair buffers)             41,161           120,655     -939.9 (estimates)
top-cm    stage at each far shard pin                   88,185           stopped     -281.3 after placement
top-cn    and receivers on the far fence's edge         56               27,657      -909.6
top-co    receivers at the loads' mean y                48               14,909      -1,189.2
top-cp    strip's south 20 um capped at 45%             25               6,026       -630.2
top-cs    delay cells for the route's hold repair       25               3,247       -743.4
========  ============================================  ===============  ==========  =====================

Short edges are those of the first global route, before the route stage's
repairs. Commit ``8eca709`` holds top-cp's flow and commit ``19ad5ed``
top-cs's; CI's builds of both in clean clones repeated their figures.

Top: the north end
------------------

Of top-cp's 6,026 violations, 5,837 lie in the north end, whose eight rows
(it is sized at its least) stood at 92%. The route stage's hold repair put
2,686 buffers (200.3 um2) there on the event inputs, whose port budget
allows a minimum input delay of zero against a clock that reaches the north
end's registers through two shards, and the north channel's 199 drivers
take another 87 um2. Two trials sized the north end for about 1.1 um2 an
input. Taking the rows from the strip (top-cq) cleared the north end (53
left), but the detailed route kept 18,515 violations in the strip between
x = 120 and 180 um, around the feed buffers, half of them on M6. Taking
them from both channels instead (top-cr) left 32,725, again around the feed
buffers, where the route stage's hold and setup repairs took the global
route from 3 short edges to 3,798. Neither is in the flow.

The hold repair may use the platform's delay cells (HB), which give more
delay a site than buffers but which the platform bars with the other xp
cells. Freed for the route stage alone, on top-cp's tree (top-cs), they
left 1,983 hold cells in the north end (143.6 um2) and the route ended with
3,247 violations, 3,090 of them in the north end. The event data pins had
gathered in the north edge's west 80 um (150 of 256), so a trial spread
them in bit order along the edge (top-ct). The north end kept 2,133
violations at x = 40 to 60 um all the same, and the strip around the feed
buffers took 24,394. The flow now frees the delay cells for the route
stage (top-cs); the pins stay where the pin placer puts them.

The strip around the feed buffers (x = 120 to 200 um) is where most of the
failed trials lost: top-cq, top-cr and top-ct left 18,515 to 24,394
violations there while top-cp left 59. The route stage's repairs add the
most there (the global route's short edges grew from 3 to 3,798 in top-cr),
so the route's outcome turns on small changes of placement. A layout with
margin there needs fewer crossings past the feed buffers, which is again
the register stage at each crossing.

Timing
------

On extracted wires the route stage of top-cp read -630.2 ps at SS and that
of top-cs -743.4 ps. The worst paths are the feed buffers' read data into
the south end's output stages, which cross ``u_shard2`` and ``u_shard3`` in
one cycle, and ``feed0_tready`` into the output stages' clock gates::

    -630.20  u_feed.from_macro[1][6][0]  ->  u_feed.g_output[1].g_stage[0].value[218]
    -589.09  feed0_tready                ->  u_feed.g_output[0].g_stage[0].u_gate.u_icg

No repair reaches these: each needs a register stage at the crossing, a
change of the RTL and of the plan that this pass did not make. Because the
route has violations, the extraction refuses it, so the ECO does not run,
and the flow check of top-cs reads func and bist setup -934.9 ps, hold
-21.0 ps and shift hold -55.7 ps on placement estimates.

Sign-off
--------

Sign-off ran on copies of the builds. On the shard (shard-bn) its whole run
with ``--record`` repeated shard-bm's figures (setup -14.9 ps at SS in every
mode, 50 pins over the slew limit), passed drc in 12,510 s and every other
check but the mutants row of the open items, which nothing failed under (its
all draw now passes), and wrote ``runs/signoff.csv`` after 17,918 s. On the top,
every check but drc, mutants and record ran on top-cp and again on top-cs:

=====================  ===================  ===================
Item                   top-cp               top-cs
=====================  ===================  ===================
setup at SS            -813.5 ps            -692.6 ps
hold at SS / FF        -7.0 / -52.6 ps      -17.2 / -66.8 ps
shift hold at SS       -74.4 ps             -58.3 ps
pins over slew at SS   2,216                2,210
GDS shorts             112                  84
routing rule hits      not counted          3,899
gatesim                24 of 24             12 of 24
=====================  ===================  ===================

The gate simulation of top-cs fails every run at the third seed of random
initial values, on the bench's TAP check::

    ERROR test tap seed 1 time 129.862 ns cycle 156: tdo changed from 1 to 0
    on a falling edge outside the shift states

The same runs pass on the synthesized netlist and at the other initial
values. top-cp's netlist passed with the bench of commit ``8eca709``, so the
new netlist, the new bench or the draw of initial values may each be the
cause; this was not found in the pass. The bench and mutants checks ran
alone on the bench of commit ``51032df``: the shard's draws pass and the
top's all draw catches 25 of 30 (20 before the bench's new cases).

What was not run
----------------

The top's drc and record checks were not run, since the top's drc takes
longer than this pass had. The trials top-cq, top-cr and top-ct
were stopped after their routes. The static IR sum over both levels
(``make ir-sum``) was not run again.
