# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-dd, north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-bs, its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The figures below come from the shard of run shard-bs (the layout of
commit `aa52c17`) and the top of run top-dd on its views (the layout of
commit `e9be1f4`), recorded in `runs/2026-12-24-eleventh-pass.rst` and
`runs/2026-12-24-twelfth-pass.rst` and in `runs/runs.csv`. Later commits
change documents, open items and bench cases, not the RTL or the flow.
The shard routes clean and misses setup by 36.0 ps in sign-off. The top
routes with 2,457 violations left and misses setup by 547.4 ps and hold by
138.9 ps at FF. The misses are listed below and in `signoff/pending`.

## Targets and results

Flow timing is at SS with the platform's extraction rules, 5% derates and
25 ps of setup uncertainty; SRAM arcs rest on their typical-only model, so
those figures are estimates. The sign-off command's figures come from its
runs on these builds (below); `runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -36.0 ps in func and bist (30 ends), -6.6 ps in shift (sign-off); -48.7 ps in the flow | -547.4 ps at SS, -424.7 ps at TT, -347.4 ps at FF (sign-off): the feed buffers' read data across two shards into the south end's output stages; output setup -310.3 ps; min period at `u_shard0/clk` -48.7 ps |
| hold, routed | 0 at every corner | met at SS, TT and FF (sign-off) | -11.3 ps at SS (1 end), -95.6 ps at TT, -138.9 ps at FF (2,167 ends): the event inputs into the parser's first beat register; shift -88.8 ps at SS into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's routing and lvs pass | 2,457 router violations after the ECO (796 after the route); sign-off finds 110 shorts and 39 of 43 routing items failing |
| SLVT share of cells | at most 28% | 22.8% (189,856 cells) | 4.1% (47,612 cells) |
| utilization | 63% (accepted 60 to 70%) | 66.3% | 63.3% |
| outline | 6:1 band, channels at most 10 µm | 228.3 x 311.3 µm | 228.3 x 1,371.9 µm (6.01:1) |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 146,200 at two walk engines | 35,863 |
| event to first message | at most 16 cycles | 15 cycles: accept 13, a fill of one order, of two orders at a level and over three levels all 15 (`+test=workload`) | |
| shard event rate | one event per two cycles (500 per 1,000) | 500 on accepts alone over 1 to 16 levels, on ids 255 apart and on 21 random draws (`make accept-levels`), on accepts of consecutive and random ids (`make accept-rate`), on amends in place and on cancels; 323 on amends that move an order, 307 on moves within one level bank and 493 on a mix (`make amend-rate`, listed) | |
| long sweep | about one delta a cycle | 835 per 1,000 cycles, counted from the first delete, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.450% on VDD and 0.439% on VSS against the shard's 0.4%, which misses (sign-off on run shard-bs, 37.0 mW in the peak window of `dut.u_shard0`) | 2.075% on VDD and 2.011% on VSS against the top's 2.0%, which misses narrowly (sign-off on run top-dd, 172.46 mW with each shard copy at the 37 mW of the shard's own run); worst at the strip's south-west channel drivers |
| RTL coverage of the bench | 90% of lines and branches | passes (sign-off's coverage check on the bench of commit `ce377fc`; `make coverage` in CI) | passes (the same) |
| mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%) and 19 of 20: pass (sign-off on the bench of commit `ce377fc`) | 26 of 30 (86.7%) and 15 of 20: pass (the same bench) |

## Sign-off

The sign-off command (signoff 1.6d) ran in parts with `--only`, each with
its own output folder, on the builds of shard-bs and top-dd. A whole run
did not fit the session: the shard's timing audits behind its sdc, clocks
and constrained checks read about 200 ports an hour (926 ports in three
modes), and the top's drc took two to three minutes for each of 621
windows on run top-db. Excerpts of the console output stand in
`runs/signoff/`.

- Shard (shard-bs): rtl (5 of 75,464 compare points, bits of the write buffer's free-entry state, rest on 20,000 random cycles), lvs, macros, power (37.0 mW), electrical, parasitics, corners and routing pass; in the eleventh pass lock, design, size, placement, structure, grid, equiv and crossings passed on the same RTL and layout, and on the present bench gatesim (24 of 24) and coverage pass, and sign-off's bench passes in CI. Slack is open (setup -36.0 ps in func and bist, -6.6 ps in shift, hold met). Ir fails the new 0.4% share. Mutants pass on this pass's bench (26 of 30, 19 of 20), and drc passes (148 of the die's 736 windows, as the check draws them). Clocks, sdc, constrained, exceptions, levels, goals, faults and record were not run.
- Top (top-dd): placement, size, structure, grid, macros, equiv, crossings, parasitics and corners pass. Slack (23 of 72 items), electrical (2,414 pins over the slew limit at SS), routing (39 of 43 items) and lvs (110 shorts) are open. Power passes (172.46 mW, each shard copy at the 37 mW of the shard's own run) and ir fails narrowly (2.075% on VDD, 2.011% on VSS, against 2.0%). Mutants pass (26 of 30, 15 of 20). Coverage passes on the present bench, and sign-off's bench passes in CI. Rtl passes (every compare point proved), and gatesim (24 of 24). Drc, clocks, sdc, constrained, exceptions, levels, goals, faults and record were not run on this layout.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-bs and top-dd unless the row says
otherwise:

| Check | Result |
|---|---|
| the shard's event rate on accepts alone (`make accept-rate`, in CI) | passes: 500 accepts per 1,000 cycles on consecutive ids and 500 on random ones |
| the shard's event rate on accepts alone over 1 to 1,024 levels, 21 draws (`make accept-levels`, in CI) | passes: 500 in every draw |
| the shard's event rate on amends and cancels over a book at rest (`make amend-rate`, in CI) | fails (listed): 323 on amends that move an order, 307 on moves within one level bank and 493 on a mix; 500 on amends in place and on cancels |
| long sweeps and purges of one shard in RTL from each of the 128 reorder buffer start places, at 7 and 2 walk engines (`make shard-bench`) | passes at both engine counts |
| utilization and SLVT (`make level-report`) | pass (66.3% and 63.3%, 22.8% and 4.1%); the port-skew report of the same target bounds nothing and was not run on this layout |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-bs): layout passes, setup -48.7 ps in func and bist and -27.3 ps in shift, hold met (listed); top (top-dd): 2,457 router violations, func setup -607.2 ps and hold -138.1 ps on the router's extraction, shift hold -138.1 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | both equivalent (167 s and 184 s) |
| scan shift through every chain, four-state reset, and BIST on every macro at once through the TAP, on both final netlists (`make scan-sim-shard`, `scan-sim-top`, `reset-sim`, `bist-sim`) | pass (17 s, 31 s, 7 s and 9 s) |
| flat timing of the top with the shard's netlist and SPEF in its four places (`make flat-timing`, on sign-off's SS extraction of the top) | fails (listed): func setup -547.4 ps at SS and -347.3 ps at FF, hold -15.1 ps at SS and -128.4 ps at FF (event inputs), shift hold -89.3 ps at SS and -128.4 ps at FF; 20 scan inputs of chain heads unconstrained in func and bist and 5 reset registers in shift |
| the two levels' IR sum (`make ir-sum`, on the reports of this pass's power runs) | fails (listed): 3.16% on VDD and 3.06% on VSS at 1.25 times peak, against 3% |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `shard-bench-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written. The amend-rate and accept-levels cases failed on
the tenth pass's RTL. In this pass the bad-input targets were not run again.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. The eighth pass mended seven defects (commits `e1aa18e` to
`f9321dc`, listed in its run record), the ninth one (the record bank of
every way is the parity of the whole order id, `3c5485d`), the tenth the
record write buffer's clean copies (`ab84dcd`). The eleventh has the record
write buffer write every bank in a cycle (`b7159a1`, `3fa1483`,
`a826009`), the level write queue hold a level once in 8 entries and write
them in any order (`4ebed0e`), and the head's stash read a select of its
own (`aa52c17`). Accepts alone, amends in place and cancels reach 500
events per 1,000 cycles (`make accept-levels`, `make amend-rate`); amends
that move orders between levels still miss (listed).

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size with a clock gate in every unit, the reference model
and the self-checking testbench (twelve runs in sign-off and the rate runs
beside them), the shard's own bench at seven and two walk engines,
constraints for the func, shift and bist modes at both levels, and the flow
from RTL to GDS at both levels in `make`: synthesis, the shard's pins from a
committed file (`flow/mbo_shard/pins.tcl`), scan chains stitched by location
with their pins in their strips, placement, clock trees (SRAMs and shards
hung on the register tree through buffers of their own; at the top, the end
strips' branches and the far shards' clocks leave the strip through a driver
and cross the inner shard on M7, routed first and held near their shortest
length), routing with setup repair alone ahead of it, an ECO round on an
OpenROAD extraction that equals sign-off's, the shard's hold stage at SS
and FF together, hand-off, the shard's views from its routed layout (one
corner a run), the bump map and its feed points, and the GDS merge. The
shard routes clean. The top's hold stage (`make hold-top`) stays in the
tree, outside the build, and runs at commit `e9be1f4` on the ECO's layout.

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The shard misses setup by 36.0 ps in sign-off (30 ends in func) and
  6.6 ps in shift, against 14.9 ps before the eighth pass's mends. The worst
  path runs from the front end's stage M register into its stage U
  register. Behind it the level and record banks' read and write paths
  stand 20 to 40 ps short on both sides, so moving the SRAMs' clocks cannot
  mend them, and the slack of these paths moves by about 40 ps between
  placements of nearly equal netlists.
- The shard's static drop, 0.450% on VDD and 0.439% on VSS, misses the
  0.4% share that the locked limits now give it; the worst point is a clock
  buffer near the shard's north edge. The grid was not changed.
- The top does not route clean: 2,457 router violations after the ECO,
  1,899 of them in the north end, where the event pins' wires and the event
  inputs' delay cells crowd M2 to M6, and 460 at the strip's north edge.
  Sign-off finds 110 shorts there.
- The top's setup: the feed buffers' read data cross two shards in one
  cycle into the south end's output stages (-547.4 ps at SS). A register
  stage at each crossing is the remedy; it changes the RTL and the plan and
  is not built. The slew misses (2,414 pins) lie at the far ends of the
  runs over the shards.
- The top's hold: sign-off puts the north end's registers late against the
  mean clock arrival, because their clock crosses `u_shard3` on M7, and the
  event inputs miss hold by 95.6 ps at TT and 138.9 ps at FF. The ECO
  repairs hold at SS alone; a hold stage at SS and FF found no room for
  the delay cells in the north end and left its route above 66,000
  violations. A branch to the end strips off the shards' M7, or more rows
  in the north end, were not tried.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23). A purge holds
  every event of its shard until its last level is walked.
- The power window of the workload holds the peak (every shard's engines
  busy, both feeds streaming) for 108 cycles only, since the feeds then
  drain their buffers faster than the sequencer can fill them.
- Size: the shard synthesizes to 146,200 cells, over the plan's 71,000.
- Amends that move orders between levels of a book at rest reach 323
  events per 1,000 cycles, and 307 when both levels lie in one level bank,
  and a mix of moves, amends in place, accepts and cancels 493, against the
  interface's 500 (`make amend-rate`, listed): most records of a sparse table
  lie in way 0, whose two banks carry about six accesses for each move while
  the lookups claim one of them in every issue cycle.
- The assertions on the record write buffer and the level write queue
  (`tb/shard_checks.sv`) run only in the coverage build, since sign-off's
  design check rejects a bench that binds into the design, and the mutants
  check runs a flattened netlist of the shard, where they find no module.
- The cancel-rate case of the top's bench (`+test=table_full`) reads exactly
  500 cancels per 1,000 cycles on the present RTL, with no margin.
- Weaknesses found by reasoning, probes or review and listed with their
  cause: the 30-bit arrival count wraps after 2^30 joins (R19); the reorder
  buffer's step past a level's last slot and its
  one-cycle beat wait are not in the ordering model; the front end's
  sweep-start assumptions have no assertion; several bench cases reach
  their states through exact counts or the RTL's present arbitration; the
  BIST restart case cannot tell the two tests' flags apart; random traffic
  has no quantity-0 orders; the TAP's power-up states are covered only by a
  scratch bench; the port-skew report bounds nothing; `make coverage`
  reports on a run that ends in BENCH FAIL without failing itself; the
  pipeline model has no clean copies in its write buffer, whose drop on an
  engine's bank write rests on the engines being the only other writers in
  operation.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the three event-rate runs, the shard's own bench at two and seven engines with its
bad-input run, the flow at full size through detailed routing and the ECO
at each level, the flow's own checks and
the equivalence of each level's last netlist, the early sign-off on both
routed layouts, and the layout and SLVT checks, in three groups of steps
side by side, and ends with a line counting the steps that passed, failed
and are open. A step of the project's own checks whose name is listed in
`signoff/pending` counts as open; the flow checks list their router
violations and slack under keys of their own, with the figure they allow.
A clean clone of commit `b3b06fd` ran it with an empty HOME in 41 minutes,
on the machine's CI cache (the shard's stages unchanged, the top's from the
route on run again): 17 steps passed, none failed, and amend-rate is open.
The commits after it change documents, open items and the top's power
settings; with those, the top's lock and design checks ran again and pass.
Results of long runs stay in
`/var/cache/celadon-ci` between runs, and a stage runs again only when the
content of its inputs changes.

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

