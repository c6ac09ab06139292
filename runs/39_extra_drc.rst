Extra DRC rules on release 1.5
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 38's GDS, in the
same way as runs 14, 17, 21, 30, 34 and 36::

    make extra-drc EXTRA_DRC_CPUS=9-14

It read ``base_eco/6_final.gds`` of run 38's checkout (md5
``a9a20a7d1b7dd8a441c51e159fec1c9a``) and took 34.5 minutes on six pinned
cores, beside run 38's sign-off and own checks::

    extra_drc: 14 windows (7 x 2) with a 50 um halo, 6 at a time
    extra_drc: RM_IHPSG13_1P_256x32_c2_bm_bist: 1930 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x32_c2_bm_bist: 2130 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x64_c2_bm_bist: 15924 markers on the cut 30 um inside the outline
    extra_drc: pass, 19984 of 19984 markers on the SRAM cuts and 0 shown by bare kit cells (34.5 min)

Every marker lies on the line where the check cuts each SRAM 30 um inside
its outline, and none lies elsewhere, so the new layout adds no marker.
The rules that mark anything and their counts are those of run 36, and
``signoff/pending`` stays empty.

============  ================  ================
rule          run 36 (1.4)      run 39 (1.5)
============  ================  ================
``pSD.c``     3,624             3,624
``M2.d``      2,922             2,922
``Gat.e``     2,836             2,836
``M2.c``      2,388             2,388
``M3.c``      2,360             2,360
``M2.c1``     2,320             2,320
other 15      3,534             3,534
total         19,984            19,984
off the cuts  0                 0
============  ================  ================

As before, the SRAMs below Metal4 are checked only within 30 um of their
outlines, and the antenna and density rules were not run.
