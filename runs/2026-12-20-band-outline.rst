Band outline from both netlists
===============================

Until run top-p the shard's width was a fixed 185.004 um, the plan's figure
for a band of 71,000-cell shards. The shard synthesizes to about 126,000
cells, so its floorplan grew the shard's height to 322 um instead, the band
grew to 185 x 1,418 um (7.7:1), and the top, whose channels and end strips
were fixed, placed at 71.0%, outside the layout check's 60 to 70%.

Cause
-----

Only one of the two sizes of the band followed the netlists. The band's area
is four shards and the top, each at 63% of its own area, and a 6:1 band of
that area has one width only, so the width has to follow the synthesized
areas of both levels, not the plan's estimate. The floorplans also sized
each level for its synthesized cells, while the layout check counts the
placed cells, which repair, port buffers and scan flops make larger.

Fix
---

``flow/common/band.tcl`` reads both synthesized netlists, sums the cells'
and macros' areas from the masters' LEF sizes, and grows the cells by the
placed-over-synthesized ratio that the runs measured (1.21 for the shard,
1.47 for the top). Each level's area is that over 63%, and the band's width
is the square root of a sixth of four shards and the top. The shard takes
the band's width and the height that its area then needs. The top takes its
width from the shard's abstract, and the rest of its own area gives the
length of its strip once the end strips and channels are taken off. Both
floorplans now read both netlists, so the shard's floorplan depends on the
top's synthesis in the Makefile. A change of either RTL therefore moves the
band by a micron or so and places the shard again.

The layout check now also holds the top to the band: length over width 5.9
to 6.1, shards north to south across the whole width, and channels of at
most 10 um. On the placement of run top-p it fails, as it should::

    band: 185.00 x 1417.77 um, 7.66:1, channels 27.00 and 27.00 um
    MISS: band aspect 7.66:1 is outside 5.9 to 6.1

(The channels read 27 um there because the shard's abstract was already the
new, shorter one.) The bump map now takes as many 50 um columns as the width
holds, four at 220 um.

Results
-------

The top's strip comes out at 92.9 um, at its lower bound (an 84 um feed
buffer SRAM with its keep-outs and a row each side), so the band reads
6.00:1. The figures are those of the last ``make all`` (runs shard-o and
top-ac).

==========================  ==================  ====================  ==================  ====================
Figure                      shard-l             top-p                 shard-o             top-ac
==========================  ==================  ====================  ==================  ====================
cells after synthesis       126,084             35,841                126,932             35,798
outline (um)                185.00 x 322.38     185.00 x 1,417.77     220.37 x 298.35     220.37 x 1,323.00
length over width           1.74                7.66                  1.35                6.00
channels, end strips (um)                       5.0, 3.0                                  9.72, 4.32 and 12.96
utilization at floorplan    63% (sized so)      62.9%                 57.3%               52.2%
utilization placed          69.1%               71.0%                 63.0%               61.4%
layout check                pass                fail                  pass                pass
==========================  ==================  ====================  ==================  ====================

The floorplan figure counts the synthesized cells, the placed one what the
layout check counts (cells with repair and port buffers and macros, without
taps). The shard's placement holds 21,440 um² of cells against 17,714 um²
synthesized (1.21). The top's factor of 1.47 was measured in run top-v. The
last run grew the top's cells by 1.41 only, 9,155 um² against 6,507 um²,
because it repairs less, and stands at 61.4%; run top-w, which missed its
reset paths by far more, stood at 66.0%. The factor therefore has to be
measured again as the top's timing changes, and with the strip at its lower
bound a smaller factor would not shorten the top.

The shard's bank rows keep their width (154 um, now centred in 220 um), and
the engine strip between them is 67 um high instead of 91 um. Its worst
slack moved from -261 to -251 ps over the same hour, with the RTL changing
under it, so the outline's share in that cannot be told apart.

Not checked: routing at the new outline, and the power grid's drop with four
bump columns.
