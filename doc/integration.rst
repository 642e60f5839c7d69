Celadon-MBO integration notes
=============================

Celadon-MBO is a band of about 185 x 1,111 um, as planned, that sits between
the matching core to the north and the feed packetizer to the south. Events
enter on its north edge and the two feeds leave on its south edge, both on
M7. On each of those edges the handshake pins (``ev_tvalid`` and
``ev_tready``, ``feedN_tvalid`` and ``feedN_tready``) sit between 2 and 12 um
from the west end, on the side of the reset pin, so that their paths along
the band run straight. The data pins and ``feedN_tlast`` take the rest of
the edge. The clock, reset and TAP pins sit
on the west edge of the middle strip, where the top logic is, with the top's
own scan pins. Each shard's scan pins sit on the west edge beside that
shard's pin edge. The east edge has no pins. The band uses every layer up to
M9 (M8 and M9 for supply only), so the chip routes nothing over it. Its four
shards and the way the band is divided are described in *Celadon-MBO plan*,
and the behaviour at every port in *Celadon-MBO interface*.

Ports and budgets
-----------------

A budget is the chip's share of the cycle, counted against the mean clock
arrival at the block's port registers. The same budget applies to inputs and
outputs of an interface, and the minimum is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Edge
     - Budget
   * - ``ev_tvalid``, ``ev_tready``, ``ev_tdata[255:0]``
     - north
     - 330 ps of the 833 ps cycle
   * - ``feed0_*``, ``feed1_*``
     - south
     - 375 ps of the 833 ps cycle
   * - ``tms``, ``tdi``
     - west
     - 10 ns against the rising edge of ``tck``
   * - ``tdo``
     - west
     - 10 ns, counted from the falling edge of ``tck`` that launches it
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - 2.0 ns of the 5 ns shift cycle, in shift mode only
   * - ``rst_n``
     - west
     - asynchronous in func and bist, 2.5 ns in shift mode, where it drives
       the reset directly
   * - ``clk``, ``tck``
     - west
     - clocks, see below

Within its own share, the block needs about 200 ps to carry an event from
the north pins to the top logic and a feed message from the top logic to the
south pins (estimate). The matching core and the packetizer should therefore
place their registers close to the band's ends.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Requirement
   * - ``clk``
     - 1.2 GHz in operation and in memory BIST, 200 MHz during scan shift, on
       the one pin
   * - ``tck``
     - at most 50 MHz, with no relation to ``clk``
   * - ``rst_n``
     - low from power-up until ``clk`` runs, and low for at least 4 ``clk``
       cycles whenever it is asserted. It may fall and rise at any time,
       because the block synchronizes it.
   * - Supply
     - package bumps on the 50 um grid over the whole band, VDD and VSS
       alternating in both directions. At least three columns fall on the
       band. With three that makes 66 bumps, which carry about 234 mA at peak
       (147.6 mW at 0.63 V, estimate).
   * - Bump map
     - generated from the band's place on the chip's grid, and checked
       against the package before the IR run that decides sign-off

Reset
-----

A core reset empties every book, clears the directory and restarts the
sequence numbers. After power-up and after any core reset, the chip runs:

#. Hold ``rst_n`` low for at least 4 ``clk`` cycles with ``clk`` running.
   ``ev_tready`` and both ``feedN_tvalid`` fall as soon as ``rst_n`` falls, and
   a feed packet cut by the reset ends without ``tlast``, which the
   packetizer drops.
#. Release ``rst_n``. The block clears its directory in 256 cycles while
   ``ev_tready`` stays low, and then raises ``ev_tready``.
#. Send one configuration packet for each instrument to be traded, before
   its first event.

The TAP has no TRST pin. Once after power-up, and before the TAP is used, the
chip holds ``tms`` high for five ``tck`` cycles, and ``tck`` must not run with
``tms`` low before then. Traffic does not depend on that reset, because a
core reset alone clears ``test_mode`` and BIST_CTRL, even with ``tck``
stopped.

TAP chaining
------------

The block's TAP is a complete IEEE 1149.1 TAP with a 4-bit instruction
register, so it chains with the chip's TAP like any other device. ``tck`` and
``tms`` are shared, and ``tdi`` and ``tdo`` are placed in series with the
chip's own scan path. The block then adds 4 bits to the chain's instruction
length and 1 bit to its data length in BYPASS. BYPASS is the all-ones code,
so the chip's usual all-ones instruction bypasses it. Five ``tck`` cycles
with ``tms`` high reset the chip's TAP and the block's together.

IDCODE reads ``0x1CE1A001``. Its manufacturer field is 0 in this design and
is set at chip integration, as *Celadon-MBO interface* (section IDCODE)
describes, which needs a rebuild of the top.

Scan test
---------

Each shard has four chains and the top has four, about 3,000 flip-flops each
(estimate). ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]`` belong to shard
``s``, and bits 19:16 to the top. The TAP and the synchronizers are not on
any chain, and the chains invert at every stage, as the hand-off netlist
shows. A scan session runs:

#. Through the TAP, load SCAN_CTRL (``1000``) and write 1, which sets
   ``test_mode``. The core reset synchronizer is then bypassed, so the scan
   patterns control the reset directly from ``rst_n``.
#. Switch ``clk`` to 200 MHz. Keep ``rst_n`` high for the whole session,
   because a low ``rst_n`` clears ``test_mode``. Do not reset the TAP, which
   would clear it too.
#. Shift with ``scan_en`` high (about 3,030 cycles, 15 us a load) and
   capture with ``scan_en`` low.
#. Write 0 to SCAN_CTRL, return ``clk`` to 1.2 GHz and run the reset
   sequence above.

Memory BIST
-----------

BIST tests all 62 macros at once at 1.2 GHz and leaves the books invalid.

#. Through the TAP, load BIST_CTRL (``1001``) and write start (bit 0) with
   the algorithm (bit 1, 0 for March C- and 1 for MATS+), leaving Update-DR
   for Run-Test/Idle.
#. The block lowers ``ev_tready`` and publishes every event already taken.
   The packetizer must keep taking feed messages until both feeds stand at
   a packet boundary, or the test does not start.
#. The test takes 5,120 ``clk`` cycles with March C- and 2,560 with MATS+.
#. Load BIST_STATUS (``1010``) and read 63 bits until bit 0 (done) is set.
   Bits 62:1 are the fail flags, in the order that *Celadon-MBO interface*
   (section BIST_STATUS) gives.
#. Run the reset sequence above before traffic resumes.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is kept
in the repository.

============  ===================================================================
View          Contents
============  ===================================================================
GDS           the band with its four shards merged
LEF           outline, pins and obstructions of the band, and of the shard
Liberty       timing of the top and of the shard at the slow (SS, 0.63 V, 100 C)
              and fast (FF, 0.77 V, 0 C) corners, one corner per view
netlist       final Verilog of the top and of the shard
SPEF          parasitics of the top and of the shard, one file per corner
SDC           constraints of the top for ``func``, ``shift`` and ``bist``
bump map      VDD and VSS bump positions used by the IR analysis
============  ===================================================================
