# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq routed: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/12_clean_run.png)

The picture is the routed layout of run 12 (commit 2d140bd), 3,188.64 x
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
Run 12 is one `make signoff` from a clean checkout of commit 2d140bd.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at the slow corner | 8.333 ns | sign-off worst setup slack +0.085 ns over both modes and all corners | 12 |
| hold at both corners | no violation | sign-off worst hold slack +0.045 ns over both modes and all corners | 12 |
| standard cells | about 34,000 (ceiling 68,000) | 42,802 logic cells and flops, 52,800 placed cells with ties, tree, repair and diodes (table below) | 12 |
| `EQ_TAPS` | 4 to 8 | 4 | 04 |
| eight users, three iterations | 60,000 cycles | `packet_cycles` 51,732 | bench `test=workload` |
| sample chain west to east | 3 cycles | `chain_cycles` 2 | every bench run |
| cancellation loop, read to write-back | 40 cycles, odd | 35 cycles | pass engine unit bench |
| outline | 3.5 to 1, long edges north and south, frozen at 2,905,000 um2 | 3,188.64 x 910.98 um, 2,904,787 um2 | 12 |
| starting utilization | 52% | 52.1% at the floorplan, 57.5% after routing with the macros | 12 |
| west and east pins | same layer and offset | 117 pairs on Metal3, worst offset difference 0.000 um on the LEF and the database | 12, `pin-match` |
| scan | eight chains, balanced | 8 chains of 778 and 779 flops with 13 lockup latches, flushed in simulation | 12, `scan-flush` |
| RTL line and branch coverage | 90% | 99.4% and 97.9% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 95% (19 of 20) | sign-off `mutants` |
| clock insertion | 2.7 ns | 2.50 ns `clk_core`, 2.37 ns `clk_cfg` at the slow corner | 12, `clock-tree` |
| clock skew at flops | 0.6 ns | 0.432 ns `clk_core`, 0.408 ns `clk_cfg` at the slow corner | 12, `clock-tree` |
| clock slew | 150 ps at typical; 0.19 ns on every clock-path pin (flow constraints) | 102 ps at typical; 0.156 ns at the slow corner, worst of 10,833 pins | 12, `clock-tree` |
| static IR drop | 3% per rail | 0.091%, fed over every TopMetal1 pin; every strap and via within its DC current limit | 12, `ir-current` |
| layers | nothing above TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5; routing, antenna, DRC (main rules) and LVS pass; no TopMetal2 shape | 12, `topmetal2` |
| Liberty models | within 50 ps of the routed design's timing | every arc within 4.1 ps (clock to output), in both modes at every corner | 12, `liberty-check` |
| two abutted copies, 0.5 ns between clock pins | setup and hold met on every link | no link missed; worst hold +0.453 ns with the models and +0.396 ns flat (fast corner), worst setup +0.465 and +0.256 ns (slow corner) | 12, `two-copy` |

Cells by stage and kind in run 12 (from `make cell-counts`; repair
buffers at synthesis are the buffers of ABC's mapping script, which the
floorplan removes):

| stage | logic | flops | clock gates | ties | clock buffers | repair buffers | hold cells | lockup latches | diodes | total | area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| synthesis | 36,572 | 6,230 | 28 | 2 | 0 | 45,420 | 23 | 0 | 0 | 88,275 | 1,154,699 |
| floorplan | 36,572 | 6,230 | 28 | 6,866 | 0 | 0 | 0 | 0 | 0 | 49,696 | 800,029 |
| placement | 36,572 | 6,230 | 28 | 1,595 | 0 | 4,952 | 0 | 13 | 0 | 49,390 | 801,999 |
| clock tree | 36,572 | 6,230 | 65 | 1,595 | 2,528 | 4,963 | 448 | 13 | 0 | 52,414 | 900,089 |
| routed | 36,572 | 6,230 | 65 | 1,595 | 2,528 | 5,036 | 628 | 13 | 92 | 52,759 | 904,553 |
| ECO | 36,572 | 6,230 | 65 | 1,595 | 2,549 | 5,045 | 634 | 13 | 97 | 52,800 | 905,063 |

The plan's estimate of about 34,000 cells compares with the 42,802 logic
cells and flops. The sign-off's `synth_cells` (88,275) counts the
synthesized netlist with ABC's buffers.

## Status

siceq is **signed off** by run 12: one `make signoff` from a clean checkout
of commit 2d140bd, with an empty `build/`, flow variant `base` and its ECO
`base_eco`, on 8 threads. It ended in `SIGNOFF PASS` (28 checks passed in
both modes at every corner, with the kit's main DRC rules and LVS, setup
+0.085 ns and hold +0.045 ns), and every own check passed on its database.
[signoff/pending](signoff/pending) holds one project row, the kit's
extra DRC rules, whose run had not finished (below). The run's figures are in
[runs/signoff.csv](runs/signoff.csv) and its record in
[runs/12_clean_run.rst](runs/12_clean_run.rst). The commits after 2d140bd
add checks, views and documents and share bench code, and leave the RTL,
the constraints and the flow as they were, so `make signoff` on a later
commit rebuilds the same layout.

**Release 1.0** is the commit that brings this README. Its RTL,
constraints and flow are those of run 12, and the release run (run 13,
[runs/13_release.rst](runs/13_release.rst)), `signoff run --release` on run
12's GDS from commit aca2ab7, ended in `SIGNOFF PASS` with 29 checks passed
and the figures of the table above: setup +0.085 ns, hold +0.045 ns,
905,063 um2 of standard cells on a 2,904,787 um2 die, and 47.7 mW on the
workload.

The RTL is frozen: later changes need a reason from a report, a review or a
failing test.

What was not run or stays weak:

- `lock` was not applicable in run 12, whose checkout had no copy of the
  locked limits beside it. `signoff lock` in the project passes.
- The kit's extra DRC rules are left out of the sign-off, as at a release
  of over 10,000 cells. The whole deck was run on run 12's GDS beside
  the sign-off: its 35 main tables finished with no marker, and the extra
  rules had printed nothing past their set-up after two hours, so they are
  neither passed nor failed (`extra_drc` in `signoff/pending`,
  [runs/12_clean_run.rst](runs/12_clean_run.rst)).
- The kit's density rules are not run, because the chip fills the metal and
  active layers (design plan, section Fill).
- The Liberty models leave out the constraints' derates, and the
  acknowledge links across an abutment are driven by `sg13g2_buf_1` output
  buffers into about 200 fF, where the constraints assume `sg13g2_buf_4`.
  The integration guide gives both, and the two-copy check's flat timing
  passes with the real drivers.
- The ECO's clock balancing still adds buffers (21 in run 12), although the
  tree met the skew limit before it (0.459 and 0.409 ns with the sign-off's
  extraction).
- The sign-off's record of its inputs lists the bench files of
  `design.json` but not the include files they share.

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
| `port-caps` | `scripts/views/port_caps.py` | a signal pin of a Liberty model is over 10 fF (20 fF on `desc_*` and `sym_*`) |
| `liberty-check` | `scripts/views/liberty_check.py` | an arc of a Liberty model differs from full timing of the routed design by more than 50 ps, at 0.012 or 0.10 ns of input slew |
| `two-copy` | `scripts/views/two_copy.py` | a link between two abutted copies misses setup or hold with 0.5 ns between their clock pins, with the models or flat, or in flat timing a link pin's slew is over a Liberty or constraint limit or over 0.10 ns into the receiving copy, or a link's load is over its driver's limit or over 10 fF beyond the sending pin |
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
