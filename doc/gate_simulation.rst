Gate-level simulation
=====================

The netlists of both levels are simulated at gate level in three benches:
a scan shift through every chain, a four-state reset of the top from all X,
and the memory BIST started and read through the TAP. Each bench also runs
on a faulty input and must fail there, so that a bench which has stopped
checking is noticed. The sign-off command's own gate-level runs of the
functional testbench are separate and are not repeated here.

The benches take the kit's standard cell models, the SRAM and clock gate
models in ``models/``, and the netlists as the flow writes them. The top's
netlist instantiates ``mbo_shard`` four times as a block, and the shard's
netlist supplies that module. Cells have no delay and no timing checks, so
these runs check connectivity and logic, never timing.

Running
-------

The targets are in ``sims.mk``, outside ``make check``::

    make scan-sim-shard
    make gate-sims

``gate-sims`` runs every target below. Each run writes its log under
``build/gate`` and passes only when the simulator ends without error and
the bench prints its own pass line. A bad-input target passes only when the
simulator ends with an error and the bench prints its own fail line, so a
crash, a missing file or a run stopped after ``SIM_TIME_LIMIT`` seconds
(1,800 by default) fails both kinds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``SHARD_NETLIST``
     - ``build/mbo_shard/final/final.v``
   * - ``TOP_NETLIST``
     - ``build/celadon_mbo/final/final.v``
   * - ``PATTERN_BITS``
     - 256 bits shifted through each chain
   * - ``RESET_CYCLES``
     - 1,000 ``clk`` cycles checked after the reset
   * - ``BIST_ALGORITHMS``
     - ``both`` (or ``march``, ``mats``)

The simulator's command and options are in ``tools/tools.mk``
(``SIM_GATE``, ``SIM_THREADS``, 4 by default). The kit ships models for its
RVT cells only. ``tb/gate/cell_library.py`` therefore writes one file with
the RVT models and their copies under the LVT and SLVT suffixes, which have
the same function, and leaves out the kit's ``ICGx1_ASAP7_75t_R`` in favour
of the model in ``models/``. That file is made in ``build/gate/cells`` at
run time and is never committed.

Scan shift
----------

``scripts/scan_chains.py`` reads a netlist and follows each chain from its
``scan_in`` bit to a ``scan_out`` bit. A chain passes from a scan flop's
``QN`` to the next one's ``SI``, through any buffers and inverters between
them. ASAP7's ``SDFH`` flop has no true output, so every flop inverts and a
chain's parity is its flop count plus its inverters. At the top the trace
enters each shard instance and takes the shard's chains from the shard's
own trace. The script stops with an error on a chain that forks, ends
nowhere or meets a flop twice, and on a scan flop that no chain reaches. It
writes the chains to ``scan_chains.json`` and to an include file that the
bench reads.

``tb/gate/scan_tb.sv`` shifts a pattern through all chains at once at the
shift clock of 5 ns. Each chain gets its own 256-bit pseudo-random stream,
and the bench shifts for the longest chain plus 256 cycles. At every
``scan_out`` bit it expects the chain's stream to appear exactly the traced
number of cycles later, inverted where the trace says so, and compares all
256 bits. A chain that is cut, short or long, or two chains that are
swapped, show as wrong bits.

The shard runs alone with ``scan_en`` high. The top first runs the scan
session start of *Celadon-MBO integration notes* (section Scan test): a
pulse on ``rst_n``, the TAP reset, and a write of 1 to SCAN_CTRL, which the
bench reads back through ``tdo`` before it raises ``scan_en``. ``rst_n``
then stays high, as the session needs.

The placed netlists have these chains. Each chain passes an even number of
inverters, so it inverts exactly when its flop count is odd.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Chain
     - Scan flops
     - Buffers
     - Inverters
     - Inverting
   * - shard chain 0
     - 5,563
     - 56
     - 86
     - yes
   * - shard chain 1
     - 5,564
     - 69
     - 466
     - no
   * - shard chain 2
     - 5,563
     - 435
     - 2,892
     - yes
   * - shard chain 3
     - 5,564
     - 284
     - 914
     - no
   * - top chains 16 to 19
     - 3,875 each
     - 6 to 91
     - 0
     - yes

At the top, chains 0 to 15 run through the shards in order (``scan_in[4s+k]``
to shard ``s``'s chain ``k``) and gain three or four buffers on the way in
and out. Every scan flop of each level is on a chain: 22,254 in the shard
and 15,500 in the top's own logic.

The bad inputs are in ``tests/cases/scan_bad``: copies of the shard netlist
with ``scan_out[0]`` and ``scan_out[1]`` swapped, with one chain cut, and
with one flop left out of its chain. Each copy runs against the chains
traced on the real netlist (``scan-sim-bad``).

Four-state reset
----------------

``tb/gate/reset_tb.sv`` starts the top from X in every flop, latch and SRAM
word. ``rst_n`` is low from the start, and the TAP reset (five ``tck``
cycles with ``tms`` high, then one with ``tms`` low) runs while it is held.
``rst_n`` rises about 150 cycles of the 833 ps ``clk`` later.

While ``rst_n`` is low, ``ev_tready``, ``feed0_tvalid`` and
``feed1_tvalid`` must be 0 at every falling edge of ``clk``. For
1,000 cycles after the release, ``ev_tready``, ``feed0_tvalid``,
``feed0_tlast``, ``feed1_tvalid``, ``feed1_tlast`` and ``tdo`` must be 0 or
1 at every falling edge. ``tdo`` is driven from the TAP reset on, and an
IDCODE read inside the window drives it through a shift. The value read
must be ``0x1CE1A001``. The window covers the 256-cycle directory sweep and
the rise of ``ev_tready`` after it.

``feedN_tdata`` and ``scan_out`` are not checked. They are data, valid only
with ``tvalid`` or in scan shift, and may stay unknown. Internal state is
not checked either, only what reaches the control outputs.

The bad input is a copy of the top's netlist with ``u_shard0``'s ``rst_n``
pin tied high (``reset-sim-bad``). Shard 0 is then never reset, and
``ev_tready`` is unknown from cycle 258 on, when the directory sweep ends.
A window that stopped before the sweep ends would have missed it.

Memory BIST
-----------

``tb/gate/bist_tb.sv`` resets the top and the TAP and waits for
``ev_tready``. It then writes BIST_CTRL with start set and the algorithm,
polls bit 0 of BIST_STATUS (done) with one-bit scans, and reads all 63 bits
once done is set. A run passes only when done is set and all 62 fail flags
are clear. March C- runs first, then a core reset, then MATS+.

The bad input is a copy of the ``fakeram_256x128`` model made by
``tb/gate/faulty_sram.py`` (``bist-sim-bad``). In the instance whose path
contains the text of ``+stuck_macro``, here shard 2's record bank 5, bit 3
of the read data reads as 1. Both algorithms must then report a fail on
flag 40 and on no other flag.

Results on the placed netlists
------------------------------

The runs below used the placed netlists of both levels, with their
stitched chains, before clock trees and routing. Wall times are from one
run of each target alone, on four threads, while other jobs ran on the
machine. The trace of the top includes the shard's. All targets together
(``make -j2 gate-sims``) took 2.6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Target
     - Result
     - Simulated
     - Wall time
   * - chain trace, shard
     - 4 chains, 22,254 flops
     -
     - 15 s
   * - chain trace, top
     - 20 chains, 15,500 flops of its own
     -
     - 20 s
   * - ``scan-sim-shard``
     - pass, 256 bits on each of 4 chains
     - 5,820 cycles
     - 10 s
   * - ``scan-sim-top``
     - pass, 256 bits on each of 20 chains
     - 5,820 cycles
     - 44 s
   * - ``reset-sim``
     - pass, ``ev_tready`` rises 258 cycles after the release
     - 0.89 us
     - 12 s
   * - ``bist-sim``
     - pass, March C- done after 35 polls (6.2 us), MATS+ after 17 (4.0 us)
     - 10.8 us
     - 47 s
   * - ``scan-sim-bad``
     - fails as it must, with 249, 128 and 130 wrong bits
     - 3 runs
     - 12 to 15 s each
   * - ``reset-sim-bad``
     - fails as it must, ``ev_tready`` unknown from cycle 258
     - 0.89 us
     - 19 s
   * - ``bist-sim-bad``
     - fails as it must, flag 40 alone in both algorithms
     - 10.8 us
     - 52 s

The top's scan shift needed 2.6 GB of memory, the reset and BIST runs 1.4
to 1.8 GB each, and the shard's shift 0.5 GB. The BIST times are counted from the
write of BIST_CTRL and include the TAP scans, so they exceed the test's own
5,120 and 2,560 ``clk`` cycles.

What these runs do not check
----------------------------

* Timing. No SDF is read and cells have no delay, so hold and setup in
  shift, capture and BIST are left to static timing.
* Scan capture and stuck-at coverage. Only the shift path is exercised.
* The kit's UDP models can turn a real 0 or 1 into X, and an X on a control
  output would then be a false alarm. None was seen.
* SRAM faults other than a stuck read bit, and the SRAMs' own views. The
  behavioural models in ``models/`` stand in for the macros.
* A netlist written with supply pins, which the kit's models do not have.
