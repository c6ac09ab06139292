Clean run of the release 1.3 candidate
======================================

Release 1.3 recovers power at the same function, throughput and limits.
Its RTL gives the six SRAM capture registers and the symbol output's queue
and word-buffer entries clock gates of their own, and its flow lays the
trees out with ``sg13g2_buf_16``, swaps the core clock's tree buffers for
``sg13g2_buf_8``, spaces tree buffers up to 200 um apart and moves far
registers to a nearer leaf (the plan's power section, runs 22 and 23).

``make signoff NUM_CORES=8`` ran in a clean checkout of commit 1c961e1
with an empty ``build/``, pinned to cores 0 to 7, from synthesis to the own
checks, without a stop. A first clean run of commit 40ed2cc had been
stopped at its tree step (run 23).

.. image:: 24_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    5 min
detailed placement  4 min       setup met at the flow's estimate
clock tree          6 min       2 far registers moved; 1,491 tree buffers swapped
                                for ``sg13g2_buf_8``; latest registers 2.512 ns
                                (``clk_core``) and 2.432 ns (``clk_cfg``) before
                                balancing; 171 balancing buffers
global route        13 min      no overflow; setup +0.008 ns after repair
detailed route      53 min      no marker
final report, GDS   5 min       setup -0.39 ns (flow extraction), on
                                ``scan_w_si[7]``
ECO                 39 min      85 ramp buffers; -0.68 ns at its start, -0.64 ns
                                after its repair, on ``scan_w_si[7]``
sign-off            24 min      ``SIGNOFF FAIL``, 27 passed, ``slack`` and
                                ``electrical`` failed
own checks          (below)
==================  ==========  ==================================================

Sign-off
--------

::

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_pkt_ctrl.active_clk/X 32 (at most 8),
              clkbuf_0_clk_core_tap_0_clk_regs/X 16 (at most 8)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.64591 ns (at least 0), scan_w_si[7] to u_rst_status.stage[0]$_DFF_P_/SCD;
              3 of 12951 endpoints miss, by 0.6622 ns in all
   SIGNOFF FAIL siceq (not signed off): 27 passed; failed: slack, electrical

Every other check passed, ``power``, ``ir``, ``clocks``, ``drc``, ``lvs``,
``gatesim``, ``mutants`` and ``coverage`` among them.

The worst setup path is the scan input ``scan_w_si[7]`` into
``u_rst_status.stage[0]``, a ``clk_cfg`` flop 2.4 mm from the west edge,
which the scan chain starts on. The flow's hold repair at global route
gave it two ``sg13g2_dlygate4sd3_1``, 1.18 and 1.40 ns at the slow corner,
and left it at +0.495 ns of hold at the fast corner, where release 1.2 had
one cell and +0.204 ns. The path is timed in functional mode, since the
port's budget holds in both modes. The ECO kept the delay cells through
its setup repair, so it did not move the path. Two more endpoints missed,
the worst of them the equalizer path from
``u_pass_engine.u_equalizer.weight_i[3]`` to ``iq_low[23]`` at -0.013 ns
(``path-groups``), so the functional logic also missed setup by 13 ps. Commit ac74c86 lets the ECO shorten delay cells on a
failing setup path while hold stays met (run 26).

With tree buffers 200 um apart, the tree builder drove 16 or 32 branches
from the root buffers of nine small gated trees. The tree-step trials of
run 23 did not read fanout. Commit 61b6412 splits such nets after the tree
is built (run 25).

Power
-----

Run 24 drew 34.85 mW on the workload, 12.67 mW or 27% below run 19 and
within the 40.4 mW budget. The workload and its activity are the locked
bench's, and ``bench_packet_cycles`` stayed at 51,732.

=====================  =========  =========
figure (mW)            run 19     run 24
=====================  =========  =========
total                  47.519     34.846
clock network          22.153     11.809
sequential             17.830     15.507
combinational          5.987      5.982
macro                  1.549      1.549
internal               35.504     24.814
switching              12.000     10.018
leakage                0.015      0.014
=====================  =========  =========

==============================  =============  =============
kind                            run 19         run 24
                                cells, mW      cells, mW
==============================  =============  =============
tree-builder clock buffers      1,689, 20.015  1,595, 9.903
flops                           6,230, 17.784  6,236, 15.473
clock gates                     65, 0.133      92, 0.189
tree-builder dummy loads        628, 0.965     658, 0.572
trunk, tap and regs buffers     24, 0.638      24, 0.557
clock balance buffers           139, 0.189     171, 0.255
clock repeaters                 19, 0.186      37, 0.307
hold cells                      521, 0.205     641, 0.182
repair buffers                  4,810, 1.898   4,837, 1.899
logic                           36,572, 3.742  35,844, 3.758
SRAM macros                     6, 1.549       6, 1.549
==============================  =============  =============

=================================  ========  ========
unit (mW)                          run 19    run 24
=================================  ========  ========
clock network                      22.153    11.809
symbol output                      1.690     0.547
chip buffer wrappers (four)        1.376     0.387
symbol and tap SRAM wrappers       0.206     0.019
pass engine (all parts)            14.96     15.01
=================================  ========  ========

The clock network fell by 10.3 mW. The tree builder's buffers fell from
20.0 to 9.9 mW, 8.0 mW of it internal power, with both the smaller cells
and the branches that the capture and entry registers moved behind their
gates. The ungated ``clk_core`` tree
now clocks 549 registers instead of 1,097 and draws 4.19 mW instead of
10.42 mW. The SRAMs' enables and duties are unchanged (run 22's table).
The full tables are generated from the run:

.. include:: 24_power/kinds.rst

.. include:: 24_power/clock_groups.rst

.. include:: 24_power/units.rst

.. include:: 24_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========
sign-off slack (ns)        run 19    run 24
=========================  ========  ========
setup func slow            +0.096    -0.646
setup func typ             +0.560    +0.540
setup func fast            +0.680    +0.656
setup shift slow           +5.750    +7.663
hold func slow             +0.203    +0.223
hold func typ              +0.117    +0.127
hold func fast             +0.050    +0.054
hold shift fast            +0.017    +0.054
=========================  ========  ========

===========================================  ===========  ===========
figure                                       run 19       run 24
===========================================  ===========  ===========
``clk_core`` insertion, skew (slow, ns)      2.50, 0.492  2.494, 0.450
``clk_cfg`` insertion, skew (slow, ns)       2.44, 0.525  2.366, 0.495
clock-path pins over 0.19 ns (slow)          0            46, worst 0.319 ns
placed cells                                 52,769       52,222
standard-cell area (um2)                     905,420      868,981
utilization                                  57.5%        56.2%
static IR drop                               0.093%       0.073%
wire length (um)                             2,985,599    2,962,149
===========================================  ===========  ===========

The 46 clock-path pins over the flow constraints' 0.19 ns lie behind the
over-fanout roots, the worst at ``clkbuf_5_21_0_u_pkt_ctrl.active_clk/A``,
whose root drove 32 branches.

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does.

- ``clock-tree`` failed on the 46 slow and 33 typical clock-path pins over
  0.19 ns. Insertion and skew met their limits at every corner.
- ``held-words``, ``scan-flush`` (8 chains, 6,236 flops) and its break
  test passed.
- ``path-groups`` failed in ``func`` mode at the slow corner: -0.646 ns
  on the scan input (``in2reg``, all paths) and -0.013 ns on the equalizer
  path (``reg2reg clk_core``, functional paths too).

The own checks were stopped after ``path-groups`` to free the cores for
run 26, so ``port-ramps``, the views' checks, ``power-split`` and
``sram-use`` were not run on run 24's database. Run by hand on run 24's sign-off folder,
``power-split`` as committed in 1c961e1 stopped on the repair buffer name
``max_cap20252``, which release 1.2 did not have. With commit 5e55f43's
script it gives the tables above and passes its 40.4 mW budget.
