# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq routed: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/06_first_route.png)

The picture is the first routed layout, run 06 (3,202 x 915 um).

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
| core clock at the slow corner | 8.333 ns | placed WNS +0.21 ns, TNS 0 (ideal clocks); routed WNS +0.16 ns by the flow's own extraction | 04; 06 |
| hold at both corners | no violation | worst -0.077 ns in func and -1.75 ns in shift, after routing | 07 |
| standard cells | about 34,000 (ceiling 68,000) | 34,349 at `EQ_TAPS` = 4 (plain synthesis) | 04 |
| `EQ_TAPS` | 4 to 8 | 4 | 04 |
| eight users, three iterations | 60,000 cycles | `packet_cycles` 51,732 | bench `test=workload` |
| sample chain west to east | 3 cycles | `chain_cycles` 2 | every bench run |
| cancellation loop, read to write-back | 40 cycles, odd | 35 cycles | pass engine unit bench |
| outline | 3.5 to 1, long edges north and south | 3,202 x 915 um | 01 |
| starting utilization | 52% | 52% at the floorplan, 55.3% placed | 01, 03 |
| west and east pins | same layer and offset | 117 pairs on Metal3 | 03, floorplan check |
| scan | eight chains | 8 chains of 778 to 779 flops, 16 lockup latches | 03 |
| RTL line and branch coverage | 90% | 99.2% and 97.6% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 95% (19 of 20) | sign-off `mutants` |
| clock insertion and skew | 2.7 ns and 0.6 ns | designed trunk: 2.47 ns and 0.48 ns at the slow corner (placement parasitics); the routed run 06 still has the stock tree, 3.75 ns and 0.74 ns | 05 |
| static IR drop | 3% per rail | 0.09% VDD, 0.11% VSS by sign-off, fed over every TopMetal1 pin (the flow's own analysis gave 2.26% and 3.50%) | 07; 06 |
| layers | nothing above TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, router clean with no antenna violation | 06 |
| Liberty models and two abutted copies | within 50 ps, setup and hold met | not built yet | |

## Status

siceq is **not signed off**. The first whole `signoff run` (run 07, on the
GDS of run 06) failed on structure, crossings, gatesim, electrical, hold
slack and clock slew, and each miss stands in
[signoff/pending](signoff/pending) with its figure. DRC had not finished when
the run was stopped, so it has no result yet.

Closed: the specification, the reference model, the full RTL at its final
size (`EQ_TAPS` = 4), the testbench with its model scoreboard, coverage and
mutants, and placement at 120 MHz at the slow corner. The early sign-off
passes on the placed database. In run 07, setup passed in both modes at every
corner, and placement, routing, antennas, LVS, the grid, IR drop (0.09% and
0.11% with the supply fed over every TopMetal1 pin), power, equivalence and
the RTL comparison passed.

Open:

- The routed run 06 has the stock clock tree, which misses the insertion and
  skew limits. The designed trunk (run 05) meets them at placement and has
  not been routed yet.
- Hold after routing fails in functional mode (worst -0.077 ns) and in shift
  mode (worst -1.75 ns, where both clocks run in phase and the flow repairs
  hold only under the functional constraints).
- The row bench's register run fails on both netlists from an all-ones start
  (a copy sees one write too many). It passes on the RTL. The cause has not
  been found.
- Not built yet: the scan flush simulation of the final netlist, the Liberty
  models, the two-copy check with a chip-level skew allowance (design review
  rows S1 and S2), and the netlist check that the held words of the clock
  crossing carry no reset (row S5).
- `scripts/ir_current.tcl` passed on run 07's current files (worst wire at
  17% of its limit, worst via at 4%), with the same ideal feed.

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
| `make signoff` | the whole flow to GDS, the full `signoff run`, then the project's own checks of the routed design (below) |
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
