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

.. table:: West and east pins (pin match, ``build/views/pin_match.txt``, run 12)

   ==========  ===================  ==============================  ======
   view        west and east pairs  worst offset difference (um)    result
   ==========  ===================  ==============================  ======
   database    117                  0.000                           pass
   LEF         117                  0.000                           pass
   ==========  ===================  ==============================  ======

``make liberty-check`` times the routed design with its parasitics at each
corner and mode, without derates, and compares every setup, hold,
clock-to-output and clock latency arc of each model with it. It fails when
an arc differs by more than 50 ps, or when an arc exists on one side only.

.. table:: Worst difference in ps, model minus routed design (Liberty check, ``build/views/liberty_check.txt``, run 12)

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

.. table:: Clock trees behind the pins, limits 2.7 ns insertion and 0.6 ns skew (clock-tree check)

   ============  ===========  ===============  ===================  ===
   clock         corner       insertion (ns)   skew at flops (ns)   run
   ============  ===========  ===============  ===================  ===
   ``clk_core``  slow         2.502            0.432                12
   ``clk_core``  typical      1.587            0.284                12
   ``clk_core``  fast         1.074            0.202                12
   ``clk_cfg``   slow         2.370            0.408                12
   ``clk_cfg``   typical      1.493            0.255                12
   ``clk_cfg``   fast         1.019            0.173                12
   ============  ===========  ===============  ===================  ===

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

.. table:: Worst link slack in ns over both skew directions (two-copy check, ``build/views/two_copy.txt``, run 12)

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

.. table:: Hold in ns at the fast corner with the receiving copy's clock pins 0.5 ns late (two-copy check, ``build/views/two_copy.txt``, run 12)

   =====================  ===========  =========  ============  ==========
   link                   func models  func flat  shift models  shift flat
   =====================  ===========  =========  ============  ==========
   sample chain           +0.471       +0.399     +0.471        +0.398
   register requests      +0.453       +0.396     +0.453        +0.396
   register acknowledges  +1.521       +1.475     +1.521        +1.475
   scan chains            +4.657       +4.566     +20.419       +20.349
   =====================  ===========  =========  ============  ==========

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
times as long as a copy's. The routed database has chains of 778 and 779
flops in each copy (run 12). Drive ``scan_en`` and ``test_mode`` of every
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

.. table:: Static IR drop of one copy fed at every TopMetal1 pin, limit 3% per rail (sign-off ir check, ``build/signoff/siceq/report.json``)

   ======  ===============  ====  ===================  ===
   rail    drop (%)         mV    share of the limit   run
   ======  ===============  ====  ===================  ===
   VDD     0.079            0.95  2.6%                 12
   VSS     0.091            1.09  3.0%                 12
   ======  ===============  ====  ===================  ===

The block uses about 3% of the drop limit, and the rest is left to the
chip's grid from the pads to the TopMetal1 pins. Every supply strap and via
of the block carries less than its DC current limit (``ir_current``, run
12).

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

The acknowledge links across an abutment (``cfg_w_ack`` and
``cfg_w_rdata`` into the western neighbour's ``cfg_e_ack`` and
``cfg_e_rdata``) are driven by the neighbour's ``sg13g2_buf_1`` output
buffers into about 200 fF of wire, with 0.52 ns of slew at the fast corner
(run 11's views, with the same drivers in run 12). The block's SDC assumes
an ``sg13g2_buf_4`` driver, and the models' setup and hold values at the
inputs do not vary with the input slew. Timing passes with the real drivers
in the two-copy check's flat runs.

The fast models use the SRAMs' views at -55 C, since the kit has none at
-40 C for them. The views cover the ``func`` and ``shift`` modes, and no view
covers scan capture.
