# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq routed: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/19_clean_run.png)

The picture is the routed layout of run 19 (release 1.2), 3,188.64 x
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
Run 19 is the `make signoff` of release 1.2 (status below).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at the slow corner | 8.333 ns | sign-off worst setup slack +0.096 ns over both modes and all corners; the functional logic's own margin, scan paths left out, is also +0.096 ns | 19, `path-groups` |
| hold at both corners | no violation | sign-off worst hold slack +0.017 ns over both modes and all corners, on the scan link `scan_w_si[7]` in shift mode at the fast corner; +0.050 ns in functional mode | 19 |
| standard cells | about 34,000 (ceiling 68,000) | 42,802 logic cells and flops, 52,769 placed cells with ties, tree, repair, port and ramp buffers and diodes (table below) | 19 |
| `EQ_TAPS` | 4 to 8 | 4 | 04 |
| eight users, three iterations | 60,000 cycles | `packet_cycles` 51,732 | bench `test=workload` |
| sample chain west to east | 3 cycles | `chain_cycles` 2 | every bench run |
| cancellation loop, read to write-back | 40 cycles, odd | 35 cycles | pass engine unit bench |
| outline | 3.5 to 1, long edges north and south, frozen at 2,905,000 um2 | 3,188.64 x 910.98 um, 2,904,787 um2 | 19 |
| starting utilization | 52% | 52.1% at the floorplan, 57.5% after the ECO with the macros | 19 |
| west and east pins | same layer and offset | 117 pairs on Metal3, worst offset difference 0.000 um on the LEF and the database | 19, `pin-match` |
| port pins | one buffer at each signal pin; Liberty pin capacitance at most 10 fF (20 fF on `desc_*` and `sym_*`) | 298 fixed `sg13g2_buf_4`, at most 6.88 um from their pins; largest signal pin 5.3 fF (232 fF in release 1.0); every output buffer's input ramp within 0.30 ns at the slow corner (worst 0.292 ns; 1.481 ns in release 1.1) | 19, `port-caps`, `port-ramps` |
| scan | eight chains, balanced | 8 chains of 778 and 779 flops with 13 lockup latches, flushed in simulation | 19, `scan-flush` |
| RTL line and branch coverage | 90% | 99.4% and 97.9% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 95% (19 of 20) | sign-off `mutants` |
| clock insertion | 2.7 ns | 2.50 ns `clk_core`, 2.44 ns `clk_cfg` at the slow corner | 19, `clock-tree` |
| clock skew at flops | 0.6 ns | 0.492 ns `clk_core`, 0.525 ns `clk_cfg` at the slow corner | 19, `clock-tree` |
| clock slew | 150 ps at typical; 0.19 ns on every clock-path pin (flow constraints) | 93 ps at typical; 0.141 ns at the slow corner, worst of 10,753 pins | 19, `clock-tree` |
| power on the workload, typical corner | release 1.3: at most 40.4 mW, 15% below release 1.2 | 47.52 mW in run 19 (release 1.2); 34.85 mW in run 24 and 34.92 mW in run 26, the release 1.3 candidate, which is not signed off (status below) | 19, 24, 26, `power-split` |
| static IR drop | 3% per rail | 0.093%, fed over every TopMetal1 pin; every strap and via within its DC current limit | 19, `ir-current` |
| layers | nothing above TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5; routing, antenna, DRC (main rules) and LVS pass; no TopMetal2 shape | 19, `topmetal2` |
| Liberty models | within 50 ps of the routed design's timing, at 0.012 and 0.10 ns of input slew | every arc within 39.5 ps: setup and hold within 21.0 ps at 0.012 ns and 39.5 ps at 0.10 ns of input slew, clock to output within 0.4 ps, in both modes at every corner | 19, `liberty-check` |
| two abutted copies, 0.5 ns between clock pins | setup and hold met on every link; link slew within 0.10 ns, load beyond the pin within 10 fF | setup and hold met on every link in both modes and skew directions (worst hold +0.510 ns with the models, +0.428 ns flat, fast corner); load beyond the sending pin at most 5.1 fF at the slow corner; link slew at most 0.050 ns at the slow corner (0.102 ns in release 1.1) | 19, `two-copy` |

Cells by stage and kind in run 19 (from `make cell-counts`; repair
buffers at synthesis are the buffers of ABC's mapping script, which the
floorplan removes, and the port and ramp buffers count as repair buffers):

| stage | logic | flops | clock gates | ties | clock buffers | repair buffers | hold cells | lockup latches | diodes | total | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| synthesis | 36,572 | 6,230 | 28 | 2 | 0 | 45,420 | 23 | 0 | 0 | 88,275 | 1,154,699 |
| floorplan | 36,572 | 6,230 | 28 | 6,866 | 0 | 0 | 0 | 0 | 0 | 49,696 | 800,029 |
| placement | 36,572 | 6,230 | 28 | 1,595 | 0 | 4,971 | 0 | 13 | 0 | 49,409 | 803,329 |
| clock tree | 36,572 | 6,230 | 65 | 1,595 | 2,501 | 4,982 | 340 | 13 | 0 | 52,298 | 898,400 |
| routed | 36,572 | 6,230 | 65 | 1,595 | 2,501 | 5,040 | 518 | 13 | 108 | 52,642 | 902,800 |
| ECO | 36,572 | 6,230 | 65 | 1,595 | 2,501 | 5,143 | 521 | 13 | 129 | 52,769 | 905,420 |

The plan's estimate of about 34,000 cells compares with the 42,802 logic
cells and flops. The sign-off's `synth_cells` (88,275) counts the
synthesized netlist with ABC's buffers. After the ECO, run 19 has 113
fewer hold cells and 48 fewer clock buffers than run 12 (release 1.0). Its
ECO added no buffer to the tree and 86 ramp buffers ahead of the output
buffers.

## Status

siceq is **signed off at release 1.2** by run 19, the `make signoff` of
release 1.2 on 8 threads. It ran once in a clean checkout of commit 3fb7112
with an empty `build/`, from synthesis to the own checks, and ended in
`SIGNOFF PASS` (29 checks passed, `lock` among them, in both modes at every
corner, with the kit's main DRC rules and LVS, setup +0.096 ns and hold
+0.017 ns). Every own check passed on its database. Its record is in
[runs/19_clean_run.rst](runs/19_clean_run.rst), and
[runs/signoff.csv](runs/signoff.csv) holds its figures.

**Release 1.3**, the power recovery, is **not signed off**. Its RTL gates
the six SRAM capture registers and the symbol output's queue and
word-buffer entries, and its flow swaps the core clock's tree buffers for
`sg13g2_buf_8` (the plan's power section, runs 22 and 23). Run 24, one
`make signoff` from a clean checkout of commit 1c961e1, drew 34.85 mW on
the workload, 27% below release 1.2 and within the 40.4 mW budget, with
hold met, but ended in `SIGNOFF FAIL` on two items
([runs/24_clean_run.rst](runs/24_clean_run.rst)):

- setup -0.646 ns on the scan input `scan_w_si[7]` into
  `u_rst_status.stage[0]`, whose two delay cells from the flow's hold
  repair the ECO could not touch, and -0.013 ns on an equalizer path
  (`u_pass_engine.u_equalizer.weight_i[3]` to `iq_low[23]`);
- nine root buffers of small gated trees over the fanout limit of 8 (16
  and 32), which the 200 um buffer spacing brought, with 46 clock-path
  pins over the 0.19 ns slew limit behind them in the own clock check.

Commit ac74c86 lets the ECO shorten the delay cells on a failing setup
path while hold stays met, and commit 61b6412 splits every clock net over
the fanout limit after the tree is built (run 25, on run 24's placement).
Run 26 repeated run 24's ECO with both on run 24's routed design
([runs/26_eco_restart.rst](runs/26_eco_restart.rst)). The fanout limit
then held and the power was 34.92 mW, but setup still missed on five
endpoints: -0.173 ns on the scan input, whose second delay cell the ECO
could not shorten, and up to -0.064 ns on estimator and equalizer paths,
against the +0.05 ns bar. What is left for release 1.3 is the scan chain's
start far from its pin, the functional paths' setup margin, and then a
clean `make signoff` of the current commit, its release run and the extra
DRC rules on its GDS.

**Release 1.2** is commit cf43684: the RTL,
constraints and flow of run 19 and its sign-off record. Its release run
(run 20, [runs/20_release.rst](runs/20_release.rst)), `signoff run
--release` on run 19's GDS from that commit, ended in `SIGNOFF PASS` with
30 checks passed, `lock` and `record` among them. Release 1.2 is release
1.1 with one change to the routed-database ECO: every output buffer whose
input ramp is over 0.30 ns at the slow corner gets a chain of
`sg13g2_buf_8` from its driver (run 18), so the slew into an abutted copy
stays within the range at which the models are checked.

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
  1.1's, run 21 on release 1.2's, about 55 minutes each on six cores).
  Every marker of those runs lies on the cut edge of an SRAM abstract, 30
  um inside its outline, where the bare abstract draws the same marker.
  The check now counts such markers as its own and fails on any other, and
  re-reading run 21 found 19,984 of them and no other, so
  [signoff/pending](signoff/pending) is empty. Below Metal4 the SRAMs are
  checked only within 30 um of their outlines, since their inside is the
  kit's own layout.
- The kit's density rules are not run, because the chip fills the metal and
  active layers (design plan, section Fill).
- The Liberty models leave out the constraints' derates (integration
  guide).
- The ECO cuts only the output ramps over 0.30 ns, so four port groups
  lie within 25 ps of that limit in run 19 (`cfg_e_addr[2]` at 0.292 ns).
  A later change to the routing near those nets can take one over, and
  `port-ramps` then fails.
- Run 19's worst setup path, inside the pass engine, lost 17 ps against
  run 15 in the ECO, though it has no ramp buffer. The cause was not
  traced. In run 24 the worst setup path is the scan input `scan_w_si[7]`,
  set by the flow's hold repair at global route, and the ECO did not move
  it (-0.68 ns at its start, -0.64 ns after its repair, both with the
  sign-off's extraction).
- The worst hold slack of release 1.2, +0.017 ns, is the scan link
  `scan_w_si[7]` into `u_rst_status.stage[0]` in shift mode at the fast
  corner. The ECO now repairs hold in shift mode as well (commit 2927a3f),
  and run 24's worst hold is +0.054 ns.
- `clk_cfg` skew is 0.525 ns in run 19 and 0.495 ns in run 24 at the slow
  corner, against the 0.6 ns limit.
- The sign-off's mutation check leaves one mutant of release 1.3's RTL
  alive: the capture gate of `sram_tap` also opened by writes. The macro
  holds its output on a write, so no port shows it. The own unit bench
  `tests/unit/run_gates.sh` counts the gated clock's edges and fails on it.
- The tree step's fanout split (commit 61b6412) was tried only at the tree
  step. Whether it also brings the clock-path slews behind those roots
  under 0.19 ns is known only after routing and the sign-off's extraction.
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
| `make ci` | the test command (CI runs it through `.ci/run`): model check, unit benches, four-state reset check in Icarus, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the flow each, into `build/flow/` |
| `make eco` | the routed-database ECO on a copy of the routed variant, timed with the sign-off command's extraction |
| `make signoff` | the whole flow to GDS, the ECO, the full `signoff run` on the ECO's GDS with `--record` (it rewrites `runs/signoff.csv`), then the own checks (below); `NUM_CORES` (8) sets the flow's and the sign-off's threads |
| `make own-checks` | every own check below on the routed design and the sign-off's parasitics and current files |
| `make views` | the hand-off views in `build/views` (below) |
| `make cell-counts` | cells by kind at every stage of the flow and after the ECO |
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
