Top clock tree over the shards
==============================

The shard's clock tree built at the first try (run shard-c-cts): 4,014
buffers, 442 to 465 ps of latency at SS and 24 ps of skew, with the worst
hold slack at +0.8 ps after repair. The top's did not build at all::

    [ERROR CTS-0900] Clock clk: the tree does not reach its root.

With the four shards' ``clk`` pins taken off the net, the same command
built the tree (273 to 297 ps of latency, 24 ps of skew), so the tree
builder cannot reach a clock pin of the shards' abstracts. The top's clock
step now takes those pins off the net while the tree is built and hangs each
of them on the root afterwards, through a ``BUFx12f`` at the pin. The shard's
own tree is about 450 ps deep, so the root is where the shards' registers
come out nearest to the top's.

The first try of that read the shard pins 8.6 ns after the edge. The views
came from the placed shard, whose ``clk`` pin carries its whole clock net
(851 fF). Views written from the shard's clock tree show 12.4 fF there, so
the top's clock step now takes them from that stage
(``make ABSTRACT_STAGE=cts cts-top``).

================  ==========================  =========  ==========  =========
Run               Shard views from            WNS (ps)   TNS (ns)    hold (ps)
================  ==========================  =========  ==========  =========
trial, top-k      placement (851 fF at clk)   -21,046    -24,408     -19,997
top-l-cts         clock tree (12.4 fF)        -1,300     -2,469      +0.2
================  ==========================  =========  ==========  =========

The worst path of top-l-cts is ``rst_n`` to ``ev_tready``, where hold repair
left a 3 ns slew on the output net; the clock step still needs a slew repair
after its hold repair, and the ports' hold budgets need a look. The top has
not been tuned past this run, and neither level has been routed.
