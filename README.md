# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-cs (seventh pass), north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-bn (seventh pass), its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The shard routes clean, meets hold at every corner, passes sign-off's drc
and misses setup by 14.9 ps in sign-off; the top's detailed route ends with
3,247 violations, and its timing misses by far more. The misses are listed below
and in `signoff/pending`.

## Targets and results

The figures come from the seventh pass (record in
`runs/2026-12-22-seventh-pass.rst`). The shard's are those of run shard-bn
in `runs/runs.csv`, the checkout's build of commit `59b1533`, whose flow
repeats run shard-bm (CI's build of commit `6bd50cf`) exactly and has not
changed since. The top's are those of run top-cs, the checkout's build of
commit `19ad5ed`, which CI's build of that commit in a clean clone repeated.
Flow timing is at SS with the platform's
extraction rules, 5% derates and 25 ps of setup uncertainty; SRAM arcs rest
on their typical-only model. The sign-off command's figures come from its
runs on copies of those builds (below); `runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -14.9 ps in every mode (90 ends; sign-off); -11.9 ps in the flow | -692.6 ps (sign-off, on its own extraction of the faulty route): feed buffer 0's read data register into an output stage |
| hold, routed | 0 at every corner | met at every corner (sign-off); +6.8 ps at SS in the flow | -17.2 ps at SS, -21.0 at TT, -66.8 at FF, the parser's ready register and event inputs; shift -58.3 ps into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's routing, drc and lvs pass | 3,247 router violations (top-cs); 120,655 in the sixth pass (top-ck) |
| SLVT share of cells | at most 28% | 23.0% (158,133 cells) | 3.9% (52,591 cells) |
| utilization | 63% (accepted 60 to 70%) | 66.5% | 65.1% |
| outline | 6:1 band, channels at most 10 µm | 218.8 x 295.7 µm | 218.8 x 1,313.3 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,369 at two walk engines | 35,899 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 489 with one-order fills on other instruments beside them (`+test=sweep`) | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.365% on VDD and 0.382% on VSS against the shard's 0.6% (sign-off on run shard-bk, 25.7 mW in the workload's window; the power and ir checks pass on shard-bm and shard-bn) | 1.438% on VDD and 1.741% on VSS against the top's 1.8% (sign-off on run top-cj, 25.2 mW of the top's own cells; the power and ir checks pass on top-cs) |
| RTL coverage of the bench | 90% of lines and branches | 99.1% of lines, 98.2% of branches (`doc/coverage.rst`); sign-off's coverage check passes at both levels | |
| mutants caught | 85% of 30, 70% of 20 in control logic | the all and control draws pass (sign-off's bench and mutants checks on the bench of commit `51032df`) | 25 of 30 (83.3%, the same bench); the control draw passes |

## Sign-off

The sign-off command (signoff 1.6d) ran on copies of this pass's builds:
whole with `--record` on the shard (run shard-bn, commit `59b1533`, with the
bench of that commit), and on
the top (run top-cs, commit `19ad5ed`) with every check but drc, mutants and
record, since the top's drc takes longer than the pass had. The bench and
mutants checks of both levels ran alone on the bench of commit `51032df`.
Excerpts of the console output stand in `runs/signoff/`.

- Shard (shard-bn, whole run, 17,918 s): design, bench, coverage, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing, drc,
  lvs, power, ir, parasitics, corners, gatesim, clocks, sdc, constrained
  and exceptions pass; rebuilt, frozen, lock, antenna, levels, goals and
  faults have nothing to judge, and the record check wrote the run's 22
  figures to `runs/signoff.csv` (written by sign-off's `--record`) with
  nothing before them to compare. It
  fails on slack (setup -14.9 ps at SS in every mode, 90 ends, on
  `ret_credit` into `return_credit`) and electrical (50 pins over the
  0.32 ns slew limit at SS, 2 at TT, worst 0.485 ns at a scan enable pin of
  the front end's code register). Its mutants check passes both draws, and
  the run's verdict (FAIL) comes only from the open-item row of the all
  draw, which nothing failed under and which is now removed. On the bench
  of commit `51032df` the mutants check passes both draws too.
- Top (top-cs): design, bench, coverage, size, equiv, rtl, structure,
  crossings, corners, parasitics, placement, grid, macros, power, ir, sdc,
  constrained, exceptions and goals pass; frozen, rebuilt, faults, lock and antenna have nothing to
  judge. It fails on slack (setup -692.6 ps at SS on the feed paths across
  two shards, hold -17.2 ps at SS and -66.8 ps at FF, shift hold -58.3 ps,
  output setup -233.4 ps from `rst_n` to `feed0_tvalid`, min period at
  `u_shard0/clk` -2.8 ps), electrical (2,210 pins over the slew limit at SS,
  worst 1.763 ns at a south channel repeater), routing (33 of 37 items,
  3,899 rule violations, 3,659 in the north end; no open net), lvs (84
  shorts, no open), gatesim (the final netlist fails every run at one seed
  of random initial values on the bench's TAP check; see `signoff/pending`),
  clocks (port registers up to +141.6 ps from the mean at SS, 703 of 705
  over the 41.7 ps bound), levels (no shard run judged the same GDS in that
  folder) and mutants (25 of 30 in the all draw).

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-bn and top-cs (seventh pass) unless the row says otherwise:

| Check | Result |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists (20 chains at the top, 256 bits through each) |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes |
| long sweeps and purges of one shard in RTL from each of the 128 reorder buffer start places, at 7 and 2 walk engines (`make shard-bench`, 14 s) | fails at 7 engines in 376 of 1,152 cases, where one delete comes twice, 128 deltas apart, and another never comes; passes at 2 engines |
| flat timing across the hierarchy (`make flat-timing`) | runs, on sign-off's SS and FF extraction of the top (the flow's extraction refuses the route) and the shard's own SPEF in its four places, and fails: func setup -692.6 ps at SS and -417.7 ps at FF, hold -17.3 ps at SS and -58.5 ps at FF, shift hold -53.0 ps at SS and -72.5 ps at FF; it also finds 20 unconstrained scan inputs of chain heads in func and bist and five reset register inputs in shift; the 82 event bits that drive nothing are counted apart as a note |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (66.5%, 65.1%) and SLVT (23.0%, 3.9%) pass; port registers lie -8.7 to +4.7 ps from the mean at SS in the shard, and -28.0 to +141.7 ps at the top (sign-off's extraction); this report bounds nothing, and sign-off's clocks check judges the skew |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | passes: 0.36% + 1.44% on VDD and 0.38% + 1.74% on VSS, 2.25% and 2.65% at 1.25 times peak against 3% (sign-off's IR checks of the fifth pass; not run again in this pass, in which sign-off's ir check passed at both levels) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-bn): layout passes, setup -11.9 ps in every mode (listed), hold +6.8 ps at SS; top (top-cs): 3,247 router violations, no SPEF of the flow's own, and on estimates func setup -934.9 ps, hold -21.0 ps, shift hold -55.7 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal (49 s in CI's build of commit `19ad5ed`), top proved equal (92 s) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `shard-bench-bad`, `side-checks-bad`,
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

- The top does not route clean. Its detailed route ends with 3,247
  violations (run top-cs, commit `19ad5ed`), 3,090 of them in the north end,
  whose eight rows the event inputs' hold cells fill. This pass removed the
  north channel's congestion (120,655 violations in run top-ck): the outer
  shards' pins now get a stage in their channel at their own x, and each
  wire that crosses a shard a receiver at the mean y of its loads, so slew
  repair no longer chains buffers along the channels. Trials that gave the
  north end more rows cleared it but moved the violations to the strip
  around the feed buffers (18,515 and 32,725), where the route stage's
  repairs crowd the wires (`runs/2026-12-22-seventh-pass.rst`). The
  extraction refuses the layout, so the flow's figures for the top rest on
  placement estimates and no ECO runs on it.
- The top's timing: the feed buffers' read data cross `u_shard2` and
  `u_shard3` to the south end's output stages in one cycle, about 600 µm
  with a repeater only in the south channel, and miss setup by far more than
  any repair can mend (-934.9 ps in the flow on estimates). The end strips'
  clocks cross shards too, which gives the event inputs' hold misses and the
  port skew. A register stage at each crossing is the remedy; it changes the
  RTL and the plan and is not built.
- The shard misses setup by 14.9 ps in sign-off (90 ends, the worst a port
  path) and has 50 pins over the slew limit at SS. The layout tool's high
  effort, in the flow since the sixth pass, took the flow's figure from -18.6 to
  -11.9 ps.
- A wide M7 rule on the 397 failing crossing nets (trial run top-cl) took
  the top's route stage to -470.0 ps on estimates and is not in the flow.
- Some of the bench's cases aim at their faults through exact counts (403
  deletes fill the feeds and the return path, one to four whole orders line
  a write-back up with an accept's write), so a change of those depths or
  latencies would leave them passing without reaching the fault.
- Mutants: the shard's all draw passes on the bench of commit `51032df`
  (sign-off's bench and mutants checks alone). The top's all draw catches
  25 of 30 (83.3%, one short of 85%). Of its five survivors, three cannot be
  reached by reasoning (the sequencer's straight path for a beat's second
  delta, the level queue's count after two pushes, and three of the nine
  places of the reorder buffer's stuck term, which this draw hit), and two
  are probably out of the bench's reach (a clock gate's test enable and feed
  buffer 0's BIST enable); each is listed in `signoff/pending` with its
  cause.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23). A purge holds
  every event of its shard until its last level is walked, so that a new
  ladder on the same levels never meets the purged orders.
- Size: the shard synthesizes to 121,369 cells, over the plan's 71,000.
- Weaknesses found by reasoning and listed with their cause: the 30-bit
  arrival count wraps after 2^30 joins (R19); accepts spread over many
  levels run below one event per two cycles; the reorder buffer's step
  past a level's last slot is not in the ordering model; the front end's
  sweep-start assumptions have no assertion; the bench's cases for R20
  and R24 reach their states through the RTL's present arbitration only;
  the port-skew report bounds nothing.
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
