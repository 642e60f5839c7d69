# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-bl, north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-am, its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`,
and the sign-off command has run whole on each routed level. The shard
routes clean and misses setup on its port paths; the top's detailed route
still ends with violations around the feed buffers. The misses are listed
below and in `signoff/pending`.

## Targets and results

Figures come from the second pass (runs shard-am and top-bl in
`runs/runs.csv`, records in `runs/2026-12-21-second-pass.rst`), made by the
flow of commit `85e4de6` for the shard and of commit `51bc9d9` for the top
(its stages up to the route are the same in commit `c7af375`, run top-bj),
from the RTL of commit `03b1054`, and from the sign-off command's whole runs
on those layouts (excerpts in `runs/signoff/`). Flow timing is at SS with the
platform's extraction rules, 5% derates and 25 ps of setup uncertainty; SRAM
arcs rest on their typical-only model. The flow of the latest commit adds
slew repair and port buffers to the shard's ECO (commit `e920763`) and
builds runs shard-ao and top-bn instead, whose figures stand in
`runs/runs.csv`; no whole sign-off run has judged those two.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -89.5 ps in func, shift and bist (TNS -61.7 ns), all on port paths | -320.4 ps func on placement estimates, since the extraction refuses the routed layout |
| hold at SS, routed | 0 | +5.2 ps | -33.5 ps func (estimates) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations on M2-M6 | 8 gcell edges short at global route; 8,575 router violations after the ECO |
| SLVT share of cells | at most 28% | 12.7% (157,206 cells) | 3.9% (49,003 cells) |
| utilization | 63% (accepted 60 to 70%) | 65.0% | 63.8% |
| outline | 6:1 band, channels at most 10 µm | 218.9 x 295.9 µm | 218.8 x 1,313.6 µm (6.00:1), channels 9.72 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,783 at two walk engines | 35,899 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 179 to 181 with one-order fills beside them (R12, the bench's `+test=sweep`) | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, the bench's `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | the shard's own drop 0.682% on VDD and 0.672% on VSS against its 0.6%, at 25.9 mW (sign-off's IR analysis) | not judged: the top's whole run was killed before its IR check |
| RTL coverage of the bench | 90% of lines and branches | 99.1% of lines, 98.2% of branches (`doc/coverage.rst`) | |

## Sign-off

The sign-off command ran whole on the routed shard of run shard-am
(`signoff run signoff/mbo_shard.toml -j 4`, from 12:49) and then on the
routed top of run top-bl (`-j 2`, from 13:40, side by side with the
shard's). Excerpts of their console output stand in `runs/signoff/`. The
top's run was killed by the kernel's out-of-memory handler at about 14:55,
after its corners check, while the shard's run and two layout runs went on
beside it; its power, IR, drc, routing, rtl, macros, bench, coverage,
mutants, gate simulation, clocks, levels, goals and record checks have no
result. The shard's run was still going when these figures were taken at
18:06, after 5 h 17 min, in a timing step of the bist mode that took about
1 h 50 min in each mode; the checks without a line in its excerpt have no
result yet.

- Shard: lock, size, design, placement, structure, grid, equiv, crossings,
  lvs, macros, parasitics, corners and routing pass, and the power check
  now runs and passes (the IR analysis counts 25.9 mW in the workload's
  window). It fails on slack (setup
  -86.6 ps at SS on port paths; hold -11.1 ps at TT and -18.7 ps at FF on
  input ports, since the flow repairs at SS alone), electrical (18 pins
  over the slew limit, and three scan outputs straight from a register;
  both repaired by the ECO of commit `e920763`, run shard-ao, after this run
  started), IR (0.682% on VDD against 0.6%), and on the sweep run's R12 miss
  in bench, coverage, mutants and gate simulation. The rtl check cannot read
  the shard's RTL (a 'tool:' row; the project's equivalence run stands in).
- Top: lock, size, structure, design, equiv, grid, placement, crossings and
  corners pass. lvs (216 shorts, one open), parasitics (that open net),
  electrical (2,156 pins over the slew limit, worst 1.519 ns) and slack
  (func setup -692.0 ps at SS on the feed buffers' reads into the output
  stages, hold -65.9 ps at FF on event inputs, shift hold -284.8 ps into
  `u_shard0`'s scan inputs) fail on the unrouted layout.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-am and top-bl:

| Check | Result |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes |
| flat timing across the hierarchy (`make flat-timing`) | cannot run: the top has no SPEF of the flow's own, since its extraction refuses the layout (listed) |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (65.0%, 63.8%) and SLVT (12.7%, 3.9%) pass at both levels; the shard's port registers lie -11.4 to +14.4 ps from the mean arrival at SS; the top's skew needs its SPEF (listed) |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | cannot run: the top's whole run was killed before its IR check, so it has no IR figure (listed) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard: layout passes, setup -89.5 ps in every mode (listed), hold +5.2 ps; top: 8,575 router violations, no SPEF, setup -710.3 ps and hold -194.5 ps (func), -639.8 ps (shift) on estimates (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal (96 s); top proved equal (185 s) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written; they were not run again in this pass.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. One change has been made since: commit `03b1054` added clock gates
to the BIST engines and the TAP, for the requirement of clock gates in every
unit.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size with a clock gate in every unit, the reference model
and the self-checking testbench (twelve runs, 99% line coverage),
constraints for the func, shift and bist modes at both levels, and the flow
from RTL to GDS at both levels in `make`: synthesis, scan chains stitched by
location with their pins in their strips, placement, clock trees (SRAMs and
shards hung on the register tree through buffers of their own, the top
balanced against the shard's view), routing, an ECO round on extracted
parasitics, hand-off, the shard's views from its routed layout (one corner a
run), the bump map and its feed points, and the GDS merge. The shard routes
clean at both its routing stages, with hold met at SS in every mode (the
sign-off run finds misses at TT and FF, below).

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The top does not route. Its global route is nearly clean (8 gcell edges
  short), but the detailed route ends with 8,575 violations after the ECO,
  four in five of them around feed buffer 0 and its pin channel: each feed
  bit's wires from the feed buffers now run along the band in the middle
  strip, where the feed buffers block M1 to M4, so they pass on M6 or
  through the 5 µm of rows below them. Two other places for that run were
  tried and were worse (the south end, run top-bf; the south channel, run
  top-bm). The extraction refuses the layout, so the top's figures rest on
  placement estimates. The floorplan has to give those runs room beside the
  feed buffers.
- The top's timing: sign-off's own extraction of the routed top reads func
  setup -692.0 ps at SS, on the feed buffers' read data into the output
  stages, hold -65.9 ps at FF on event inputs, and shift hold -284.8 ps from
  `scan_in[0]` into `u_shard0`, whose view asks about 500 ps of hold at its
  scan inputs: the top's repair reads the func and bist modes only, at SS.
  The flow's own figures rest on placement estimates (-320.4 ps after the
  ECO). Its clock tree is 592 to 661 ps deep with 69 ps of skew.
- The shard's port paths miss setup by up to 89.5 ps in every mode, and
  sign-off finds input hold misses at TT (-11.1 ps) and FF (-18.7 ps): the
  flow times and repairs at SS alone. Input hold is repaired at setup's
  cost (up to three hold buffers ahead of a port register), and 5% derates
  on a 437 ps tree leave about 10 ps of the 150 ps that the shard keeps
  beside its pins (`doc/plan.rst`, Timing). A
  shallower tree, or a budget split that the top can meet, is needed. With
  the pins anywhere on the edge the shard missed by 45.4 ps (run shard-an),
  but its pins then stood over the top's feed buffers.
- Shard slew (18 pins over 0.32 ns) and three unbuffered scan outputs:
  repaired by the ECO of commit `e920763` (run shard-ao, after the whole
  sign-off run started), but the whole run judged shard-am. The shard's
  static IR drop is 0.682% against its 0.6%.
- Rate beside fills (design review R12): a shard takes 179 to 181 events per
  1,000 cycles when accepts alternate with one-order fills on other
  instruments; the bench's sweep run fails on this check, on the RTL and
  on both of the shard's netlists. Sign-off's coverage and mutation checks
  need every run to pass, so they stay open. With two engines a fill over several levels also holds other
  instruments until its last level has an engine (R23).
- Size: the shard synthesizes to 121,783 cells, over the plan's 71,000 and
  over the 110,000 that the specification gives for one whole sign-off run
  on this machine. The shard's whole sign-off run had not ended after
  5 h 17 min at four checks at a time.
- Weaknesses found by reasoning and listed with their cause: the 30-bit
  arrival count wraps after 2^30 joins (R19); accepts spread over many
  levels run below one event per two cycles; the reorder buffer's beat
  pairing and its step past a level's last slot are not in the ordering
  model; the front end's sweep-start assumptions have no assertion; the
  review's cases R20 and R24 have no bench case; the bench runs take over
  their 40 s budget.
- Sign-off's rtl check cannot read the shard's RTL: read_slang leaves an
  inferred memory as a cell it cannot map, and its fallback reader stops on
  a package import (tried again with signoff 1.6d). The row in
  `signoff/pending` starts with 'tool:', and the project's equivalence run,
  which proves the routed shard equal to the RTL in CI, stands in for it.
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
commit `28f014f` passed it in 61 minutes (13 steps passed, the top's flow
check open), over the 30 minutes that CI should keep to: the flow at full
size is most of it. Later commits change only documents and run records. In
that run the shard came out as run shard-ao to the picosecond, and the top,
on shard-ao's views, as run top-bn: 2,026 router violations after its
detailed route and 5,356 after the ECO, whose repair took 14,906 nets into
its route.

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
