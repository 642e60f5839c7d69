First placements of the shard and the top
=========================================

These runs placed both levels on the RTL as it stood in the afternoon, while
it was still being written, and brought the layout flow up. The flow was
first made to run end to end on a throwaway netlist with the real ports and
macros, which is not kept. Every figure here is at SS with estimated wires,
ideal clocks, 5% derates and 25 ps of setup uncertainty, and the SRAM arcs
rest on their typical-only model, so all of them are estimates. The last
full ``make`` (runs shard-l and top-p, RTL of 19:10) gave these figures.

=========================  ==================  ==================
Figure                     ``mbo_shard``       ``celadon_mbo``
=========================  ==================  ==================
cells after synthesis      126,084             35,841
registers                  21,834              15,589
cells placed               151,278             41,614
outline (um)               185.00 x 322.38     185.00 x 1,417.77
utilization placed         69.1%               71.0%
SLVT synthesized, placed   8.1%, 10.0%         2.3%, 5.3%
WNS, TNS                   -261 ps, -1,188 ns  -348 ps, -374 ns
worst hold (ideal clock)   +13.9 ps            +25.1 ps
scan chains                4 x 5,458           4 x 3,856
=========================  ==================  ==================

Shard
-----

The shard synthesizes to far more than the plan's 71,000 cells: between
122,596 and 138,752 over the afternoon's RTL, against the 110,000 that
sign-off fits on this machine. Its cell area of about 17,500 um² is twice the
plan's 8,700 um², so the outline that the floorplan derives at 63% grows from
the plan's 185 x 246 um to 185 x 322 um, and the band from 1,111 um to
1,418 um.

Placement misses the clock by 237 to 661 ps, less as the RTL was pipelined
further. The cause is logic depth in the RTL, not the layout: the worst paths
have mostly 26 to 39 cells between registers, where one cycle at SS holds
about 25, and the afternoon's first RTL had up to 62. The worst groups of run shard-l:

========================================================================  =====  ==========
Path group, start to end                                                  cells  slack (ps)
========================================================================  =====  ==========
``g_engine[*].u_engine.u_held.q[*]`` to ``...remaining[*]``               34     -261
``command[*]`` to ``u_dispatcher.group_first_q[*]``                       26     -249
``u_level_queue.g_entry[*].u_entry.q[*]`` to ``u_front.head_slot_valid``  36     -245
``u_queue.head_valid`` to ``u_dispatcher.group_first_q[*]``               30     -243
``g_engine[*].u_engine.remaining[*]`` to ``...aggregate[*]``              34     -242
``u_reorder.release_pointer[*]`` to ``u_reorder.beat_held[*]``            35     -241
``u_front.u_m_stage.q[*]`` to ``u_front.u_u_stage.q[*]``                  17     -240
``u_reorder.release_pointer[*]`` to ``u_reorder.stage[*]``                36     -238
``u_dispatcher.group_any_q[*]`` to ``g_level_bank[*]`` address pins       29     -238
========================================================================  =====  ==========

A trial global route of run shard-f (not kept in the flow) ended with no
overflow on M2 to M6, 39.5% of the resources used, and read the worst slack
as -445 ps against -319 ps at placement.

Top
---

The top's register-to-register paths nearly meet: the worst is
``u_sequencer.message[*]`` at -65 ps (run top-p), and ``u_parser.ready``
moved between -30 and -106 ps from run to run. Its misses are at the ports:
``feed0_tready`` and ``feed1_tready`` to the 256-bit output stages of
``u_feed`` (-348 ps), the shards' ``scan_out`` to the top's ``scan_out``
pins (-254 ps in the functional mode), ``rst_n`` to ``feed0_tvalid``,
``feed1_tvalid`` and ``ev_tready`` (-137 ps), and the top's ``scan_in`` to
the outer shards' ``scan_in`` (-76 ps). All of them cross the band over the
shards, where no repeater can stand; the record *Repeaters over the shards*
has the attempts.

SLVT in repair
--------------

Synthesis uses little SLVT, but placement repair swapped buffers and
inverters to SLVT by the thousand: the run of 17:51 went from 5.6% to 21.6%,
most of the new SLVT cells being 10,063 inverters and 4,387 buffers. We barred
SLVT buffers and inverters in layout and kept SLVT for logic cells. On one
netlist (RTL of 17:52):

=======  ===================================  =========  ==========  ====
Run      Layout                               WNS (ps)   TNS (ns)    SLVT
=======  ===================================  =========  ==========  ====
shard-e  SLVT buffers and inverters allowed   -327       -1,451      17.4%
shard-f  SLVT buffers and inverters barred    -319       -1,866      10.0%
=======  ===================================  =========  ==========  ====

The worst slack is the same, and the 28% limit keeps 15 to 18 points in hand
for the clock tree and routing repairs.

Checks
------

The layout check passes on every shard run from shard-c on: utilization 69.0
to 69.5%, 14 SRAMs in R0 clear of their 2 um keep-outs, 928 pins on the south
edge on M5, and four chains of equal length. It fails on the top, whose
placed utilization stands at 70.5 to 71.4% against 60 to 70%: repair grows
the top's cells from 6,500 to 8,500 um² on its missed port paths.

An early sign-off run on shard-c's placement passed lock, placement (taps),
constrained (26 of 26) and exceptions (3 of 3). Its sdc check failed only
because the configuration gives no driver and load_ff for the shard's ports.
The same run on the top stopped first because the configuration names no
typical view for the shard. With the SS view entered as typical for the
trial, it found the scan ports without a budget in the configuration,
drivers and loads as on the shard, and a derate of 5% on the shards, which it
then took for macros with a typical view only.

Later stages
------------

The shard's clock step built its tree at once (run shard-c-cts). Its route
step, run on a copy of the clock-tree database of the RTL of 18:30, routed
in three minutes with no router violation and read -311.5 ps and -4.6 ps of
hold on extracted wires (run shard-i-route), and the ECO step mended the
hold to +0.8 ps (shard-i-eco). The top's clock step runs, but is not tuned
(record *Top clock tree over the shards*). A trial of the top's route step on
a copy of run top-l-cts ended with 3,715 router markers, mostly on M2, M4
and M6 in the strip, where global routing found 26% of the die over its
capacity, and some where the west pins on M6 met the grid's M6 straps. The
west pins are on M4 since run top-p.

Not checked: a clean route of the top, and hold with propagated clocks there. The
shard's timing views come from the placed shard with an ideal clock, so the
top's figures across the shard pins are estimates.
