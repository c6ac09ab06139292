Clean run
=========

One ``make signoff NUM_CORES=8`` from a clean checkout of commit 2d140bd,
with an empty ``build/`` of its own, built flow variant ``base`` from
synthesis to GDS, the ECO variant ``base_eco``, the whole sign-off in both
modes at every corner, and the own layout and netlist checks. It started at
08:08 and ended at 10:53, and ended in ``SIGNOFF PASS``::

    figures: bench_packet_cycles=51732 bench_chain_cycles=2 synth_cells=88275 die_area_um2=2.9048e+06 core_area_um2=2.8428e+06 cell_area_um2=9.0506e+05 wire_length_um=2.9829e+06 power_mw=47.667 period_ns=8.333 setup_slack_ns=0.08496 hold_slack_ns=0.045317 ...
    SIGNOFF PASS siceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff exit 0

``lock`` was not applicable because the checkout stood where no copy of the
locked limits lies beside it. ``record`` wrote the run's figures to
``runs/signoff.csv`` instead of comparing them. Every own check passed on
the routed design (``clock-tree``, ``ir-current``, ``held-words``,
``scan-flush`` and ``scan-flush-break``). The checks added after 2d140bd
(``topmetal2``, the views and their three checks) were run on the same
database afterwards from the current commit, and are given below.

.. image:: 12_clean_run.png

==================  ==========  ===================================================
stage               time        result
==================  ==========  ===================================================
synthesis           2 min       88,275 cells with ABC's buffers
floorplan           1 min       frozen outline, 52.1% from the synthesized netlist
global placement    13 min      5,276 tie cells shared away
detailed placement  8 min       21 SRAM inputs buffered, setup +0.11 ns
clock tree          8 min       19 repeaters, 130 balancing buffers, 448 hold buffers
global route        11 min      no overflow, 6 more SRAM inputs buffered
detailed route      60 min      no marker, 3 antenna rounds
final report, GDS   6 min
ECO                 about 30    21 balancing buffers, 9 repair buffers, 6 hold buffers
sign-off            about 30    ``SIGNOFF PASS``
own checks          about 25    all passed
==================  ==========  ===================================================

``clk_cfg`` skew
----------------

Record 11 left two readings of the same tree: 0.730 ns at the slow corner
from ``scripts/clock_tree.tcl``, and 0.43 ns from the ECO's balancing step,
with both corners loaded. The second was wrong. A session that repeated the
ECO's steps one by one (load, constraints, sign-off SPEF at both corners,
reports, filler removal, incremental global route) read 1.717 to 2.447 ns
at every step, the same as a session with one corner. The balancing script
itself lost the arrivals: ``dict lappend groups $key arrivals $arrival``
takes ``arrivals`` as a value, not as a nested key, and each later
``dict set`` on the group kept only the last arrival. Every subtree was
judged by one register. The subtree holding the latest register
(``u_rst_status.stage[0]``, 2.447 ns) was represented by another one at
2.207 ns::

    PROBE group clock_repeater_1819521/A n=1 min 2.207 max 2.207
    PROBE rst pin u_rst_status.stage[0]$_DFF_P_/CLK arrival 2.446877
    PROBE rst root clock_repeater_1819521/A

The script now keeps every arrival of a subtree, stops climbing at a buffer
that also feeds a clock gate (the tree builder's dummy loads aside), splits
a subtree whose own registers spread over the target into the subtrees
below its root buffer, and never delays a subtree's latest register past its
clock's latest. The first corrected run split down to single flops, because
the dummy loads counted as other cells, and a later one pushed ``clk_cfg``
to 3.58 ns, because a delay above a shared buffer moved the gated subtrees
too. Both were fixed before the clean run.

The tree step's estimate was compared with the sign-off extraction of run
11's routed tree, register by register at the slow corner. The platform's
clock wire figures put every register 0.11 to 0.22 ns late, Metal3's 0.11
to 0.21 ns late, and Metal4's between 0.05 ns early and 0.03 ns late. The
balancing now reads clock wires with Metal4's figures, with a target of
0.40 ns.

=====================  ===========  ==========  ==========
``clock_tree``, slow   run 11       tree step   run 12
=====================  ===========  ==========  ==========
``clk_core`` skew      0.506 ns     0.430 ns    0.432 ns
``clk_cfg`` skew       0.730 ns     0.371 ns    0.408 ns
``clk_core`` latest    2.400 ns     2.437 ns    2.502 ns
``clk_cfg`` latest     2.448 ns     2.356 ns    2.370 ns
=====================  ===========  ==========  ==========

The tree step's column is the balancing's own estimate. At typical the
skews are 0.284 and 0.255 ns, at fast 0.202 and 0.173 ns. The ECO read
0.459 and 0.409 ns with the sign-off extraction before its own balancing,
which then added 21 buffers.

Clock-path slew
---------------

``scripts/clock_tree.tcl`` now walks both clock networks from their ports
and reads the slew at every pin of the 1,972 clock nets (10,833 pins), at
each corner and in each mode, against the flow constraints' 0.19 ns. With
the limit lowered to 0.12 ns it failed on run 11's database (34 pins over
at the slow corner). The repeaters keep the platform's wire figures, which
met the limit in run 11.

=======  ===========  ===========  =================================================
corner   run 11       run 12       worst pin in run 12
=======  ===========  ===========  =================================================
slow     0.169 ns     0.156 ns     ``clkbuf_0_u_desc_in.g_user[4].u_gate.u_cell_tap6_gclk/A``
typ      0.109 ns     0.102 ns     the same
fast     0.072 ns     0.067 ns     the same
=======  ===========  ===========  =================================================

The worst pin is the input of a tap buffer behind a clock gate copy. Both
modes read the same.

SRAM input slew
---------------

``repair_design`` saw the SRAM inputs over their margined limit but left
short nets behind slow drivers alone. Its own estimate, with the resizer's
debug output at global routing, for ``u_chip1.u_mem/A_REN``::

    load slew violation pin=_123825_/Y load_slew=0.579 max_slew=0.476
     load_slew=0.403 r_drvr=18.891 max_load_slew=0.595 r_wire=73.01 ...

It judges the net from the driver's resistance and the wire, without the
driver's own input slew (0.64 ns from a weak ``nand2_1``), and without the
SRAM Liberty's 30 to 70% slew thresholds, which scale the slew by 4/3 at
the pin. It estimated 0.403 ns against 0.595 and inserted nothing.
``flow/macro_inputs.tcl`` puts an ``sg13g2_buf_4`` beside every SRAM input
over 0.4 ns (the ECO's 0.5 ns less the 20% slew margin), after the
placement repair and chained to the global route step's own repair.

===================================  ===========  ===========
                                     run 11       run 12
===================================  ===========  ===========
buffered after placement             none         21
buffered at global route             none         6
buffered by the ECO                  2            none
worst SRAM input at sign-off, slow   0.698 ns     0.498 ns
===================================  ===========  ===========

Hold between abutted copies
---------------------------

The abutted links' inputs now have -0.5 ns of minimum input delay, derived
in the plan under "Two abutted copies". The tree step added 448 hold
buffers and the global route step 180 more. The worst hold path of the
sign-off is such a link, ``cfg_w_wdata[20]`` to
``u_cfg_chain.e_wdata[20]`` at the fast corner, +0.045 ns. The two-copy
check on this database is given under "Views" below.

Tie cells
---------

``flow/tie_share.tcl`` runs after global placement and gives each group of
up to eight loads within a 24 um square one tie cell.

===========================  ===========  ===========
                             run 11       run 12
===========================  ===========  ===========
``sg13g2_tiehi``             6,128        1,451
``sg13g2_tielo``             743          144
tie area                     49,867 um2   11,576 um2
largest tie fanout           1            8
===========================  ===========  ===========

Margins
-------

The sign-off's worst setup slack is +0.085 ns, at the slow corner in
functional mode, from ``scan_w_si[7]`` (3.0 ns of input delay) to the scan
input of ``u_rst_status.stage[0]``, a path that carries the hold delay of
the link budget. The worst hold slack is +0.045 ns at the fast corner in
both modes, on the register port link above. Every corner and mode met both
in this run alone.

====================  ==========  ==========  ==========  ==========
mode and corner       setup (ns)  hold (ns)   run 11 su   run 11 ho
====================  ==========  ==========  ==========  ==========
func slow             +0.085      +0.193      +0.074      +0.162
func typ              +0.619      +0.119      +0.587      +0.099
func fast             +0.718      +0.045      +0.699      +0.055
shift slow            +5.691      +0.193      +5.579      +0.162
shift typ             +6.796      +0.111      +6.733      +0.099
shift fast            +7.414      +0.045      +7.393      +0.054
====================  ==========  ==========  ==========  ==========

Cells by stage and kind
-----------------------

From ``make cell-counts`` on this run's databases. Repair buffers are the
buffers and inverters that OpenROAD added off the clock nets, or at
synthesis the buffers of ABC's mapping script. Hold cells are delay cells.

=========  ======  =====  =====  =====  =====  ======  ====  =====  =====  ======  ==========
stage      logic   flops  gates  ties   clock  repair  hold  latch  diode  total   area (um2)
=========  ======  =====  =====  =====  =====  ======  ====  =====  =====  ======  ==========
synthesis  36,572  6,230  28     2      0      45,420  23    0      0      88,275  1,154,699
floorplan  36,572  6,230  28     6,866  0      0       0     0      0      49,696  800,029
placement  36,572  6,230  28     1,595  0      4,952   0     13     0      49,390  801,999
tree       36,572  6,230  65     1,595  2,528  4,963   448   13     0      52,414  900,089
routed     36,572  6,230  65     1,595  2,528  5,036   628   13     92     52,759  904,553
ECO        36,572  6,230  65     1,595  2,549  5,045   634   13     97     52,800  905,063
=========  ======  =====  =====  =====  =====  ======  ====  =====  =====  ======  ==========

The floorplan removes ABC's buffers (``REMOVE_ABC_BUFFERS``), which its
area script inserts while it maps for delay, so that OpenROAD buffers on
placed wires. The synthesis count keeps them, and so does the sign-off's
``synth_cells``, which reads the synthesized netlist.

Views and their checks
----------------------

``make topmetal2 views pin-match liberty-check two-copy views-tests`` ran on
this database from commit 06c3e2b, whose flow files are those of 2d140bd,
in 10 minutes. All passed::

    topmetal2: pass, 0 wide lines, no pair closer than 5.0 um over 50.0 um
    pin_match: database: 117 west and east pairs, worst offset difference 0.000 um
    pin_match: LEF: 117 west and east pairs, worst offset difference 0.000 um
    two_copy_break: PASS, a skew allowance of 2.0 ns misses hold on the links

Every Liberty arc lies within 4.1 ps of full timing of the routed design
(clock to output; setup, hold and clock latency within 0.1 ps), at every
corner in both modes. The two-copy check met setup and hold on every link,
with copy 1's clock pins 0.5 ns later and 0.5 ns earlier than copy 0's.

=======  =====  ============  ==========  ===========  =========
corner   mode   setup models  setup flat  hold models  hold flat
=======  =====  ============  ==========  ===========  =========
slow     func   +0.465        +0.256      +1.862       +1.678
typ      func   +1.588        +1.456      +0.964       +0.848
fast     func   +2.204        +2.115      +0.453       +0.396
slow     shift  +15.577       +15.351     +1.862       +1.678
typ      shift  +16.863       +16.719     +0.964       +0.848
fast     shift  +17.597       +17.501     +0.453       +0.396
=======  =====  ============  ==========  ===========  =========

The worst setup is on the scan links in functional mode with copy 1 early,
and the worst hold on the register requests at the fast corner with copy 1
late. On run 11's database, with -0.2 ns on the links, the worst hold was
+0.199 ns (models) and +0.133 ns (flat) on the sample chain.

Not run or not finished
-----------------------

The kit's extra DRC rules and the density rules were not part of the
sign-off run (see the plan under "Fill" for density). The kit's whole deck
without density (``run_drc.py --mp=2 --no_density``, extra rules included)
was started on this run's GDS at 10:22, beside the sign-off. By 12:20 the
35 rule tables of the main deck (Activ to TopMetal2, vias, pads, latch-up,
forbidden layers, angles) had finished with no marker, and the off-grid
table was running. The extra rules (``sg13g2_maximal``, 272 rules) had
printed nothing past their set-up after two hours and were still running
when this record was written, so they are neither passed nor failed. The
row ``extra_drc`` in ``signoff/pending`` holds them open.
