# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-cj (fifth pass), north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-bk (fifth pass), its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The shard routes clean, meets hold at every corner and misses setup by
14.9 ps in sign-off; the top's detailed route ends with 120,655 violations
with the shard's present views (14,059 with its earlier ones), and its
timing misses by far more. The misses are listed below
and in `signoff/pending`.

## Targets and results

The shard's figures come from the sixth pass (run shard-bm in
`runs/runs.csv`, record in `runs/2026-12-22-sixth-pass.rst`), CI's build
of commit `6bd50cf` in a clean clone. The top's sign-off figures come from
the fifth pass (run top-cj, record in `runs/2026-12-22-fifth-pass.rst`),
CI's build of commit `963b515`, because the top of the sixth pass (run
top-ck) was not run through sign-off. Flow timing is at SS with the platform's
extraction rules, 5% derates and 25 ps of setup uncertainty; SRAM arcs rest
on their typical-only model. The sign-off command's figures come from its
checks run in parts on that build (below); `runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -14.9 ps in every mode (90 ends; sign-off); -11.9 ps in the flow | -607.9 ps (sign-off, on its own extraction of the faulty route): feed buffer 1's read data into an output stage |
| hold, routed | 0 at every corner | met at every corner (sign-off); +6.8 ps at SS in the flow | -36.9 ps at SS, -64.8 at TT, -78.9 at FF on event inputs; shift -199.6 ps into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's routing, drc and lvs pass | 14,059 router violations (top-cj); 120,655 (top-ck) |
| SLVT share of cells | at most 28% | 23.0% (158,133 cells) | 4.0% (52,647 cells) |
| utilization | 63% (accepted 60 to 70%) | 66.5% | 65.7% |
| outline | 6:1 band, channels at most 10 µm | 218.8 x 295.7 µm | 218.8 x 1,313.3 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,369 at two walk engines | 35,899 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 489 with one-order fills on other instruments beside them (`+test=sweep`) | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.365% on VDD and 0.382% on VSS against the shard's 0.6% (sign-off on run shard-bk, 25.7 mW in the workload's window; the power and ir checks pass on shard-bm) | 1.438% on VDD and 1.741% on VSS against the top's 1.8% (sign-off, 25.2 mW of the top's own cells) |
| RTL coverage of the bench | 90% of lines and branches | 99.1% of lines, 98.2% of branches (`doc/coverage.rst`); sign-off's coverage check passes at both levels | |
| mutants caught | 85% of 30, 70% of 20 in control logic | 25 of 30 (83.3%, bench of commit `92d61de` on run shard-bk); the control draw passes | 18 of 30 (60%); the control draw passes |

## Sign-off

The sign-off command ran whole on the shard of the sixth pass (run
shard-bm, signoff 1.6d with `--record`, on a copy of CI's build of commit
`6bd50cf`). It had not ended when this was written: its drc, timing,
mutants and layout checks were still running, so the checks below are those
that had ended, and no record was written. The top's figures are from the
fifth pass, whose checks ran in groups on CI's build of commit `963b515`;
its drc had not ended there. The record check needs a whole run's figures
and `runs/signoff.csv`, so it is not judged at either level. Excerpts of the
console output stand in `runs/signoff/`.

- Shard (shard-bm, whole run, checks ended): design, bench, coverage, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
  ir, lvs, parasitics, corners and gatesim pass; rebuilt, frozen, lock and
  antenna have nothing to judge. It fails on slack (setup -14.9 ps at SS in
  every mode, 90 ends, on `ret_credit` into `return_credit`) and electrical
  (50 pins over the 0.32 ns slew limit at SS, 2 at TT, worst 0.485 ns at a
  scan enable pin of the front end's code register). The mutants check of
  the fifth pass caught 25 of 30 in the all draw.
- Top (top-cj): lock, design, bench, goals, size, equiv, rtl, structure,
  crossings, corners, parasitics, sdc, constrained, exceptions, placement,
  grid, macros, power (25.2 mW), ir, coverage and gatesim pass; frozen,
  rebuilt, faults and antenna have nothing to judge. It fails on slack
  (setup -607.9 ps at SS, hold -36.9 ps at SS and -78.9 ps at FF on event
  inputs, shift hold -199.6 ps, min period at `u_shard0/clk` -18.6 ps,
  output setup -369.9 ps from `rst_n` to `feed0_tvalid`), electrical (2,131
  pins over the slew limit at SS, worst 1.427 ns at a south channel
  repeater), clocks (port registers up to +108.1 ps from the mean at SS, 525
  of 705 over the 41.7 ps bound), levels (the shard's own run does not
  pass), mutants (18 of 30 in the all draw), routing (39 of 43 items,
  16,903 rule violations in the routed wires, no open net) and lvs (438
  shorts in the GDS, no open).

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-bk and top-cj (fifth pass) unless the row says otherwise:

| Check | Result |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes |
| flat timing across the hierarchy (`make flat-timing`) | runs, on sign-off's SS extraction of the top (the flow's extraction refuses the route) and the shard's own SPEF in its four places, and fails: func setup -607.7 ps at SS and -375.8 ps at FF, hold -14.5 ps at SS and -47.5 ps at FF, shift hold -177.0 ps at SS; it also finds 20 unconstrained scan inputs of chain heads in func and bist and five reset register inputs in shift; the 82 event bits that drive nothing are counted apart as a note (run on the fifth pass's layouts) |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (67.4%, 65.7%) and SLVT (24.2%, 4.0%) pass; port registers lie -11.9 to +20.9 ps from the mean at SS in the shard, and -133.3 to +108.1 ps at the top (sign-off's extraction); this report bounds nothing, and sign-off's clocks check fails the top on it |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | passes: 0.36% + 1.44% on VDD and 0.38% + 1.74% on VSS, 2.25% and 2.65% at 1.25 times peak against 3% (sign-off's IR checks of both levels) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-bm): layout passes, setup -11.9 ps in every mode (listed), hold +6.8 ps at SS; top (top-ck): 120,655 router violations, no SPEF of the flow's own, and on estimates func setup -939.9 ps, hold -48.9 ps, shift hold -111.0 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal (111 s in CI's build of commit `6bd50cf`), top proved equal (184 s) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written; they were not run again in this pass.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Three changes have been made since: commit `03b1054` added clock
gates to the BIST engines and the TAP, for the requirement of clock gates in
every unit; commit `3380081` made the level and record groups' state bits
registers of their own, since sign-off's rtl check could not map them as
memories; and commit `a2c9932` let sweeps of different instruments overlap,
for design review R12 and the bench's failing sweep run.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size with a clock gate in every unit, the reference model
and the self-checking testbench (twelve runs, 99% line coverage, cases for
review items R20 and R24), constraints for the func, shift and bist modes at
both levels, and the flow from RTL to GDS at both levels in `make`:
synthesis, scan chains stitched by location with their pins in their strips
(at the top, the runs in the south end put in order along it after the
output stages move under their pins), placement, clock trees (SRAMs and
shards hung on the register tree through buffers of their own; at the top,
the strip's tree built without the end strips, whose branches, like the far
shards' clocks, leave the strip through a driver and cross the inner shard
on M7 at five times the least width and double spacing, and every group
balanced to within 10 ps on estimates), routing, an ECO round on extracted
parasitics with rounds of routed repair after it, the shard's hold stage at
SS and FF together, hand-off, the shard's views from its routed layout (one
corner a run), the bump map and its feed points, and the GDS merge. The
shard routes clean, meets hold at every corner in sign-off, and passes
sign-off's layout, decks, logic, power and IR checks.

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The top does not route. With the shard's present views (run top-ck) its
  detailed route ends with 120,655 violations, 92,276 of them in the 7 µm
  north channel between `u_shard1` and `u_shard0`, where 2,526 nets put
  35.8 mm of M6, about three times what the channel's tracks hold. With
  the shard's earlier views (run top-cj) it ended with 14,059, most in the
  strip's south rows under feed buffer 0 and at the event pins. The top's slew
  repair put 2,123 buffers on `u_shard0`'s data pins in that channel,
  clustered at x from 105 to 126 µm, and the pins' wires run along the
  channel to them; which change in the shard's views set this off is not
  yet shown. The
  extraction refuses the layout, so the flow's figures for the top rest on
  placement estimates and no ECO runs on it.
- The top's timing: in sign-off's extraction the wires that cross a shard
  run about 300 µm on M7 with no repeater, up to 8.3 kΩ and 121 fF in the
  densest bundles (`doc/plan.rst`), so the feed buffers' read data miss
  setup by 607.9 ps and 2,131 pins are over the slew limit. The end
  strips' clocks cross shards too, and the balance works on estimates that
  understate those runs (in run top-ca the north end was clocked 117 ps
  after the strip at SS), which gives the event inputs' hold misses and the
  port skew. Repeaters inside the inner shards for the crossing buses are
  the remedy that the plan names; they are not built.
- The shard misses setup by 14.9 ps in sign-off (90 ends, the worst a port
  path) and has 50 pins over the slew limit at SS. The layout tool's high
  effort, in the flow since this pass, took the flow's figure from -18.6 to
  -11.9 ps.
- A wide M7 rule on the 397 failing crossing nets (trial run top-cl) took
  the top's route stage to -470.0 ps on estimates and is not in the flow.
- Mutants: 25 of 30 caught in the shard's all draw. Of the five left, four
  cannot be reached by the bench by reasoning (listed in `signoff/pending`
  with each cause) and one needs a fault inside a macro, which the bench may
  not reach. The top's all draw has 18 of 30, with twelve survivors spread
  over the shard and top units, for which no better test was written in that pass. The bench since
  commit `be64728` plants a fault in one record bank during the BIST run and
  expects exactly its fail flag, and adds cases aimed at two of the parser's
  survivors. Since commit `8ca1e2b` it adds model cases aimed at the
  survivors in a shard's dispatcher, level state, crossbar, reorder buffer
  and level queue register, and a BIST test at a tck of 26 core clock
  periods aimed at the BIST control's. Each was seen to fail with its
  mutation written into a copy of the RTL by hand. Sign-off's mutants and
  gatesim checks have not run on this bench.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23).
- Size: the shard synthesizes to 121,369 cells, over the plan's 71,000.
- Weaknesses found by reasoning and listed with their cause: the 30-bit
  arrival count wraps after 2^30 joins (R19); accepts spread over many
  levels run below one event per two cycles; the reorder buffer's beat
  pairing and its step past a level's last slot are not in the ordering
  model; the front end's sweep-start assumptions have no assertion; the
  bench's cases for R20 and R24 reach their states through the RTL's
  present arbitration only; the port-skew report bounds nothing.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the flow at full size through detailed routing and, on a
route that extracts, the ECO at each level, the flow's own checks and the equivalence of each
level's last netlist, the early sign-off on both routed layouts, and the
layout and SLVT checks, in three groups of steps side by side, and ends with
a line counting the steps that passed, failed and are open. A clean clone of
commit `963b515` passed it in 23 minutes with both levels' flows run again
(13 steps passed, the top's flow check open); the flow at full size and the
shard's early sign-off are most of it. Results of long runs stay in
`/var/cache/celadon-ci` between runs, and a stage runs again only when the
content of its inputs changes: a clean clone of commit `c475fd5`, whose
flows' inputs were unchanged, passed in 22 minutes, most of it the shard's
early sign-off.

`make` rebuilds both levels from the committed files to GDS. `make signoff`
does the same and then runs the sign-off command whole on the shard and on
the top, and every project check above; it takes well over three hours here,
and is outside CI. `make pictures` draws both routed levels, `make model` runs the
Murphi models, and `make unit-synth UNIT=NAME` synthesizes one shard unit
alone against 200 ps port budgets.

Needed tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts' ASAP7 platform,
OpenROAD and KLayout for pictures and the GDS merge, Verilator (coverage),
rumur for the models, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions and steps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | reference model, top-level testbench, and gate-level benches (`tb/gate/`) |
| `model/` | Murphi models of the event ordering and the shard front end |
| `constraints/` | SDC per level, by clock and interface, combined per mode |
| `flow/` | floorplan, power grid, placement, clock, route, ECO and hand-off scripts per level, and the flow's checks |
| `scripts/` | bump map, GDS merge, layout, SLVT, flat timing, IR and coverage checks, scan chain tracer, layout picture |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `runs/` | run table, records and sign-off report excerpts |
| `doc/` | specification, plan, review table, models, integration notes |
