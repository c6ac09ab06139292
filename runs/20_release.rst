Release run of release 1.2
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 19's GDS from a checkout of commit
cf43684, whose RTL, constraints and flow are those of run 19 and whose
``runs/signoff.csv`` is run 19's record. The checkout was run 19's own,
brought from 3fb7112 to cf43684; the commits between change only
``runs/``, so no stage's inputs changed. The run took 24 minutes on cores
0 to 7 under the release bars, in which no item may stay open::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0542e+05 wire_length_um=2.9856e+06 power_mw=47.519 period_ns=8.333 setup_slack_ns=0.095639 hold_slack_ns=0.017013 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 19's recorded figures
measured again. ``signoff/pending`` held the project's rows for the extra
DRC rules, which name no item of the sign-off and did not open the run. As
at every release of over 10,000 cells, the sign-off left the kit's extra
DRC rules out.

==========================  ===============  ===============  ===============
figure                      run 13 (1.0)     run 16 (1.1)     run 20 (1.2)
==========================  ===============  ===============  ===============
checks passed               29               30 (``lock``)    30 (``lock``)
setup slack                 +0.085 ns        +0.113 ns        +0.096 ns
hold slack                  +0.045 ns        +0.017 ns        +0.017 ns
standard cell area          905,063 um2      903,375 um2      905,420 um2
wire length                 2,982,896 um     2,984,170 um     2,985,599 um
power on the workload       47.667 mW        47.504 mW        47.519 mW
==========================  ===============  ===============  ===============

