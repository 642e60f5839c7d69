# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![placed top](doc/images/celadon_mbo_place.png)

The placed top of run top-aw, with north to the right: `u_shard3`,
`u_shard2`, the top strip, `u_shard1` and `u_shard0` (`make picture`).

**The design is not signed off.** Both levels are placed at full size and
meet the placement's timing target; the clock trees, routing and sign-off
runs are still to come (a trial route of the shard is recorded in `runs/`).

## Targets and results

Figures come from commit `13a88ac` (runs shard-ad and top-aw in
`runs/runs.csv`, made by `make` in the project's build, and the bench runs of
the sign-off command on that commit); `make check` from a clean clone of
commit `7b99bb9`, whose design files are the same, gave the same placements
and passed every step. Later commits change only documents and the list of
open items. Timing is at placement, at SS with
estimated wires, ideal clocks, 5% derates and 25 ps of setup uncertainty;
SRAM arcs rest on their typical-only model, so these figures are estimates.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, placed | 833 ps, WNS within 5% (-42 ps) | -28.5 ps, TNS -0.7 ns | -26.4 ps, TNS -0.11 ns |
| SLVT share of cells, placed | at most 28% | 12.1% | 4.1% |
| utilization, placed | 63% | 63.1% | 62.8% |
| outline | 6:1 band, channels at most 10 µm | 218.9 x 295.9 µm | 218.9 x 1,314.4 µm (6.00:1), channels 9.72 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,351 at two walk engines | 35,693 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 178 with one-order fills beside them | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, the bench's `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | not run | not run |
| routing layers | M1-M6 (shard), M1-M7 (top) | a trial route of run shard-ac (the netlist before the last engine change) on M2-M6: no violations, -64 ps after routing and extraction | not routed |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size, the reference model and the self-checking testbench
(twelve runs), constraints for the func, shift and bist modes at both levels,
synthesis and placement of both levels with scan chains and clock gates
within 5% of the clock, and the landing checks.

Open (the bench's miss and the project's own open items stand in
`signoff/pending` with their figures):

- Rate beside fills. A shard takes 178 events per 1,000 cycles when accepts
  alternate with one-order fills on other instruments, because a fill waits
  for the front end's write structures to drain; the bench's workload run
  fails on this check (design review R12). With two engines a fill over
  several levels also holds other instruments until its last level has an
  engine (R23).
- Size. The shard synthesizes to 121,351 cells at two walk engines, the
  low end of the planned range: under the specification's ceiling of 142,000
  but over the plan's 71,000 and over the 110,000 that a whole sign-off run
  fits on this machine. One engine would save about 2,500 cells, not enough,
  and would halve the sweep rate.
- Not built yet: clock trees and routing in `make`, GDS, the shard's routed
  views, IR analysis, the scan shift and four-state simulations, flat timing,
  coverage, mutants and equivalence. The trial route of the shard shows its
  input port registers 60 ps short once the clock tree is built
  (`runs/2026-12-21-shard-trial-route.rst`).
- Weaknesses found by reasoning and listed with their cause: the 30-bit
  arrival count wraps after 2^30 joins (design review R19); accepts spread
  over many levels run below one event per two cycles; the reorder buffer's
  beat pairing and its step past a level's last slot are not in the ordering
  model; the front end's sweep-start assumptions have no assertion; the
  review's case R20 has no bench case; the twelve bench runs take 41 to
  42 s, over their 40 s budget.
- A parked accept can be overtaken by a later cancel of another instrument
  and be added where sequence order rejects it (design review R24). The
  fix, holding every lookup while an accept is parked, passed the bench but
  moved the top's placement to -60.9 ps on the top BIST engine's compare,
  and waits for that path to be registered.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), the flow at full size through placement, the early sign-off on both
placed layouts, and the project's own layout and SLVT checks, and ends with a
line counting the steps that passed and failed. `make` alone rebuilds both
levels through placement from the committed files. `make model` runs the
Murphi models, outside CI, and `make unit-synth UNIT=NAME` synthesizes one
shard unit alone against 200 ps port budgets.

Needed tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts' ASAP7 platform,
Verilator, rumur for the models, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | reference model and top-level testbench |
| `model/` | Murphi models of the event ordering and the shard front end |
| `constraints/` | SDC per level, by clock and interface, combined per mode |
| `flow/` | floorplan, power grid, placement, clock, route and ECO scripts per level |
| `scripts/` | bump map, layout and SLVT checks, layout picture |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `runs/` | run table and records |
| `doc/` | specification, plan, review table, models, integration notes |
