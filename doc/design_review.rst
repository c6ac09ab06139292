Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. A second review of the same kind followed
(rows S1 to S5). Each row gives the failing case, its severity, the fix that
the specification now holds, and the test or run that covers it. A row whose
test does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - Descriptors bound to packets by order. A core reset after a packet
       started, or a packet dropped on one side and counted on the other,
       shifted the pairing of every later packet, and nothing could notice.
     - The chain carries a 4-bit packet tag with the start of packet, and a
       packet is processed only with the descriptor of the same tag. Stale,
       late and unmatched descriptors and packets are dropped and counted by
       the binding rules of the plan.
     - Bench run ``r1``: core reset in mid-fill, a dropped packet, early, late
       and stale descriptors, every later packet checked against the model.
   * - R2
     - serious
     - Configuration crossed as a held word with a toggle. After an even
       number of writes a core reset left the core on its defaults while the
       register read back the written value, and a configuration reset
       during a capture gave a mix of old and default bits.
     - Four-phase request and acknowledge in each direction. The core fetches
       after its own reset and when processing of each packet begins. A reset
       returns only its own half of the handshake to idle.
     - Bench run ``r2``: core reset alone after one and after two writes, a
       configuration reset during a fetch, each followed by a checked packet.
   * - R3
     - serious
     - The loop budget summed to an even count, so most write-backs of a pass
       fell on a read of the same single-port buffer.
     - The read-to-write latency is fixed and odd, with a pad register where
       the sum is even, and at most 40 cycles.
     - RTL assertion that no chip buffer is read and written in one cycle,
       live in every bench run. Unit bench of the pass engine printing the
       latency at each ``EQ_TAPS`` from 4 to 8.
   * - R4
     - moderate
     - Asynchronous port resets. A reset falling just before a clock edge
       cleared the input register while the detector still saw
       ``desc_ready`` high and counted its beat as taken.
     - Each reset synchronizer asserts and releases on clock edges, so a port
       stops accepting at the edge at which its logic enters reset.
     - Bench run ``r4``: each reset alone with ``desc_valid`` and
       ``sym_ready`` high, and an access in the first cycle after each reset.
   * - R5
     - moderate
     - The register port returned its own or the eastern acknowledge by the
       current address, so a new address for copy 0 after a read of copy 3
       ended the handshake early and the next read took old data.
     - Each copy returns the OR of its own and the eastern acknowledge and
       read data, and drives zero unless it claimed the request.
     - Row bench: four copies, every strap, reads and writes alternating
       between copies 3 and 0, every read value checked.
   * - R6
     - moderate
     - Unreset chain stages were said to flush in three cycles, but a stale
       beat crosses a row of four in about 12.
     - Each reset lasts at least 16 cycles of both clocks with both running,
       and the four copies are reset together at power-up.
     - Row bench from a random start with resets at the minimum length, and
       the four-state reset check in Icarus (``make xcheck``).
   * - R7
     - moderate
     - The plan took 14 um2 a cell, but the kit has no adder cell and its
       scan flop is 63.5 um2.
     - About 18 um2 a cell, so the core at 52% is about 2.58 mm2.
     - Cell area and flop count of the first synthesis, recorded in the run
       records with the floorplan derived from them.
   * - R8
     - moderate
     - Hold between two abutted copies had no budget, with about -0.18 ns of
       slack at the insertion and skew limits.
     - Inputs of the sample chain, register port and scan chains from an
       abutted copy have a minimum input delay of -0.5 ns, and outputs to
       one a minimum output delay of 0 ns (superseded by S2, which sets the
       allowance).
     - The two-copy check (``make two-copy``), with the Liberty models and
       flat.
   * - R9
     - minor
     - The register port latency was stated as one stage and as two.
     - One register stage per copy in each direction.
     - Part of the row bench (acknowledge after ``2k + 3`` cycles).
   * - R10
     - minor
     - At one complex product a cycle a solve takes about 200 cycles, so
       solving every user before the first pass cost about 400 cycles more.
     - The strongest user is solved before the first pass and the rest during
       it.
     - The workload run's ``packet_cycles``.
   * - R11
     - minor
     - The tap store's clock-to-data time was given as that of the 512-word
       macros.
     - Figures corrected to 5.3 ns.
     - None needed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - Scan chains are stitched by location, so a chain can end in copy 0 on
       a ``clk_cfg`` flop and continue in copy 1 on a ``clk_core`` flop. With
       both pins driven together, the small ``clk_cfg`` tree launches long
       before the large ``clk_core`` tree captures, and one bit is lost on
       every shift. A single-copy shift simulation does not see it.
     - Every chain ends in a lockup latch ahead of ``scan_e_so``, clocked by
       the last flop's clock and open while that clock is low. The scan links
       between copies are part of the two-copy hold check in shift mode.
     - Every chain ends in a ``sg13g2_dllrq_1`` latch at the east edge
       (scan stitching in the flow). The two-copy check (``make two-copy``)
       times the scan links in shift mode at every corner with the shift
       models and flat.
   * - S2
     - moderate
     - Hold between abutted copies counted only the macros' own trees. At the
       fast corner about 0.08 ns remains for the arrival difference between
       two clock pins 3 mm apart on the chip, which a chip tree cannot meet,
       and an abutted macro has no room for hold buffers.
     - The two-copy check applies a chip-level skew allowance of 0.5 ns
       between neighbouring clock pins, and the chain links get the minimum
       delay for it at every corner.
     - The constraints give the links' inputs -0.5 ns of minimum input
       delay (derived in the plan under "Two abutted copies"), and the
       two-copy check (``make two-copy``) applies 0.5 ns between the clock
       pins in both directions.
   * - S3
     - moderate
     - "Packet start" could mean the first sample or the start of processing.
       With back-to-back packets, a fetch at the next packet's first sample
       would change the settings of the packet being estimated.
     - The configuration is fetched when processing of a packet begins and is
       held until its last pass ends.
     - Bench run ``r2``: a configuration write while a packet is processed.
   * - S4
     - moderate
     - After a core reset in mid-descriptor, the detector's held user beat
       could be parsed as a header, and a false tag could bind the next
       packet to wrong codes.
     - Bit 31 of every beat is 1 in a header and 0 in a user beat. After a
       reset the parser discards beats until a header arrives.
     - Bench runs ``r4`` and ``errors``.
   * - S5
     - moderate
     - A reset of one domain could change a held word while the other domain
       captured it, leaving a mixture such as an iteration count of 0.
     - Both held words are registers without reset, loaded only when a new
       request is served and before its acknowledge rises. Only handshake
       state and source registers are reset.
     - Bench run ``r2`` (a configuration reset during a fetch), and
       ``scripts/held_words.py`` (``make held-words``), which fails unless
       each of the 54 held bits in the final netlist has its reset pin tied
       high.

No requirement was eased by either review.
