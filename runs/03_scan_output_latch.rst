Scan output latch at the east edge
==================================

After the second placement the only setup failure was a scan output::

    scan_e_so[1] (output)                   5.083    5.157   -0.074 (VIOLATED)

Each chain ends in a lockup latch that is open while its clock is low, so
the bit leaves only after the falling edge, and the path to the port has
half a cycle less the 3.0 ns output budget. The stitching script had put
the latch beside the last flop of the chain, which can lie hundreds of
microns from the east edge. It now puts the end latch at the east edge
level with its port, and the long wire moves to the latch's input, which
has the first half of the cycle.

The third run was made with ``make ci-flow`` on the RTL of that time
(42,111 cells, 6,224 flops), so the whole table moved with the RTL too. The
scan outputs changed as follows.

==============================  ==========  ==========
figure                          second run  third run
==============================  ==========  ==========
worst ``scan_e_so`` slack (ns)  -0.074      0.520
best ``scan_e_so`` slack (ns)   0.488       0.531
setup WNS (ns)                  -0.074      0.172
setup TNS (ns)                  -0.074      0.000
hold WNS, ideal (ns)            -0.540      -0.500
lockup latches                  14          16
==============================  ==========  ==========

.. image:: 03_scan_output_latch.png

The worst paths at placement now all pass, and all are long logic in the
RTL::

    0.172   43  u_weight_solve.diagonal[4]$_DFFE_PP_/Q -> u_weight_solve.rho[0][33]$_DFFE_PP_/D
    0.179   37  u_pass_engine.tick[0]$_DFFE_PN0P_/Q -> u_pass_engine.u_equalizer.sample[18]$_SDFF_PN0_/D
    0.453   45  u_chan_est.tick[6]$_DFFE_PN0P_/Q -> u_chan_est.acc_i[1][39]$_SDFF_PP0_/D
    0.517   32  u_user_order.user[1]$_DFFE_PN0P_/Q -> u_user_order.order[7]$_DFFE_PP_/D

The second column counts the cells on each path. The setup repair after
detailed placement found nothing to do (``RSZ-0098 No setup violations
found``), so its worth is not shown by these runs.

Checks on this database:

* flow checks on ``3_3_place_gp.odb``: all passed (seven reset and strap
  endpoints are bounded by ``set_max_delay`` alone);
* ``scripts/check_floorplan.tcl``: all 32 checks passed, with eight chains
  of 778 flops and utilization 55.5%;
* ``signoff run signoff/siceq.toml --early``: ``SIGNOFF PARTIAL`` with
  lock, constrained, exceptions and sdc passed and nothing failed.

A trial global route on this database, outside the flow, routed all 55,017
nets with no overflow (22% of the Metal2 to Metal5 resources, Metal3 the
busiest at 39%). With global-route parasitics the setup WNS fell to
-0.56 ns (TNS -26.5 ns) with ideal clocks, so the next stages start with
that margin to win back.

A last ``make ci-flow`` with the finished scripts, on the RTL of that time
(43,001 cells, 6,230 flops, die 3,188.64 x 910.98 um), passed every flow and
floorplan check, with setup WNS 0.212 ns, TNS 0, ideal-clock hold -0.537 ns
and chains of 778 and 779 flops. Its worst path now runs from
``u_pass_engine.u_soft_symbol.symbol[1]`` to
``u_pass_engine.u_new_replica.scaled_q[5][15]`` through 30 cells. The early
sign-off run gave ``SIGNOFF PARTIAL`` again, with nothing failed.

Not run: the clock tree, hold repair, routing, and any check of the
0.2 ns inserted at the abutted links' inputs, which hold repair after the
tree must provide.
