Clean run of release 1.2
========================

Release 1.2 is release 1.1 with the routed-database ECO's ramp cuts
(run 18): every output buffer sees at most 0.30 ns of input slew at the
slow corner, so the slew into an abutted copy stays within the 0.10 ns up
to which the Liberty models are checked. The RTL, the constraints and every
flow stage before the ECO are release 1.1's.

``make signoff NUM_CORES=8`` ran in a clean checkout of commit 3fb7112
with an empty ``build/``, pinned to cores 0 to 7, in a folder where
``lock`` finds the locked limits. It ran once, from synthesis to the own
checks, without a stop. ``make views`` followed in the same checkout.

.. image:: 19_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min       88,275 cells with ABC's buffers
floorplan           1 min       49,696 cells with ties
global placement    5 min       298 port buffers placed
detailed placement  4 min       setup met at the flow's estimate
clock tree          6 min       2,501 clock buffers, 340 hold cells
global route        13 min      no overflow
detailed route      54 min      no marker
final report, GDS   6 min       setup +0.20 ns (flow extraction)
ECO                 33 min      86 ramp buffers on 55 outputs, 1 SRAM input
                                buffer, no balancing buffer
sign-off            24 min      ``SIGNOFF PASS``, 29 passed
own checks          36 min      every check passed
==================  ==========  ==================================================

Every stage up to the routed ``base`` variant gave the cell counts and
slacks of run 15, which ran the same inputs on the same thread count, and
the ECO gave the cell counts, slacks and own-check figures of run 18, which
ran the same ECO on run 15's routed variant on six threads.

Sign-off
--------

::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0542e+05 wire_length_um=2.9856e+06 power_mw=47.519 period_ns=8.333 setup_slack_ns=0.095639 hold_slack_ns=0.017013 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns by mode and corner, from the sign-off's timing (setup
and output setup, hold and output hold):

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup, run 12   setup, run 19   hold, run 12    hold, run 19
=====  ======  ==============  ==============  ==============  ==============
func   slow    +0.085          +0.096          +0.193          +0.203
func   typ     +0.619          +0.560          +0.119          +0.117
func   fast    +0.718          +0.680          +0.045          +0.050
shift  slow    +5.691          +5.750          +0.193          +0.199
shift  typ     +6.796          +6.826          +0.111          +0.117
shift  fast    +7.414          +7.424          +0.045          +0.017
=====  ======  ==============  ==============  ==============  ==============

The worst setup path is functional, ``u_pass_engine.late_code[1][1]`` to
``u_pass_engine.u_new_replica.half_q[0][17]``. It had +0.113 ns before the
ramp cuts (run 15) and has +0.096 ns after them. The path has no port and
no ramp buffer; the ECO's route of the new nets around it is the likely
cause, and it was not traced further. The worst hold, +0.017 ns, is the
scan link ``scan_w_si[7]`` into ``u_rst_status.stage[0]`` in shift mode at
the fast corner, as in run 15.

Functional mode at the slow corner by path group, without the paths that
only shift uses (``make path-groups``):

==================================  ==============  ==============
functional mode, slow corner        run 12          run 19
==================================  ==============  ==============
register to register, ``clk_core``  +0.103          +0.096
register to register, ``clk_cfg``   +15.025         +14.838
input to register                   +0.884          +0.928
register to output                  +3.145          +2.987
into the SRAMs                      +1.474          +1.414
==================================  ==============  ==============

Cells after the ECO, by kind (``make cell-counts``), with the sign-off's
power on the workload:

==================  ==========  ==========
kind                run 12      run 19
==================  ==========  ==========
clock buffers       2,549       2,501
repair buffers      5,045       5,143
hold cells          634         521
diodes              97          129
all cells           52,800      52,769
cell area           905,063     905,420 um2
power, workload     47.667      47.519 mW
==================  ==========  ==========

Repair buffers include the 298 port buffers and the 86 ramp buffers.

Ports and links
---------------

Largest Liberty pin capacitance in fF of each group over both modes
(``make port-caps``), slow and fast corner in each cell:

=========================  ======  ==============  ==============
group                      target  run 12          run 19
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

Slew into the receiving copy in ns, worst of rise and fall, from the flat
runs of ``make two-copy``, and the capacitance beyond the sending pin at
the slow corner:

=====================  ==========  ==========  ==========  ==============
links                  slow, 12    slow, 19    fast, 19    beyond pin, 19
=====================  ==========  ==========  ==========  ==============
sample chain           0.324       0.050       0.021       5.1 fF
register requests      0.573       0.050       0.024       5.0 fF
register acknowledges  1.184       0.043       0.019       4.6 fF
scan chains            0.036       0.038       0.017       5.0 fF
=====================  ==========  ==========  ==========  ==============

The worst input slew of an output buffer is 0.292 ns at the slow corner,
on ``cfg_e_addr[2]`` (``make port-ramps``; 1.481 ns in run 15). Four groups
lie within 25 ps of the 0.30 ns limit: ``cfg_e_addr`` (0.292 ns),
``sym_last`` (0.289 ns), ``smp_e_tag`` (0.285 ns) and ``sym_data``
(0.279 ns), because the ECO cuts only ramps over the limit itself.

Own checks
----------

Every own check passed on run 19's database:

- ``clock-tree``: insertion 2.497 ns ``clk_core`` and 2.438 ns ``clk_cfg``,
  skew 0.492 ns and 0.525 ns, clock slew 0.141 ns at the slow corner and
  0.093 ns at the typical corner;
- ``ir-current``, ``held-words`` (54 held registers without reset),
  ``scan-flush`` (8 chains, 6,230 flops) and ``topmetal2``;
- ``path-groups`` and ``port-ramps``;
- ``pin-match``, ``port-caps``, ``liberty-check`` (every arc within
  21.0 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output
  within 0.4 ps) and ``two-copy`` (setup and hold on every link in both
  modes, both skew directions and at every corner; worst hold +0.510 ns
  with the models and +0.428 ns flat, at the fast corner).

``make check-floorplan``, which CI runs and ``make signoff`` does not, was
run on run 19's placement after the release run: every check passed, with
298 signal ports each at a fixed ``sg13g2_buf_4``, the farthest 6.88 um
from its pin.

Each break test saw its doctored input fail: ``scan-flush-break``,
``topmetal2``'s bad layout, ``path-groups-break``, ``port-ramps-break`` and
the five tests of ``views-tests``.

Not run
-------

The kit's extra DRC rules are not part of the sign-off at this size and
were run on this GDS as run 21. Density rules were not run (plan, Fill).
