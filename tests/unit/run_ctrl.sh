#!/bin/sh
# Unit benches of the control units, built with Verilator into build/rtl_ctrl
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/rtl_ctrl
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v"
SRAM_MODELS="$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
FLAGS="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -DFUNCTIONAL"
failed=0

# Build one bench into its own folder and run it: bench NAME FOLDER ARGS...
bench() {
  name=$1
  folder=$2
  shift 2
  echo "== $folder: building"
  mkdir -p "$BUILD/$folder"
  if ! verilator $FLAGS --top-module "$name" --Mdir "$BUILD/$folder" -o "$name" \
      "$ROOT/tests/unit/$name.sv" "$@" >"$BUILD/$folder/build.log" 2>&1; then
    echo "== $folder: build failed, see $BUILD/$folder/build.log"
    failed=1
    return
  fi
  echo "== $folder: running"
  "$BUILD/$folder/$name" | tee "$BUILD/$folder/run.log"
  if ! grep -q "^PASS $name" "$BUILD/$folder/run.log"; then
    failed=1
  fi
}

cd "$ROOT"

# The control bench brings its own stand-ins for the datapath units
CTRL_RTL="rtl/siceq.sv rtl/smp_chain.sv rtl/chip_fill.sv rtl/desc_in.sv rtl/pkt_ctrl.sv rtl/sym_store.sv rtl/sym_out.sv rtl/tap_store.sv rtl/cfg_chain.sv rtl/cfg_regs.sv rtl/cfg_sync.sv rtl/sram_chip.sv rtl/sram_sym.sv rtl/sram_tap.sv rtl/clk_gate.sv rtl/sync_ff.sv rtl/rst_sync.sv"

bench desc_in_tb desc_in_tb rtl/desc_in.sv rtl/clk_gate.sv $KIT
bench cfg_row_tb cfg_row_tb rtl/cfg_chain.sv rtl/cfg_regs.sv rtl/clk_gate.sv $KIT
bench cfg_sync_tb cfg_sync_tb rtl/cfg_sync.sv rtl/sync_ff.sv rtl/rst_sync.sv rtl/clk_gate.sv $KIT
bench pkt_ctrl_tb pkt_ctrl_tb_4 -GEQ_TAPS=4 $CTRL_RTL $KIT $SRAM_MODELS
bench pkt_ctrl_tb pkt_ctrl_tb_6 -GEQ_TAPS=6 $CTRL_RTL $KIT $SRAM_MODELS
bench pkt_ctrl_tb pkt_ctrl_tb_8 -GEQ_TAPS=8 $CTRL_RTL $KIT $SRAM_MODELS

# The smoke bench runs the whole top with the real datapath
bench siceq_smoke_tb siceq_smoke_tb rtl/siceq_pkg.sv $(ls rtl/*.sv | grep -v siceq_pkg) $KIT $SRAM_MODELS

if [ "$failed" -ne 0 ]; then
  echo "run_ctrl: FAILED"
  exit 1
fi
echo "run_ctrl: all benches passed"
