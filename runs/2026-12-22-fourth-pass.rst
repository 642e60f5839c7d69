Fourth pass: the top's crossings and end clocks, hold at three corners
======================================================================

Runs shard-at to shard-aw and top-cb to top-cf in ``runs.csv``. The top's
trials ran on the views of run shard-ar (CI's build of commit ``8e42464``)
and on its netlist, so that they differ from run top-ca in the top's scripts
alone.

The top's crossings in sign-off's extraction
--------------------------------------------

Sign-off's extraction of run top-ca (its SPEF at SS, read back into the
routed database) shows what the flow's placement estimates had hidden. The
wires that cross a shard run about 300 um on M7 with no repeater, and 3,003
nets have more than 4 kohm. The median one has 4.4 kohm and 42 fF, but in
the densest bundles a wire's neighbours at the least spacing give it most of
its load::

    net                          driver            R (ohm)  C (fF)  coupling (fF)  slew at SS
    net48561 (u_shard0 return)   BUFx16f, channel  8,265    121.1   88.5           1.338 ns
    net49264 (u_shard0 return)   BUFx12f, channel  7,339    103.7   73.5           1.083 ns
    south_channel_drive47308     BUFx24, strip     5,732     94.9   80.2           1.059 ns

Of the 1,885 pins over the 0.32 ns limit at SS, 1,842 stand more than
150 um from their driver, at the far end of such a run (1,245 of them are
slew buffers at the strip's edges and in the channels, 497 are south
channel repeaters and 59 north ones). A buffer at the
receiving end, which is all that repair can add, does not help, since the
wire itself is slow; no cell can stand over a shard.

Run top-ce gave the 3,106 nets whose pins stand more than half a shard apart
double spacing on M7. Its global route had 59% of the die over what detailed
routing can fill (200% near (213.2, 318.1), over ``u_shard2``), against 9%
for the same placement without the rule (top-cb): over a shard the M7 tracks
number about 2,860 once the straps are taken off, and about 1,440 wires
cross ``u_shard2``. It was stopped.

The clock of the end strips
---------------------------

The same extraction gives the clock's mean arrival in each group:

===========  ==================  ==================  ===================
Group        SS, extracted (ps)  FF, extracted (ps)  SS, estimates (ps)
===========  ==================  ==================  ===================
strip        669.0               398.6               677.8
south end    697.0 (+28.0)       475.7 (+77.1)       702.4 (+24.6)
north end    786.2 (+117.2)      542.5 (+143.9)      712.7 (+34.9)
u_shard0     782.2 (+113.2)      523.2 (+124.6)      699.0 (+21.2)
u_shard3     714.3 (+45.3)       464.8 (+66.2)       709.4 (+31.6)
===========  ==================  ==================  ===================

A shard's figure is its pin's arrival plus the tree of its view at that
corner. The north end's branch leaves the strip through a driver at its
edge, runs over ``u_shard1`` to a repeater in the north channel and over
``u_shard0`` to the end. Its first run took 244.5 ps at SS in the extracted
timing (4.0 kohm, 57.8 fF) against 146.0 ps on estimates, so the balance,
which works on estimates, put the strip's registers 117 ps ahead of the end
at SS. At FF the wire keeps most of its delay while the strip's buffers
speed up, which adds about 30 ps more. These are the top's hold misses on
the event inputs (-119.5 ps at SS, -160.0 at FF in run top-ca's sign-off).

The top's floorplan trials
--------------------------

Runs top-cb to top-cf changed one thing each against run top-ca (7,358
router violations). A taller strip at the measured growth (top-cb) moved the
crowding into the north channel and began detailed routing with 182,080
violations. Directory SRAMs at the strip's middle height (top-cc) cut the
first pass from 138,871 to 59,783 and the end from 7,358 to 5,670, with the
hot spots moved to the strip's ends (1,965 in the north end, 1,214 in the
south end, 506 at feed buffer 0's corner against 1,715). Both together
(top-cd) began at 148,152; the clock runs at the kit's legal wide widths on
top of top-cc (top-cf) began at 163,877 and stood at 10,956 after nine
passes. The count after the first pass swings by a factor of three between
runs whose global routes are equally clean, so no trial is a clear gain, and
the floorplan stays as in top-ca. The clock rule change of top-cf stays,
since the old double widths break the kit's width rules on M4 to M7 (an
even multiple of the least width). A router clean-up pass (``finish_route``)
on top-ca's routed database left 7,536 violations.

Hold at three corners in the shard
----------------------------------

The flow times and repairs hold at SS alone, and sign-off finds hold misses
at FF (-12.8 ps on 125 ends in run shard-ar). Repairing at SS, TT and FF
together cost 3,000 to 11,000 hold buffers: at the route stage on global
route estimates the scan hops alone took 10,896 at FF (shard-av), and the
ECO, which has to reroute every net it touches, rerouted 7,900 to 16,000
nets and did not settle in runs shard-at to shard-av. Run shard-aw, on the
RTL with overlapping sweeps, settled (0 violations, hold +1.0 ps at all
three corners on the flow's extraction) but left setup at -87.5 ps against
-67.0 in shard-ar, partly from the new RTL (its synthesis estimate misses
by 155 ps, on the dispatcher's remaining count and its command queue head).
The flow keeps repair at SS alone in this pass; the FF misses stay listed.
