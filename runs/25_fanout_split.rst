Fanout split at the tree step
=============================

Run 24 failed the sign-off's fanout limit of 8 on the root buffers of nine
small gated trees, which drove 16 or 32 branches once tree buffers stood
up to 200 um apart. Commit 61b6412 splits every clock net over the limit
right after the tree is built: the latest branches, by the latest register
below them, stay on the root, and the earliest go behind new
``sg13g2_buf_8`` in groups of up to 8 by location, so that the balancing
that follows absorbs the extra stage.

The trial ran ``make cts`` (three threads) on a copy of run 24's placed
database.

::

   cts: clknet_0_u_pkt_ctrl.active_clk had 32 loads, 4 stay and 28 go behind new buffers
   cts: clknet_0_u_pass_gate.u_cell_tap7_gclk had 16 loads, 6 stay and 10 go behind new buffers
   cts: 20 buffers split clock nets over the fanout limit

======================================  ==============  ==============
figure                                  run 24          split
======================================  ==============  ==============
clock nets over 8 loads after the tree  9               0
latest ``clk_core`` register (ns)       2.512           2.524
latest ``clk_cfg`` register (ns)        2.432           2.432
after balancing, ``clk_core`` (ns)      2.081 to 2.510  2.092 to 2.522
balancing buffers                       171             189
======================================  ==============  ==============

The insertion grew by 12 ps. Whether the clock-path slews behind those
roots, 46 pins over 0.19 ns in run 24, also fall under the limit is known
only with the routed wires and the sign-off's extraction. The tree step's
estimate put every clock pin of run 24 under 0.15 ns, so it cannot judge
them.

A trial that set ``-branching_point_buffers_distance`` to 100 um instead
put a buffer at more branch points and made the trees deeper: the latest
registers came at 2.669 ns (``clk_core``) and 3.263 ns (``clk_cfg``).
