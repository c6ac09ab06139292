Release run of release 1.7
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 44's GDS from a checkout of commit
30b39f2, whose RTL, constraints and flow are those of run 44 and whose
``runs/signoff.csv`` is run 44's record. The checkout was run 44's own,
brought from f6bc45b to 30b39f2. The commit between changes only ``runs/``,
``doc/`` and the README, so no stage's inputs changed. The run took 13
minutes on cores 0 to 7, beside a CI dry run on cores 8 to 14, under the
release bars, in which no item may stay open::

    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88031 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7965e+05 wire_length_um=2.9928e+06 power_mw=34.884 period_ns=8.333 setup_slack_ns=0.094518 hold_slack_ns=0.067836 timed_endpoints=26554 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 44's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 45
ran them.

==========================  ===============  ===============
figure                      run 43 (1.6)     run 46 (1.7)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.087 ns        +0.095 ns
hold slack                  +0.060 ns        +0.068 ns
standard cell area          873,779 um2      879,648 um2
wire length                 3,002,560 um     2,992,800 um
power on the workload       35.330 mW        34.884 mW
``bench_packet_cycles``     51,684           51,684
==========================  ===============  ===============

With run 44's own checks all passing and run 45's extra rules clean, this
run completes release 1.7.
