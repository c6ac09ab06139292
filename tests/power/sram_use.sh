#!/bin/bash
# SRAM use on the workload
# Usage: tests/power/sram_use.sh [--log RUN_LOG]
# With --log, an existing run log is judged and nothing is built or run.
set -u -o pipefail

cd "$(dirname "$0")/../.." || exit 1
out=${SRAM_USE_OUT:-build/sram_use}
monitor=${SRAM_USE_MONITOR:-tests/power/sram_use.sv}
jobs=${SRAM_USE_JOBS:-2}
srams="u_chip0 u_chip1 u_chip2 u_chip3 u_sym u_tap"
log=$out/run.log

fail() {
  echo "sram_use: FAIL  $*"
  exit 1
}

if [ "${1:-}" = "--log" ]; then
  [ $# -eq 2 ] || fail "--log takes one file"
  log=$2
  [ -r "$log" ] || fail "cannot read $log"
elif [ $# -ne 0 ]; then
  fail "unknown argument $1"
fi
mkdir -p "$out"

if [ "$log" = "$out/run.log" ]; then
  # Check the tools and the kit models
  for tool in verilator make python3 prlimit; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
  done
  [ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold ihp-sg13g2"
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v tests/scan/clock_gates.v"
  for file in $models "$monitor"; do
    [ -r "$file" ] || fail "cannot read $file"
  done

  # Take the design, the bench and the core clock from design.json
  settings=$(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
period = [c["period_ns"] for c in design["clocks"] if c["port"] == "clk_core"][0]
print(bench["top"])
print(period)
print(" ".join(design["files"] + bench["files"]))
') || fail "cannot read design.json"
  top=$(sed -n 1p <<< "$settings")
  period=$(sed -n 2p <<< "$settings")
  files=$(sed -n 3p <<< "$settings")

  # Verilate with the sign-off bench options
  echo "sram_use: verilating $top with $monitor into $out/obj"
  rm -rf "$out/obj" "$log" "$out/sram_use.tsv"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -Irtl -I. $models $files "$monitor" > "$out/build.log" 2>&1 \
    || { grep -E '%Error' "$out/build.log" | head -10; fail "verilator, full log in $out/build.log"; }

  # Compile at the sign-off optimization
  echo "sram_use: compiling with $jobs jobs"
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "compile, full log in $out/compile.log"; }

  # Run the workload
  echo "sram_use: running +test=workload at $period ns"
  start=$SECONDS
  prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +test=workload \
    +period_ns="$period" > "$log" 2>&1
  status=$?
  echo "sram_use: run took $((SECONDS - start)) s, exit status $status"
  [ $status -eq 0 ] || { tail -20 "$log"; fail "simulation exit status $status"; }
fi

# Judge the bench
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS in $log"
! grep -qE '^BENCH FAIL|^%Error' "$log" || fail "errors in $log"
grep '^FIGURE packet_cycles' "$log"

# Check every SRAM line and write the table
tsv=$out/sram_use.tsv
awk -v wanted="$srams" '
  BEGIN {
    count = split(wanted, names, " ")
    for (i = 1; i <= count; i++) {
      known[names[i]] = 1
    }
    split("cycles enabled reads writes used both low high misaligned", keys, " ")
    printf "sram\tcycles\tenabled\treads\twrites\tused\tused_both\tused_low\tused_high\tenabled_duty\tread_duty\twrite_duty\n"
  }
  function problem(text) {
    print "sram_use: " text > "/dev/stderr"
    bad = 1
  }
  $1 == "sram_use" {
    name = $2
    if (!(name in known)) { problem("unknown SRAM " name); next }
    if (name in seen) { problem("two lines for " name); next }
    if (NF != 20) { problem("cannot parse the line of " name); next }
    for (k = 1; k <= 9; k++) {
      if ($(2 * k + 1) != keys[k] || $(2 * k + 2) !~ /^[0-9]+$/) { problem("cannot parse the line of " name); next }
      value[name, keys[k]] = $(2 * k + 2) + 0
    }
    seen[name] = 1
  }
  END {
    for (i = 1; i <= count; i++) {
      name = names[i]
      if (!(name in seen)) { problem("no line for " name); continue }
      cycles = value[name, "cycles"]
      enabled = value[name, "enabled"]
      reads = value[name, "reads"]
      writes = value[name, "writes"]
      used = value[name, "used"]
      if (cycles == 0) problem(name ": no clk_core cycles")
      if (i > 1 && cycles != value[names[1], "cycles"]) problem(name ": cycles differ from " names[1])
      if (enabled != reads + writes) problem(name ": enabled is not reads plus writes")
      if (enabled > cycles) problem(name ": more enabled cycles than cycles")
      if (used != value[name, "both"] + value[name, "low"] + value[name, "high"]) problem(name ": used is not the sum of its halves")
      if (used > reads) problem(name ": more used reads than reads")
      if (reads > 0 && used == 0) problem(name ": reads but no used read")
      if (value[name, "misaligned"] != 0) problem(name ": " value[name, "misaligned"] " consumer words differ from the read they were traced to")
      if (cycles == 0) continue
      printf "%s\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.4f\t%.4f\n", name, cycles, enabled, reads, writes, used,
        value[name, "both"], value[name, "low"], value[name, "high"], enabled / cycles, reads / cycles, writes / cycles
    }
    exit bad
  }' "$log" > "$tsv.new" || { rm -f "$tsv.new"; fail "SRAM lines of $log"; }
mv "$tsv.new" "$tsv"
column -t -s $'\t' "$tsv" || cat "$tsv"
echo "sram_use: PASS, $tsv"
