# Celadon-MBO

Celadon-MBO is the market-by-order delta publisher of an exchange matching
ASIC. It takes the matching core's accept, fill, amend and cancel events on a
256-bit AXI4-Stream port, keeps the order books of 1,024 instruments in four
book shards, and publishes add, modify and delete messages with each order's
priority on two 256-bit feeds. It is built in ASAP7 for 1.2 GHz at SS, in two
levels: the `mbo_shard` block, hardened once and placed four times, under the
`celadon_mbo` top, with 62 SRAM macros in all.

![routed top](doc/images/celadon_mbo_final.png)

The routed top of run top-cx (eighth pass), north to the right: `u_shard3`, `u_shard2`,
the top strip, `u_shard1` and `u_shard0` (`make pictures`). The cells show
by their M1, and the pink is the top's M7 running over the shards.

![routed shard](doc/images/mbo_shard_final.png)

The routed shard of run shard-bp (eighth pass), its pin edge at the bottom: twelve banks
and the reorder buffer's two macros among the cells.

**The design is not signed off.** Both levels go from RTL to GDS in `make`.
The shard routes clean and misses setup by 51.6 ps and hold at FF by 2.4 ps
in sign-off; the top's detailed route ends with 6,534 violations, and its
timing misses by far more. The misses are listed below and in
`signoff/pending`.

## Targets and results

The figures come from the eighth pass (record in
`runs/2026-12-23-eighth-pass.rst`), on the RTL with this pass's seven mends.
The shard's are those of run shard-bp and the top's those of run top-cx in
`runs/runs.csv`, the checkout's builds of commit `a787089`; the flow has not
changed since, and later commits change only the bench, documents and open
items. Flow timing is at SS with the platform's extraction rules, 5% derates
and 25 ps of setup uncertainty; SRAM arcs rest on their typical-only model.
The sign-off command's figures come from its runs on copies of those builds
(below); `runs/signoff/` holds excerpts.

| Target | Specification | Shard | Top |
|---|---|---|---|
| core clock at SS, routed | 833 ps | -51.6 ps in func and bist, -10.1 ps in shift (sign-off); -48.5 ps in the flow | -342.6 ps (sign-off, on its own extraction of the faulty route): the parser's first beat register in the north end into its second in the strip, across two shards |
| hold, routed | 0 at every corner | -2.4 ps at FF on two ends, met at SS and TT (sign-off) | -120.3 ps at SS, -147.2 at TT, -157.9 at FF, `feed1_tready` into the south end's registers; shift -128.6 ps into `u_shard3`'s scan input (sign-off) |
| routing | M1-M6 (shard), M1-M7 (top), no violation | 0 router violations; sign-off's routing and lvs pass | 6,534 router violations (top-cx); 3,247 in the seventh pass (top-cs) |
| SLVT share of cells | at most 28% | 20.4% (156,427 cells) | 5.2% (47,715 cells) |
| utilization | 63% (accepted 60 to 70%) | 65.9% | 63.9% |
| outline | 6:1 band, channels at most 10 µm | 218.8 x 295.7 µm | 218.8 x 1,313.3 µm (6.00:1), channels 7.02 and 8.64 µm |
| cells after synthesis | plan 71,000 (shard), 38,000 (top) | 121,793 at two walk engines | 35,873 |
| event to first message | at most 16 cycles | 15 cycles: accept 13, a fill of one order, of two orders at a level and over three levels all 15 (`+test=workload`) | |
| shard event rate | one event per two cycles (500 per 1,000) | 500 on accepts and cancels of consecutive ids over four levels, 502 on random ids over few levels (`+test=workload`); 485 with one-order fills on other instruments beside them (`+test=sweep`) | |
| long sweep | about one delta a cycle | 835 per 1,000 cycles, counted from the first delete, `+test=sweep` | |
| usable order table | stated by the specification | first reject at 1,370 orders | |
| static IR drop | 3% per rail at 1.25 times peak | 0.33% on each rail against the shard's 0.6% (sign-off on run shard-bp, 34.6 mW in the peak window of `dut.u_shard0`) | 1.72% on VDD and 1.96% on VSS against the top's 1.8%, which VSS misses (sign-off on run top-cx, 162.6 mW: the top's own 24.2 mW and each shard copy at 34.6 mW) |
| RTL coverage of the bench | 90% of lines and branches | 99.5% of lines, 98.9% of branches (`make coverage` in CI's run of commit `7c4f2f3`); sign-off's coverage check passes at both levels | |
| mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%) and 18 of 20 in control logic (sign-off's mutants check on the bench of commit `3671771`) | 25 of 30 (83.3%), one short; 16 of 20 in control logic, which passes |

## Sign-off

The sign-off command (signoff 1.6d) ran on copies of this pass's builds, in
two parts a level, since drc and record were left out (the top's drc takes
longer than the pass had, and the shard's passed on the seventh pass's
layout, not on this one): the layout, logic and timing checks on commit
`a787089`, and the bench, coverage, mutants, gatesim, power, ir, goals and
faults checks on commit `3671771`, whose bench holds this pass's cases.
Excerpts of the console output stand in `runs/signoff/`.

- Shard (shard-bp): design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, electrical, parasitics, corners, clocks, sdc, constrained, exceptions, bench, coverage, mutants, gatesim (24 of 24), power (34.6 mW in the peak window, 15.8 mW of it the macros) and ir pass; frozen, rebuilt, lock, antenna and faults have nothing to judge. It fails on slack: setup -51.6 ps at SS in func and bist (record bank 0's read data into the front end's code register; 792 of 47,107 ends) and -10.1 ps in shift, output setup -1.0 ps at `ret_data[56]`, and hold -2.4 ps at FF on two ends. The electrical check's failure in that run is only the seventh pass's row of 50 slew pins, which nothing failed under and which is now removed.
- Top (top-cx): design, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, bench, coverage, gatesim (24 of 24 runs; the item that failed was only the seventh pass's row, since removed), goals and power pass. It fails on ir (VSS 1.96% against the top's 1.8% share, with each shard copy at the shard's peak power), slack (setup -342.6 ps at SS, output setup -171.3 ps from `rst_n` to `feed0_tvalid`, min period at `u_shard0/clk` -47.3 ps, hold -120.3 ps at SS and -157.9 ps at FF, shift hold -128.6 ps), electrical (2,140 pins over the slew limit at SS, worst 1.189 ns at a south channel stage), routing (37 of 41 items, 7,749 rule violations, 6,403 in the north end; no open net), lvs (238 shorts, no open), clocks (port registers up to +139.5 ps from the mean at SS) and mutants (25 of 30 in the all draw). Levels was not run, since no whole shard run exists for this GDS.

The project's own checks beside it (`make signoff` runs them too), on the
final netlists and layouts of runs shard-bp and top-cx (eighth pass) unless the row says otherwise:

| Check | Result |
|---|---|
| scan shift through every chain (`make scan-sim-shard`, `scan-sim-top`) | passes on both final netlists (20 chains at the top, 256 bits through each) |
| four-state reset, no unknown control output (`make reset-sim`) | passes on the final netlists |
| BIST of all 62 macros through the TAP, final netlists (`make bist-sim`) | passes |
| long sweeps and purges of one shard in RTL from each of the 128 reorder buffer start places, at 7 and 2 walk engines (`make shard-bench`, 16 s) | passes at both engine counts on the mended RTL; failed at 7 engines in 376 of 1,152 cases on the RTL of commit `e36518b` |
| flat timing across the hierarchy (`make flat-timing`) | runs, on sign-off's SS extraction of the top and the shard's own SPEF in its four places, and fails: func setup -342.4 ps at SS and -153.7 ps at FF, hold -111.2 ps at SS and -136.3 ps at FF, shift hold -119.0 ps at SS; it also finds 20 unconstrained scan inputs of chain heads in func and bist and five reset register inputs in shift; the 82 event bits that drive nothing are counted apart as a note |
| utilization, SLVT and port-register skew (`make level-report`) | utilization (65.9%, 63.9%) and SLVT (20.4%, 5.2%) pass; port registers lie -12.2 to +26.4 ps from the mean at SS in the shard, and -161.2 to +31.5 ps at the top on the flow's own extraction (sign-off's gives the south end +139.5 ps); this report bounds nothing, and sign-off's clocks check judges the skew |
| static IR of both levels at 1.25 times peak (`make ir-sum`) | passes: 0.33% + 1.72% on VDD and 0.33% + 1.96% on VSS, 2.56% and 2.85% at 1.25 times peak against 3% (sign-off's ir checks of runs shard-bp and top-cx in the peak window) |
| flow checks on each routed level (`make flow-check-shard`, `flow-check-top`) | shard (shard-bp): layout passes, setup -48.5 ps in every mode (listed); top (top-cx): 6,534 router violations (listed), and on the flow's extraction with connection faults allowed func setup -254.2 ps, hold -5.6 ps, shift hold -82.9 ps (listed) |
| equivalence of each level's last netlist to the RTL (`make equiv-shard`, `equiv-top`) | shard proved equal (44 s in CI's build of commit `7c4f2f3`), top proved equal (90 s) |

Each of these checks has a target that must fail on a small bad input
(`scan-sim-bad`, `reset-sim-bad`, `bist-sim-bad`, `shard-bench-bad`, `side-checks-bad`,
`flow-check-bad`, `equiv-bad`, `coverage-bad`), and each was seen to fail
there when it was written. In this pass `flow-check-bad` (six cases, two of
them new) and `shard-bench-bad` were run and failed as they must; the others
were not run again.

## What is closed and what is open

RTL freeze is declared at commit `b7388b4`. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Three changes came before this pass: commit `03b1054` added clock
gates to the BIST engines and the TAP, commit `3380081` made the level and
record groups' state bits registers of their own, and commit `a2c9932` let
sweeps of different instruments overlap. This pass mends seven defects, each
in a commit that names it and with a bench case that fails on the RTL before
it: a second memory test without a core reset (`e1aa18e`), the first message
of a fill over several orders (`576c455`), the event rate on consecutive
identifiers (`61e14ad`), quantity-0 orders reached by a fill (`af69375`), the
TAP reset writing BIST_CTRL and SCAN_CTRL (`ec560e3`), a delta sent twice by
a long sweep with more engines (`7a1900d`) and purged orders met by a new
ladder (`f9321dc`).

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
whole RTL at full size with a clock gate in every unit, the reference model
and the self-checking testbench (twelve runs, cases for review items R20 and
R24 and for each mend of this pass), the shard's own bench at seven and two
walk engines, constraints for the func, shift and bist modes at both levels,
and the flow from RTL to GDS at both levels in `make`: synthesis, scan chains
stitched by location with their pins in their strips, placement, clock trees
(SRAMs and shards hung on the register tree through buffers of their own; at
the top, the end strips' branches and the far shards' clocks leave the strip
through a driver and cross the inner shard on M7 at five times the least
width and double spacing, and every group is balanced to within 10 ps on
estimates), routing, an ECO round on extracted parasitics where the route is
clean, the shard's hold stage at SS and FF together, hand-off, the shard's
views from its routed layout (one corner a run), the bump map and its feed
points, and the GDS merge. The shard routes clean and passes sign-off's
layout, logic, lvs, electrical and clock checks.

Open (the project's own open items and the sign-off command's failing items
stand in `signoff/pending` with their figures):

- The shard of the mended RTL misses setup by 51.6 ps in sign-off (792
  ends), where the RTL before missed by 14.9 ps with the same flow. The worst
  paths run through the record and level banks both ways (read data into
  the front end's code register, addresses into the banks), and the reorder
  buffer's beat register to `ret_data`, whose port clock buffer brings it
  80 ps after the mean. Two ends miss hold at FF by 2.4 ps. No fix was made
  in this pass.
- The top does not route clean: 6,534 violations (run top-cx), 5,571 of
  them in the north end at x = 20 to 80 µm, where the first global route
  already asked for 226% of the tracks. The M7 runs over `u_shard0`, from
  the strip and from its pins, come down there into the north channel beside
  the event inputs. The route stage's estimates now follow the extraction
  rules, which took the hold repair from 4,481 buffers to about 1,100 and a
  trial on the seventh pass's tree from 3,247 violations to 1,354 (top-cv);
  spreading the event pins (top-cw) or capping the north end's density did
  not help.
- The top's timing: the parser's first beat register in the north end and
  the feed buffers' read data in the strip each cross two shards in one
  cycle to their next register, and miss setup by up to 342.6 ps in
  sign-off. A register stage at each crossing is the remedy; it changes the
  RTL and the plan and is not built.
- The top's hold and port skew: sign-off's extraction gives each end strip's
  clock run over a shard about 249 ps, where the flow's estimates give 88 to
  147 ps and its own extraction 129 ps. The balance and the hold repair work
  on the flow's figures, so the south end's registers come up to 160 ps late
  in sign-off and inputs there miss hold by up to 157.9 ps at FF. Balancing
  and repairing against sign-off's parasitics is not built.
- Mutants: the shard's draws pass (26 of 30, 18 of 20). The top's all draw catches 25 of 30 (83.3%, one short of 85%). Of its five survivors, two cannot be reached by reasoning (the sequencer's straight path for a beat's second delta, the level queue's count after two pushes), one is a carry term of the mended free count in `u_shard2` that was not worked out in this pass, and two are probably out of the bench's reach (a clock gate's test enable and feed buffer 0's BIST enable); each is listed in `signoff/pending`.
- With two engines a fill over several levels still holds other instruments
  until its last level has an engine (design review R23). A purge holds
  every event of its shard until its last level is walked.
- The power window of the workload holds the peak (every shard's engines
  busy, both feeds streaming) for 108 cycles only, since the feeds then
  drain their buffers faster than the sequencer can fill them.
- Size: the shard synthesizes to 121,793 cells, over the plan's 71,000.
- Weaknesses found by reasoning, probes or review and listed with their
  cause: the 30-bit arrival count wraps after 2^30 joins (R19); accepts
  without cancels run below one event per two cycles, and ids eight apart
  share a bank; the reorder buffer's step past a level's last slot and its
  one-cycle beat wait are not in the ordering model; the front end's
  sweep-start assumptions have no assertion; several bench cases reach
  their states through exact counts or the RTL's present arbitration; the
  BIST restart case cannot tell the two tests' flags apart; random traffic
  has no quantity-0 orders; the TAP's power-up states are covered only by a
  scratch bench; the port-skew report bounds nothing.
- The top's shift mode gives `rst_n` no input delay, where the integration
  notes give 2.5 ns.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command on the sources of both levels (lock, design and
bench), coverage, the shard's own bench at two and seven engines with its
bad-input run, the flow at full size through detailed routing and, on a
route without violations, the ECO at each level, the flow's own checks and
the equivalence of each level's last netlist, the early sign-off on both
routed layouts, and the layout and SLVT checks, in three groups of steps
side by side, and ends with a line counting the steps that passed, failed
and are open. A step of the project's own checks whose name is listed in
`signoff/pending` counts as open; the flow checks list their router
violations and slack under keys of their own, with the figure they allow.
A clean clone of commit `7c4f2f3` passed it in 36 minutes with both levels'
flows run again (15 steps passed, none open), and its builds repeated runs
shard-bp and top-cx exactly. Results of long runs stay in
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
