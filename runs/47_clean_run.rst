Clean run of release 1.8
========================

Release 1.8 adds antenna diodes at the SRAMs (design plan, section
Antennas) and an own check of antenna ratios on the final GDS (verification
guide, Layout checks). The RTL, constraints and every stage up to the clock
tree are those of release 1.7.

``flow/macro_diodes.tcl`` (commit fafa9d6) puts an ``sg13g2_antennanp``
beside each SRAM input and each cell input that an SRAM output drives, in
the global route step after its timing repair, and again in the ECO. SRAM
inputs driven by a tie cell get none. ``scripts/strict_antenna.py``
(commits ac23619, 98d8bd0 and e2a8db7) runs a copy of the kit's antenna
deck in which a diode or a driver counts only from the metal that joins it,
and judges every gate, the SRAMs' own included, against the limit of 200
without a diode.

``make cts NUM_CORES=10``, pinned to cores 0 to 9, ran in a clean checkout
of commit e1a4ea5 with an empty ``build/``. The checkout was then brought
to commit 98d8bd0, which changes only the route stage's and the ECO's
inputs and the own checks, and ``make signoff NUM_CORES=10``, pinned to the
same cores, ran the route stage, the ECO, the sign-off with ``--record``
and every own check. Commit e2a8db7, which leaves via cells out of the
strict antenna check's enclosing cells, was pulled in before the own checks
began. The extra DRC rules (run 48) ran beside the own checks on cores 10
to 14.

The global route step logged::

   [INFO FLW-0983] Antenna diodes at route: 677 added, 0 targets had one, 1069 on tie nets passed over, 0 buffers ahead of pins on full nets.

and the ECO::

   [INFO FLW-0983] Antenna diodes at eco: 0 added, 677 targets had one, 1069 on tie nets passed over, 0 buffers ahead of pins on full nets.
   eco: u_rst_status.stage\[0\]$_DFF_P_/CLK of clk_cfg from 2.702 ns to the net of u_rst_cfg.stage\[0\]$_DFF_P_ at 2.571 ns, 33.5 um away
   eco: u_rst_status.stage\[1\]$_DFF_P_/CLK of clk_cfg from 2.701 ns to the net of u_rst_cfg.stage\[0\]$_DFF_P_ at 2.571 ns, 26.8 um away
   eco: 2 late clock pins moved

.. image:: 47_clean_run.png

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min
floorplan           1 min
global placement    6 min
detailed placement  5 min       worst slack +0.17 ns with ideal clocks
clock tree          6 min       setup +0.14 ns, hold +0.08 ns
global route        10 min      no overflow, 677 diodes placed
detailed route      75 min      no marker; 33 minutes to the first route, then
                                42 in four rounds of the router's own antenna
                                repair, each with a detailed route
final report, GDS   6 min
ECO                 40 min      setup +0.08 ns and hold +0.02 ns at its start
                                with the sign-off's extraction, setup +0.14 ns
                                and hold +0.07 ns after its repair, two late
                                pins moved, one antenna repair round
sign-off            30 min      ``SIGNOFF PASS``, 29 passed
own checks          81 min      all passed but ``strict-antenna``, which
                                could not save its report, and
                                ``power-split`` and its break test, which
                                did not know the new diodes; all three
                                passed after their fixes
==================  ==========  ==================================================

The flow took 111 minutes to its GDS against 53 in run 44. Run 44's
detailed route took 34 minutes. Here the first route took 33 minutes, and
the router's antenna repair after it inserted 47, 2, 1 and 1 diodes in
four rounds, each with a detailed route of its own, for 42 minutes. Why it
needed four rounds was not traced. The ECO's time includes the
sign-off's extraction of the routed design. The sign-off took 30 minutes
against 13 in run 44, beside a run of the strict antenna check on cores 11
to 14.

Antennas
--------

``make strict-antenna`` read the ECO's GDS (md5
``8e3e9ad84c195e6a9e954f5ab3fca3fc``) in 25.9 minutes on four threads,
at commit caf78f2 (Own checks, below)::

   strict_antenna: the deck finished in 25.9 min
   strict_antenna: 31 rules judged, 2391 markers on 452 gates from 50% of the metal limit 200 and the via limit 20
   strict_antenna:   gate at (742.005, 724.800) um in sg13g2_sdfrbpq_1: under the limit, worst 198.6 (99% of the limit), Ant.b_Metal2 198.6, ...
   strict_antenna:   gate at (1494.635, 318.370) um in sg13g2_a22oi_1: under the limit, worst 196.2 (98% of the limit), Ant.b_Metal3 196.2, ...
   strict_antenna:   gate at (1757.060, 569.480) um in sg13g2_buf_4: under the limit, worst 193.7 (97% of the limit), Ant.b_Metal3 192.7, ...
   ...
   strict_antenna: pass, no gate over the kit's antenna limits, the closest at 99% of its limit

No gate reaches the limit of 200. The gates from half the limit up are 452
cells' inputs, on nets that the router judged and repaired, and the
closest, a scan flop's input at 198.6, is at 99% of the limit. The SRAMs'
own gates come to at most 66% of it: 8 gates at 124.3 to 131.2, in the
three SRAM masters, not traced to their pins. The first version of the
check (commit ac23619, which lists only gates at the limit) found no gate
on the routed GDS before the ECO either. The router's own antenna check, which the sign-off's
``antenna`` item runs, passed both.

Sign-off
--------

::

   PASS  antenna      1 of 1 items passed, 279 s
   PASS  slack        36 of 36 items passed, 284 s
   PASS  power        4 of 4 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 1085 s
   PASS  lvs          12 of 12 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 1768 s
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88031 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.8318e+05 wire_length_um=2.9934e+06 power_mw=34.886 period_ns=8.333 setup_slack_ns=0.066463 hold_slack_ns=0.065381 timed_endpoints=26554 exceptions=14 excepted_endpoints=166 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``u_user_order.user[1]`` to
``u_user_order.order[18]`` at +0.066 ns in ``func`` mode at the slow
corner, in the sort of users by energy, as in run 44. The worst hold is
+0.065 ns, from the port ``smp_w_carrier[0]`` into
``u_smp_chain.west_carrier[0]`` at the fast corner. The tap SRAM's data,
the worst hold of run 44, is at +0.071 ns (``path-groups``). The mutation
check caught 28 of 30 mutants and 20 of 20 in control logic, and coverage
is 99.7% of lines and 98.2% of branches.

Own checks
----------

The own checks ran after the sign-off, as ``make signoff`` does, in 81
minutes. Three of them failed on faults of their own:

- ``strict-antenna`` ran the whole deck and then stopped on the missing
  report: the deck resolves a relative report path against the layout's
  folder, and the check passed ``build/strict_antenna``. Commit caf78f2
  makes its paths absolute, and its break test now runs from a folder below
  the layout's with relative paths and fails with the old script. ``make
  strict-antenna`` then passed on the same database, pinned to cores 6 to 9
  beside the own checks (Antennas, above).
- ``power-split`` and ``power-split-break`` stopped on
  ``macro_diode_route_583``, an ``sg13g2_antennanp`` whose name matched no
  kind. Commit d8a0ef2 counts the diodes at the SRAMs as antenna diodes,
  and both then passed on the same database.

Every other own check passed in the run, and every break test failed its
bad input as it should::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6206 flops, longest 776, 1680 shift cycles in 165 s
   break_check: PASS, the broken chain 3 was caught
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   antenna_check: pass, the two unprotected gates failed, the half-size plate was listed under the limit and the protected gate was not reported
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   sram_use: PASS, build/sram_use/sram_use.tsv

and after the fixes::

   strict_antenna: pass, no gate over the kit's antenna limits, the closest at 99% of its limit
   power_split: PASS, 34.886 mW within the budget of 40.400 mW
   power_split_break: PASS, the two doctored tables and the budget miss were refused

- ``clock-tree``: ``clk_core`` insertion 2.485 ns and skew 0.434 ns,
  ``clk_cfg`` insertion 2.586 ns and skew 0.393 ns, at the slow corner. The
  worst clock-path slew is 0.137 ns at the slow corner and 89 ps at the
  typical corner. One of the diodes at the SRAMs sits on an SRAM clock net
  (``macro_diode_route_279``), at 0.088 ns.
- ``port-ramps``: the worst output buffer sees 0.162 ns of input ramp at
  the slow corner (``smp_e_q[6]``). The ECO's estimate after its route read
  0.192 ns (``cfg_e_addr[7]``).
- ``port-caps``: largest signal pin 5.3 fF (``smp_w_q[5]``, fast corner).
- ``path-groups``: the functional logic's own setup margin is +0.067 ns,
  the same path as the sign-off's worst, and its worst register-to-register
  hold is +0.081 ns at the fast corner (canceller delay line).
- ``liberty-check``: every arc within 39.5 ps, setup and hold within
  21.1 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output
  within 0.4 ps.
- ``two-copy``: worst link hold +0.380 ns with the models and +0.307 ns
  flat (sample chain, fast corner, receiving clock 0.5 ns late), link slew
  at most 0.043 ns and load beyond the sending pin at most 5.2 fF.

``make guide-tables GUIDE_RUN=47 GUIDE_RELEASE=1.8`` then wrote the
integration guide's figure tables from these outputs.

Power
-----

Run 47 draws 34.886 mW on the workload, 0.002 mW above run 44. The diodes
draw nothing in the power report, and the clock network draws 12.105 mW
against 12.103 mW.

.. include:: 47_power/split.rst

.. include:: 47_power/kinds.rst

.. include:: 47_power/clock_groups.rst

.. include:: 47_power/units.rst

.. include:: 47_power/srams.rst

Cells
-----

Cells by stage and kind (``make cell-counts``). The stages up to the
clock tree are those of run 44. The route stage has 677 diodes at the SRAMs
and 69 of the router's, and the ECO 16 more of the router's.

===========  ======  =====  ======  ======  ==========  =================
stage        repair  hold   diodes  total   area (um2)  run 44 area (um2)
===========  ======  =====  ======  ======  ==========  =================
clock tree   5,687   438    0       53,182  872,311     872,311
routed       5,789   517    746     54,109  879,033     875,424
ECO          5,964   519    762     54,298  883,181     879,648
===========  ======  =====  ======  ======  ==========  =================
