Sign-off of the trunk route
===========================

The whole sign-off ran on the GDS of record 08, in both modes and at every
corner, with the kit's main DRC rules::

    signoff run signoff/siceq.toml -D variant=base -j 6 --out build/signoff/base08

It took 28 minutes. Every miss of record 07 is gone but the clock slew, and
one new miss came up::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tap_store.setup_read[2]$_DFF_PN0_/Q 334.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 157.14 ps (at most 150), u_cfg_chain.e_wdata[22]$_DFF_P_/CLK; 4 of 6243 pins over
    SIGNOFF FAIL siceq (not signed off): 23 passed; failed: gatesim, structure, crossings, slack, electrical, record; open: clocks

The failures of gatesim, structure, crossings and slack are only pending
rows with nothing left under them, and ``record`` asks for a recorded run.
The worst setup slack over both modes and all corners was +0.106 ns and
the worst hold slack +0.013 ns.

=================  ==============================  ==============================
check              record 07                       this run
=================  ==============================  ==============================
structure          ``desc_data[30:24]`` unread     pass (allowed, reserved bits)
crossings          chain on a first stage          pass
gatesim            ``registers`` from all ones     pass (bench model fixed)
hold, func         -0.077 ns, 39 endpoints         pass
hold, shift        -1.75 ns, 26 endpoints          pass
setup              pass                            pass
slew, fanout       SRAM pins, stock-tree fanout    pass
port buffers       15 ports                        pass
capacitance        pass                            334.8 fF on one flop (300)
clock slew         238 ps, 2 pins                  157 ps, 4 pins
drc                not finished                    pass (main rules)
lvs, routing, ir   pass                            pass
=================  ==============================  ==============================

The four clock pins over 150 ps are the east-end registers of the register
port on ``clk_cfg``, whose long leaf wires record 08 found. The
capacitance miss is a control flop of the tap store whose net the repair
after global routing saw within its 10% margin. Both fixes are in record 10.

Not run here: the kit's extra DRC rules (left out as at a release of over
10,000 cells) and the density rules.
