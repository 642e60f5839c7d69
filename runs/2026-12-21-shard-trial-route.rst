Trial clock tree and route of the closed shard
==============================================

Once the shard placed at -36.3 ps (run shard-ab), its committed clock tree
and routing stages were run on that placement in a copy of the build, to
see what the next stages will have to mend. Nothing here is part of
``make`` yet, and the shard's views for the top still come from the
placement.

=========================  ==========  ==========  ===========
Stage                      WNS (ps)    TNS (ns)    hold (ps)
=========================  ==========  ==========  ===========
placement (shard-ab)       -36.3       -3.3        +12.2 ideal
clock tree                 -80.8       -51.0       +1.0
detailed route, extracted  -64.0       -33.8       -5.5
=========================  ==========  ==========  ===========

Global routing left no gcell edge short of tracks, and detailed routing on
M2 to M6 ended with no violations after 78 s on eight
threads.

The worst paths after routing are the input port registers. An input's
budget counts from the mean clock arrival, 398 ps, but the port registers
sit at the inner edge, where the tree reaches them after 336 to 341 ps, so
they lose about 60 ps; hold repair then put two BUFx4 on each command bit
(83 ps)::

    1080.99 ^ input external delay (683 ps after the mean arrival)
    1106.67 v input27407/Y (BUFx2_ASAP7_75t_L)
    1147.62 v hold77045/Y (BUFx4_ASAP7_75t_R)
    1190.14 v hold77046/Y (BUFx4_ASAP7_75t_R)
    1190.29 v command[79]$_DFF_P_/D       slack -58.68

The port registers therefore need a clock arrival near the mean, not the
earliest in the block, and their hold margin has to come from that skew
rather than from buffers. A chain's scan input reaches its first register
the same way (``scan_in[2]`` to ``command[43]`` SI, -64.0 ps).

Not checked here: the shift and BIST modes, the fast corner, the views
written from the routed shard, and the top on those views.
