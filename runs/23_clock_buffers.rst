Clock tree buffers
==================

Run 22 found 20.0 mW of release 1.2's 47.5 mW in the tree builder's
1,689 buffers, every one an ``sg13g2_buf_16``. These trials rebuilt the
clock tree on run 19's placement with other buffers and judged each at the
tree step, before routing. Each ran ``make cts`` (four threads) from a copy
of run 19's placed database, with the tree step's own balancing, repair and
legalization.

Two figures judge a trial. The latest register of each clock before
balancing, from the tree step's log (slow corner, clock wires at Metal4's
resistance and capacitance), sets the insertion delay, since balancing only
delays the early subtrees. Run 19's estimate of 2.452 ns for ``clk_core``
read 2.50 ns at sign-off, against the limit of 2.7 ns. The power is
``scripts/power_estimate.tcl`` on the tree step's database: the typical
corner, placement parasitics and run 19's workload activity, with the clock
buffers that are new propagated from their clock. On run 19's own tree it
gives 50.2 mW where the sign-off gave 47.5 mW, so only differences between
trials count.

=====  ==================================  ========  ========  ========  =====  =====
trial  root, tree and leaf buffers         distance  clk_core  clk_cfg   clock  total
                                           (um)      (ns)      (ns)      (mW)   (mW)
=====  ==================================  ========  ========  ========  =====  =====
19     buf_16, buf_16, buf_16              100       2.452     2.421     22.2   50.2
a      buf_8, buf_4, buf_4                 100       2.984     3.203
b      buf_8, buf_4, buf_2                 100       3.225     3.200
c      buf_16, buf_16, buf_4               200       2.656     2.167     14.5   42.4
d      buf_16, buf_8 and buf_16, buf_4     200       2.691     2.350     13.5   41.4
e      as d                                150       2.745     2.634     13.8   41.6
f      buf_16, buf_8, buf_8                100       2.587     2.583     15.9   43.9
g      as f                                150       2.532     2.634     15.7   43.6
h      buf_8, buf_8, buf_8; clk_cfg trees  100       2.461     2.407     14.5   42.5
       and gate drivers back to buf_16
i      laid out with buf_16; core tree     100       2.468     2.422     14.5   42.5
       buffers swapped for buf_8 except
       gate drivers
j      as i, with far registers moved      200       2.421     2.164     13.5   41.6
       to a nearer leaf
=====  ==================================  ========  ========  ========  =====  =====

Trials a and b were stopped at the tree step once their insertion was
read. Their power was not estimated.

Findings
--------

- ``sg13g2_buf_4`` as tree or leaf buffer costs 0.2 to 0.8 ns of
  insertion. A tap tree's leaf drives the copies of several clock gates
  over up to 180 fF, and a ``buf_4`` there took 0.35 ns where the ``buf_16``
  took 0.17 ns (trial a against run 19, ``u_pass_gate`` at tap 6).
- With ``-buf_list`` alone, the tree builder still used the root buffer
  for its branch points (trial d, 658 ``buf_16`` left). ``-tree_buf``
  sets them.
- Laid out with ``sg13g2_buf_8`` and swapped back to ``sg13g2_buf_16`` on
  the ``clk_cfg`` trees and the gate drivers (trial h), or laid out with
  ``sg13g2_buf_16`` and swapped down on the rest (trial i), the trees gave
  the same insertion and power. The flow takes trial i, which keeps
  release 1.2's tree layout and changes only the cells.
- A longer buffer distance helped one clock and hurt the other while the
  ``clk_cfg`` trees were built from ``sg13g2_buf_8`` (trials e and g).
  With them at ``sg13g2_buf_16`` (trial j), 200 um brought both clocks
  earlier than run 19 and saved another 0.9 mW. The flow's worst setup
  after the tree step fell from +0.07 to 0.00 ns there, which routing and
  the ECO have to recover.

A second CTS call in the tree step's pre-hook, to build the ``clk_cfg``
trees alone with ``sg13g2_buf_16``, stopped the flow's own CTS call with
CTS-0065 (a look-up table out of range), so the swap after the tree is
used instead.

The RTL's new clock gates (commit 3b16324) change the placement. With
trial i's settings, a trial from synthesis on four threads, and the first
clean run of release 1.3 on eight (commit 40ed2cc, stopped at its tree
step), both put ``u_cfg_sync``'s status handshake flops at the west end.
The ``clk_cfg`` trees then grew to 16 levels, the tree builder left those
two flops 1.4 mm from their leaf behind four repeaters, and the latest
``clk_cfg`` register came at 2.819 ns (``clk_core`` 2.548 ns), over the
2.7 ns limit. The two runs gave the same figures, so the placement does
not depend on the thread count. Trial j's settings on that placement
(three threads) moved the two flops and a chip buffer's read flag to
leaves 64 to 203 um away, and the latest registers came at 2.512 ns
(``clk_core``) and 2.432 ns (``clk_cfg``); after balancing, 2.081 to
2.510 ns and 1.966 to 2.385 ns, with 171 balancing buffers. The flow's
worst setup after the tree step was +0.01 ns there. This placement's power
could not be estimated this way, because its anonymous cells do not match
run 19's activity.
