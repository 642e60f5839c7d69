# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![placed top](doc/images/celadon_mbo_place.png)

The placed top of run top-ae, with north to the right: `u_shard3`,
`u_shard2`, the top strip, `u_shard1` and `u_shard0` (`make picture`).

**The design is not signed off.** Both levels are placed at full size; neither
meets the clock at placement, and nothing is routed yet.

## Targets and results

Figures come from commit `7b9b38a` (runs shard-r and top-ae in `runs/runs.csv`, made by `make check` from a clean clone, and the bench runs of that check). Timing is
at placement, at SS with estimated wires, ideal clocks, 5% derates and 25 ps
of setup uncertainty; SRAM arcs rest on their typical-only model, so these
figures are estimates.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, placed | 833 ps, WNS within 5% (-42 ps) | -242 ps, TNS -1,320 ns | -207 ps, TNS -108 ns |
| SLVT share of cells, placed | at most 28% | 8.2% | 5.3% |
| utilization, placed | 63% | 62.8% | 61.6% |
| outline | 6:1 band, channels at most 10 µm | 220.4 x 298.4 µm | 220.4 x 1,323.0 µm (6.00:1), channels 9.72 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 126,911 | 35,889 |
| event to first message | at most 16 cycles | 14 cycles, the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 177 with one-order fills beside them | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | not run | not run |
| routing layers | M1-M6 (shard), M1-M7 (top) | set, not routed | set, not routed |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size, the reference model and the self-checking testbench
(twelve runs), constraints for the func, shift and bist modes at both levels,
synthesis and placement of both levels with scan chains and clock gates, and
the landing checks.

Open (the bench's misses and the project's own open items stand in
`signoff/pending` with their figures):

- Timing. Neither level meets the clock at placement. The shard's worst
  paths are logic depth in the RTL (the dispatcher's find-first, the reorder
  buffer's staging, the front end's update stage); the top's are the
  reset's crossings to the band's ends and the feed stages' `occupancy`
  (`runs/2026-12-20-shard-paths.rst`, `runs/2026-12-20-top-port-paths.rst`).
- Size. The shard synthesizes to 126,911 cells, under the specification's
  ceiling of 142,000 but over the plan's 71,000 and over the 110,000 that a
  whole sign-off run fits on this machine.
- Rates. A shard takes 177 events per 1,000 cycles when accepts alternate
  with one-order fills on other instruments, and a long sweep leaves it at
  781 deltas per 1,000 cycles where the specification says about one a
  cycle; the bench's workload and sweep runs fail on these two checks.
- Not built yet: clock trees, routing, GDS, the shard's final views, IR
  analysis, the scan shift and four-state simulations, flat timing,
  coverage, mutants and equivalence.
- A level's 30-bit arrival count wraps after 2^30 joins (design review
  R19), and accepts spread over many levels run below one event per two
  cycles.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), the flow at full size through placement, the early sign-off on both
placed layouts, and the project's own layout and SLVT checks, and ends with a
line counting the steps that passed and failed. `make` alone rebuilds both
levels through placement from the committed files. `make model` runs the
Murphi models, outside CI.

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
