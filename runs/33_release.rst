Release run of release 1.3
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 5 --out
build/signoff/release`` ran on run 32's GDS from a checkout of commit
8e9270e, whose RTL, constraints and flow are those of run 32 and whose
``runs/signoff.csv`` is run 32's record. The checkout was run 32's own,
brought from f749c44 to 8e9270e. The commits between change only
``runs/`` and ``doc/``, and ``make -n eco`` then found nothing to do, so no
stage's inputs changed. The run took 35 minutes on cores 4 to 8 under the
release bars, in which no item may stay open, beside run 32's own checks
and the extra DRC rules (run 34)::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=86567 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.6811e+05 wire_length_um=2.9579e+06 power_mw=34.807 period_ns=8.333 setup_slack_ns=0.14245 hold_slack_ns=0.052347 timed_endpoints=26634 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 32's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 34
ran them.

==========================  ===============  ===============  ===============
figure                      run 20 (1.2)     run 29 (28)      run 33 (1.3)
==========================  ===============  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)    30 (``lock``)
setup slack                 +0.096 ns        +0.142 ns        +0.142 ns
hold slack                  +0.017 ns        +0.052 ns        +0.052 ns
standard cell area          905,420 um2      866,643 um2      868,112 um2
wire length                 2,985,599 um     2,957,293 um     2,957,920 um
power on the workload       47.519 mW        34.797 mW        34.807 mW
==========================  ===============  ===============  ===============

Run 29 was the release run of run 28, which failed its own ``port-ramps``
check and so was not handed off. With run 32's own checks all passing,
this run completes release 1.3.
