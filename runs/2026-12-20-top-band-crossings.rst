Top paths that crossed the band twice
=====================================

With the shard at two walk engines the band is 215.24 x 1,291.68 um. The
first placement of the top at that outline (run top-af) missed the clock by
217 ps, with 46 ns of negative slack. Nearly every failing path ran between
a register at one end of the band and the strip, across two shards, and many
of them went to the strip and back to the same end within the cycle. One
crossing of two shards costs about 340 ps at placement, which leaves little
for the logic on either side::

     39.59 v u_feed.occupancy[1][0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    381.51 v load_slew45795/Y (BUFx6f_ASAP7_75t_L)        strip
    993.54 v u_feed.stored[0][8]$_DFF_P_/D                  -216.81 slack

    822.81 v ...g_output[0].g_stage[1].u_gate.u_icg/ENA       -66.11 slack
                 (from occupancy[1][1], south, through the strip)

The reset paths reached the fence gates of the end ports about 0.5 ns after
the pin, behind five to seven small cells before the first shard and three
in each channel.

Causes and fixes
----------------

Feed output stages. The strip's bypass and read decisions read the stage
count ``occupancy`` at the south end, and the count's next state needs those
decisions. The strip now keeps an exact copy of the count: what it enqueued,
less the last cycle's pop, which it rebuilds from a register on
``feedN_tready`` and a copy of ``tvalid``. The stage works out its own enqueue
from the strip's registers and its own count. Each path now crosses once.
A side-by-side check compared the copy with ``occupancy`` in every cycle of
all twelve bench runs and two more random seeds, and found no difference.

Event port. ``ready`` sits at the north end, and its room check ran through
a chain of minimums over the four credit counts in the strip before it
crossed. Dispatch now checks its room against each count of pending beats
(0 to 4) side by side, keeps each credit's comparisons with 0 to 5 in
registers, and hands the five answers north. The north end picks one by
``pending``, which it counts from ``ready``, ``valid0`` and copies of
``valid1`` and ``valid2`` of its own, so that ``ready`` and ``valid0`` no
longer go to the strip and back.

Fences. The fence rule took in only single cells that both read a member
and fed one. Synthesis had spread the stages' next state over two or three
cells that mixed the count with the strip's signals, and those stayed in the
strip. A cell now joins when every load is a member and a member lies
anywhere in its fan-in, and also when all its inputs come from members. The
second rule was needed for ``ready | valid0``, which synthesis shared between
the pending count and the BIST drain check.

Reset. The end fences take the pin itself beside a plain two-stage
synchronizer, so the assertion is a timed path from the pin and the release
stays local. The placement gives the pin's buffer three drivers of its own
(one per channel and one for the strip), makes the two channel repeaters
``BUFx24``, and keeps repair off those wires.

Smaller fixes found on the way: the 44-bit sequence number counts in chunks
of 11 bits with a register per chunk that says it is all ones, each feed's
data select is copied for every 32 bits, and ``buffered`` and ``full`` take
the write and grant at the end, from compares of the count as it stands.

Results
-------

========  ============================================================  ========  ========
Run       Change                                                        WNS (ps)  TNS (ns)
========  ============================================================  ========  ========
top-af    none (two walk engines)                                       -216.8    -46.1
top-ag    strip copy of the stage count, end fences on the pin          -143.9    -2.06
top-ah    stage's own enqueue, room checks side by side, sequence       -130.9    -4.02
          number in chunks
top-ai    credit comparisons in registers, fences grow over several     -132.2    -19.1
          cells
top-aj    reset branches, data select copies, pending picked north      -70.4     -0.35
top-ak    north copies of ``valid1`` and ``valid2``, late ``buffered``  -99.4     -0.13
top-al    cells fed only by members join the fence                      -9.2      -0.017
========  ============================================================  ========  ========

The first try of top-aj stopped with RSZ-3017, because the repeater was kept
from repair before the driver was put in front of it. Top-ai lost TNS on the
stages' data, where one register drove the select of 257 muxes through
250 ps of buffers, which the select copies of top-aj mend. In top-aj and
top-ak the worst path still went from ``valid0`` to the strip and back,
first through the pending count's adder and then through ``ready | valid0``,
a gate that synthesis shared with the BIST drain check. The north copies of
``valid1`` and ``valid2`` and the last fence rule mend those.

=================================================  ===========  ===========
Path                                               top-af (ps)  top-al (ps)
=================================================  ===========  ===========
``occupancy`` to ``stored`` and back to the stage  -216.8       met
``rst_n`` to ``ev_tready``                         -148.6       +79.7
``rst_n`` to ``feed1_tvalid``                      -117.7       +48.4
``rst_n`` to the end synchronizers (recovery)      +360.9       +527.5
``feed1_tready`` to the strip's register                        +22.1
``feed1_tdata`` from the stage                                  +59.2
``ready`` (room check, north end)                               -9.2
``many_unused`` (strip)                                         -6.7
``addr_in`` of a feed buffer SRAM                               -0.9
=================================================  ===========  ===========

Three endpoints still fail. ``ready`` now starts at ``command_shard``, whose
wire across the strip to the credit logic takes 55 fF before one crossing
north. ``many_unused`` is strip logic from the copied count through the
sequencer's pop. Top-al stands at 61.5% utilization, 45,679 placed cells and
4.5% SLVT, and the layout check passes at 6.00:1. Every bench run gives the
same FIGURE lines as before, and the same 14 of 16 items pass.

Not checked: hold after a clock tree, routing and the use of M7 over the
shards, the shift and BIST modes, and equivalence, gate simulation and
mutants of the RTL changes. The figures are from the placement's own
estimate (M7 along the band, M4 across). The endpoint list read with the
kit's default wire RC, 32 ohm and 0.17 fF per micron on every layer, shows
1,802 failing endpoints at worst -589 ps, because every crossing of two
shards is then priced as a lower layer. The synchronizers' clear arcs are
not timed, so the assertion is checked through the pin's own term in the
fence gates.
