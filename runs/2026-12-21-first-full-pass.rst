First full pass: clock trees, routing, ECO and GDS at both levels
=================================================================

The shard was taken from placement through its clock tree, routing, an
ECO round on extracted parasitics and the hand-off to GDS three times in
this pass, each time with the fixes that the last one called for. The top
was then built on the routed shard's views. Figures are at SS with 5%
derates, from the flow's own reports (extracted parasitics after routing).

Shard
-----

=========  ================================================  =========  ===========  ==========
Run        Change                                            Stage      WNS (ps)     hold (ps)
=========  ================================================  =========  ===========  ==========
shard-ac   trial of December 21, SRAMs on the tree builder   route      -64.0        -5.5
shard-af   SRAMs on buffers of their own, scan pins in       place      -6.7         +9.1
           their strips, ports' ends nearest their pins      tree       -59.3        +1.1
                                                             route      -67.6        +4.1
                                                             ECO        -66.3        +3.6
shard-ag   inputs through their reset gate kept at the       tree       -39.9        -50.7
           pin, output chains at size 4, input hold left     route      -45.1        -54.6
           to the ECO, ECO resizes unlocked cells            ECO        -43.4        +0.4
=========  ================================================  =========  ===========  ==========

SRAM clocks. With the SRAMs on the tree builder's own macro tree (run
shard-ac) or hung on the nearest leaf afterwards, their clock pins came
150 to 260 ps before or after the registers: one leaf net 105 ps of wire
away drove a pin with a 252 ps edge, and a level bank's read data reached
a record bank's address in the same cycle at -119 ps. Each SRAM now gets a
BUFx8 of its own at its pin, fed from the net of the register tree that
clocks it with the mean of the registers; the fourteen macros then sat 11
to 51 ps after the mean::

    g_level_bank[1].u_bank.u_macro clk arrival 411.3 net sram_clock_1
    g_record_bank[4].u_bank.u_macro clk arrival 451.1 net sram_clock_8

Scan pins. The placer had put all four scan inputs at the east end of the
edge, 200 um from the first flop of chain 0 (``scan_in[0]`` to
``command[143]/SI`` at -78.3 ps). The scan pins now sit in their chains'
strips, and each chain starts and ends at the flops nearest its pins.

Port paths. After shard-af the worst ends were all ports (659 outputs and
260 input registers of 1,232 failing ends). Two causes were found in the
paths:

- Input hold buffers put in at the clock tree stage stayed after the
  budgets' reference register had moved: ``cmd_data[246]`` kept two BUFx4
  (82 ps) although its routed hold slack was +41.6 ps, and missed setup by
  54.8 ps. The input chains are now left alone by hold repair until the
  ECO, which works on extracted wires.
- Output chains kept an SDFHx1 and an INVx1 driving the pin (151 ps of the
  150 ps that the shard keeps). They are now sized to 4 at the clock tree
  stage (1,392 cells).

The ECO's setup repair changed nothing in shard-af: every placed cell had
been locked before the repair, so nothing could be resized. The cells are
now locked only around the legalizer.

What is left at the ports is the budget itself. An input path counts from
the reference register's late clock and is captured on the port
register's early one, and its hold from the reverse, with no common path
between them, so the 5% derates on a 400 ps tree take about 40 ps from each
side. With 25 ps of setup and 8 ps of hold uncertainty, the 150 ps that the
shard keeps beside its pins leaves about 10 ps once hold is padded. A
shallower tree was tried on the placed shard: the tree builder's depth
stayed at 8 to 10 levels for every buffer set and cluster size tried, and
the latency fell from 402-420 ps at best to 334-367 ps.

Top
---

The first clock tree of the top (run top-ay) had 663 to 958 ps of latency
and 294 ps of skew, with the shards' clock buffers on the port's net
(133 fF, a 444 ps edge at the pin). With the shards hung on the tree like
the SRAMs, the tree came to 600 to 659 ps. Its global route overflowed: over
the shards only M7 is open, along the band, so every net that moves across
the band does so in a channel::

    25% of the die asks for more than detailed routing can fill, up to 370%
    near (188.1, 13.7) um

and 23 event pins on the north edge sat under the grid's M7 straps, so the
router found no access to them. The pin placer now keeps clear of the
straps, and the route goes on with its overflow so that the rest of the
flow and sign-off see a whole layout.

Run top-ba took that layout through the rest of the flow:

=========  ==============================  ===========  ==========
Stage      Wires                           WNS (ps)     hold (ps)
=========  ==============================  ===========  ==========
place      estimated                       -36.5        +17.4
tree       estimated                       -693.1       -329.1
route      estimated (extraction refused)  -410.3       -62.7
ECO        estimated                       -434.8       -63.7
=========  ==============================  ===========  ==========

The detailed route ended its six passes with 62,338 violations, and the
ECO's with 57,236, most of them shorts in the channels and at the south
end. The extraction then refuses the layout (8,126 faults), so the route
stage now goes on with placement estimates and writes no SPEF; the top's
timing above is an estimate only, and flat timing and the top's port skew
cannot run. The worst paths after the tree are the long runs to the band's
ends, such as ``rst_n`` into the south fence's synchronizers, whose
channel repeater drives a wire estimated round the shards (a 633 ps edge).

Sign-off's first reading of the top stopped on two faults of the hand-off,
both mended in it:

- The scan stitch had moved the tied-low ``scan_out[16]`` to ``[19]`` onto
  their chains, but the tie's net kept the port's name, and the written
  netlist gave each port a second driver (structure check). The hand-off
  renames such a net.
- OpenROAD's ``check_placement`` stops on the top's database with its
  fences (``vector::_M_range_check: __n (which is 2603) >= this->size()
  (which is 426)``) and passes without them; the hand-off leaves the
  regions and groups out.

Not run here: the fast corner in the flow (sign-off runs it), a repair of
the shift and BIST modes in the flow, and any change to the top's
floorplan.
