Clean run of release 1.3
========================

Release 1.3 recovers power at the same function, throughput and limits.
Against run 28 its ECO reads the output buffers' input ramps with the
sign-off's extraction before any repair, and cuts every ramp over 0.15 ns,
half the 0.30 ns limit (commits b489fb4 and f749c44; run 31 tried the
first at a cut of 0.25 ns). ``make signoff NUM_CORES=14`` ran in a clean
checkout of commit f749c44 with an empty ``build/``, pinned to cores 0 to
13, from synthesis to the own checks, without a stop. The extra DRC rules
(run 34) and the release run (run 33) ran beside its sign-off and own
checks.

The routed database before the ECO (``base/6_final.odb``) has the same md5
as run 28's, since nothing ahead of the ECO changed and the thread count
was the same. The same ECO, run ahead on run 28's checkout, also gave the
same ECO database as this run (md5 ``e86d5d306ce618774070500083a311de``).

.. image:: 32_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           2 min
floorplan           1 min
global placement    7 min
detailed placement  5 min
clock tree          6 min
global route        7 min       no overflow
detailed route      34 min      no marker
final report, GDS   4 min
ECO                 23 min      88 ramps cut with 146 buffers; setup +0.15 ns and
                                hold -0.08 ns at its start with the sign-off's
                                extraction, hold +0.05 ns after its repair in
                                both modes
ECO report, GDS     5 min
sign-off            22 min      ``SIGNOFF PASS``, 29 passed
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
   figures: ... cell_area_um2=8.6811e+05 wire_length_um=2.9579e+06 power_mw=34.807 period_ns=8.333 setup_slack_ns=0.14245 hold_slack_ns=0.052347 ...
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_chan_est.acc_q[0][19]`` to
``u_tap_store.mem_wdata[20]`` at +0.142 ns in ``func`` mode at the slow
corner, as in run 28 (+0.14246 ns there, +0.14245 ns here). The ECO read
+0.15 ns of worst setup at its start and found no setup path to repair,
so it did not move this path. What sets it is the estimator's 22 levels
of logic from the accumulator to the tap store's write-data register, 5.0
ns from the flop to ``_106326_``, and then the write-data select: an
``sg13g2_nand4_1`` (0.70 ns) and an ``sg13g2_a221oi_1`` that drives 70 fF
to the register's ``sg13g2_o21ai_1`` in 1.44 ns with a 1.41 ns ramp. The
slow ramp at the register also costs 0.48 ns of setup time. The capture
clock, on the register tree of ``clk_core_tap_1``, arrives 0.355 ns
before the launch clock, which passes the estimator's clock gate and two
balance buffers (1.956 against 2.311 ns). The worst hold is +0.052 ns,
``u_cfg_sync.config_word[11]`` to ``core_noise_var[11]`` in shift mode at
the fast corner, the ``clk_cfg`` to ``clk_core`` path that the ECO's
shift-mode repair set to its 0.05 ns margin, as in run 28.

Output ramps
------------

``port-ramps`` passes. The worst output buffer sees 0.234 ns of input ramp
at the slow corner (``cfg_e_wdata[0]``, at the end of a cut chain), against
0.301 ns in run 28 and 0.440 ns in run 31.

===============================  ========  ========  ========
output, ramp at sign-off (ns)    run 28    run 31    run 32
===============================  ========  ========  ========
``cfg_e_addr[6]``                0.301     0.078     0.078
``cfg_e_wdata[28]``              0.250     0.440     0.048
worst of 147                     0.301     0.440     0.234
ramps cut by the ECO             33        57        88
ramp buffers                     81        110       146
===============================  ========  ========  ========

Power
-----

Run 32 drew 34.81 mW on the workload, 12.71 mW or 26.8% below run 19
and within the 40.4 mW budget. The workload and its activity are the
locked bench's, and ``bench_packet_cycles`` stayed at 51,732. The 146 ramp
buffers draw 0.025 mW, against 0.016 mW for run 28's 81 (0.030 mW for
run 19's 86), which is nearly all of the 0.010 mW over run 28.

=====================  =========  =========  =========
figure (mW)            run 19     run 28     run 32
=====================  =========  =========  =========
total                  47.519     34.797     34.807
clock network          22.153     11.778     11.779
sequential             17.830     15.510     15.510
combinational          5.987      5.960      5.969
macro                  1.549      1.549      1.549
internal               35.504     24.805     24.812
switching              12.000     9.979      9.981
leakage                0.015      0.014      0.014
=====================  =========  =========  =========

==============================  =============  =============  =============
kind                            run 19         run 28         run 32
                                cells, mW      cells, mW      cells, mW
==============================  =============  =============  =============
tree-builder clock buffers      1,689, 20.015  1,587, 9.813   1,587, 9.814
flops                           6,230, 17.784  6,236, 15.477  6,236, 15.476
clock gates                     65, 0.133      91, 0.185      91, 0.185
tree-builder dummy loads        628, 0.965     646, 0.554     646, 0.554
trunk, tap and regs buffers     24, 0.638      24, 0.544      24, 0.544
clock balance buffers           139, 0.189     166, 0.253     166, 0.253
clock repeaters                 19, 0.186      33, 0.281      33, 0.280
hold cells                      521, 0.205     454, 0.177     454, 0.177
repair buffers                  4,810, 1.898   4,858, 1.892   4,856, 1.892
ramp buffers                    86, 0.030      81, 0.016      146, 0.025
logic                           36,572, 3.742  35,844, 3.768  35,844, 3.768
SRAM macros                     6, 1.549       6, 1.549       6, 1.549
==============================  =============  =============  =============

Power by unit in mW, from run 19's table (run 22's record) and run 32's,
both generated by ``scripts/power_split.py``; ties, diodes and fill draw
nothing:

============================  ========  ========  ========
unit                          run 19    run 32    change
============================  ========  ========  ========
estimator                     0.173     0.168     -0.005
solver                        0.109     0.110     +0.001
pass engine: chip reader      0.251     0.246     -0.005
pass engine: equalizer        2.814     2.876     +0.062
pass engine: despreader       1.510     1.495     -0.015
pass engine: soft symbol      0.146     0.142     -0.004
pass engine: regenerator      4.058     4.005     -0.053
pass engine: canceller        5.083     5.123     +0.040
pass engine: own registers    1.098     1.116     +0.018
packet control                0.694     0.684     -0.010
descriptor input              0.572     0.563     -0.009
symbol output                 1.690     0.546     -1.144
chip fill                     0.406     0.411     +0.005
user order                    0.132     0.132     +0.000
tap store                     0.183     0.182     -0.001
chip buffer 0 macro           0.388     0.388     +0.000
chip buffer 0 wrapper         0.340     0.101     -0.239
chip buffer 1 macro           0.382     0.382     +0.000
chip buffer 1 wrapper         0.318     0.085     -0.233
chip buffer 2 macro           0.386     0.386     +0.000
chip buffer 2 wrapper         0.356     0.101     -0.255
chip buffer 3 macro           0.380     0.379     -0.001
chip buffer 3 wrapper         0.363     0.109     -0.254
symbol SRAM macro             0.013     0.013     +0.000
symbol SRAM wrapper           0.104     0.013     -0.091
tap SRAM macro                0.001     0.001     +0.000
tap SRAM wrapper              0.102     0.006     -0.096
register port                 0.243     0.243     +0.000
clock crossing                0.079     0.079     +0.000
sample chain                  0.640     0.657     +0.017
reset synchronizers           0.019     0.019     +0.000
chip buffer read select       0.044     0.030     -0.014
scan lockups                  0.046     0.034     -0.012
clock network                 22.153    11.779    -10.374
repair buffers                1.872     1.849     -0.023
port buffers                  0.127     0.126     -0.001
ramp buffers                  0.030     0.025     -0.005
macro-input buffers           0.012     0.023     +0.011
hold cells                    0.205     0.177     -0.028
total                         47.519    34.807    -12.712
============================  ========  ========  ========

The clock network, the symbol output and the SRAM wrappers, whose capture
registers and queue entries release 1.3 gates, account for 12.69 of the
12.71 mW saved; the other units moved by under 0.07 mW each. The SRAMs'
enabled cycles are those of run 22's table, since neither the RTL's SRAM
enables nor the workload changed, and ``sram-use`` counted them again in
this run with the same result: 25,624, 25,088, 25,624 and 25,088 enabled
cycles for the chip buffers, 6,080 for the symbol store and 800 for the
tap store, each a read or a write, and every read word used. The full tables are generated from the run:

.. include:: 32_power/split.rst

.. include:: 32_power/kinds.rst

.. include:: 32_power/clock_groups.rst

.. include:: 32_power/units.rst

.. include:: 32_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========  ========
sign-off slack (ns)        run 19    run 28    run 32
=========================  ========  ========  ========
setup func slow            +0.096    +0.142    +0.142
setup func typ             +0.560    +1.928    +1.928
setup func fast            +0.680    +2.648    +2.648
setup shift slow           +5.750    +7.684    +7.684
hold func slow             +0.203    +0.219    +0.219
hold func typ              +0.117    +0.124    +0.124
hold func fast             +0.050    +0.065    +0.065
hold shift fast            +0.017    +0.052    +0.052
=========================  ========  ========  ========

===========================================  ===========  ============  ============
figure                                       run 19       run 28        run 32
===========================================  ===========  ============  ============
``clk_core`` insertion, skew (slow, ns)      2.50, 0.492  2.470, 0.458  2.472, 0.460
``clk_cfg`` insertion, skew (slow, ns)       2.44, 0.525  2.368, 0.474  2.370, 0.476
worst clock-path slew (slow, ns)             0.141        0.137         0.137
clock gates                                  65           91            91
clock buffers (tree step)                    2,501        2,479         2,479
placed cells                                 52,769       52,053        52,113
standard-cell area (um2)                     905,420      866,643       868,112
static IR drop, worse rail                   0.093%       0.060%        0.060%
wire length (um)                             2,985,599    2,957,293     2,957,920
===========================================  ===========  ============  ============

Cells by kind at each stage (``make cell-counts``). Every stage up to
``routed`` equals run 28's:

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   35,844  6,236  46           2      0              44,417          22          0               0       86,567  1,136,573
floorplan   35,844  6,236  46           6,872  0              0               0           0               0       48,998  797,233
placement   35,844  6,236  46           1,580  0              5,011           0           16              0       48,733  801,261
clock tree  35,844  6,236  91           1,580  2,479          5,021           317         16              0       51,584  859,841
routed      35,844  6,236  91           1,580  2,479          5,120           440         16              110     51,916  863,930
ECO         35,844  6,236  91           1,580  2,479          5,283           454         16              130     52,113  868,112
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

The ECO added 146 ramp buffers and 17 repair buffers (163 repair buffers
in all, against 100 in run 28), 14 hold buffers and 20 diodes.

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does, in 34
minutes, and every one passed:

::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6236 flops, longest 780, 1688 shift cycles in 171 s
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 34.807 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

Each break test failed its bad input as it should: the broken scan chain,
the bad TopMetal2 layout, the tightened core clock, the loaded
``cfg_e_req`` ramp, the moved pin, the heavy pins, the moved setup, the
2.0 ns skew and the loaded link, the doctored power tables and budget, and
the bad SRAM-use inputs.

- ``clock-tree``: insertion 2.472 ns and skew 0.460 ns (``clk_core``) and
  2.370 ns and 0.476 ns (``clk_cfg``) at the slow corner, worst clock-path
  slew 0.137 ns.
- ``path-groups``: the functional logic's own margin is +0.142 ns, the
  same path as the sign-off's worst.
- ``port-caps``: largest signal pin 5.4 fF (``smp_w_q[6]``, fast corner).
- ``liberty-check``: every arc within 39.6 ps.
- ``two-copy``: worst link hold +0.325 ns with the models and +0.252 ns
  flat, link slew at most 0.047 ns and load beyond the sending pin at most
  5.2 fF at the slow corner.

``make guide-tables GUIDE_RUN=32 GUIDE_RELEASE=1.3`` then wrote the
integration guide's nine figure tables from these outputs.
