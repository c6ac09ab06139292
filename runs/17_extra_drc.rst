Extra DRC rules on release 1.1
==============================

``scripts/extra_drc.py`` ran the kit's extra rules on run 15's GDS, in the
same way as run 14 on release 1.0's::

    taskset -c 9-14 scripts/extra_drc.py siceq.gds --out extra_drc --jobs 6 --cpus 9-14

The GDS was a copy of run 15's ``base_eco/6_final.gds`` (md5
``8ec7c4e04ce83ddd03135051064d657d``). The run took 54.0 minutes on six
pinned cores, beside run 15's own checks and the release run (run 16),
which held cores 0 to 7::

    extra_drc: 14 windows (7 x 2) with a 50 um halo, 6 at a time
    extra_drc: 272 rules, 19984 markers in 14 windows (54.0 min)
    extra_drc: pass, every one of 19984 markers is shown by a bare kit cell (54.0 min)

Every rule has the same count as in run 14, 21 rules with markers and 251
with none, and every marker lies on the cut edge of an SRAM abstract and is
shown by the bare abstract alone. The port buffers, the new hold and
repair cells and the ECO's changes added no marker. ``signoff/pending``
lists the markers by rule for both GDS files.

============  ================  ================
rule          run 14 (1.0)      run 17 (1.1)
============  ================  ================
``pSD.c``     3,624             3,624
``M2.d``      2,922             2,922
``Gat.e``     2,836             2,836
``M2.c``      2,388             2,388
``M3.c``      2,360             2,360
``M2.c1``     2,320             2,320
other 15      3,534             3,534
total         19,984            19,984
unexplained   0                 0
============  ================  ================

As in run 14, the SRAMs below Metal4 are checked only within 30 um of their
outlines, and the antenna and density rules were not run.
