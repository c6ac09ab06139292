Clean run with the scan chains begun near their pins
=====================================================

Commit 19bc7ad stitches each scan chain in the order of its clocks that
gives the shorter path from pin to pin, so that chain 7 begins on a
``clk_core`` flop 190 um from ``scan_w_si[7]`` in place of the ``clk_cfg``
flop 2.4 mm away that set run 24's worst path. It also lets setup repair at
placement, tree and global route aim at 0.10 ns, the ECO's margin.
``make signoff NUM_CORES=8`` ran in a clean checkout of 19bc7ad with an
empty ``build/``, pinned to cores 0 to 7, from synthesis to the own checks,
without a stop.

.. image:: 27_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           2 min
floorplan           1 min
global placement    5 min       chain 7 takes ``clk_core``, then ``clk_cfg``
detailed placement  5 min       setup +0.08 ns at the flow's estimate
clock tree          6 min       18 split buffers, 3 far registers moved;
                                setup +0.14 ns after repair (run 24: +0.01)
global route        8 min       no overflow; setup +0.102 ns after repair,
                                +0.06 ns after the hold repair
detailed route      70 min      no marker, after five antenna repair passes
final report, GDS   5 min
ECO                 29 min      123 ramp buffers; setup -0.03 ns at its start
sign-off            26 min      ``SIGNOFF FAIL``, 26 passed, ``crossings``,
                                ``slack`` and ``electrical`` failed
own checks          (below)
==================  ==========  ==================================================

Sign-off
--------

::

   FAIL  crossings    5 of 6 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_7_end (clk_cfg) to scan_e_so[7] (clk_core).
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold20307/X 305.7 fF (at most 300)
   FAIL  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.02849 ns (at least 0), u_chan_est.acc_q[0][19]$_SDFF_PP0_/Q to u_chan_est.selected_q[6]$_DFF_P_/D;
              1 of 12953 endpoints miss, by 0.02849 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.01196 ns (at least 0), u_cfg_sync.config_word[21]$_DFF_P_/Q to u_cfg_sync.core_iterations[1]$_DFF_P_/D;
              1 of 12942 endpoints miss, by 0.01196 ns in all
   SIGNOFF FAIL siceq (not signed off): 26 passed; failed: crossings, slack, electrical

The scan input is mended: no path from ``scan_w_si[7]`` is among the
misses. Three faults are left, two of them new.

- The new order ended chain 7 on ``clk_cfg`` (on ``u_rst_cfg.stage[1]``),
  so its end latch, clocked by ``clk_cfg``, drove ``scan_e_so[7]``, which
  the constraints time on ``clk_core``. Every chain had ended on
  ``clk_core`` before. Commit d592363 ends every chain on the scan outputs'
  clock. A chain whose ``clk_cfg`` flops lie far east takes its
  ``clk_core`` flops west of them first, then the ``clk_cfg`` run, then the
  rest, with a lockup latch at each change. On this run's placement chains 5
  and 7 take that order, and no chain ends on ``clk_cfg``.
- The fanout split, shared by the tree step and the ECO since commit
  8e97aed, ended with ``estimate_parasitics -placement``. In the ECO that
  replaced the sign-off's extraction with placement estimates before the
  repair. The ECO began at -0.03 ns on the estimator path with the
  extraction and then repaired against the estimates, which put the same
  path at +0.34 ns, so it changed nothing there. With the estimates it also
  missed the 305.7 fF on ``hold20307`` that its own first report listed,
  and read +0.06 ns of shift-mode hold on the ``clk_cfg`` to ``clk_core``
  path that sign-off read at -0.012 ns. A standalone timing of the ECO's
  output with the sign-off's slow extraction gives -0.029 ns on the
  estimator path, and of its input -0.034 ns. Commit d592363 keeps the
  estimate in the tree step alone. Run 26's ECO had the same fault.
- The estimator path itself (``u_chan_est.acc_q[0][19]`` to
  ``selected_q[6]``) runs through 26 cells, with an ``sg13g2_o21ai_1``
  driving 52 fF at 0.81 ns of slew and an ``sg13g2_buf_2`` driving 126 fF,
  both cells that an ECO with the extraction can size up.

Own checks
----------

- ``clock-tree`` failed at the slow corner in both modes on two pins at
  0.193 ns, over the flow's 0.19 ns: the gate ``u_pass_gate.u_cell_tap7``
  (``sg13g2_slgcp_1``) and its root buffer 155 um away. Insertion and skew
  met their limits. Commit c254dc8 moves a gated tree's root beside its
  gate when it is more than 40 um away. On this run's placement the tree
  step then moved three roots, the longest gate-to-load wire was 53 um, and
  the tree step's worst setup stayed at +0.14 ns.
- ``path-groups`` failed in ``func`` at the slow corner on the estimator
  path (-0.0285 ns, functional paths too) and in ``shift`` at the fast
  corner on the ``clk_cfg`` to ``clk_core`` hold path (-0.012 ns).
- ``ir-current``, ``held-words``, ``scan-flush`` (8 chains, 6,236 flops,
  longest 780) and its break test, ``topmetal2``, ``port-ramps`` and its
  break test, ``pin-match``, ``port-caps``, ``liberty-check``,
  ``two-copy``, the views' break tests, ``power-split`` (34.801 mW) and
  its break test, and ``sram-use`` and its break test passed.

Figures
-------

===============================  =========  =========
figure                           run 24     run 27
===============================  =========  =========
power (mW)                       34.846     34.801
worst setup, ``func`` slow (ns)  -0.646     -0.028
worst hold, ``func`` fast (ns)   +0.054     +0.027
worst hold, ``shift`` fast (ns)  +0.054     -0.012
standard-cell area (um2)         868,981    868,287
static IR drop                   0.073%     0.058%
wire length (um)                 2,962,149  2,961,851
===============================  =========  =========

Run 27 is not signed off. The next clean run carries commits d592363 and
c254dc8.
