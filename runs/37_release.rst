Release run of release 1.4
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 35's GDS from a checkout of commit
78e058f, whose RTL, constraints and flow are those of run 35 and whose
``runs/signoff.csv`` is run 35's record. The checkout was run 35's own,
brought from 2e09bca to 78e058f. The commit between changes only ``runs/``
and ``doc/``, and ``make -n eco`` then found nothing to do, so no stage's
inputs changed. The run took 16 minutes on cores 0 to 7 under the release
bars, in which no item may stay open::

    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87720 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.6724e+05 wire_length_um=2.9736e+06 power_mw=34.294 period_ns=8.333 setup_slack_ns=0.12246 hold_slack_ns=0.049618 timed_endpoints=26422 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 35's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 36
ran them.

==========================  ===============  ===============
figure                      run 33 (1.3)     run 37 (1.4)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.142 ns        +0.122 ns
hold slack                  +0.052 ns        +0.050 ns
standard cell area          868,112 um2      867,240 um2
wire length                 2,957,920 um     2,973,600 um
power on the workload       34.807 mW        34.294 mW
``bench_packet_cycles``     51,732           51,684
==========================  ===============  ===============

With run 35's own checks all passing and run 36's extra rules clean, this
run completes release 1.4.
