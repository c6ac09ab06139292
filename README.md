# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq routed: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/11_eco.png)

The picture is the routed layout after the ECO, run 11 (3,202 x 915 um).

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the units in
[doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst). Runs are recorded in
[runs/](runs/).

## Targets and results

Each figure names the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst), and "sign-off" means the `signoff` command.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at the slow corner | 8.333 ns | sign-off worst setup slack +0.074 ns over both modes and all corners | 11 |
| hold at both corners | no violation | sign-off worst hold slack +0.054 ns over both modes and all corners | 11 |
| standard cells | about 34,000 (ceiling 68,000) | 34,349 at `EQ_TAPS` = 4 (plain synthesis); 57,905 placed cells after scan, tree, repair and taps | 04; 11 |
| `EQ_TAPS` | 4 to 8 | 4 | 04 |
| eight users, three iterations | 60,000 cycles | `packet_cycles` 51,732 | bench `test=workload` |
| sample chain west to east | 3 cycles | `chain_cycles` 2 | every bench run |
| cancellation loop, read to write-back | 40 cycles, odd | 35 cycles | pass engine unit bench |
| outline | 3.5 to 1, long edges north and south | 3,202 x 915 um | 01 |
| starting utilization | 52% | 52% at the floorplan, 55.3% placed | 01, 03 |
| west and east pins | same layer and offset | 117 pairs on Metal3 | 03, floorplan check |
| scan | eight chains, balanced | 8 chains of 761 to 808 flops with 13 lockup latches in the routed database; 778 and 779 flops from the current stitching | 08; placement check |
| RTL line and branch coverage | 90% | 99.2% and 97.6% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 95% (19 of 20) | sign-off `mutants` |
| clock insertion | 2.7 ns | 2.40 ns `clk_core`, 2.45 ns `clk_cfg` at the slow corner | 11, `clock_tree` |
| clock skew at flops | 0.6 ns | 0.51 ns `clk_core`; `clk_cfg` 0.73 ns at the slow corner (**over**), 0.45 ns at typical | 11, `clock_tree` |
| clock slew | 150 ps at typical | sign-off passes; 109 ps worst by `clock_tree` | 11 |
| static IR drop | 3% per rail | sign-off passes, fed over every TopMetal1 pin; every strap and via within its DC current limit | 11, `ir_current` |
| layers | nothing above TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5; routing, antenna, DRC (main rules) and LVS pass | 11 |
| Liberty models and two abutted copies | within 50 ps, setup and hold met | not built yet | |

## Status

siceq is **not signed off**. The RTL is frozen: later changes need a reason
from a report, a review or a failing test.

The whole `signoff run` on the GDS of the second routed-database ECO
(run 11, flow variant `cap_eco2`) ends in `SIGNOFF PASS`: 29 checks passed
in both modes at every corner, with the kit's main DRC rules, LVS, setup
+0.074 ns and hold +0.054 ns. Its figures are in
[runs/signoff.csv](runs/signoff.csv). The project's own checks on that
database do not all pass, so the design is not signed off. The open items
are in [signoff/pending](signoff/pending):

- `scripts/clock_tree.tcl` reads 0.730 ns of `clk_cfg` skew at the slow
  corner against 0.6 ns (0.453 ns at typical). The ECO session, with both
  corners loaded, read 0.43 ns for the same tree, and the cause of the
  difference has not been found.
- The routed database's scan chains are 761 to 808 flops long. They were
  stitched before the chains were evened out after moving synchronizer
  first stages, and the CI's placement check, on the committed stitching,
  gives 778 and 779.
- The routed result was made in steps, as recorded in [runs/](runs/): the
  flow variant `base` to placement, the clock tree in `cts2` on 6 threads,
  routing in `cap` and the ECO in `cap_eco2` on 6 threads. `make signoff`
  builds the same stages from the committed files in one variant (`base`
  and `base_eco`, 8 threads) and has not been run from a clean checkout.
- Not built yet: the Liberty models and the two-copy check with a
  chip-level skew allowance (design review rows S1 and S2).
- Not run: the kit's extra DRC rules, left out as at a release of over
  10,000 cells, and the density rules.

The scan flush, the held-word check and the supply current check pass on
run 11's database, and each has been seen to fail on a doctored input.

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
| `make signoff` | the whole flow to GDS, the ECO, the full `signoff run` on the ECO's GDS, then the project's own checks of the routed design (below) |
| `make own-checks` | `clock-tree`, `ir-current`, `held-words`, `scan-flush` and `scan-flush-break` on the routed design and the sign-off's parasitics and current files |

The own checks cover what the sign-off command does not measure:

| check | script | fails when |
| --- | --- | --- |
| `clock-tree` | `scripts/clock_tree.tcl` | insertion over 2.7 ns or skew over 0.6 ns at any corner, or a clock pin's slew over 0.15 ns at the typical corner |
| `ir-current` | `scripts/ir_current.tcl` | a supply wire or via carries more than the technology LEF's DC current limit |
| `held-words` | `scripts/held_words.py` | a bit of the two held words of the clock crossing has a reset |
| `scan-flush` | `scripts/scan_flush.py` | a chain's output in a shift simulation of the final netlist is not its input delayed by its flop count |
| `scan-flush-break` | `tests/scan/break_check.sh` | the scan flush passes on a copy with one chain broken |
| `xcheck` (in CI) | `tests/xcheck/run.sh` | a control output is unknown after reset in a four-state simulation |

Make `build/` a link to a folder under `/var/cache` if you want the results
to outlive the checkout. Every stage reruns only when the content of its
inputs changes.
