siceq interface guide
=====================

This guide gives everything that can be seen at the ports of one siceq copy:
each port, each register, the transfers on each link and their timing in
cycles, and the outcome wherever two requests meet on one address or resource.
The processing itself is specified in the design plan.

Ports
-----

All data ports are synchronous to the clock named in the table. Vectors are
little-endian (``[N-1:0]``).

Sample chain (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ====================================================
port                     dir    edge   meaning
=======================  =====  =====  ====================================================
``smp_w_valid``          in     west   a sample is on the chain this cycle
``smp_w_sop``            in     west   the sample is chip 0 of a packet
``smp_w_carrier[1:0]``   in     west   carrier of the sample; a copy captures its own
``smp_w_tag[3:0]``       in     west   packet tag, meaningful with ``smp_w_sop``
``smp_w_i[11:0]``        in     west   in-phase sample, two's complement
``smp_w_q[11:0]``        in     west   quadrature sample, two's complement
``smp_e_*``              out    east   the same fields, two cycles later
=======================  =====  =====  ====================================================

The chain has no backpressure. Every field appears at the east edge exactly
two ``clk_core`` cycles after it is sampled at the west edge, whether or not
the copy captures the sample, and whatever the state of ``rst_core_n``. The
chain registers are not reset, so ``smp_e_valid`` is unknown until two cycles
after ``clk_core`` starts with defined inputs.

Samples of one carrier arrive at most once a cycle. At the real chip rate one
sample of a carrier arrives about every 29.3 cycles. The block accepts any
rate up to one a cycle.

Descriptor link, north (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =========================================================
port                 dir    meaning
===================  =====  =========================================================
``desc_valid``       in     a beat is offered
``desc_ready``       out    the block takes the beat at this edge if ``desc_valid`` is high
``desc_last``        in     the beat is the last of a descriptor
``desc_data[31:0]``  in     the beat
===================  =====  =========================================================

A beat is transferred at a rising edge of ``clk_core`` at which both
``desc_valid`` and ``desc_ready`` are high. ``desc_ready`` is a register output
and is low while the core is in reset, while a complete descriptor is held,
and for one cycle after each beat with ``desc_last`` is taken.

The held descriptor is released at the edge at which its packet is taken for
processing or the descriptor is dropped, and ``desc_ready`` is high from that
edge. After a core reset, no packet is taken before the core's first
configuration fetch has completed, which waits while the configuration side
is in reset.

=========  ===========  ===============================================
beat       bits         field
=========  ===========  ===============================================
header     ``[31]``     1
header     ``[30:8]``   zero, ignored
header     ``[7:4]``    packet tag
header     ``[3:0]``    user count, 1 to 8
user       ``[31]``     0
user       ``[30:24]``  zero, ignored
user       ``[23:16]``  user tag
user       ``[15:0]``   scrambling code number
=========  ===========  ===============================================

Soft-symbol link, south (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =========================================================
port                 dir    meaning
===================  =====  =========================================================
``sym_valid``        out    a beat is offered
``sym_ready``        in     the decoder takes the beat at this edge if ``sym_valid`` is high
``sym_last``         out    the beat is symbol 127 of its user
``sym_data[26:0]``   out    the beat
===================  =====  =========================================================

Once ``sym_valid`` is high it stays high, with the beat unchanged, until the
beat is taken, except that a core reset drops it. ``sym_ready`` may be held low
for any time.

===========  ==============================================
bits         field
===========  ==============================================
``[26:19]``  user tag
``[18:12]``  symbol index, 8 to 127
``[11:6]``   soft symbol Q, two's complement
``[5:0]``    soft symbol I, two's complement
===========  ==============================================

Register port (``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ===================================================
port                     dir    edge   meaning
=======================  =====  =====  ===================================================
``cfg_w_req``            in     west   request, four-phase
``cfg_w_we``             in     west   1 for a write
``cfg_w_addr[9:0]``      in     west   ``[9:8]`` copy, ``[7:0]`` register
``cfg_w_wdata[31:0]``    in     west   write data
``cfg_w_ack``            out    west   acknowledge
``cfg_w_rdata[31:0]``    out    west   read data, valid while ``cfg_w_ack`` is high
``cfg_e_req``            out    east   request forwarded east
``cfg_e_we``             out    east   forwarded
``cfg_e_addr[9:0]``      out    east   forwarded
``cfg_e_wdata[31:0]``    out    east   forwarded
``cfg_e_ack``            in     east   acknowledge from the eastern copy (tie low at the end of the row)
``cfg_e_rdata[31:0]``    in     east   read data from the eastern copy (tie low at the end of the row)
=======================  =====  =====  ===================================================

Test and static inputs
~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ===================================================
port                     dir    edge   meaning
=======================  =====  =====  ===================================================
``clk_core``             in     north  core clock, 120 MHz
``clk_cfg``              in     north  register clock, 50 MHz
``rst_core_n``           in     north  core reset, active low, asynchronous
``rst_cfg_n``            in     north  register reset, active low, asynchronous
``strap_pos[1:0]``       in     north  position of the copy in the row, static
``scan_en``              in     north  scan shift enable
``test_mode``            in     north  test mode, bypasses the reset synchronizers
``scan_w_si[7:0]``       in     west   scan chain inputs
``scan_e_so[7:0]``       out    east   scan chain outputs
=======================  =====  =====  ===================================================

In functional use ``scan_en`` and ``test_mode`` are held low. The scan chains
are stitched in the layout, so in the RTL ``scan_e_so`` is driven low and
``scan_w_si`` is unread.

Register port protocol
----------------------

The master at the west end of the row holds ``cfg_w_we``, ``cfg_w_addr`` and
``cfg_w_wdata`` steady, raises ``cfg_w_req``, waits for ``cfg_w_ack`` to rise,
takes ``cfg_w_rdata`` for a read, drops ``cfg_w_req``, and waits for
``cfg_w_ack`` to fall before the next request.

Each copy has one ``clk_cfg`` register stage in each direction.

1. The request fields are registered at the west edge and leave at the east
   edge one cycle later, unchanged and without reset.
2. A copy claims a request whose ``addr[9:8]`` equals ``strap_pos``. In the
   cycle after it first sees the registered request it performs the write or
   reads the register, and raises its own acknowledge, which it holds until
   it sees the registered request low. A copy in configuration reset never
   claims, and claims a request that is still high once its reset ends.
3. The west outputs are registered one cycle after the OR of the copy's own
   acknowledge and read data and those from the east. A copy drives zero read
   data unless it has claimed the request.

A write is performed once per handshake, unless a configuration reset of the
addressed copy interrupts it. For copy ``k`` of the row (``k = 0`` at the west
end) the acknowledge reaches the master ``2k + 3`` cycles after the master
raises the request, and falls ``2k + 3`` cycles after the request falls.

A configuration reset of the addressed copy during a handshake ends it. The
acknowledge falls with the request still high, and once the reset ends the
copy serves a request that it still sees high again, so a write may be
performed twice. Because the copy sees the request ``k + 1`` cycles late,
the acknowledge of such a second service can reach the master up to
``2k + 2`` cycles after the request falls. The master therefore starts its
next request only after its request has been low for ``2k + 3`` cycles (9
for copy 3) and the acknowledge is low.

Registers
---------

Addresses are ``cfg_w_addr[7:0]``. Writes to read-only or unused addresses
are acknowledged and have no effect. Reads of unused addresses return zero.

=======  =============  ====  ===========================================  ==============================================
addr     name           type  reset                                        contents
=======  =============  ====  ===========================================  ==============================================
0x00     ``ID``         RO    see text                                     ``[31:16]`` 0x51CE, ``[15:8]`` 0x01, ``[3:0]`` ``EQ_TAPS``
0x01     ``CTRL``       RW    0x00000003                                   ``[1:0]`` iteration count (0 and 1 both mean one)
0x02     ``NOISE_VAR``  RW    0x00000100                                   ``[19:0]`` noise variance ``nv``, unsigned, sample LSB squared
0x03     ``STATUS``     RO    0 after a core reset, kept through a         ``[31:24]`` ``pkt_done``, ``[23:16]`` ``pkt_dropped``, ``[15:8]`` ``desc_dropped``, ``[7:0]`` ``fill_errors``
                              configuration reset
=======  =============  ====  ===========================================  ==============================================

Bits not listed read as zero and ignore writes. The four counters live in the
core, count modulo 256 and are cleared by a core reset. ``STATUS`` returns the
last copy that the status handshake brought across, so a read performed 15
or more ``clk_cfg`` cycles after a counter changes returns the new value. The
worst case is a change just after the core has loaded the word: one full
round of the four-phase handshake, which the register side repeats without
pause, and the half round that carries the new value, with each of the four
synchronizers a cycle late, take up to 14 cycles.

=================  ==============================================================
counter            counts
=================  ==============================================================
``pkt_done``       packets whose last soft symbol has been taken south
``pkt_dropped``    packets stored or started but never processed (stale, displaced or overrun)
``desc_dropped``   descriptors dropped (stale, malformed or cut short by a header)
``fill_errors``    short packets and over-long packets
=================  ==============================================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - a register write and the register side's load of the held configuration word in the same ``clk_cfg`` cycle
     - the load takes the value from before the write, so the write applies from the next packet
   * - a read and a write of one register
     - cannot meet, because the port serves one request at a time
   * - fill of one slot and a pass on the other
     - never share a buffer
   * - pass and output drain on the symbol store
     - the pass has the store on its cycles, the drain takes the others
   * - estimator, solver and pass set-up on the tap store
     - pass set-up first, then the solver, then the estimator
   * - a start of packet and the completion of the other slot's packet
     - both take effect, and the slot rules of the plan apply to the new state
   * - descriptor completion and packet completion in one cycle
     - both take effect, and binding is judged from the next cycle
   * - a start of packet and a descriptor completion or binding in one cycle
     - the start of packet takes effect first, with that descriptor not yet held, and binding is judged from the next cycle
   * - a held descriptor matching one full slot and stale against the other
     - the match wins, and the other slot's packet is judged by its own ``delta``

Reset and the ports
-------------------

=====================  ======================================================================
during                  ports
=====================  ======================================================================
core reset              ``desc_ready`` and ``sym_valid`` low, no sample captured, chain forwarding goes on
configuration reset     no request claimed, own acknowledge low, chain forwarding goes on
=====================  ======================================================================

A reset must last at least 16 cycles of both clocks with both running. An
access in the first cycle after a reset ends is served normally: a beat
offered on ``desc_valid`` is taken as soon as ``desc_ready`` rises, and a
register request is claimed on the first cycle out of reset.
