siceq verification
==================

siceq is checked at its ports against a bit-exact reference model. The model
and both testbenches were written from the design plan and the interface
guide alone, so a mismatch points at a difference between the RTL and the
specification and not at shared code. This guide tells you what each part
checks, how to run it and what it measured.

Reference model
---------------

The model is the package ``siceq_model`` in ``tb/siceq_model.sv``. Its class
``packet_model`` takes the 2,048 samples of a packet, the user count, user
tags and code numbers, ``CTRL.iterations``, ``NOISE_VAR`` and ``EQ_TAPS``, and
``run()`` returns the soft-symbol beats of every user in south order (users in
processing order, symbols 8 to 127, each beat laid out as ``sym_data``). It
uses only integer arithmetic, with its own ``rnd`` and ``sat``.

The intermediate values stay in the object after ``run()``, so you can
diagnose a failing comparison without rerunning anything.

===========================================  =============================================
member                                       contents
===========================================  =============================================
``chip_i``, ``chip_q``                       scrambling chips of each user, +1 or -1
``tap_i``, ``tap_q``, ``energy``             estimated taps and energy, by descriptor index
``order``                                    descriptor index at each processing position
``r0``, ``significant``, ``reciprocal``      ``R0``, ``s`` and ``q`` of the weight solve
``rho_*``, ``pi_*``, ``weight_*``, ``fs``    normalised terms, weights and exponent
``soft_by_iteration_i``, ``_q``              soft symbols after each iteration
``despread_by_iteration_i``, ``_q``          despread values ``D`` after each iteration
``beat``, ``beat_count``                     the expected south beats
===========================================  =============================================

``report()`` prints all of them for one packet. The testbenches call it on
every mismatch.

The same package holds ``packet_source``, which builds test packets: random
QPSK data behind the pilot, a six-tap complex channel per user in sample LSBs,
Gaussian noise and 12-bit saturation. It is stimulus only and plays no part in
the expected values.

Model self-check
~~~~~~~~~~~~~~~~

``tests/model/run.sh`` builds ``tests/model/model_check_tb.sv`` with Verilator
into ``build/tb/model`` and exits non-zero unless the last line is ``MODEL
PASS``. It checks ``rnd``, ``sat``, the decision delay at every ``EQ_TAPS``
from 4 to 8 and the first chips of code 0 against values worked by hand, then
four packet cases.

Case a1 is one user on a clean single-path channel ``h = (2, 0)`` with
``nv = 0``. Every intermediate value can be worked by hand: the taps are
``(2, 0, 0, 0, 0, 0)``, ``E = R0 = 4``, ``s = 3``, ``q`` is clamped to 65535,
``fs = 1`` and the only nonzero weight is ``w[d] = 256``. Every data symbol
then comes out exactly as +16 or -16 times the sent data, in every iteration.

Case a2 uses ``h = (200, 0)`` and ``nv = 256``. Over the 128 pilot chips the
code's own correlation at lags 1 to 5 leaks into the estimate, so the model
gives small extra taps (up to about 25 LSB) and a 5% larger energy. Every
soft symbol is then exactly 15 in magnitude with the right sign, not 16.

Case a3 runs one user on a single path of 120 LSB at every ``EQ_TAPS`` from
4 to 8, once on I (``h = (120, 0)``) and once on Q (``h = (0, -120)``), with
0.5 LSB of noise, ``nv = 64`` and one iteration. The largest weight must be
``w[d]``, which weights ``y[n]``, where the channel's first tap puts the
wanted chip, and every data symbol must lie within 4 of +-16 with the sent
sign.

Case b runs six packets of eight users with main taps from 300 down to 160
LSB, 10% multipath and a noise deviation of 4 LSB. The symbol error count must
fall from iteration 1 to 2 and again to 3.

==========================================  =========
figure                                      value
==========================================  =========
``a1_inexact_symbols``                      0
``a2_soft_min``, ``a2_soft_max``            15, 15
``b_symbol_errors_iteration_1``             1248
``b_symbol_errors_iteration_2``             951
``b_symbol_errors_iteration_3``             908
``b_weak_user_errors_iteration_1`` to 3     843, 691, 666
``b_symbols``                               5760
==========================================  =========

The soft values of case a3, times the sent sign, lie in these ranges:

=========  =========  =========  =========  =========  =========
``L``      4          5          6          7          8
on I       15 to 15   15 to 16   15 to 16   15 to 16   15 to 17
on Q       14 to 15   15 to 16   15 to 16   14 to 15   13 to 15
=========  =========  =========  =========  =========  =========

The error rate of case b is high because eight users at spreading factor 16
load the channel estimate with the other users' pilots. The figures show the
cancellation working, and they are not a performance target.

Top-level testbench
-------------------

``tb/siceq_tb.sv`` holds the module ``siceq_tb`` with one instance ``dut`` of
``siceq`` at its default parameters. It reads ``EQ_TAPS`` from the ``ID``
register and gives it to the model.

The bench shares two include files with the other benches.
``tb/siceq_dut.svh`` declares the single-copy ports and the ``dut``
instance, for this bench and the four-state check, and ``tb/siceq_bench.svh``
holds the port timing, register constants, run settings and clock loops,
for this bench and the row bench. The sign-off's record of its inputs lists
the files of ``design.json`` only, so a change to an include file alone does
not show among them.

``clk_core`` runs at ``+period_ns`` and ``clk_cfg`` at 20 ns. Every input is
driven 1 ns (core) or 2 ns (register side) after a rising edge, and every
output is sampled at the edge. Both resets are held for 20 ``clk_cfg`` cycles
at the start, and later resets are held for 16 ``clk_cfg`` edges, the
minimum. ``scan_en`` and ``scan_w_si`` stay at 0, and so does ``test_mode``
except in the ``test_mode`` run. No output is judged before the first reset
has been asserted for four cycles.

These checks run in every cycle of every run:

* Each field at ``smp_e_*`` equals the west input two cycles earlier. The
  latency is first measured over cycles 6 to 40 and reported as
  ``chain_cycles``.
* Every ``cfg_e_*`` field equals ``cfg_w_*`` one cycle earlier. While the copy
  has nothing of its own in flight, ``cfg_w_ack`` and ``cfg_w_rdata`` equal the
  eastern inputs one cycle earlier.
* Every accepted soft symbol equals the model's next beat, including
  ``sym_last``. A beat held with ``sym_ready`` low must not change.
* After four cycles of core reset, ``desc_ready`` and ``sym_valid`` are low.
* Every register access takes exactly ``2k + 3`` cycles to the rising and to
  the falling acknowledge, where ``k`` is the distance of the addressed copy.

The eastern neighbours (copies ``strap_pos + 1`` to 3) are modelled in the
bench cycle by cycle, with their own registers. They share the bench's
``rst_cfg_n`` and claim no request while it is low. The forward stage of the
register port has no reset, so on a netlist that starts from random or
all-ones state its first word is a request for copy 3. The row's reset of at
least 16 cycles flushes that word before any copy leaves reset. The model
first ignored the reset, and the gate-level ``registers`` run of sign-off
run 07 failed on it (copy 3 saw three writes where two were sent). The same
failure was reproduced on the RTL with ``+verilator+rand+reset+1``, and the
corrected model passes there.

On a mismatch the bench prints the packet, processing position, user, symbol
index, expected and received values and the model's intermediate values, then
``BENCH FAIL``. A watchdog in each run ends it with ``BENCH FAIL`` if the
expected output never arrives.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - checks
   * - ``+test=workload``
     - Two back-to-back eight-user packets at three iterations. Samples of this
       carrier come on average every 29.297 cycles, with the other three
       carriers at the same rate in between. ``sym_ready`` is always high.
       Prints ``packet_cycles`` and ``chain_cycles``.
   * - ``+test=random +seed=N``
     - Six packets with 1 to 8 users, random channels, powers, noise, ``CTRL``
       0 to 3 and ``NOISE_VAR`` (0, matched or any 20-bit value).
       ``strap_pos`` is ``N mod 4``. The south link has random backpressure
       and stalls, the north link has gaps and nonzero ignored fields, and
       other carriers share the chain. ``STATUS`` is checked in mid-run and at
       the end. Seeds 1 to 3 are in the run list.
   * - ``+test=r1``
     - An early descriptor, a core reset in mid-fill with the descriptor held,
       a stale descriptor, a packet dropped because a later descriptor
       arrives, and a late descriptor, dropped once held because its packet
       was. Then every ``delta`` of the binding rule in both slots: stale
       descriptors with ``delta`` 1 to 7 and stale packets with ``delta`` 9,
       11, 13 and 15, each case once with the descriptor first and once with
       the packet first. Slot B is reached by keeping slot A busy with an
       eight-user packet, and the run fails if that packet's last pass could
       have ended before the cases were judged. Every later packet and
       ``STATUS`` are checked. After a core reset the stall section below
       follows, then the malformed-run section and the long malformed-run
       section, each after a core reset of its own.
   * - ``+test=r2``
     - A core reset after one write and after two writes. A configuration
       reset that covers the start of a fetch. Configuration resets at eight
       points from 0 to 16 cycles after the last sample. A configuration
       write while a packet runs. After a core reset the overrun-stall
       section below follows, and after another core reset the
       sixteen-overrun section ends the run.
   * - ``+test=r4``
     - A core reset in mid-output with the next packet filling, its
       descriptor held and the following header offered. A configuration
       reset with a write and a read raised inside it. A core reset with
       filler beats offered. ``desc_valid`` and ``sym_ready`` stay high and
       samples keep flowing. The lost-mark section with a core reset below
       ends the run.
   * - ``+test=errors``
     - A short packet, an over-long packet, a full packet displaced, an
       overrun, a count of 0, a count of 9, a ninth user beat, an early
       ``desc_last`` (two forms), a header inside a descriptor and user beats
       ahead of any header after a reset. After a core reset, the cut-short
       section below follows, and after another core reset the lost-mark
       section with a malformed descriptor ends the run.
   * - ``+test=corner``
     - A user with ``R0 = 0``, a zero channel with a noise variance,
       ``nv = 0`` with a zero-channel user among others, pilot-only packets
       with ``CTRL`` 0, clipped samples with saturated soft symbols, and a
       6,000-cycle stall of the south link with a following packet. The
       single-path section below follows. After a core reset the
       second-displacement section follows, then the late-after-reset
       section and the long overrun section, each after a core reset of its
       own.
   * - ``+test=registers``
     - Reset values, writable fields, read-only writes, 24 unused addresses
       with no aliasing, requests for copies 2 and 3 answered through this
       copy, a request for copy 0 left unclaimed, and alternating accesses to
       copies 1 and 3. After a core reset the long-race section below ends
       the run.
   * - ``+test=weak``
     - Weak users and rounding ties. Six packets of three users each, with
       ``NOISE_VAR`` 0 to 2 and ``CTRL`` 0 to 3, place the users' ``R0`` at
       every length from 1 to 18 significant bits, so every ``fs`` from 0 to
       9 is used (taps down to 1 LSB). Four single-user packets then hold
       ``fs`` at 1 and 2, with ``NOISE_VAR`` 0 to 3. In each data symbol one
       chip is moved by a few LSB, so that one despread component lies
       exactly halfway between two soft-symbol values. The run fails unless
       every length of ``R0`` was reached and every data symbol of the four
       packets carried a tie (240 at each ``fs``), with at least 40 of each
       sign.
   * - ``+test=test_mode``
     - ``test_mode`` high and ``scan_en`` low. The release latencies of both
       resets are measured first through the synchronizers and then in test
       mode, where each must be exactly two cycles shorter. In test mode a
       malformed descriptor, a packet, ``STATUS``, ``CTRL`` and
       ``NOISE_VAR`` are checked. A core reset in mid-output must hold
       ``desc_ready`` and ``sym_valid`` low from the first ``clk_core`` edge
       after the pin falls and must clear the counters. A last packet runs
       after ``test_mode`` is lowered again. After a core reset the
       sixteen-race section below ends the run.

Fourteen sections close the ``corner``, ``r1``, ``r2``, ``r4``, ``errors``,
``registers`` and ``test_mode`` runs, because the sign-off takes at most
twelve runs. Each also runs alone, from a fresh start, under its own
plusargs, which are not in the run list.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - checks
   * - ``+test=single_path``
     - One user on a single path of 120 LSB, on I (``h = (120, 0)``) and then
       on Q (``h = (0, -120)``), with 0.5 LSB of noise, ``CTRL`` 1 and
       ``NOISE_VAR`` 64, each descriptor held before its first sample. Besides
       matching the model, every data symbol must lie within 4 of +-16 with
       the sent sign, which needs ``y[n]`` inside the equalizer window at the
       bench's ``EQ_TAPS`` of 4.
   * - ``+test=stall``
     - Twenty one-user packets with tags ``t`` to ``t + 19`` modulo 16, each
       with its own user tag and code, at one chip a cycle with 100 to 400
       idle cycles between them. All twenty descriptors are offered from the
       start, and ``sym_ready`` stays low until the start of packet
       ``t + 13``. The last four packets reuse the tags of the first four, so
       that a held descriptor of a dropped packet would bind a later one. The
       bench takes each packet that leaves by the user tag of its first beat,
       in packet order, and checks it against the model with its own
       descriptor. The first two packets
       must leave, and so must at least one after ``t + 13``. ``pkt_dropped``
       and ``desc_dropped`` must each equal the number of packets that did
       not leave, and ``fill_errors`` must stay 0.
   * - ``+test=cut_short``
     - The descriptor of a one-user packet with tag ``t`` is held before any
       sample. Eight starts of packet with tags ``t`` to ``t + 7`` follow,
       each cut after 300 chips by the next, none of them described. Nine
       complete packets ``t + 8`` to ``t + 16`` then arrive 3,000 idle cycles
       apart, with their descriptors queued behind the held one. ``STATUS``
       is read after the eighth cut and must show the held descriptor
       dropped and eight short packets. All nine complete packets, the last
       with tag ``t`` again, must leave with their own descriptors.
   * - ``+test=lost_mark_reset``
     - Eighteen one-user packets with tags ``t`` to ``t + 17`` modulo 16,
       each with its own user tag and code, at one chip a cycle, with
       ``CTRL`` 1 and ``NOISE_VAR`` 300. The header of the descriptor of
       ``t`` is taken, the core is reset for the minimum length, and the
       user beat with ``desc_last`` is then taken and discarded. Packets
       ``t``, ``t + 1`` and ``t + 2`` follow 100 idle cycles apart with no
       descriptor held, so that ``t + 2`` displaces ``t``. The descriptors
       of ``t + 1`` and ``t + 2`` are offered 400 cycles after the start of
       ``t + 2``. Each later packet is sent once the one before it has
       left, and its descriptor is offered 300 cycles before its first
       sample, so that the descriptor of ``t + 16`` is held while the slot
       still waits for that packet. The bench takes each packet that leaves
       by the user tag of its first beat and checks it against the model
       with its own descriptor. Packets ``t + 1`` to ``t + 17`` must all
       leave and ``t`` must not. ``STATUS``, counted from the core reset,
       must show one dropped packet and no dropped descriptor after
       ``t + 2`` and again at the end.
   * - ``+test=lost_mark_malformed``
     - As ``lost_mark_reset``, without the core reset. The descriptor of
       ``t`` is a header with a count of 2 and a single user beat with
       ``desc_last``, which is dropped. ``STATUS`` must show one dropped
       packet and one dropped descriptor.
   * - ``+test=second_displacement``
     - Four one-user packets ``t`` to ``t + 3``, with tags 13, 14, 15 and 0,
       at one chip a cycle with 20 to 200 idle cycles between them, and no
       descriptor held. ``t + 2`` displaces ``t`` from slot A, and ``t + 3``
       must then displace ``t + 1``, the older of the two full packets.
       ``STATUS`` is read while ``t + 3`` fills and must show both
       displacements. The four descriptors are offered in packet order 50
       cycles after the last sample. ``t + 2`` and ``t + 3`` must leave with
       their own descriptors, taken by user tag as in ``stall``. ``STATUS``
       must show two dropped packets and two dropped descriptors.
   * - ``+test=overrun_stall``
     - Thirty one-user packets with tags ``t`` to ``t + 29`` modulo 16, each
       with its own user tag and code, at one chip a cycle with 100 to 400
       idle cycles between them, with ``CTRL`` 1 and ``NOISE_VAR`` 300.
       ``sym_ready`` is low from the start, and each descriptor is offered
       ahead of its packet, in packet order. The output of ``t`` waits at
       the south link, ``t + 1`` is taken and its first pass waits for that
       output to drain, and ``t + 2`` (``f``) is sent only after the output
       of ``t`` is offered, so that it fills the slot of ``t``. ``f`` completes
       with its descriptor held, so ``f + 1`` to ``f + 15`` find no slot free
       and are dropped as overruns, which ``STATUS`` must show while
       ``f + 15`` fills. ``sym_ready`` rises after the last sample of
       ``f + 15``. Packets ``f + 16`` to ``f + 27`` then start 3,000 idle
       cycles apart, each described 300 cycles before its first sample.
       ``t``, ``t + 1``, ``f`` and ``f + 16`` to ``f + 27`` must leave with
       their own descriptors, taken by user tag as in ``stall``, and a beat
       with the user tag of a dropped packet fails the run. ``STATUS`` must
       show 15 packets done, 15 dropped and 15 dropped descriptors.
   * - ``+test=overrun_sixteen``
     - As ``overrun_stall``, with 32 packets and sixteen overruns,
       ``f + 1`` to ``f + 16``. The last overrun carries the tag of ``f``,
       whose descriptor is still held, so its mark must outlast the use of
       that descriptor. Packets ``f + 17`` to ``f + 29`` follow the stall
       3,000 idle cycles apart. The descriptor of ``f + 1`` must be taken
       before ``f + 17`` starts, or the run fails. A dropped packet's
       descriptor must go as soon as it is held, so each later descriptor
       must also be taken within the 300 cycles before its packet starts.
       ``t``, ``t + 1``, ``f`` and ``f + 17`` to ``f + 29`` must leave with
       their own descriptors, and no other packet may leave. ``STATUS`` must
       show 16 packets done, 16 dropped and 16 dropped descriptors.
   * - ``+test=overrun_long``
     - As ``overrun_sixteen``, with 49 packets and 33 overruns, ``f + 1`` to
       ``f + 33``, so that every tag is dropped at least twice during the
       stall. Packets ``f + 34`` to ``f + 46`` follow, and the descriptor
       of ``f + 1`` must be taken before ``f + 34`` starts. ``t``,
       ``t + 1``, ``f`` and ``f + 34`` to ``f + 46`` must leave with their
       own descriptors. ``STATUS`` must show 16 packets done, 33 dropped and
       33 dropped descriptors.
   * - ``+test=sixteen_race``
     - As ``overrun_sixteen``, except that ``f + 17``, which has the tag of
       ``f + 1``, starts as soon as ``f`` is taken. ``f`` is taken at the edge
       at which ``desc_ready`` rises (cycle ``R``), while the header of
       ``f + 1`` waits on the link. That header is taken at ``R + 1``, and the
       bench sends the first sample of ``f + 17`` so that it enters at
       ``R + 2``, the cycle in which the ``desc_last`` beat of ``f + 1`` is
       taken. The run fails if the two do not meet in that cycle. The start
       of packet takes effect first, so the descriptor of ``f + 1`` is held
       16 starts after its packet started and must be dropped without
       binding ``f + 17``. The descriptors of ``f + 2`` to ``f + 16`` must
       each be taken within 8 cycles of the one before. The descriptor of
       ``f + 17`` is offered when ``sym_ready`` rises, and ``f + 18`` to
       ``f + 29`` follow 3,000 idle cycles apart. ``t``, ``t + 1``, ``f`` and
       ``f + 17`` to ``f + 29`` must leave with their own descriptors, and
       no other packet may leave. ``STATUS`` must show 16 packets done, 16
       dropped and 16 dropped descriptors.
   * - ``+test=long_race``
     - As ``sixteen_race``, with 49 packets and 33 overruns, ``f + 1`` to
       ``f + 33``, and ``f + 34`` starting exactly 30 cycles after ``R``. The
       descriptors of the dropped packets then go about 4 cycles apart, so
       the descriptor of ``f + 18``, which has the tag of ``f + 34``, is held
       after ``f + 34`` has started, 16 starts after its own packet. The
       start of ``f + 34`` has cleared the mark on that tag, and the
       descriptor must still be dropped. The run fails if ``f + 34`` does not
       start in that cycle or if the descriptor of ``f + 18`` is taken before
       ``f + 34`` starts. ``t``, ``t + 1``, ``f`` and ``f + 34`` to ``f + 46``
       must leave with their own descriptors. ``STATUS`` must show 16 packets
       done, 33 dropped and 33 dropped descriptors.
   * - ``+test=malformed_run``
     - Eighteen one-user packets ``t`` to ``t + 17``, each with its own user
       tag and code, with ``CTRL`` 1, ``NOISE_VAR`` 300 and ``sym_ready``
       high. Each of ``t`` to ``t + 8`` follows a header with a count of 2
       and a single user beat with ``desc_last``, which is dropped, and is
       sent at one chip a cycle, 100 idle cycles after the one before. With
       no descriptor held, each start of packet from ``t + 2`` on displaces
       the older full packet, which ``STATUS`` must show while ``t + 8``
       fills (seven dropped packets, nine dropped descriptors). From 200
       cycles after the last sample of ``t + 8``, packets ``t + 9`` to
       ``t + 17`` are sent as in ``lost_mark_reset``, one at a time and each
       described 300 cycles before its first sample. The descriptor of
       ``t + 9`` drops ``t + 7`` and ``t + 8`` as stale, which ``STATUS``
       must show once ``t + 9`` has left. All of ``t + 9`` to ``t + 17`` must
       leave with their own descriptors, ``t + 16`` with the tag of ``t``
       among them. ``STATUS`` must show nine packets done, nine dropped and
       nine dropped descriptors.
   * - ``+test=malformed_long``
     - As ``malformed_run``, with seventeen malformed descriptors before
       packets ``t`` to ``t + 16`` and then seventeen described packets
       ``t + 17`` to ``t + 33``. ``t + 16`` carries the tag of ``t``, and 17
       starts of packet pass with no descriptor held. ``STATUS`` must show
       15 dropped packets and 17 dropped descriptors while ``t + 16``
       fills. Since 17 packets have started after the packet ahead of
       ``t``, which stands for the last descriptor held, the descriptor of
       ``t + 17`` must be taken for the next packet and wait for it.
       ``t + 15`` and ``t + 16`` are then dropped as stale, which ``STATUS``
       must show once ``t + 17`` has left. All of ``t + 17`` to ``t + 33``
       must leave with their own descriptors, ``t + 32`` with the tag of
       ``t`` among them. ``STATUS`` must show 17 packets done, 17 dropped
       and 17 dropped descriptors.
   * - ``+test=late_after_reset``
     - Ten one-user packets ``t`` to ``t + 9`` with tags 4 to 13, each with
       its own user tag and code, with ``CTRL`` 1, ``NOISE_VAR`` 300 and
       ``sym_ready`` high. They follow a core reset at one chip a cycle with
       20 to 200 idle cycles between them, and no descriptor is offered.
       ``t`` and ``t + 1`` fill both slots, and each start of packet from
       ``t + 2`` on displaces the older full packet, which ``STATUS`` must
       show while ``t + 9`` fills (eight dropped packets). The ten
       descriptors are offered in packet order 50 cycles after the last
       sample. No descriptor has been held since the reset, so the packet
       ahead of ``t`` stands for the last one held, and the descriptors of
       ``t`` to ``t + 7`` must be dropped by their marks as soon as they are
       held. ``t + 8`` and ``t + 9`` must leave with their own descriptors,
       taken by user tag as in ``stall``. ``STATUS`` must show two packets
       done, eight dropped and eight dropped descriptors.

In the ``stall`` section, which packets the stall drops depends on the
pipeline's timing, which the design plan gives only as a budget. A packet
that has not left when a later one leaves, or when the south link has been
quiet for 8,000 cycles after the last sample, counts as dropped.

In the lost-mark, second-displacement, malformed-run and late-after-reset
sections the bench waits for each packet for at most 60,000 cycles, one
packet budget, and then goes on with the next. The overrun sections wait in
this way for their last packet only. At the end of the section it fails if
an expected packet did not leave or another one left, and prints ``STATUS``
first.

The ``weak`` run builds each tie from the model. It takes the weights of the
user and the scrambling chips, works out how a change of one sample moves the
despread value of its symbol, and searches the smallest change that lands on
a tie without saturating the soft symbol. Only chips beyond the pilot window
are moved, so the estimate does not change. Channels whose weights sum to an
even number are drawn again, because a one-step change then moves every
despread value by an even amount, and a tie could not be reached from an
odd value. The sum is taken over the I and Q parts of every weight.

Pin changes in test mode are placed at least 1 ns away from every edge of
both clocks, because a reset that bypasses the synchronizers is no longer
tied to a clock edge.

Reading the specification
~~~~~~~~~~~~~~~~~~~~~~~~~

The benches rely on these readings where the documents leave a choice.

* A configuration reset that is already active when a fetch starts makes the
  packet run with the reset values, because processing waits for the register
  side and then loads the word from the registers. A configuration reset that
  lands inside a fetch may give either the whole old or the whole new word.
  The bench accepts either and fails on any mix.
* Samples of a packet dropped for overrun are not counted in ``fill_errors``.
  A start of packet ends the window in which an extra sample counts as an
  over-long packet, whatever happens to that start of packet.
* Soft symbols leave in packet order. A packet's users never interleave with
  those of the packet before it.
* ``desc_ready`` must rise within 8 cycles after ``rst_core_n`` rises, and a
  request held through a configuration reset must be acknowledged within 8
  ``clk_cfg`` cycles after ``rst_cfg_n`` rises. The documents give no figure,
  and the RTL takes 4 in both cases.
* With ``test_mode`` high, each reset pin drives its logic directly. Both
  release latencies above are then exactly two cycles shorter, the two
  synchronizer stages, and the RTL takes 2. A core reset in test mode stops
  the ports from the first ``clk_core`` edge after the pin falls.
* The plan does not say when a slot stops being busy. The ``r1`` run relies
  only on a slot being busy while passes of its packet remain, and it judges
  the cases in slot B while the packet in slot A still has a pass to run.

Row testbench
-------------

``tests/siceq_row_tb.sv`` holds ``siceq_row_tb``, four abutted copies with
straps 0 to 3. The register master drives the west end of copy 0, and copy
3's eastern acknowledge and read data are tied low. Each copy has its own
resets, north link and south link. The bench checks every chain hop, every
forwarding stage of the register port, and every soft symbol. It also fails
on any acknowledge at the west end while no request is outstanding.

At the start, every input takes random values for a random 5 to 40 cycles.
The resets are then held for 16 to 24 ``clk_cfg`` cycles, and each copy's
two resets are released at random times within 80 ns. The seed also sets the
phase of ``clk_cfg`` and the start of ``clk_core``.

=================================  ================================================================================
plusargs                           checks
=================================  ================================================================================
``+test=registers``                ``ID``, ``CTRL`` and ``NOISE_VAR`` of each copy, 96 back-to-back accesses
                                   alternating between copies 0 and 3 with every value and every ``2k + 3`` timing
                                   checked, and copies 2 and 3 reached while copy 1 is in both resets.
``+test=resets +seed=N``           A core reset of copy 1 alone while copy 2 fills through it. Then 24 offsets of
                                   each reset against the release of the other, each followed by a ``STATUS`` check
                                   of all four copies. Then both resets together at minimum length, and a packet
                                   through every copy with its own settings. No false packet, acknowledge or
                                   symbol may appear. Seeds 1 and 2.
=================================  ================================================================================

The signoff tool accepts this bench as an ``[[extra_bench]]`` (``top =
"siceq_row_tb"``, files ``tb/siceq_model.sv`` and ``tests/siceq_row_tb.sv``).
Such a bench counts for coverage and mutants. ``--only design,bench`` runs
only the bench of ``design.json``.

Mutation check
--------------

The signoff tool draws 30 mutants over all modules and 20 more in control
logic, and a mutant counts as caught when some run of either bench fails or
hangs. You run the check from the repository root:

::

   signoff run signoff/siceq.toml --only lock,design,bench,coverage,mutants -j 15

It takes about four minutes with 15 cores. The result before and after the
``weak`` and ``test_mode`` runs and the binding cases of ``r1`` were added
is below.

=========================  ==========  ==========  =======
draw                       before      after       bar
=========================  ==========  ==========  =======
all modules                24 of 30    28 of 30    26
control logic              19 of 20    19 of 20    14
=========================  ==========  ==========  =======

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - mutant, as the tool names it
     - caught by
     - behaviour that shows it
   * - a bit of ``fs`` forced to 1 in the solver
     - ``weak``
     - a weak user's soft symbols come out as zero
   * - a bit of the rounding mask of the soft symbol forced to 0
     - ``weak``
     - a negative tie at ``fs`` 1 rounds toward zero
   * - the ``test_mode`` bypass of a reset synchronizer stuck in reset
     - ``test_mode``
     - ``STATUS`` reads zero in test mode after a packet and a dropped descriptor
   * - bit 0 of a slot's ``delta`` forced to 0 in the stale-descriptor test
     - ``r1``
     - a stale descriptor with ``delta`` 1 is never dropped, and the run hangs
   * - the clock of the gate of the energy register of user 0 inverted
     - none
     - none at the ports
   * - the read enable of the tap store forced on during writes
     - none
     - none at the ports
   * - the reset term in the enable of the pass-engine clock gate stuck off
     - none
     - none at the ports

The bench finds no port behaviour within the interface guide that shows the
last three, for these reasons.

* With its clock inverted, the gate of the energy register opens on the
  falling edge, so the register loads half a cycle early. Its source, the
  estimator's energy, is held from ``done`` to the next ``start`` and changes
  only on rising edges. User 0 is always estimated first and the users are
  sorted only after the last estimate, so no rising edge reads the register
  in the cycle in which it loads, except with a single user, whose order
  cannot change. The ``desc_*`` inputs settle at most 3.8 ns after the edge,
  before the falling edge at 4.17 ns, so a gate in the descriptor logic with
  an inverted clock would take the same beats. Static timing, not
  simulation, finds this fault.
* With the read enable forced on, the SRAM model writes the new word through
  to its output pins. The wrapper's capture register loads the pins only in
  the cycle after a read, so the written word never reaches ``rdata``.
* Without the reset term, the pass engine's clock stops while the core is in
  reset. Its registers with a reset are cleared without a clock. The ``r4``
  and ``test_mode`` runs reset the core while a pass runs and then check
  further packets, and they see no difference.

Four-state reset check
----------------------

Verilator gives every flop a defined value, so it cannot show a register that
reset leaves unknown. ``tests/xcheck/run.sh`` builds ``siceq`` with Icarus
Verilog (``-g2012 -DFUNCTIONAL``) from the file list of ``design.json``,
with the SRAM and kit cell models listed under Running, into
``build/tb/xcheck``.

The bench ``tests/xcheck/xcheck_tb.sv`` starts both clocks with every input
at an idle value and both resets low. It holds the resets for 16 ``clk_cfg``
edges and then runs 300 idle cycles. It reads ``ID``, writes ``CTRL`` and
``NOISE_VAR``, sends a single-user packet and takes its 120 soft symbols, and
reads ``STATUS``. From the fourth edge of each clock onward, ``desc_ready``,
``sym_valid``, ``sym_last``, ``smp_e_valid``, ``smp_e_sop`` and
``scan_e_so`` are judged at every ``clk_core`` edge, and ``cfg_w_ack``,
``cfg_e_req`` and ``scan_e_so`` at every ``clk_cfg`` edge. Each must be 0 or
1. ``desc_ready`` and ``sym_valid`` must be 0 while the core reset is held,
and ``sym_data`` and ``cfg_w_rdata`` must be known while ``sym_valid`` or
``cfg_w_ack`` is high. The last line is ``XCHECK PASS`` or ``XCHECK FAIL``,
and the script exits non-zero on a failure, a build error or a missing tool.
``+traffic=0`` leaves out the packet.

On the RTL the check judges 5,151 ``clk_core`` and 2,144 ``clk_cfg``
cycles in about 3 s and passes. A copy of the RTL with the reset taken off
one register of the south link fails at the 40th ``clk_core`` cycle with
``sym_valid`` unknown.

You can point the script at other design files with ``XCHECK_FILES``, such
as a Verilog copy of the RTL written by Yosys after ``read_slang`` and
``proc``, which passes with the same cycle counts.

Netlist checks
--------------

Two scripts judge the final netlist. Run them with ``make scan-flush`` and
``make held-words`` once the ECO's GDS exists.

``scripts/scan_flush.py`` traces each chain from ``scan_w_si[k]`` through
its port buffer, scan flops and lockup latches to ``scan_e_so[k]``, and
fails on a chain that cannot be traced or a scan flop on no chain. It then
simulates shift mode in Icarus Verilog with cell models written by Yosys
from the typical Liberty (the clock gates' models are in
``tests/scan/clock_gates.v``). Both clocks run in phase at 40 ns with
``scan_en``, ``test_mode`` and both resets high, and a pseudo-random
pattern longer than the longest chain is shifted into every chain. Each
output must equal its input delayed by exactly the chain's flop count, with
no unknown bit once the pattern has arrived, so the lockup latches add no
cycle. The simulation has no delays, so it checks connection and the
shift-mode logic, not hold. ``tests/scan/break_check.sh`` (``make
scan-flush-break``) ties the scan enable of chain 3's middle flop low in a
copy and passes only if the flush then fails on that chain. On run 11's
netlist the flush passed in about 160 s and the broken copy failed.

``scripts/held_words.py`` finds the 22 bits of ``u_cfg_sync.config_word``
and the 32 of ``u_cfg_sync.status_word`` and fails unless each has its
reset pin tied high. A copy with one bit's reset on ``rst_n`` fails.

Layout checks
-------------

Four scripts judge the routed design with the sign-off command's extracted
parasitics and current files. ``make own-checks`` runs them with the netlist
checks above.

``scripts/clock_tree.tcl`` (``make clock-tree``) reads the final database
once for each corner and mode, in a session of its own, because a pin's
arrival property with two corners loaded is the worse of the two. At each
corner it fails where a clock's insertion delay at its flops is over 2.7 ns
or their skew is over 0.6 ns. It then walks each clock network from its
port through the buffers, inverters and clock gates to the flops, latches
and SRAMs, and reads the slew at every pin of those nets: trunk, tap,
repeater and balancing buffers, clock gates and their copies, lockup
latches, and the SRAM and flop clock pins. A pin over the flow constraints'
0.19 ns clock-path limit fails at any corner and in either mode, and a
register clock pin over 0.15 ns fails at the typical corner. With the
clock-path limit lowered to 0.12 ns, run 11's database failed with 34 pins
over it at the slow corner, and it failed on its own 0.730 ns of
``clk_cfg`` skew.

``scripts/path_groups.tcl`` (``make path-groups``) times the final
database with the sign-off's parasitics and constraints, one mode and
corner in each session, and gives the worst setup and hold slack of each
group: register to register for each pair of clocks, input to register,
register to output, input to output, into and out of the SRAMs, and the
clock gates. In ``func`` mode it also gives register to register and the
port groups without the paths that only shift uses (scan data pins, scan
ports, ``test_mode`` and the lockup latches), so that the logic's own
margin can be read apart from the scan paths. It fails on a negative slack,
on an empty register or port group, on a worst path that lies in no group
and on a session that does not finish. Its ``all`` rows equal the sign-off's
worst slacks to 0.1 ps on run 12. ``tests/timing/path_groups_break.sh``
(``make path-groups-break``) cuts the core clock to 7.833 ns in a copy of
the constraints and passes only if the check then fails on a core register
path.

``scripts/port_ramps.tcl`` (``make port-ramps``) times the final database
in ``func`` mode at the slow corner with the sign-off's parasitics, and
fails where the buffer that drives an output port sees more input slew than
the 0.30 ns that the routed-database ECO holds it to (``flow/eco.mk``), or
where an output is not driven by a one-input buffer. It writes each
output's figure to ``build/port_ramps.txt`` and gives the worst by port
group. Run 15's database fails it on 54 outputs, at up to 1.481 ns on
``cfg_e_wdata[14]``. ``tests/timing/port_ramps_break.sh`` (``make
port-ramps-break``) adds 1 pF of wire ahead of the ``cfg_e_req`` buffer and
passes only if the check then fails on that output.

``scripts/ir_current.tcl`` (``make ir-current``) fails where a supply wire
or via carries more than the technology LEF's DC current limit.

``scripts/topmetal2.py`` (``make topmetal2``) reads the final GDS and fails
where a TopMetal2 line wider than 5 um runs beside another closer than 5 um
for over 50 um, a rule that the kit's deck leaves out. The block draws
nothing on TopMetal2, so the check passes with no shape. It rejects a drawn
layout with two 10 um straps 3 um apart (``tests/layout/topmetal2_bad.py``).

``scripts/strict_antenna.py`` (``make strict-antenna``) runs a copy of the
kit's antenna deck on the final GDS, SRAMs included, in which a layer's
metal counts towards a gate's ratio unless a diode or a driver's diffusion
is joined to the gate through that layer or those below it, and every gate
is judged against the limits without a diode (200 for metal, 20 for vias).
The kit's own deck gives a net the limit with a diode once a diode lies
anywhere on it, even where only a higher metal joins it, and the router's
check, which the sign-off's antenna check runs, passes layouts that break
it: without the diodes at the SRAMs (design plan, section Antennas), a net
into an SRAM reached 237 on Metal3. The copy is
made at run time from the kit's deck by three edits. It runs with the
cumulative metal and via limits cut to half, so that the report also
names the gates that come closest, and a gate fails at the kit's own
limit. The check fails on such a gate, on a marker of any other rule, when
an edit does not apply exactly once, on a deck that does not load the cut
limits, does not finish its last rule or exits with an error, and on a
report it cannot read. It writes each marker's rule, cumulative ratio,
share of the limit, place and enclosing cell to
``build/strict_antenna/summary.json``. ``tests/layout/antenna_check.sh``
(``make strict-antenna-test``) draws four gates of 0.2 um2
(``tests/layout/antenna_bad.py``): three on Metal2 plates of 60 um2, with
no diode, with a diode joined on Metal1 and with a diode joined only
through Metal3, and one on a plate of 30 um2 with no diode. It passes only
if the check fails the first and third at 300.8 from Metal2 up, lists the
fourth at 150.8 as under the limit and does not report the second, and if
the check fails on a missing GDS.

The floorplan check (``scripts/check_floorplan.tcl``, ``make
check-floorplan``, in CI) also holds the placed design to the port buffers
of the plan. Every signal port with a load or driver must meet one fixed
buffer, an input buffer of exactly ``sg13g2_buf_4`` marked do-not-touch and
an output buffer of at least that strength, with a do-not-touch pin net, no
more than 20 um from its pin. It fails on run 12's placement (298 ports
without such a buffer) and, with the distance cut to 5 um, on a placement
that meets the plan.

Power checks
------------

``scripts/power_split.py`` (``make power-split``) reads the sign-off's power
report, its power of each instance, the workload's activity and the final
netlist, and writes the power by kind of cell, by clock gate, by unit, by
register group and by SRAM to ``build/power_split``. It fails where the
split recomputed from the instances differs from the report, where an
instance has no kind, where a line of any input cannot be read, and where
the sign-off's power is over the budget of 40.4 mW, 15% below release 1.2.
Run 19 fails it at 47.519 mW. ``tests/power/power_split_break.sh`` (``make
power-split-break``) renames one instance to an unknown pattern, cuts one
line short, and holds an intact table to 1 mW, and passes only if each is
refused.

``tests/power/sram_use.sh`` (``make sram-use``) runs the workload on the
RTL with the locked bench and a counter bound to the top, and writes for
each SRAM its enabled, read and write cycles and the reads whose word the
logic takes up. It fails unless the bench passes, every SRAM reports, the
enabled cycles are the reads and writes, and every traced read lines up with
its consumer. ``tests/power/sram_use_break.sh`` feeds it a missing SRAM, a
trace shifted by one edge and three broken logs.

``tests/unit/run_gates.sh`` (in ``make unit``) checks the clock gates of
the SRAM capture registers and of the symbol output's entries edge by edge.
The SRAM bench compares ``rdata`` with a model of the capture and counts
every rise of the gated clock, which must follow exactly the edges after
reads, or every edge with ``test_en`` high. The ``sym_out`` bench checks each
entry's gate against its own writes and the symbols against the stimulus.
Doctored copies of the RTL, with a capture gate that writes also open and
with entry gates held open, must fail. The first is the mutant that the
sign-off's mutation check leaves alive, since the macro holds its output on
a write and no port shows the extra edge.

``tests/unit/run_ctrl.sh`` (in ``make unit``) builds the control bench
``tests/unit/pkt_ctrl_tb.sv`` with Verilator at ``EQ_TAPS`` 4, 6 and 8. The
bench runs the real top ``siceq`` with stand-ins for the estimator, the user
order, the solver and the pass engine. The stand-in symbols follow from each
user's code, so a packet processed with the wrong descriptor shows both in
its passes and at the south link. The bench ends with the start-offset
sweep, which meets a start of packet with a descriptor of the same tag at
every phase.

Each offset ``k`` from 0 to 8 runs from a core reset, with ``CTRL`` 1 and
``NOISE_VAR`` 0x300. While ``sym_ready`` is low, the one-user packet ``t``
is processed and its output waits at the south link, ``t + 1`` is taken and
waits for that output to drain, and ``f = t + 2`` fills the slot of ``t``
with its descriptor held. Packets ``f + 1`` to ``f + 16`` then find no slot
free and are dropped as overruns, which ``STATUS`` must show. Each is
described in packet order ahead of its first sample, and their descriptors
wait on the north link behind the held descriptor of ``f``. Once ``sym_ready`` rises, ``f`` is taken at the edge
at which ``desc_ready`` rises (cycle ``R``). The header of ``f + 1`` is
taken at ``R + 1`` and its last beat at ``R + 2``, and packet control holds
it from ``R + 3``. The first sample of ``f + 17``, which has the tag of
``f + 1``, enters at ``R + k``. Its start of packet therefore acts before
the descriptor is held for ``k`` up to 2, in the same cycle for ``k`` = 3,
and after it from ``k`` = 4. Two later packets follow, each described 300
cycles ahead of its start.

For every offset, the descriptor of ``f + 1`` must be dropped, so the next
header must be taken within 8 cycles of its last beat. ``t``, ``t + 1``,
``f``, ``f + 17`` and the two later packets must leave with their own
descriptors, and no other packet may leave. ``STATUS`` must then read 6
packets done, 16 dropped packets and 16 dropped descriptors. ``STATUS``
alone does not show a wrong binding, because the descriptor of ``f + 17``
is then dropped in place of that of ``f + 1``. The bench reads the phase at
the inputs of packet control (``desc_held``, ``fill_start`` and
``fill_overrun`` inside the top), and the run fails unless ``R`` and the
entry of ``f + 17`` are as above and all three phases are met. The sweep
adds about 4 s to each run.

With other copies of packet control in place of the RTL, the sweep fails at
these offsets.

====================================  ===============
packet control                        failing offsets
====================================  ===============
RTL                                   none
release 1.8                           0 to 3
RTL with ``start_old`` held at 0      3
====================================  ===============

Release 1.8 drops the descriptor of ``f + 1`` only by its mark, which the
start of ``f + 17`` clears, so it fails whenever that start acts no later
than the cycle in which the descriptor is held.

Running
-------

Run the model self-check from the repository root:

::

   tests/model/run.sh

Build the top-level bench with Verilator. The SRAM models need
``FUNCTIONAL``, and the clock gate needs the kit's cell and UDP models:

::

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   C=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -j 4 -Wno-fatal --top-module siceq_tb -Mdir build/tb/obj -Irtl -DFUNCTIONAL \
     $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     $S/RM_IHPSG13_1P_512x32_c2_bm_bist.v $S/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
     $C/sg13g2_udp.v $C/sg13g2_stdcell.v rtl/siceq_pkg.sv rtl/*.sv tb/siceq_model.sv tb/siceq_tb.sv
   build/tb/obj/Vsiceq_tb +test=workload +period_ns=8.333

The row bench builds the same way with ``--top-module siceq_row_tb`` and
``tests/siceq_row_tb.sv`` in place of the top-level bench. The run list for
``design.json`` is:

::

   "+test=workload", "+test=random +seed=1", "+test=random +seed=2",
   "+test=random +seed=3", "+test=r1", "+test=r2", "+test=r4",
   "+test=errors", "+test=corner", "+test=registers", "+test=weak",
   "+test=test_mode"

Run the four-state check with:

::

   tests/xcheck/run.sh

Results
-------

=======================================  ==================  ==========
figure or run                            result              limit
=======================================  ==================  ==========
``packet_cycles`` (workload)             51,684              60,000
``chain_cycles`` (every run)             2                   3
twelve top-level runs                    all pass
simulation time of the twelve runs       12.5 s              40 s
three row runs                           all pass
line coverage, all runs                  99.7%               90%
branch coverage, all runs                98.2%               90%
mutants caught, all modules              28 of 30            26
mutants caught, control logic            20 of 20            14
four-state reset check                   passes
=======================================  ==================  ==========

The figures come from the sign-off of run 47, at commit 98d8bd0, with the
run list above and the row bench as an extra bench. Its RTL and benches are
those of commit f6bc45b, whose sign-off (run 44) read 99.6% of lines and
98.0% of branches. The difference of one line and one branch was not
traced. The simulation time is the sum of the twelve runs' times at commit
f6bc45b, the fastest of three tries each, measured beside a layout run on a
loaded machine.
