Twelfth pass: the top's route without hold padding, and hand-off from its ECO
==============================================================================

Run top-dd in ``runs.csv``, in the main checkout on the machine's cache,
eight threads, on the views of the shard of run shard-bs (unchanged since
the eleventh pass). The top of run top-dd is the layout of commit
``e9be1f4``. A second build of the top from its placement, in a clean
checkout of the same commit, gave the same route (see below).

Route stage
-----------

Run top-dc's route stage called the setup repair alone, but its log
showed four rounds of hold repair inside that call, from -521.1 ps on the
parser's first beat register (923 ends), which added 2,112, 76, 266 and
1,556 delay cells. So 4,010 delay cells went in on the global-route estimates, into the strip
and the north end, and the route left 8,346 violations there after eight
iterations. Trials on the same tree with the repair's options that skip its
last steps, its cell moves or its hold margin padded the same 4,010 cells.
With the hold checks cut out for that one call (``set_false_path -hold -to
[all_clocks]``, taken back with ``unset_path_exceptions`` after it), no
delay cell went in and setup stood as before:

=============================  ==========  ==========
Route stage                    top-dc      top-dd
=============================  ==========  ==========
delay cells from the repair    4,010       0
router violations              8,346       796
flow setup at SS (router RC)   n/a         -596.9 ps
=============================  ==========  ==========

ECO and hold stage
------------------

The ECO (on OpenROAD's extraction of the route) trimmed 78 delay buffers
from the end units' clock branches, turned 174 event input buffers into
delay cells and added 552 hold buffers for scan shift, mostly at the south
end's output stages. Its route ended with 2,457 violations (1,899 in the
north end, where the event pins' wires and the input delay cells crowd
M2 to M6, and 460 at the strip's north edge). Flow figures on the router's
extraction: setup -607.2 ps, hold -138.1 ps (``ev_tready``).

The hold stage, at SS and FF together on the ECO's extraction, found 2,905
ends short, the worst the event inputs at -138.9 ps, put in 589 delay cells
and reported no room left in the rows. Its incremental global route stopped
at once on overflow (GRT-0232), since the overflow was accepted only at the
start of the edit session; with it accepted at the end as well, the detailed
route passed 66,000 violations in its seventh iteration and was stopped.
The top's hand-off now takes the ECO's layout, and ``make hold-top`` stays
outside the build.

Sign-off
--------

Sign-off's slack, electrical, parasitics and corners on top-dd (setup and
hold at SS, TT and FF):

==============================  ==============  ==============
Item                            top-db          top-dd
==============================  ==============  ==============
setup at SS / TT / FF (func)    -2,267.0 /      -547.4 /
                                -1,284.9 /      -424.7 /
                                -753.8 ps       -347.4 ps
output setup at SS              -349.0 ps       -310.3 ps
min period at u_shard0/clk      -48.5 ps        -48.7 ps
hold at SS / TT / FF (func)     -3.0 / -21.3 /  -11.3 / -95.6 /
                                -32.5 ps        -138.9 ps
shift hold at SS                -104.9 ps       -88.8 ps
pins over the slew limit (SS)   2,489           2,414
capacitance misses              1               0
==============================  ==============  ==============

The setup paths are the feed buffers' read data across two shards into the
south end's output stages, now without the route stage's delay cells.
Hold is worse at TT and FF: sign-off puts the north end's registers late
against the mean clock arrival, and the event inputs ``ev_tdata`` into the
parser's first beat register miss by 95.6 ps at TT and 138.9 ps at FF
(2,167 ends at FF). The ECO repairs hold at SS alone, where one of them misses
by 11.3 ps; the delay cells they need at FF found no room in the north
end.

Further sign-off parts, each with its own output folder:

* Top: routing (39 of 43 items fail, 2,900 lines of violations) and lvs
  (110 shorts, 199 on top-db) open; placement, size, structure, grid,
  macros, equiv and crossings pass. Power passes at 172.46 mW with each
  shard copy at the 37 mW of the shard's own run (the shard macro's report
  key, tried again in this pass, now serves, so the hand-kept figure went);
  ir misses the top's new 2.0% share with 2.075% on VDD and 2.011% on VSS.
* Shard (shard-bs): rtl, lvs, macros, power (37.0 mW), electrical,
  parasitics, corners, routing and drc pass; slack -36.0 ps (func, bist) and
  -6.6 ps (shift); ir 0.450% and 0.439% against the new 0.4% share.
* Mutants on the bench with three new cases (partial fills, cancels in
  shard 2, level writes): shard 26 of 30 and 19 of 20, top 26 of 30 and
  15 of 20, both passing (25 and 24 of 30 before).

What was not done
-----------------

The north end's clock still arrives late at FF on sign-off's wires; a
branch for the end strips that stays off the shards' M7, or more rows in
the north end, were not tried. The shard's layout was not changed in this
pass.
The shard's grid and the top's grid were not changed for the new IR
shares. Not run on these layouts: the top's drc, clocks, sdc, constrained,
exceptions (its rtl check passes; gatesim, 24 of 24, and coverage pass at both levels on this pass's bench), the shard's clocks, sdc, constrained and
exceptions, levels, goals, faults and record at both levels, and the
project's scan, reset and BIST simulations, flat timing and IR sum.
