Clean run of release 1.5
========================

Release 1.5 mends two faults of release 1.4's packet control. A tag mark
that no descriptor cleared, because the dropped packet's own descriptor had
been cut by a core reset or was malformed, dropped the early descriptor of
the packet 16 tags later, and that packet was then lost as stale. Because
descriptors arrive in packet order, a held descriptor now clears the marks
of the eight tags before its own (commit 1510319). And ``older_slot`` was
updated only when a packet completed while the other slot was not full, so
after a displacement the refilled slot kept the name of the older one and
the next displacement took the newer packet. Each completion now names the
other slot the older when that one is full, and itself otherwise. The
bench's new ``lost_mark_reset``, ``lost_mark_malformed`` and
``second_displacement`` sections fail on release 1.4's RTL (``r4``,
``errors`` and ``corner`` end in ``BENCH FAIL``) and pass on this one
(commit fd69774).

``make eco NUM_CORES=10`` ran in a clean checkout of commit 1510319 with an
empty ``build/``, pinned to cores 0 to 9 from the floorplan on, from
synthesis to the ECO's GDS. The checkout was then brought to commit
fd69774, whose changes after 1510319 lie in ``doc/`` and ``tb/`` only, and
``make -n eco`` found nothing to do. ``make signoff NUM_CORES=9``, pinned
to cores 0 to 8, then ran the sign-off with ``--record`` and the own
checks. The extra DRC rules (run 39) ran beside it on cores 9 to 14.
Nothing was stopped or repaired by hand.

.. image:: 38_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    5 min
detailed placement  5 min       worst slack +0.15 ns with ideal clocks
clock tree          5 min       setup +0.11 ns, hold +0.08 ns
global route        8 min       no overflow
detailed route      35 min      no marker
final report, GDS   5 min       setup +0.21 ns with the flow's extraction
ECO                 17 min      setup -0.09 ns and hold +0.02 ns at its start
                                with the sign-off's extraction, +0.09 ns and
                                +0.06 ns after its repair
ECO report, GDS     5 min
sign-off            17 min      ``SIGNOFF PASS``, 29 passed
own checks          33 min      every check passed, and ``scan-flush-break``
                                failed (below)
==================  ==========  ==================================================

The ten-thread flow took 86 minutes to the ECO's GDS, against 73 minutes
for run 35. The detailed route took 35 minutes against 25, with testbench
runs on the other cores that at first used more threads than the cores
left to them.

Sign-off
--------

::

   PASS  bench        16 of 16 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  power        4 of 4 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  lvs          12 of 12 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1034 s
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87852 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7044e+05 wire_length_um=2.9827e+06 power_mw=34.276 period_ns=8.333 setup_slack_ns=0.037955 hold_slack_ns=0.053707 timed_endpoints=26434 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_pass_engine.old_symbol[7]`` to
``u_pass_engine.u_old_replica.scaled_q[4][10]`` at +0.038 ns in ``func``
mode at the slow corner, the regenerator's scaling of the old symbol's
replica. Its data path takes 7.26 ns, of which 1.25 ns is one
``sg13g2_nand3b_1`` (``_139719_``) that drives 109 fF at a 1.53 ns ramp.
The kit has no stronger ``nand3b``, and the ECO's repair logged that it
could not buffer this driver. The ECO read +0.089 ns on the same endpoint
at the end of its repair, with the sign-off's extraction of the route
before the ECO. The sign-off reads 51 ps less after the ECO's route, which
repaired 522 conflicts around its 296 nets and so can move nets that the
ECO did not touch. Which nets of the path changed was not traced. Run 35's
worst path, in the solver at +0.122 ns, is not among the worst now.

The worst hold is +0.054 ns, the scan path from
``u_smp_chain.e_carrier[0]`` into the ``SCD`` pin of
``u_pass_engine.u_canceller.line[1][277]`` at the fast corner, in both
modes. Run 35's worst hold, the tap store's write data into the tap SRAM,
is +0.055 ns now (``A_DIN[22]``), and the worst register-to-register hold
without scan-only paths is +0.083 ns (``path-groups``, fast corner).

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does, in 33
minutes. Every check passed on run 38's database:

::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6184 flops, longest 773, 1674 shift cycles in 255 s
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: 147 of 147 outputs judged, table in build/port_ramps.txt
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 34.276 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

Every break test but one failed its bad input as it should. The scan flush
break test did not:

::

   scan_flush: breaking chain 3: tying the scan enable of \u_pass_engine.u_canceller.line[1][263]$_DFF_P_ low
   scan_flush: chain 3: 901 bits out after 773 cycles, all match
   break_check: FAIL, exit status 0 without the expected cause

The test ties low the scan enable of the middle flop of chain 3. In this
layout that flop sits on the canceller's delay line, stitched in the line's
own order, and takes ``line[1][231]`` at both ``D`` and ``SCD``, so the
doctored chain was still whole. Commits 0b001f4 and 987654a make the test
pass over such flops. At commit 987654a ``make scan-flush-break`` in run 38's
checkout passed over one flop, tied the next one's enable low and passed:

::

   scan_flush: breaking chain 3: passing over 1 flop with D and SCD on one net
   scan_flush: breaking chain 3: tying the scan enable of \read_select[1]$_DFFE_PN0P_ low
   scan_flush: chain 3 has 454 of 901 bits wrong from cycle 773, no delay matches
   break_check: PASS, the broken chain 3 was caught

- ``path-groups``: the functional logic's own setup margin is +0.038 ns,
  the same path as the sign-off's worst.
- ``port-ramps``: the worst output buffer sees 0.221 ns of input ramp at
  the slow corner (``cfg_e_wdata[9]``), against 0.203 ns in run 35.
- ``port-caps``: largest signal pin 5.4 fF (``smp_w_q[5]``, fast corner).
- ``liberty-check``: every arc within 39.6 ps, setup and hold within
  21.3 ps at 0.012 ns and 39.6 ps at 0.10 ns of input slew, clock to output
  within 0.4 ps.
- ``two-copy``: worst link hold +0.327 ns with the models and +0.249 ns
  flat (register acknowledges, fast corner, receiving clock 0.5 ns late),
  link slew at most 0.046 ns and load beyond the sending pin at most 5.3 fF.

``make guide-tables GUIDE_RUN=38 GUIDE_RELEASE=1.5`` then wrote the
integration guide's nine figure tables from these outputs.

Power
-----

Run 38 draws 34.28 mW on the workload, 0.02 mW below run 35 and 27.9%
below release 1.2's 47.52 mW (run 19), within the 40.4 mW budget. Packet
control gains 60 logic cells and 0.03 mW for the mark clearing, and the
clock network 70 cells and 0.06 mW.

============================  ========  ========  ========
unit (mW)                     run 35    run 38    change
============================  ========  ========  ========
clock network                 11.501    11.561    +0.060
packet control                0.788     0.816     +0.028
sample chain                  0.646     0.673     +0.027
pass engine: canceller        4.754     4.709     -0.045
pass engine: despreader       1.524     1.494     -0.030
repair buffers                1.798     1.778     -0.020
every other unit              13.283    13.245    -0.038
total                         34.294    34.276    -0.018
============================  ========  ========  ========

The full tables are generated from the run:

.. include:: 38_power/split.rst

.. include:: 38_power/kinds.rst

.. include:: 38_power/clock_groups.rst

.. include:: 38_power/units.rst

.. include:: 38_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========
sign-off slack (ns)        run 35    run 38
=========================  ========  ========
setup func slow            +0.122    +0.038
hold func fast             +0.050    +0.054
hold shift fast            +0.050    +0.054
=========================  ========  ========

===========================================  ============  ============
figure                                       run 35        run 38
===========================================  ============  ============
``clk_core`` insertion, skew (slow, ns)      2.464, 0.498  2.482, 0.497
``clk_cfg`` insertion, skew (slow, ns)       2.506, 0.478  2.646, 0.418
worst clock-path slew (slow, ns)             0.143         0.148
clock slew at typical (sign-off, ps)         85            75
clock gates                                  81            89
clock buffers (tree step)                    2,390         2,450
placed cells                                 52,564        52,804
standard-cell area (um2)                     867,240       870,438
static IR drop, worse rail                   0.123%        0.072%
wire length (um)                             2,973,600     2,982,670
===========================================  ============  ============

``clk_cfg`` insertion is 2.646 ns at the slow corner, 54 ps under the
2.7 ns limit, at ``u_rst_status.stage[0]``, against 2.506 ns in run 35.

Cells by kind at each stage (``make cell-counts``):

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   36,533  6,184  46           2      0              45,073          14          0               0       87,852  1,162,940
floorplan   36,533  6,184  46           6,804  0              0               0           0               0       49,567  798,095
placement   36,533  6,184  46           1,567  0              5,032           0           14              0       49,376  802,368
clock tree  36,533  6,184  89           1,567  2,450          5,042           436         14              0       52,315  862,274
routed      36,533  6,184  89           1,567  2,450          5,115           585         14              77      52,614  866,176
ECO         36,533  6,184  89           1,567  2,450          5,288           590         14              89      52,804  870,438
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

Against run 35 the netlist has 64 more logic cells and the same flops. The
scan stitch needs 14 lockup latches against 16, and the sign-off excepts
162 endpoints against 166.

Not run or not traced
---------------------

- The nets of the worst setup path that the ECO's route moved were not
  traced.
- Run 35's 625 extra logic cells against run 32 were not traced either.
- The antenna and density rules of the extra deck were not run (run 39).
