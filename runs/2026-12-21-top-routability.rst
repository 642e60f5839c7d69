Top floorplan for routing
=========================

Run top-ba routed with 24% of the die over its tracks and ended with 57,236
router violations. Its congestion report, summed in 10 um squares, had two
centres. The larger lay over ``u_parser.g_directory[1]`` and ``[3]``
(x = 40 to 60 um) over the whole height of the strip, and the other in the
south end strip at x = 180 to 210 um::

    violation type: Horizontal congestion
        comment: capacity:27 usage:33 congestion:6
        bbox = (193.8000, 0.0000) - (194.3700, 0.5700) on Layer -

The four directory SRAMs stood two by two, 88 um of the strip's 94 um, and
an SRAM blocks M1 to M4, so every wire from the strip's west end to the rest
crossed them on M6 alone. In the south end, the output stages' cells
crowded the east end under the feed buffers, where their crossings come
down, while the pin placer spread the feed pins along the whole edge.

Each change below was judged by a global route of the placed top, with the
shard's views of run shard-ah and the netlist of run top-ba.

=======  ===========================================================  ==================  =====================  ============
Run      Floorplan                                                    Congestion (GRT)    Tightest gcell         Placed util
=======  ===========================================================  ==================  =====================  ============
top-ba   directories two by two, feed pins anywhere, south end 12.96  24% of the die      293% at (193.8, 13.7)  62.6%
top-bb   directories in a row on the north edge, feed pins east of    7,109               355% at (193.8, 13.7)
         98.4 um
top-bc   as top-bb, south end 21.87 um (sized for the pins' span),    30,497              328% at (185.8, 758.1)
         strip 92.07 um
top-bd   west feed buffer mirrored, directories between the feed      60,596              355% at (35.3, 616.7)
         buffers, feed pins between them
top-be   as top-bc, strip at least 3.1 um of rows above and below     0                   202% at (21.7, 620.2)  58.8%
         the feed buffers (94.23 um)
top-bf   as top-be, south end sized at 62% (18.09 um)                 110                 200% at (1.1, 323.8)   60.4%
=======  ===========================================================  ==================  =====================  ============

Congestion is the global router's total of usage over capacity; the
tightest gcell is its estimate of what detailed routing can fill.

The row of directories cleared the strip (top-bb). Sizing the south end for
the pins' span cleared it too, but took 2 um from the strip, which left
2 um of rows above and below the 84 um feed buffers, and the strip then
overflowed around them (top-bc): the inner shards' pins over the feed
buffers reach the strip's logic only through those rows or over the SRAMs
on M6, as does the second feed buffer's pin channel. Mirroring the west feed
buffer (top-bd) moved the same wall to the strip's west end, beside the
test pins, and was worse. With the rows kept (top-be) nothing overflowed,
but the top's placed utilization fell below the accepted 60%, since the
strip then stands at its least height. A south end sized at 62% brought it
back to 60.4% with 110 gcell edges over (top-bf).

Setup after placement, with the estimates of the flow: top-be -40.9 ps
(TNS -0.17 ns), top-bf -34.8 ps (TNS -0.09 ns), on paths inside the strip
(``u_dispatch.unused_slots`` to ``order_shard``), against -36.5 ps in
top-ba.

Not checked here: the clock tree, detailed routing and the ECO, which the
next full run of the flow takes from this floorplan.
