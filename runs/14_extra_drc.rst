Extra DRC rules
===============

The kit's extra rules (``sg13g2_maximal.drc``, 272 rules) were run on run
12's GDS, the release layout, with the SRAMs as black boxes::

    make extra-drc EXTRA_DRC_GDS=/var/cache/siceq/clean/drc_full/siceq.gds EXTRA_DRC_CPUS=9-14

``scripts/extra_drc.py`` cut the layout into 14 windows of 455.5 x 455.5 um
with a 50 um halo and ran the deck on each, and once on bare instances of
every kit cell, in 15 single-threaded flat KLayout runs, six at a time, each
pinned to one of cores 9 to 14. The run started at 16:29 and took 54
minutes: 5 for the SRAM abstracts and the windows, and 14 to 19 for each
run of the deck, in three rounds. Every marker lies on the inner edge of an
SRAM abstract and is shown by that abstract alone::

    extra_drc: 272 rules, 19984 markers in 14 windows (53.7 min)
    extra_drc: pass, every one of 19984 markers is shown by a bare kit cell (53.7 min)

Where the time went
-------------------

Two windows of 300 x 300 um were cut from the GDS: one over the south-west
corner of the SRAM at (789.6, 711.9) um with the standard cells beside it,
and one of logic alone at (1000, 300) um. KLayout's ``profile`` names only
the deck's helper functions (279 of 735 s fell on line 1275, the growth
loop below). The times by statement come from a time stamp written before
each top-level statement of a copy of the deck outside the project.

=========================  ============  ============  ============
statement                  deep, SRAM    deep, logic   flat, logic
=========================  ============  ============  ============
``LU.a``                   142 s         102 s         27 s
``LU.d1``                  62 s          63 s          46 s
``size_Cont`` (``LU.d``)   52 s          57 s          36 s
``NW.c``                   30 s          38 s          0.3 s
``Abut_PWell_Tie_NAct``    26 s          29 s          21 s
``LU.c``                   23 s          27 s          15 s
``LU.c1``                  19 s          19 s          8 s
``M1.c1``                  5 s           6 s           17 s
whole deck                 545 s         489 s         254 s
=========================  ============  ============  ============

Five latch-up statements grow one layer inside another in small steps
(``ext_enlarge_inside``): ``LU.a`` grows the well ties 20 um inside NWell
in 200 steps of 0.1 um, and ``LU.c``, ``LU.c1``, ``LU.d1`` and
``size_Cont`` grow contacts 6 um inside Activ in 29 steps of 0.21 um. Each
step sizes the whole layer and ANDs it with another, and together they take
over half of the time. The merged wells and Activ of the rows are not
hierarchical, so deep mode gains nothing there and runs on one core: with
6 threads the SRAM window took 12.2 min of CPU in 11.9 min. Flat mode on
one thread took half the time of deep mode, and 4 threads took as long as
one.

The SRAMs hold 7.2 M of the 8.5 M Activ shapes of the flat layout, 5.8 M
of 6.4 M GatPoly and 12.2 M of 13.4 M Metal1, on a quarter of the area. At
9 minutes for 0.09 mm2 in deep mode the whole layout needs about five hours
on one core. The deck derives about 450 layers before its first rule, logs
only its start and end, and prints its ``Rule`` lines when it exits, so the
run of record 12 had nothing to show after two hours.

SRAMs as black boxes
--------------------

The layout of the SRAMs is the kit's, as in the sign-off. Each of the three
SRAM masters is replaced, in the copy that the script holds, by an abstract
that keeps every layer within 30 um of its outline, and Metal4 and above
(Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2) whole.
The macro's supply grid lands Via4 on the SRAMs' Metal4 supply pins and
runs Metal5 and TopMetal1 across them, and it draws no other layer of the
deck inside the 30 um border. The script checks this and fails otherwise.

30 um is the longest reach of a rule on the layers that the macro draws.
``LU.a`` grows 20 um in square steps (28.3 um at a corner), and ``Slt.c``
keeps only metal over 30 um wide. No NWell crosses an SRAM outline, and the
nearest standard cell stands 9.84 um from one.

A marker is put down to a kit cell when it lies inside an instance of that
cell and inside one of the cell's own markers of the same rule (within
5 nm) from the run of bare instances: the 52 standard cells and the three
SRAM abstracts that the macro places, 100 um apart. Any other marker fails
the check.

Windows
-------

The halo of 50 um is the longest distance in the deck (``LBE.e``). The pad
rules on Passiv, dfpad and LBE reach 150 um, and the script fails if the
layout draws one of those layers. A marker belongs to the window that holds
the centre of its box, counted half-open, with the outer windows extended
past the outline. Markers that a window finds in its halo are dropped
there.

``make extra-drc-test`` (``tests/layout/extra_drc_check.sh``, 14 s) draws a
300 x 150 um block that the check cuts into two windows at x = 150 um. A
Metal1 plate 40 um wide, centred on the window line, breaks ``Slt.c.M1``:
the east window reports it and the west one drops it from its halo. The
west half alone, cut without a halo, gives no ``Slt.c.M1`` marker. A
0.08 um2 Metal1 island 0.3 um west of the line (``M1.d``) is reported by
the west window only. The ``pSD.k`` marker of a bare ``sg13g2_fill_1`` and
the ``M4.d`` marker of a Metal4 island inside a stand-in SRAM are put down
to their cells, a Metal1 island in the SRAM's interior is cleared, and the
check fails on the plate and the island.

Markers
-------

Every one of the 19,984 markers touches the inner edge of an SRAM abstract,
30 um inside the outline, where Activ, GatPoly, wells, implants, contacts
and Metal1 to Metal3 are cut off. They come from the black box itself, and
the bare abstracts show every one of them. The two windows without an SRAM
(00 and 13) kept none, and no marker lies in a standard cell, on the
macro's routing or elsewhere in an SRAM's border.

===========  =======  ============  ============  ============
rule         markers  512x64 (4)    512x32        256x32
===========  =======  ============  ============  ============
``pSD.c``    3,624    2,928         348           348
``M2.d``     2,922    2,372         275           275
``Gat.e``    2,836    2,232         366           238
``M2.c``     2,388    1,944         222           222
``M3.c``     2,360    1,920         220           220
``M2.c1``    2,320    1,888         216           216
``Act.d``    1,172    952           110           110
``M1.d``     624      464           116           44
``NW.c``     432      288           72            72
``Act.c``    328      240           44            44
``Gat.c``    328      240           44            44
``pSD.i``    328      240           44            44
``LU.a``     108      72            18            18
``NW.e``     72       48            12            12
``M3.d``     48       32            8             8
``CntB.d``   36       24            6             6
``pSD.a``    16       12            2             2
``CntB.a``   12       8             2             2
``CntB.a1``  12       8             2             2
``Gat.f``    12       8             2             2
``NW.a``     6        4             1             1
total        19,984   15,924        2,130         1,930
===========  =======  ============  ============  ============

The columns name the SRAM masters ``RM_IHPSG13_1P_*_c2_bm_bist``. The
macro's Via4 on the SRAMs' Metal4 pins break no rule (``V4.c1``, ``M4.c``
and ``M5.c`` have no marker). The only marker of a bare standard cell,
``pSD.k`` in ``sg13g2_fill_1``, does not occur in the placed rows, where
the implant merges with the neighbours'. The reports, the list of markers
with their causes (``markers.csv``) and a merged report for KLayout
(``extra_drc.lyrdb``) are in ``build/extra_drc``.

First run
---------

A first run of the same command at 15:15 took 64 minutes and kept no
Metal4 in the abstracts: a region made from a cell's shape iterator reads
the cell only when it is used, and the cell had been cleared by then. The
SRAMs' Via3 in the border then lacked their Metal4, which gave 58,498
``M4.c1`` markers. Its first reading also failed, with 8,736 markers
unexplained: edge pairs on a single line have boxes without area, and the
match against the bare cells dropped them. The script now copies the
shapes and enlarges such a box by one database unit, and the test's
stand-in SRAM fails without the copy. The run above used the script as it
stands.

Not run or not checked
----------------------

The SRAMs below Metal4 are not checked beyond their 30 um border, which is
the kit's layout. Antenna and density rules were not part of this run.
