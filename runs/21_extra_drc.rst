Extra DRC rules on release 1.2
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 19's GDS, in the
same way as runs 14 and 17::

    make extra-drc EXTRA_DRC_CPUS=8-13

It read ``base_eco/6_final.gds`` of run 19's checkout (md5
``4929f67efc52902f433c6a2cda9c5021``) and took 55.3 minutes on six pinned
cores, beside the release run (run 20), which held cores 0 to 7::

    extra_drc: pass, every one of 19984 markers is shown by a bare kit cell (55.3 min)

Every rule has the same count as in runs 14 and 17, 21 rules with markers
and the rest with none, and every marker is shown by a bare SRAM abstract
alone. The 86 ramp buffers and the ECO's new routing added no marker.
``signoff/pending`` lists the markers by rule for the three GDS files.

============  ================  ================  ================
rule          run 14 (1.0)      run 17 (1.1)      run 21 (1.2)
============  ================  ================  ================
``pSD.c``     3,624             3,624             3,624
``M2.d``      2,922             2,922             2,922
``Gat.e``     2,836             2,836             2,836
``M2.c``      2,388             2,388             2,388
``M3.c``      2,360             2,360             2,360
``M2.c1``     2,320             2,320             2,320
other 15      3,534             3,534             3,534
total         19,984            19,984            19,984
unexplained   0                 0                 0
============  ================  ================  ================

As in run 14, the SRAMs below Metal4 are checked only within 30 um of their
outlines, and the antenna and density rules were not run.
