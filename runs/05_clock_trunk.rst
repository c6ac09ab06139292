Clock trunk along the spine
===========================

The first clock tree was the stock one, built from the placed base database
with leaves of at most 8 sinks and a buffer every 100 um. It missed both
limits at the slow corner, as ``scripts/clock_tree.tcl`` reports::

    clock_tree: corner slow clk_core flops 6031 insertion 3.747 ns (limit 2.700) at u_pkt_ctrl.next_final$_DFFE_PN0P_/CLK
    clock_tree: corner slow clk_core skew 0.736 ns (limit 0.600)
    clock_tree: FAIL  corner slow clk_core insertion 3.747 ns over 2.700
    clock_tree: FAIL  corner slow clk_core skew 0.736 ns over 0.600

The latest flop sees 10 delay buffers at the root (1.1 ns), which the tree
builder adds to hold the register tree back to the clock gates' trees, and
then 19 levels of ``sg13g2_buf_16`` at about 0.11 ns each, since the buffer
distance cuts the 1.6 mm from the pin to the die's ends into short pieces.
Below one gate, ``pass_clk`` alone reaches 2,724 registers over 2.3 mm of the
spine, so every gated tree is deep as well. A trial with a buffer every
300 um (flow variant ``cts300``) cut the insertion to 3.257 ns but raised the
skew to 0.838 ns, so the tree was built by hand.

The trunk
---------

``flow/clock_trunk.tcl`` runs ahead of the tree builder. It takes every sink
off ``clk_core`` and drives the spine from a buffer at the core's centre
(1594 um, 455 um), reached from the north pin down the channel between chip
buffers 0 and 1. A binary trunk of ``sg13g2_buf_16`` (2, then 4, then 8
buffers, on wires of 793, 397 and 198 um) ends in 8 taps at the centres of
8 equal slices of the core, 397 um apart. Every tap is four buffers from the
root on equal wire, so the taps are balanced by construction. Each sink goes
to the tap of its slice.

A clock gate whose registers lie in several slices is copied once for each
further slice, placed at the centre of its registers there, with the same
enable and test enable. ``pass_clk`` thus becomes six gates of 86 to 679
registers. The tree builder then grows trees only below the 8 taps, the
gates and ``clk_cfg`` (66 nets, ``-clk_nets``).

That gave 2.48 ns of insertion, but 0.86 ns of skew, because the tree builder
does not balance separate nets against each other. Ungated registers sat at
1.34 to 2.02 ns and gated ones at 1.85 to 2.48 ns. ``flow/clock_balance.tcl``
now runs first in ``flow/cts.tcl``, before any repair. It groups the
registers by the root of their subtree below a tap or a gate, and puts a
chain of ``sg13g2_buf_4`` ahead of each subtree whose earliest register is
more than 0.45 ns ahead of the latest, then times again (two rounds, 62
buffers). The 0.15 ns left of the 0.6 ns limit is for routing.

Results
-------

All figures come from ``scripts/clock_tree.tcl`` with placement parasitics.
Skew is the spread of late arrivals at the flops of one clock, and insertion
the latest of them, with the 5% derate and the port's driver included.

==============================  =========  =======  ======  ========  ==========
tree                            corner     clk_core         clk_cfg
------------------------------  ---------  ---------------  --------------------
\                               \          insert   skew    insert    skew
==============================  =========  =======  ======  ========  ==========
stock, 100 um                   slow       3.747    0.736   2.024     0.404
stock, 100 um                   fast       1.988    0.522   1.128     0.259
stock, 300 um                   slow       3.257    0.838   1.808     0.271
trunk, gates split              slow       2.481    0.857   2.007     0.401
trunk, gates split              fast       1.267    0.383   1.114     0.286
trunk and balancing (flow)      slow       2.474    0.479   2.007     0.401
trunk and balancing (flow)      fast       1.263    0.240   1.114     0.286
==============================  =========  =======  ======  ========  ==========

The limits of 2.7 ns and 0.6 ns are met at both corners. The plan's 2.4 ns
and 0.3 ns are not: with the plan's figures as limits the script fails::

    clock_tree: FAIL  corner slow clk_core insertion 2.474 ns over 2.400
    clock_tree: FAIL  corner slow clk_core skew 0.479 ns over 0.300
    clock_tree: FAIL  corner slow clk_cfg skew 0.401 ns over 0.300

The SRAMs' clock pins are not flops and are reported apart. On the trunk
they are reached at 1.34 to 1.54 ns at the slow corner, 0.7 to 0.9 ns ahead
of the flops, which gives the binding SRAM read paths that much more time
and the write paths that much less.

The tree step's repair then met setup and hold with the flow constraints
at both corners in one session. The early setup misses are the scan-enable
paths to the clock gates, which the flow constraints leave free.

===========================  ===============  ==============
figure                       stock tree       trunk
===========================  ===============  ==============
setup WNS before repair      -2.428 ns        -4.398 ns
setup WNS after              +0.02 ns         +0.02 ns
hold WNS before repair       -1.094 ns        -0.242 ns
hold WNS after               +0.02 ns         +0.03 ns
hold buffers                 1,050            195
clock buffers                1,529            1,793
standard-cell area           933,600 um2      934,035 um2
===========================  ===============  ==============

Hold repair includes the 0.2 ns that the abutted links' inputs carry as
-0.2 ns minimum input delays. The trunk's count of clock buffers includes
its 15 trunk and tap buffers and the 62 balancing buffers, and leaves out
the 28 gate copies.

Not done
--------

The routed layout of this pass (record 06) was built from the stock tree,
because routing had started before the trunk was ready and a second route
did not fit the session. The trunk is in the flow (``flow/clock.mk``), so
the next ``make final`` builds it, and its figures above are from the flow
variant ``trunk``, which starts from the same placed database. Its routed
skew and insertion are not yet measured. Nothing in this pass checks the
gate copies for equivalence with the RTL beyond sign-off's own checks.
