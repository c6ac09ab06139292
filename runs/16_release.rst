Release run of release 1.1
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 15's GDS from a checkout of commit
6e204b7, whose RTL, constraints and flow are those of run 15 and whose
``runs/signoff.csv`` is run 15's record. The checkout's ``build/`` was run
15's, and the separate output folder kept run 15's own checks, which ran at
the same time on cores 0 to 7, reading the sign-off's parasitics of
``build/signoff/siceq``. The run took about 26 minutes under the release bars, in
which no item may stay open::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0338e+05 wire_length_um=2.9842e+06 power_mw=47.504 period_ns=8.333 setup_slack_ns=0.11251 hold_slack_ns=0.016764 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 15's recorded figures
measured again. ``signoff/pending`` held the project's rows for the extra
DRC rules, which name no item of the sign-off and did not open the run. As
at every release of over 10,000 cells, the sign-off left the kit's extra
DRC rules out; run 17 ran them on the same GDS.

==========================  ===============  ===============
figure                      run 13 (1.0)     run 16 (1.1)
==========================  ===============  ===============
checks passed               29               30 (``lock``)
setup slack                 +0.085 ns        +0.113 ns
hold slack                  +0.045 ns        +0.017 ns
standard cell area          905,063 um2      903,375 um2
wire length                 2,982,896 um     2,984,170 um
power on the workload       47.667 mW        47.504 mW
==========================  ===============  ===============
