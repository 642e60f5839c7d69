Flow checks and equivalence
===========================

Each level leaves the flow as a final database, its parasitics and a netlist
with the scan chains stitched. Before that hand-off goes to sign-off, the
flow checks it in two ways of its own: the layout and the timing of a saved
stage against the level's constraints, and the last netlist against the RTL
by formal equivalence. Both are quicker and narrower than sign-off. They
catch what the flow breaks at the stage where it breaks it, and they never
stand in for the sign-off command.

Running the checks
------------------

The targets are in ``equiv.mk``, which the Makefile includes, so they
run as ``make TARGET``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``flow-check-shard``, ``flow-check-top``
     - Checks the saved stage ``STAGE`` (``final`` by default, else
       ``place``, ``cts``, ``route`` or ``eco``) of the level. Reports go to
       ``build/LEVEL/checks/STAGE``.
   * - ``equiv-shard``, ``equiv-top``
     - Proves the level's ``build/LEVEL/final/final.v``, or the netlist that
       ``NETLIST`` names, equal to its RTL. The run folder is
       ``build/equiv/LEVEL``.
   * - ``flow-check-bad``
     - Runs the six cases of ``tests/cases/flowcheck_*`` on the shard's
       saved ``STAGE``, which has to be routed. It passes only if the check
       fails on each case with the lines that the case expects.
   * - ``equiv-bad``
     - Changes one gate of the top's netlist (the synthesized one unless
       ``NETLIST`` is given) and passes only if the equivalence check proves
       a difference.

A check that cannot run fails: a missing database, parasitics of the final
stage, router report, pending list, mode constraints or netlist, a part that
stops before its last line, and a line of a report that the check does not
understand.

Layout checks
-------------

The layout part reads the stage's database (``build/LEVEL/final.odb`` for
the final stage, else ``build/LEVEL/STAGE.odb``) and prints one line for
each check, with its figure.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Fails on
     - Does not see
   * - placement
     - an unplaced instance, and every fault of the placer's legality check
       (overlaps, cells off their sites or rows), counted by kind
     - cells that are legal but badly placed
   * - macros
     - a macro outside the die, two macros that overlap
     - a macro off its intended spot; a macro past the core rows is only
       noted
   * - supply
     - a supply pin left open or tied to a net that is not a supply net, a
       supply net whose shapes do not all join its grid
     - voltage drop, and whether a pin's shape touches a rail: the grid check
       looks at shapes, not at pins
   * - routing
     - a signal net with two or more terminals and no wire at all
     - a net whose wire is there but open; that is left to the router's own
       check and to sign-off
   * - drc
     - any violation in the router's report of the stage
       (``reports/STAGE_drc.rpt``; the ECO's report for the final stage),
       unless ``signoff/pending`` lists ``flow_route_violations_LEVEL`` with a
       count ("3,247 router violations") at least as high; a listed count is
       printed as open
     - rules that the router does not check

Mode checks
-----------

Each mode (``constraints/LEVEL/modes/*.sdc``, and each mode that the level's
sign-off configuration names must be among them) is checked in a run of its
own, with the clock tree taken as built. The extracted parasitics of the
stage are read before the constraints, since the port budgets count from
the clock arrival that the constraints measure; without them the wires are
estimated from the placement.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Fails on
     - Does not see
   * - constraints
     - an object query of the constraint files that matches nothing, a
       ``-quiet`` one too, with its file and line; a constraint file that
       stops with an error
     - queries inside procedures that the files call, and a query that
       matches the wrong objects
   * - slack
     - negative setup or hold slack at SS, unless ``signoff/pending`` lists
       the key that the line names (``flow_slack_LEVEL_MODE``, for example
       ``flow_slack_mbo_shard_bist``) with a figure for that side ("setup
       -11.9 ps", "hold -21.0 ps") that the slack reaches; a listed mode is
       printed as open, and a slack worse than its figure fails
     - the fast corner, crosstalk and the top's paths into a shard's
       interior
   * - endpoints
     - an endpoint that no constraint times once the mode's false paths are
       taken back; endpoints that a false path cuts and inputs that drive
       nothing are counted and noted
     - whether an exception is right

Equivalence
-----------

The reference is the level's RTL as synthesis reads it, with the SRAMs (and
at the top the four shards) as black boxes compared at their pins. The scan
outputs are taken off both the reference and a copy of the netlist, and
``scan_en`` is held at 0, so the chains stitched by the layout cannot hide
a change of function. The proof is guided by the intermediate stages of the
synthesis run that made the netlist, lists every clock (``clk`` and, at the
top, ``tck``) and has a budget of one hour a level. Only a proof passes; a
proven difference and a run without an answer both fail. At the top the
check of glitches on clocks and resets is off, since the two clocks cross,
and the crossings are left to sign-off.

The stages must come from the same synthesis run as the netlist. A placed
shard netlist from an earlier synthesis, checked against its own RTL with
the stages of a later run, ended without an answer after 17 minutes; with
the stages of its own run it was proved in 91 s. So a level's equivalence is
run on a netlist of the current synthesis, never on one from a build whose
synthesis has since run again.

Results
-------

Flow checks
~~~~~~~~~~~

The routed shard is the final database of the shard's first run through
clock tree, routing and ECO in the project build of 2026-12-21, with its
extracted parasitics and the ECO's router report. No routed top exists yet,
so the top was checked on its placement on that shard's views, and its
layout part also on a trial route of an earlier top.

.. list-table::
   :header-rows: 1
   :widths: 24 52 10 14

   * - Database
     - Result
     - Failed
     - Time
   * - shard, final (routed)
     - placement legal (334,383 instances), 14 macros, both grids joined,
       158,377 nets routed, 0 router violations; setup -66.3 ps in func and
       shift, -450.5 ps in bist; hold +3.6 ps; every endpoint constrained
     - 3
     - 34 s
   * - shard, clock tree (trial)
     - placement legal (162,930 instances); 152,667 nets unrouted and no
       router report; setup -77.4 ps in func and shift, -227.0 ps in bist;
       hold +1.8 ps
     - 5
     - 28 s
   * - top, placement
     - placement legal (50,309 instances), 10 macros, both grids joined;
       49,077 nets unrouted and no router report; setup -12.4 ns, since the
       clock is propagated where no tree is built yet
     - 8
     - 20 s
   * - top, trial route (layout only)
     - 51,889 nets routed, 3,712 router violations, the same count as the
       router's own recount of that database
     - 1
     - 3 s

The routed shard fails on slack in every mode. In func and shift the worst
paths end at the input port registers (``command[*]``), which have the same
slack in both modes because their budgets are the period less 150 ps. In
bist the worst path is the BIST engine's write data, which fans out from
``u_bist.mem_wdata`` to the data pins of all 14 macros through a chain of
seven buffers and arrives 450 ps late. The flow times and repairs the func
mode only, where the SRAM wrappers take their functional data, so nothing in
the flow has looked at this path before::

     422.60  ^ u_bist.mem_wdata$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     535.23  v u_bist.mem_wdata$_SDFF_PP0_/QN
     682.96  ^ _127279_/Y (NOR2x1_ASAP7_75t_R)
    1499.85  ^ rebuffer229/Y (BUFx3_ASAP7_75t_R), the last of seven buffers
    1604.07  ^ g_reorder_bank[0].u_bank.u_macro/wd_in[16] (fakeram7_64x256)
    1153.55    data required time                         slack -450.5

None of the three modes is listed in ``signoff/pending`` yet
(``flow_slack_mbo_shard_func``, ``_shift`` and ``_bist``). Six record banks
of the shard reach 6 nm past the core rows at its outer edge, which is
noted. At the top, bits 174 to 255 of ``ev_tdata`` drive nothing (the event
is 174 bits wide), 20 scan endpoints are cut by the false paths of func and
bist, and in shift mode the four ``shard_rst_n`` registers are timed only by
the ``set_max_delay`` from ``rst_n``.

Equivalence
~~~~~~~~~~~

"Current" is the RTL of this commit. The earlier RTL differs from it in the
BIST compare registers of the SRAM wrappers and the BIST engine, and in one
line of the shard front end.

.. list-table::
   :header-rows: 1
   :widths: 34 28 20 18

   * - Netlist
     - RTL and stages
     - Result
     - Time
   * - shard, synthesized
     - current
     - equivalent
     - 74 s
   * - shard, routed final
     - current
     - equivalent
     - 102 s
   * - top, synthesized
     - current
     - equivalent
     - 35 s
   * - top, placed
     - current
     - equivalent
     - 194 s
   * - shard, placed, earlier synthesis
     - earlier, its own stages
     - equivalent
     - 91 s
   * - shard, placed, earlier synthesis
     - current, stages of either run
     - no answer
     - 1,386 s and 1,238 s
   * - top, placed, earlier synthesis
     - current, current stages
     - no answer
     - 1,120 s
   * - top, synthesized, one gate changed
     - current
     - difference proved
     - 94 s

The routed shard and the placed top have their scan chains stitched. The
placed netlists of the earlier synthesis cannot pass against the current
RTL, and the checker ends them without an answer rather than with a proven
difference. For the shard it names the BIST fail flags ``bist_fail[4]``,
``[7]``, ``[9]`` and ``[13]``, eleven bits of the reorder buffer's beat
register and two registers of the current BIST engine that have no partner.
Since the same netlist is proved equal to the earlier RTL, it differs from
the current RTL only where the two RTL versions differ.

In the changed netlist, gate ``_41859_`` (AND2 made OR2) drives the D pin of
``u_dispatch.sequence_number[40]``, and the checker shows the difference at
the shard pin ``u_shard3.cmd_data[43]`` after 536 clocks. All runs used four
threads. The checker needed at most 3.1 GB and a session of the flow check
about 1.3 GB.
