First route and GDS
===================

The base database was routed with ``make final`` from the stock clock tree
of record 05 (CTS_BUF_DISTANCE 100), because the trunk was not ready when
routing started. The RTL is the one of the EQ_TAPS change (6,230 flops,
8 scan chains). Routing settings are in ``flow/route.mk``: plain fill cells
only, and up to five rounds of antenna repair after global and after
detailed routing. Signals stay on Metal2 to Metal5.

.. image:: 06_first_route.png

Global route
------------

Global routing found no overflow, and the setup repair that follows it
took the worst slack from -0.614 ns to +0.002 ns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          390226        122913           31.50%             0 /  0 /  0
    Metal3          461625        196354           42.54%             0 /  0 /  0
    Metal4          390778          9873            2.53%             0 /  0 /  0
    Metal5          454183         85885           18.91%             0 /  0 /  0
    Total          1696812        415025           24.46%             0 /  0 /  0

Hold repair at global route stopped short (``RSZ-0064 Unable to repair all
hold checks within margin``) with -0.026 ns left on a scan input. The
antenna repair there found 184 violations, added 152 jumpers and 56 diodes,
and ended with none.

Detailed route and finish
-------------------------

Detailed routing took 35 minutes on 8 threads and ended with no marker
after the fifth pass (10,473, 6,028 and 103 markers after the first, second
and fourth). The check after it found 40 antenna violations, the repair
added 51 diodes, and one more detailed route ended with no marker and no
antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Signal wiring is 3.04 m with 365,803 vias, nothing on TopMetal1 or
TopMetal2. The flow's final report, with its own extraction and both
corners in one session, gives:

=====================================  ====================================
figure                                 final
=====================================  ====================================
setup WNS (slow)                       +0.16 ns
setup violations                       0
hold violations                        28
worst hold                             -0.10 ns (slow, into ``u_chip1``)
worst abutted-link input hold          -0.06 ns (``cfg_w_wdata[13]``)
fanout over 8                          8 pins
standard-cell area without fill        939,718 um2
static drop (flow's own, VDD / VSS)    2.26% / 3.50%
=====================================  ====================================

Four of the pins over the fanout limit are clock buffers of the stock tree
(16 loads below the ``active_clk`` and ``solve_clk`` gates), and four are
data nets with 9 loads. The trunk tree of record 05 has no clock pin over
the limit. The 28 hold misses are what the hold repair at global route
left and what routing added. The worst is the canceller's write data into
a chip buffer at the slow corner, where the SRAM's hold time is 0.89 ns.
Others are inputs of the register port, which carry the abutted links'
0.2 ns.

Found on the way
----------------

The stage rules of the Makefile called ORFS's own targets, which judge every
earlier result by date back to the RTL. A commit of ``rtl/pkt_ctrl.sv``
during detailed routing made ``make final`` start synthesis and the
floorplan again in the base folder, which was stopped. By then
``1_synth.odb``, ``1_2_yosys.v`` and ``2_1_floorplan.odb`` of the base
folder had been rewritten from the newer RTL, so the synthesised netlist
there no longer matches the routed layout. The finish was then run alone
(``do-finish do-gds``), and every stage rule now calls only ORFS's
``do-`` targets, so that the Makefile's content stamps alone decide what
reruns.

Not checked
-----------

The trunk tree is not routed yet. No timing in this record comes from
sign-off's extraction, and the hold misses above are not yet repaired.
