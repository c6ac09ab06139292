Clean run of release 1.6
========================

Release 1.6 mends release 1.5's clearing of tag marks in packet control
(design plan, section Binding). Release 1.5 cleared, while a descriptor with
tag ``t`` was held, the marks of tags ``t - 1`` to ``t - 8``. Packets that
start while that descriptor is held carry those tags too, so after a south
stall with fifteen overruns the marks of the eighth and later overrun
packets were cleared at once. Their late descriptors were then held with no
mark, eight good packets were judged stale and four more were processed
with foreign descriptors. After nine lost descriptors in a row, a mark
outlived its clearing range and dropped the early descriptor of the packet
16 tags on. The block now keeps the tag of the latest start of packet and
one bit that tells whether the held descriptor's packet has started, and
clears the marks of every packet that started before it (commit d5191ef).
The bench's new ``overrun_stall`` and ``malformed_run`` sections fail on
release 1.5's RTL (``r2`` and ``r1`` end in ``BENCH FAIL``) and pass on
this one (commit ab587e6), and ``late_after_reset`` (commit fcb46b0)
catches a mutant that the first sign-off left alive (below).

``make eco NUM_CORES=10`` ran in a clean checkout of commit d5191ef with an
empty ``build/``, pinned to cores 0 to 9 from detailed routing on, from synthesis
to the ECO's GDS. The checkout was then brought to ab587e6, whose changes
lie in ``tb/`` and ``doc/`` only, and ``make signoff NUM_CORES=9`` found
nothing to do in the flow and ran the sign-off with ``--record`` and the
own checks. The sign-off passed, and the own ``clock-tree`` check failed on
``clk_cfg`` insertion. The ECO of commit eb4f7c0 mends that. At commit
fcb46b0, ``make signoff NUM_CORES=10``, pinned to cores 0 to 9, redid only
the ECO, since its inputs had changed, and then ran the sign-off with
``--record`` and every own check. The extra DRC rules (run 42) ran beside
it on cores 10 to 14. The first round's own checks were stopped after
``power-split-break``, since the ECO was to change the database, so
``sram-use`` and ``sram-use-break`` ran only in the second round.

.. image:: 41_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    5 min
detailed placement  5 min       worst slack +0.19 ns with ideal clocks
clock tree          6 min       setup +0.11 ns, hold +0.08 ns
global route        6 min       no overflow
detailed route      56 min      no marker
final report, GDS   6 min       setup +0.17 ns with the flow's extraction
first ECO           17 min      setup -0.24 ns and hold +0.01 ns at its start
                                with the sign-off's extraction, +0.23 ns and
                                +0.06 ns after its repair
first ECO report    6 min
first sign-off      18 min      ``SIGNOFF PASS``, 29 passed
first own checks    26 min      ``clock-tree`` failed (below), stopped in
                                ``sram-use``
second ECO, GDS     20 min      three late clock pins moved, six repeaters
                                removed, otherwise as the first
second sign-off     17 min      ``SIGNOFF PASS``, 29 passed
second own checks   37 min      every check passed
==================  ==========  ==================================================

The ten-thread flow took 110 minutes to the first ECO's GDS, against 86
minutes for run 38. The detailed route took 56 minutes against 35, with
two testbench builds and runs of four and six threads beside it on the
same cores until it was pinned.

First sign-off and the clock-tree miss
--------------------------------------

The first sign-off, at commit ab587e6, passed with setup +0.079 ns and
hold +0.059 ns. The own ``clock-tree`` check then failed in both modes at
the slow corner::

   clock_tree: corner slow mode func clk_cfg flops 199 insertion 2.804 ns (limit 2.700) at u_rst_status.stage[0]$_DFF_P_/CLK
   clock_tree: corner slow mode func clk_cfg earliest 2.367 ns at u_cfg_sync.u_config_req_sync.q$_DFF_P_/CLK, mean 2.497 ns
   clock_tree: FAIL  corner slow clk_cfg insertion 2.804 ns over 2.700

The two flops of ``u_rst_status`` lie at (2,412, 873) um, beside the
``clk_cfg`` pin at x = 2,418 um on the north edge and next to
``u_rst_cfg`` and ``u_rst_core``. The tree builder put them under the leaf
``clkbuf_5_15__f_clk_cfg_regs`` at x = 528 um, and the repeater step then
laid six buffers along the 1.9 mm back east. The path to their clock pins
reads 1.705 ns at the leaf and 2.804 ns at the flops. ``u_rst_cfg.stage[1]``,
10 um away, hangs on another chain and arrives at 2.453 ns. The next
latest are ``u_rst_cfg.stage[0]`` and the lockup latch beside it, at
2.645 ns on a chain of their own, and every other ``clk_cfg`` register
arrives by 2.564 ns. In run 38 the same flop was the latest at 2.646 ns, so the fault
was there before and only its size changed with the placement.

The tree step has no rule that keeps a register near the root of its own
leaf. Rather than change the tree step and run the flow again, the ECO
gained a step (``flow/clock_late_sinks.tcl``, commit eb4f7c0) that moves
every register clock pin later than 2.60 ns with the sign-off's extraction
onto the net of the nearest register within 60 um that hangs below the
same buffer chain, so under the same gating, and arrives by 2.50 ns. It
then removes the buffers left without a load and routes the changed nets
again. In the second ECO it logged::

   eco: u_rst_cfg.stage\[0\]$_DFF_P_/CLK of clk_cfg from 2.642 ns to the net of u_rst_cfg.stage\[1\]$_DFF_P_ at 2.450 ns, 13.3 um away
   eco: u_rst_status.stage\[0\]$_DFF_P_/CLK of clk_cfg from 2.790 ns to the net of u_rst_cfg.stage\[1\]$_DFF_P_ at 2.450 ns, 8.5 um away
   eco: u_rst_status.stage\[1\]$_DFF_P_/CLK of clk_cfg from 2.790 ns to the net of u_rst_cfg.stage\[1\]$_DFF_P_ at 2.450 ns, 21.0 um away
   eco: removing clock_repeater_2719647, which drove only moved clock pins
   ...
   eco: 3 late clock pins moved

The arrivals here are read with the extraction of the routed design before
any ECO, which is why they differ from the first round's figures after the
first ECO. The lockup latch ``scan_lockup_7_389`` stays on its chain at
2.642 ns, since the clock-tree check counts only edge-triggered registers
and the step leaves latches alone. Afterwards the check reads::

   clock_tree: corner slow mode func clk_cfg flops 199 insertion 2.547 ns (limit 2.700) at u_cfg_regs.noise_var[17]$_DFF_PN0_/CLK
   clock_tree: corner slow mode func clk_cfg skew 0.196 ns (limit 0.600)
   clock_tree: passed at every corner (slow typ fast) and mode (func shift)

The first round's own checks were otherwise clean, but for the power
split, which failed on a name that it did not know::

   power_split: FAIL instance max_length19612 (sg13g2_buf_16) has no kind

``max_length19612`` is a buffer that the resizer put on the ``clk_cfg``
tree for wire length. Run 38 had no such buffer. The split now counts that
name with the repair buffers (commit eb4f7c0), as it does the resizer's
``wire`` buffers on the same tree.

Mutants
-------

The first sign-off's mutation check caught 28 of 30 mutants over all
modules, as before, but only 19 of 20 in control logic::

   note: survivor 94 (control): rtl/pkt_ctrl.sv:291: u_pkt_ctrl.bound_seen stuck at 1

With ``bound_seen`` stuck at 1, the stand-in for the last descriptor held
is never set after a core reset, so the first descriptor held is taken for
an early one. A slot that holds its packet settles that at once, and no
section had late descriptors of eight or more dropped packets right after
a reset. The ``late_after_reset`` section (commit fcb46b0), written from
the plan by someone other than the RTL's author, has ten such packets. It
fails with every read of ``bound_seen`` tied to 1 (``t + 8`` and ``t + 9``
do not leave) and passes on the RTL. The second sign-off caught 20 of 20::

   note: control: 100.0% by the design's own bench alone, which is what binds at a release

Sign-off
--------

::

   PASS  bench        16 of 16 items passed, 120 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 584 s
   PASS  lvs          12 of 12 items passed, 896 s
   PASS  drc          3 of 3 items passed, 919 s
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87682 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7378e+05 wire_length_um=3.0026e+06 power_mw=35.33 period_ns=8.333 setup_slack_ns=0.086984 hold_slack_ns=0.060161 timed_endpoints=26512 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_chan_est.acc_i[0][19]`` to
``u_chan_est.selected_q[7]`` at +0.087 ns in ``func`` mode at the slow
corner, in the channel estimator's choice of the strongest tap. Its data
path takes 7.42 ns from the launching clock pin. An ``sg13g2_a22oi_1``
(``_107901_``) drives 67 fF at a 0.89 ns ramp, and the last buffer
(``place15110``) drives 157 fF of wire to the endpoint flop. Release 1.5's
worst path, in the regenerator, is no longer among the worst, since the
second worst endpoint is at +0.208 ns.

The worst hold is +0.060 ns, from the port ``cfg_e_ack`` into
``u_cfg_chain.w_ack`` at the fast corner, in both modes, timed against the
acknowledge's port budget. The worst functional register-to-register hold
is +0.081 ns (``path-groups``, canceller delay line at the fast corner).

Own checks
----------

The second round's own checks ran after the sign-off, as ``make signoff``
does, in 37 minutes. Every check passed on run 41's database, and
every break test failed its bad input as it should:

::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6196 flops, longest 775, 1678 shift cycles in 211 s
   break_check: PASS, the broken chain 3 was caught
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 35.330 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

- ``path-groups``: the functional logic's own setup margin is +0.087 ns,
  the same path as the sign-off's worst, and its worst register-to-register
  hold is +0.081 ns at the fast corner.
- ``port-ramps``: the worst output buffer sees 0.201 ns of input ramp at
  the slow corner (``cfg_e_wdata[6]``), against 0.221 ns in run 38. The
  ECO's estimate after its route read 0.227 ns (``cfg_e_addr[2]``).
- ``port-caps``: largest signal pin 5.5 fF (``smp_w_i[8]``, fast corner).
- ``liberty-check``: every arc within 39.5 ps, setup and hold within
  21.6 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output
  within 0.4 ps.
- ``two-copy``: worst link hold +0.322 ns with the models and +0.246 ns
  flat (register acknowledges, fast corner, receiving clock 0.5 ns late),
  link slew at most 0.045 ns and load beyond the sending pin at most 5.5 fF.

``make guide-tables GUIDE_RUN=41 GUIDE_RELEASE=1.6`` then wrote the
integration guide's nine figure tables from these outputs.

Power
-----

Run 41 draws 35.33 mW on the workload, 1.05 mW above run 38 and 25.7%
below release 1.2's 47.52 mW (run 19), within the 40.4 mW budget. The
clock network takes 1.03 mW of the rise. The tree builder placed 64 more
buffers and 34 more dummy loads and cloned 8 more clock gates, and the
balancing step placed 84 more buffers. The RTL change adds 12 flops on the ungated
core clock and 0.06 mW in packet control. Why the tree builder chose the
larger tree for this placement was not traced.

============================  ========  ========  ========
unit (mW)                     run 38    run 41    change
============================  ========  ========  ========
clock network                 11.561    12.587    +1.026
packet control                0.816     0.872     +0.056
pass engine: canceller        4.709     4.785     +0.076
pass engine: equalizer        2.905     2.828     -0.077
repair buffers                1.778     1.700     -0.078
every other unit              12.507    12.558    +0.051
total                         34.276    35.330    +1.054
============================  ========  ========  ========

The full tables are generated from the run:

.. include:: 41_power/split.rst

.. include:: 41_power/kinds.rst

.. include:: 41_power/clock_groups.rst

.. include:: 41_power/units.rst

.. include:: 41_power/srams.rst

Timing, clocks and area
-----------------------

=========================  ========  ===============  ========
sign-off slack (ns)        run 38    run 41, first    run 41
=========================  ========  ===============  ========
setup func slow            +0.038    +0.079           +0.087
hold func fast             +0.054    +0.059           +0.060
hold shift fast            +0.054    +0.059           +0.060
=========================  ========  ===============  ========

===========================================  ============  ============
figure                                       run 38        run 41
===========================================  ============  ============
``clk_core`` insertion, skew (slow, ns)      2.482, 0.497  2.525, 0.448
``clk_cfg`` insertion, skew (slow, ns)       2.646, 0.418  2.547, 0.196
worst clock-path slew (slow, ns)             0.148         0.169
clock slew at typical (sign-off, ps)         75            100
clock gates                                  89            97
clock buffers (tree step)                    2,450         2,636
placed cells                                 52,804        52,842
standard-cell area (um2)                     870,438       873,779
static IR drop, worse rail                   0.072%        0.065%
wire length (um)                             2,982,670     3,002,560
===========================================  ============  ============

In the first round ``clk_cfg`` insertion was 2.804 ns and skew 0.438 ns,
with the rest of the table as above but for 151 um2 more area and
1,840 um more wire.

Cells by kind at each stage (``make cell-counts``):

==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
stage       logic   flops  clock gates  ties   clock buffers  repair buffers  hold cells  lockup latches  diodes  total   area (um2)
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========
synthesis   36,431  6,196  46           2      0              44,985          22          0               0       87,682  1,150,872
floorplan   36,431  6,196  46           6,804  0              0               0           0               0       49,477  796,968
placement   36,431  6,196  46           1,584  0              4,881           0           15              0       49,153  800,446
clock tree  36,431  6,196  97           1,584  2,636          4,891           531         15              0       52,381  866,151
routed      36,431  6,196  97           1,584  2,636          4,974           657         15              71      52,661  869,791
ECO         36,431  6,196  97           1,584  2,631          5,143           659         15              86      52,842  873,779
==========  ======  =====  ===========  =====  =============  ==============  ==========  ==============  ======  ======  ==========

Against run 38 the netlist has 102 fewer logic cells and 12 more flops.
The scan stitch needs 15 lockup latches against 14, and the sign-off
excepts 162 endpoints, as before.

Not run or not traced
---------------------

- Why the tree builder built a larger clock tree than in run 38 was not
  traced.
- The late-pin step moves a pin only within 60 um of an early register of
  the same chain. A late register with no such neighbour is logged and
  left, and only the clock-tree check after the sign-off would catch it.
- The first round's ``sram-use`` and ``sram-use-break`` were stopped. They
  read only the RTL, and the second round ran them.
- The antenna and density rules of the extra deck were not run (run 42).
