Eleventh pass: the shard's write structures at the event rate, and a top routed before its hold repair
======================================================================================================

Runs shard-bs and top-dc in ``runs.csv``, in the main checkout on the
machine's cache, eight threads. The shard of run shard-bs is the layout of
commit ``aa52c17``; the top of run top-dc stands on its views with the flow
of commit ``8d418bf``. The top trials below ran on the tenth pass's
placement of the top (run top-db) and shard-br's views, six threads, in a
copy of the checkout; their names are those of this record only.

RTL and bench
-------------

Two new bench cases run beside the accept-only run: ``+test=amend_rate``
(amends that move an order, amends in place, cancels, a mix, and moves
within one level bank, over a book at rest) and ``+test=accept_levels``
(accepts alone over 1, 2, 8 and 16 levels on random ids, four levels on ids
255 apart, six draws over four levels and ten over random levels of a ladder
of 1,024). Both failed on the RTL of the tenth pass, as did the two cases of
the interface's rate that they stand for.

=================================  ============  ===============  =========
Events per 1,000 cycles            tenth pass    after the mends  target
=================================  ============  ===============  =========
accepts over 8 / 16 levels         473 / 475     500 / 500        500
accepts, ids 255 apart             404           500              500
accepts, four levels, six draws    495 to 500    500 (all)        500
accepts, 1,024 levels, ten draws   497 to 500    500 (all)        500
amends in place                    333           500              500
cancels of 1,000 of 1,200 orders   441           500              500
amends that move an order          195           323              500
moves within one level bank        177           307              500
mix of moves, amends, accepts      365           493              500
=================================  ============  ===============  =========

The record write buffer now writes every bank in a cycle, chosen a cycle
ahead per bank, with two read ports for banks without a write (``b7159a1``);
an entry whose write goes out counts as free, and a candidate without room
claims no banks (``3fa1483``, ``a826009``). The level write queue holds a
level once in 8 entries and writes them in any order, one a bank, and an
amend's new-level read goes ahead of it in its bank (``4ebed0e``). Moves
stay short: most records of a sparse table lie in way 0, whose two banks
carry about six accesses a move while the lookups claim one of them in
every issue cycle.

The mends took the shard from 134,731 to 146,366 cells in synthesis, and
its placement from -31.7 ps to -170.2 ps at SS: the worst paths ran from the
level banks' read data through the dispatcher's head pointer and the
crossbar's stash flag into the 32-way stash select of the engines' read
register, whose decode fanned out to about 4,000 select inputs. That logic
was not changed, but the larger netlist spread it. Commit ``aa52c17`` gives
the head's stash read a select of its own, chosen at the register, and the
placement came back to -51.8 ps (146,200 cells).

The bench's assertions on the write structures (``tb/shard_checks.sv``, in
the coverage build only) follow the new queue, and each was seen to fail on
a hand-broken copy of the RTL outside the repository; the queue's overflow
check fired only on the queue driven alone. The twelve runs, coverage
(99.5% of lines, 98.8% of branches) and ``make shard-bench`` pass on the
final RTL. The pipeline model covers the new queue (42,604,084 states).

Shard (run shard-br against shard-bs, WNS at SS in ps):

==========  =====  =====  =====  =====  ==========
Run         place  tree   route  ECO    hold stage
==========  =====  =====  =====  =====  ==========
shard-br    -31.7  -38.1  -70.1  -48.2  -48.5
shard-bs    -51.8  -11.9  -35.1  -26.0  -48.7
==========  =====  =====  =====  =====  ==========

Shard-bs has 189,856 cells at 68% in 228.31 x 311.31 um, 22.8% SLVT, and
no router violation. Its level and record banks read and write paths both
miss by 20 to 40 ps, so moving the SRAMs' clocks would not help: on
shard-br's layout every level and record bank had setup slack of -19 to
-41 ps on both its read and its write side (a probe of the routed
database).

Top
---

Run top-db's route stage repaired hold on estimates that priced the south
end's clock run over the shards at 511 ps; its delay cells (110 to 370 ps
each) took setup to -2,330.8 ps and left 2,371 router violations. Trials on
top-db's placement and tree:

===========================================  ==========  ==========  =================
Trial                                        violations  flow WNS    sign-off setup /
                                                                     hold at SS
===========================================  ==========  ==========  =================
A: route with setup repair only              0           -573.3 ps
B: A, then the ECO on the router's           0           -505.1 ps   -776.6 / -132.3 ps
extraction
C: A with the clock runs routed first        0           -1016.0 ps
D: C, then the ECO on the router's           0           -962.6 ps   -1094.6 / -123.0 ps
extraction
===========================================  ==========  ==========  =================

Trial B's better setup came from its south end's clock run, which took
609 um for 313 um and read 574 ps: its 517 output ports then missed their
budget (3 in trial D), and such a run misses sign-off's clock check. So the
route stage now routes the clock runs over the shards first, each held near
its shortest length (``set_net_routing -max_length``, a hook), and the end
branches' repeaters stand midway between two M7 straps (the north run's
repeater stood under one and its route went round).

Both ECOs left the event inputs 123 to 176 ps short of hold at sign-off. The
router's own extraction put the north end's registers 375 ps after the clock
port; sign-off's, 845 ps. OpenRCX on the platform's rules with the kit's cut
resistances gives sign-off's parasitics to the byte (only the date line
differs), so the ECO and a new hold stage read such an extraction
(``flow/common/extract.tcl``, in OpenROAD). On it, a balance of the tree
that brought every group up to the latest put 8,271 hold buffers on the
outputs and was dropped; taking the balance's delay chains out of the late
end units (85 buffers) brought the event inputs' worst hold from -166 ps to
-68 ps. Hold buffers for the event inputs still crowd the north end, whose
rows hold the event pins' wires: 459 of them left 18,459 router markers
there. The ECO now turns each event input's own buffer into a delay cell
(174 swaps); the trial's ECO then ended with 2,812 violations (from 636 after
its route, 14,823 of the markers in the north end).

Run top-dc, on shard-bs's views (a band of 228.31 x 1,371.87 um): the
route stage ended with 8,346 router violations, most of them in the strip
(y = 625 to 750 um) where the router stopped after eight iterations, and
the ECO and hold stages, taking them up with their own changes, left
23,825 markers. The flow's reading after the hold stage: setup -979.6 ps
and hold -32.5 ps at SS. The trials' 0 to 636 violations on top-db's
smaller band were not reached on this one.

Sign-off
--------

The shard ran in parts, each with its own output folder. Lock, design,
size, placement, structure, grid, equiv and crossings pass; the part that
held rtl, lvs, drc, slack, electrical, routing, power, ir, parasitics and
corners was ended by the machine's out-of-memory killer (9.9 GB) beside the
top's flow, so those checks have no figure on shard-bs. Bench (15 of 15),
coverage and gatesim (24 of 24) pass; mutants catch 25 of 30 in the all
draw (83.3%, two more proved equivalent) and 18 of 20 in the control draw.
On the top, bench (16 of 16) and coverage pass, and mutants catch 24 of 30
in the all draw (80%) and 15 of 20 in the control draw. The top's layout
checks were not run; levels and record were not run at either level.

What was not done
-----------------

The north end's event inputs still take hold cells among the event pins'
wires; a floorplan with room there, or input budgets from the matching
core's interface that leave hold to the sender, were not tried. The feed
read paths over two shards (SRAM, select and two channel hops, about 1.6 ns)
were not changed. Sign-off's timing audits on the shard read about 200
ports an hour (130 ports of its func mode in 39 minutes, on shard-br), so
its sdc, clocks and constrained checks were not run.
