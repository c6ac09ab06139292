Flow runs
=========

Every run is at the slow corner with scan flops, clock gates, 5% derates
and 0.25 ns setup uncertainty, on the RTL of its time. Up to placement,
slack comes from placement parasitics with ideal clocks, and hold is before
any hold repair. From the clock tree on, clocks are propagated, hold is
after repair and the worse of the slow and fast corners, and a routed run's
slack is from the flow's extracted parasitics. Area is the standard-cell area without fill.
Overflow is from global routing, and DRC counts the detailed router's
markers. The number in front of each run names its record.

====================  =========  ========  ========  =========  =========  ===  ==========
run                   stage      WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC  area (um2)
====================  =========  ========  ========  =========  =========  ===  ==========
01 first synthesis    synthesis  n/a       n/a       n/a        n/a        n/a  757,024
02 first placement    placement  -0.986    -94.33    -0.512     n/a        n/a  869,947
02 second placement   placement  -0.074    -0.074    -0.540     n/a        n/a  874,642
03 scan output latch  placement  0.172     0.000     -0.500     0 (trial)  n/a  835,361
03 later RTL          placement  0.212     0.000     -0.537     n/a        n/a  841,865
05 stock tree         CTS        0.020     0.000     0.020      n/a        n/a  933,600
05 clock trunk        CTS        0.020     0.000     0.030      n/a        n/a  934,035
06 first route        final      0.160     0.000     -0.100     0          0    939,718
08 trunk route        final      -0.062    -0.062    0.019      0          0    938,972
08 sign-off (09)      sign-off   0.106     0.000     0.013      n/a        0    938,972
10 clock repeaters    final      0.210     0.000     -0.062     0          0    939,629
10 sign-off           sign-off   -0.009    -0.009    -0.054     n/a        0    939,629
11 ECO sign-off       sign-off   0.075     0.000     0.054      n/a        0    939,934
11 second ECO         sign-off   0.074     0.000     0.054      n/a        0    940,021
12 clean run          final      0.278     0.000     0.030      0          0    904,553
12 clean run          sign-off   0.085     0.000     0.045      n/a        0    905,063
13 release            sign-off   0.085     0.000     0.045      n/a        0    905,063
14 extra DRC rules    extra DRC  n/a       n/a       n/a        n/a        0    905,063
15 port buffers       final      0.197     0.000     -0.004     0          0    902,800
15 port buffers       sign-off   0.113     0.000     0.017      n/a        0    903,375
16 release 1.1        sign-off   0.113     0.000     0.017      n/a        0    903,375
17 extra DRC, 1.1     extra DRC  n/a       n/a       n/a        n/a        0    903,375
18 port ramps, trial  sign-off   0.096     0.000     0.017      n/a        0    905,420
19 clean run, 1.2     final      0.197     0.000     -0.004     0          0    902,800
19 clean run, 1.2     sign-off   0.096     0.000     0.017      n/a        0    905,420
20 release 1.2        sign-off   0.096     0.000     0.017      n/a        0    905,420
21 extra DRC, 1.2     extra DRC  n/a       n/a       n/a        n/a        0    905,420
22 power of 1.2       power      n/a       n/a       n/a        n/a        n/a  905,420
23 tree buffers       CTS        0.000     0.000     0.080      n/a        n/a  n/a
24 clean run, 1.3     final      -0.390    -0.390    n/a        0          0    866,496
24 clean run, 1.3     sign-off   -0.646    -0.662    0.054      n/a        0    868,981
25 fanout split       CTS        0.010     0.000     0.070      n/a        n/a  n/a
26 ECO restart        sign-off   -0.173    -0.283    0.011      n/a        0    870,335
27 clean run, 1.3     sign-off   -0.028    -0.028    -0.012     n/a        0    868,287
28 clean run, 1.3     sign-off   0.142     0.000     0.052      n/a        0    866,643
29 release 1.3        sign-off   0.142     0.000     0.052      n/a        0    866,643
30 extra DRC, 1.3     extra DRC  n/a       n/a       n/a        n/a        0    866,643
31 ramp cut trial     sign-off   0.142     0.000     0.052      n/a        n/a  n/a
32 clean run, 1.3     sign-off   0.142     0.000     0.052      n/a        0    868,112
33 release 1.3        sign-off   0.142     0.000     0.052      n/a        0    868,112
34 extra DRC, 1.3     extra DRC  n/a       n/a       n/a        n/a        0    868,112
35 clean run, 1.4     sign-off   0.122     0.000     0.050      n/a        0    867,240
36 extra DRC, 1.4     extra DRC  n/a       n/a       n/a        n/a        0    867,240
37 release 1.4        sign-off   0.122     0.000     0.050      n/a        0    867,240
38 clean run, 1.5     sign-off   0.038     0.000     0.054      n/a        0    870,438
39 extra DRC, 1.5     extra DRC  n/a       n/a       n/a        n/a        0    870,438
40 release 1.5        sign-off   0.038     0.000     0.054      n/a        0    870,438
41 first ECO, 1.6     sign-off   0.079     0.000     0.059      n/a        0    873,930
41 clean run, 1.6     sign-off   0.087     0.000     0.060      n/a        0    873,779
42 extra DRC, 1.6     extra DRC  n/a       n/a       n/a        n/a        0    873,779
43 release 1.6        sign-off   0.087     0.000     0.060      n/a        0    873,779
44 clean run, 1.7     sign-off   0.095     0.000     0.068      n/a        0    879,648
45 extra DRC, 1.7     extra DRC  n/a       n/a       n/a        n/a        0    879,648
46 release 1.7        sign-off   0.095     0.000     0.068      n/a        0    879,648
47 clean run, 1.8     sign-off   0.066     0.000     0.065      n/a        0    883,181
48 extra DRC, 1.8     extra DRC  n/a       n/a       n/a        n/a        0    883,181
49 release 1.8        sign-off   0.066     0.000     0.065      n/a        0    883,181
50 clean run, 1.9     sign-off   0.116     0.000     0.060      n/a        0    881,875
51 release 1.9        sign-off   0.116     0.000     0.060      n/a        0    881,875
====================  =========  ========  ========  =========  =========  ===  ==========

The synthesis area counts every flop at its scan twin's area and leaves out
the buffers that ABC inserts. The overflow of the third placement comes
from a trial global route outside the flow. The clock trunk of run 05 was
built in the flow variant ``trunk`` from the placed database of the later
RTL and is not routed yet. Record 07 holds the first sign-off run, on the
layout of run 06, and record 09 the sign-off run on the layout of run 08.
A sign-off row gives the sign-off command's worst slack over both modes and
all corners, with its own extraction, and the DRC column there counts the
kit's main rules' markers. Run 12 is one ``make signoff`` from a clean checkout: its
final row is the flow variant ``base`` before the ECO, and its sign-off row
the ECO's GDS (``base_eco``). Run 13 is the release run on run 12's GDS.
Run 14 ran the kit's extra DRC rules on the same GDS, with the SRAMs as
black boxes, and its DRC column counts the markers that no bare kit cell
shows.
Run 15 is the ``make signoff`` of release 1.1, with a buffer at every
signal pin. Its final row is the flow's own report of the routed ``base``
variant, and its sign-off row the ECO's GDS. Run 16 is the release run on
that GDS, and run 17 the extra DRC rules on it. Run 18 tried the ECO's cuts
of slow output-buffer ramps on run 15's routed variant, on six threads.
Run 19 is the ``make signoff`` of release 1.2 from a clean checkout, and
run 20 the release run on its GDS, and run 21 the extra DRC rules on it.
Run 22 splits run 19's sign-off power by kind, gate, unit, register group
and SRAM. Run 23 tried clock tree buffers at the tree step on run 19's
placement, and its row is trial j, the settings that the flow took. Run 24
is the ``make signoff`` of the release 1.3 candidate from a clean checkout,
which failed the sign-off on a scan input's setup and on nine clock roots
over the fanout limit. Its final row's hold was not read. Run 25 tried the
fanout split at the tree step on run 24's placement, and run 26 repeated
run 24's ECO with the delay-cell shortening and the split, on run 24's
routed design. Run 27 is the ``make signoff`` of commit 19bc7ad from a clean
checkout, with the scan chains begun near their pins, which failed the
sign-off on a chain ending on ``clk_cfg``, a hold buffer's load and one
setup and one shift hold path. Run 28 is the ``make signoff`` of commit
c254dc8 from a clean checkout on 14 threads, which passed the sign-off and
failed the own ``port-ramps`` check by 1 ps. Run 29 is the release run on
its GDS, and run 30 the extra DRC rules on it. Run 31 repeated run 28's
ECO with the output ramps read before repair and cut over 0.25 ns, and ran
only the sign-off's parasitics, slack and electrical items and the own
``port-ramps`` check, which failed on a ramp that a new neighbour's
coupling had raised. Run 32 is the ``make signoff`` of commit f749c44 from
a clean checkout on 14 threads, with the ramps cut over 0.15 ns, which
passed the sign-off and every own check. Run 33 is the release run on its
GDS, and run 34 the extra DRC rules on it.
Run 35 is release 1.4, the flow of commit 1fb4023 from a clean checkout
on 10 threads to the ECO, then the sign-off and own checks at commit
2e09bca, with the decision delay capped at ``L - 1`` and the tags of
dropped packets marked; it passed the sign-off and every own check. Run 36
is the extra DRC rules on its GDS, and run 37 the release run on it.
Run 38 is release 1.5, the flow of commit 1510319 from a clean checkout
on 10 threads to the ECO, then the sign-off and own checks at commit
fd69774, with a held descriptor clearing the marks of the eight tags before
its own and the older slot named again at each completion. It passed the
sign-off and every own check, and the scan flush break test, which had
broken a flop whose ``D`` and ``SCD`` share a net, passed at commit
987654a. Run 39 is the extra DRC rules on its GDS, and run 40 the release
run on it.
Run 41 is release 1.6, the flow of commit d5191ef from a clean checkout
on 10 threads to the ECO, with the tag marks cleared by a descriptor of a
later packet. Its first row is the sign-off at commit ab587e6, which passed
while the own clock-tree check failed on ``clk_cfg`` insertion. Its second
row is the sign-off and own checks at commit fcb46b0, after the ECO moved
three late clock pins, which passed the sign-off and every own check. Run
42 is the extra DRC rules on that GDS, and run 43 the release run on it.
Run 44 is release 1.7, the flow of commit 53de721 from a clean checkout
on 10 threads to the ECO, with the starts since the held descriptor's
packet counted in 8 bits. Its first ECO found no target for two late
``clk_cfg`` pins and was stopped, and the ECO of commit 6ad055e moved them.
Its row is the sign-off and own checks at commit f6bc45b, which passed the
sign-off and every own check. Run 45 is the extra DRC rules on its GDS,
and run 46 the release run on it.
Run 47 is release 1.8, the flow of commit e1a4ea5 from a clean checkout on
10 threads to the clock tree, then the route stage, the ECO, the sign-off
and the own checks of commit 98d8bd0, with an antenna diode beside every
SRAM input and every gate that an SRAM drives. It passed the sign-off, and
every own check passed on its database, two of them after faults of their
own were mended (commits caf78f2 and d8a0ef2). Run 48 is the extra DRC
rules on its GDS, and run 49 the release run on it.
