First synthesis of the full RTL
===============================

The first synthesis that held all six SRAMs ran on the RTL as it stood in
the working tree (``EQ_TAPS`` = 6), with ``make synth``. Yosys mapped
against the slow corner with the ABC area script. The figures come from
``reports/ihp-sg13g2/siceq/base/synth_stat.txt`` and from the die sizing
printed by ``flow/floorplan.tcl``.

::

      88786 1.85E+06 cells
          4    6E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
       6413 3.14E+05   sg13g2_dfrbpq_1
         28  863.654   sg13g2_slgcp_1
    siceq die: 43087 cells (6413 flops) of 757024 um2 with scan, macros 729618 um2
    siceq die: 3201.60 x 914.76 um (3.50 to 1), core 3186.24 x 899.64 um at 52%

ABC inserts 45,693 buffers (457,400 um2), which the floorplan step removes
(``REMOVE_ABC_BUFFERS``), so the cell count is given without them. The die
is sized with every flop counted at its scan twin's area, because scan
replacement follows the floorplan.

===================================  ===========  ==================
figure                               plan         first synthesis
===================================  ===========  ==================
standard cells, without ABC buffers  34,000       43,087
flops                                about 5,000  6,413
clock gates (``sg13g2_slgcp_1``)                  28
cell area with scan flops            610,000 um2  757,024 um2
average cell                         18 um2       17.6 um2
core at 52%                          3,000 x 860  3,186 x 900 um
===================================  ===========  ==================

The count is 27% over the plan's estimate, with about the same average cell,
so the excess is logic and not cell size. It stays well inside the planned
ceiling of 68,000 cells. The core grew by 6% in width and 5% in height,
and every macro channel still has its 40 um.

A later synthesis of the RTL at the time of the second placement gave
44,310 cells (6,493 flops, 777,474 um2 with scan) and a die of
3,215.04 x 918.54 um. The RTL was still changing during these runs, so
every figure belongs to the RTL of its own run.

Not checked here: equivalence of the netlist with the RTL, and the bench
on the netlist.
