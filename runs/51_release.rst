Release run of release 1.9
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 14 --out
build/signoff/release`` ran on run 50's GDS from a checkout of commit
a5a3485, whose RTL, constraints and flow are those of run 50 and whose
``runs/signoff.csv`` is run 50's record. The checkout was run 50's own,
brought from adcc429 to a5a3485, which adds only the record. It ran pinned
to cores 0 to 13, beside a CI dry run, under the release bars, in which no
item may stay open::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88590 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.8187e+05 wire_length_um=3.025e+06 power_mw=34.76 period_ns=8.333 setup_slack_ns=0.11617 hold_slack_ns=0.05989 timed_endpoints=26547 exceptions=14 excepted_endpoints=158 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, and ``record`` passed with all 17 of run 50's recorded
figures measured again. ``signoff/pending`` is empty. The kit's extra DRC
rules were not run on this GDS.

==========================  ===============  ===============
figure                      run 49 (1.8)     run 51 (1.9)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.066 ns        +0.116 ns
hold slack                  +0.065 ns        +0.060 ns
standard cell area          883,181 um2      881,875 um2
power on the workload       34.886 mW        34.760 mW
==========================  ===============  ===============
