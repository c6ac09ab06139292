Release run
===========

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8`` ran on
run 12's GDS from a checkout of commit aca2ab7, whose RTL, constraints and
flow files are those of run 12 and whose ``runs/signoff.csv`` is run 12's
record. It took 30 minutes and applied the release bars, under which no
item may stay open::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0506e+05 wire_length_um=2.9829e+06 power_mw=47.667 period_ns=8.333 setup_slack_ns=0.08496 hold_slack_ns=0.045317 timed_endpoints=26552 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` passed here: all 17 of run 12's recorded figures were measured
again, each within 2%. ``lock`` was not applicable for the same reason as in
run 12, and ``signoff lock`` in the project passes. The bench now used the
shared include files of commit c158963, and its figures equal run 12's
(``bench_packet_cycles`` 51,732, the same mutants caught). The three
surviving mutants are those listed in the verification guide.

This run's figures are release 1.0's.
