#!/bin/sh
# Four-state reset check in Icarus Verilog
set -u

cd "$(dirname "$0")/../.."
build=build/tb/xcheck
mkdir -p "$build"

# Find the tools and the kit models
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "xcheck: $tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "xcheck: PDK_ROOT does not hold ihp-sg13g2"
  echo "XCHECK FAIL"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Take the design files from design.json, unless XCHECK_FILES names others
if [ -n "${XCHECK_FILES:-}" ]; then
  files=$XCHECK_FILES
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "xcheck: cannot read the file list of design.json"
    echo "XCHECK FAIL"
    exit 1
  }
fi

# Build with Icarus
echo "xcheck: building with Icarus Verilog into $build"
rm -f "$build/xcheck.vvp"
iverilog -g2012 -DFUNCTIONAL -Irtl -s xcheck_tb -o "$build/xcheck.vvp" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $files tests/xcheck/xcheck_tb.sv > "$build/build.log" 2>&1
status=$?

# The kit cell models draw many "sorry" notes on their specify blocks, so show only the errors
if [ $status -ne 0 ] || [ ! -f "$build/xcheck.vvp" ]; then
  grep -E ': error|error\(s\)|[Ss]yntax error|[Uu]nable|[Nn]ot found' "$build/build.log"
  echo "xcheck: build failed, full log in $build/build.log"
  echo "XCHECK FAIL"
  exit 1
fi

# Run and judge the verdict, which vvp follows with its own $finish note
echo "xcheck: running"
vvp -n "$build/xcheck.vvp" "$@" 2>&1 | tee "$build/run.log"
grep '^XCHECK ' "$build/run.log" | tail -n 1 | grep -q '^XCHECK PASS$'
