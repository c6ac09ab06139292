Clean run of release 1.4
========================

Release 1.4 mends two faults of release 1.3's RTL. At ``EQ_TAPS`` 4 and 5
the decision delay ``floor((L + 5) / 2)`` left ``y[n]``, where the channel's
first tap puts the wanted chip, out of the equalizer window, so a clean
single path gave soft symbols near zero at the release's ``EQ_TAPS`` of 4.
The delay is now ``min(floor((L + 5) / 2), L - 1)``, as in the locked
reference model (commit 1fb4023), and the loop latency at ``L = 4`` falls
from 35 to 33 cycles. And a held descriptor whose packet had been dropped
stayed held while the packets behind it were judged stale against it, and
after 16 tags bound a foreign packet. Packet control now marks the tag of
every packet that it drops as short, displaced or overrun, and drops a held
descriptor whose tag is marked before any slot is judged against it. The
bench's new ``single_path``, ``stall`` and ``cut_short`` sections fail on
release 1.3's RTL and pass on this one (commit 2e09bca).

``make eco NUM_CORES=10`` ran in a clean checkout of commit 1fb4023 with an
empty ``build/``, pinned to cores 0 to 9, from synthesis to the ECO's GDS.
The checkout was then brought to commit 2e09bca, whose changes after
1fb4023 lie in ``doc/``, ``tb/`` and ``tests/`` only, and ``make -n eco``
found nothing to do. ``make signoff NUM_CORES=9``, pinned to cores 0 to 8,
then ran the sign-off with ``--record`` and the own checks. The extra DRC
rules (run 36) ran beside it on cores 9 to 14. Nothing was stopped or
repaired by hand.

.. image:: 35_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    4 min
detailed placement  4 min       worst slack +0.13 ns with ideal clocks
clock tree          5 min
global route        5 min       no overflow, setup +0.05 ns after the hold repair
detailed route      25 min      no marker
final report, GDS   4 min       setup +0.29 ns with the flow's extraction
ECO                 14 min      88 ramps cut with 163 buffers; setup -0.02 ns and
                                hold +0.03 ns at its start with the sign-off's
                                extraction, +0.12 ns and +0.05 ns after its
                                repair
ECO report, GDS     5 min
sign-off            16 min      ``SIGNOFF PASS``, 29 passed
own checks          30 min      every one passed
==================  ==========  ==================================================

The ten-thread flow took 73 minutes to the ECO's GDS, against 94 minutes on
14 threads for run 32, with the extra DRC rules and a testbench session
beside it on the other cores.

Sign-off
--------

::

   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87720 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.6724e+05 wire_length_um=2.9736e+06 power_mw=34.294 period_ns=8.333 setup_slack_ns=0.12246 hold_slack_ns=0.049618 timed_endpoints=26422 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_weight_solve.coarse_shift[4]`` to
``u_weight_solve.rho[2][17]`` at +0.122 ns in ``func`` mode at the slow
corner, the solver's normalisation of ``a[k] * q`` by ``s``. The shift
register fans out through an ``sg13g2_buf_1`` into 82 fF and a placement
buffer ``sg13g2_buf_1`` into 65 fF, each with a 0.5 ns ramp, and the data
path takes 7.54 ns. Its capture clock, on the solver gate's tree under
``clk_core_tap_1``, arrives 0.155 ns before the launch clock under
``clk_core_tap_0``. Run 32's worst path, in the estimator, is not among the
worst now. The ECO read -0.02 ns on this path with the sign-off's
extraction and repaired it by resizing two cells.

The worst hold is +0.050 ns (+0.0496), ``u_tap_store.mem_wdata[0]`` into
the tap SRAM's ``A_DIN[0]`` at the fast corner, in both modes. The ECO's
hold repair works to a margin of 0.05 ns, so this path lies on it.

Output ramps
------------

``port-ramps`` passes. The worst output buffer sees 0.203 ns of input ramp
at the slow corner (``cfg_e_wdata[12]``), against 0.234 ns in run 32.

===============================  ========  ========
figure                           run 32    run 35
===============================  ========  ========
worst ramp (ns)                  0.234     0.203
at                               wdata[0]  wdata[12]
ramps cut by the ECO             88        88
ramp buffers                     146       163
===============================  ========  ========

Power
-----

Run 35 draws 34.29 mW on the workload, 0.51 mW below run 32 and 27.8%
below release 1.2's 47.52 mW (run 19), within the 40.4 mW budget. The
workload is the bench's, with ``bench_packet_cycles`` at 51,684 against
51,732, since the shorter loop latency shortens every pass by two cycles.

============================  ========  ========  ========
unit (mW)                     run 32    run 35    change
============================  ========  ========  ========
pass engine: canceller        5.123     4.754     -0.369
clock network                 11.779    11.501    -0.278
packet control                0.684     0.788     +0.104
ramp buffers                  0.025     0.074     +0.049
repair buffers                1.849     1.798     -0.051
every other unit              15.347    15.379    +0.032
total                         34.807    34.294    -0.513
============================  ========  ========  ========

The canceller's delay line is ``24 + d`` stages with one pad stage when
``30 + d`` is even, so at ``d = 3`` it loses two of 29 stages, and 52 fewer
flops load the clock network. Packet control gains the 16 tag marks and
their decode. The full tables are generated from the run:

.. include:: 35_power/split.rst

.. include:: 35_power/kinds.rst

.. include:: 35_power/clock_groups.rst

.. include:: 35_power/units.rst

.. include:: 35_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========
sign-off slack (ns)        run 32    run 35
=========================  ========  ========
setup func slow            +0.142    +0.122
hold func fast             +0.065    +0.050
hold shift fast            +0.052    +0.050
=========================  ========  ========

===========================================  ============  ============
figure                                       run 32        run 35
===========================================  ============  ============
``clk_core`` insertion, skew (slow, ns)      2.472, 0.460  2.464, 0.498
``clk_cfg`` insertion, skew (slow, ns)       2.370, 0.476  2.506, 0.478
worst clock-path slew (slow, ns)             0.137         0.143
clock gates                                  91            81
clock buffers (tree step)                    2,479         2,390
placed cells                                 52,113        52,564
standard-cell area (um2)                     868,112       867,240
static IR drop, worse rail                   0.060%        0.123%
wire length (um)                             2,957,920     2,973,600
===========================================  ============  ============

Cells by kind at each stage (``make cell-counts``):

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   36,469  6,184  46           2      0              44,997          22          0               0       87,720  1,152,763
floorplan   36,469  6,184  46           6,804  0              0               0           0               0       49,503  797,191
placement   36,469  6,184  46           1,581  0              4,883           0           16              0       49,179  800,375
clock tree  36,469  6,184  81           1,581  2,390          4,890           490         16              0       52,101  859,548
routed      36,469  6,184  81           1,581  2,390          4,958           608         16              91      52,378  863,019
ECO         36,469  6,184  81           1,581  2,390          5,132           611         16              100     52,564  867,240
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

Against run 32 the netlist has 625 more logic cells and 52 fewer flops.
Where the logic cells came from was not traced cell by cell. The tag marks
account for some tens, and the equalizer and solver index their taps and
``p[i] = conj(h[d - i])`` from the new ``d``.

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does, in 30
minutes, and every one passed:

::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6184 flops, longest 773, 1674 shift cycles in 181 s
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 34.294 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

Each break test failed its bad input as it should.

- ``path-groups``: the functional logic's own margin is +0.122 ns, the
  same path as the sign-off's worst.
- ``port-caps``: largest signal pin 5.3 fF (``smp_w_i[10]``, fast corner).
- ``liberty-check``: every arc within 40.1 ps.
- ``two-copy``: worst link hold +0.374 ns with the models and +0.296 ns
  flat (register acknowledges, fast corner, copy 1's clock 0.5 ns early),
  link slew at most 0.045 ns and load beyond the sending pin at most 5.3 fF.

``make guide-tables GUIDE_RUN=35 GUIDE_RELEASE=1.4`` then wrote the
integration guide's nine figure tables from these outputs.
