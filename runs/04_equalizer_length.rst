Equalizer length
================

The equalizer length ``EQ_TAPS`` is the sizing parameter of the block, and
the plan accepts 4 to 8 taps once the first synthesis has been counted. The
length was chosen to bring the cell count nearest the planned 34,000 cells.

The count comes from a plain Yosys synthesis of the whole RTL (``synth
-flatten``, then ``dfflibmap`` and ``abc`` against the slow Liberty and
``stat``), which counts logic cells, flops, clock gates and the six SRAMs and
no buffers. The flow's own synthesis gives a larger figure (43,087 cells at 6
taps without ABC's buffers, see the first synthesis record), because it maps
with the ABC area script for delay and ties the reset pin of every flop that
has no reset to its own tie cell.

=========  =======  =====  ===========  =====================
EQ_TAPS    cells    flops  clock gates  standard-cell area
=========  =======  =====  ===========  =====================
4          34,349   6,230  28           611,812 um2
6          35,983   6,499  28           639,317 um2
=========  =======  =====  ===========  =====================

Four taps come nearest 34,000, 1% above it, so ``EQ_TAPS`` is 4. The
decision delay is then 4 chips and the cancellation loop takes 35 cycles.
Throughput does not depend on the length: the workload run gives
``packet_cycles`` of 51,732 at 4 taps against 51,841 at 6.

At 4 taps the placed design meets setup at the slow corner with a worst
slack of +0.21 ns and no failing endpoint (flow variant ``rtlfix``, ideal
clocks, placement parasitics).

Not checked here: the equalizer's error rate at 4 against 6 taps, which the
requirements do not bound.
