ECO on run 24's layout
======================

Run 24 failed the sign-off on the scan input ``scan_w_si[7]``'s setup
and on nine clock roots over the fanout limit. Both fixes reach a routed
database through the routed-database ECO: commit ac74c86 shortens the
delay cells on a failing setup path while hold stays met, and commit
8e97aed runs the fanout split of the tree step in the ECO as well, ahead
of its balancing. This run repeated run 24's ECO on a copy of run 24's
routed ``base`` variant with the files of commit ce1b8bd, seven threads on
cores 8 to 14, then ran the sign-off. It is a restart from the ECO stage,
not a clean run: the tree step's content stamp was set to the new files
by hand, so that the flow kept run 24's placement, tree and routing.

.. image:: 26_eco_restart.png

::

   cts: 20 buffers split clock nets over the fanout limit
   eco: hold20468 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1 ahead of u_rst_status.stage[0]$_DFF_P_/SCD, hold 0.271 ns
   eco: 1 delay cells made shorter
   eco: shift mode
   worst slack min 0.05
   eco: flow constraints again
   worst slack max 0.15
   eco: 165 new or resized instances
   eco: 256 nets to route again

The split mended every over-fanout root, and the sign-off's
``electrical`` check passed. The ECO shortened one of the scan input's
two delay cells. The other, ``hold20348``, stayed an
``sg13g2_dlygate4sd3_1``, since neither shorter cell kept the path's hold
met with the ECO's timing.

::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.17324 ns (at least 0), scan_w_si[7] to u_rst_status.stage[0]$_DFF_P_/SCD;
              5 of 12951 endpoints miss, by 0.2825 ns in all

========================================================  ========  ========
failing setup endpoint, ``func`` at the slow corner (ns)  run 24    run 26
========================================================  ========  ========
``scan_w_si[7]`` to ``u_rst_status.stage[0]``             -0.646    -0.173
``u_chan_est.acc_q[0][19]`` to ``selected_q[6]``          met       -0.064
``u_chan_est.acc_q[0][19]`` to ``selected_q[7]``          met       -0.033
``u_equalizer.weight_i[3]`` to ``iq_low[23]``             -0.013    -0.012
``u_equalizer.weight_i[3]`` to ``iq_low[21]``             met       -0.002
========================================================  ========  ========

The ECO read +0.15 ns of setup after its repair with the flow constraints
and its own timing, and the sign-off read -0.173 ns on the scan input.
The gap lies on the resized delay cell and the nets that the ECO routed
again, which carry no extracted load in the ECO. The estimator paths
are new misses: they met in run 24, and the split and the ECO's new cells
moved their clocks. The functional logic thus still misses setup, by up to
64 ps, against a bar of +0.05 ns.

Run 27 found a larger cause of the gap. The fanout split that this run
added to the ECO ended with ``estimate_parasitics -placement``, which
replaced the sign-off's extraction with placement estimates before the
ECO's repair, so this ECO repaired setup and hold against those estimates.
Commit d592363 keeps the estimate in the tree step alone.

The other 28 checks passed, ``electrical``, ``power``, ``ir``,
``clocks``, ``drc`` and ``lvs`` among them.

============================  =========  =========
figure                        run 24     run 26
============================  =========  =========
power (mW)                    34.846     34.923
clock network (mW)            11.809     11.882
worst setup (ns)              -0.646     -0.173
worst hold (ns)               +0.054     +0.011
hold, ``func`` fast (ns)      +0.054     +0.011
hold, ``shift`` fast (ns)     +0.054     +0.011
placed cells                  52,222     52,278
standard-cell area (um2)      868,981    870,335
static IR drop                0.073%     0.073%
============================  =========  =========

Hold fell to +0.011 ns at the fast corner in both modes, on the shortened
scan input, whose hold the ECO read at +0.271 ns before its route.

What this leaves open
---------------------

- The scan input ``scan_w_si[7]`` starts chain 7 on a ``clk_cfg`` flop
  2.4 mm from its pin, and hold against that flop's clock needs about
  0.5 ns of delay at the fast corner, which costs over 1.5 ns at the slow
  one. A chain that starts near its pin would remove the conflict.
- The functional paths need their margin back: the tree step read +0.01
  ns after its repair in runs 24 and 25, against +0.07 ns in run 19.
- A clean ``make signoff`` of the current commit has not been run.

The own checks that ``make signoff`` runs after the sign-off were stopped
once the sign-off's verdict was read, and are not judged here.
