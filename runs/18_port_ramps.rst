Output buffers' input ramps
===========================

Run 15 failed the two-copy check on the slew into the receiving copy, by
2 ps on ``cfg_w_wdata[7]`` and ``cfg_w_wdata[14]``. The cause was the ramp
at the sending copy's output buffers. Timed at the slow corner with the
sign-off's extraction, 54 of the 147 output buffers saw more than the
0.30 ns of input slew that the integration guide's slew range assumes, up
to 1.481 ns on ``cfg_e_wdata[14]``, where an ``sg13g2_buf_2`` drove 0.42 pF
over 1,983 um. The routed-database ECO now cuts every such ramp (plan,
section Port buffers; ``flow/eco.mk``), and ``make port-ramps`` checks the
result.

This run tried the new ECO on run 15's routed ``base`` variant before a
clean run. A copy of run 15's ``build/`` went into a checkout of commit
3fb7112, and ``make signoff NUM_CORES=6`` ran there pinned to cores 8 to
13. Only the ECO's inputs had changed, so the content stamps kept every
stage up to the routed ``base`` variant and redid the ECO, the sign-off
and the own checks. Its thread count differs from the clean runs', so its
routing is not theirs.

.. image:: 18_port_ramps.png

==============  ==========  ===============================================
stage           time        result
==============  ==========  ===============================================
ECO             32 min      86 ``sg13g2_buf_8`` on 55 outputs' ramps, no
                            balancing buffer
sign-off        29 min      ``SIGNOFF PASS``, 29 passed
own checks      28 min      every check passed
==============  ==========  ===============================================

The first attempt at commit db3577d stopped in the ECO, since
``insert_buffer`` appends a number to the name that it is given; commit
3fb7112 takes the instance from its result.

The ECO logged each cut, for example::

    eco: 3 buffers drive output cfg_e_wdata[14] over 1983 um, slew 1.481 ns
    eco: 2 buffers drive output cfg_w_ack over 867 um, slew 1.388 ns
    eco: 1 buffers drive output cfg_w_rdata[8] over 730 um, slew 1.276 ns
    eco: 86 buffers drive output buffers
    eco: worst input slew of an output buffer 0.206 ns, at output cfg_e_addr[9] (global-route estimate)

Results
-------

::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0542e+05 wire_length_um=2.9856e+06 power_mw=47.519 period_ns=8.333 setup_slack_ns=0.095639 hold_slack_ns=0.017013 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup is the same functional path as in run 15,
``u_pass_engine.late_code[1][1]`` to
``u_pass_engine.u_new_replica.half_q[0][17]``, at +0.096 ns against
+0.113 ns. Every other mode and corner is within 1 ps of run 15, and the
worst hold is again +0.017 ns on ``scan_w_si[7]`` in shift mode at the fast
corner. Cell area is 905,420 um2, 2,045 um2 more than run 15, and power
47.519 mW, 0.015 mW more.

Worst input slew of the output buffers in ns at the slow corner, by port
group, from ``make port-ramps`` (``build/port_ramps.txt``):

===================  ==========  ==========
group                run 15      run 18
===================  ==========  ==========
``cfg_e_addr``       0.852       0.292
``cfg_e_wdata``      1.481       0.273
``cfg_e_we``         0.954       0.114
``cfg_e_req``        0.222       0.269
``cfg_w_ack``        1.388       0.115
``cfg_w_rdata``      1.276       0.166
``smp_e_sop``        1.108       0.156
``smp_e_tag``        0.524       0.285
``smp_e_carrier``    0.600       0.080
``desc_ready``       0.305       0.040
``sym_*``            0.290       0.289
===================  ==========  ==========

``cfg_e_req`` rose from 0.222 to 0.269 ns: it was under the limit and not
cut, and its net was routed again around the new buffers. Four groups lie
within 15 ps of the limit (``cfg_e_addr[2]`` at 0.292 ns, ``sym_last`` at
0.289 ns, ``smp_e_tag[0]`` at 0.285 ns), because the ECO cuts only ramps
over the limit itself.

Slew into the receiving copy in ns, worst of rise and fall, from the flat
runs of ``make two-copy``:

=====================  ==========  ==========  ==========
links, slow corner     run 15      run 18      run 18, fast
=====================  ==========  ==========  ==========
sample chain           0.089       0.050       0.021
register requests      0.102       0.050       0.024
register acknowledges  0.099       0.043       0.019
scan chains            0.038       0.038       0.017
=====================  ==========  ==========  ==========

The two-copy check passed every rule, and hold on the links was as in
run 15 (worst +0.510 ns with the models and +0.428 ns flat, fast corner).
Pin capacitances were unchanged (largest 5.3 fF). The Liberty check held
every arc within 21.0 ps at 0.012 ns and 39.5 ps at 0.10 ns. Clock skew
at the slow corner was 0.492 ns on ``clk_core`` and 0.525 ns on
``clk_cfg``. The break tests of ``path-groups``, ``port-ramps``,
``scan-flush``, ``topmetal2`` and ``views-tests`` each saw their doctored
input fail.

Not run
-------

No release run and no extra DRC were made on this layout: it is a trial on
a thread count that the clean runs do not use.
