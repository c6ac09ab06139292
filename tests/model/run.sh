#!/bin/sh
# Build and run the reference model self-check
set -e

cd "$(dirname "$0")/../.."
build=build/tb/model
mkdir -p "$build"

# Build the check bench
echo "model check: building with Verilator into $build"
verilator --binary -j 4 -Wno-fatal --top-module model_check_tb -Mdir "$build" \
  tb/siceq_model.sv tests/model/model_check_tb.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "model check: build failed"
  exit 1
}

# Run it and judge the last line
echo "model check: running"
"$build/Vmodel_check_tb" | tee "$build/run.log"
grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q '^MODEL PASS$'
