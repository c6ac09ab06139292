Release run of release 1.8
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 47's GDS from a checkout of commit
0bf8f5b, whose RTL, constraints and flow are those of run 47 and whose
``runs/signoff.csv`` is run 47's record. The checkout was run 47's own,
brought from caf78f2 to 0bf8f5b. The commits between change only the power
split's kinds, the CI steps, ``runs/``, ``doc/`` and the README, so no
stage's inputs changed. The run took 29 minutes on cores 0 to 7, beside a CI dry run on
cores 8 to 14, under the release bars, in which no item may stay open::

    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88031 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.8318e+05 wire_length_um=2.9934e+06 power_mw=34.886 period_ns=8.333 setup_slack_ns=0.066463 hold_slack_ns=0.065381 timed_endpoints=26554 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 47's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 48
ran them. The sign-off's ``antenna`` item is the router's check, and run
47's ``strict-antenna`` judged the same GDS with the SRAMs' metal and the
layers' order of joining.

==========================  ===============  ===============
figure                      run 46 (1.7)     run 49 (1.8)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.095 ns        +0.066 ns
hold slack                  +0.068 ns        +0.065 ns
standard cell area          879,648 um2      883,181 um2
wire length                 2,992,800 um     2,993,380 um
power on the workload       34.884 mW        34.886 mW
``bench_packet_cycles``     51,684           51,684
==========================  ===============  ===============

With run 47's own checks all passing and run 48's extra rules clean, this
run completes release 1.8.
