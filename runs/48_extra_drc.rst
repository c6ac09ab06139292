Extra DRC rules on release 1.8
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 47's GDS, in the
same way as runs 14, 17, 21, 30, 34, 36, 39, 42 and 45, on five cores beside
run 47's own checks::

    make extra-drc EXTRA_DRC_CPUS=10-14 EXTRA_DRC_JOBS=5

It read ``base_eco/6_final.gds`` of run 47's checkout after the ECO (md5
``8e3e9ad84c195e6a9e954f5ab3fca3fc``) and took 62.4 minutes, against 31.2
in run 45. Its windows shared the machine with the own checks on cores 0
to 9 as in run 45, and why they took twice as long was not traced::

    extra_drc: RM_IHPSG13_1P_256x32_c2_bm_bist: 1930 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x32_c2_bm_bist: 2130 markers on the cut 30 um inside the outline
    extra_drc: RM_IHPSG13_1P_512x64_c2_bm_bist: 15924 markers on the cut 30 um inside the outline
    extra_drc: pass, 19984 of 19984 markers on the SRAM cuts and 0 shown by bare kit cells (62.4 min)

Every marker lies on the line where the check cuts each SRAM 30 um inside
its outline, and none lies elsewhere, so the diodes at the SRAMs add no
marker. The rules that mark anything and their counts are those of run 45,
and ``signoff/pending`` stays empty.

============  ================  ================
rule          run 45 (1.7)      run 48 (1.8)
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
outlines, and the density rules were not run. The antenna rules are judged
by ``make strict-antenna`` (run 47's record), not by this check.
