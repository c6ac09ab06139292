Clock repeaters and load margin
===============================

This run took the placed database of record 08 through a new clock tree
stage and a new routing stage, as the flow variant ``cap``. The clock tree
was built in the variant ``cts2`` on 6 threads and copied; global and
detailed routing and the finish ran on 8 threads. Synthesis, floorplan and
placement are those of record 08.

.. image:: 10_clock_repeaters.png

Clock repeaters
---------------

``flow/clock_repeaters.tcl`` groups each clock net's sinks by location and
gives a group that lies over 450 um from its driver, with more than 0.15 ns
of slew at the slow corner, a chain of ``sg13g2_buf_8``::

    clock_repeaters: clknet_5_21_0_clk_cfg_regs, 4 sinks 1069 um from the driver, 0.373 ns of slew, 3 repeaters
    clock_repeaters: clk_core_trunk_root_clk, 1 sinks 803 um from the driver, 0.265 ns of slew, 1 repeaters
    clock_repeaters: 19 repeaters on 10 groups

A first attempt used ``repair_clock_nets -max_wire_length 250`` instead. It
put repeaters on every trunk wire and raised the latest ``clk_core``
arrival from 2.47 to 3.46 ns, over the 2.7 ns limit, so the run was
stopped. A second lesson: after buffers go into a clock network, timing in
the same session keeps the old arrivals and slews until the constraints
are read again, which the stage now does after each edit.

Load margin
-----------

The repair after global routing keeps 30% of each capacitance limit in hand
(``flow/global_route.tcl``) and found two more nets to buffer. It did not
reach the flop of record 09's miss, which still came out over its limit.

Results
-------

Global routing had no overflow, and detailed routing took 33 minutes and
ended with no marker and no antenna violation. The whole sign-off on this
GDS, with the kit's main DRC rules::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tap_store.setup_read[2]$_DFF_PN0_/Q 346.2 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chip1.u_mem/A_REN 0.6978 ns (at most 0.5952), u_chip1.u_mem/A_WEN 0.6076 ns (at most 0.5952)
    fail setup/func/slow_1p08V_125C: -0.008791 ns (at least 0), u_pass_engine.early_code[0][0]$_DFF_P_/Q to u_pass_engine.u_old_replica.half_i[0][16]$_DFF_P_/D; 1 of 12911 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.053926 ns (at least 0), cfg_w_wdata[18] to u_cfg_chain.e_wdata[18]$_DFF_P_/D; 6 of 12834 endpoints miss

The clock slew passes now. The other checks passed as in record 09.

=============================  ===========  ===========
figure                         record 09    this run
=============================  ===========  ===========
clock pins over 150 ps (typ)   4            0
worst setup slack (ns)         +0.106       -0.009
worst hold slack (ns)          +0.013       -0.054
pins over their load limit     1            1
SRAM pins over their slew      0            2
standard-cell area (um2)       938,972      939,629
=============================  ===========  ===========

``scripts/clock_tree.tcl`` with sign-off's parasitics of this run::

    clock_tree: corner slow clk_core flops 6031 insertion 2.400 ns (limit 2.700) at u_pass_engine.taps_q[59]$_DFFE_PP_/CLK
    clock_tree: corner slow clk_core skew 0.504 ns (limit 0.600)
    clock_tree: corner slow clk_cfg flops 199 insertion 2.447 ns (limit 2.700) at u_rst_status.stage[0]$_DFF_P_/CLK
    clock_tree: FAIL  corner slow clk_cfg skew 0.730 ns over 0.600
    clock_tree: corner typ clock slew 0.109 ns at worst over 10651 pins, at clkbuf_0_u_desc_in.g_user[6].u_gate.u_cell_tap6_gclk/A

The typical and fast corners pass. The load, slew and timing misses go to
an ECO on the routed database (record 11).

The scan flush passed on the final netlist (eight chains of 761 to 808
flops, 239 s) and failed as it must on the copy with chain 3 broken.
``scripts/held_words.py`` passed (54 held bits without reset).
