Shard paths after the rework of four units
==========================================

At two walk engines the shard placed at -216 ps (run shard-s). Synthesis
reported the clock as out of reach on every run, and in that mode
it builds every path to miss by as much as the worst one. The runs of the
day before showed what that means: fixing one kind of path let the others
relax, and placed WNS hardly moved. So the work went to every unit at once,
each judged on its own first. ``make unit-synth`` synthesizes one unit as a
top, with its inputs arriving 200 ps after the clock and its outputs due
200 ps before the next edge, and prints whether the unit alone meets the
clock. Four units were reworked side by side, each against the bench, and
joined afterwards.

===========================  ==================  ==================
Unit alone, by synthesis     before              after
===========================  ==================  ==================
``shard_reorder_buffer``     missed by 233 ps    met
``shard_front_end``          missed by 127 ps    missed by 65 ps
``shard_record_state``       met                 missed by 14 ps
``shard_dispatcher``         missed by 46 ps     met
===========================  ==================  ==================

The front end's remaining miss is on its outputs to the level queue and the
change bus, which the 200 ps output budget overstates; its register paths
inside meet with 33 ps to spare. The record state's miss is on the stash
lookup's outputs into stage M.

Changes
-------

Reorder buffer. The release side and the beat side are split by an
eight-entry queue of registers. One item a cycle (a macro read, a marker or
a bypass) takes the queue's tail, and a macro read lands in its entry a
cycle later, straight from the macro. The beat side reads only queue entries
and ticket registers. The release decision starts from registered written
and last flags, a one-hot release ticket and a registered free-slot count.
This costs every event one cycle (accept 13, fill 15). A level that waits
only for its last delta steps past that slot, which keeps the long-sweep
rate at 749 where the first version gave 739.

Front end. Stash changes wait a cycle in a change register that stage M
reads through, so stage U no longer reaches the 32 stash entries. Level and
way-slot selects use one-hot row and column codes registered a stage
earlier, the head's slot-valid bits are looked up in the cycle after the
head loads, and the level sum is one row of full adders and a prefix adder.
The record buffer keeps its free count without stage U's late changes.

Sweep side. The dispatcher keeps its search bounds as registered group and
bit codes, encodes every group in parallel and registers the first group
one-hot, so its second stage is a select. An engine decides from registered
compares instead of the macro's read data. The command queue's pointers are
one-hot, and the level queue builds its compaction before the late write
grant.

Port registers. With the logic closed, the shard's ports were worst: each
keeps 150 ps of the cycle on the shard's side, and the placer had left the
port registers among the logic that feeds them, up to 200 um from their
pins::

    bist_fail[3]$_SDFF_PP0_/QN   88.1    (SDFHx2)
    _131088_/Y                   152.1   INVx2, 15 fF of wire
    output29465/Y                221.7   port buffer
    bist_fail[3] (out)           222.1   slack -97

The placement now puts each port register, with the inverters and buffers
between it and its pin, in 2 um columns beside the pin, before the chains are
stitched and again after the timed placement, legalizes them and locks them.
Outputs lose their port buffer, since the register's inverter stands at the
pin. Two faults of the first versions showed in single endpoints: a column
at the core's edge sat on the row-end tap cells and the legalizer moved its
cells 200 um along the row, and a register that ends a scan chain was taken
to the scan output's pin when it also served a command bit.

Runs
----

All runs are placements with the committed flow of the time, at SS with
estimated wires, ideal clocks, 5% derates and 25 ps of setup uncertainty;
the SRAM arcs are typical-only, so these are estimates.

=========  =====================================================  ========  ========
Run        Change                                                 WNS (ps)  TNS (ns)
=========  =====================================================  ========  ========
shard-s    two walk engines                                       -215.6    -765
shard-t    reorder buffer alone                                   -141.9    -539
shard-u    front end alone                                        -156.7    -290
shard-v    sweep side alone                                       -181.9    -849
shard-w    reorder buffer and front end together                  -49.5     -19.6
shard-x    shard-w, port registers at their pins                  -75.4     -11.3
shard-y    all four units, port registers stacked in columns      -48.4     -10.2
shard-z    columns clear of the core's edge                       -43.2     -4.5
shard-aa   the same, another legalizer mode                       -43.2     -2.7
shard-ab   a chain's last register stays with its functional      -36.3     -3.3
           port
=========  =====================================================  ========  ========

Shard-w shows the relaxation at work: two units that alone gave -142 and
-157 ps gave -49.5 ps together. In shard-x the timed placement had already
put buffers between some port registers and their pins, which the first
version of the step did not follow, and the legalizer moved others far
along their rows; shard-y follows such chains and stacks the cells. In
shard-z and shard-aa a single command bit stayed 200 um from its pin: it
was also the last register of a scan chain, and the scan output's chain took
it to that pin.

In shard-ab the worst endpoints are a few hundredths of the cycle apart:
the dispatcher's first-group register, its remainder, the engines' stash
read, a scan output and the level valid and side bits, all between -36 and
-17 ps. The synthesized shard has 120,373 cells (21,878 registers), up from
115,622, mostly the reorder buffer's queue and the registered codes.

Not checked: hold after a clock tree, routing, the shift and BIST modes,
equivalence, gate simulation and mutants of the new RTL. The bench gives
14 of 16 items as before, with the latency at 15 cycles for a fill.
