Fifth pass: shard repair, hold at FF, the south end's chains
============================================================

Runs shard-ax to shard-bj and top-cg to top-ci in ``runs.csv``. The shard's
trials started from the RTL with overlapping sweeps (commit ``a2c9932``);
each changed one setting against the run before it unless the table says
otherwise.

Shard: repair stopped by its price of area
------------------------------------------

CI's build of commit ``14036a1`` (run shard-ax) routed clean at -59.1 ps
(TNS -103.3 ns). Every repair of the flow ended with the same message::

    Room was not short (15944 um^2 free, 73.4 % of the cells): further
    steps gained less than they cost (rows marked x). At this slack 1 % of
    the period is worth 2.5 % of area.

The place-and-route tool prices 1% of period at 1.2% of area unless told
otherwise, and the shard had room. At 20% the repairs went on (shard-ba),
but the ECO then lost 35 ps after its route: its slew repair, placed after
the timing repair, put two BUFx2 after a record bank's read data on the
worst path. The ECO now repairs slew first, and three rounds of timing
repair on extracted wires follow its route, each routed and extracted
again, with a round that loses taken back.

========  ===========================================  ===========  ============  ============
Run       Change                                       Route (ps)   ECO (ps)      ECO TNS (ns)
========  ===========================================  ===========  ============  ============
shard-ax  (CI build of commit ``14036a1``)             -76.1        -59.1         -103.3
shard-ba  area priced at 20% for 1% of period          -30.6        -65.9         -8.4
shard-bb  three routed rounds after the ECO            -76.1        -46.0         -101.4
shard-bc  both                                         -30.6        -20.7         -2.7
shard-bd  both, slew repair ahead of timing repair     -30.6        -18.6         -2.3
shard-be  as shard-bd, five rounds, any gain           -30.6        -18.6         -2.3
========  ===========================================  ===========  ============  ============

The repairs can also aim at sign-off's reading of the layout. With that aim
(shard-ay, and shard-az with the area price) the flow's own check of the
routed shard read -359.9 and -407.8 ps, a record bank's read data behind
two slew buffers, and it was not pursued. Sign-off's slack and electrical
checks on shard-bd gave setup -20.0 ps at SS (292 of 47,151 ends, 1.38 ns in
all), hold -3.7 ps at TT on 2 ends and -8.6 ps at FF on 68, and 19 pins over
the slew limit (worst 0.378 ns), against -43.0 ps, 1,747 ends, -12.8 ps at
FF and 39 pins in run shard-ar.

Shard: hold at FF
-----------------

All 68 of sign-off's FF misses are internal pins, most of them scan hops::

    u_reorder.u_beat.q[226] QN -> u_reorder.g_entry[4].u_message.q[134] SI
      launch clock 229.45 ps, capture clock 265.80 ps (CRPR -18.81)
      hold slack -8.6 ps at FF, +1.8 ps at SS

The capture clock runs through more wire than the launch clock, and the
cells speed up at FF while the wires do not, so the skew grows. A hold
margin at SS (12 ps in the ECO, 10 ps in its rounds, shard-bf) left these
paths as they were. With FF loaded in the ECO and the parasitics read once
(shard-bg), the FF corner found 1,134 hold ends, took 7,559 buffers and lost
21 ps of setup. A stage with FF loaded alone found every output port
failing, since the ports' budgets count from a reference register chosen
at SS that the tree reaches 46 ps late at FF (shard-bh); without the ports
it found 388 ends and cost 35 ps of setup at SS, which it could not see
(shard-bi). Sign-off takes its reference at each corner, and its worst FF
port has +20.3 ps.

The hold stage (``flow/mbo_shard/hold.tcl``) loads SS and FF, reads the
routed parasitics for each corner, leaves the ports out and repairs hold
with a 2 ps margin: 93 ends, 3,395 buffers, a clean route, setup at SS
unchanged at -18.6 ps and utilization 67.4% (shard-bj).

Top: the chains' runs in the south end
--------------------------------------

The top's detailed route ended with 53,632 and 54,611 violations in CI's
builds of ``14036a1`` and ``bc532a9`` (top-cg, top-ch), 36,934 of the first
within 50 um of the south edge. Its global route had 7,165 gcell edges
short, most of them over ``u_shard3``'s south edge where no horizontal
track is free, on wires such as::

    net48372  load_slew48372 (73.4, 7.8) -> u_feed.g_output[1].g_stage[1].value[228] SI (188.1, 7.8)
    net48749  load_slew48749 (160.7, 9.7) -> u_feed.g_output[1].g_stage[1].value[61] SI (83.3, 9.2)

The chains are stitched on the first placement, and the output stages
move under their pins afterwards, so 954 of the 1,552 hops in the south end
ran over 20 um, 58 mm in all. Stitching the whole top again after that move
had made the placement worse in the third pass, and did again here (37,959
edges short): within a chain's strip the flops then go by height alone and
zigzag. The flow now keeps each chain and puts only its runs inside the
south end in order along x, entered from the side nearer the flops around
them. The south end's hops came to 6 mm, the global route to 165 edges
short, and the detailed route to 11,455 violations, none in the south end
(top-ci)::

    y (um)     violations
    600-650    8,108   the strip's south rows, under feed buffer 0
    650-750      872   the strip
    1000-1050    588   the north channel
    1300-        1,883 the north end

Not run in this pass: the multi-corner repair at the top, any change to the
strip's south rows, and the north end's crowding at its event pins.

Sign-off on CI's build of commit 963b515
----------------------------------------

The sign-off command ran on runs shard-bk and top-cj in groups of checks,
each with an output folder of its own; together they cover every check of a
whole run. The shard's slack and electrical checks ran on run shard-bj's
layout, which is shard-bk's to the byte (the same DEF and netlist hashes).

========================  ==========================  ==========================
Check                     Shard (shard-bk)            Top (top-cj)
========================  ==========================  ==========================
setup at SS               -19.3 ps (290 ends)         -607.9 ps (1,721 ends)
hold                      met (+2.0 ps at FF)         -36.9 ps at SS, -78.9 at FF
slew over 0.32 ns         20 pins (worst 0.378 ns)    2,131 pins (worst 1.427 ns)
port register skew        -11.9 to +20.9 ps (own)     +108.1 ps at SS
IR drop                   0.365% VDD, 0.382% VSS      1.438% VDD, 1.741% VSS
mutants (all draw)        25 of 30                    18 of 30
========================  ==========================  ==========================

The shard passes lock, design, bench, coverage, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (25.7 mW), ir, drc, lvs,
parasitics, corners and gatesim. The rtl check passes now that the groups'
state bits are registers of their own; it had been listed as a tool limit.
The top passes lock, design, bench, goals, size, equiv, rtl, structure,
crossings, corners, parasitics, sdc, constrained, exceptions, placement,
grid, macros, power (25.2 mW of its own cells), ir (1.438% on VDD and 1.741%
on VSS against its 1.8%), coverage and gatesim, and fails slack,
electrical, clocks, routing (16,903 rule violations, no open net), lvs (438
shorts) and levels. Both levels' IR drops add up to 2.25% on VDD and 2.65%
on VSS at 1.25 times peak, against 3% (``make ir-sum``, whose reading of the
report had to follow the per-rail items of these first real runs).

The trial with the layout tool's high effort (shard-bl) read -11.9 ps in the
flow's check, at 66.5% utilization and 23.0% SLVT.
