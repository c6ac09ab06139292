Clean run of release 1.9
========================

Release 1.9 drops a held descriptor whose packet started 16 or more starts
of packet before the descriptor was first held (design plan, section
Binding). After sixteen or more overruns in a row during a south stall,
release 1.8 could bind the first packet after the stall, when it started
while the waiting descriptors were being taken, to the descriptor of the
dropped packet 16 starts before it. That packet's start had cleared the
mark on its tag, so the old descriptor waited as if early and bound the
new packet once full.

Packet control now sets a flag when a newly held descriptor's count of
starts is 16 or more (commit 46a8cf6), or 15 with a start in the same
cycle (commit e0c4a30). The flag drops the descriptor at once and keeps it
from matching a full slot. Commit 46a8cf6 fed the same-cycle start into
the slot match, which closed a combinational loop through the displacement
choice in ``chip_fill``. The mutation check's prover refused that netlist,
so two mutants that it had proved equivalent stood as survivors, and
``yosys check`` reported the loop. Commit e0c4a30 moves the same-cycle
case into a flag of its own that acts from the next cycle, in which the
start has stopped judging anyway. ``yosys check`` then reports no
problem, and the mutation check caught 28 of 30 as before. The flow of
46a8cf6 was stopped in detailed routing.

``make eco NUM_CORES=10``, pinned to cores 0 to 9, ran in a clean checkout
of commit e0c4a30 with an empty ``build/``. The checkout was brought to
commit adcc429 during the ECO, which adds only benches and documents.
``signoff run --record`` then ran on cores 0 to 7 and the own checks on
the remaining cores.

.. image:: 50_clean_run.png

==================  ==========  =============================================
stage               time        result
==================  ==========  =============================================
synthesis to tree   30 min      setup +0.14 ns, hold +0.08 ns after the tree
global route        10 min      no overflow, 677 diodes placed
detailed route      40 min      no marker, after the router's antenna repair
ECO                 71 min      setup -0.13 ns and hold -0.03 ns at its start
                                with the sign-off's extraction, +0.12 ns and
                                +0.06 ns after its repair, no late clock pin
sign-off            30 min      ``SIGNOFF PASS``, 29 passed
own checks          42 min      every one passed
==================  ==========  =============================================

Sign-off
--------

::

   PASS  mutants      2 of 2 items passed, 1507 s
   PASS  rtl          6 of 6 items passed, 1687 s
   figures: bench_packet_cycles=51684 bench_chain_cycles=2 synth_cells=88590 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=8.8187e+05 wire_length_um=3.025e+06 power_mw=34.76 period_ns=8.333 setup_slack_ns=0.11617 hold_slack_ns=0.05989 timed_endpoints=26547 exceptions=14 excepted_endpoints=158 max_delays_ns=8.333
   SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutation check caught 28 of 30 mutants and 20 of 20 in control logic,
with the two equivalent survivors of earlier releases. Coverage is 99.6%
of lines and 98.0% of branches. The worst setup and hold paths were not
read for this record.

=====================  ==============  ==============
figure                 run 47 (1.8)    run 50 (1.9)
=====================  ==============  ==============
setup slack            +0.066 ns       +0.116 ns
hold slack             +0.065 ns       +0.060 ns
standard cell area     883,181 um2     881,875 um2
wire length            2,993,380 um    3,025,000 um
power on the workload  34.886 mW       34.760 mW
placed cells           54,298          53,931
=====================  ==============  ==============

Own checks
----------

Every own check passed, and every break test failed its bad input::

   clock_tree: passed at every corner (slow typ fast) and mode (func shift)
   ir_current: passed, every strap and via within its limit
   held_words: PASS, 54 held registers without reset
   scan_flush: PASS 8 chains, 6207 flops, longest 776, 1680 shift cycles in 228 s
   topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
   strict_antenna: pass, no gate over the kit's antenna limits, the closest at 100% of its limit
   path_groups: passed in every mode (func shift) and corner (slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
   port_ramps: passed, every output buffer within 0.30 ns
   pin_match: passed on the LEF and the database; summary in build/views/pin_match.txt
   port_caps: passed, every signal pin within its target; summary in build/views/port_caps.txt
   liberty_check: passed, every arc within 50 ps; summary in build/views/liberty_check.txt
   two_copy: passed, every link met setup and hold and its slew and load limits; summary in build/views/two_copy.txt
   power_split: PASS, 34.760 mW within the budget of 40.400 mW
   sram_use: PASS, build/sram_use/sram_use.tsv

``strict-antenna`` read the ECO's GDS (md5
``17b52abd48a7d0192e4efa9ae4a02fd6``) in 27.4 minutes on four threads.
The closest gates are two ``sg13g2_buf_1`` inputs at 199.8, under the
limit of 200, and 636 gates are at half the limit or over. The clock tree
reads 2.508 ns of insertion and 0.500 ns of skew for ``clk_core`` and
2.396 ns and 0.411 ns for ``clk_cfg`` at the slow corner, and the worst
clock-path slew is 0.148 ns.

Not run
-------

The kit's extra DRC rules on this GDS, the power tables by kind and unit, ``make guide-tables`` and
``check-floorplan`` were not run for this record, so the integration
guide's tables still give run 47.
