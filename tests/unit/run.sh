#!/bin/sh
# Lint the datapath units and run their unit testbenches with Verilator.
# Usage: tests/unit/run.sh [seed]

cd "$(dirname "$0")/../.." || exit 1
seed=${1:-1}
out=build/rtl_dp/unit
mkdir -p "$out"
failures=0

pass_files="rtl/siceq_pkg.sv rtl/code_gen.sv rtl/chip_reader.sv rtl/equalizer.sv
  rtl/despreader.sv rtl/soft_symbol.sv rtl/replica_fir.sv rtl/canceller.sv rtl/pass_engine.sv"
solve_files="rtl/siceq_pkg.sv rtl/weight_solve.sv"
estimate_files="rtl/siceq_pkg.sv rtl/code_gen.sv rtl/chan_est.sv"
order_files="rtl/user_order.sv"

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

lint() {
  name=$1
  shift
  echo "lint $name"
  verilator --lint-only -Wall tests/unit/lint.vlt "$@" > "$out/lint_$name.log" 2>&1 \
    || { cat "$out/lint_$name.log"; fail "lint $name"; }
}

bench() {
  name=$1
  top=$2
  shift 2
  echo "build $name"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-WIDTH \
      -Mdir "$out/$name" -o sim --top-module "$top" "$@" > "$out/build_$name.log" 2>&1; then
    tail -20 "$out/build_$name.log"
    fail "build $name"
    return
  fi
  echo "run $name"
  "$out/$name/sim" +seed="$seed" > "$out/run_$name.log" 2>&1
  status=$?
  grep -E "^(latency|solve|estimate) " "$out/run_$name.log" | sort -u
  grep -E "^FAIL" "$out/run_$name.log" | head -10
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/run_$name.log" || grep -q "^FAIL" "$out/run_$name.log"; then
    fail "run $name"
  else
    grep "^PASS" "$out/run_$name.log"
  fi
}

# lint every unit
for taps in 4 5 6 7 8; do
  lint pass_engine_$taps -GEQ_TAPS=$taps --top-module pass_engine $pass_files
  lint weight_solve_$taps -GEQ_TAPS=$taps --top-module weight_solve $solve_files
done
lint chan_est --top-module chan_est $estimate_files
lint user_order --top-module user_order $order_files

# run the testbenches
for taps in 4 5 6 7 8; do
  bench pass_engine_$taps pass_engine_tb -GEQ_TAPS=$taps $pass_files tests/unit/pass_engine_tb.sv
  bench weight_solve_$taps weight_solve_tb -GEQ_TAPS=$taps $solve_files tests/unit/weight_solve_tb.sv
done
bench chan_est chan_est_tb $estimate_files tests/unit/chan_est_tb.sv
bench user_order user_order_tb $order_files tests/unit/user_order_tb.sv

if [ $failures -ne 0 ]; then
  echo "unit tests: $failures failures"
  exit 1
fi
echo "unit tests: all passed"
