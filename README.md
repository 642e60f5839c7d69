# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-ba, north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-ah, its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels now go from RTL to GDS in
`make`, and the sign-off command has run on each routed level. The first
full pass leaves the misses listed below and in `signoff/pending`; the top
does not route yet.

## Targets and results

Figures come from the first full pass (runs shard-ah and top-ba in
`runs/runs.csv`, records in `runs/2026-12-21-first-full-pass.rst`), made by
the flow of commit `53ab0f7` for the shard and `02fc121` for the top, from
the RTL of commit `b7388b4`, and from the sign-off command's whole runs on
those layouts (excerpts in
`runs/signoff/`). Flow timing is at SS with the platform's extraction rules,
5% derates and 25 ps of setup uncertainty; SRAM arcs rest on their
typical-only model.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -43.4 ps func and shift, -315.2 ps bist (TNS -30.1 ns func) | -734.1 ps func on placement estimates, since the extraction refuses the routed layout |
| hold at SS, routed | 0 | +0.4 ps | -329.1 ps func, -751.6 ps shift (estimates) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations on M2-M6 | global route 24% of the die over its tracks; 57,236 router violations after the ECO |
| SLVT share of cells | at most 28% | 12.8% (155,911 cells) | 4.5% (47,460 cells) |
| utilization | 63% | 64.9% | 63.9% |
| outline | 6:1 band, channels at most 10 µm | 218.9 x 295.9 µm | 218.9 x 1,314.4 µm (6.00:1), channels 9.72 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 120,963 at two walk engines | 35,966 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 178 with one-order fills beside them | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, the bench's `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | not measured: sign-off's power and IR need the workload run, which fails on the final netlist as on the RTL (R12) | not measured, for the same reason |
| RTL coverage of the bench | 90% of lines and branches | 99.1% of lines, 98.2% of branches (`doc/coverage.rst`) | |

## Sign-off

The sign-off command ran whole on the routed shard (run shard-ah) and on the
routed top (run top-ba), in that order and then side by side, each with two
checks at a time (`make signoff` runs them the same way). Excerpts of their
reports stand in `runs/signoff/`. Neither
run had finished when these figures were taken (the shard's after 3 h 15 min,
still in its bist-mode timing; the top's after 2 h), so the checks without a
line in the excerpts have no result yet.

- Shard: lock, size, structure, placement, grid, equiv, lvs, crossings and
  macros pass. Power and IR stop because the workload run fails on R12 on
  the final netlist. The rtl check cannot read the shard's RTL (a 'tool:'
  row; the project's equivalence run stands in). The design check passed
  14 of 14 in a run of its own (the whole run's folder lacked a document).
- Top: lock, size, structure, design, equiv, grid, placement, rtl, macros
  and corners pass. lvs (367 shorts), routing (40 of 44 items), slack (func
  setup -628 ps, hold -61 ps at SS) and electrical (slew up to 1.67 ns) fail
  on the unroutable layout; the bench is open on R12, and power, IR and
  coverage stop on that run. Crossings failed for want of entries; with
  them, a run of that check alone passed 10 of 10.

The project's own checks beside it (`make signoff` runs them too):

| Check | Result on the first full pass |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists: 4 shard chains of 5,567 or 5,568 flops, 20 chains at the top |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists (1,000 cycles after reset) |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes: both algorithms, all 62 macros done with no fail flag |
| flat timing across the hierarchy (`make flat-timing`) | cannot run: the top has no SPEF (listed) |
| utilization, SLVT and port-register skew (`make level-report`) | utilization and SLVT pass at both levels; the shard's port registers lie -10.9 to +18.8 ps from the mean arrival at SS; the top's skew needs its SPEF (listed) |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | cannot run: neither level has an IR figure (listed) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard: layout passes, slack fails in every mode (listed); top: fails on its route (router violations, no SPEF) and on slack (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal; top proved equal |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From here on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size, the reference model and the self-checking testbench
(twelve runs, 99% line coverage), constraints for the func, shift and bist
modes at both levels, and the flow from RTL to GDS at both levels in `make`:
synthesis, scan chains stitched by location with their pins in their
strips, placement, clock trees (SRAMs and shards hung on the register tree
through buffers of their own, the top balanced against the shard's view),
routing, an ECO round on extracted parasitics, hand-off, the shard's views
from its routed layout (one corner a run), the bump map and its feed points,
and the GDS merge.

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The top does not route. Over the shards only M7 is open, and only along
  the band, so every net that moves across the band does so in a 9.72 µm
  channel; the global route leaves 24% of the die over its tracks, and the
  detailed route ends with 57,236 violations after its bounded passes. The
  extraction refuses that layout, so the top's figures rest on placement
  estimates. The top's floorplan has to line the shards' pins up with the
  crossings, or give the crossings other room.
- The top's clock tree is 600 to 714 ps deep with 97 ps of skew: its
  registers sit in the middle strip and at both ends of the band, 650 µm
  apart, with no rows for buffers over the shards. An own trunk through the
  channels is the next step.
- The shard's port paths miss by up to 43.4 ps. With 5% derates on a
  400 ps tree and no common clock path between the budgets' reference
  register and a port register, the 150 ps that the shard keeps beside its
  pins leaves about 10 ps once input hold is padded (`doc/plan.rst`,
  Timing). A shallower tree, or a budget split that the top can meet, is
  needed.
- BIST mode: the shard's BIST write data reaches its 14 macros at -315.2 ps;
  the flow repairs the func mode only.
- The BIST engines and the TAP have no clock gate of their own; every other
  unit has.
- Rate beside fills (design review R12): a shard takes 178 events per 1,000
  cycles when accepts alternate with one-order fills on other instruments;
  the bench's workload run fails on this check, on the RTL and on the final
  netlists. Sign-off's power, IR and coverage checks all need that run to
  pass, so no power or static IR figure exists yet at either level, and the
  IR sum over both levels cannot run. With two engines a fill over
  several levels also holds other instruments until its last level has an
  engine (R23).
- Size: the shard synthesizes to 120,963 cells, over the plan's 71,000 and
  over the 110,000 that the specification gives for one whole sign-off run
  on this machine. The shard's whole sign-off run had not ended after 3 h 15 min at two
  checks at a time.
- Weaknesses found by reasoning and listed with their cause: the 30-bit
  arrival count wraps after 2^30 joins (R19); accepts spread over many
  levels run below one event per two cycles; the reorder buffer's beat
  pairing and its step past a level's last slot are not in the ordering
  model; the front end's sweep-start assumptions have no assertion; the
  review's cases R20 and R24 have no bench case; the bench runs take over
  their 40 s budget.
- Sign-off's rtl check cannot read the shard's RTL: read_slang leaves an
  inferred memory as a cell it cannot map, and its fallback reader stops on
  a package import. The row in `signoff/pending` starts with 'tool:', and
  the project's equivalence run, which proves the routed shard equal to the
  RTL in CI, stands in for it.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the flow at full size through detailed routing and the
ECO at each level, the flow's own checks and the equivalence of each
level's last netlist, the early sign-off on both routed layouts, and the
layout and SLVT checks, in three groups of steps side by side, and ends with
a line counting the steps that passed, failed and are open. A clean clone of
commit `c26602c` passed it in 57 minutes (13 steps passed, the top's flow
check open), over the 30 minutes that CI should keep to: the flow takes
about 13 minutes for the shard with its three views and 36 for the top, and
the shard's early sign-off run 32. Later commits change only the top's
crossing entries in its sign-off configuration, documents and open items.

`make` rebuilds both levels from the committed files to GDS. `make signoff`
does the same and then runs the sign-off command whole on the shard and on
the top, and every project check above; it takes well over three hours here, and
is outside CI. `make pictures` draws both routed levels, `make model` runs the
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
