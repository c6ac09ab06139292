# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq routed: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/50_clean_run.png)

The picture is the routed layout of run 50 (release 1.9), 3,188.64 x
910.98 um.

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration of the
four copies in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/).

## Targets and results

Each figure names the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst), and "sign-off" means the `signoff` command.
Run 50 is the flow, sign-off and own checks of release 1.9, which pass
(status below). Rows that still name run 47 were not transcribed from run
50: run 50's own check of the same kind passed, and the figure given is
release 1.8's.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at the slow corner | 8.333 ns | sign-off worst setup slack +0.116 ns over both modes and all corners | 50 |
| hold at both corners | no violation | sign-off worst hold slack +0.060 ns over both modes and all corners | 50 |
| standard cells | about 34,000 (ceiling 68,000) | 43,074 logic cells and flops, 53,931 placed cells with ties, tree, repair, port and ramp buffers and diodes (table below) | 50 |
| `EQ_TAPS` | 4 to 8 | 4 | 04 |
| eight users, three iterations | 60,000 cycles | `packet_cycles` 51,684 | bench `test=workload` |
| sample chain west to east | 3 cycles | `chain_cycles` 2 | every bench run |
| cancellation loop, read to write-back | 40 cycles, odd | 33 cycles at `EQ_TAPS` 4 (35 and 37 above) | pass engine unit bench |
| outline | 3.5 to 1, long edges north and south, frozen at 2,905,000 um2 | 3,188.64 x 910.98 um, 2,904,787 um2 | 50 |
| starting utilization | 52% | 54.1% placed (`check-floorplan`, run 44, whose placement run 47 repeats), 56.7% after the ECO with the macros | 44, 47 |
| west and east pins | same layer and offset | 117 pairs on Metal3, worst offset difference 0.000 um on the LEF and the database | 47, `pin-match` |
| port pins | one buffer at each signal pin; Liberty pin capacitance at most 10 fF (20 fF on `desc_*` and `sym_*`); every output buffer's input ramp within 0.30 ns at the slow corner | 298 fixed `sg13g2_buf_4`; largest signal pin 5.3 fF (232 fF in release 1.0); output buffer input ramps up to 0.162 ns (`smp_e_q[6]`; 1.481 ns in release 1.1) | 47, `port-caps`, `port-ramps` |
| scan | eight chains, balanced | 8 chains of 775 or 776 flops with 16 lockup latches, each ending on `clk_core`, flushed in simulation | 47, `scan-flush` |
| RTL line and branch coverage | 90% | 99.6% and 98.0% | 50, sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 100% (20 of 20) | 50, sign-off `mutants` |
| clock insertion | 2.7 ns | 2.508 ns `clk_core`, 2.396 ns `clk_cfg` at the slow corner | 50, `clock-tree` |
| clock skew at flops | 0.6 ns | 0.500 ns `clk_core`, 0.411 ns `clk_cfg` at the slow corner | 50, `clock-tree` |
| clock slew | 150 ps at typical; 0.19 ns on every clock-path pin (flow constraints) | 74 ps at typical (sign-off); 0.137 ns at the slow corner, worst of 10,909 pins | 47, `clock-tree` |
| power on the workload, typical corner | at most 40.4 mW, 15% below release 1.2 | 34.76 mW, 26.9% below release 1.2's 47.52 mW (run 19) | 50, `power-split` |
| static IR drop | 3% per rail | 0.066%, fed over every TopMetal1 pin; every strap and via within its DC current limit | 47, `ir-current` |
| layers | nothing above TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5; routing, antenna, DRC (main rules) and LVS pass; no TopMetal2 shape | 47, `topmetal2` |
| antennas | the kit's limits: 200 for cumulative metal, 20 for vias, over gate area | no gate at the limit on the final GDS, counting the SRAMs' own metal and gates and a diode or driver only from the metal that joins it; closest 199.8 (99.9%) on two `sg13g2_buf_1` inputs; 636 gates from half the limit up | 50, `strict-antenna` |
| Liberty models | within 50 ps of the routed design's timing, at 0.012 and 0.10 ns of input slew | every arc within 39.5 ps: setup and hold within 21.1 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output within 0.4 ps, in both modes at every corner | 47, `liberty-check` |
| two abutted copies, 0.5 ns between clock pins | setup and hold met on every link; link slew within 0.10 ns, load beyond the pin within 10 fF | setup and hold met on every link in both modes and skew directions (worst hold +0.380 ns with the models, +0.307 ns flat, on the sample chain at the fast corner); load beyond the sending pin at most 5.2 fF; link slew at most 0.043 ns at the slow corner (0.102 ns in release 1.1) | 47, `two-copy` |

Cells by stage and kind in run 50 (from `make cell-counts`; repair
buffers at synthesis are the buffers of ABC's mapping script, which the
floorplan removes, and the port and ramp buffers count as repair buffers):

| stage | logic | flops | clock gates | ties | clock buffers | repair buffers | hold cells | lockup latches | diodes | total | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| synthesis | 36,867 | 6,207 | 46 | 2 | 0 | 45,435 | 33 | 0 | 0 | 88,590 | 1,155,174 |
| floorplan | 36,867 | 6,207 | 46 | 6,804 | 0 | 0 | 0 | 0 | 0 | 49,924 | 805,184 |
| placement | 36,867 | 6,207 | 46 | 1,591 | 0 | 5,025 | 0 | 13 | 0 | 49,749 | 809,255 |
| clock tree | 36,867 | 6,207 | 89 | 1,591 | 2,459 | 5,037 | 501 | 13 | 0 | 52,764 | 870,288 |
| routed | 36,867 | 6,207 | 89 | 1,591 | 2,459 | 5,128 | 614 | 13 | 751 | 53,719 | 877,486 |
| ECO | 36,867 | 6,207 | 89 | 1,591 | 2,459 | 5,305 | 616 | 13 | 784 | 53,931 | 881,875 |

The plan's estimate of about 34,000 cells compares with the 43,074 logic
cells and flops. The sign-off's `synth_cells` (88,590) counts the
synthesized netlist with ABC's buffers. Against run 47 (release 1.8), run
50 has 276 more logic cells and one more flop, the old-descriptor flag of
packet control, and the rest of the difference comes from a new synthesis
and placement, not traced cell by cell.

## Status

**Release 1.9 is the release to use.** It is commit a5a3485: the RTL,
constraints and flow of run 50 and its sign-off record (runs/signoff.csv).
Run 50 ran `make eco NUM_CORES=10` at commit adcc429, whose RTL is that of
commit e0c4a30, in a clean checkout with an empty `build/`, pinned to ten
cores, then `signoff run --record` and every own check on the ECO's
database. The sign-off ended in `SIGNOFF PASS` (29 checks passed, in both
modes at every corner, with the kit's main DRC rules and LVS, setup
+0.116 ns and hold +0.060 ns), and every own check passed. Its record is in
[runs/50_clean_run.rst](runs/50_clean_run.rst). Its release run (run
51, [runs/51_release.rst](runs/51_release.rst)), `signoff run --release`
on run 50's GDS from commit a5a3485, ended in `SIGNOFF PASS` with 30
checks passed, `lock` and `record` among them. The kit's extra DRC rules
were not run on run 50's GDS. `make signoff
NUM_CORES=10` in a checkout of commit a5a3485 rebuilds its layout, since a
run repeats exactly at a fixed thread count.

Release 1.9 drops a held descriptor whose packet started 16 or more starts
of packet before the descriptor was first held, and never binds it to a
later packet of its tag, whether or not that tag is marked (design plan,
section Binding). A start in the cycle in which the descriptor is first
held counts as coming before it. The bench's `sixteen_race` and
`long_race` sections and the control unit bench's start-offset sweep
fail on release 1.8's packet control and pass on release 1.9's.

**Release 1.8** is commit 0bf8f5b: the RTL, constraints and flow of run 47
and its sign-off record. Its release run (run 49,
[runs/49_release.rst](runs/49_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 48 ran the extra DRC rules on its GDS. After
sixteen or more overruns in a row during a south stall, its packet control
binds a packet that starts while the waiting descriptors are taken to the
descriptor of the packet 16 before it, with `STATUS` counts that look
correct, so it is superseded, as is release 1.7, whose RTL is the same.
Release 1.8 puts an antenna diode beside every SRAM input and every cell
input that an SRAM output drives (design plan, section Antennas), and adds
the own check `strict-antenna`, which judges every gate of the final GDS,
the SRAMs' own included, against the kit's limits, counting a diode or a
driver only from the metal that joins it. On run 47's GDS no gate reaches
the limit. The router's own antenna check, which the sign-off runs, does
not judge in this way. Release 1.8 has release 1.7's RTL, constraints,
outline, pins and limits, and draws the same power.

**Release 1.7** is commit 30b39f2: the RTL, constraints and flow of run 44
and its sign-off record. Its release run (run 46,
[runs/46_release.rst](runs/46_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 45 ran the extra DRC rules on its GDS. Its layout
has a net into the symbol SRAM's `A_ADDR[6]` at an antenna ratio of 237
on Metal3, counting a diode or driver only from the metal that joins it,
against the limit of 200, so it is superseded.
Release 1.7 mends release 1.6's judging of tag marks after sixteen or more
starts of packet (design plan, section Binding). Packet control counts the
starts of packet since the held descriptor's packet in 8 bits, up to 255,
and judges from that count, not from 4-bit tag distances, whether a new
descriptor's packet has started and which marks to clear. A descriptor
whose packet started 16 or more starts ago clears no mark, since a mark on
its tag then belongs to a later packet. After two starts with no descriptor
held, the descriptors in between are taken as lost. Sixteen or more
overruns in a row during a south stall then no longer bind later packets
to the descriptors of the packets 16 before them, except a packet that
starts while the waiting descriptors are taken, which release 1.9 mends. The bench's
`overrun_sixteen` and `overrun_long` sections fail on release 1.6's RTL and
pass on release 1.7's, and `malformed_long` covers seventeen lost
descriptors in a row. Release 1.7 draws 34.88 mW on the workload, 0.45 mW
less than release 1.6, at the same outline, pins and limits.

**Release 1.6** is commit 06a12da: the RTL, constraints and flow of run 41
and its sign-off record. Its release run (run 43,
[runs/43_release.rst](runs/43_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 42 ran the extra DRC rules on its GDS. Its packet
control judges marks from 4-bit tag distances, which fails after sixteen
overruns in a row, so it is superseded. Release 1.6 cleared a mark while a
descriptor of a later packet was held, and kept the tag of the latest
start of packet and one bit that told whether the held descriptor's packet
had started. It draws 35.33 mW.

**Release 1.5** is commit 9be1008: the RTL, constraints and flow of run 38
and its sign-off record. Its release run (run 40,
[runs/40_release.rst](runs/40_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 39 ran the extra DRC rules on its GDS. Its packet
control clears a mark by tag distance from the held descriptor, which
fails after fifteen overruns in a row or nine lost descriptors in a row,
so it is superseded. Release 1.5 made a held descriptor clear the marks
of the eight tags before its own and named the older of the two slots
again at each completion, so that a second displacement in a row takes
the older full packet. It draws 34.28 mW.

**Release 1.4** is commit 78e058f: the RTL, constraints and flow of run 35
and its sign-off record. Its release run (run 37,
[runs/37_release.rst](runs/37_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 36 ran the extra DRC rules on its GDS. Its packet
control has the two faults that release 1.5 mends, so it is superseded. Release 1.4 set the
equalizer's decision delay to `min(floor((L + 5) / 2), L - 1)`, so that
`y[n]`, where the channel's first tap puts the wanted chip, lies in the
equalizer window at `EQ_TAPS` 4 and 5, and it marked the tag of every
packet that packet control drops, so that the packets after a stall keep
their own descriptors. It draws 34.29 mW.

**Release 1.3** is commit 8e9270e: the RTL, constraints and flow of run 32
and its sign-off record. Its release run (run 33,
[runs/33_release.rst](runs/33_release.rst)) ended in `SIGNOFF PASS` with 30
checks passed, and run 34 ran the extra DRC rules on its GDS. Its
function has the two faults that release 1.4 mends, so it is superseded. It draws 34.81 mW,
26.8% below release 1.2: its RTL gates the six SRAM capture registers and
the symbol output's queue and word-buffer entries, and its flow swaps the
core clock's tree buffers for `sg13g2_buf_8`, spaces them up to 200 um
apart, splits clock nets over the fanout limit and moves a gated tree's
root beside its gate (the plan's power section, runs 22 to 28). Its ECO
reads the output buffers' input ramps with the sign-off's extraction
before any repair and cuts each over 0.15 ns (runs 31 and 32), as
releases 1.4 to 1.7 do. Runs 24, 26 and 27 were earlier candidates that failed the
sign-off ([runs/27_clean_run.rst](runs/27_clean_run.rst)), and run 28
passed it but failed `port-ramps` by 1 ps
([runs/28_clean_run.rst](runs/28_clean_run.rst)).

The flow has no ECO script or patch that belongs to one layout only. The
routed-database ECO (`flow/eco.tcl`) is a stage of every build. Its step
for late clock pins (`flow/clock_late_sinks.tcl`, commit eb4f7c0, with
the margin of commit 6ad055e) moves only pins later than 2.60 ns, and it
moved three in run 41 and two in run 44.

**Release 1.2** is commit cf43684: the RTL,
constraints and flow of run 19 and its sign-off record. Its release run
(run 20, [runs/20_release.rst](runs/20_release.rst)), `signoff run
--release` on run 19's GDS from that commit, ended in `SIGNOFF PASS` with
30 checks passed, `lock` and `record` among them. It stays buildable from
that commit. Release 1.2 is release 1.1 with one change to the
routed-database ECO: every output buffer whose input ramp is over 0.30 ns
at the slow corner gets a chain of `sg13g2_buf_8` from its driver (run
18), so the slew into an abutted copy stays within the range at which the
models are checked.

**Release 1.1** is commit 6e204b7, whose `make
signoff` builds run 15's layout, with a buffer at every signal pin. Its
release run (run 16) ended in `SIGNOFF PASS` with setup +0.113 ns, hold
+0.017 ns, 903,375 um2 and 47.5 mW, but its two-copy check fails: the slew
into the receiving copy reaches 0.102 ns at the slow corner on
`cfg_w_wdata[7]` and `cfg_w_wdata[14]`, 2 ps over. Release 1.2 costs
17 ps of setup on an internal path, 2,045 um2 and 0.015 mW against it.

**Release 1.0** is commit aca2ab7, whose `make signoff` builds run 12's
layout. Its release run (run 13, [runs/13_release.rst](runs/13_release.rst))
ended in `SIGNOFF PASS` with setup +0.085 ns, hold +0.045 ns, 905,063 um2
of standard cells and 47.7 mW on the workload. Release 1.0's views
fail the port-capacitance, Liberty and two-copy rules that came with
release 1.1 (88 pins over target, up to 232 fF).

The RTL is frozen: later changes need a reason from a report, a review or a
failing test.

What was not run or stays weak:

- The kit's extra DRC rules are left out of the sign-off, as at a release
  of over 10,000 cells. `make extra-drc` runs them in windows with the
  SRAMs as black boxes (run 14 on release 1.0's GDS, run 17 on release
  1.1's, run 21 on release 1.2's, run 34 on release 1.3's, run 36 on
  release 1.4's, run 39 on release 1.5's, run 42 on release 1.6's, run 45
  on release 1.7's, run 48 on release 1.8's, 31 to 62 minutes each on
  five or six cores). They were not run on release 1.9's GDS.
  Every marker of those runs lies on the cut edge of an SRAM abstract, 30
  um inside its outline, where the bare abstract draws the same marker.
  The check now counts such markers as its own and fails on any other, and
  runs 21, 30, 34, 36, 39, 42, 45 and 48 found 19,984 of them and no other, so
  [signoff/pending](signoff/pending) is empty. Below Metal4 the SRAMs are
  checked only within 30 um of their outlines, since their inside is the
  kit's own layout.
- The kit's density rules are not run, because the chip fills the metal and
  active layers (design plan, section Fill).
- The Liberty models leave out the constraints' derates (integration
  guide).
- The ECO cannot time the nets that it adds: they carry no extracted load
  until its route, and its estimate after the route read 0.192 ns of
  worst output ramp in run 47 where the sign-off's extraction reads
  0.162 ns (0.211 and 0.165 ns in run 44). It therefore cuts the output
  ramps with the extraction before any repair, at half the limit, since a new net routed beside an old one
  can double that ramp's load (run 31). Only `port-ramps`, after the
  sign-off, judges the ramps with the final extraction; a miss there
  needs another ECO round by hand.
- Release 1.9's worst setup slack is +0.116 ns and its worst hold slack
  +0.060 ns at sign-off (run 50). The paths behind them were not read for
  this record. Hold lies near the ECO's 0.05 ns hold margin, so hold margin
  is thin.
- `clk_core` insertion is 2.508 ns and skew 0.500 ns at the slow corner in
  run 50, and `clk_cfg` insertion 2.396 ns and skew 0.411 ns, against the
  2.7 and 0.6 ns limits. Run 50's ECO moved no late clock pin. In runs 41,
  44 and 47 the tree builder fed the reset
  synchronizers beside the `clk_cfg` pin from a leaf 1.4 to 1.9 mm to the
  west, and the tree step itself does not prevent that. Only the ECO's
  step for late clock pins mends it, within 60 um and onto a register that
  arrives by 2.59 ns.
- Run 47's clock network draws 12.1 mW, as run 44's, against 12.6 mW in
  run 41 and 11.6 mW in run 38. The tree builder's choices were not traced
  further.
- Antenna margin is thin on nets that the router repaired. The closest
  gates of run 50 are at 199.8, 99.9% of the limit, on two `sg13g2_buf_1`
  inputs, and 636 gates are at half the limit or over (452 and 198.6 in
  run 47). The router's antenna repair works to the
  limit itself, with no ratio margin, and a margin there was not tried.
- SRAM inputs that a tie cell drives (1,069 in run 47) have no diode of
  their own (design plan, section Antennas), and only the strict antenna
  check judges them. Its 8 gates inside SRAMs at half the limit or over,
  at 124.3 to 131.2, were not traced to their pins.
- The strict antenna check names each gate by its place and the cell that
  holds it, not by its net.
- The sign-off's coverage reads 99.6% of lines and 98.0% of branches in
  run 50, as in run 44, against 99.7% and 98.2% in run 47 with run 44's
  RTL and benches. The difference was not traced.
- Run 50's detailed route took about 40 minutes. Run 47's took 75 minutes, 42 of them in four rounds of
  the router's own antenna repair after the first route, each with a
  detailed route of its own. Why the router needed four rounds was not
  traced.
- Run 35 had 625 more logic cells than run 32. The tag marks account for
  some tens of them. The rest was not traced cell by cell. Run 38 has 64
  more than run 35, 60 of them in packet control, run 41 has 102 fewer
  than run 38 and 12 more flops, and run 44 has 160 more than run 41 and
  10 more flops. Run 44's placement added 791 more repair buffers than run
  41's, which was not traced.
- Packet control counts the starts since the held descriptor's packet up
  to 255 (design plan, section Binding). A stall that drops 255 or more
  packets while one descriptor is held leaves the count at 255, and the
  descriptors that it released can then be judged against the wrong
  packets. After two starts with no descriptor held, the descriptors in
  between are taken as lost. A descriptor that arrives 16 or more packets
  late with none held meanwhile, which the integration guide's
  8,000-cycle limit rules out, is then taken for one of the last 15
  packets or the next, and can bind the wrong packet. Two starts in one
  gap between the descriptors that a stall releases, which only short
  packets can cause, have the same effect. No test covers these cases,
  nor descriptors out of packet order. The lost-mark and other binding
  sections always begin at the same tags, so their seed changes only the
  data.
- `overrun_sixteen` and `overrun_long` take the descriptor of `f + 1`
  about 800 cycles before the first packet after the stall starts.
  `sixteen_race` starts `f + 17` in the cycle in which the last beat of
  the descriptor of `f + 1` is taken, two cycles after `f` is taken, and
  `long_race` starts `f + 34` 30 cycles after `f` is taken. Each tries
  that one offset with one seed. Both require each dropped descriptor to
  go within 8 cycles of the one before, a bound of the bench's own, and
  with release 1.8's packet control they stop at that check, before any
  soft symbol is compared.
- `overrun_stall` sends `f` only once the output of `t` is offered, since
  the ports do not show when `t`'s slot is free, and it checks which
  packets leave and the final `STATUS`, not that each of the fifteen
  dropped descriptors goes as soon as it is held. `overrun_sixteen` and
  `overrun_long` check that each later descriptor is taken within the 300
  cycles before its packet starts.
- The sign-off takes at most twelve bench runs, so the `single_path`,
  `stall`, `cut_short`, `lost_mark_reset`, `lost_mark_malformed`,
  `second_displacement`, `overrun_stall`, `malformed_run`,
  `late_after_reset`, `overrun_sixteen`, `overrun_long`,
  `malformed_long`, `sixteen_race` and `long_race` tests are sections at
  the end of the `corner`, `r1`, `errors`, `r4`, `errors`, `corner`, `r2`,
  `r1`, `corner`, `r2`, `corner`, `r1`, `test_mode` and `registers` runs,
  and also run alone under their own plusargs.
  In `stall`, one-user packets arrive every 2,148 to 2,448 cycles against
  about 2,430 cycles of processing each, so after the stall one packet
  can still be dropped as an overrun. The test checks that every packet
  that leaves carries its own descriptor and that each dropped packet's
  descriptor is dropped, not which packets are dropped.
- Runs 26 and 27 repaired in the ECO against placement estimates, because
  the fanout split that the ECO shares with the tree step re-estimated the
  parasitics. Commit d592363 keeps the ECO on the sign-off's extraction.
- When a soft symbol mismatches, the bench prints a second, spurious
  mismatch report after the first, because its failure routine does not
  return. User tags are unique only within a section, so such a report can
  name an older packet of the same run as the owner of a tag.
- The sign-off's mutation check leaves two mutants of release 1.7's RTL
  alive, both of which it proves equivalent at the ports. One opens the
  capture gate of `sram_tap` on writes too, and the macro holds its output
  on a write, so no port shows it; the own unit bench
  `tests/unit/run_gates.sh` counts the gated clock's edges and fails on it.
  The other inverts the clock of the energy register's gate of user 0,
  which loads half a cycle early from a source that is then steady; no
  own bench catches it, and static timing would (verification guide,
  Mutation check).
- The tree step's clock slew estimate (Metal4 RC) cannot judge the
  0.19 ns clock-path limit. Run 27 missed it by 3 ps on one clock gate's
  output, which the root move of commit c254dc8 mends, and run 44's worst
  clock-path slew is 0.144 ns at the slow corner (0.169 ns in run 41).
- The sign-off's record of its inputs lists the bench files of
  `design.json` but not the include files that they share. Its `inc` key
  is a list of include folders and its `data` key a list of read files,
  and neither puts a file into the record (both tried).

## Building

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the
sign-off command `signoff`, which is the project's sign-off. Only a run that
ends in `SIGNOFF PASS` is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model check, unit benches, the guide tables' break test, four-state reset check in Icarus, the strict antenna check's break test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the flow each, into `build/flow/` |
| `make eco` | the routed-database ECO on a copy of the routed variant, timed with the sign-off command's extraction |
| `make signoff` | the whole flow to GDS, the ECO, the full `signoff run` on the ECO's GDS with `--record` (it rewrites `runs/signoff.csv`), then the own checks (below); `NUM_CORES` (8) sets the flow's and the sign-off's threads |
| `make own-checks` | every own check below on the routed design and the sign-off's parasitics and current files |
| `make views` | the hand-off views in `build/views` (below) |
| `make cell-counts` | cells by kind at every stage of the flow and after the ECO |
| `make guide-tables GUIDE_RUN=N GUIDE_RELEASE=X.Y` | the integration guide's figure tables from one run's checks, into `doc/guide`; it stops on a missing or failed summary, and `make guide-tables-break` shows ten bad inputs stopped |
| `make strict-antenna` | the antenna ratios of every gate on the final GDS, SRAMs included, a diode counting only from the metal that joins it, listing the gates from half the limit up (`STRICT_ANTENNA_GDS`, `STRICT_ANTENNA_THREADS`), about 30 minutes; one of the own checks |
| `make extra-drc` | the kit's extra DRC rules on the final GDS in windows, six at a time, with the SRAMs as black boxes (`EXTRA_DRC_GDS`, `EXTRA_DRC_CPUS`), about an hour; `make extra-drc-test` shows it failing on a drawn bad layout |

The own checks cover what the sign-off command does not measure. Each has
been seen to fail on a bad input.

| check | script | fails when |
| --- | --- | --- |
| `clock-tree` | `scripts/clock_tree.tcl` | insertion over 2.7 ns or skew over 0.6 ns at any corner, a clock network pin's slew over 0.19 ns at any corner in either mode, or a clock pin's slew over 0.15 ns at the typical corner |
| `ir-current` | `scripts/ir_current.tcl` | a supply wire or via carries more than the technology LEF's DC current limit |
| `held-words` | `scripts/held_words.py` | a bit of the two held words of the clock crossing has a reset |
| `scan-flush` | `scripts/scan_flush.py` | a chain's output in a shift simulation of the final netlist is not its input delayed by its flop count |
| `scan-flush-break` | `tests/scan/break_check.sh` | the scan flush passes on a copy with one chain broken |
| `topmetal2` | `scripts/topmetal2.py` | a TopMetal2 line wider than 5 um runs beside another closer than 5 um for over 50 um, or the check passes a drawn bad layout |
| `strict-antenna` | `scripts/strict_antenna.py` | a gate's cumulative metal or via ratio is at or over the kit's limit without a diode (200 and 20), counting the SRAMs' own metal and gates and a diode or driver only from the metal that joins it, or the deck's edits do not apply, or its run or report cannot be read |
| `strict-antenna-test` | `tests/layout/antenna_check.sh` | the strict antenna check passes a drawn gate with no diode or one whose diode only Metal3 joins, fails a gate at 75% of the limit, reports a gate whose diode Metal1 joins, or passes a missing GDS |
| `pin-match` | `scripts/views/pin_match.py` | a west pin has no east partner on the same layer and offset, on the LEF or the database, or a pin lies off its edge |
| `path-groups` | `scripts/path_groups.tcl` | a setup or hold slack is negative in any group (register to register per clock pair, port, SRAM and clock-gate paths, and in `func` the same without scan-only paths), an expected group is empty, or a session does not finish |
| `path-groups-break` | `tests/timing/path_groups_break.sh` | the path groups pass with the core clock cut to 7.833 ns |
| `port-ramps` | `scripts/port_ramps.tcl` | the buffer that drives an output port sees over 0.30 ns of input slew at the slow corner in `func` mode (`flow/eco.mk`), an output is not driven by a one-input buffer, or a pin has no slew |
| `port-ramps-break` | `tests/timing/port_ramps_break.sh` | the port ramps pass with 1 pF of extra wire ahead of the `cfg_e_req` buffer |
| `port-caps` | `scripts/views/port_caps.py` | a signal pin of a Liberty model is over 10 fF (20 fF on `desc_*` and `sym_*`) |
| `liberty-check` | `scripts/views/liberty_check.py` | an arc of a Liberty model differs from full timing of the routed design by more than 50 ps, at 0.012 or 0.10 ns of input slew |
| `two-copy` | `scripts/views/two_copy.py` | a link between two abutted copies misses setup or hold with 0.5 ns between their clock pins, with the models or flat, or in flat timing a link pin's slew is over a Liberty or constraint limit or over 0.10 ns into the receiving copy, or a link's load is over its driver's limit or over 10 fF beyond the sending pin |
| `power-split` | `scripts/power_split.py` | the sign-off's power is over the budget of 40.4 mW, the split recomputed from the instances differs from the report, an instance has no kind, or an input line cannot be read |
| `power-split-break` | `tests/power/power_split_break.sh` | the split passes a table with an unknown instance, a cut line, or a budget of 1 mW |
| `sram-use` | `tests/power/sram_use.sh` | the workload fails on the RTL, an SRAM does not report its enabled, read, write and used cycles, or the counts do not add up |
| `sram-use-break` | `tests/power/sram_use_break.sh` | the count passes a missing SRAM, a trace shifted by one edge or a broken log |
| `views-tests` | `tests/views/*_break.sh` | `pin-match`, `port-caps`, `liberty-check` or `two-copy` passes a doctored input |
| `xcheck` (in CI) | `tests/xcheck/run.sh` | a control output is unknown after reset in a four-state simulation |

## Hand-off views

`make views` builds the views for the chip's integrator from the ECO's
database and the sign-off's parasitics. The integration guide says how to
use each and how accurate it is.

| file in `build/views` | contents |
| --- | --- |
| `siceq.gds` | the routed layout |
| `siceq.v`, `siceq.pg.v` | the final netlist without and with supply pins |
| `siceq.lef` | LEF abstract: outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1 |
| `siceq_MODE_CORNER.lib` | Liberty models in `func` and `shift` mode at `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C` |
| `siceq_CORNER.spef` | the sign-off's parasitics at each corner |
| `siceq_func.sdc`, `siceq_shift.sdc` | the block's constraints for integration |
| `siceq.pins` | every pin by edge, in order, with layer and offset |

The views are built, not committed.

Make `build/` a link to a folder under `/var/cache` if you want the results
to outlive the checkout. Every stage reruns only when the content of its
inputs changes.
