First sign-off run
==================

The whole sign-off ran on the GDS of record 06 (stock clock tree, RTL of
the EQ_TAPS change), started at once from the project's root::

    signoff run signoff/siceq.toml > build/signoff_full.log 2>&1

``signoff/siceq.toml`` now sets ``patience = 4``, since the decks on a
2.9 mm2 die outlast the stock time-outs. Every failing item is a row in
``signoff/pending``.

Results
-------

=============  ======  ==========================================================
check          result  cause
=============  ======  ==========================================================
structure      FAIL    ``desc_data[24]`` to ``desc_data[30]`` unread in the RTL
crossings      FAIL    scan chain 5 starts at a first synchroniser stage
gatesim        FAIL    the row bench's registers run, on both netlists
electrical     FAIL    SRAM data-pin slew, stock-tree fanout 16, unbuffered ports
slack          FAIL    hold only, in both modes (below)
clocks         FAIL    2 clock pins at 238 ps at typical (limit 150 ps)
placement      PASS
antenna        PASS
routing        PASS    no router marker, open or short
lvs            PASS    SRAMs as the kit's black boxes
grid, ir       PASS    0.09% (VDD) and 0.11% (VSS) of static drop
power          PASS
rtl, equiv     PASS    compared with ``scan_en`` low
the rest       PASS    lock, design, size, bench, coverage, mutants, sdc, ...
=============  ======  ==========================================================

Setup passes in both modes at every corner. Hold fails in two ways::

    fail hold/func/fast_1p32V_m40C: -0.076502 ns (at least 0), u_pass_engine.u_canceller.wdata[40]$_DFFE_PN_/Q
         to u_chip3.u_mem/A_DIN[40]; 39 of 12795 endpoints miss, by 0.9989 ns in all
    fail hold/shift/slow_1p08V_125C: -1.7495 ns (at least 0), u_cfg_sync.config_word[0]$_DFF_P_/Q
         to u_cfg_sync.core_noise_var[0]$_DFF_P_/D; 26 of 12867 endpoints miss, by 39.35 ns in all

The functional misses are write data into the chip buffers, register-port
inputs and a few local paths, which the hold repair at global route left
(record 06). The shift-mode misses are the configuration words into core
registers. In shift mode both clock pins are driven in phase, and the stock
tree reaches ``clk_core``'s registers about 1.6 ns after ``clk_cfg``'s, but
the flow repairs hold only under the functional constraints, where the
two clocks are asynchronous and these paths carry no hold check. The fix
belongs to the next pass: either hold repair under the shift constraints as
well, or a ``clk_cfg`` tree balanced to the core tree's latency.

The crossing failure comes from scan stitching. ``scan_lockup_5_4`` takes
its data from ``u_cfg_sync.u_config_req_sync.meta``, so the first stage of
a synchroniser feeds more than its second stage.

Supply current
--------------

``scripts/ir_current.tcl`` judged the solver's segment currents of this run
against the technology LEF's DCCURRENTDENSITY (mA per um of width on a
routing layer, mA per cut on a cut layer)::

    ir_current: VDD 295863 wire segments, worst at 14% of its limit: Metal1 0.061 mA in 0.44 um at (1870.8600, 532.9800), limit 0.440 mA
    ir_current: VDD 25323 vias, worst at 3% of its limit: Via1 0.060 mA through 5 cuts at (1797.88, 532.98), limit 2.000 mA
    ir_current: VSS 282409 wire segments, worst at 17% of its limit: Metal1 0.073 mA in 0.44 um at (3119.6200, 536.7600), limit 0.440 mA
    ir_current: VSS 25638 vias, worst at 4% of its limit: Via1 0.070 mA through 5 cuts at (1835.68, 529.20), limit 2.000 mA
    ir_current: passed, every strap and via within its limit

On a doctored copy of the files (one Metal5 segment set to 25 mA, one VSS
Via4 to 5 mA, and a line with a field that is no number) it failed on all
three, and again on a missing ``VSS.current.csv``::

    ir_current: FAIL  build/pd/ir_doctored/VDD.current.csv:1001 cannot be read: Metal3,12.0,not-a-number,Metal3,13.0,5.0,1e-6
    ir_current: FAIL  VDD Metal5 25.000 mA in 2.00 um at (338.3050, 791.6400) over 4.000 mA
    ir_current: FAIL  VSS Via4 5.000 mA through 5 cuts at (21.28, 7.56), limit 2.000 mA
    ir_current: FAIL  cannot read build/pd/ir_doctored/VSS.current.csv

The solver's links from a rail into a cell's own pin nodes (slanted, or
inside the cell off every strap) are counted and not judged, 37,910 on VDD
and 35,324 on VSS. The supplies are fed over all 259 TopMetal1 pin shapes,
so both the drop and the currents are those of an ideal feed.

Not finished
------------

The drc deck was still running at the end of the session. On this die it
runs the kit's extra rules in six tiles before the main rules, and after
35 minutes one tile had ended with no marker and the main rules had not
started. Its items are neither judged here nor listed as pending, and the
run gave no verdict. Setting ``decks.extra_rules = false`` while the rest
is being closed would shorten the next runs.
