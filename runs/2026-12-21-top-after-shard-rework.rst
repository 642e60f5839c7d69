Top paths after the shard's rework
==================================

The reworked shard synthesizes to 120,373 cells, which makes the band
218.43 x 1,310.31 um, 19 um longer than in *Top paths that crossed the band
twice*. The top's first placement at that outline missed the clock by
62.4 ps (TNS -0.75 ns). Run top-am placed the same netlist again, with the
shard's views written afresh from its placement, and missed by 70.3 ps
(TNS -3.48 ns), which shows how far a placement moves on its own. Its worst
paths:

=====================================================  ==========
Path in run top-am                                     slack (ps)
=====================================================  ==========
``feed1_tready`` to the strip's ``ready_last``         -70.3
``ready_last`` to ``order_shards[63]`` (dispatch)      -67.5
``rst_n`` to ``feed0_tvalid``, ``feed1_tvalid``        -63.7, -56.1
``command_valid`` to ``ready`` (north end)             -49.6
feed buffer read to the output stages' ``value``       -37.7
``rst_n`` to ``ev_tready``                             -19.4
=====================================================  ==========

Causes and fixes
----------------

Handshake pins. The pin placer had put ``feedN_tready`` and ``feedN_tvalid``
near the east end of the south edge (x = 179 to 194 um) and ``ev_tready`` at
the north-east corner, while the reset arrives down the west side and
``ready_last`` stands at the strip's west edge. Each of those paths ran
150 to 160 um across the band on M4 besides its two shards::

    379.76 v feed1_tready (in)                        (187, 0)
    500.91 v load_slew50038/Y (BUFx16f)               (99, 10)
    656.06 v south_channel_repeater46655/Y (BUFx12f)  (74, 315)
    722.37 v load_slew50228/Y (BUFx12f)               (2, 315)
    849.72 v u_feed.g_count[1].ready_last/D           (1, 657)     -62.40 slack

The floorplan now places the handshake pins of each edge between 2 and
12 um from its west end (top-an). The ``rst_n`` paths to both feeds'
``tvalid`` went from -64 ps to +52 ps, and ``tready`` to -1 ps.

Port branches. Even straight, ``tready`` crossed through a ``BUFx12`` at the
port, then a ``BUFx2`` and the channel repeater, itself cut down to a
``BUFx2``, and a ``BUFx12`` in the channel. The reset pin's own drivers and
repeaters (``BUFx24``, kept from repair) are now made for any port, and both
``tready`` pins get them too (top-ao)::

    398.77 v input45466/Y (BUFx6f)
    434.32 v feed0_tready_south_channel_driver46783/Y (BUFx24)
    595.06 v south_channel_repeater46775/Y (BUFx24)
    680.61 v u_feed.g_count[0].ready_last/D                      +83.32 slack

Late selects in the strip. The event order queue wrote ``order_shards``
only on a push, whose enable waits for the sequencer's pop, which waits for
the feed's bypass decision from ``ready_last``. Every command is now written
at the write pointer, which is a free slot whenever the store is empty, and
only the pointer moves on a push (top-an). Two counts took the same late
signals through an adder. The feed buffer count (``stored``, -44.5 ps in
top-an) and the queue's free count with ``many_unused`` (-33.1 ps in top-ap)
now compute the count one up and one down beside the count as it stands,
and the write, grant or pop only picks one (top-ap, top-aq).

Port-fed cells. After a new synthesis the event port's fence gate took an
inverter of ``rst_n`` that stood in the strip, since its only input was a
port outside the north end's set, so the reset crossed through an ordinary
channel repeater and ``ev_tready`` missed by 11 ps. A cell fed by input ports
alone now counts as in the fence's cone, and joins when it serves only the
fence (top-ap, ``ev_tready`` +93 ps).

Crossing drivers. The other crossings had the same six buffers as
``tready``. Repair met the slew limit on a wire over a shard with buffers
over the shard, and the legalizer gave them back to the ends of the wire::

    324.03 v _43143_/Y (AO332x1)                    strip
    377.08 v load_slew52555/Y (BUFx3)               strip
    429.84 v load_slew52556/Y (BUFx12)              strip
    563.41 v load_slew52557/Y (BUFx2)               south channel
    593.73 v south_channel_repeater46248/Y (BUFx2)  south channel
    634.72 v load_slew54333/Y (BUFx12)              south channel
    768.64 v load_slew54334/Y (BUFx3)               south end
    801.70 v u_feed.g_output[0].g_stage[1].value[112]/D          -25.61 slack

Each crossing now gets a ``BUFx24`` beside its source, in the source's
fence, and a ``BUFx24`` repeater, and repair leaves both and the wire
between them alone (top-ar). The feed data to the output stages, the
largest group of crossings, went from -38 ps to -3 ps, and the parser's
``ready`` from -50 ps to met.

Results
-------

=======  ==================================================================  ========  ========
Run      Change                                                              WNS (ps)  TNS (ns)
=======  ==================================================================  ========  ========
top-am   none, shard views written again from its placement                  -70.3     -3.48
top-an   handshake pins at the west end, every command written to the        -57.3     -0.245
         order queue
top-ao   ``tready`` drivers and repeaters of their own                       -50.7     -0.279
top-ap   feed buffer count picked late, port-fed cells join the fence        -33.1     -0.088
top-aq   order queue count picked late                                       -24.9     -0.095
top-ar   a driver and a repeater for every crossing                          -18.1     -0.046
top-as   clock gate enables picked by ``tready`` (taken out)                 -25.5     -0.097
top-at   core reset registered again in each end strip (taken out)           -37.1     -0.417
top-au   strip count in one register picked by ``tready`` (taken out)        -57.0     -0.572
top-av   as top-ar (make)                                                    -18.1     -0.046
=======  ==================================================================  ========  ========

=====================================================  ===========  ===========
Path                                                   top-am (ps)  top-av (ps)
=====================================================  ===========  ===========
``feedN_tready`` to ``ready_last``                     -70.3        +93.8
``order_shards`` (dispatch)                            -67.5        met
``rst_n`` to ``feed0_tvalid``                          -63.7        +37.3
``rst_n`` to ``ev_tready``                             -19.4        +75.9
``command_valid`` to ``ready`` (north end)             -49.6        +22.3
feed buffer read to the stages' ``value``              -37.7        -3.5
core reset to the south end's ``shift``                             -18.1
worst of the top                                       -70.3        -18.1
=====================================================  ===========  ===========

Three tries were taken out. In top-as each clock gate enable of the output
stages was worked out for a pop and for none and picked by ``tready``,
because repair judged its target out of reach on those enables, which it
times against the clock tree to come, and took fewer steps. The enables were not the limit at placement
(+225 ps), repair still stopped on them, and the run came out 7 ps worse.
In top-at each end strip registered the core reset once more, since the core
reset to the south end's ``shift`` was top-ar's worst path (-18.1 ps). That
path went to +102 ps, but the run moved the strip's paths from
``ready_last`` to the buffer pointers to -37 ps. In top-au the strip kept its
copy of the stage count in one register, with ``tready`` picking its next
value, in place of ``ready_last``. Synthesis put an inverter of ``tready``
in the south end, so the crossing went through an ordinary repeater whose
far side repair buffered again, and the path missed by 57 ps.

Top-av, the last ``make place-top``, gave the same layout as top-ar. It
stands at 62.6% utilization with 45,201 placed cells and 4.4% SLVT, and the
layout check passes at 6.00:1. Six endpoints still miss, by 46 ps in all:

* The core reset to the south end's ``shift`` (-18.1 ps) runs through the
  strip's reset tree, 280 ps deep, before it crosses two shards.
  Registering the reset again in the end strip mends it (top-at), if the
  strip's paths hold still.
* ``inflight_last`` (-15.4 ps) reads 256 flags in flip-flops through
  ``read_pointer``, whose select bits drive 48 to 63 loads each.
* A BIST fail flag, one stage ``value`` bit, ``feed_valid[0]`` and
  ``offset2`` miss by 1 to 5 ps. Repair still takes fewer steps because of
  the stage clock gate enables.

Every RTL change was checked with the bench: 14 of 16 items pass as before
(only the R12 workload rate, 178, and the long-sweep rate, 753, miss), and
every run gives the same FIGURE lines, with ``latency_cycles`` 15.

Not checked: equivalence, gate simulation and mutants of the RTL changes,
the clock tree, hold after it, routing, and the shift and BIST modes. A run
moves by some 10 to 20 ps on its own, as top-am and top-at show, so the
steps of less than that are not firm. The figures come from the placement's
own wire estimate with ideal clocks.
