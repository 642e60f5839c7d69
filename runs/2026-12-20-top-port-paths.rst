Port paths of the top across the shards
=======================================

In run top-p the top missed the clock by 348 ps at placement, and every one
of its worst paths ran between a port at one end of the band and registers
in the middle strip, 600 to 700 um away over two shards, where no cell can
stand. The register paths inside the strip came within 65 ps.

=====================================================  ===========
Path in run top-p                                      slack (ps)
=====================================================  ===========
``feed0_tready`` to the feed output stages             -348
shard ``scan_out`` to the top's ``scan_out`` (func)    -254
``rst_n`` to ``feed0_tvalid``, ``ev_tready``           -137
top ``scan_in`` to the outer shards' ``scan_in``       -76
=====================================================  ===========

Cause
-----

The placer put the registers that serve the end ports in the strip beside
the logic that feeds them, so every such path crossed the band once at the
port. ``feedN_tready`` reaches the select of both shifting stages of the
feed's three-entry output stage (2 x 257 muxes) and the stage's clock gates
within the cycle, so its 433 ps after the 375 ps input delay went mostly to
an unbuffered 700 um wire::

    375.0  375.0 v input external delay
   1197.7 1639.4 v rebuffer840/Y (BUFx6f_ASAP7_75t_SL)

The ``rst_n`` paths ended in the same way, at the fence gates after the
reset tree's last leaf, and the last buffer before ``feed1_tvalid`` drove
102 fF of wire (342 ps).

Fix
---

The registers of both end interfaces are fenced in the end strips, with the
logic that serves them: the event input register, ``valid0``, ``ready``,
``config_wait`` and the event clock gate in the north strip; the feeds'
output stages, their clock gates, ``occupancy`` and ``feed_valid`` in the
south strip. The fence also takes the logic from the end's input ports to
the next registers (the ``tready`` logic), the cells that only drive the
end's ports (the fence gates), and inverters on the fenced registers'
outputs. The rest of the top is fenced in the strip, since the placer keeps
no cell of its own out of another fence, and the two channels are fenced
for repeaters once the timed placement has run. Each net that runs from
beyond one shard of a channel to beyond the other gets a ``BUFx8`` in the
channel, and the fence gates get a reset branch of their own from the
synchronizer, a buffer at the root and one in the channel under the gates,
which repair may not take apart. The channels are 9.72 um, so that the repeaters and the
repair buffers over the shards find rows. Each step was judged at
placement:

========  =============================================================  ==========  ==========
Run       Change                                                         WNS (ps)    TNS (ns)
========  =============================================================  ==========  ==========
top-p     none (185 um band)                                             -348        -374
top-q     end registers and strip fenced; new cells join the fence       -1,555      -1,415
          they stand in
top-r     new cells over a shard join the nearest fence                  -2,285      -1,897
top-s     ``tready`` logic fenced with the stages, ``BUFx8`` repeaters   -805        -791
          halfway across
top-t     channels fenced at the floorplan                               GPL-0303
top-u     channels fenced after the timed placement (6.48 um)            DPL-0036
top-v     channels of 9.72 um                                            -695        -295
top-w     reset branches kept from repair                                -1,953      -622
top-x     branch repeaters moved into their own channels                 -1,949      -687
top-y     as top-x on the final outline (make)                           -1,007      -277
top-z     reset tree's inverters copied for the end registers            -1,174      -459
top-aa    a new cell over a shard joins its driver's fence               -623        -177
top-ab    timed placement adds no buffers (make)                         -388        -92
top-ac    branch repeaters under their gates, not mid-band (make)        -263        -90
========  =============================================================  ==========  ==========

Three of these steps mended what the fences themselves broke. Top-q lost
the repair buffers that stood over the shards to the nearest free rows,
which were the channels, up to 700 um away. In top-x the synchronous reset
of ``occupancy`` still crossed shard 2 eight times, because the buffers that
repair strings along a wire over a shard were given to the fences on both
sides in turn (top-aa gives each to its driver's fence). And the timed
placement's own buffers belong to no fence, so they could only stand in the
channels (top-ab leaves them out). Top-z did not help and was dropped.

Results
-------

Run top-ac, the last ``make all``, at the outline of *Band outline from
both netlists*:

=====================================================  ============  ============
Path                                                   top-p (ps)    top-ac (ps)
=====================================================  ============  ============
``feed0_tready`` to the feed output stages             -348          -139
``rst_n`` to ``feed0_tvalid``, ``feed1_tvalid``        -136, -137    -247, -263
synchronizer to ``feed1_tvalid`` (clk)                               -248
``rst_n`` to ``ev_tready``                             -99           -165
synchronizer to ``ev_tready`` (clk)                                  -150
``ev_tdata`` to the event register                     met           +203
shard ``scan_out`` to ``scan_out`` (func)              -254          not timed
``scan_in`` to the outer shards (func)                 -76           not timed
worst register path                                    -65           -237
worst of the top                                       -348          -263
total negative slack                                   -374 ns       -90 ns
=====================================================  ============  ============

The ``tready`` path is now local to the south strip, and its remainder is
the fan-out::

    376.20 v feed0_tready (in)
    422.79 v _41213_/Y (AND2x4_ASAP7_75t_SL)
    483.98 ^ _53407_/Y (INVx3_ASAP7_75t_L)
    531.95 ^ load_slew52453/Y (BUFx12f_ASAP7_75t_L)      61 loads
    ...
    820.97 ^ load_slew52457/Y (BUFx10_ASAP7_75t_L)       47 loads
    888.95 ^ u_feed.g_output[0].g_stage[0].value[180]$_DFF_P_/D
    -138.61   slack (VIOLATED)

The reset paths cross the band from the ``rst_n`` pin on the west edge of
the strip to both ends, about 700 um, behind the synchronizer's mux and
its 23 loads::

    172.69 v _39211_/Y (OA222x2_ASAP7_75t_SL)
    346.09 v south_reset_root/Y (BUFx12f_ASAP7_75t_R)      49.6 fF
    515.81 v south_reset_repeater/Y (BUFx12f_ASAP7_75t_R)  52.1 fF
    680.76 v _39216_/Y (AND2x4_ASAP7_75t_SL)
    721.02 v feed1_tvalid (out)
    -263.02   slack (VIOLATED)

Both need an RTL change, and so do the worst register paths, which run
from ``occupancy`` in the south strip through the read request and bypass
logic in the strip, to ``stored`` (-195 ps) and back to ``occupancy``
(-237 ps), within one cycle. In ``top_feed``, the shifting stages select
``stage[e+1]`` by ``load[e]``, which holds ``pop``. Whenever such a stage
loads, ``occupancy > e + 1`` selects the same value, so with that select
``tready`` reaches only the three clock gates, ``occupancy`` and
``feed_valid`` of its feed. For the reset, a synchronizer of its own in each
end strip, driving the fence gates there, makes the release path local and
takes the assertion path off the strip's mux and tree. For ``occupancy``,
the strip needs its own count of free stage entries, taking the stage's pops
one cycle late through a register, with a fourth entry to cover that cycle.

Scan pins
---------

The top's ``scan_out`` ports showed chain data in the functional and BIST
modes, where ``scan_en`` is held low and the tester reads nothing. The 40%
budget stays in shift, whose 5 ns cycle also times the capture edge, and
the functional and BIST constraints now declare the paths from ``scan_in``
and to ``scan_out`` false, with that reason written above them. The shard
keeps its 683 ps budgets on its scan pins in every mode, because its timing
views are written from its functional constraints and the top's shift mode
needs their arcs.

Not checked: the shift mode at the top, hold, the clock tree and routing at
the new outline, and sign-off's exceptions check on the two new false paths.
The figures rest on ideal clocks and the placed shard's views.

The RTL changes
---------------

Two of the three changes above went into the RTL. The shifting stages of
each feed's output stage now take their select from registers
``shift[e]``, loaded with ``occupancy > e + 1`` of the next cycle and reset
with it, inside the south fence. A first version read ``occupancy`` into the
select directly, and synthesis shared one gate between that select and the
strip's bypass check, so the select crossed the band twice (WNS -464 ps, TNS
-334 ns); the registered select does not. The old and new feed stage ran
side by side for four seeds of 200,000 cycles with random backpressure and
matched every cycle, and a deliberately wrong select was caught at cycle 38.
Each end now has its own ``mbo_reset_sync`` with the same ``test_mode``
bypass, driving only its fence gates, so the flow's reset branches were
removed. Every bench run gives the same log as before, apart from run time.

The third change, a strip-side count of free stage entries with a fourth
entry, matched the old messages and the bench too, but placed at -393 ps:
next-state cells that mix ``enqueue`` with ``occupancy`` went into the strip
fence, so ``occupancy`` still crossed the band and back. It was taken out.

========================================  ===========  ===========
Path                                      top-ac (ps)  top-ad (ps)
========================================  ===========  ===========
WNS                                       -263         -206
TNS (ns)                                  -90          -108
``feedN_tready`` to the output stages     -139         +152
``rst_n`` to ``feed1_tvalid``             -263         -115
``rst_n`` to ``ev_tready``                -165         -151
synchronizer to ``ev_tready``             -150         +237
``ev_tdata`` to the event register        +203         +33
worst register path                       -237         -206
========================================  ===========  ===========

Run top-ad was made on a copy of the tree with these RTL changes and the
reset branches removed. What remains of ``rst_n`` is two unbuffered crossings
of a shard of about 125 ps each, a repeater sizing question for the flow, and
most of the TNS is the ``occupancy`` paths into the strip.
