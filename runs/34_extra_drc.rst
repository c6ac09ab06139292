Extra DRC rules on release 1.3
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 32's GDS, in the
same way as runs 14, 17, 21 and 30::

    make extra-drc EXTRA_DRC_CPUS=9-14 EXTRA_DRC_JOBS=6

It read ``base_eco/6_final.gds`` of run 32's checkout (md5
``1ebe37336f0f7e737ac5f689130314b1``) and took 54.0 minutes on six pinned
cores, beside run 32's sign-off, its own checks and the release run (run
33)::

    extra_drc: RM_IHPSG13_1P_256x32_c2_bm_bist: 1930 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x32_c2_bm_bist: 2130 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x64_c2_bm_bist: 15924 markers on the cut 30 um inside the outline
    extra_drc: pass, 19984 of 19984 markers on the SRAM cuts and 0 shown by bare kit cells (54.0 min)

Every marker lies on the line where the check cuts each SRAM 30 um inside
its outline, and no marker lies elsewhere, so the layout adds none; the
ECO's 146 ramp buffers and their wires add no marker. Every rule has the
same count as in runs 21 and 30, and ``signoff/pending`` stays empty.

============  ================  ================  ================
rule          run 21 (1.2)      run 30 (28)       run 34 (1.3)
============  ================  ================  ================
``pSD.c``     3,624             3,624             3,624
``M2.d``      2,922             2,922             2,922
``Gat.e``     2,836             2,836             2,836
``M2.c``      2,388             2,388             2,388
``M3.c``      2,360             2,360             2,360
``M2.c1``     2,320             2,320             2,320
other 15      3,534             3,534             3,534
total         19,984            19,984            19,984
off the cuts  0                 0                 0
============  ================  ================  ================

As before, the SRAMs below Metal4 are checked only within 30 um of their
outlines, and the antenna and density rules were not run.
