siceq design plan
=================

siceq is the soft interference-cancellation chip equalizer of the gateway
demodulator, hardened in IHP SG13G2 as one macro. The gateway chip places four
copies in a row, one per aeronautical uplink carrier. The packet detector lies to
the north and the channel decoder to the south. Each copy abuts an identical twin
to the west and east. Samples and register traffic enter on the west edge and
leave, registered, on the east edge, so the four copies form a chain.

This document is the specification. It fixes every format, rounding step and
state that can be seen at the ports, so that the reference model and the RTL
agree bit for bit. The ports and registers are listed in the interface guide.

Signal model
------------

A packet holds 2,048 chips of up to eight users. Each user sends 128 QPSK
symbols at spreading factor 16, so symbol ``k`` covers chips ``16k`` to
``16k+15``. Symbols 0 to 7 are the pilot and symbols 8 to 127 carry data.

Every complex value below is a pair of two's complement integers (I, Q). A
QPSK symbol or code chip is written as ``(a, b)`` with ``a`` and ``b`` in
{+1, -1}.

The transmitted chip of a user is ``t[n] = s[k] * c[n] / 2``, where ``s[k]``
is the symbol, ``c[n]`` the scrambling chip and ``*`` the complex product. It
always lies in {+1, -1, +j, -j}. The received sample is the sum over users of
the user's channel ``h`` convolved with ``t``, plus noise, in units of one
sample LSB. The block needs no other assumption about the channel, and a
channel tap ``h[l]`` is estimated directly in sample LSBs.

Arithmetic rules
----------------

Two operators are used for every narrowing.

``rnd(x, m)``
    Divides ``x`` by ``2^m`` and rounds to the nearest integer, with ties away
    from zero. For ``m = 0`` it returns ``x``. In RTL it is
    ``(x + 2^(m-1) - (x < 0)) >>> m`` with enough guard bits.

``sat(x, N)``
    Clamps ``x`` to the range of an ``N``-bit two's complement number,
    ``-2^(N-1)`` to ``2^(N-1) - 1``.

Both act on each component of a complex value separately. Every sum and product
in this document is exact unless ``rnd`` or ``sat`` is written. One package
(``siceq_pkg``) holds both operators for the RTL, and the reference model has
its own copy written from this section.

Scrambling code
---------------

Each user beat of a descriptor carries a 16-bit code number ``C``. The code
generator is a 17-bit Fibonacci shift register ``g[16:0]``.

1. Load ``g = {1'b1, C}`` at chip 0.
2. Chip ``n`` takes ``ci = g[0]`` and ``cq = g[9]``, and the scrambling chip
   is ``c[n] = (1 - 2 ci, 1 - 2 cq)``.
3. Step once per chip: ``g = {g[0] ^ g[3], g[16:1]}``.

The register never reaches zero, because bit 16 is set at the start and the
recurrence ``x^17 + x^3 + 1`` is primitive. Chip ``n`` of a user is always the
state after ``n`` steps, whatever unit asks for it.

Every code is a phase of one sequence, so a code whose starting state lies
``D`` generator steps after another's gives the same chips shifted by ``D``.
The channel estimate of one user then takes in the other's taps for ``|D|``
up to 5, and the equalized and despread sum takes in the other's signal for
``D`` from ``d - L - 4`` to ``d``, which reaches -6 and +6 at ``L = 8`` (see
Weight solve for ``d``). The codes of one packet must therefore lie at least
7 generator steps apart in either direction, or their users cannot be
separated.

Pilot
-----

Every pilot symbol is ``P = (+1, +1)``. In soft-symbol units it is
``(+16, +16)`` (see below).

Packet tag and descriptors
--------------------------

The first sample of a packet carries a 4-bit packet tag. Tags count up by
one per packet, modulo 16, and never skip, also where a slot of the uplink
frame is empty.
A descriptor carries the same tag, a user count from 1 to 8, and one beat per
user with an 8-bit user tag and the code number. The descriptor order of the
users is the order of their beats.

Processing a packet
-------------------

The block works on one packet while the next one fills the other half of the
chip buffers. The steps below are numbered as they run.

1. Fill
~~~~~~~

A sample whose carrier field equals ``strap_pos`` is captured. Chip ``n`` of
the packet is stored as the 16-bit residual ``res[n] = 16 * x[n]``, where
``x[n]`` is the 12-bit sample. The packet is complete when chip 2047 is
stored.

2. Configuration fetch
~~~~~~~~~~~~~~~~~~~~~~

Processing of a packet begins when the packet is complete, its descriptor is
held, and the previous packet's last pass has ended. The core then fetches the
configuration (iteration count and noise variance) from the register side and
holds it until this packet's last pass has ended. The register side loads
the values 2.4 to 3.4 ``clk_cfg`` cycles after processing begins, or one cycle
later if its synchronizer resolves late. A write performed before that load
applies to this packet, a later one from the next. The core also fetches the
configuration once after its own reset ends.

3. Channel estimation
~~~~~~~~~~~~~~~~~~~~~

For each user in descriptor order, the six taps ``l = 0..5`` are

::

    m[n]   = (1 - j) * conj(c[n])               (lies in {+2, -2, +2j, -2j})
    acc[l] = sum over n = 0..127 of x[n + l] * m[n]
    h[l]   = sat(rnd(acc[l], 8), 10)

``x`` is the original 12-bit sample. Because ``m[n]`` is twice the conjugate of
the pilot chip, an ideal channel gives ``acc[l] = 256 h[l]``. The user's
energy is

::

    E = sum over l = 0..5 of (h_i[l]^2 + h_q[l]^2)          (unsigned, 22 bits)

4. User order
~~~~~~~~~~~~~

Users are sorted by ``E``, largest first. Equal energies keep descriptor order.
Position ``p`` in this order is the processing position. The passes, the
solves and the output follow it. The stores keep each user at its descriptor
index.

5. Weight solve
~~~~~~~~~~~~~~~

The equalizer has ``L = EQ_TAPS`` complex weights and the decision delay
``d = min(floor((L + 5) / 2), L - 1)``. The cap at ``L - 1`` keeps ``y[n]``,
where the channel's first tap puts the wanted chip, inside the equalizer
window at ``L`` = 4 and 5.

=========  ===  ===  ===  ===  ===
``L``       4    5    6    7    8
``d``       3    4    5    6    6
=========  ===  ===  ===  ===  ===

The weights approximately solve the Toeplitz system ``R w = p`` with

::

    a[k]   = sum over l of h[l + k] * conj(h[l])      (k = 0..5, zero beyond)
    R[i][j] = a[i - j] for i >= j, conj(a[j - i]) for i < j, plus nv on the diagonal
    p[i]   = conj(h[d - i]) where 0 <= d - i <= 5, else 0

``nv`` is the noise variance register. The diagonal is ``R0 = E + nv``, a
23-bit unsigned number, and the solve uses one reciprocal per user:

::

    s  = number of significant bits of R0            (1..23)
    q  = min(floor(2^(s + 15) / R0), 65535)          (32768..65535)
    fs = floor(s / 2)

From these the normalised coefficients are

::

    rho[k] = sat(rnd(a[k] * q, s), 18)               for k = 1..L-1 (zero for k >= 6)
    pi[i]  = rnd(p[i] * q, ceil(s / 2) + 7)          for i = 0..L-1

``rho[k]`` is ``a[k] / R0`` in units of ``2^-15``. ``pi[i]`` is ``p[i] / R0``
in units of ``2^-(8 + fs)``, which is also the unit of the weights. The
per-user exponent ``fs`` keeps the weights of weak and strong users in range.

Four Gauss-Seidel sweeps follow. All weights start at zero, and each sweep
updates ``i = 0, 1, .., L-1`` in turn, using the newest value of every other
weight:

::

    acc  = pi[i] * 2^15 - sum over j != i of r(i - j) * w[j]
    w[i] = sat(rnd(acc, 15), 10)

    r(k) = rho[k] for k > 0, conj(rho[-k]) for k < 0

A user with ``R0 = 0`` (no channel and ``nv = 0``) has ``s = 0``. Its weights
are all zero and ``fs = 0``, so its data soft symbols are zero. A user with a
zero channel and ``nv > 0`` gets zero weights from the same formulas.

The strongest user is solved before the first pass. The others are solved in
processing order while the first pass runs.

6. Passes
~~~~~~~~~

Iteration ``it`` runs from 1 to the iteration count ``NI``, and within each
iteration the users run in processing order. A pass streams chips 0 to 2047 of
the packet through the pass engine at one chip a cycle and writes the new
residual back in place. For the user of the pass, with its taps ``h``,
weights ``w``, exponent ``fs`` and code ``c``:

Add back
    The previous replica is ``ro[n]``, regenerated from the soft symbols of
    the previous iteration (zero in iteration 1). The working value is
    ``a[n] = sat(res[n] + ro[n], 16)``, and the equalizer input is
    ``y[n] = sat(rnd(a[n], 4), 12)``. Outside 0..2047, ``y`` is zero.

Equalize
    ``z[n] = sum over i = 0..L-1 of w[i] * y[n + d - i]``, exact.

Despread
    ``D[k] = sum over n = 16k..16k+15 of z[n] * conj(c[n])``, exact.

Soft symbol
    ``v[k] = sat(rnd(D[k], 8 + fs), 6)`` for each component. A clean symbol
    gives about ``+-16``. For ``k < 8`` the pilot ``(+16, +16)`` takes the
    place of ``v[k]`` in everything that follows.

Regenerate
    With ``u[n] = v[k(n)] * c[n]`` (zero for ``n < 0``), the replica is
    ``rn[n] = rnd(sum over l = 0..5 of h[l] * u[n - l], 1)``. The old replica
    ``ro`` is formed the same way from the previous iteration's symbols.

Subtract
    ``res[n] = sat(a[n] - rn[n], 16)`` is written back.

The soft symbols ``v`` of the pass replace the user's previous ones in the
symbol store.

7. Output
~~~~~~~~~

After a user's pass in the last iteration, its data symbols 8 to 127 leave
south in index order, tagged with the user tag and symbol index. The users
leave in processing order. ``sym_last`` marks symbol 127 of each user.
Packets leave in the order in which they are processed, and the symbols of
two packets never interleave.

Timing of a pass
----------------

The pass engine never stalls. A pass starts only when every resource that it
needs is free, including the drain of the symbol store region that it will
overwrite, and then runs to its end at one chip a cycle. South backpressure
therefore stops the sequencer between passes.

A chip buffer word holds two chips, so a pass reads a word every second cycle
and writes one back on the cycles between. This needs a fixed, odd latency
from the clock edge that reads a word to the edge that writes it back. The
limit is 40 cycles.

==========================================  ===============
step                                        cycles
==========================================  ===============
bank read and capture at the macro pins     2
transport to the spine                      1
add back and round to 12 bits               1
equalizer lookahead                         ``d``
wait for the last chip of the symbol        15
equalizer products and sum                  3
despread accumulate                         1
soft symbol scale, round and saturate       2
replica products and sum                    3
subtract, round and saturate                1
pair assembly and write                     2
total                                       31 + ``d``, made odd
==========================================  ===============

The worst chip is the first of a symbol, because its new replica needs the
whole symbol. The table is the planned budget. The RTL folds the rounding of
the new replica into the subtract and writes the result straight into the
pair register, which saves one cycle, so the latency is ``30 + d`` made odd.

=========  ===  ===  ===  ===  ===
``L``       4    5    6    7    8
latency     33   35   35   37   37
=========  ===  ===  ===  ===  ===

The unit bench of the pass engine prints the latency at every ``EQ_TAPS``
from 4 to 8, and an assertion in the RTL holds that no chip buffer sees a read
and a write in one cycle.

Throughput
----------

==================================================  ===============
phase (8 users, 3 iterations)                       cycles
==================================================  ===============
configuration fetch                                 10
estimation, 8 x (133 chips + pipeline)              1,150
ordering                                            10
solve of the strongest user                         200
24 passes x (2,048 + 37 drain + 20 set-up)          50,520
output of the last user                             130
total                                               52,020
==================================================  ===============

The budget is one packet airtime, 60,000 cycles. The figure ``packet_cycles``
counts from the later of two cycles, the one after the packet's last sample
enters ``smp_w_*`` and the one in which its ``desc_last`` beat is accepted, to
the cycle in which its last soft symbol is accepted south. The sample chain
from ``smp_w_*`` to ``smp_e_*`` takes 2 cycles (``chain_cycles``), against a
limit of 3.

Packet slots and descriptors
----------------------------

Slots
~~~~~

The chip buffers hold two packet slots, A (buffers 0 and 1) and B (buffers 2
and 3). A slot is free, filling, full (complete and waiting) or busy (being
processed). Fill writes go only to a filling slot, never to the busy one. A
busy slot is free again when its packet's last pass ends, before its output
has drained.

A start of packet (``smp_w_sop`` with a matching carrier) takes a slot as
follows.

=========================================================================  ====================================================================================================
situation at the start of packet                                           outcome
=========================================================================  ====================================================================================================
a slot is filling                                                          its partial packet is dropped (short packet, ``fill_errors``) and the slot restarts with the new tag
a slot is free                                                             it starts filling (slot A first if both are free)
no slot free, the full slot's descriptor is held                           the new packet is dropped (overrun, ``pkt_dropped``)
no slot free, a full slot whose descriptor is not held (the older of two)  the full packet is dropped (``pkt_dropped``) and its slot starts filling
=========================================================================  ====================================================================================================

Of two full slots, the older is the one whose packet completed first.

Samples that arrive while no slot is filling are ignored. The first such
sample after a packet completes, with no start of packet between, counts once
in ``fill_errors`` (over-long packet). Samples before the first start of
packet after a reset are ignored and not counted.

Descriptors
~~~~~~~~~~~

The block holds one complete descriptor at a time. ``desc_ready`` is low
while it does, and for one cycle after each beat with ``desc_last`` is taken,
because the beat is judged in the cycle after it is taken. Beat bit 31 is 1
in a header beat and 0 in a user beat. After a reset, and after any fault,
the parser discards beats until a header arrives.

==========================================================  =============================================
beat                                                          outcome
==========================================================  =============================================
header while idle                                             starts a descriptor
user beat while idle                                          discarded
user beat inside a descriptor                                 stored
header inside a descriptor                                    the partial descriptor is dropped (``desc_dropped``), and a new one starts
``desc_last`` with as many user beats as the count            the descriptor is held
``desc_last`` early, a ninth user beat, count 0 or over 8     the descriptor is dropped (``desc_dropped``)
==========================================================  =============================================

Binding
~~~~~~~

The block marks the tag of every packet that it drops as short, displaced
or overrun. A mark on tag ``m`` is cleared when a new start of packet carries
``m``, when a descriptor with tag ``m`` is consumed whose packet has not
started or started fewer than 16 starts ago, or while a descriptor is held
whose packet started after the dropped one or has not started yet. Starts and
descriptors both come in packet order, so once such a descriptor is held, the
dropped packet's own descriptor can no longer come, however many descriptors
in between were lost. A descriptor of a packet that started before the
dropped one never clears its mark. Nor does a descriptor whose packet started
16 or more starts ago, since a mark on its tag then belongs to a later packet.

To tell these cases apart, the block counts the starts of packet since the
packet of the held descriptor, or of the last one held, started, up to 255.
Let a newly held descriptor's tag lie ``k`` packets after the last held
one's, from 1 to 16, with an equal tag counted as 16. Its packet has started
when at least ``k`` starts have come since the last held one's packet
started, and then ``k`` fewer have come since its own. A full or filling slot
with its tag also shows that its packet has started. Until the first
descriptor is held after a core reset, the packet just before the first
start of packet stands for the last one held.

Descriptors that wait on the link while one is held arrive as soon as it is
released. Once two starts of packet have come with no descriptor held in
between, the descriptors of the packets before them are taken as lost. If
16 or more packets have then started since the last held one's, the packet
15 starts before the latest stands for it, so the next descriptor is taken
for one of the last 15 packets or for the next.

A descriptor whose packet started 16 or more starts before it was first held
is old. A start of packet in the cycle in which it is first held counts as
coming before it. Each cycle a held descriptor with tag ``t`` that is not old
is judged first against a full slot with ``delta`` = 0, then against the
marks, and then against every full slot of tag ``f``, using
``delta = (f - t) mod 16``.

===========================================================================  ====================================================================================================================
held descriptor                                                              outcome
===========================================================================  ====================================================================================================================
old                                                                          the descriptor is dropped (``desc_dropped``), and no slot is judged against it
``delta`` = 0                                                                the packet is processed with this descriptor once the engine is free
tag ``t`` marked, its packet has started, and no full slot has tag ``t``     the descriptor is dropped (``desc_dropped``), and no slot is judged against it
``delta`` = 1 to 7                                                           the descriptor is stale and is dropped (``desc_dropped``), unless the other full slot matches
``delta`` = 8 to 15                                                          the packet is stale, because its descriptor would have come before this one, and is dropped (``pkt_dropped``)
===========================================================================  ====================================================================================================================

An early descriptor, whose packet is filling or has not started, waits. A
descriptor whose packet was dropped is dropped as soon as it is held, so a
stall that drops packets leaves the packets after it their own descriptors.
This holds however many packets a stall drops, while fewer than 255 packets
have started since the held descriptor's packet. A descriptor whose packet
started 16 or more starts before it was held is dropped (``desc_dropped``),
whether or not a later packet with the same tag has kept the mark, and never
binds that later packet. The descriptor of a packet that waits in a slot is
never old when it completes within the limit below, because 16 packets take
over 32,000 cycles. A descriptor whose packet was lost to a core reset finds
no mark and is dropped by the ``delta`` rule once a later packet
is full. When the dropped packet's own descriptor never arrives whole,
because it was malformed or a core reset cut it, the next descriptor that is
held clears the mark, so the early descriptor of the packet 16 tags on waits
for its packet like any other.

Complete each packet's descriptor no later than 8,000 ``clk_core`` cycles
after its last sample (60,000 minus ``packet_cycles`` at full load), and
preferably before it. A later descriptor delays the packet's processing, so
that the next start of packet can find no slot free and displace a packet
that waits for its descriptor.

Symbol store
------------

The symbol store holds two soft symbols a word. The user with descriptor index
``u`` owns words ``64u`` to ``64u + 63``, and symbol ``k`` is in word
``64u + k/2``, bits ``[11:0]`` for even ``k`` and ``[23:12]`` for odd ``k``
(each symbol is ``{Q, I}``, 6 bits each). The pass engine reads and writes the
store once in 32 cycles at most. The output drain uses the cycles between. The
first pass of a new packet for user ``u`` waits until the previous packet's
drain of region ``u`` has ended.

Tap store
---------

The tap store has one region of 128 words for each packet slot, 16 words a
user, indexed by descriptor index. Words 0 to 5 hold ``h[0..5]``, words 6 to
13 the weights, and word 14 holds ``fs``. Each complex word is
``{6'b0, Q[9:0], 6'b0, I[9:0]}``.

Clocks, resets and modes
------------------------

==========  ============  ========  =====  =================  ================
clock       port          func      shift  setup uncertainty  hold uncertainty
==========  ============  ========  =====  =================  ================
clk_core    ``clk_core``  8.333 ns  40 ns  0.25 ns            0.05 ns
clk_cfg     ``clk_cfg``   20 ns     40 ns  0.6 ns             0.05 ns
==========  ============  ========  =====  =================  ================

The two clocks are asynchronous in ``func``. In ``shift`` the tester drives
both pins at 25 MHz in phase. The modes are ``func`` (``test_mode`` = 0,
``scan_en`` = 0) and ``shift`` (both 1).

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are active low. Each passes through a
two-stage synchronizer in its own domain, which asserts and releases on clock
edges, so a port stops accepting at the edge at which its logic enters reset.
The logic enters reset just after the second clock edge that samples the
reset input low, and leaves it just after the second edge that samples it
high.
``test_mode`` bypasses both synchronizers. A reset must last at least 16
cycles of both clocks, with both running. The four copies are reset together
at power-up.

The chain stages of the sample chain and the register port are not reset, so a
reset of one copy never cuts off its eastern neighbours. Sixteen cycles flush
stale values along the whole row of four.

A core reset alone empties both slots, drops the held descriptor and any
partial one, stops the pass and the output (``sym_valid`` low, ``desc_ready``
low while in reset), clears the status counters and returns the core's half of
both handshakes to idle. The register file is kept. After the reset the core
fetches the configuration again, so the next packet runs with the values that
the registers hold.

A configuration reset alone returns every register to its reset value and the
register side of both handshakes to idle. The core keeps the configuration it
holds until its next fetch. The last status copy is kept.

Handshakes between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration reaches the core as a held word under a four-phase request and
acknowledge. The core raises the request, the register side loads the held
word from the registers and then raises the acknowledge, the core captures the
word and drops the request, and the register side drops the acknowledge. The
held word is a register without reset that changes only when a new request is
served, before its acknowledge rises. A reset on either side returns only the
handshake state to idle, so a capture in flight sees either the whole old word
or the whole new one. Status reaches the register side in the same way, with
the core as the source, and the core repeats it continuously. A register read
returns the last copy and never waits on the core.

If the configuration side is in reset when the core fetches, processing waits
until it leaves reset.

Error cases
-----------

======================================  ===========================================================
case                                     outcome
======================================  ===========================================================
register write during a packet           applies to this packet if performed before the register side loads the configuration, else from the next
long stall on the south link             the sequencer waits between passes; filling goes on, and packets that find no slot are dropped and counted
zero channel or zero noise variance      see the weight solve; no division by zero occurs
``CTRL.iterations`` = 0                  one iteration, as for 1
======================================  ===========================================================

Floorplan
---------

The macro area is 729,600 um2. The kit has no adder cell, and a scan flop
takes 63.5 um2, so with about 5,000 flops a cell averages about 18 um2 and
34,000 cells take about 610,000 um2. Utilization counts standard cells and
macros over the core, so 52% gives a core of about 2.58 mm2, about 3,000 by
860 um at 3.5 to 1.

The outline was frozen at RTL freeze from the synthesis of the frozen RTL:
42,855 cells and 750,547 um2 with every flop at its scan twin's area, and
the macros, at 52% with a 3.5 to 1 aspect. The die is 3,188.64 by 910.98 um
and the core leaves a margin of 16 sites (7.68 um) and 2 rows (7.56 um) on
each side. The flow configuration holds these figures, so a later saving of
area lowers the utilization and leaves the outline, the macro rows and the
pins where they are. The floorplan check holds the placed design to them.

::

   north: clk_core at the centre; desc_*, strap_pos, clk_cfg, resets, scan_en, test_mode to the north-east
   +---------+-----------------+----+-----------------+-----------------+
   | tap     | chip buffer 0   | ch | chip buffer 1   |  descriptor     |
   | store   | slot A, R0      |    | slot A, R0      |  logic          |
   +---------+-----------------+----+-----------------+-----------------+
   W chain in, fill, register file | estimator, solver, pass engine | drain, chain out E
   +-----------------+-----------------+----+-----------------+--------+
   | fill logic      | chip buffer 2   | ch | chip buffer 3   | symbol |
   |                 | slot B, MX      |    | slot B, MX      | store  |
   +-----------------+-----------------+----+-----------------+--------+
   south: sym_* east of the symbol store

Macros sit in two rows flush with the north and south core edges, with their
pin edges facing the central spine (R0 in the north row, MX in the south row).
The chip buffers are centred, so every read bus reaches the pass engine at the
spine's centre in one transport cycle. Channels between macros are at least 40
um. West and east pins lie on Metal3 across the spine's height, each west pin
at the same offset as its east partner. North and south pins lie only where no
macro is beneath them.

Clock tree and power grid
-------------------------

``clk_core`` enters at the north centre, drops down the channel between chip
buffers 0 and 1, and drives a balanced trunk along the spine's centre line
with 8 taps, each feeding a local tree. Leaves drive at most 8 sinks, because
the kit's fanout limit of 8 binds clocks too. The plan is at most 2.4 ns of
insertion and 0.3 ns of skew at the slow corner, against limits of 2.7 and 0.6
ns. ``clk_cfg`` has its own small tree reaching both edges.

Clock wires longer than 450 um whose slew at the slow corner is over 0.15 ns
get a chain of ``sg13g2_buf_8`` repeaters. The tree step then balances the
subtrees below each tap and clock gate: a subtree whose earliest register is
more than 0.40 ns ahead of its clock's latest gets a chain of
``sg13g2_buf_4`` ahead of its root, and a subtree whose own registers spread
over 0.40 ns is split below its root buffer first. The balancing reads clock
wires with Metal4's resistance and capacitance, which put the registers of a
routed tree within 0.05 ns of their extracted arrivals, so 0.2 ns of the
0.6 ns skew limit is left to routing. The routed-database ECO balances again
with the sign-off's extraction, but only a clock whose registers spread over
0.50 ns, since no routing is left to come. The flow constraints limit clock-path
slew to 0.19 ns at every corner, and the own clock check reads it at every
pin of both trees in both modes. A clock gate (``sg13g2_slgcp_1``) is the
weakest driver in the trees, so a gated tree's root buffer that the tree
builder places more than 40 um from its gate is moved beside it.

The grid uses Metal1 rails, Metal5 horizontal straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 vertical straps that are the block's
supply pins. Nothing of the block is drawn on TopMetal2. Static drop is at most
3% per rail.

Fill
----

The macro carries filler cells in its rows (``sg13g2_fill_1`` and
``sg13g2_fill_2``, no decap cells) and no metal or active fill. The chip
fills every layer once the four copies and the chip's own routing are in
place, because density is judged over windows that cross the abutted edges,
and fill drawn inside each copy cannot see its neighbour or the chip's wires
above it. The timing views and the sign-off's extraction therefore leave out
the coupling to fill, which the integrator covers with the chip's own
extraction. The kit's density rules are not run on the macro alone for the
same reason.

Antennas
--------

Every gate meets the kit's antenna limit of 200 without a diode, counting
the SRAMs' own metal and gates and counting a diode or a driver only from
the metal that joins it. The SRAMs' metal behind each input takes up to 41%
of that limit, and the router's own antenna check passes layouts that
break it: without the diodes below, a net into an SRAM reached 237 on
Metal3. So every SRAM input and every cell input that an
SRAM output drives has an ``sg13g2_antennanp`` beside it, joined on the
lower metals. SRAM inputs that a tie cell drives have none, since a tie's
loads lie within 24 um of it. A pin whose driver already has eight loads
gets a buffer of its own first, so that no diode takes a driver past the
fanout limit. The router repairs the other nets with diodes of its own, and
an own check on the final GDS judges every gate.

Scan
----

Eight chains run from ``scan_w_si[k]`` on the west edge to ``scan_e_so[k]`` on
the east edge, stitched by location and balanced in length. Each chain runs
west to east through one clock's flops and then the other's and ends on
``clk_core``, which times the scan outputs. A chain whose ``clk_cfg`` flops
lie far east takes the ``clk_core`` flops west of them first, then the
``clk_cfg`` flops, then the rest. Of these orders each chain takes the one
with the shorter path from pin to pin, so that its first flop lies near its
input pin. Flops are swapped to scan flops before the power grid is
built. A chain that passes from one
clock domain to the other does so through a lockup latch, and no chain ends on
a synchronizer's first stage. Every chain ends in a lockup latch ahead of
``scan_e_so``, clocked by the last flop's clock and open while that clock is
low, so the next copy in the row captures the bit half a shift cycle later
whichever of its trees is faster. Clock gates are ``sg13g2_slgcp_1`` behind
``clk_gate``, held open by ``scan_en``.

The flow repairs hold against one set of constraints that leaves
``scan_en`` and ``test_mode`` free, so that shift paths and the reset bypass
are repaired together with the functional paths. Functional mode holds both
pins low. Its hold checks are therefore a subset of the flow's, with the same
clock arrivals, and need no repair of their own. Shift mode differs: both
pins and the resets are held high, and the scan inputs' budgets count from
the shift tree's mean arrival. The routed-database ECO therefore repairs
hold a second time with the shift constraints, at the same 0.05 ns margin.

Setup repair at placement, after the tree and after global routing aims at
0.10 ns of slack, the ECO's margin. With no margin, the clean run of release
1.3's candidate (run 24) left the tree step at +0.01 ns, and the sign-off's
extraction then read -0.013 ns on an equalizer path. The sign-off's bar for
the functional logic is +0.05 ns.

Two abutted copies
------------------

The links between neighbours (sample chain, register port and scan chains)
run from a register in one copy to a register in the next. Budgets count
from the mean clock arrival at the registers, and both copies have the same
mean arrival behind their own clock pins, because they are the same layout.

The chip's own tree brings the clock pins of two copies 3 mm apart to
different arrival times. The plan allows up to 0.5 ns between the clock
pins of neighbouring copies, in either direction, and the links must hold at
every corner with that allowance. Let the receiving copy's clock pin be
late by the allowance *s* against the sending copy's, and let both copies'
own sign-off pass. Then:

- The sending copy's output hold check, with a minimum output delay of
  0 ns, holds its data at the port until at least its mean arrival *m*.
  That check uses early derates on the launching path.
- Seen from the receiving copy's clock pin, the same data arrives no earlier
  than *m* - *s*.
- The receiving copy's input hold check assumes the data arrives at
  *m* + *d*, where *d* is the minimum input delay. Its own check applies
  early derates on the input path, late derates on the capturing tree, the
  50 ps hold uncertainty and the register's hold time.

Both checks together give non-negative hold between the copies whenever
*d* is at most -*s*. The constraints therefore give every input of a link
from a twin a minimum input delay of -0.5 ns in both modes, and every
output to a twin a minimum output delay of 0 ns. Hold repair then puts
about 0.55 ns plus the register's hold time ahead of the first register of
each such input at the fast corner. The derates need no further term: the
mean arrival that the sending copy's check uses is the late one, and the
receiving copy's is the early one, which only adds margin.

The two-copy check times two copies with their Liberty models at every
corner, in both modes, for setup and hold, with 5% derates on both trees
and the 0.5 ns allowance between the clock pins in both directions.

Port buffers
------------

Every signal port meets exactly one cell of the macro, an ``sg13g2_buf_4``
placed on the free site nearest its pin. An input pin sees the buffer's
input and a stub of wire. An output pin is driven by the buffer through a
stub. The long wire between the edge and the logic then lies between the
macro's own cells, is repaired with them, and is timed inside the macro, so
that the Liberty models of one copy do not depend on its neighbour. Only
the clock pins (``clk_core``, ``clk_cfg``), which feed the trunk, and the
seven reserved inputs ``desc_data[30:24]``, which have no load, are left
without a buffer.

The constraints drive every input from an ``sg13g2_buf_4`` and load every
output with 10 fF, or 20 fF on the north and south links. Each pin's
Liberty capacitance must stay within the load that the constraints put on
an output, so that a neighbour's output buffer, timed against that load,
meets the real one:

==============================  ======  ======  ======
at the pin of an input          slow    typ     fast
==============================  ======  ======  ======
``sg13g2_buf_4`` input (fF)     3.46    3.70    3.99
target (fF)                     10      10      10
left for the stub (fF)          6.5     6.3     6.0
==============================  ======  ======  ======

At the extraction's 0.18 to 0.25 fF/um on Metal2 and Metal3, 6.0 fF allows
24 um of wire. The flow places each buffer within 20 um of its pin (edge to
edge, ``SICEQ_PORT_STUB``), which leaves the rest for the cell's own pin and
the via stack. An output pin's capacitance is its stub alone. On an
abutted link, the sending buffer then drives two stubs and one buffer
input, at most 10 fF, the load that the constraints assume.

The buffers are placed after global placement, fixed and marked
do-not-touch together with their pin nets, so that legalization, repair,
the clock tree and the ECO leave them where they are. Hold repair on the
abutted inputs puts its delay cells behind the input buffer.

An output buffer is only as sharp as the ramp at its input. The slew range
at which the models are checked assumes at most 0.30 ns there at the slow
corner (integration guide, "Port loads and slews"), which gives 0.057 ns at
the pin with a link's 10 fF and 0.097 ns with the heaviest load that the
targets allow, 40 fF. Repair alone leaves long weak nets to the east and
west buffers, up to 1.48 ns behind an ``sg13g2_buf_2`` over 2 mm of wire.
The routed-database ECO therefore times every output buffer's input at the
slow corner with sign-off's extraction, before any repair, and cuts each
ramp over 0.15 ns into segments of at most 800 um, each driven by an
``sg13g2_buf_8`` on the line from the driver to the buffer, the first
beside the driver. An ``sg13g2_buf_8`` drives the 0.17 pF of such a
segment in about 0.16 ns. The cut lies at half the limit because a ramp
that the ECO leaves can double: a new net routed beside an old one adds
its coupling, and in run 31, with the cut at 0.25 ns, one ramp rose from
0.248 to 0.440 ns that way. The ramps are read before repair because a
repair buffer's new net carries no extracted load until the ECO's route,
so a ramp that repair had split read as met and reached sign-off at
0.301 ns (run 28). The settings are in ``flow/eco.mk``.

Power
-----

Release 1.2 drew 47.5 mW at the typical corner on the sign-off's workload
(run 19). Its split by kind of cell is in the run 22 record:

======================================  =======  ======  =======
kind                                    cells    mW      share
======================================  =======  ======  =======
tree-builder clock buffers              1,689    20.0    42%
flops                                   6,230    17.8    37%
logic                                   36,572   3.7     8%
repair buffers                          4,810    1.9     4%
SRAM macros                             6        1.5     3%
gates, dummy loads, other clock cells   875      2.1     4%
port buffers, hold cells, latches       869      0.4     1%
======================================  =======  ======  =======

Two things dominate. The tree builder, left to choose, built every buffer
of the trees from ``sg13g2_buf_16``, and a flop costs about 2.6 uW of
internal power on each clocked edge whatever its data does. The SRAMs draw
little, because each is enabled only on the cycles that read or write it,
at most 15% of the cycles, and every read word is used (run 22). An SRAM
enable tied to the words in use would save nothing.

These fixes are taken:

.. list-table::
   :header-rows: 1

   * - fix
     - expected
     - reason (run 22 table line)
   * - The core clock's tree buffers are swapped for ``sg13g2_buf_8`` after
       the tree is laid out, except on the ``clk_cfg`` trees and in front of
       the clock gates, and tree buffers stand up to 200 um apart.
     - 8.6 mW
     - tree-builder clock buffers, 20.0 mW
   * - A clock gate on each SRAM capture register, opened on the cycle after
       a read.
     - 1.3 mW
     - ``u_chipN.rdata``, ``u_sym.rdata`` and ``u_tap.rdata``: 300 flops,
       1.5 mW, clocked on every edge
   * - A clock gate on each queue and word-buffer entry of ``sym_out``,
       opened by its own write.
     - 1.0 mW
     - ``u_sym_out`` queue and word-buffer fields: 252 flops, 1.1 mW

The tree buffers were judged on run 19's placement with run 19's activity
(run 23). The tree builder still lays the trees out with ``sg13g2_buf_16``,
and the tree step then swaps the core clock's tree buffers for
``sg13g2_buf_8``. A ``sg13g2_buf_8`` drives a tree stage of about 40 fF
within 15 ps of a ``sg13g2_buf_16`` at the slow corner, at half the
internal energy and half the input load on the stage above. The
``clk_cfg`` trees and the buffers in front of the clock gates keep
``sg13g2_buf_16``, because their wires are the longest and their latest
registers set the insertion. ``sg13g2_buf_4`` leaves would save another
1.6 mW but put the latest register 0.2 ns later, over the margin to the
2.7 ns insertion limit.

The ``clk_cfg`` registers lie at both ends of the die. With the RTL's new
gates the placement spread them further, and at a tree buffer distance of
100 um their latest register came 2.82 ns after the pin. Tree buffers now
stand up to 200 um apart, and a register that the tree builder leaves more
than 400 um from its leaf's driver moves to the nearest leaf of its own
tree, below the same gate or clock pin, that has room within the fanout
limit. On that placement the latest registers then come at 2.51 ns
(``clk_core``) and 2.43 ns (``clk_cfg``) before balancing, and on run 19's
placement the wider spacing saves another 0.9 mW.

These are left:

- The pass engine's pass settings (``taps_q``, ``weights_q``, 200 flops,
  0.5 mW) load once a pass behind the pass engine's own gate. A gate below
  another gate would be the first in the trees, which the flow's trunk and
  balancing have not been tried on.
- The canceller's delay line (896 flops, 4.5 mW) shifts on every cycle
  that the pass engine runs, and its data changes on half of them. Its
  power is the function's.
- Operand isolation of the multipliers and adder trees would save part of
  the 3.7 mW of logic. The pass engine's units are already stopped with
  their clock between passes, and their inputs change only when they are
  in use.
- Hold cells draw 0.2 mW and repair buffers 1.9 mW, most of it the
  switching of long nets that the buffers drive. Neither is a lever.
- The other 102 quiet register groups that are clocked on every edge hold
  2.3 mW in 563 flops. The largest is the fill unit's write word (48 flops,
  0.2 mW), and most have under 16 flops, each of which would need a gate
  and a tree of its own.


Release 1.3 draws 34.81 mW on the workload (run 32), 12.71 mW or 26.8%
below release 1.2 and within the 40.4 mW budget. The clock network fell
from 22.15 to 11.78 mW and the flops from 17.78 to 15.48 mW; the tables by
kind, unit and SRAM are in run 32's record. Release 1.4 draws 34.29 mW (run
35), because the shorter decision delay at ``L = 4`` takes two stages out
of the canceller's delay line, and release 1.5 draws 34.28 mW (run 38).
Release 1.6 draws 35.33 mW (run 41), 1.05 mW more, nearly all of it in a
clock tree that the tree builder laid out with 181 more buffers. Release
1.7 draws 34.88 mW (run 44), with a clock network of 12.10 mW, and release
1.8 draws 34.89 mW (run 47), with a clock network of 12.11 mW, and release
1.9 draws 34.76 mW (run 50).
