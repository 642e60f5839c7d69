# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-ca, north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-ar, its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The shard routes clean and misses setup by 67.0 ps; the top's detailed
route still ends with violations around the feed buffers. The misses are
listed below and in `signoff/pending`.

## Targets and results

Figures come from the third pass (runs shard-ar and top-ca in
`runs/runs.csv`, record in `runs/2026-12-21-third-pass.rst`): the CI build
of commit `8e42464` in a clean clone, whose shard came out as run shard-ar
to the picosecond, from the RTL of commit `03b1054`. Flow timing is at SS
with the platform's extraction rules, 5% derates and 25 ps of setup
uncertainty; SRAM arcs rest on their typical-only model. The sign-off
command's figures come from its whole runs on the second pass's layouts
(shard-am, top-bl), from its slack, electrical and IR checks on
shard-ar, and from its slack and electrical checks on top-ca;
`runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -67.0 ps in func, shift and bist (TNS -46.3 ns): `scan_out[2]` and the reorder buffer's registers | -416.7 ps func and bist on placement estimates (the route stage's report), since the extraction refuses the routed layout |
| hold at SS, routed | 0 | +1.1 ps | -5.7 ps (estimates) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations on M2-M6 | 7,358 router violations |
| SLVT share of cells | at most 28% | 12.8% (157,038 cells) | 2.5% (51,420 cells) |
| utilization | 63% (accepted 60 to 70%) | 65.1% | 65.0% |
| outline | 6:1 band, channels at most 10 µm | 218.9 x 295.9 µm | 218.8 x 1,313.3 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,783 at two walk engines | 35,899 |
| event to first message | at most 16 cycles | 15 cycles (accept 13, fill 15), the bench's `+test=workload` | |
| shard event rate | one event per two cycles (500 per 1,000) | 503 on accepts and cancels over few levels; 489 with one-order fills on other instruments beside them (R12, the bench's `+test=sweep`, on the RTL) | |
| long sweep | about one delta a cycle | 841 per 1,000 cycles, the bench's `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | the shard's own drop 0.315% on VDD and 0.344% on VSS against its 0.6% (sign-off's IR check on run shard-ar; 0.682% before the M5 straps went to half the pitch) | not judged: the top's whole run of top-bl was killed before its IR check |
| RTL coverage of the bench | 90% of lines and branches | 99.1% of lines, 98.2% of branches (`doc/coverage.rst`) | |

## Sign-off

The sign-off command ran whole on the routed shard of run shard-am
(`signoff run signoff/mbo_shard.toml -j 4`) and on the routed top of run
top-bl (`-j 2`, side by side with the shard's), in the second pass.
Excerpts of their console output stand in `runs/signoff/`. The top's run was
killed by the kernel's out-of-memory handler after its corners check, so
its power, IR, drc, routing, rtl, macros, bench, coverage, mutants, gate
simulation, clocks, levels, goals and record checks have no result. The
shard's run had not ended after 5 h 17 min, in a timing step of the bist
mode; the checks without a line in its excerpt have no result.

- Shard (shard-am): lock, size, design, placement, structure, grid, equiv,
  crossings, lvs, macros, parasitics, corners, routing, drc and power pass
  (25.9 mW in the workload's window). It failed on slack (setup -86.6 ps
  at SS on port paths; hold -11.1 ps at TT and -18.7 ps at FF on input
  ports), electrical (18 pins over the slew limit, three scan outputs
  straight from a register), IR (0.682% on VDD against 0.6%), and on the
  sweep run's R12 miss in bench, coverage, mutants and gate simulation. The
  rtl check cannot read the shard's RTL (a 'tool:' row; the project's
  equivalence run stands in).
- Shard (shard-ar, the third pass; slack, electrical and IR checks alone,
  `--only slack,electrical,ir -j 3`): setup -43.0 ps at SS (an engine's job
  register into the reorder buffer's message registers, 1,747 ends; -0.4 ps
  on two input ports in shift), output setup -27.5 ps at `scan_out[2]` alone
  (332 outputs missed in shard-am), hold -1.6 ps at TT on four scan hops and
  -12.8 ps at FF on 125 ends (the level queue into a bank's address, engine
  scan hops), while the input ports' hold misses are gone. 39 pins are over
  the slew limit at SS, worst 0.458 ns at a slew buffer's input and 0.416 ns
  at scan enable pins of the stash. IR passes: 0.315% on VDD and 0.344% on
  VSS against 0.6% (0.682% and 0.672% in shard-am).
- Top (top-ca; slack and electrical checks alone, `-j 2`, 21 minutes):
  func setup -539.6 ps at SS (feed buffer 1's read data into an output
  stage; -692.0 ps in top-bl), hold -119.5 ps at SS and -160.0 ps at FF on
  event inputs into the parser, shift hold -155.0 ps into `u_shard0`'s scan
  inputs (-284.8 ps in top-bl), min period at `u_shard0/clk` -59.2 ps, and
  1,885 pins over the slew limit (2,156 in top-bl), on sign-off's own
  extraction of the faulty route.
- Top (top-bl): lock, size, structure, design, equiv, grid, placement,
  crossings and corners pass. lvs (216 shorts, one open), parasitics (that
  open net), electrical (2,156 pins over the slew limit, worst 1.519 ns) and
  slack (func setup -692.0 ps at SS, hold -65.9 ps at FF on event inputs,
  shift hold -284.8 ps into `u_shard0`'s scan inputs) fail on the unrouted
  layout.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-ar and top-ca:

| Check | Result |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists (4 chains of 22,271 flops in the shard, 20 through the top) |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes |
| flat timing across the hierarchy (`make flat-timing`) | cannot run: the top has no SPEF of the flow's own, since its extraction refuses the layout (listed) |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (65.1%, 65.0%) and SLVT (12.8%, 2.5%) pass at both levels (CI's layout and SLVT checks); port-register skew was last measured on run shard-am (-11.4 to +14.4 ps); the top's skew needs its SPEF (listed) |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | cannot run: the top has no IR figure (listed) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard: layout passes, setup -67.0 ps in every mode (listed), hold +1.1 ps; top: 7,358 router violations, no SPEF, and on estimates setup -789.9 ps and hold -37.3 ps (func), shift hold -63.1 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal (96 s); top proved equal (188 s) |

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
shards hung on the register tree through buffers of their own; at the top,
the strip's tree built without the end strips, whose branches, like the far
shards' clocks, leave the strip through a driver and cross the inner shard
at double width and spacing, and every group balanced to within 10 ps),
routing, an ECO round on extracted parasitics, hand-off, the shard's views
from its routed layout (one corner a run), the bump map and its feed points,
and the GDS merge. The shard routes clean at both its routing stages, with
hold met at SS in every mode, and its input ports meet setup since it takes
70 ps of their hold from the top (`doc/plan.rst`, Timing).

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The top does not route: its detailed route ends with 7,358 violations
  (run top-ca), most within 40 µm of feed buffer 0's south-west corner and
  in the south end. Each output bit's incoming mux takes both feed buffers'
  read data and stands above its pin, so the read data of both buffers
  spread along the strip's south rows under feed buffer 0. Channels sized
  to their repeaters gave the strip 3.5 µm more; every way tried of moving
  that spread elsewhere was worse at global route (the record of the third
  pass lists them), and the count varies from run to run (2,026 to 8,693 on
  the second pass's floorplan). The extraction refuses the layout, so the
  top's figures rest on placement estimates, and no ECO runs on it.
- The top's timing: sign-off's own extraction of the faulty route (run
  top-ca) reads func setup -539.6 ps at SS, on the feed buffers' read data
  into the output stages, hold -119.5 ps at SS and -160.0 ps at FF on event
  inputs into the parser, shift hold -155.0 ps into `u_shard0`'s scan
  inputs, and 1,885 pins over the slew limit. On placement estimates the
  flow check reads func setup -789.9 ps, on the event valid's way into the
  strip and back to the north end through the channels' repeaters, and
  -451.0 ps from `rst_n` to `ev_tready`; the feeds' count and select logic
  in the south end sits behind two wires over the shards (-245.6 ps at the
  tree stage). The flow repairs hold at SS on estimates alone.
- The shard misses setup by 67.0 ps in every mode by the flow's timing and
  by 43.0 ps by sign-off's (run shard-ar): the reorder buffer's registers
  behind the slow buffers that the ECO's slew repair adds after its timing
  repair, and `scan_out[2]`, whose chain's last register drives three loads
  and the port buffer. A second timing repair after the slew repair (run
  shard-as) left its ECO route unsettled and was not kept. Hold misses by
  12.8 ps at FF on 125 internal ends, since the flow repairs at SS alone.
- The shard's slew: 39 pins over 0.32 ns at SS (worst 0.458 ns), among them
  scan enable pins that the ECO's repair with the enable free did not
  reach.
- Rate beside fills (design review R12): a shard took 179 to 181 events per
  1,000 cycles when accepts alternated with one-order fills on other
  instruments. A fill now waits only for writes and walks of its own
  instrument, sweeps of different instruments walk side by side, and the
  RTL's sweep run passes at 489. The netlists of runs shard-am and shard-ar
  predate the change, so the gate simulations, coverage and mutation checks
  that failed on it are still to be run again. With two engines a fill over
  several levels still holds other instruments until its last level has an
  engine (R23).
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
bench), coverage, the flow at full size through detailed routing and, on a
route that extracts, the ECO at each level, the flow's own checks and the equivalence of each
level's last netlist, the early sign-off on both routed layouts, and the
layout and SLVT checks, in three groups of steps side by side, and ends with
a line counting the steps that passed, failed and are open. A clean clone of
commit `8e42464` passed it in 53 minutes (13 steps passed, the top's flow
check open), over the 30 minutes that CI should keep to: the flow at full
size is most of it. Results of long runs stay in `/var/cache/celadon-ci`
between runs, and a stage runs again only when the content of its inputs
changes: a clean clone of commit `56ef102`, whose top tree stage ran again
for a changed comment and came out the same, passed in 42 minutes, most of
it the early sign-off runs. Later commits change only documents.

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
