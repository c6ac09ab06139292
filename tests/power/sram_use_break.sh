#!/bin/bash
# SRAM use check on bad inputs
# Usage: tests/power/sram_use_break.sh
# Needs the run log of tests/power/sram_use.sh in build/sram_use.
set -u

cd "$(dirname "$0")/../.." || exit 1
out=build/sram_use_break
good_log=build/sram_use/run.log
failures=0

# Run the check on one input and expect it to fail for the stated reason
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  echo "sram_use_break: case $name"
  mkdir -p "$out/$name"
  if SRAM_USE_OUT=$out/$name "$@" > "$out/$name/check.log" 2>&1; then
    echo "sram_use_break: FAIL  case $name passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$reason" "$out/$name/check.log"; then
    echo "sram_use_break: FAIL  case $name failed without '$reason'"
    tail -5 "$out/$name/check.log"
    failures=$((failures + 1))
  else
    echo "sram_use_break: case $name failed as expected: $(grep -m1 -- "$reason" "$out/$name/check.log")"
  fi
}

[ -r "$good_log" ] || { echo "sram_use_break: FAIL  no $good_log, run tests/power/sram_use.sh first"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Judge the good log first, so that the failures below mean something
echo "sram_use_break: case good_log"
if ! SRAM_USE_OUT=$out/good_log tests/power/sram_use.sh --log "$good_log" > "$out/good_log.log" 2>&1; then
  echo "sram_use_break: FAIL  the good log does not pass"
  tail -5 "$out/good_log.log"
  exit 1
fi

# Bind a counter to a buffer that does not exist
sed 's/u_chip3\.u_mem\.A_REN/u_chip7.u_mem.A_REN/' tests/power/sram_use.sv > "$out/missing_name.sv"
grep -q u_chip7 "$out/missing_name.sv" || { echo "sram_use_break: FAIL  cannot doctor the monitor"; exit 1; }
expect_fail missing_name "FAIL  verilator" env SRAM_USE_MONITOR=$out/missing_name.sv tests/power/sram_use.sh

# Trace the pass engine's chip reads one edge early
sed 's/reader_id <= rdata_id\[read_select\];/reader_id <= dout_id[read_select];/' tests/power/sram_use.sv \
  > "$out/early_trace.sv"
grep -q 'reader_id <= dout_id' "$out/early_trace.sv" || { echo "sram_use_break: FAIL  cannot doctor the monitor"; exit 1; }
expect_fail early_trace "differ from the read" env SRAM_USE_MONITOR=$out/early_trace.sv tests/power/sram_use.sh

# Drop the tap store line
grep -v '^sram_use u_tap ' "$good_log" > "$out/no_tap.log"
expect_fail no_tap "no line for u_tap" tests/power/sram_use.sh --log "$out/no_tap.log"

# Drop the verdict of the bench
grep -v '^BENCH PASS$' "$good_log" > "$out/no_pass.log"
expect_fail no_pass "no BENCH PASS" tests/power/sram_use.sh --log "$out/no_pass.log"

# Make one buffer's reads and writes miss its enabled cycles
sed '/^sram_use u_chip1 /s/ reads [0-9]*/ reads 1/' "$good_log" > "$out/bad_count.log"
expect_fail bad_count "u_chip1: enabled is not reads plus writes" tests/power/sram_use.sh --log "$out/bad_count.log"

if [ $failures -ne 0 ]; then
  echo "sram_use_break: FAIL  $failures cases not caught"
  exit 1
fi
echo "sram_use_break: PASS, every bad input failed"
