Extra DRC rules on release 1.7
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 44's GDS, in the
same way as runs 14, 17, 21, 30, 34, 36, 39 and 42, on five cores beside
run 44's sign-off and own checks::

    make extra-drc EXTRA_DRC_CPUS=10-14 EXTRA_DRC_JOBS=5

It read ``base_eco/6_final.gds`` of run 44's checkout after the second ECO
(md5 ``6407776577f51cb830f2464b1a6d447d``) and took 31.2 minutes::

    extra_drc: 14 windows (7 x 2) with a 50 um halo, 5 at a time
    extra_drc: RM_IHPSG13_1P_256x32_c2_bm_bist: 1930 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x32_c2_bm_bist: 2130 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x64_c2_bm_bist: 15924 markers on the cut 30 um inside the outline
    extra_drc: pass, 19984 of 19984 markers on the SRAM cuts and 0 shown by bare kit cells (31.2 min)

Every marker lies on the line where the check cuts each SRAM 30 um inside
its outline, and none lies elsewhere, so the new layout adds no marker.
The rules that mark anything and their counts are those of run 42, and
``signoff/pending`` stays empty.

============  ================  ================
rule          run 42 (1.6)      run 45 (1.7)
============  ================  ================
``pSD.c``     3,624             3,624
``M2.d``      2,922             2,922
``Gat.e``     2,836             2,836
``M2.c``      2,388             2,388
``M2.c1``     2,320             2,320
``M3.c``      2,360             2,360
other 15      3,534             3,534
total         19,984            19,984
off the cuts  0                 0
============  ================  ================

As before, the SRAMs below Metal4 are checked only within 30 um of their
outlines, and the antenna and density rules were not run.
