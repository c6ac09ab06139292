Release run of release 1.6
==========================

``signoff run signoff/siceq.toml -D variant=base_eco --release -j 8 --out
build/signoff/release`` ran on run 41's GDS from a checkout of commit
06a12da, whose RTL, constraints and flow are those of run 41's second
round and whose ``runs/signoff.csv`` is that round's record. The checkout
was run 41's own, brought from fcb46b0 to 06a12da. The commit between
changes only ``runs/`` and ``doc/``, and ``make -n eco`` then found nothing
to do, so no stage's inputs changed. The run took 15 minutes on cores
0 to 7, beside a CI dry run on cores 8 to 14, under the release bars, in
which no item may stay open::

    figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=87682 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.7378e+05 wire_length_um=3.0026e+06 power_mw=35.33 period_ns=8.333 setup_slack_ns=0.086984 hold_slack_ns=0.060161 timed_endpoints=26512 exceptions=14 excepted_endpoints=162 max_delays_ns=8.333
    SIGNOFF PASS siceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed, since the checkout stood where the locked limits are
found, and ``record`` passed with all 17 of run 41's recorded figures
measured again. ``signoff/pending`` is empty. As at every release of over
10,000 cells, the sign-off left the kit's extra DRC rules out, and run 42
ran them.

==========================  ===============  ===============
figure                      run 40 (1.5)     run 43 (1.6)
==========================  ===============  ===============
checks passed               30 (``lock``)    30 (``lock``)
setup slack                 +0.038 ns        +0.087 ns
hold slack                  +0.054 ns        +0.060 ns
standard cell area          870,438 um2      873,779 um2
wire length                 2,982,670 um     3,002,560 um
power on the workload       34.276 mW        35.330 mW
``bench_packet_cycles``     51,684           51,684
==========================  ===============  ===============

With run 41's own checks all passing and run 42's extra rules clean, this
run completes release 1.6.
