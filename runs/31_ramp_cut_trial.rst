ECO trial: output ramps read before repair
==========================================

Run 28 failed its own ``port-ramps`` check by 1 ps on ``cfg_e_addr[6]``.
The ECO read the output buffers' input ramps after ``repair_design``,
which had put one ``sg13g2_buf_8`` halfway along that output's 1.65 ns
ramp (read with run 28's pre-ECO extraction) to drive the last 1,480 um.
The new net had no extracted load during the ECO, so the ECO read the
ramp as met and cut it no further, and the sign-off's extraction read
0.301 ns. ``cfg_e_wdata[1]`` (1.955 ns before the ECO) went the same way
and read 0.219 ns.

Commit b489fb4 reads the ramps before any repair, while every output net
still carries its extraction, and cuts every ramp over 0.25 ns. This run
tried it on run 28's routed database (``base/6_final.odb``, the same as a
clean run of that commit builds: its md5 matched a second clean checkout's)
with ``make eco NUM_CORES=14`` in run 28's checkout, pinned to cores 12
to 14. Only the ECO and the sign-off's ``parasitics``, ``slack`` and
``electrical`` items ran, and then ``scripts/port_ramps.tcl`` by hand
with the new extraction.

.. image:: 31_ramp_cut_trial.png

==========================  ================  ================
figure                      run 28            run 31
==========================  ================  ================
ramps cut by the ECO        33 (81 buffers)   57 (110 buffers)
repair buffers (ECO)        19 in 22 nets     17 in 21 nets
hold buffers (ECO)          14                14
setup slack (sign-off)      +0.142 ns         +0.142 ns
hold slack (sign-off)       +0.052 ns         +0.052 ns
``cfg_e_addr[6]`` ramp      0.301 ns          0.078 ns
``cfg_e_wdata[1]`` ramp     0.219 ns          0.082 ns
worst output ramp           0.301 ns          **0.440 ns**
==========================  ================  ================

::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    port_ramps: FAILED with 1 failure(s)

Both long ramps that had escaped are cut. But ``cfg_e_wdata[28]``, whose
ramp was 0.248 ns before the ECO and so was left, read 0.440 ns after it.
Its net is unchanged: a ``sg13g2_sdfrbpq_1`` output drives 320 um to the
output buffer and one scan input. Its extracted load rose from 27.4 to
55.6 fF, of which 32.7 fF is coupling to ``eco_port_drive_69_net20362``,
the new net from ``cfg_e_wdata[27]``'s cut buffer to its output buffer,
which the ECO routed beside it. A ramp that the ECO leaves can therefore
double when a new net runs beside it. Commit f749c44 sets the cut at half
the limit, 0.15 ns, so that such a ramp stays within 0.30 ns. The run
after it is run 32.
