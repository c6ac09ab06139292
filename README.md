# siceq

siceq is the soft interference-cancellation chip equalizer of a satellite IoT
gateway's demodulator, hardened in IHP SG13G2 as an arrayable macro at 120 MHz.
It takes packets of 2,048 QPSK chips with up to eight users, estimates each
user's channel from the pilot, solves an MMSE chip equalizer by Gauss-Seidel
sweeps, and cancels the users strongest first over up to three iterations.
Soft symbols leave south. Four copies abut in a row on the gateway chip, with
samples and register traffic passing from west to east.

![siceq placed at 120 MHz: chip buffers in two rows, tap store north-west, symbol store south-east, logic along the spine](runs/03_scan_output_latch.png)

The picture is the placed design of run 03 (3,202 x 915 um).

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
| core clock at the slow corner | 8.333 ns | placed WNS +0.21 ns, TNS 0 (ideal clocks, placement parasitics) | 04, flow variant `rtlfix` |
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
| mutants caught | 85% of 30, 70% of 20 in control | 80% and 95% (see Status) | sign-off `mutants` |
| clock insertion and skew | 2.7 ns and 0.6 ns | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| layers | nothing above TopMetal1 | routing settings only, not measured yet | |
| Liberty models and two abutted copies | within 50 ps, setup and hold met | not built yet | |

## Status

siceq is **not signed off**. No whole `signoff run` has passed yet.

Closed: the specification, the reference model, the full RTL at its final
size, the testbench with its model scoreboard, and placement at 120 MHz at
the slow corner. The early sign-off (`signoff run --early`) passes on the
placed database.

Open:

- Mutants: 24 of 30 caught against a bar of 26. Better tests for the
  survivors are being added (see the verification guide).
- Clock tree, routing, GDS and the whole sign-off run have not completed.
  The clock insertion and skew, IR drop and current density, scan flush,
  Liberty model and two-copy checks have no measured figure yet.
- The two-copy hold check with a chip-level skew allowance and the scan links
  between copies (design review rows S1 and S2) is not built.

## Building

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the
sign-off command `signoff`, which is the project's sign-off. Only a run that
ends in `SIGNOFF PASS` is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model check, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the flow each, into `build/flow/` |
| `make signoff` | the whole flow to GDS and the full `signoff run` |

Make `build/` a link to a folder under `/var/cache` if you want the results
to outlive the checkout. Every stage reruns only when the content of its
inputs changes.
