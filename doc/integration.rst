siceq integration guide
=======================

siceq is the soft interference-cancellation chip equalizer of the gateway
demodulator, hardened in IHP SG13G2 as one macro of 3,188.64 by 910.98 um.
The gateway chip places four copies in a row, one per carrier. Samples and
register traffic enter each copy on its west edge and leave it, registered,
on its east edge, so the four copies form one chain that is joined by
abutment alone. Descriptors arrive from the packet detector to the north and
soft symbols leave south to the channel decoder.

The ports and registers are specified in the interface guide and the
processing in the design plan.

The row
-------

Place the four copies side by side in one row, each copy's west edge on its
western neighbour's east edge. The west and east pins lie on Metal3, each
west pin at the same offset as its east partner, so the abutment makes every
link between neighbours without chip wiring. Every copy is placed R0. A
mirrored copy would put its west pins on the east edge and turn the chain
around.

.. table:: Placement of the four copies, origins from copy 0's south-west corner

   ==========  ====================  ========  ========  ===========
   copy        ``strap_pos[1:0]``    x (um)    y (um)    orientation
   ==========  ====================  ========  ========  ===========
   0 (west)    tied to 00            0         0         R0
   1           tied to 01            3,188.64  0         R0
   2           tied to 10            6,377.28  0         R0
   3 (east)    tied to 11            9,565.92  0         R0
   ==========  ====================  ========  ========  ===========

The row measures 12,754.56 by 910.98 um. Tie each copy's ``strap_pos`` to
its position in the row and never change it while a clock runs. The strap
selects the carrier that the copy captures from the sample chain
(``smp_w_carrier``) and the register addresses that it claims
(``cfg_w_addr[9:8]``).

.. list-table:: Connections of the row
   :header-rows: 1
   :widths: 32 10 22 14 22

   * - ports
     - edge
     - west end (copy 0)
     - between copies
     - east end (copy 3)
   * - ``smp_w_*`` in, ``smp_e_*`` out
     - west, east
     - from the chip's sample source
     - abutted
     - ``smp_e_*`` left open
   * - ``cfg_w_req``, ``cfg_w_we``, ``cfg_w_addr``, ``cfg_w_wdata`` in, ``cfg_w_ack``, ``cfg_w_rdata`` out
     - west
     - to and from the register master
     - abutted
     -
   * - ``cfg_e_req``, ``cfg_e_we``, ``cfg_e_addr``, ``cfg_e_wdata`` out
     - east
     -
     - abutted
     - left open
   * - ``cfg_e_ack``, ``cfg_e_rdata`` in
     - east
     -
     - abutted
     - tied low
   * - ``scan_w_si[7:0]`` in, ``scan_e_so[7:0]`` out
     - west, east
     - from the chip's scan inputs
     - abutted
     - to the chip's scan outputs
   * - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``strap_pos``, ``scan_en``, ``test_mode``, ``desc_*``
     - north
     - every copy on its own
     -
     -
   * - ``sym_*``
     - south
     - every copy on its own
     -
     -

Drive the west inputs of copy 0 to defined values from power-up, with
``smp_w_valid`` and ``cfg_w_req`` low while idle. The chain registers have
no reset and are flushed by defined values entering from the west.

Views
-----

``make views`` builds the views from the routed database and the sign-off's
parasitics into ``build/views``. Each source can be pointed at another
routed run on the command line (``VIEWS_DB``, ``VIEWS_GDS``,
``VIEWS_NETLIST``, ``VIEWS_PG_NETLIST`` and ``VIEWS_SPEF_DIR``). The views are
generated files and are not kept in the repository.

The figures in this guide are those of release 1.8 (commit 0bf8f5b),
taken from run 47's database. Its figure tables are generated into
``doc/guide`` by ``make guide-tables`` from that run's checks, and each
names the run in its caption. Release 1.9 (commit a5a3485, run 50) changes
only packet control, and has the outline, pins and port budgets of release
1.8. Its own checks of these kinds passed on run 50, and their figures were
not transcribed into these tables. The figures of earlier releases are
given under Release history.

.. list-table:: Views in ``build/views``
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - contents
     - use
   * - ``siceq.gds``
     - the routed layout, top cell ``siceq``, with the six SRAMs' layout and
       filler cells, without metal or active fill
     - stream into the chip at each copy's origin
   * - ``siceq.v``
     - the netlist as routed, without supply pins
     - flat chip timing and gate-level simulation
   * - ``siceq.pg.v``
     - the same netlist with ``VDD`` and ``VSS``
     - chip LVS and flat timing with each copy's parasitics
   * - ``siceq.lef``
     - abstract of class ``BLOCK`` with the outline, every pin shape, and
       obstructions on Metal1 to TopMetal1 over the whole outline
     - chip floorplan and routing
   * - ``siceq_MODE_CORNER.lib``
     - timing model of one mode at one corner, six files (below)
     - chip timing
   * - ``siceq_CORNER.spef``
     - the sign-off's parasitics at each corner, ending at the block's ports
     - flat chip timing, together with stitched link parasitics
   * - ``siceq_func.sdc``, ``siceq_shift.sdc``
     - the block's constraints of each mode as the timer holds them, with the
       clock pins undriven and no pin or cell inside the block named
     - port budgets and exceptions for the chip's constraints
   * - ``siceq.pins``
     - every signal pin by edge, in order, with layer, offset, width and
       depth, then every supply strap with its x offset and extent
     - chip floorplan, the north and south links, and the TopMetal2 grid

.. table:: Liberty models, one cell ``siceq`` in each, the library named as the file

   ====================  ==================================  ===================================
   corner                func                                shift
   ====================  ==================================  ===================================
   slow, 1.08 V, 125 C   ``siceq_func_slow_1p08V_125C.lib``  ``siceq_shift_slow_1p08V_125C.lib``
   typical, 1.2 V, 25 C  ``siceq_func_typ_1p20V_25C.lib``    ``siceq_shift_typ_1p20V_25C.lib``
   fast, 1.32 V, -40 C   ``siceq_func_fast_1p32V_m40C.lib``  ``siceq_shift_fast_1p32V_m40C.lib``
   ====================  ==================================  ===================================

Use the ``func`` models in system use, with ``scan_en`` and ``test_mode``
low, and the ``shift`` models for scan shift, with ``scan_en``,
``test_mode`` and both resets high. The SPEF files are
``siceq_slow_1p08V_125C.spef``, ``siceq_typ_1p20V_25C.spef`` and
``siceq_fast_1p32V_m40C.spef``.

Accuracy
~~~~~~~~

The GDS and the netlists are the routed design itself. Three checks judge
the rest. ``make pin-match`` compares the abstract's pins with the routed
database and fails on any west pin whose east partner differs in layer or
offset, on a pin that is not on the edge that the interface guide gives
it, or on a shape on TopMetal2.

.. include:: guide/pin_match.rst

``make liberty-check`` times the routed design with its parasitics at each
corner and mode, without derates, and compares every setup, hold,
clock-to-output and clock latency arc of each model with it. It fails when
an arc differs by more than 50 ps, or when an arc exists on one side only.

Every data input is timed at the two slews derived under Slews at the data
inputs.

.. include:: guide/liberty_check.rst

``make two-copy`` times the links between two abutted copies and is
described under the links below. ``make views-tests`` shows each of the three
checks failing on a doctored input.

Clocks
------

``clk_core`` runs at 120 MHz and ``clk_cfg`` at 50 MHz, asynchronous to
each other. In scan shift both run at 25 MHz in phase. Both pins lie on
Metal2 at the north edge, ``clk_core`` at 1,594.56 um and ``clk_cfg`` at
2,418.24 um from the west edge. The models and the integration SDCs give the
clock pins no driver, because the chip's tree drives them.

.. include:: guide/clock_trees.rst

The Liberty models carry each clock pin's earliest and latest arrival at the
block's registers at their corner, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Balance the chip's tree against them and time
the models with propagated clocks.

Links between neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The sample chain, the register port and the scan chains run from a register
in one copy to a register in the next. Your clock tree must bring the clock
pins of neighbouring copies within 0.5 ns of each other, in either
direction, at every corner. This holds for ``clk_core`` and for ``clk_cfg``
alike.

The block's constraints provide for this allowance. Every input of a link
from a twin (``smp_w_*``, ``scan_w_si*``, ``cfg_w_req``, ``cfg_w_we``,
``cfg_w_addr``, ``cfg_w_wdata``, ``cfg_e_ack`` and ``cfg_e_rdata``) has a
minimum input delay of -0.5 ns, and every output to a twin a minimum output
delay of 0 ns, both counted from the mean clock arrival at the registers.
The sending copy then holds its data at the port until its own mean arrival,
and the receiving copy's hold repair covers a receiving clock up to 0.5 ns
late. The derivation is in the design plan, section Two abutted copies.

The two-copy check joins two copies by the links alone and times them at
every corner in both modes, for setup and hold. It applies 5% early and late
derates on both trees and moves copy 1's clock pins 0.5 ns later, then
0.5 ns earlier, than copy 0's. It times the copies once with their Liberty
models and once flat, with both netlists, each copy's parasitics and the
stitched parasitics of the link nets.

.. include:: guide/link_slack.rst

The hold of each link is given below.

.. include:: guide/link_hold.rst

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, which lies between the models' earliest and latest arrival of
that clock. The chip's path into an input may take up to the given time
after the clock edge, and the block takes the rest of the cycle. The chip's
path from an output may take the given time before the next edge. Data inputs are timed with an ``sg13g2_buf_4`` driver,
outputs with a 10 fF load, and ``desc_ready`` and the ``sym_*`` outputs with
20 fF.

.. list-table:: Port budgets in ns, in both modes
   :header-rows: 1
   :widths: 46 14 12 14 14

   * - ports
     - clock
     - outside
     - input min
     - output min
   * - ``smp_w_*`` in, ``smp_e_*`` out
     - ``clk_core``
     - 3.0
     - -0.5
     - 0
   * - ``scan_w_si*`` in, ``scan_e_so*`` out
     - ``clk_core``
     - 3.0
     - -0.5
     - 0
   * - ``desc_valid``, ``desc_last``, ``desc_data`` in, ``desc_ready`` out
     - ``clk_core``
     - 3.8
     - 0
     - 0
   * - ``sym_ready`` in, ``sym_valid``, ``sym_last``, ``sym_data`` out
     - ``clk_core``
     - 4.2
     - 0
     - 0
   * - ``cfg_w_req``, ``cfg_w_we``, ``cfg_w_addr``, ``cfg_w_wdata`` in, ``cfg_e_req``, ``cfg_e_we``, ``cfg_e_addr``, ``cfg_e_wdata`` out
     - ``clk_cfg``
     - 8.0
     - -0.5
     - 0
   * - ``cfg_e_ack``, ``cfg_e_rdata`` in, ``cfg_w_ack``, ``cfg_w_rdata`` out
     - ``clk_cfg``
     - 8.0
     - -0.5
     - 0

The resets and ``strap_pos`` are bounded to one core period from the pin
with clock latency ignored, and carry no hold check.

Port loads and slews
--------------------

The block's constraints drive every data input from an ``sg13g2_buf_4``
with an ideal ramp at its input, and load every output with 10 fF, or
20 fF on ``desc_ready`` and the ``sym_*`` outputs. The port budgets hold at
the chip only if no input presents more than that load to the output that
drives it, and if the slew that reaches an input lies in the range at which
the models are checked. Each signal pin is therefore meant to see a single
``sg13g2_buf_4`` at the pin with a short stub, and the outputs' own wire is
held to the same targets.

Pin capacitance
~~~~~~~~~~~~~~~

``make port-caps`` reads the six Liberty models and fails when the
capacitance of a signal pin is over its target in any of them.

.. table:: Pin capacitance targets

   =========================  ===========================================
   pins                       largest capacitance in any model
   =========================  ===========================================
   ``desc_*``, ``sym_*``      20 fF
   every other signal pin     10 fF
   ``clk_core``, ``clk_cfg``  listed only, judged by the clock-tree check
   =========================  ===========================================

The clock pins are driven by your clock tree, not by a buffer of the size
that the constraints assume for data. Their load is judged by the clock-tree
check, which times the tree behind each clock pin with the constraints'
``sg13g2_buf_4`` driver and holds every clock network pin, the pin's own
loads included, to 0.19 ns at every corner.

.. include:: guide/pin_caps.rst

Slews at the data inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints set no ``set_max_transition`` on data pins. The only one is
the flow's 0.19 ns on clock paths. The kit's Liberty limit of 2.507 ns on
every standard cell input is the end of its tables and says nothing about
the row. The range that the Liberty check uses is therefore what an
``sg13g2_buf_4`` presents to a pin under the targets above, with the ideal
ramp at its input that ``set_driving_cell`` assumes.

- The smallest slew comes from the fast corner with the lightest load, one
  ``sg13g2_buf_4`` input (4.1 fF) and no wire: 0.012 ns falling.
- The largest slew comes from the slow corner over the longest wire that the
  targets allow. A link carries at most 10 fF on each side of the abutment,
  20 fF in all. A north or south pin carries the constraints' 20 fF of chip
  wire and its own 20 fF, 40 fF in all, which gives 0.087 ns rising. A
  slower ramp at the buffer's own input raises this, to 0.097 ns with
  0.3 ns there, so the check uses 0.10 ns. From release 1.2 on, the
  routed-database ECO holds every output buffer's input ramp to 0.30 ns at
  the slow corner, and ``make port-ramps`` checks it.

.. table:: Output slew in ns of ``sg13g2_buf_4``, from the kit's Liberty in OpenSTA, ideal ramp at its input unless given

   ======  ============================  =====  =====
   corner  load                          rise   fall
   ======  ============================  =====  =====
   fast    4 fF (one buffer input)       0.014  0.012
   slow    20 fF (a link)                0.058  0.048
   slow    40 fF (a north or south pin)  0.087  0.072
   slow    40 fF, 0.3 ns at its input    0.097  0.081
   ======  ============================  =====  =====

Both figures are set in ``mk/views.mk`` (``VIEWS_INPUT_SLEW_MIN`` and
``VIEWS_INPUT_SLEW_MAX``) and are applied at every corner. At the fast
corner the largest slew that a buffer presents is about 0.037 ns, so
0.10 ns there is on the safe side.

``make liberty-check`` times every data input of the routed design with an
ideal ramp of each slew at the pin, in place of the ``sg13g2_buf_4`` driver.
At the chip the delay of the buffer that drives a link lies in the
neighbour's clock-to-output arc, so the receiving copy's setup and hold arcs
count from the pin. The models' setup and hold values do not vary with the
input slew, so each must lie within 50 ps of full timing at both slews.

The differences of the current release at both slews are given in the
Liberty check table under Accuracy.

Link slews and loads
~~~~~~~~~~~~~~~~~~~~

The flat runs of the two-copy check also record, for every link net, the
slew at each leaf pin (rising and falling, late) and the capacitance of the
net and of each copy's part of it. A hierarchical pin carries no slew, so the
slew at a link pin is seen at the leaf pins beside it, the driver in the
sending copy and the loads in the receiving copy. The check fails when any
of the following holds:

- a pin's slew is over its Liberty ``max_transition``, or over a
  ``set_max_transition`` of the integration constraints on its port or the
  whole design;
- the slew into the receiving copy is over 0.10 ns, the largest slew that
  the Liberty check compares the models at;
- the net's capacitance is over the ``max_capacitance`` of its driver;
- the capacitance beyond the sending pin (the receiving copy's wire and
  pins) is over the constraints' ``set_load`` on that output, 10 fF.

Each copy's part of a link's wire is taken from its own SPEF by
``scripts/views/stitch_links.py`` and must add up to the wire of the
stitched net that the timer holds.

The input ramps of the output buffers, which ``make port-ramps`` checks
(design plan, section Port buffers), are given below, followed by the slews
and loads of the links.

.. include:: guide/port_ramps.rst

.. include:: guide/link_slews.rst

``make views-tests`` also runs ``tests/views/port_caps_break.sh``, which sets
pins just over and under their targets in copies of the models, and
``tests/views/two_copy_load_break.sh``, which loads one link with about
4.4 pF and limits another input's slew to 1 ps in a copy of the constraints.
``tests/views/liberty_break.sh`` moves one arc in a model and one routed arc
at the largest slew alone.

The rules leave some cases open. The ``desc_*`` and ``sym_*`` pins, the
resets, the straps and the test pins are held to their capacitance targets
but not to a slew, because no neighbour drives them in the two-copy check.
The flat runs see the slew at the leaf pins beside the abutment rather than
at the pin itself. No ``set_max_transition`` on data is in the constraints
yet, so that rule applies only once one is added.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous, and each
enters a two-stage synchronizer in its own domain. A reset must last at
least 16 cycles of both clocks with both clocks running, which is 320 ns at
the functional rates. At power-up, assert both resets of all four copies
together and release them in either order. A copy whose configuration side
is still in reset delays its processing until that reset ends, and a copy
claims a register request on its first ``clk_cfg`` cycle out of reset.

A copy in reset still forwards samples and register requests, because the
chain stages have no reset. You can therefore reset one copy alone later
without cutting off its eastern neighbours. Hold ``test_mode`` low in system
use, since it bypasses both synchronizers.

Descriptors
-----------

Each copy takes the descriptors of its own carrier's packets on its north
link, in packet order. Complete each packet's descriptor within 8,000
``clk_core`` cycles of the packet's last sample, and preferably before it.
A later descriptor delays the packet's processing, so that at full load the
next start of packet can find no slot free and displace a packet that waits
for its descriptor. The design plan derives
the figure in its section Binding.

Register port
-------------

The register master at the west end of copy 0 addresses a copy by
``cfg_w_addr[9:8]``, and the copy whose ``strap_pos`` matches claims the
request. The registers at ``cfg_w_addr[7:0]`` and the four-phase protocol
are given in the interface guide, sections Register port protocol and
Registers.

.. table:: Register port addressing along the row

   ========  ====================  ====================================
   copy      ``cfg_w_addr[9:8]``   acknowledge at the master (cycles)
   ========  ====================  ====================================
   0         0                     3
   1         1                     5
   2         2                     7
   3         3                     9
   ========  ====================  ====================================

The acknowledge of copy ``k`` rises ``2k + 3`` cycles of ``clk_cfg`` after
the master raises the request, and falls as many cycles after the request
falls.

Scan
----

Each copy has eight chains from ``scan_w_si[k]`` to ``scan_e_so[k]``. In the
row, chain ``k`` passes through all four copies, from copy 0's
``scan_w_si[k]`` to copy 3's ``scan_e_so[k]``, so a chain of the row is four
times as long as a copy's. Drive ``scan_en`` and ``test_mode`` of every
copy from the chip's test control.

Every chain ends in a lockup latch (``sg13g2_dllrq_1``) ahead of
``scan_e_so``, clocked by the last flop's clock and open while that clock is
low. The next copy captures the bit half a shift cycle later, whichever of
its trees is faster, which gives the scan links in shift mode the hold
margin of about half a cycle shown above.

Time scan shift at the chip with the ``shift`` models and
``siceq_shift.sdc``. Drive ``clk_core`` and ``clk_cfg`` of every copy from
the tester's shift clock at 25 MHz, and define both clocks in phase on it,
as the block's own shift constraints do. Hold ``scan_en``, ``test_mode``,
``rst_core_n`` and ``rst_cfg_n`` high by case analysis. The 0.5 ns
allowance between neighbours applies in shift as well.

Supply
------

The block's supply pins are vertical straps on TopMetal1, 2.2 um wide,
``VSS`` and ``VDD`` alternating every 37.8 um from ``VSS`` at 21.28 um to
``VDD`` at 3,158.68 um. The full straps run from 0.82 to 910.16 um, half the
TopMetal1 spacing inside the north and south edges. Seven shorter straps
near the north or south edge are pins as well, and ``siceq.pins`` lists
every strap.

Nothing of the block is drawn on TopMetal2, and the abstract leaves
TopMetal2 free over the whole outline. Run the chip's TopMetal2 grid across
the macro and drop vias onto the TopMetal1 pins wherever a strap of the
same net crosses them. A pin takes a via anywhere along its length, and a
short strap only within its own extent. Cross every strap, short ones
included, because the block's drop was found with every TopMetal1 pin fed.
The kit's deck leaves out the TopMetal2 wide-line spacing rule (TM2.bR), and
``scripts/topmetal2.py`` checks it on a GDS.

.. include:: guide/ir_drop.rst

The table gives the block's share of each rail's limit, and the rest is
left to the chip's grid from the pads to the TopMetal1 pins.
``make ir-current`` checks that every supply strap and via
of the block carries less than its DC current limit.

Fill and keep-outs
------------------

The macro carries filler cells in its rows (``sg13g2_fill_1`` and
``sg13g2_fill_2``, no decap cells) and no metal or active fill. The chip
fills every metal and active layer once the four copies and the chip's own
routing are in place, because density is judged over windows that cross the
abutted edges. The timing views and the sign-off's extraction leave out the
coupling to fill, so cover it with the chip's own extraction.

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
routes nothing on those layers over the macro. Copies abut with no gap.
Every pin shape and the TopMetal1 straps keep half of their layer's spacing
from every edge other than the pin's own, so an abutted neighbour keeps the
other half. TopMetal2 is free for the chip.

Known limits of the views
-------------------------

The Liberty models leave out the SDC's derates, because
``write_timing_model`` drops them. Apply 5% early and late derates to the
models at the chip, as the two-copy check does.

Time the models with propagated clocks. The clock latency of a model lies in
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which ideal
clocks ignore. With ideal clocks the link hold looked about 0.48 ns better
at the fast corner than it is (run 11's views).

Each copy's SPEF ends at its ports, so a flat run that reads one SPEF per
copy gives a link net only the wire on the driver's side. Read the stitched
link parasitics of ``scripts/views/stitch_links.py`` after the copies' own,
as the two-copy check does. The script writes them for the two-copy netlist
of ``scripts/views/copies.py``, and each of the three abutments of the row
needs them.

Every signal pin meets one ``sg13g2_buf_4`` of the block within 20 um
(release 1.1 on), so a link between two copies is one buffer driving two
stubs and one buffer input. Release 1.0 had no such buffers: its register
port pins saw up to 232 fF of the block's wire, and ``sg13g2_buf_1`` output
buffers drove the acknowledge links. Release 1.1's output buffers could
see slow input ramps, which took two links to 0.102 ns of slew, over the
range at which the models are checked. Use release 1.9's views.

The fast models use the SRAMs' views at -55 C, since the kit has none at
-40 C for them. The views cover the ``func`` and ``shift`` modes, and no view
covers scan capture.

Release history
---------------

The tables above give release 1.8. Release 1.7 is commit 30b39f2, with the
views of run 44's database, release 1.6 is commit 06a12da, with the
views of run 41's database, release 1.5 is commit 9be1008, with the views
of run 38's database, release 1.4 is commit 78e058f, with the views of run
35's database, and release 1.3 is commit 8e9270e, with the views of run
32's database. Their figure tables are those in ``doc/guide`` at those
commits, and all five have the pins, outline and port budgets of release
1.8.
Release 1.2 is commit cf43684, with the views of run 19's database, release
1.1 is commit 6e204b7 (run 15), and release 1.0 is commit aca2ab7 (run 12). Where run 19's record gave no
figure, release 1.2's tables carry run 12's, and those cells are marked.

Pin match
~~~~~~~~~

.. table:: West and east pins (pin match, ``build/views/pin_match.txt``, run 12 of release 1.0, run 15 of release 1.1 and run 19 of release 1.2)

   ==========  ===================  ==============================  ======
   view        west and east pairs  worst offset difference (um)    result
   ==========  ===================  ==============================  ======
   database    117                  0.000                           pass
   LEF         117                  0.000                           pass
   ==========  ===================  ==============================  ======

Liberty check
~~~~~~~~~~~~~

The first table is the check as run in run 12's record, before it timed the
data inputs at the two slews. The second is the check at both slews on the
same views, and the third is release 1.2 at both slews.

.. table:: Worst difference in ps, model minus routed design (Liberty check, ``build/views/liberty_check.txt``, run 12 of release 1.0)

   ========  =====  =====  ====  ===============  =============
   corner    mode   setup  hold  clock to output  clock latency
   ========  =====  =====  ====  ===============  =============
   slow      func   +0.0   -0.0  -3.6             -0.0
   slow      shift  +0.0   -0.0  -3.6             +0.0
   typical   func   +0.0   +0.0  -3.8             +0.0
   typical   shift  +0.0   +0.0  -3.8             +0.0
   fast      func   +0.0   +0.0  -4.1             +0.0
   fast      shift  +0.0   +0.0  -4.1             +0.0
   ========  =====  =====  ====  ===============  =============

.. table:: Worst setup difference in ps, model minus routed design, func mode (Liberty check, ``build/views/liberty_check.txt``, run 12 of release 1.0)

   =======  ===========================  ===========================
   corner   at 0.012 ns                  at 0.10 ns
   =======  ===========================  ===========================
   slow     +206.5 (``cfg_e_rdata[5]``)  +157.8 (``cfg_e_rdata[5]``)
   typical  +109.5 (``cfg_e_rdata[5]``)  +67.6 (``cfg_e_rdata[5]``)
   fast     +56.0 (``cfg_e_rdata[5]``)   -42.4 (``cfg_w_wdata[11]``)
   =======  ===========================  ===========================

Hold differs by the same amounts with the opposite sign, and shift mode
gives the same figures. ``write_timing_model`` builds an input's arcs with
the constraints' driver in place, so the arcs of ``cfg_e_rdata[5]`` hold that
buffer's delay into the pin's own 107 fF of wire. A pin of a few fF (for
example ``smp_w_valid``, 2.3 fF) stays within the limit, at -37 ps at the
slow corner with 0.10 ns. Release 1.0 fails the check on 708 arcs.

.. table:: Difference between model and routed design, over both modes and every corner (Liberty check, ``build/views/liberty_check.txt``, run 19 of release 1.2)

   ===================================  ============
   arcs                                 within (ps)
   ===================================  ============
   setup and hold, 0.012 ns input slew  21.0
   setup and hold, 0.10 ns input slew   39.5
   clock to output                      0.4
   clock latency                        0.1 (run 12)
   ===================================  ============

Clock trees
~~~~~~~~~~~

.. table:: Clock trees behind the pins, limits 2.7 ns insertion and 0.6 ns skew (clock-tree check, run 12 of release 1.0)

   ============  ===========  ===============  ===================
   clock         corner       insertion (ns)   skew at flops (ns)
   ============  ===========  ===============  ===================
   ``clk_core``  slow         2.502            0.432
   ``clk_core``  typical      1.587            0.284
   ``clk_core``  fast         1.074            0.202
   ``clk_cfg``   slow         2.370            0.408
   ``clk_cfg``   typical      1.493            0.255
   ``clk_cfg``   fast         1.019            0.173
   ============  ===========  ===============  ===================

.. table:: Clock trees behind the pins, limits 2.7 ns insertion and 0.6 ns skew (clock-tree check, run 19 of release 1.2)

   ============  ===========  ===============  ===================  ===
   clock         corner       insertion (ns)   skew at flops (ns)   run
   ============  ===========  ===============  ===================  ===
   ``clk_core``  slow         2.497            0.492                19
   ``clk_core``  typical      1.587            0.284                12
   ``clk_core``  fast         1.074            0.202                12
   ``clk_cfg``   slow         2.438            0.525                19
   ``clk_cfg``   typical      1.493            0.255                12
   ``clk_cfg``   fast         1.019            0.173                12
   ============  ===========  ===============  ===================  ===

Two-copy slack
~~~~~~~~~~~~~~

.. table:: Worst link slack in ns over both skew directions (two-copy check, ``build/views/two_copy.txt``, run 12 of release 1.0)

   ========  =====  ============  ==========  ===========  =========
   corner    mode   setup models  setup flat  hold models  hold flat
   ========  =====  ============  ==========  ===========  =========
   slow      func   +0.465        +0.256      +1.862       +1.678
   slow      shift  +15.577       +15.351     +1.862       +1.678
   typical   func   +1.588        +1.456      +0.964       +0.848
   typical   shift  +16.863       +16.719     +0.964       +0.848
   fast      func   +2.204        +2.115      +0.453       +0.396
   fast      shift  +17.597       +17.501     +0.453       +0.396
   ========  =====  ============  ==========  ===========  =========

.. table:: Hold in ns at the fast corner with the receiving copy's clock pins 0.5 ns late (two-copy check, ``build/views/two_copy.txt``, run 12 of release 1.0)

   =====================  ===========  =========  ============  ==========
   link                   func models  func flat  shift models  shift flat
   =====================  ===========  =========  ============  ==========
   sample chain           +0.471       +0.399     +0.471        +0.398
   register requests      +0.453       +0.396     +0.453        +0.396
   register acknowledges  +1.521       +1.475     +1.521        +1.475
   scan chains            +4.657       +4.566     +20.419       +20.349
   =====================  ===========  =========  ============  ==========

Run 19's record gives no hold for each link, so release 1.2 showed the
table above as well.

.. table:: Worst link slack in ns over both skew directions, both modes and every corner (two-copy check, ``build/views/two_copy.txt``, run 19 of release 1.2)

   =====  ===============  ===============  ==========================
   check  with the models  flat             where
   =====  ===============  ===============  ==========================
   setup  +0.465 (run 12)  +0.256 (run 12)  slow corner, func (run 12)
   hold   +0.510           +0.428           fast corner
   =====  ===============  ===============  ==========================

Port-caps check
~~~~~~~~~~~~~~~

.. table:: Largest pin capacitance in fF of each group, over both modes (port-caps check, ``build/views/port_caps.txt``, run 12 of release 1.0)

   =============================  =========  ======  =====  =======  =====  ====================  =========
   group                          direction  target  slow   typical  fast   largest at            pins over
   =============================  =========  ======  =====  =======  =====  ====================  =========
   ``cfg_e`` requests             out        10      232.0  207.1    182.3  ``cfg_e_addr[5]``     34 of 44
   ``cfg_w`` acknowledges         out        10      134.2  119.8    105.4  ``cfg_w_ack``         5 of 33
   ``cfg_e`` acknowledges         in         10      107.1  95.9     84.6   ``cfg_e_rdata[5]``    33 of 33
   ``cfg_w`` requests             in         10      80.3   72.0     63.7   ``cfg_w_wdata[31]``   15 of 44
   ``smp_w_*``                    in         10      49.3   44.3     39.3   ``smp_w_carrier[1]``  1 of 32
   ``smp_e_*``                    out        10      3.7    3.3      2.9    ``smp_e_tag[2]``      0 of 32
   ``scan_w_si``                  in         10      3.4    3.3      3.1    ``scan_w_si[6]``      0 of 8
   ``scan_e_so``                  out        10      2.3    2.0      1.8    ``scan_e_so[1]``      0 of 8
   ``desc_*``                     in         20      15.4   14.0     12.6   ``desc_data[18]``     0 of 34
   ``desc_ready``                 out        20      1.6    1.4      1.2    ``desc_ready``        0 of 1
   ``sym_ready``                  in         20      12.9   11.9     10.9   ``sym_ready``         0 of 1
   ``sym_*``                      out        20      14.4   12.9     11.4   ``sym_data[17]``      0 of 29
   ``rst_core_n``, ``rst_cfg_n``  in         10      4.4    4.3      4.2    ``rst_core_n``        0 of 2
   ``strap_pos``                  in         10      3.6    3.6      3.6    ``strap_pos[1]``      0 of 2
   ``scan_en``, ``test_mode``     in         10      3.6    3.7      3.7    ``scan_en``           0 of 2
   ``clk_core``, ``clk_cfg``      in         none    54.4   50.0     45.7   ``clk_cfg``           \-
   =============================  =========  ======  =====  =======  =====  ====================  =========

Release 1.0 fails the check on 88 pins, all of them register port pins
except ``smp_w_carrier[1]``, and their capacitance is almost all wire
inside the block.

Release 1.1 (run 15) passes. With a buffer at every signal pin, an input
pin is at most 5.3 fF (``smp_w_q[5]`` at the fast corner) and an output
pin at most 1.1 fF, in every group and at every corner.

Release 1.2 (run 19) passes as well.

.. table:: Largest pin capacitance in fF of each group, over both modes (port-caps check, ``build/views/port_caps.txt``, run 19 of release 1.2)

   =================================================  =========  ======  =============  ================  =============  ====================  =========
   group                                              direction  target  slow           typical (run 12)  fast           largest at (run 12)   pins over
   =================================================  =========  ======  =============  ================  =============  ====================  =========
   ``cfg_e`` requests                                 out        10      1.1            207.1             0.8            ``cfg_e_addr[5]``     0 of 44
   ``cfg_w`` acknowledges                             out        10      0.9            119.8             0.7            ``cfg_w_ack``         0 of 33
   ``cfg_e`` acknowledges                             in         10      4.6            95.9              4.9            ``cfg_e_rdata[5]``    0 of 33
   ``cfg_w`` requests                                 in         10      5.0            72.0              5.2            ``cfg_w_wdata[31]``   0 of 44
   ``smp_w_*``                                        in         10      5.1            44.3              5.3            ``smp_w_carrier[1]``  0 of 32
   ``smp_e_*``                                        out        10      1.1            3.3               0.9            ``smp_e_tag[2]``      0 of 32
   ``scan_w_si``                                      in         10      5.0            3.3               5.2            ``scan_w_si[6]``      0 of 8
   ``scan_e_so``                                      out        10      2.3 (run 12)   2.0               1.8 (run 12)   ``scan_e_so[1]``      0 of 8
   ``desc_*``                                         in         20      4.9            14.0              5.1            ``desc_data[18]``     0 of 34
   ``desc_ready``                                     out        20      1.6 (run 12)   1.4               1.2 (run 12)   ``desc_ready``        0 of 1
   ``sym_ready``                                      in         20      12.9 (run 12)  11.9              10.9 (run 12)  ``sym_ready``         0 of 1
   ``sym_*``                                          out        20      1.0            12.9              0.8            ``sym_data[17]``      0 of 29
   resets, ``strap_pos``, ``scan_en``, ``test_mode``  in         10      4.9            4.3               5.1            ``rst_core_n``        0 of 6
   ``clk_core``, ``clk_cfg``                          in         none    54.4 (run 12)  50.0              45.7 (run 12)  ``clk_cfg``           \-
   =================================================  =========  ======  =============  ================  =============  ====================  =========

Two-copy slews and loads
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Worst slew in ns into the receiving copy, and worst capacitance in fF beyond the sending pin at the slow corner (two-copy check, ``build/views/two_copy.txt``, run 12 of release 1.0)

   =====================  =====  =======  =====  ====================
   link                   slow   typical  fast   beyond the pin, slow
   =====================  =====  =======  =====  ====================
   sample chain           0.324  0.190    0.109  49.3
   register requests      0.573  0.334    0.192  80.3
   register acknowledges  1.184  0.693    0.403  107.1
   scan chains            0.036  0.023    0.015  3.4
   =====================  =====  =======  =====  ====================

Release 1.0 fails on the slew into the receiving copy on 78, 67 and 35
links at the slow, typical and fast corners, and on the load beyond the
sending pin on 49 links at every corner. No link is over its driver's
``max_capacitance`` (at most 186 fF on an ``sg13g2_buf_1`` rated for 300 fF)
or over a Liberty ``max_transition``. The setup and hold results in the
tables above are unchanged.

Release 1.1 (run 15) meets every capacitance rule, with at most 5.3 fF
beyond a sending pin and 6.1 fF on a link net, but its slew into the
receiving copy reaches 0.102 ns at the slow corner on ``cfg_w_wdata[7]``
and ``cfg_w_wdata[14]``. Its output buffers there saw up to 1.481 ns of
input ramp from long wires inside the block, against the 0.3 ns assumed
above.

Release 1.2 (run 19) meets every rule, with every output buffer's input
ramp within 0.30 ns at the slow corner (worst 0.292 ns).

.. table:: Worst slew in ns into the receiving copy, and worst capacitance in fF beyond the sending pin at the slow corner (two-copy check, ``build/views/two_copy.txt``, run 19 of release 1.2)

   =====================  =====  ================  =====  ====================
   link                   slow   typical (run 12)  fast   beyond the pin, slow
   =====================  =====  ================  =====  ====================
   sample chain           0.050  0.190             0.021  5.1
   register requests      0.050  0.334             0.024  5.0
   register acknowledges  0.043  0.693             0.019  4.6
   scan chains            0.038  0.023             0.017  5.0
   =====================  =====  ================  =====  ====================

Static IR drop
~~~~~~~~~~~~~~

.. table:: Static IR drop of one copy fed at every TopMetal1 pin, limit 3% per rail (sign-off ir check, ``build/signoff/siceq/report.json``, run 12 of release 1.0)

   ======  ===============  ====  ===================
   rail    drop (%)         mV    share of the limit
   ======  ===============  ====  ===================
   VDD     0.079            0.95  2.6%
   VSS     0.091            1.09  3.0%
   ======  ===============  ====  ===================

.. table:: Static IR drop of one copy fed at every TopMetal1 pin, limit 3% per rail (sign-off ir check, ``build/signoff/siceq/report.json``, run 19 of release 1.2)

   ==========  ========  ====  ==================  ===
   rail        drop (%)  mV    share of the limit  run
   ==========  ========  ====  ==================  ===
   worse rail  0.093                               19
   VDD         0.079     0.95  2.6%                12
   VSS         0.091     1.09  3.0%                12
   ==========  ========  ====  ==================  ===
