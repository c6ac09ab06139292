Release run of release 1.3
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 5 --out
build/signoff/release`` ran on run 28's GDS from a checkout of commit
4798a04, whose RTL, constraints and flow are those of run 28 and whose
``runs/signoff.csv`` is run 28's record. The checkout was run 28's own,
brought from c254dc8 to 4798a04. The commits between change only
``runs/`` and ``doc/``, and ``make -n eco`` then found nothing to do, so no
stage's inputs changed. The run took 31 minutes on cores 4 to 8 under
the release bars, in which no item may stay open, beside run 28's own
checks and the extra DRC rules (run 30)::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=86567 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.6664e+05 wire_length_um=2.9573e+06 power_mw=34.797 period_ns=8.333 setup_slack_ns=0.14246 hold_slack_ns=0.052358 timed_endpoints=26634 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 28's recorded figures measured again. ``signoff/pending`` is
empty. As at every release of over 10,000 cells, the sign-off left the
kit's extra DRC rules out, and run 30 ran them.

==========================  ===============  ===============  ===============
figure                      run 16 (1.1)     run 20 (1.2)     run 29 (1.3)
==========================  ===============  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)    30 (``lock``)
setup slack                 +0.113 ns        +0.096 ns        +0.142 ns
hold slack                  +0.017 ns        +0.017 ns        +0.052 ns
standard cell area          903,375 um2      905,420 um2      866,643 um2
wire length                 2,984,170 um     2,985,599 um     2,957,293 um
power on the workload       47.504 mW        47.519 mW        34.797 mW
==========================  ===============  ===============  ===============

The release run passes, but release 1.3 is not handed off: run 28's own
``port-ramps`` check fails by 1 ps on ``cfg_e_addr[6]`` (run 28's record).
