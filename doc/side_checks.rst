Celadon-MBO side checks
=======================

The sign-off command judges each level on its own. The top sees each shard
only through the shard's Liberty model, so no run of it times a path with the
real cells on both sides of a shard pin, and neither run adds the two levels'
IR drops. The checks here cover those gaps and a few targets of the
specification that the command does not measure. They run from
``checks.mk`` (``make side-checks``) on the final files of both
levels, and each has a target that must fail on a small bad case in
``tests/cases`` (``make side-checks-bad``).

=======================  ====================================  =====================================
Target                   Bound                                 Source of the bound
=======================  ====================================  =====================================
``flat-timing``          setup and hold slack at least 0, and  the specification's clock, the top's
                         no unconstrained endpoint             mode constraints
``level-utilization``    60 to 70% at each level               the floorplan target of 63% and the
                                                               layout check's accepted range
``level-slvt``           at most 28% of the cells              the chip's leakage budget
``level-port-skew``      no bound, but every port register     the plan, which states no bound
                         must be found and timed
``ir-sum``               at most 3% per rail at 1.25 times     the specification's IR budget
                         peak power, both levels added
``macro-views``          every power statement removed, and    the specification's SRAM power
                         pins and arcs kept
=======================  ====================================  =====================================

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist with the shard's
netlist in all four places (``u_shard0`` to ``u_shard3``), reads the top's
SPEF and the shard's SPEF once for each copy (``read_spef -path``), and
times one mode of the top at one corner with clocks propagated
(``clock_tree_built`` set to 1). The cells come from the same Liberty lists
as the flow's, at SS or FF, and the SRAMs from their typical views.
``scripts/flat_timing.py`` runs every mode (func, shift, bist) at both
corners, one session after the other, and judges the reports. A run fails on
negative setup or hold slack, on an unconstrained endpoint or an unclocked
register pin, on a SPEF that names nets the netlist lacks, and on a session
that crashes or leaves a report missing or unreadable.

The top's constraints derate only the top's SRAMs by 10%, so the script adds
the same derate for the shard's SRAMs, which also have a typical view only.
Nothing else is added. Note that the shard's own case analysis on its BIST
select (``u_bist.active``) is not in the top's constraints, so flat timing
also times the paths from that register, which the shard's own run holds
constant in each mode.

The check does not judge slew, capacitance, fanout, pulse width or clock
gating margins, and it counts unannotated nets (``annotation.rpt``) without
judging them, because unused input bits carry no parasitics.

Levels
------

``scripts/level_report.py`` measures each level's final layout.
Utilization counts the cells and SRAMs against the level's own area (the top
leaves out the shards' area), as the layout check counts it, and so leaves
taps and fill out. The SLVT share counts standard cells in the netlist and in
the DEF, with ``scripts/slvt_share.py``.

``scripts/port_skew.tcl`` finds the registers at the ends of every data
port's paths, through buffers and logic alike, and compares the clock arrival
at each with the mean arrival of all flip-flops of its clock. An arrival is
taken midway between early and late, so that the derates do not move it. A
clock gate on a port's path counts with the arrival at its clock input, but
SRAMs and clock gates are left out of the mean. A port that reaches a shard at the top is judged by the
shard's own run, and a port that reaches no cell (the unused event bits) is
only listed. The plan keeps 150 ps of each cycle beside a shard pin and
expects a register, its inverter and the wire to take about 120 ps, but it
states no bound on this skew, so the check reports the figures and fails only
where a port's register is missing, unclocked or untimed. These ports are
left out:

===============  ==========================================================
Port             Reason
===============  ==========================================================
``scan_en``      held by case analysis outside shift, and reaches every
                 scan flop
``rst_n`` (top)  asynchronous reset, taken by the reset synchronizers
===============  ==========================================================

IR sum
------

Each level's sign-off run reports its static drop per rail at the workload's
power, and that workload is the peak case. The drop scales with the current,
so ``scripts/ir_sum.py`` adds the shard's and the top's drop on each rail,
multiplies the sum by 1.25 and fails above 3% of the supply, or where a
level's figure is missing. It reads ``build/signoff/mbo_shard/report.json``
and ``build/signoff/celadon_mbo/report.json``, and takes each rail's drop
from the ``ir`` check's figures ``ir_drop_VDD_pct`` and ``ir_drop_VSS_pct``.
No sign-off run with IR analysis exists yet, so those names stand as the
command gives its other per-item figures, and the script was built against
the hand-written reports in ``tests/cases/ir_sum``. The first real run must
confirm them.

SRAM power views
----------------

The specification gives each SRAM's power for IR (1.1 mW per 256x128,
0.8 mW per 64x256 or 256x64, 1.6 mW per 256x256), and sign-off adds that
figure to whatever the macro's Liberty view states. The kit's views state
internal power on every pin and 129 uW of leakage, which comes to about
3.4 mW for one 256x128 clocked at 1.2 GHz, three times the specification's
figure. ``scripts/macro_views.py`` therefore
writes copies of the four views to ``build/views`` with every
``internal_power`` group and the leakage removed, and checks that the cells,
pins and timing arcs are unchanged. The leakage goes too, because the
specification's figure is the whole macro's power for IR. Sign-off reads the
copies once each SRAM's ``[[macro]]`` entry names its copy as the typical
view (``lib = { typical = "build/views/fakeram_256x128.lib" }``). Timing
keeps the kit's views.

Results
-------

No level has final files yet, so the checks ran on the placed layouts of
runs shard-ad and top-aw (netlists with sha256 ``7754bfe7`` and
``ef6c49f6``), with parasitics estimated from the placement and written as
SPEF, and with ideal clocks. Port skew also ran on the clock-tree databases
of 20 December, which hold an earlier netlist of both levels. The SRAM arcs
rest on their typical-only views, so all timing figures here are estimates.
Each flat session took 17 to 23 s and 2.3 GB in the layout tool at 4
threads, and all six took 2 minutes. A port skew session took 5 to 13 s and
under 1 GB.

=======  ======  =========  ===========  ========  ========  ==============
Mode     Corner  Setup WNS  Setup TNS    Hold WNS  Hold TNS  Unconstrained
=======  ======  =========  ===========  ========  ========  ==============
func     SS      -224.4 ps  -145,883 ps  16.9 ps   0         20
bist     SS      -224.4 ps  -145,883 ps  16.9 ps   0         20
shift    SS      2237.3 ps  0            16.9 ps   0         4
func     FF      116.3 ps   0            1.6 ps    0         20
bist     FF      116.3 ps   0            1.6 ps    0         20
shift    FF      2530.8 ps  0            1.6 ps    0         4
=======  ======  =========  ===========  ========  ========  ==============

Flat timing fails. Every setup miss starts at a shard's ``u_bist.active``
and ends at an SRAM input, the path that the shard's own modes hold constant.
With that register held at 1 in a scratch run of func at SS, the worst slack
was -26.4 ps, the same as the top's own placement. The unconstrained
endpoints are the scan input of each chain's first flop in func and bist,
whose only source is a ``scan_in`` port that those modes cut off, and the
``D`` pins of ``shard_rst_n[0]`` to ``[3]`` in shift.

===============  ===========  =====  ==========================  ==========================
Level            Utilization  SLVT   Port skew at SS             Port skew at FF
===============  ===========  =====  ==========================  ==========================
``mbo_shard``    63.1%        12.1%  -7.9 to +10.4 ps            -7.0 to +5.9 ps
``celadon_mbo``  62.8%        4.1%   -132.1 to +12.6 ps          -76.0 to +11.3 ps
===============  ===========  =====  ==========================  ==========================

Utilization and SLVT come from the placed layouts and pass. The skew figures
come from the clock-tree databases, and no port register is missing at
either level. The shard's port registers stand within 11 ps of its mean
arrival. At the top the outliers are clock gates. ``ev_tvalid`` and both feeds' ``tready``
reach the enables of ``u_parser.u_gate0`` and the feed stages' gates, which
are clocked 70 to 130 ps ahead of the mean, so those inputs lose that much of
their budget. The top's data was built on an older shard view, whose clock
pin carries the placed shard's unbuffered clock net. The IR sum has not run
on real reports, and the SRAM views are made but not yet named in the
sign-off configurations.
