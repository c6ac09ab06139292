Clean run of release 1.7
========================

Release 1.7 mends release 1.6's judging of tag marks after sixteen or more
starts of packet (design plan, section Binding). Release 1.6 told from
4-bit tag distances whether a newly held descriptor's packet had started
and which marks to clear. After sixteen overruns in a row during a south
stall, the latest start carried the tag of the held descriptor's packet
``f``, so the window of started tags was empty and the age of ``f`` wrapped
to 0. The marks of ``f + 1`` to ``f + 15`` were cleared at the start of
``f + 16``, the descriptor of ``f + 1`` waited as an early one, and every
later packet was processed with the descriptor of the packet 16 before it.

The block now counts the starts since the held (or last held) descriptor's
packet in 8 bits, up to 255, and judges a new descriptor from that count
(commit 53de721). A held descriptor clears marks, and a consumed one clears
the mark on its tag, only while its packet started fewer than 16 starts
ago. After two starts with no descriptor held, the descriptors in between
are taken as lost, and the packet 15 starts before the latest stands in for
the last one held once 16 or more have started since it. The bench's new
``overrun_sixteen``, ``overrun_long`` and ``malformed_long`` sections
(commit f6bc45b) each fail on a packet control without the rule that they
test and pass on this one (verification guide, Sections).

``make eco NUM_CORES=10``, pinned to cores 0 to 9, ran in a clean checkout
of commit 53de721 with an empty ``build/``. The flow reached its GDS in 53
minutes. In the ECO, the late-pin step then logged::

   eco: u_rst_status.stage\[0\]$_DFF_P_/CLK of clk_cfg arrives at 2.719 ns and has no earlier neighbour
   eco: u_rst_status.stage\[1\]$_DFF_P_/CLK of clk_cfg arrives at 2.718 ns and has no earlier neighbour
   eco: 0 late clock pins moved

Both flops would have broken the 2.7 ns insertion limit of the
``clock-tree`` check, so the ECO was stopped in its route. The tree builder
had again fed the reset synchronizers beside the ``clk_cfg`` pin from the
leaf ``clkbuf_5_15__f_clk_cfg_regs`` at x = 1,003 um, 1.4 mm to the west,
through five buffers. The nearest registers of the same buffer chain, the
two ``u_rst_cfg`` flops about 30 um away, arrive at 2.580 ns, and the step
asked for 2.50 ns. Its
limit of 2.60 ns already keeps 0.10 ns under the insertion limit for the
ECO route and its extraction, so commit 6ad055e cut the margin below that
limit from 0.10 to 0.01 ns. ``make eco NUM_CORES=10`` in the same checkout
then redid only the ECO::

   eco: u_rst_status.stage\[0\]$_DFF_P_/CLK of clk_cfg from 2.719 ns to the net of u_rst_cfg.stage\[0\]$_DFF_P_ at 2.580 ns, 33.5 um away
   eco: u_rst_status.stage\[1\]$_DFF_P_/CLK of clk_cfg from 2.718 ns to the net of u_rst_cfg.stage\[0\]$_DFF_P_ at 2.580 ns, 26.8 um away
   eco: removing clock_repeater_520122, which drove only moved clock pins
   ...
   eco: 2 late clock pins moved

The five buffers that fed only the moved pins were removed. The checkout was then brought to
commit f6bc45b, whose changes lie in ``tb/`` and ``doc/`` only, and ``make
signoff NUM_CORES=10``, pinned to cores 0 to 9, found nothing to do in the
flow and ran the sign-off with ``--record`` and every own check. The extra
DRC rules (run 45) ran beside it on cores 10 to 14.

.. image:: 44_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    3 min
detailed placement  3 min       worst slack +0.17 ns with ideal clocks
clock tree          4 min       setup +0.14 ns, hold +0.08 ns
global route        4 min       no overflow
detailed route      34 min      no marker
final report, GDS   3 min
first ECO           10 min      stopped in its route, no late pin moved
second ECO          17 min      setup +0.14 ns and hold +0.03 ns at its start
                                with the sign-off's extraction, hold +0.07 ns
                                after its repair, two late pins moved
sign-off            13 min      ``SIGNOFF PASS``, 29 passed
own checks          33 min      every check passed
==================  ==========  ==================================================

The flow took 53 minutes to its GDS against 110 in run 41, whose detailed
route shared its cores with testbench builds until it was pinned. The
second ECO's time includes the sign-off's extraction of the routed design.

Sign-off
--------

::

   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  power        4 of 4 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  lvs          12 of 12 items passed, 783 s
   PASS  drc          3 of 3 items passed, 788 s
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88031 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7965e+05 wire_length_um=2.9928e+06 power_mw=34.884 period_ns=8.333 setup_slack_ns=0.094518 hold_slack_ns=0.067836 timed_endpoints=26554 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_user_order.user[0]`` to
``u_user_order.order[18]`` at +0.095 ns in ``func`` mode at the slow
corner, in the sort of users by energy. Release 1.6's worst path, in the
channel estimator at +0.087 ns, is no longer the worst. The worst hold is
+0.068 ns, from ``u_tap_store.mem_wdata[23]`` into the tap SRAM's
``A_DIN[23]`` at the fast corner, in both modes. The mutation check caught
28 of 30 mutants and 20 of 20 in control logic. The two survivors are the
equivalent mutants of earlier runs (README).

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does, in 33
minutes. Every check passed on run 44's database, and every break test
failed its bad input as it should:

::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6206 flops, longest 776, 1680 shift cycles in 96 s
   break_check: PASS, the broken chain 3 was caught
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 34.884 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

- ``clock-tree``: ``clk_cfg`` insertion 2.592 ns at
  ``u_cfg_chain.e_addr[8]`` and skew 0.372 ns, ``clk_core`` insertion
  2.466 ns and skew 0.420 ns, at the slow corner. The worst clock-path slew
  is 0.144 ns at the slow corner and 90 ps at the typical corner.
- ``port-ramps``: the worst output buffer sees 0.165 ns of input ramp at
  the slow corner (``cfg_e_wdata[12]``), against 0.201 ns in run 41. The
  ECO's estimate after its route read 0.211 ns (``cfg_e_we``).
- ``port-caps``: largest signal pin 5.3 fF (``smp_w_q[5]``, fast corner).
- ``path-groups``: the functional logic's own setup margin is +0.095 ns,
  the same path as the sign-off's worst, and its worst register-to-register
  hold is +0.082 ns at the fast corner (``u_desc_in`` user tags into
  ``u_pkt_ctrl.active_user_tags``).
- ``liberty-check``: every arc within 39.5 ps, setup and hold within
  21.1 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output
  within 0.4 ps.
- ``two-copy``: worst link hold +0.410 ns with the models and +0.333 ns
  flat (sample chain, fast corner, receiving clock 0.5 ns late), link slew
  at most 0.043 ns and load beyond the sending pin at most 5.3 fF.

``make guide-tables GUIDE_RUN=44 GUIDE_RELEASE=1.7`` then wrote the
integration guide's figure tables from these outputs.

Power
-----

Run 44 draws 34.88 mW on the workload, 0.45 mW below run 41 and 26.6%
below release 1.2's 47.52 mW (run 19), within the 40.4 mW budget. The
clock network draws 0.48 mW less. Packet control has 10 more flops and 195
more logic cells, and draws 0.09 mW more.

============================  ========  ========  ========
unit (mW)                     run 41    run 44    change
============================  ========  ========  ========
clock network                 12.587    12.103    -0.484
packet control                0.872     0.961     +0.089
pass engine: canceller        4.785     4.721     -0.064
pass engine: equalizer        2.828     2.896     +0.068
repair buffers                1.700     1.763     +0.063
every other unit              12.558    12.440    -0.118
total                         35.330    34.884    -0.446
============================  ========  ========  ========

The full tables are generated from the run:

.. include:: 44_power/split.rst

.. include:: 44_power/kinds.rst

.. include:: 44_power/clock_groups.rst

.. include:: 44_power/units.rst

.. include:: 44_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ========
sign-off slack (ns)        run 41    run 44
=========================  ========  ========
setup func slow            +0.087    +0.095
hold func fast             +0.060    +0.068
hold shift fast            +0.060    +0.068
=========================  ========  ========

===========================================  ============  ============
figure                                       run 41        run 44
===========================================  ============  ============
``clk_core`` insertion, skew (slow, ns)      2.525, 0.448  2.466, 0.420
``clk_cfg`` insertion, skew (slow, ns)       2.547, 0.196  2.592, 0.372
worst clock-path slew (slow, ns)             0.169         0.144
clock slew at typical (sign-off, ps)         100           90
clock gates                                  97            92
clock buffers (tree step)                    2,636         2,589
placed cells                                 52,842        53,644
standard-cell area (um2)                     873,779       879,648
static IR drop, worse rail                   0.065%        0.065%
wire length (um)                             3,002,560     2,992,800
===========================================  ============  ============

Cells by kind at each stage (``make cell-counts``):

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   36,591  6,206  46           2      0              45,151          35          0               0       88,031  1,159,119
floorplan   36,591  6,206  46           6,804  0              0               0           0               0       49,647  800,014
placement   36,591  6,206  46           1,563  0              5,672           0           16              0       50,094  809,377
clock tree  36,591  6,206  92           1,563  2,589          5,687           438         16              0       53,182  872,311
routed      36,591  6,206  92           1,563  2,589          5,789           517         16              83      53,446  875,424
ECO         36,591  6,206  92           1,563  2,585          5,966           519         16              106     53,644  879,648
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

Against run 41 the netlist has 160 more logic cells and 10 more flops.
Packet control, the only unit whose RTL changed, counts 10 more flops and
195 more logic cells in the power split, which gives each unnamed logic
cell to the unit whose registers its output reaches most. The placement step added 791 more repair buffers than in run 41,
which with the logic accounts for most of the 5,869 um2 of extra area;
their cause was not traced. The scan stitch needs 16 lockup latches
against 15, and the sign-off excepts 166 endpoints against 162.

Not run or not traced
---------------------

- The tree step still feeds the reset synchronizers beside the ``clk_cfg``
  pin from a leaf far to the west. Only the ECO's late-pin step mends it,
  and only where a register of the same chain within 60 um arrives by
  2.59 ns. ``clk_cfg`` skew rose from 0.196 to 0.372 ns, since the moved
  flops now arrive with the ``u_rst_cfg`` flops at about 2.59 ns.
- The first ECO was stopped in its detailed route, so its result was not
  timed or checked.
- Why the placement step placed 791 more repair buffers than in run 41 was
  not traced.
- The antenna and density rules of the extra deck were not run (run 45).
