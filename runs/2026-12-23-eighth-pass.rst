Eighth pass: seven RTL mends and one new layout
===============================================

Runs shard-bo, shard-bp and top-cu to top-cx in ``runs.csv``. The machine's
cache was empty, so both levels were built afresh in the checkout, first on
the RTL and flow of commit ``e36518b`` (shard-bo and top-cu, which repeated
shard-bn and top-cs to the tenth of a picosecond and to the violation), and
then once more on the mended RTL of commit ``a787089`` (shard-bp and top-cx).

RTL mends
---------

Seven defects were mended in one change set, each in a commit of its own
with a testbench case that fails on the RTL before it:

============================================  ==========================================  ==================================
Defect                                        Mend                                        Case that fails before
============================================  ==========================================  ==================================
second memory test without a core reset      the armed bits clear when the start is      ``+test=bist``: done 747 cycles
reports done at once                          taken, not on the first RUN cycle           after the start, 5,107 needed
fill's first message after 17 or 18 cycles    a delta that is not its event's last goes   ``+test=workload``, fill latency
                                              alone when no second one is there           over several orders
291 events per 1,000 cycles on consecutive    the order hash is turned six places, so     ``+test=workload``, rate on
identifiers                                   the bank bit of way 0 is id bit 2's fold    consecutive identifiers
quantity-0 order left by a fill               each level gets the fill's whole remaining  ``+test=model_cases``
                                              quantity                                    (0xA1 to 0xA4)
TAP reset starts a memory test in traffic     a SCAN_CTRL or BIST_CTRL write takes        ``+test=tap``: ev_tready low for
                                              effect only on the way to Run-Test/Idle     good after the reset
a long sweep with more engines sends a delta  the free count ends at the kept slot while  ``make shard-bench``: 376 of 1,152
twice                                         its late delta is due                       cases at seven engines
purged orders met by a new ladder             nothing issues until a purge's last level   ``+test=model_cases``, three
                                              is walked                                   rounds
============================================  ==========================================  ==================================

The bench's TAP check now lets ``tdo`` fall to 0 in Test-Logic-Reset, as the
interface says, which was the cause of the top's gate simulation failure in
the seventh pass.

The route stage's estimates
---------------------------

In the seventh pass the hold repair of the top's route stage filled the
north end with delay cells. A probe on top-cu's tree showed why: estimated
from the global routes without the extraction rules, the end strips' clock
runs over the shards came 306 ps (north) and 511 ps (south) late, where the
extraction gives 110 and 138 ps, because the estimate takes them at the
least wire width and they are routed five times as wide. With the rules
read (``set_extraction_rules_file``), the same runs read 88 and 104 ps. In
top-cs ``ev_tdata[5]`` had kept 285 ps of hold slack at SS once extracted::

     673.29  u_dispatch.g_shard[2].data[103]/CLK  (reference register)
     763.54  input40701/Y
     851.67  hold57932/Y (HB4xp67)  ...  1044.47 hold64427/Y (BUFx2)
     284.81  slack (MET)

The route stage now reads the rules before its estimates and again after
each read of the constraints. On top-cu's tree (trial top-cv) the route
stage inserted 1,129 hold buffers against 4,481 and ended with 1,354 router
violations against 3,247, setup -633.2 ps and hold -1.0 ps.

The extraction refused every top route with shorts (RCX-0577), so the
top's stages and flow check timed it on placement estimates. It is now run
again with connection faults allowed, and those faults stay counted as
router violations. On top-cu's route that reads -647.0 ps and -16.6 ps,
against -934.9 and -21.0 on estimates and sign-off's -692.6 and -17.2. The
top's ECO is skipped whenever the route has violations, as before.

========  ==================================  ==========  ===========  ==========
Run       Change                              Violations  Setup (ps)   Hold (ps)
========  ==================================  ==========  ===========  ==========
top-cu    seventh pass flow, rebuilt          3,247       -743.4       -16.8
top-cv    estimates with extraction rules     1,354       -633.2       -1.0
top-cw    and event pins spread in bit order  2,573       -417.5       -50.3
top-cx    mended RTL, shard-bp's views        6,534       -254.2       -5.6
========  ==================================  ==========  ===========  ==========

Setup and hold are the route stage's on the flow's own extraction. top-cw
was not kept: the north end kept 2,157 violations at x = 40 to 80 um all the
same. A density cap of 30% on the north end's west half, tried on top-cx's
floorplan, raised the first global route's short edges from 1,670 to 2,034
and was stopped after the tree.

The mended layout
-----------------

The shard of the mended RTL (shard-bp) closes worse than before: -46.9 ps
after placement, -37.2 after the tree, -63.1 after the route and -48.5 at
the end, against -14.1, -8.9, -35.7 and -11.9 on the RTL before. The worst
paths run through the record and level banks, both ways::

    -47.4  g_record_bank[1].u_bank.u_macro rd_out  ->  u_front.u_u_codes.q[135]
    -42.1  (logic)  ->  g_level_bank[0].u_bank.u_macro inputs
    -48.7  u_reorder.u_beat.q[56]  ->  ret_data[56]

A probe of each bank's worst path found the record banks' read paths at
-30 to -47 ps and their input paths at -30 to +37 ps, so moving the macros'
clocks does not help both sides. The beat register's port clock buffer
brings it 80 ps after the reference register. No fix was made in this pass.

The top (top-cx) misses setup by 254.2 ps on feed buffer 1's read data into
the south end's output stages, across two shards, which the seventh pass
read at -743.4. Its route has 6,534 violations, 5,571 of them in the north
end at x = 20 to 80 um. The first global route already asked for 226% of
the tracks near (46.7, 1306.4) um, where the M7 runs over ``u_shard0`` come
down into the north channel beside the event inputs, so the repairs are not
the cause there.

The flow's own extraction of top-cx, made with connection faults allowed,
gives the south end's clock run 129 ps, where sign-off's extraction gives
249 ps (``make flat-timing`` and a probe of both SPEF files on the same
path)::

    flow:     south_channel_repeater45614/Y  +129.48   feed1_tready hold  -4.19
    sign-off: south_channel_repeater45614/Y  +248.65   feed1_tready hold -120.41

So the figures of the route-stage trials above, and the 110 and 138 ps
quoted for the runs there, rest on the flow's extraction and not on
sign-off's. With the estimates now 88 to 104 ps on those runs, the route
stage's hold repair does too little for sign-off: the top misses hold by up
to 157.9 ps at FF where top-cs missed by 66.8 ps, while its setup went from
-692.6 to -342.6 ps. Balancing the end strips and repairing hold against
sign-off's parasitics would close that gap; it was not built.

Sign-off
--------

Sign-off ran on copies of the builds, in two parts a level: the layout,
logic and timing checks on commit ``a787089`` and the checks that run the
bench on commit ``3671771``. The top's power and ir ran a second time with
the shard's run beside them, so that each copy counts with the shard's own
power at the peak (34.6 mW, where the seventh pass's window gave 25.7 mW).
The top's run did not take that power from the shard's run by itself, so
it stands in the top's configuration (``macro_mw``). The top's drop on VSS
then reads 1.956% against its 1.8% share, and the sum over both levels at
1.25 times peak 2.56% on VDD and 2.85% on VSS against 3% (``make ir-sum``).

======================  =====================  ======================
Item                    shard-bp               top-cx
======================  =====================  ======================
setup at SS             -51.6 ps (792 ends)    -342.6 ps
hold at SS / FF         met / -2.4 ps          -120.3 / -157.9 ps
pins over slew at SS    0                      2,140
GDS shorts              0                      238
routing rule hits       0                      7,749
port skew at SS         within bound           +139.5 ps
gatesim                 24 of 24               24 of 24
mutants (all draw)      26 of 30               25 of 30
power                   34.6 mW                162.6 mW
======================  =====================  ======================

The top's gate simulation now passes every run: the bench's TAP check no
longer holds ``tdo`` in Test-Logic-Reset, where the design drives it to 0.
CI's clean clone of commit ``7c4f2f3`` passed ``make check`` in 36 minutes
(15 steps passed, none open); its builds repeated shard-bp and top-cx, and
its flow checks passed against the new per-mode keys.

What was not run
----------------

Neither level's drc and record checks were run on this pass's layouts, and
the top's levels check was not run, since no whole shard run exists for
this GDS. The shard passed drc on the seventh pass's layout only. The
project's bad-input targets other than ``flow-check-bad`` and
``shard-bench-bad`` were not run again. The Murphi models were not run on
the mended RTL's rules. The ECO script for the top did not run, since its
route has violations.
