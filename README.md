# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-da (ninth pass), north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-bq (ninth pass), its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The shard routes clean and misses setup by 21.0 ps in sign-off; the top's
detailed route ends with 1,858 violations, it meets hold at SS and misses
it by 16.9 ps at FF, and its setup misses by far more. The misses are
listed below and in `signoff/pending`.

## Targets and results

The figures come from the ninth pass (record in
`runs/2026-12-23-ninth-pass.rst`): the shard of run shard-bq, the layout of
commit `3c5485d`, and the top of run top-da, the layout of commit `4fcde79`
on shard-bq's views (`runs/runs.csv`). Later commits change only the bench's
accept-only run, checks, documents and open items. Flow timing is at SS
with the platform's extraction rules, 5% derates and 25 ps of setup
uncertainty; SRAM arcs rest on their typical-only model. The sign-off
command's figures come from its runs on those builds (below);
`runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -21.0 ps in func and bist, -6.9 ps in shift (sign-off); -22.1 ps in the flow | -975.6 ps (sign-off): the event inputs into the parser's first beat register, behind their hold cells; the feed buffers' read data across two shards -734.9 ps at TT |
| hold, routed | 0 at every corner | met at SS, TT and FF (sign-off) | met at SS, -5.3 ps at TT, -16.9 ps at FF (scan inputs of the strip's dispatch registers); shift -92.7 ps at SS into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's routing and lvs pass | 1,858 router violations (top-da); 3,247 in the seventh pass (top-cs) |
| SLVT share of cells | at most 28% | 22.0% (157,274 cells) | 2.7% (51,562 cells) |
| utilization | 63% (accepted 60 to 70%) | 66.2% | 65.0% |
| outline | 6:1 band, channels at most 10 µm | 218.8 x 295.7 µm | 218.8 x 1,313.3 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,899 at two walk engines | 35,873 |
| event to first message | at most 16 cycles | 15 cycles: accept 13, a fill of one order, of two orders at a level and over three levels all 15 (`+test=workload`) | |
| shard event rate | one event per two cycles (500 per 1,000) | 500 on accepts and cancels of consecutive ids over four levels and of ids 8, 16 and 32 apart, 502 on random ids over few levels (`+test=workload`); 485 with one-order fills on other instruments beside them (`+test=sweep`); accepts alone over four levels 334 (consecutive ids) and 367 (random ids), which misses (`make accept-rate`) | |
| long sweep | about one delta a cycle | 835 per 1,000 cycles, counted from the first delete, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.33% on VDD and 0.30% on VSS against the shard's 0.4% (sign-off on run shard-bq, peak window of `dut.u_shard0`) | 1.82% on VDD and 1.85% on VSS against the top's 2.0% (sign-off on run top-da, 163.6 mW with each shard copy at 34.6 mW) |
| RTL coverage of the bench | 90% of lines and branches | sign-off's coverage check passes at both levels (runs shard-bq and top-da) | |
| mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%) and 18 of 20 in control logic (sign-off on run shard-bq) | 25 of 30 (83.3%), one short, the same five survivors as on the eighth pass's bench; the control draw passes (sign-off on run top-da) |

## Sign-off

The sign-off command (signoff 1.6d) ran on the builds of shard-bq and
top-da in a checkout of commit `f41ba10`, whose flow and RTL are those of
the layout. The shard ran whole (with `--record`). The top ran in parts, each with its own output folder, so that the machine's memory held them beside the shard's run: drc alone, power and ir, and the other checks but record and levels. Excerpts of the console output stand in
`runs/signoff/`.

- Shard (shard-bq, whole run): design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, parasitics, corners, bench, coverage, power, ir (0.33% and 0.30%), gatesim (24 of 24), drc and mutants pass; frozen, rebuilt, lock and antenna have nothing to judge. It fails on slack (setup -21.0 ps at SS in func and bist, -6.9 ps in shift; hold met at every corner) and electrical (54 pins over the slew limit at SS on a branch of the scan enable's tree). Its clocks, sdc, constrained and exceptions pass, levels, goals and faults have nothing to judge, and record wrote the run's 30 figures to `runs/signoff.csv`. The run's verdict was SIGNOFF FAIL, because the electrical row was not yet in `signoff/pending`.

- Top (top-da, in parts): design, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, bench, coverage, gatesim (24 of 24), power (163.6 mW) and ir (1.82% and 1.85% against 2.0%) pass. It fails on drc (197 rule hits, 190 of them in the north end), lvs (50 shorts, no open), routing (31 of 35 items, 2,194 rule violations), electrical (2,364 pins over the slew limit at SS), slack (setup -975.6 ps at SS, output setup -231.8 ps, min period at `u_shard0/clk` -16.0 ps, hold -5.3 ps at TT and -16.9 ps at FF, shift hold -92.7 ps) and clocks (port registers up to +192.6 ps from the mean). It fails on mutants too (25 of 30 in the all draw, the control draw passes); goals passes and faults has nothing to judge. Levels and record were not run on the top.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-bq and top-da (ninth pass) unless
the row says otherwise:

| Check | Result |
|---|---|
| the shard's event rate on accepts alone (`make accept-rate`, in CI) | fails as listed: 334 accepts per 1,000 cycles on consecutive ids and 367 on random ones, against 500 |
| long sweeps and purges of one shard in RTL from each of the 128 reorder buffer start places, at 7 and 2 walk engines (`make shard-bench`, 16 s) | passes at both engine counts (CI) |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (66.2%, 65.0%) and SLVT (22.0%, 2.7%) pass; port registers lie -10.0 to +12.7 ps from the mean at SS in the shard, and -170.4 to +91.8 ps at the top on the flow's own extraction; this report bounds nothing, and sign-off's clocks check judges the skew |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-bq): layout passes, setup -22.1 ps in every mode on the reorder buffer's beat registers to `ret_data` (listed; sign-off meets those outputs); top (top-da): 1,858 router violations (listed), and on the flow's extraction func setup -1,061.9 ps with hold met, shift hold -73.1 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | not run apart from sign-off on this layout; sign-off's equiv check passes at both levels |
| scan shift through every chain, four-state reset, BIST through the TAP (`make scan-sim-shard`, `scan-sim-top`, `reset-sim`, `bist-sim`), flat timing (`make flat-timing`) and the two levels' IR sum (`make ir-sum`) | not run on this layout (they passed, and flat timing failed, on the eighth pass's layouts, runs shard-bp and top-cx) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `shard-bench-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written. The new `accept-rate` check fails on the present
RTL. In this pass `shard-bench-bad` ran in CI and failed as it must; the
others were not run again.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. The eighth pass mended seven defects (commits `e1aa18e` to
`f9321dc`, listed in its run record). This pass mends one: identifiers that
step by 8 or more shared a record bank, and the bank of every way is now the
parity of the whole order id (`3c5485d`), with the workload's cases of ids
8, 16 and 32 apart, which failed before it.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size with a clock gate in every unit, the reference model
and the self-checking testbench (twelve runs in sign-off and the accept-only
run beside them), the shard's own bench at seven and two walk engines,
constraints for the func, shift and bist modes at both levels, and the flow
from RTL to GDS at both levels in `make`: synthesis, the shard's pins from a
committed file (`flow/mbo_shard/pins.tcl`), scan chains stitched by location
with their pins in their strips, placement, clock trees (SRAMs and shards
hung on the register tree through buffers of their own; at the top, the end
strips' branches and the far shards' clocks leave the strip through a driver
and cross the inner shard on M7, and every group is balanced to within
10 ps on estimates), routing, an ECO round on extracted parasitics where the
route is clean, the shard's hold stage at SS and FF together, hand-off, the
shard's views from its routed layout (one corner a run), the bump map and
its feed points, and the GDS merge. The shard routes clean.

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- Accepts alone over a few levels: 334 and 367 per 1,000 cycles against 500
  (`make accept-rate`). Each accept leaves its record and a pointer change
  of its level's old tail record in the record write buffer, the change is
  read and merged before it is written, and the buffer's ports fire only in
  banks that the lookups have not claimed. No mend is built.
- The shard misses setup by 21.0 ps in sign-off (109 ends), against 14.9 ps
  before the eighth pass's mends. The worst paths run from a level or
  record bank's read data (240 ps from the clock) through 550 to 600 ps of
  logic into the records' engine read register and the dispatcher's group
  registers. Placements of nearly equal netlists put these paths anywhere
  from -14.1 to -57.5 ps, so no single mend costs the slack.
- The top does not route clean: 1,858 violations (top-da), most of them
  among the end strips' hold cells. With the shard's pins fixed the first
  global route has one short gcell edge, where the eighth pass's had 1,670.
  The route stage's estimates are the platform's wire values, which give
  the hold repair clock runs close to sign-off's; read with the extraction
  rules they gave 557 violations (top-cy) and hold -112.6 ps at SS.
- The top's setup: the event inputs lose 975.6 ps to their hold cells in
  sign-off, and the parser's first beat register and the feed buffers' read
  data each cross two shards in one cycle to their next register. A
  register stage at each crossing is the remedy; it changes the RTL and the
  plan and is not built.
- The top's hold and clocks: sign-off reads each end strip's clock run over
  a shard at about 400 ps, the flow's extraction at about 190 ps. Both give
  the run's 300 µm of M7 about 3.7 kohm, the wider clock rule
  notwithstanding, and sign-off places the neighbours' coupling behind that
  resistance. Hold is met at SS and misses by 5.3 ps at TT and 16.9 ps at FF
  on scan inputs in the strip; shift hold misses by 92.7 ps into
  `u_shard3`.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23). A purge holds
  every event of its shard until its last level is walked.
- The power window of the workload holds the peak (every shard's engines
  busy, both feeds streaming) for 108 cycles only, since the feeds then
  drain their buffers faster than the sequencer can fill them.
- Size: the shard synthesizes to 121,899 cells, over the plan's 71,000.
- Weaknesses found by reasoning, probes or review and listed with their
  cause: the 30-bit arrival count wraps after 2^30 joins (R19); identifiers
  that step by 2^j - 1 or 2^j + 1 (255, 257) keep one record bank for up to
  2^j ids; the reorder buffer's step past a level's last slot and its
  one-cycle beat wait are not in the ordering model; the front end's
  sweep-start assumptions have no assertion; several bench cases reach
  their states through exact counts or the RTL's present arbitration; the
  BIST restart case cannot tell the two tests' flags apart; random traffic
  has no quantity-0 orders; the TAP's power-up states are covered only by a
  scratch bench; the port-skew report bounds nothing; `make coverage`
  reports on a run that ends in BENCH FAIL without failing itself.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the accept-only rate run, the shard's own bench at two and seven engines with its
bad-input run, the flow at full size through detailed routing and, on a
route without violations, the ECO at each level, the flow's own checks and
the equivalence of each level's last netlist, the early sign-off on both
routed layouts, and the layout and SLVT checks, in three groups of steps
side by side, and ends with a line counting the steps that passed, failed
and are open. A step of the project's own checks whose name is listed in
`signoff/pending` counts as open; the flow checks list their router
violations and slack under keys of their own, with the figure they allow.
A clean clone of commit `7c4f2f3` passed it in 36 minutes with both levels'
flows run again, and its builds repeated runs shard-bp and top-cx exactly.
A clean clone of commit `d036616` (later commits change only documents and
open items) passed it with an empty HOME in 38 minutes on the warm cache,
its flows repeating runs shard-bq and top-da: 15 steps passed, none failed,
and the new accept-only rate step (`make accept-rate`) is open. Results of long runs stay in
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
