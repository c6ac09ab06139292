#!/bin/sh
# Unit benches of the SRAM capture gates and the sym_out entry gates
# Usage: tests/unit/run_gates.sh [seed]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/rtl_gates
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v"
SRAM_MODELS="$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
FLAGS="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -DFUNCTIONAL"
seed=${1:-1}
failed=0

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

# Check the tools and the kit models
command -v verilator > /dev/null 2>&1 || { echo "run_gates: verilator not found"; exit 1; }
for file in $KIT $SRAM_MODELS; do
  [ -r "$file" ] || { echo "run_gates: cannot read $file"; exit 1; }
done

# Build one bench into its own folder: build NAME FOLDER FILES...
build() {
  name=$1
  folder=$2
  shift 2
  echo "== $folder: building"
  rm -rf "$BUILD/$folder"
  mkdir -p "$BUILD/$folder"
  if ! verilator $FLAGS --top-module "$name" --Mdir "$BUILD/$folder" -o "$name" \
      "$ROOT/tests/unit/$name.sv" "$@" > "$BUILD/$folder/build.log" 2>&1; then
    echo "== $folder: build failed, see $BUILD/$folder/build.log"
    failed=1
    return 1
  fi
}

# Run a built bench into FOLDER/run.log, giving its exit status: run NAME FOLDER
run() {
  echo "== $2: running"
  timeout 60 "$BUILD/$2/$1" +verilator+seed+"$seed" > "$BUILD/$2/run.log" 2>&1
  status=$?
  grep -E "^(  |ERROR|PASS|FAIL|%)" "$BUILD/$2/run.log" | head -30
  return $status
}

# The bench must pass: passes NAME FOLDER FILES...
passes() {
  name=$1
  folder=$2
  build "$@" || return
  run "$name" "$folder"
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$BUILD/$folder/run.log" || grep -q "^ERROR" "$BUILD/$folder/run.log"; then
    echo "== $folder: FAIL (exit status $status)"
    failed=1
  else
    echo "== $folder: PASS"
  fi
}

# The bench must fail with an error line matching PATTERN, and with no
# error line matching OTHERS: fails NAME FOLDER PATTERN OTHERS FILES...
fails() {
  name=$1
  folder=$2
  pattern=$3
  others=$4
  shift 4
  build "$name" "$folder" "$@" || return
  run "$name" "$folder"
  status=$?
  if [ $status -eq 124 ]; then
    echo "== $folder: FAIL, timed out instead of failing its check"
    failed=1
  elif [ $status -eq 0 ] || ! grep -q "^FAIL $name" "$BUILD/$folder/run.log"; then
    echo "== $folder: FAIL, the doctored copy passed"
    failed=1
  elif ! grep -qE "$pattern" "$BUILD/$folder/run.log"; then
    echo "== $folder: FAIL, the bench failed but not on '$pattern'"
    failed=1
  elif grep -qE "$others" "$BUILD/$folder/run.log"; then
    echo "== $folder: FAIL, errors outside the doctored gate"
    failed=1
  else
    echo "== $folder: expected failure seen"
  fi
}

# Copy SOURCE to TARGET with one sed substitution, which must change exactly
# one line: doctor SOURCE TARGET SCRIPT
doctor() {
  mkdir -p "$(dirname "$2")"
  sed "$3" "$1" > "$2"
  changed=$(diff "$1" "$2" | grep -c "^>")
  if [ "$changed" -ne 1 ]; then
    echo "run_gates: the substitution changed $changed lines of $1, expected 1"
    failed=1
    return 1
  fi
  diff "$1" "$2" | grep "^[<>]"
}

SRAM_RTL="rtl/sram_chip.sv rtl/sram_sym.sv rtl/sram_tap.sv rtl/clk_gate.sv"
SYM_RTL="rtl/sym_out.sv rtl/clk_gate.sv"

passes sram_gate_tb sram_gate_tb $SRAM_RTL $KIT $SRAM_MODELS
passes sym_out_gate_tb sym_out_gate_tb $SYM_RTL $KIT

# Let writes open the tap store's capture gate
broken=$BUILD/doctored/read_on_write
if doctor rtl/sram_tap.sv "$broken/sram_tap.sv" 's/\(read_q <= en & \)~we;/\11;/'; then
  fails sram_gate_tb sram_gate_tb_read_on_write "^ERROR sram_tap: rclk rose" "^ERROR sram_(chip|sym)" \
    rtl/sram_chip.sv rtl/sram_sym.sv "$broken/sram_tap.sv" rtl/clk_gate.sv $KIT $SRAM_MODELS
fi

# Hold word-buffer entry 2 open
broken=$BUILD/doctored/fifo_open
if doctor rtl/sym_out.sv "$broken/sym_out.sv" 's/\(\.en(fifo_push & (fifo_tail == 2.(e))\)),/\1 | (e == 2)),/'; then
  fails sym_out_gate_tb sym_out_gate_tb_fifo_open "^ERROR .*fifo entry 2: gclk rose" \
    "^ERROR .*(queue entry|fifo entry [013])" "$broken/sym_out.sv" rtl/clk_gate.sv $KIT
fi

# Hold queue entry 5 open
broken=$BUILD/doctored/queue_open
if doctor rtl/sym_out.sv "$broken/sym_out.sv" 's/\(\.en(push & (queue_tail == 3.(e))\)),/\1 | (e == 5)),/'; then
  fails sym_out_gate_tb sym_out_gate_tb_queue_open "^ERROR .*queue entry 5: gclk rose" \
    "^ERROR .*(fifo entry|queue entry [0-46-7])" "$broken/sym_out.sv" rtl/clk_gate.sv $KIT
fi

if [ "$failed" -ne 0 ]; then
  echo "run_gates: FAILED"
  exit 1
fi
echo "run_gates: all benches passed and every doctored copy failed"
