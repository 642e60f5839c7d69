Second pass: the shard's pin edge and the top's feed stages
============================================================

Runs shard-al to shard-ao and top-bh to top-bn in ``runs.csv``. Flow timing
is at SS with the platform's extraction rules, 5% derates and 25 ps of setup
uncertainty, as in the earlier records.

Shard: hold buffers at the pin edge
-----------------------------------

Run shard-al was the first shard with its pins kept west of x = 127 um, clear
of the band's east 92 um where the top's feed buffers stand (run top-bg).
Its route was clean at -66.1 ps, with the input ports' hold left at -68.8 ps
for the ECO, whose hold repair at the ports' setup cost then put its buffers
into the rows by the pins. The ECO's incremental route stopped at 67
violations, all at x = 100 to 140 um and y = 0 to 60 um, and the extraction
refused the layout.

Fix (commit ``85e4de6``): the route stage repairs the input ports' hold at
their setup's cost after global routing, before the detailed route, so that
those buffers are routed with the rest. An ECO route that still ends with
violations has the wires of their nets destroyed and routed again, twice at
most.

=========  ===========================  ==========  ==========  ==============  ==========
Run        Pins                         Tree (ps)   Route (ps)  ECO (ps)        Violations
=========  ===========================  ==========  ==========  ==============  ==========
shard-al   x = 2 to 127 um              -28.5       -66.1       not extracted   67
shard-am   x = 2 to 127 um              -28.5       -87.5       -89.5, +5.2     0
shard-an   anywhere on the edge (trial) -44.2       -52.8       -45.4, -0.8     0
=========  ===========================  ==========  ==========  ==============  ==========

Setup, and after the ECO hold, in ps. Run shard-am's ECO route went from 19
violations to 8 and to none in its own passes; the rounds on faulty nets
were not needed. Its worst paths are input ports whose registers carry
three hold buffers::

    683.00 1148.40 ^ input external delay
     39.62 1190.39 ^ input27093/Y (BUFx2_ASAP7_75t_L)
     46.52 1236.91 ^ hold103508/Y (BUFx2_ASAP7_75t_R)
     25.54 1262.45 ^ hold103509/Y (BUFx2_ASAP7_75t_R)
     24.91 1287.36 ^ hold103510/Y (BUFx2_ASAP7_75t_R)
                                -89.45   slack (VIOLATED)

All 20 worst endpoints of the ECO's report are ports. The pins' 125 um of
edge gives longer port paths than the whole edge (shard-an, -45.4 ps), but
shard-an's pins stand over the top's feed buffers, where the top did not
route (run top-bg); shard-am is the one taken. The flow check reads -89.5 ps
in each of the func, shift and bist modes and +5.2 ps of hold; the bist
mode's -315.2 ps of run shard-ah is gone since repair reads the func and bist
modes merged.

Top: output stages under their pins
-----------------------------------

With the feed pins in bit order along the south edge (each bit of feed 0
beside the same bit of feed 1, east of x = 40 um), a global route at
placement with the placed shard's views (top-bh) had 9,671 gcell edges
short, all horizontal, at x = 160 to 220 um in the south end and spilling
over ``u_shard3``. Three in five of the south end's cells stood east of
x = 120 um: each bit's three stage registers sat between their pin and the
three wires that come down from the strip (both feed buffers' read data and
the bypass message), which the placer pulled east.

Fix (commit ``c7af375``): after the timed placement, each bit's stage
registers and the cells that serve only them move to their pin's x; a
channel repeater of a wire whose far loads lie within 20 um stands over the
end strip's side, so that the wire's run along the band falls in the middle
strip. At placement the global route then had 202 edges short (top-bi).

Run top-bj took that floorplan through the whole flow with the views of run
shard-am: 8 gcell edges short at global route, 10% of the die over what
detailed routing can fill. The detailed route stopped after seven passes at
8,693 violations::

    Violations left: 2462 Short on M6, 1068 Lef58EolKeepOut on M6, ...
      57 at ( 149.75 3.02 ) - ( 151.09 4.30 ): more nets than tracks
      55 at ( 131.10 622.13 ) - ( 132.40 623.38 ): more nets than tracks
      52 at ( 139.67 616.46 ) - ( 141.04 617.64 ): more nets than tracks

Summed in 20 um squares, four in five of them lie at x = 120 to 180 um and
y = 600 to 720 um, around feed buffer 0 and its pin channel, and one in
eight in the south end at x = 140 to 180 um. The feed buffers block M1 to M4 over most of the strip's height east
of x = 137 um, so the wires' runs along the band pass them on M6 or through
the 5 um of rows below them. Putting the repeaters halfway again (top-bk, a
trial) was worse: 18% of the die over what detailed routing can fill, and
159,961 violations after the first pass against 13,433.

Keeping the westward runs in the strip and giving the eastward ones to the
south channel (top-bm, a trial: their repeaters at the driver's x) was worse
too: 89,318 tracks over 115% at global route, against top-bj's 36,320, with
the south channel the tightest (200% near (61.6, 319.2) um).

The ECO's route of top-bj left 8,575 violations; routing their nets again
made 12,483 and then 12,835. From commit ``51bc9d9`` the top keeps its ECO
route's result when more than 500 are left (top-bl).

Timing of the top stays on placement estimates, since the extraction refuses
a layout with faults: -154.5 ps after placement (``rst_n`` to
``feed1_tvalid``), -126.2 ps after the tree (the stage registers' enable
and data from the feed buffers), and -321.0 ps after the ECO, on the long
crossings from the feed buffers to the stage registers.

Not done: a floorplan that gives the runs along the band room beside the
feed buffers (rows under them, or the runs in the south channel), which is
the next step for the top.

Sign-off of shard-am and top-bl
-------------------------------

The sign-off command ran whole on run shard-am (``-j 4``, from 12:49) and on
run top-bl (``-j 2``, from 13:40); excerpts stand in ``runs/signoff/``. The
kernel's out-of-memory handler killed the top's run at about 14:55, after
its corners check (its main process held 11.6 GB), while the shard's run
and two layout runs went on beside it; the top's later checks have no
result. What the runs found that the flow had not:

- Shard hold at the fast corners: -11.1 ps at TT and -18.7 ps at FF on
  input ports (``cmd_data[159]`` to its port register, 376 ends at FF),
  where the flow read +5.2 ps at SS. The flow times and repairs at SS alone;
  at FF the hold buffers that SS asks for are too short for the ports'
  budget. Not fixed: repairing at FF too needs a second corner in every
  stage's session, and each buffer added there costs the same ports' setup
  at SS.
- Shard slew: 18 pins over 0.32 ns at SS (worst 0.509 ns, the scan input of
  ``u_reorder.g_entry[2].u_message.q[52]``), where the flow's own timing saw
  two, and three scan outputs driven straight from a register, since the
  scan stitch hangs a chain's last flop on its port after the ports were
  buffered. Fix (commit ``e920763``): the ECO runs ``repair_design`` with a
  40 ps slew margin and buffers each output port whose driver is neither a
  buffer nor an inverter. On shard-am's route (run shard-ao) that mended 76
  slew misses with 67 buffers and buffered 3 ports; the ECO route ended clean,
  setup -97.2 ps (was -89.5), hold +4.7 ps. A first try, which took the
  inverters behind the port registers for logic, buffered 658 output ports
  and left the route at about 700 violations; it was stopped.
  Sign-off's electrical and slack checks alone on shard-ao (``--only
  electrical,slack -j 2``, about 100 minutes) passed 16 of 19 electrical
  items (was 12): the ports and the TT slew pass, and 12 pins stay over at
  SS, all on the scan enable's tree (worst 0.346 ns at
  ``u_queue.head_valid``'s SE pin), which case analysis holds constant in
  the merged func and bist constraints that the ECO repairs in; the flow
  reported no slew miss there. A trial of the ECO with ``repair_design
  -case_ports`` found the same 76 misses and added the same 67 buffers, so
  it was not kept (its route ended with one violation, which the round on
  faulty nets cleared); repairing that tree's slew under the shift mode's
  constraints is the next thing to try. Slack: setup
  -85.2 ps at SS (port paths, as before), output setup -44.9 ps (was
  -23.2, ``scan_out[2]`` behind its new buffer), hold -9.6 ps at TT and
  -20.2 ps at FF.
- Shard IR: 0.682% on VDD and 0.672% on VSS against the shard's 0.6%, at
  25.9 mW, worst at a clock leaf buffer near the block's middle. The M5 and
  M6 straps stand at a 5.4 um pitch; a finer pitch is the next step.
- Top: sign-off's own extraction reads the routed top that the flow's
  refuses: func setup -692.0 ps at SS on the feed buffers' read data into
  the output stages, hold -65.9 ps at FF on event inputs, and shift hold
  -284.8 ps at SS from ``scan_in[0]`` into ``u_shard0``, whose view asks
  about 500 ps of hold at its scan inputs: the top's repair reads the func
  and bist modes only. The GDS has 216 shorts and one open net; 2,156 pins
  are over the slew limit, worst 1.519 ns at the south channel's repeaters.

CI run of commit 28f014f (run top-bn)
-------------------------------------

A clean clone of commit ``28f014f`` passed ``.ci/run`` in 61 minutes: 13
steps passed and the top's flow check is open. Its shard, built with 8
threads, came out as run shard-ao to the picosecond (-97.2 ps, hold
+4.7 ps, 0 violations), so the shard's flow does not depend on the thread
count. Its top, on shard-ao's views, ended the detailed route at 2,026
violations, against 8,693 in top-bj; the ECO's repair then took 14,906 nets
into its route and left 5,356. On the top, the ECO as it stands costs more
routing than it gains in timing (-391.4 ps at the route, -340.5 ps after
it, both on placement estimates); a lighter ECO that takes only the
failing ends is the next step there.
