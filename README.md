# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-db (tenth pass), north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-br (tenth pass), its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The figures below are the tenth pass's (runs shard-br and top-db) unless a
line names the eleventh (runs shard-bs and top-dc, record in
`runs/2026-12-24-eleventh-pass.rst`). In the eleventh pass the shard's
write structures reach the interface's event rate on accepts, amends in
place and cancels (moving amends stay short, listed), the shard routes clean
at -48.7 ps in the flow, and the top's new flow (hold after the route, on an
OpenROAD extraction equal to sign-off's) left 23,825 router markers on the
longer band of the new shard; the top's layout checks and most of the
shard's layout checks did not run on that pass's layouts. The misses are
listed below and in `signoff/pending`.

## Targets and results

The figures come from the tenth pass (record in
`runs/2026-12-23-tenth-pass.rst`): the shard of run shard-br and the top of
run top-db on shard-br's views, both the layout of commit `ab84dcd`
(`runs/runs.csv`). Later commits change documents, open items, the shard's
power figure in the top's sign-off settings and the shard's write-back
structures in RTL, which no layout has yet. Flow timing is at SS
with the platform's extraction rules, 5% derates and 25 ps of setup
uncertainty; SRAM arcs rest on their typical-only model. The sign-off
command's figures come from its runs on those builds (below);
`runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -42.3 ps in func and bist, -8.8 ps in shift (sign-off); -48.5 ps in the flow | -2,267.0 ps (sign-off): the feed buffers' read data across two shards into the south end's output stages, behind the route stage's delay cells; -753.8 ps at FF |
| hold, routed | 0 at every corner | met at SS, TT and FF (sign-off) | -3.0 ps at SS, -21.3 ps at TT, -32.5 ps at FF (the parser's beat registers into its directory macros, scan inputs of the sequencer's queue); shift -104.9 ps at SS into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's lvs passes; its routing check had not ended when the run was stopped | 2,371 router violations (top-db); 1,858 in the ninth pass (top-da), 3,247 in the seventh (top-cs) |
| SLVT share of cells | at most 28% | 24.1% (183,550 cells) | 2.8% (49,557 cells) |
| utilization | 63% (accepted 60 to 70%) | 67.5% | 64.5% |
| outline | 6:1 band, channels at most 10 µm | 223.8 x 303.8 µm | 223.8 x 1,342.7 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 134,731 at two walk engines | 35,863 |
| event to first message | at most 16 cycles | 15 cycles: accept 13, a fill of one order, of two orders at a level and over three levels all 15 (`+test=workload`) | |
| shard event rate | one event per two cycles (500 per 1,000) | 500 on accepts and cancels of consecutive ids over four levels and of ids 8, 16 and 32 apart, 503 on random ids over few levels (`+test=workload`); 490 with one-order fills on other instruments beside them (`+test=sweep`); 500 on accepts alone over four levels, on consecutive and on random ids (`make accept-rate`) | |
| long sweep | about one delta a cycle | 835 per 1,000 cycles, counted from the first delete, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.37% on VDD and 0.39% on VSS against the shard's 0.4% (sign-off on run shard-br, peak window of `dut.u_shard0`) | 2.02% on VDD and 3.02% on VSS against the top's 2.0%, which misses (sign-off on run top-db, 172.07 mW with each shard copy at 36.7 mW); worst at the strip's south edge among the route stage's packed cells |
| RTL coverage of the bench | 90% of lines and branches | sign-off's coverage check passes on the shard (run shard-br); the top's was not run in this pass | |
| mutants caught | 85% of 30, 70% of 20 in control logic | 25 of 30 (83.3%), one short, and the control draw passes (sign-off on run shard-br); a bench case since catches one more survivor on a hand-mutated copy (`signoff/pending`), not yet rerun | 24 of 30 and 15 of 20 in the last run; bench cases since catch two more survivors on hand-mutated copies, not yet rerun |

## Sign-off

The sign-off command (signoff 1.6d) ran on the builds of shard-br and
top-db in the checkout of commit `ab84dcd`, whose flow and RTL are those of
the layout. The shard ran whole (with `--record`). The machine's memory
held the shard's whole run and only one part of the top's at a time: three
attempts of the top's other checks beside the shard's run were ended for
memory, and the top ran in parts with their own output folders. Excerpts
of the console output stand in `runs/signoff/`.

- Shard (shard-br, whole run): lock, design, size, equiv, rtl (3 of 73,562 compare points, bits of the write buffer's free count, rest on 20,000 random cycles), structure, crossings, placement, macros, grid, lvs, parasitics, corners, bench, coverage, power, ir (0.37% and 0.39% against 0.4%), gatesim (24 of 24) and drc pass; frozen, rebuilt and antenna have nothing to judge. Slack is open as listed: setup -42.3 ps at SS in func and bist (2,841 ends) and -8.8 ps in shift, hold met at every corner. Electrical meets every limit now; its one failing item asked for the ninth pass's row of slew misses to go, and it went. Mutants fail: 25 of 30 in the all draw, the control draw passes. Routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not ended when the run was stopped at 04:17, five hours in, to free the machine for CI (the timing audits behind clocks, sdc and constrained had run for two and a half hours on two modes and were about a quarter through the func mode's ports), so the run wrote no record and no verdict line; `runs/signoff.csv` still holds the ninth pass's figures.

- Top (top-db, in parts): slack, electrical, routing, lvs, corners and parasitics ran to the end in one part (-j 1): corners and parasitics pass; slack fails (23 of 72 items: setup -2,267.0 ps at SS, output setup -349.0 ps, min period at `u_shard0/clk` -48.5 ps, hold -3.0 ps at SS, -21.3 ps at TT and -32.5 ps at FF, shift hold -104.9 ps), electrical (2,489 pins over the slew limit at SS, one delay cell over its capacitance limit), routing (39 of 43 items) and lvs (199 shorts, no open). Clocks was stopped in its timing audit, and a part with the other logic, layout and project checks was ended for memory after lock, size, structure, placement, design, grid, equiv and crossings had passed. Power and ir ran in a part of their own with each shard copy at 36.7 mW (172.07 mW; ir fails with 2.02% on VDD and 3.02% on VSS against the top's 2.0%). Drc was stopped twice at two to three minutes a window over 621 windows. Bench, coverage, gatesim, mutants, sdc, constrained, exceptions, rtl, levels, goals, faults and record were not run on this layout.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-br and top-db (tenth pass) unless
the row says otherwise:

| Check | Result |
|---|---|
| the shard's event rate on accepts alone (`make accept-rate`, in CI) | passes: 500 accepts per 1,000 cycles on consecutive ids and 500 on random ones (334 and 367 before commit `ab84dcd`) |
| the shard's event rate on amends and cancels over a book at rest (`make amend-rate`, in CI) | fails (listed): 195 on amends that move an order, 333 on amends in place, 441 on cancels, 365 on a mix and 177 on moves within one level bank, against 500 |
| the shard's event rate on accepts alone over 1 to 1,024 levels, 21 draws (`make accept-levels`, in CI) | fails (listed): 10 of 21 draws below 500, from 404 over four levels on ids 255 apart to 499 |
| long sweeps and purges of one shard in RTL from each of the 128 reorder buffer start places, at 7 and 2 walk engines (`make shard-bench`, 11 s) | passes at both engine counts |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (67.5%, 64.5%) and SLVT (24.1%, 2.8%) pass; port registers lie -11.7 to +13.9 ps from the mean at SS in the shard, and -166.6 to +38.1 ps at the top on the flow's own extraction; this report bounds nothing, and sign-off's clocks check judges the skew |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-br): layout passes, setup -48.5 ps in func and bist and -39.9 ps in shift, hold met (listed); top (top-db): 2,371 router violations, func setup -2,330.8 ps and hold -1.3 ps, shift hold -77.2 ps on the flow's extraction (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | both equivalent (113 s and 161 s) |
| scan shift through every chain, four-state reset, BIST through the TAP (`make scan-sim-shard`, `scan-sim-top`, `reset-sim`, `bist-sim`), flat timing (`make flat-timing`) and the two levels' IR sum (`make ir-sum`) | not run on this layout: the machine's memory went to the sign-off runs (they passed, and flat timing failed, on the eighth pass's layouts, runs shard-bp and top-cx) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `shard-bench-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written. The `accept-rate` check failed on the RTL before
commit `ab84dcd` (334 and 367) and passes on it. In this pass `shard-bench-bad` ran in CI and failed as it must, and the accept-rate test was seen to fail on a failing log and on one without a result line; the other bad-input targets were not run again.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. The eighth pass mended seven defects (commits `e1aa18e` to
`f9321dc`, listed in its run record), the ninth one (the record bank of
every way is the parity of the whole order id, `3c5485d`). This pass mends
one more: accepts alone over a few levels filled the record write buffer
faster than it drained, and the buffer now keeps written records as clean
copies at 16 entries (`ab84dcd`), so that a pointer change of a level's old
tail record needs no bank read; the accept-only run (`make accept-rate`),
which failed before it, passes. Since then the record write buffer writes
every bank in a cycle instead of one bank of each parity, so that accepts
alone keep the shard at 500 events per 1,000 cycles over 1 to 16 levels and
on identifiers 255 apart, and the level write queue holds a level once,
writes every bank in a cycle and gives way to an amend's new-level read, so
that amends that keep their level and cancels reach 500 too (`make
accept-levels`, `make amend-rate`). Amends that move orders between levels
still miss (`make amend-rate`, listed).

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

- The shard misses setup by 42.3 ps in sign-off (2,841 ends in func), against 14.9 ps
  before the eighth pass's mends and 21.0 ps in the ninth pass. The worst
  paths run from a level or record bank's read data (240 ps from the clock)
  through 550 to 600 ps of logic into the records' engine read register, the
  front end's stage registers and the dispatcher's group registers, and the
  clock gate enables of the command queue. On run shard-br the SRAMs' clock
  pins are reached about 80 ps after the registers that their read data
  reach. Placements of nearly equal netlists put these paths anywhere from
  -14.1 to -57.5 ps, so no single mend costs the slack; this pass's larger
  buffer placed at -31.7 ps and routed at -48.5 ps in the flow.
- The top does not route clean: 2,371 violations (top-db; 1,858 in top-da),
  most of them among the end strips' hold cells. The route stage's hold
  repair found -512.7 ps (shift) and -368.1 ps before it ran, on paths into
  the south end, and filled its rows with delay cells that stand 110 to
  370 ps each once legalized; the feed buffers' read data into the south
  end's output stages then miss setup by 2,330.8 ps in the flow. The hold
  repair runs at SS alone on the platform's wire values, and the tree is
  balanced on estimates that sign-off does not share for the end strips'
  clock runs (below); a repair with both corners loaded and a tree balanced
  to those runs as sign-off reads them are the next steps, not built.
- The top's setup: the feed buffers' read data into the south end's output stages lose over 2 ns to the route stage's delay cells in sign-off (-2,267.0 ps at SS). The parser's first beat register and
  the feed buffers' read data each cross two shards in one cycle to their
  next register. A register stage at each crossing is the remedy; it
  changes the RTL and the plan and is not built.
- The top's hold and clocks: sign-off reads each end strip's clock run over
  a shard at about 400 ps, the flow's extraction at about 190 ps. Both give
  the run's 300 µm of M7 about 3.7 kohm, the wider clock rule
  notwithstanding, and sign-off places the neighbours' coupling behind that
  resistance. Hold misses by 3.0 ps at SS, 21.3 ps at TT and 32.5 ps at FF (the parser's beat registers into its directory macros' write data, and scan inputs in the strip); shift hold misses by 104.9 ps into `u_shard3`.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23). A purge holds
  every event of its shard until its last level is walked.
- The power window of the workload holds the peak (every shard's engines
  busy, both feeds streaming) for 108 cycles only, since the feeds then
  drain their buffers faster than the sequencer can fill them.
- Size: the shard synthesizes to 146,366 cells, over the plan's 71,000.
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
  Applied by hand to the RTL, the write buffer's surviving mutant of the
  order of free entries fails them on the amend-rate run alone.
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
  operation; the accept-only run stays outside the runs that the mutants
  check repeats.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the three event-rate runs, the shard's own bench at two and seven engines with its
bad-input run, the flow at full size through detailed routing and, on a
route without violations, the ECO at each level, the flow's own checks and
the equivalence of each level's last netlist, the early sign-off on both
routed layouts, and the layout and SLVT checks, in three groups of steps
side by side, and ends with a line counting the steps that passed, failed
and are open. A step of the project's own checks whose name is listed in
`signoff/pending` counts as open; the flow checks list their router
violations and slack under keys of their own, with the figure they allow.
A clean clone of commit `b42863d` ran it with an empty HOME on the warm
cache (the builds of runs shard-br and top-db): flow-shard, flow-top,
signoff-shard, signoff-top, coverage, shard-bench, accept-rate,
layout-shard, flow-check-shard and equiv-shard passed, and early-shard,
early-top, flow-check-top, equiv-top, layout-top and slvt-share had not
ended when this pass was handed on, 35 minutes in (early-shard in its
timing audits). Run alone in the main checkout on the same builds,
flow-check-top, equiv-top, layout-top and slvt-share pass; the early
sign-off was not run apart from CI. A clean clone of commit `d036616`
passed it whole in 38 minutes. Results of long runs stay in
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

