Trunk route
===========

The base variant was rebuilt from synthesis on the current RTL with
``make final NUM_CORES=8``, the first routed run with the designed clock
trunk. Three changes from the sign-off run of record 07 went in:

* The flow constraints keep the hold checks between ``clk_core`` and
  ``clk_cfg``, since scan capture and shift drive both pins in phase.
  Sign-off's shift mode had missed hold by 1.75 ns on the held configuration
  word.
* Scan stitching keeps synchronizer first stages off the end of each clock's
  run of a chain and puts ``sg13g2_buf_2`` between every scan port and its
  chain.
* Repair runs with a 20% slew margin and a 0.08 ns hold margin.

.. image:: 08_trunk_route.png

Stitching
---------

The first attempt stopped in global placement, because the south band of
flops held ``clk_cfg`` flops that were all fed from ports::

    [ERROR FLW-0931] scan chain 0 has only synchronizer first stages on clk_cfg

Such flops now move to the nearest chain that can end their clock's run on
another flop. The second attempt stitched eight chains of 761 to 808 flops
with 13 lockup latches::

    siceq scan: 11 first stages on clk_cfg moved from chain 0 to chain 2
    siceq scan: 18 first stages on clk_cfg moved from chain 1 to chain 2

Clock tree and repair
---------------------

The trunk took 1,127 sinks off ``clk_core`` and copied the 24 clock gates
into the tap regions of their registers. After balancing, the flow's own
figures at the slow corner were 2.471 ns of latest arrival and 0.450 ns of
spread on ``clk_core``, and 1.984 ns and 0.382 ns on ``clk_cfg``. Hold
repair after the tree inserted 511 buffers, and setup and hold stood at
+0.02 ns and +0.08 ns (with the margin).

``scripts/clock_tree.tcl`` on this tree with placement parasitics found the
clock slew out of bounds on ``clk_cfg``::

    clock_tree: corner typ clock slew 0.362 ns at worst over 10589 pins, at u_cfg_chain.e_wdata[21]$_DFF_P_/CLK
    clock_tree: FAIL  corner typ 21 clock pins over 0.150 ns, worst 0.362 ns
    clock_tree: FAIL  corner slow clk_cfg skew 0.698 ns over 0.600

The tree builder had left leaf buffers of ``clk_cfg`` up to 1.1 mm from the
registers that they drive, at the east end of the register port. The slew
of those wires is nearly the same at every corner. Record 10 adds repeaters.

Global and detailed route
-------------------------

Global routing had no overflow (Metal2 32.5%, Metal3 39.6%, Metal4 2.6%,
Metal5 19.5%). Its repair took the worst slack from -0.022 ns to +0.002 ns
and added 6 hold buffers, and the antenna repair added 42 diodes. Detailed
routing took 34 minutes on 8 threads and ended with no marker and no
antenna violation.

======================  ===========  ===========
figure                  record 06    this run
======================  ===========  ===========
clock tree              stock        trunk
setup WNS, final (ns)   +0.160       -0.062
setup TNS, final (ns)   0.000        -0.062
hold WNS, final (ns)    -0.100       +0.019
standard-cell area      939,718      938,972
router markers          0            0
======================  ===========  ===========

The final figures are the flow's own, with its extraction, at the slow
corner for setup and the worse corner for hold. One setup endpoint misses by
62 ps. This run went to the whole sign-off as a check of everything but the
clock tree (record 09).
