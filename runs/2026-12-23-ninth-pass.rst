Ninth pass: the record bank parity, fixed shard pins and the top's hold
=====================================================================

Runs shard-bq and top-cy to top-da in ``runs.csv``, all in checkouts of
their commits on the machine's cache, eight threads. The shard of run
shard-bq (the RTL of commit ``3c5485d``) serves all three top runs, and the
final layout is shard-bq with top-da, whose flow is that of commit
``4fcde79``. The bench of commit ``f41ba10`` is the one that sign-off ran.

RTL and bench
-------------

The record bank of every way is now the parity of the whole order id
(commit ``3c5485d``). Each way's hash stays a bijection of its fold, so the
first table-full reject stays at 1,370 orders. The workload run gained cases
of accepts 8, 16 and 32 identifiers apart with cancels:

=================================  ==========  ==========
Figure (+test=workload)            before      after
=================================  ==========  ==========
accepts 8 apart, with cancels      334         500
accepts 16 apart, with cancels     391         500
accepts 32 apart, with cancels     438         500
consecutive ids, with cancels      500         500
random traffic on one shard        502         502
=================================  ==========  ==========

Accepts alone over four levels stay slow (334 on consecutive ids and 367 on
random ones, against 500). These cases stand in a run of their own
(``+test=accept_rate``, ``make accept-rate``), outside the twelve runs that
sign-off repeats, because the workload run gives the power window and is
repeated by the gate-level and mutant runs. No RTL mend of the write
buffer's drain was built in this pass; the check is listed open.

The shard's slack
-----------------

The shard's flow repeats a run exactly on the same inputs, and placement is
where the eighth pass lost its slack (-46.9 ps against -14.1 ps). Placements
of nearly equal netlists show that the loss follows no single mend:

=========================================  ===============
Netlist (placement stage only)             WNS at SS
=========================================  ===============
RTL before the mends (``e36518b``)         -14.1 ps
mended RTL (``a787089``, run shard-bp)     -46.9 ps
mended RTL without the hash's turn         -54.2 ps
mended RTL with the parity bank            -16.6 ps
the same with fixed pins (shard-bq)        -57.5 ps
=========================================  ===============

The worst paths are the same in every draw: a level or record bank's read
data (240 ps from the clock at SS) through 550 to 600 ps of logic into the
records' engine read register or the dispatcher's group registers. A small
change of the netlist moves the placement of those cones, and the slack
swings by about 40 ps. The routed shard-bq reads -21.0 ps in sign-off
(-14.9 ps was listed before the mends).

Shard pins
----------

``place_pins`` ran again after the shard's first placement, so each netlist
drew its own pin order. Between shard-bo and shard-bp 924 of 930 pins moved,
by 37 µm on average and up to 120 µm, and the top's first global route went
from 25 short gcell edges to 1,670 at the north channel. The pins are now
placed from ``flow/mbo_shard/pins.tcl``, which ``scripts/pin_file.py``
generated from shard-bo's placed DEF. With them the top's first global
route had one short gcell edge, and the route ended with 557 violations
(top-cy) where top-cx had 6,534.

The top's hold
--------------

On top-cy sign-off found hold -112.6 ps at SS on the north end's event
inputs. Its extraction gives the north end's clock run over ``u_shard0``
(``north_channel_wire42389``, 300 µm of M7) 3,752 ohm, as the flow's does
(4,302), but it places the neighbours' coupling at the run's far end,
behind that resistance, where the flow spreads the capacitance along the
wire. From the repeater's input to the end tree's root it reads 412 ps
against the flow's 190 ps::

     sign-off  north_channel_repeater42389/Y      0.3353 ns
               clkbuf_0_north_channel_wire42389/Y 0.5054 ns
     flow      north_channel_repeater42389/A      176.4 ps
               clkbuf_0_north_channel_wire42389/Y 365.7 ps

The wider clock rule does not lower the run's resistance in either
extraction. A trial with that rule on the run's second leg (top-cz) kept
3,752 ohm and missed hold by 199 ps. Reading the global routes' estimates on
the platform's wire values again (top-da), as before commit ``0415b48``,
gives the hold repair run delays close to sign-off's:

===================  =========  =========  =========  ==================
Sign-off, top        top-cy     top-cz     top-da     listed before
===================  =========  =========  =========  ==================
setup, SS            -482.5     -517.6     -975.6     -692.6
output setup, SS     -280.1     -249.6     -231.8     -233.4
hold, SS             -112.6     -199.3     met        -17.2
hold, TT             -142.8     -218.7     -5.3       -21.0
hold, FF             -161.7     -227.6     -16.9      -66.8
shift hold, SS       -131.4     -199.3     -92.7      -58.3
min period           -16.0      -16.0      -16.0      -2.8
router violations    557        997        1,858      3,247
===================  =========  =========  =========  ==================

Figures in ps. Top-da trades setup on the event inputs, where its hold
cells now sit, for hold at every corner. It is the layout handed on.

Sign-off
--------

The shard ran whole with ``--record`` (``-j 4``). The top ran in three
parts with their own output folders, so that memory held them beside the
shard's run: drc alone (4,902 s), power and ir, and the other checks but
levels and record. Two earlier attempts of the top's main part were stopped
when the machine ran short of memory, and the first whole run of the shard
was ended by the kernel's out-of-memory killer and started again.

==============  ==========================================  ===============================================
Check           Shard (shard-bq)                            Top (top-da)
==============  ==========================================  ===============================================
slack           setup -21.0 ps (func, bist), -6.9 (shift)   see the table above
electrical      54 pins over 0.32 ns at SS (scan enable)    2,364 pins over 0.32 ns at SS
routing, lvs    pass                                        2,194 rule violations, 50 shorts
drc             pass                                        197 rule hits (190 in the north end)
clocks          pass                                        port registers up to +192.6 ps from the mean
power, ir       pass; 0.33% and 0.30% against 0.4%          163.6 mW; 1.82% and 1.85% against 2.0%
gatesim         24 of 24                                    24 of 24
bench, coverage pass                                        pass
mutants         26 of 30, 18 of 20 in control logic         25 of 30 (all draw), control draw passes
==============  ==========================================  ===============================================

The top's IR passes under the new shares, so its open item went.

What was not done
-----------------

No mend of the accept-only rate was built. The shard's setup keeps its
placement-driven swing. The top's setup over two shards, its shift hold
into ``u_shard3`` and the min period at ``u_shard0/clk`` were not worked on.
A change that took the shard's ECO clock inputs a buffer up for late port
registers was tried and dropped: sign-off met the shard's outputs without
it.
