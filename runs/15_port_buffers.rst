Port buffers
============

Release 1.0 modelled its register port on a neighbour that it did not
have. The constraints drive every input from an ``sg13g2_buf_4`` and load
every output with 10 fF, but the pins of ``cfg_e_*`` and ``cfg_w_*`` saw up
to 232 fF of wire into the block, and ``sg13g2_buf_1`` output buffers drove
the acknowledge links. This run is the first with a buffer at every signal
pin (plan, section Port buffers): ``flow/port_buffers.tcl`` places one
``sg13g2_buf_4`` on the free site nearest each pin after global placement,
fixes it and keeps it and its pin net from repair.

``make signoff NUM_CORES=8`` ran in a clean checkout of commit af7eee3 with
an empty ``build/``, pinned to cores 0 to 7, in a folder where ``lock``
finds the locked limits. Its first sign-off failed in the ECO's work
(below), and two fixes to ``flow/eco.tcl`` followed. The checkout was then
brought to commit 970eb49 and ``make signoff`` ran again. Only
``flow/eco.tcl`` had changed among the flow's inputs, so the content stamps
kept every stage up to the routed ``base`` variant and redid the ECO, the
sign-off and the own checks. The result is the layout that a clean
``make signoff`` of 970eb49 builds.

.. image:: 15_port_buffers.png

==================  ==========  ====================================================
stage               time        result
==================  ==========  ====================================================
synthesis           1 min       as in run 12
floorplan           1 min       as in run 12
global placement    4 min       298 port buffers placed, 7 reserved inputs without
detailed placement  4 min       19 SRAM inputs buffered, setup +0.07 ns
clock tree          5 min       139 balancing buffers, 340 hold buffers
global route        15 min      no overflow, 7 more SRAM inputs buffered
detailed route      59 min      no marker
final report, GDS   5 min       setup +0.197 ns, hold -0.004 ns (flow extraction)
ECO                 about 35    no balancing buffer, 5 resized, 16 repair and
                                3 hold buffers
sign-off            about 30    ``SIGNOFF PASS``
==================  ==========  ====================================================

Port buffers
------------

All 298 signal ports with a load or driver met a buffer at the placement
check (``check_floorplan: pass  298 signal ports with a fixed
sg13g2_buf_4, 0 without``), the farthest 6.88 um from its pin. The seven
reserved inputs ``desc_data[30:24]`` have no load and no buffer. The flow's
first attempt marked the output buffers do-not-touch as well, and
``repair_design`` stopped with RSZ-3006 where a net that it buffered ended
on one. Output buffers are now open to sizing, with a free site beside
each, and repair is kept from removing them by their do-not-touch pin nets.

ECO
---

The first sign-off on this layout failed ``electrical`` and ``slack``:

- The ECO's ``repair_design`` had split a clock-gate test-enable net, which
  antenna diodes had taken to a fanout of 9, with ``sg13g2_buf_1`` fanout
  buffers. The new nets had no extracted load in the ECO, and at sign-off
  one drove 335 fF at 4.2 ns of slew.
- Setup repair had swapped pins on routed nets. The ECO read +0.035 ns or
  more on every path, and sign-off read -0.069 ns on
  ``u_chan_est.acc_q[0][17]``.

Commit 550bb02 barred buffers under ``sg13g2_buf_4`` and pin swaps, and
set a setup margin of 0.10 ns. The second sign-off met setup (+0.117 ns)
and failed again on ``electrical`` and on hold:

- Fanout repair then chose a delay cell, ``sg13g2_dlygate4sd3_1``, to drive
  647 fF of the same net, 4.2 ns of slew.
- Setup repair had swapped the hold cell on ``scan_w_si[7]`` for a faster
  one. The flow constraints read +0.029 ns of hold there, and shift mode
  missed by 0.116 ns at the fast corner.

Commit 970eb49 bars drivers under ``sg13g2_buf_8`` (the routed nets' own
strength) for the ECO's ``repair_design`` and fixes every hold cell during
setup repair. The third sign-off passed with no slew, load or fanout
violation.

The clock trees met the ECO's new 0.50 ns target as routed, so the ECO
added no balancing buffer (21 in run 12)::

    clock_balance: clk_core latest 2.486 ns, earliest 1.996 ns, 0 buffers in all
    clock_balance: clk_cfg latest 2.409 ns, earliest 1.915 ns, 0 buffers in all

Results
-------

The third sign-off ended in ``SIGNOFF PASS`` with 29 checks passed,
``lock`` among them::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0338e+05 wire_length_um=2.9842e+06 power_mw=47.504 period_ns=8.333 setup_slack_ns=0.11251 hold_slack_ns=0.016764 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns by mode and corner, from the sign-off's timing:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup, run 12   setup, run 15   hold, run 12    hold, run 15
=====  ======  ==============  ==============  ==============  ==============
func   slow    +0.085          +0.113          +0.193          +0.203
func   typ     +0.619          +0.560          +0.119          +0.117
func   fast    +0.718          +0.680          +0.045          +0.050
shift  slow    +5.691          +5.750          +0.193          +0.200
shift  typ     +6.796          +6.826          +0.111          +0.117
shift  fast    +7.414          +7.424          +0.045          +0.017
=====  ======  ==============  ==============  ==============  ==============

Run 12's worst setup path, ``scan_w_si[7]`` into a scan input, is live only
in shift mode. ``make path-groups`` gives the logic's own margin in the
functional mode, with the scan data pins, scan ports, ``test_mode`` and the
lockup latches left out:

==================================  ==============  ==============
functional mode, slow corner        run 12          run 15
==================================  ==============  ==============
register to register, ``clk_core``  +0.103          +0.113
register to register, ``clk_cfg``   +15.025         +14.834
input to register                   +0.884          +0.929
register to output                  +3.145          +2.712
into the SRAMs                      +1.474          +1.416
==================================  ==============  ==============

Run 15's worst setup path over both modes is that functional path,
``u_pass_engine.late_code[1][1]`` to
``u_pass_engine.u_new_replica.half_q[0][17]``. Its worst hold, +0.017 ns,
is ``scan_w_si[7]`` into ``u_rst_status.stage[0]`` in shift mode at the
fast corner. The input buffer at the pin now drives the wire to the hold
cell 1.2 mm away, and the ECO's wire buffer on the next stretch shortened
the path, which the flow's constraints time from another clock arrival
than shift mode. The functional mode's worst hold is +0.050 ns.

Cells after the ECO, by kind (``make cell-counts``):

==================  ==========  ==========
kind                run 12      run 15
==================  ==========  ==========
clock buffers       2,549       2,501
repair buffers      5,045       5,057
hold cells          634         521
diodes              97          126
all cells           52,800      52,680
cell area           905,063     903,375 um2
power, workload     47.667      47.504 mW
==================  ==========  ==========

Largest Liberty pin capacitance in fF of each group over both modes, from
``make port-caps``. Every signal pin is within its target:

=========================  ======  ==============  ==============
group                      target  release 1.0     release 1.1
=========================  ======  ==============  ==============
``cfg_e`` requests, out    10      232.0 / 182.3   1.1 / 0.8
``cfg_w`` acknowledges     10      134.2 / 105.4   0.9 / 0.7
``cfg_e`` acknowledges     10      107.1 / 84.6    4.6 / 4.9
``cfg_w`` requests         10      80.3 / 63.7     5.0 / 5.2
``smp_w_*``                10      49.3 / 39.3     5.1 / 5.3
``smp_e_*``                10      3.7 / 2.9       1.1 / 0.9
``scan_w_si``              10      3.4 / 3.1       5.0 / 5.2
``desc_*``                 20      15.4 / 12.6     4.9 / 5.1
``sym_*`` out              20      14.4 / 11.4     1.0 / 0.8
resets, straps, test       10      4.4 / 4.2       4.9 / 5.1
=========================  ======  ==============  ==============

Each cell gives the slow and fast corners.

Slew into the receiving copy in ns, worst of rise and fall, from the flat
runs of ``make two-copy``:

=====================  ==============  ==============  ==============
links                  slow, 1.0       slow, 1.1       fast, 1.1
=====================  ==============  ==============  ==============
sample chain           0.324           0.089           0.034
register requests      0.573           0.102           0.041
register acknowledges  1.184           0.099           0.035
scan chains            0.036           0.038           0.017
=====================  ==============  ==============  ==============

The capacitance beyond a sending pin is at most 5.3 fF (107.1 fF in
release 1.0). The Liberty check holds every setup and hold arc within
21.0 ps of full timing at 0.012 ns of input slew and within 39.5 ps at
0.10 ns, and every clock-to-output arc within 0.4 ps.

Own checks
----------

Every own check passed on run 15's database except ``two-copy``:
``clock-tree`` (skew 0.494 ns ``clk_core`` and 0.525 ns ``clk_cfg`` at the
slow corner), ``ir-current``, ``held-words``, ``scan-flush`` and its break
test, ``topmetal2``, ``path-groups`` and its break test, ``pin-match``
(117 pairs, 0.000 um), ``port-caps``, ``liberty-check`` and
``views-tests``. The two-copy check met setup and hold on every link, in
both modes, at every corner, in both skew directions, with the models and
flat (worst hold +0.510 ns with the models and +0.428 ns flat at the fast
corner), and failed on one rule::

    two_copy: FAIL  flat slow_1p08V_125C (func, shift): slew 0.102 ns into the receiving copy at u_copy1/input6916/A on link_cfg_w_wdata[14], over the 0.100 ns up to which the models are checked
    two_copy: FAILED, 1 findings; summary in build/views/two_copy.txt

Two register-request links, ``cfg_w_wdata[7]`` and ``cfg_w_wdata[14]``,
reach 0.102 ns at the slow corner with 5.9 fF on the net. Their
``sg13g2_buf_4`` output buffers sit at the east pins, and the wire from the
register to each buffer is long enough that the buffer's own input ramp
raises its output slew past the 0.10 ns that the integration guide derived
for a 0.3 ns input ramp. The check stays failing. Two fixes are open:
bound the slew at the output buffers' inputs in the flow's constraints, or
derive the largest slew from the measured input ramps and check the models
at it.

Not run
-------

The kit's extra DRC rules are not part of the sign-off at this size and
were run on this GDS as run 17. Density rules were not run (plan, Fill).
