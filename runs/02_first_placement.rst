First placement
===============

``make ci-flow`` took the first full synthesis (see the first synthesis
record) through floorplan, scan replacement, power grid, timing-driven
global placement, stitching, repair for slew and fanout, and detailed
placement, at the slow corner with the flow constraints (5% derates, 0.25 ns
setup uncertainty, ideal clocks). The flow checks and the floorplan check
passed. Timing was read with ``report_checks`` on ``3_place.odb`` with
placement parasitics.

.. image:: 02_first_placement.png

The logic fills the spine between the macro rows, and the channels and
halos stay empty. The placer did not reach its congestion target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0370

Setup failed at 265 endpoints, worst -0.986 ns. Three causes were found in
the paths.

The worst path runs from ``u_weight_solve.diagonal[4]`` to
``u_weight_solve.rho[0][14]`` through 52 cells: the reciprocal of the
diagonal, the product with ``a[k]`` and the variable shift by ``s`` in one
cycle. The same start reaches ``u_weight_solve.target[10]`` at -0.650 ns.
The pass engine followed, from ``u_pass_engine.u_despreader.tap[4]`` into
the equalizer products (``qq_low``, 39 cells, -0.178 ns) and from
``u_pass_engine.tick[0]`` to ``u_pass_engine.u_equalizer.sample[5]``
(40 cells, -0.087 ns). These are logic depth in the RTL, and were passed to
its designers.

On the worst path, 1.9 ns of the 8.7 ns went to chains of placement buffers
left at ``buf_1`` and ``buf_2`` by the repair for slew and fanout::

     2    0.033    0.217    0.277    3.524 ^ place20323/X (sg13g2_buf_1)
     8    0.053    0.179    0.313    3.837 ^ place20302/X (sg13g2_buf_2)
     8    0.034    0.125    0.266    4.103 ^ place20300/X (sg13g2_buf_2)
     7    0.037    0.239    0.300    4.403 ^ place20292/X (sg13g2_buf_1)

The stock place stage never repairs setup, so ``flow/place_repair.tcl`` now
runs ``repair_timing -setup`` after detailed placement and legalizes again.

The clock gates' test enables failed by up to 0.577 ns::

    u_cfg_regs.u_noise_var_gate.u_cell/SCE (sg13g2_slgcp_1)    8.114    8.691   -0.577 (VIOLATED)

This came from the flow constraints alone, which gave ``scan_en`` a 2.0 ns
input delay on the core clock while it fans out to 6,413 scan enables and 28
gates. Sign-off holds the pin by case analysis in both modes. The flow
constraints now give ``scan_en`` and ``test_mode`` the whole cycle.

Before and after
----------------

The second run used the RTL as it stood then, which had already shortened
the solver's path, so the gain in the first rows is partly the RTL's. Its
setup repair found one failing endpoint, ``scan_e_so[1]``, which sizing
cannot mend (see the scan output latch record).

========================  ==========  ==========
figure                    first run   second run
========================  ==========  ==========
setup WNS (ns)            -0.986      -0.074
setup TNS (ns)            -94.33      -0.074
failing setup endpoints   265         1
hold WNS, ideal (ns)      -0.512      -0.540
cell area (um2)           869,947     874,642
utilization               55.8%       55%
========================  ==========  ==========

Hold is not repaired before the clock tree. Its worst points are the SRAM
data inputs (``u_tap.u_mem/A_DIN[17]``, -0.512 ns at the fast corner) and
the abutted links' inputs, whose -0.2 ns minimum input delay asks for the
inserted delay.

The early sign-off run on the first database failed ``sdc``: no
``[[timing.port]]`` gave budgets for the scan ports in either mode, nor for
any port in ``shift``. The project's configuration now gives them, and the
same check then passed.
