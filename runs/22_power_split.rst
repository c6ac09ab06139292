Power of release 1.2
====================

The sign-off computes power at the typical corner from the workload's
activity on the final netlist, and writes each instance's power. The
tables below group run 19's results by kind of cell, by clock gate, by unit,
by register group and by SRAM. They come from ``make power-split`` on run
19's sign-off folder (``scripts/power_split.py``, 11 s), and the SRAM counts
from ``make sram-use`` on the RTL with the locked bench's workload
(``tests/power/sram_use.sh``, 2 min), as committed in ef89884 and 355418f.

Release 1.2 drew 47.519 mW over 1,432,890 ns of workload (171,954 cycles of
8.333 ns). The split recomputed from the instances equals the report's in
every figure.

.. include:: 22_power/split.rst

By kind of cell
---------------

.. include:: 22_power/kinds.rst

The tree builder's 1,689 buffers, all ``sg13g2_buf_16``, drew 20.0 mW, and
the flops 17.8 mW, of which 16.6 mW is internal power on their clock pins.
The logic drew 3.7 mW and the six SRAMs 1.5 mW.

By clock gate
-------------

.. include:: 22_power/clock_groups.rst

By unit
-------

Logic cells without a name of their own are traced forward to the flops and
macros that they reach, and counted with the unit that most of them belong
to. All 36,572 were assigned. 1,460 reach two units equally and were given
to the first reached; 952 of these went to the tap store, which accounts
for its 1,274 logic cells, and carry under 0.003 mW.

.. include:: 22_power/units.rst

Quiet registers
---------------

A register group is quiet when it is clocked on at least 99% of the edges
of its clock and its output changes on fewer than 5% of them. The list
follows that rule alone, so it also holds synchronizers, state registers
and single control bits, which are not candidates for a gate.

.. include:: 22_power/gate_candidates.rst

Registers behind a gate that hardly change are not in the list. The pass
engine's ``taps_q`` and ``weights_q`` (200 flops, 0.49 mW) load once a pass
and are clocked on 58% of the edges.

SRAMs
-----

.. include:: 22_power/srams.rst

The RTL count with the same workload gives, for each SRAM, the enabled,
read and write cycles and the reads whose word the logic takes up. In the
chip buffers a word holds two chips, and a read is counted used when either
half reaches the estimator's correlators or the pass engine's chip reader.
In the symbol store a word holds two symbols and in the tap store a complex
tap.

=========  =======  ======  ======  ==========  =============  ======
SRAM       enabled  reads   writes  reads used  one half only  duty
=========  =======  ======  ======  ==========  =============  ======
u_chip0    25,624   12,824  12,800  12,824      8              0.1490
u_chip1    25,088   12,288  12,800  12,288      0              0.1459
u_chip2    25,624   12,824  12,800  12,824      8              0.1490
u_chip3    25,088   12,288  12,800  12,288      0              0.1459
u_sym      6,080    3,008   3,072   3,008       0              0.0354
u_tap      800      624     176     624         0              0.0047
=========  =======  ======  ======  ==========  =============  ======

Every enabled cycle is a read or a write, and every read word is used. The
eight reads with one half used are the last word of each channel estimate,
whose high chip lies past the pilot. The enable of u_chip0 matches the
gate-level duty of the sign-off's activity (0.1490). The RTL count has
171,933 clock edges where the bench reports 171,932; the difference of one
was not traced.

Findings
--------

- The tree builder's buffer choice is the largest single item, 42% of the
  power. The plan's power section takes it up.
- The six SRAM capture registers (300 flops, 1.48 mW) and the symbol
  output's queue and word-buffer fields (252 flops, 1.15 mW) are clocked on
  every edge and load rarely.
- No SRAM saving is left in its enables.
