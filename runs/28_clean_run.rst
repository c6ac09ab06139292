Clean run of release 1.3
========================

Release 1.3 recovers power at the same function, throughput and limits.
Against run 27 it ends every scan chain on ``clk_core``, keeps the ECO on
the sign-off's extraction, and moves a gated tree's root buffer beside its
clock gate (commits d592363 and c254dc8). ``make signoff NUM_CORES=14``
ran in a clean checkout of commit c254dc8 with an empty ``build/``, pinned
to cores 0 to 13, from synthesis to the own checks, without a stop. The
own checks were moved to cores 0 to 3 once the sign-off had ended, beside
the release run (run 29) and the extra DRC rules (run 30).

.. image:: 28_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    5 min       chains 5 and 7 take ``clk_core``, ``clk_cfg``,
                                ``clk_core``; every chain ends on ``clk_core``
detailed placement  4 min       setup +0.04 ns at the flow's estimate
clock tree          5 min       20 split buffers, 4 roots moved beside their
                                gates, 3 far registers moved; setup +0.19 ns
global route        6 min       no overflow; setup +0.05 ns after the hold repair
detailed route      35 min      no marker, after one antenna repair pass
final report, GDS   4 min
ECO                 21 min      81 ramp buffers; setup +0.15 ns and hold
                                -0.08 ns at its start with the sign-off's
                                extraction, hold +0.053 ns (``func``) and
                                +0.05 ns (``shift``) after its repair
sign-off            26 min      ``SIGNOFF PASS``, 29 passed
own checks          (below)
==================  ==========  ==================================================

Sign-off
--------

::

   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_chan_est.acc_q[0][19]`` to
``u_tap_store.mem_wdata[20]`` at +0.142 ns, the estimator path that
missed in run 27. With the sign-off's extraction the ECO read +0.15 ns of
worst setup at its start, over its 0.10 ns margin, and found no setup path
to repair, so the ECO did not move the worst path. Its repair of slew, load
and fanout (19 buffers in 22 nets, 16 of them over their capacitance limit
with the extraction) and its 14 hold buffers are what it changed. The worst hold
is +0.052 ns, ``u_cfg_sync.config_word[11]`` to ``core_noise_var[11]`` in
shift mode at the fast corner, a ``clk_cfg`` to ``clk_core`` path that the
ECO's shift-mode repair set to its 0.05 ns margin.

Power
-----

Run 28 drew 34.80 mW on the workload, 12.72 mW or 27% below run 19 and
within the 40.4 mW budget. The workload and its activity are the locked
bench's, and ``bench_packet_cycles`` stayed at 51,732.

=====================  =========  =========
figure (mW)            run 19     run 28
=====================  =========  =========
total                  47.519     34.797
clock network          22.153     11.778
sequential             17.830     15.510
combinational          5.987      5.960
macro                  1.549      1.549
internal               35.504     24.805
switching              12.000     9.979
leakage                0.015      0.014
=====================  =========  =========

==============================  =============  =============
kind                            run 19         run 28
                                cells, mW      cells, mW
==============================  =============  =============
tree-builder clock buffers      1,689, 20.015  1,587, 9.813
flops                           6,230, 17.784  6,236, 15.477
clock gates                     65, 0.133      91, 0.185
tree-builder dummy loads        628, 0.965     646, 0.554
trunk, tap and regs buffers     24, 0.638      24, 0.544
clock balance buffers           139, 0.189     166, 0.253
clock repeaters                 19, 0.186      33, 0.281
hold cells                      521, 0.205     454, 0.177
repair buffers                  4,810, 1.898   4,858, 1.892
logic                           36,572, 3.742  35,844, 3.768
SRAM macros                     6, 1.549       6, 1.549
==============================  =============  =============

The SRAMs' enabled cycles are those of run 22's table, since neither the
RTL's SRAM enables nor the workload changed: every enabled cycle is a read
or a write, and every read word is used. The full tables are generated
from the run:

.. include:: 28_power/split.rst

.. include:: 28_power/kinds.rst

.. include:: 28_power/clock_groups.rst

.. include:: 28_power/units.rst

.. include:: 28_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========
sign-off slack (ns)        run 19    run 28
=========================  ========  ========
setup func slow            +0.096    +0.142
setup func typ             +0.560    +1.928
setup func fast            +0.680    +2.648
setup shift slow           +5.750    +7.684
hold func slow             +0.203    +0.219
hold func typ              +0.117    +0.124
hold func fast             +0.050    +0.065
hold shift fast            +0.017    +0.052
=========================  ========  ========

===========================================  ===========  ============
figure                                       run 19       run 28
===========================================  ===========  ============
``clk_core`` insertion, skew (slow, ns)      2.50, 0.492  2.470, 0.458
``clk_cfg`` insertion, skew (slow, ns)       2.44, 0.525  2.368, 0.474
worst clock-path slew (slow, ns)             0.141        0.137
clock gates                                  65           91
clock buffers (tree step)                    2,501        2,479
placed cells                                 52,769       52,053
standard-cell area (um2)                     905,420      866,643
static IR drop, worse rail                   0.093%       0.060%
wire length (um)                             2,985,599    2,957,293
===========================================  ===========  ============

Cells by kind at each stage (``make cell-counts``):

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   35,844  6,236  46           2      0              44,417          22          0               0       86,567  1,136,573
floorplan   35,844  6,236  46           6,872  0              0               0           0               0       48,998  797,233
placement   35,844  6,236  46           1,580  0              5,011           0           16              0       48,733  801,261
clock tree  35,844  6,236  91           1,580  2,479          5,021           317         16              0       51,584  859,841
routed      35,844  6,236  91           1,580  2,479          5,120           440         16              110     51,916  863,930
ECO         35,844  6,236  91           1,580  2,479          5,220           454         16              133     52,053  866,643
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does. Every one
passed except ``port-ramps``:

::

   port_ramps: FAIL  cfg_e_addr[6]: 0.301 ns into its buffer wire10388, over 0.30 ns
   port_ramps: FAILED with 1 failure(s)

The output buffer of ``cfg_e_addr[6]`` sees 0.301 ns of input ramp at the
slow corner, 1 ps over the 0.30 ns that the ECO is set to hold (0.141 ns
in run 27). The ECO judges the ramps after its route with the global
route's estimate, which put the worst at 0.201 ns, and four more outputs
lie within 12 ps of the limit with the sign-off's extraction
(``cfg_e_wdata[20]`` at 0.295 ns). The ECO needs a margin between its own
estimate and the sign-off's extraction, or a second look at the ramps
with the extraction. Release 1.3 is therefore not handed off.

- ``clock-tree`` passed at every corner in both modes: insertion 2.470 ns
  and skew 0.458 ns (``clk_core``) and 2.368 ns and 0.474 ns
  (``clk_cfg``) at the slow corner, worst clock-path slew 0.137 ns.
- ``path-groups`` passed. The functional logic's own margin is +0.142 ns,
  the same path as the sign-off's worst.
- ``ir-current``, ``held-words``, ``scan-flush`` (8 chains, 6,236 flops,
  longest 780) and its break test, ``topmetal2``, the break tests of
  ``path-groups`` and ``port-ramps``, ``pin-match``, ``port-caps``,
  ``liberty-check``, ``two-copy``, the views' break tests,
  ``power-split`` (34.797 mW) and its break test, and ``sram-use`` and its
  break test passed.
