Release run of release 1.5
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 38's GDS from a checkout of commit
9be1008, whose RTL, constraints and flow are those of run 38 and whose
``runs/signoff.csv`` is run 38's record. The checkout was run 38's own,
brought from 987654a to 9be1008. The commit between changes only ``runs/``,
``doc/`` and the README, and ``make -n eco`` then found nothing to do, so
no stage's inputs changed. The run took 16 minutes on cores 0 to 7 under
the release bars, in which no item may stay open::

    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87852 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7044e+05 wire_length_um=2.9827e+06 power_mw=34.276 period_ns=8.333 setup_slack_ns=0.037955 hold_slack_ns=0.053707 timed_endpoints=26434 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 38's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 39
ran them.

==========================  ===============  ===============
figure                      run 37 (1.4)     run 40 (1.5)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.122 ns        +0.038 ns
hold slack                  +0.050 ns        +0.054 ns
standard cell area          867,240 um2      870,438 um2
wire length                 2,973,600 um     2,982,670 um
power on the workload       34.294 mW        34.276 mW
``bench_packet_cycles``     51,684           51,684
==========================  ===============  ===============

With run 38's own checks all passing and run 39's extra rules clean, this
run completes release 1.5.
