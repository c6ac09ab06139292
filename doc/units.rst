siceq units
===========

This guide describes the RTL units and the interfaces between them. It is
meant for the designers of the units and for anyone reading the netlist. The
behaviour that can be seen at the ports is fixed in the design plan and the
interface guide, and nothing here changes it.

Every unit is one module in one file under ``rtl/``, with the module's name.
All units of the core run on ``clk_core`` (or a gated copy of it) and reset on
the synchronized core reset ``rst_n`` (asynchronous assertion at the flop,
driven only from a clock edge by ``rst_sync``). The register units run on
``clk_cfg``.

Unit list
---------

==================  ==================================================================  =========
module              job                                                                   clock
==================  ==================================================================  =========
``siceq``           top: wrappers, bank multiplexers, clock gates, unit instances         both
``siceq_pkg``       widths, ``rnd`` and ``sat`` functions, decision delay                  none
``smp_chain``       west and east chain registers, carrier capture                       core
``chip_fill``       pairs chips into words, slot rules, packet start and length          core
``desc_in``         north link, beat parser, held descriptor                              core
``pkt_ctrl``        slot states, binding, fetch, phase order, pass schedule, drains      core
``code_gen``        scrambling chips, restartable at chip 0                              core
``chan_est``        six complex correlators and the energy                              core
``user_order``      stable sort of the users by energy                                  core
``weight_solve``    Toeplitz terms, reciprocal, Gauss-Seidel sweeps                      core
``pass_engine``     the per-chip loop, built from the six units below                    core
``chip_reader``     chip buffer reads, capture, transport, pair split                    core
``equalizer``       add back, rounding, and the weighting of the despread window taps   core
``despreader``      code products and 16-chip sums of each window tap                   core
``soft_symbol``     scale, round and saturate to 6 bits, pilot substitution              core
``replica_fir``     per-tap products of channel and symbol, chip sums (two copies)      core
``canceller``       delay line, subtract, pair assembly, write-back                      core
``sym_store``       symbol store, pass and drain ports                                   core
``sym_out``         south link                                                            core
``tap_store``       tap store, three masters                                             core
``cfg_chain``       request and acknowledge chain stages                                 cfg
``cfg_regs``        address claim and the register file                                  cfg
``cfg_sync``        configuration into the core, status out of it                        both
``sram_chip``       one 512x64 chip buffer with its read capture register               core
``sram_sym``        the 512x32 symbol store macro with its read capture register         core
``sram_tap``        the 256x32 tap store macro with its read capture register            core
``clk_gate``        ``sg13g2_slgcp_1``, opened by ``test_en``                            any
``sync_ff``         two-stage synchronizer                                               any
``rst_sync``        reset synchronizer with the ``test_mode`` bypass                     any
==================  ==================================================================  =========

Shared conventions
------------------

A complex value of ``N``-bit components travels as ``{Q, I}`` in ``2N`` bits.
Channel taps and weights are 10-bit components, so a tap is 20 bits and the
tap vector of six is ``taps[119:0]`` with tap 0 in the low bits.

SRAM wrappers
-------------

All three wrappers have the same ports.

==================  =====  =========================================================
port                dir    meaning
==================  =====  =========================================================
``clk``             in     ungated ``clk_core``
``test_en``         in     ``scan_en``, opens the capture register's clock gate
``en``              in     access this cycle
``we``              in     1 write, 0 read
``addr``            in     word address (9 bits, or 8 for ``sram_tap``)
``wdata``           in     write word
``rdata``           out    read capture register
==================  =====  =========================================================

A read at edge ``T`` puts the word on the macro pins after ``T``. The capture
register next to the pins loads it at ``T + 1``, so ``rdata`` holds the word
from just after ``T + 1`` until the next read's capture. The capture register
has a clock gate of its own, opened by a flop that registers ``en & ~we`` at
``T``, so it is clocked only on the edge after a read. The macro holds its
output through writes and idle cycles, so the word in ``rdata`` is the same
as with a capture on every edge. The wrapper ties
``A_DLY`` high, the bit masks to all ones and the BIST port off. Write-through
is not used. A read and a write in one cycle cannot be expressed, and the
wrapper asserts that ``en`` is never set with an unknown ``we``.

The three wrappers differ only in the macro they instantiate and in their
widths, and they stay three modules. A single wrapper with width parameters
would still need a generate choice of the macro by name, because each macro
is its own cell, and it would rename the wrappers' registers and instances
in the frozen and signed-off netlist. The duplication is the 47 lines of
each file.

Clock gate and synchronizers
----------------------------

``clk_gate`` has ``clk``, ``en``, ``test_en`` and ``gclk``. ``test_en`` is
``scan_en`` everywhere. ``sync_ff #(WIDTH)`` has ``clk``, ``d`` and ``q``,
two flops deep, without reset. ``rst_sync`` has ``clk``, ``rst_in_n``,
``test_mode`` and ``rst_out_n``. Its two flops are clocked, carry no reset,
and shift in ``rst_in_n``, so assertion and release both follow a clock edge.
In test mode ``rst_out_n`` is ``rst_in_n``.

Chip buffer access
------------------

Each packet slot has two buffers, and the top gives each buffer to one master
at a time: the fill while its slot fills, otherwise the processing side of the
slot (estimator or pass engine, which never run together). A processing
master sees the slot as one 1,024-word space, ``addr[9]`` choosing buffer 0 or
1 of the slot, and ``rdata`` from the buffer that was read last.

Processing units
----------------

``code_gen``
    ``clk``, ``load``, ``code[15:0]``, ``step``, ``ci``, ``cq``. ``load``
    sets chip 0, ``step`` advances one chip. ``ci`` and ``cq`` are the current
    chip's bits.

``chan_est``
    ``clk``, ``rst_n``, ``start``, ``code[15:0]``, ``busy``, ``done``;
    buffer master ``cb_en``, ``cb_addr[9:0]``, ``cb_rdata[63:0]`` (reads
    only); results ``taps[119:0]`` and ``energy[21:0]``, valid from
    ``done`` until the next ``start``. ``done`` is a one-cycle pulse.

``user_order``
    ``clk``, ``rst_n``, ``start``, ``count[3:0]``, ``energy[8*22-1:0]``
    (user 0 in the low bits), ``done``, ``order[23:0]`` (3 bits for each
    processing position, position 0 in the low bits, the user's descriptor
    index as the value). Positions at or beyond ``count`` are don't-care.

``weight_solve``
    ``clk``, ``rst_n``, ``start``, ``taps[119:0]``, ``nv[19:0]``, ``busy``,
    ``done``; results ``weights[EQ_TAPS*20-1:0]`` and ``fs[3:0]``, valid from
    ``done`` until the next ``start``.

``pass_engine``
    ``clk``, ``rst_n``, ``start``, ``first_iter``, ``code[15:0]``,
    ``user[2:0]``, ``taps[119:0]``, ``weights[EQ_TAPS*20-1:0]``,
    ``fs[3:0]``, all sampled at ``start``; ``busy``, ``done``. Buffer master
    ``cb_en``, ``cb_we``, ``cb_addr[9:0]``, ``cb_wdata[63:0]``,
    ``cb_rdata[63:0]``. Symbol store master ``ss_en``, ``ss_we``,
    ``ss_addr[8:0]``, ``ss_wdata[31:0]``, ``ss_rdata[31:0]``, which
    ``sym_store`` always grants. ``done`` pulses in the cycle after the last
    write-back, and ``busy`` is high from ``start`` to ``done``.

Tap and symbol stores
---------------------

The tap store is addressed ``{slot, user[2:0], word[3:0]}`` and holds the
taps, weights and ``fs`` of each user by descriptor index. ``pkt_ctrl`` writes
the estimator's and solver's results and reads them back for each pass into
registers that drive ``pass_engine`` and ``weight_solve``. The tap store
serves one master a cycle, pass set-up first, then solver traffic, then
estimator traffic.

The symbol store is addressed ``{user[2:0], word[5:0]}`` by descriptor index.
``sym_store`` grants the pass engine on every cycle it asks and gives the
other cycles to the drain of ``sym_out``. The pass engine asks at most once in
two cycles.

Clock gating
------------

Each large unit runs on its own gated clock: ``chan_est``, ``weight_solve``,
``pass_engine`` (with its delay line), and the register file. The enable is
the unit's ``busy`` or ``start``, so a gated unit holds its state while idle.
Register words that load rarely have gates of their own: the per-user
descriptor words of ``desc_in``, the energy words of ``pkt_ctrl``, the held
words of the clock crossing, each of the eight queue entries and four
word-buffer entries of ``sym_out``, and the capture register of each SRAM
wrapper. Every gate is a ``clk_gate`` instance
in the top or in the unit, and is held open by ``scan_en`` in shift mode.

Pass engine structure
---------------------

The pass engine computes exactly the sums of the design plan, but in an order
that needs fewer multipliers. Because the despread sum and the equalizer sum
are both linear, the soft symbol's sum is formed as

::

    D[k] = sum over i of w[i] * Y_i[k],   Y_i[k] = sum over the 16 chips n of y[n + d - i] * conj(c[n])

The despreader keeps one 16-chip code sum ``Y_i`` for each window tap, which
needs only additions, and the equalizer weights the sums as they close, one
tap a cycle, in one shared complex multiplier. The replica filters use the
same idea: the product ``h[l] * (1 + j) * v`` is formed once a symbol for each
tap, one tap a cycle, so that each chip of the replica is a sum of code-signed
terms. The rounding of the new replica is folded into the subtract and that
of the old one into the add back.

A chip buffer word holds chip ``2w`` in bits ``[31:0]`` and chip ``2w + 1`` in
bits ``[63:32]``, each as ``{Q, I}`` of 16 bits. The symbol store writes bits
``[31:24]`` as zero.
