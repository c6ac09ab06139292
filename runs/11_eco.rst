Routed-database ECO
===================

The last misses of record 10 were repaired on its routed database by the
scripted stage ``make eco`` (``flow/eco.tcl``), as the flow variant
``cap_eco``. The stage copies the routed variant, has the sign-off command
extract it (``--only parasitics``), and times it with those parasitics at
the slow and fast corners under the flow constraints.

.. image:: 11_eco.png

What it did
-----------

=========================  ==========================================
step                       result
=========================  ==========================================
clock subtree balance      1 buffer, ahead of the ``CTRL`` register's gate
``repair_design``          9 buffers and 2 resized cells on 18 nets
``repair_timing -setup``   3 cells upsized, 1 pin swap
``repair_timing -hold``    11 delay buffers
left for delay cells       none
placement                  26 new or resized cells moved, all else locked
routing                    56 nets routed again, 4 diodes added
=========================  ==========================================

The session read these misses before the repair, with sign-off's
parasitics::

    u_chip1.u_mem/A_REN                     0.60    0.70   -0.10 (VIOLATED)
    u_chip1.u_mem/A_WEN                     0.60    0.61   -0.01 (VIOLATED)
    u_tap_store.setup_read[2]$_DFF_PN0_/Q    0.30    0.35   -0.05 (VIOLATED)
    worst slack max -0.30
    worst slack min -0.07

The setup miss of -0.30 ns is on the scan enable into a clock gate, which
the flow constraints time and sign-off's modes hold constant. The
incremental detailed route needed five passes (804 markers after the
first, none after the fifth), one round of antenna repair and one more
route, and ended with no marker and no antenna violation. It took
20 minutes on 8 threads.

The repair buffers' nets carry no extracted load during the session
(``EST-0027``), so its own last figures are estimates. The flow's final
report on the new database gave setup +0.365 ns and hold +0.057 ns with its
nominal extraction.

Sign-off of the ECO
-------------------

The whole sign-off on the ECO's GDS (``-D variant=cap_eco``) passed setup,
hold and the load limit, with the kit's main DRC rules and LVS clean::

    figures: ... cell_area_um2=9.3993e+05 ... power_mw=47.063 period_ns=8.333 setup_slack_ns=0.074675 hold_slack_ns=0.054428
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chip1.u_mem/A_REN 0.6978 ns (at most 0.5952), u_chip1.u_mem/A_WEN 0.6076 ns (at most 0.5952)

The other failures were pending rows with nothing left under them.
``repair_design`` had reported slew repairs but left the two SRAM control
nets untouched, so the ECO now puts an ``sg13g2_buf_4`` beside every macro
input with more than 0.5 ns of slew at the slow corner. The ECO ran again
from record 10 with that step, as the variant ``cap_eco2``::

    eco: buffer beside u_chip1.u_mem/A_REN, slew 0.698 ns
    eco: buffer beside u_chip1.u_mem/A_WEN, slew 0.608 ns
    eco: 32 new or resized instances
    eco: 68 nets to route again

Four data and address pins between 0.50 and 0.53 ns got a buffer as well.

=========================  ===========  ===========
figure (sign-off)          record 10    ECO
=========================  ===========  ===========
worst setup slack (ns)     -0.009       +0.075
worst hold slack (ns)      -0.054       +0.054
pins over their load       1            0
SRAM pins over their slew  2            2
=========================  ===========  ===========

Own checks on the first ECO's database: ``ir_current`` passed (worst wire at
13% of its limit), the scan flush and the held-word check passed, and
``clock_tree`` failed on the ``clk_cfg`` skew at the slow corner as in
record 10 (0.730 ns against 0.6 ns).

Sign-off of the second ECO
--------------------------

The whole sign-off on ``cap_eco2``, with the figures recorded in
``runs/signoff.csv``, passed every check that had failed before, the SRAM
pin slew included, with the kit's main DRC rules and LVS::

    figures: ... cell_area_um2=9.4002e+05 wire_length_um=2.9799e+06 power_mw=47.065 period_ns=8.333 setup_slack_ns=0.07415 hold_slack_ns=0.054416 ...
    SIGNOFF PASS siceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four own checks on the same database::

    held_words: PASS, 54 held registers without reset
    scan_flush: PASS 8 chains, 6230 flops, longest 808, 1744 shift cycles in 136 s
    ir_current: passed, every strap and via within its limit
    clock_tree: FAIL  corner slow clk_cfg skew 0.730 ns over 0.600

``clock_tree`` still reads 0.730 ns of ``clk_cfg`` skew at the slow corner
(0.453 ns at typical, 0.299 ns at fast), with an insertion of 2.448 ns.
The ECO's balancing step, which times the same tree in a session with both
corners loaded, read 0.43 ns and added one buffer. The cause of the
difference between the two readings has not been found, and the row stays
in ``signoff/pending``. The routed chains are also still those of record 08
(761 to 808 flops), since the rebalanced stitching came after that
placement.
