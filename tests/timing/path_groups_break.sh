#!/bin/bash
# Path groups with the core clock tightened
set -u -o pipefail

cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/ihp-sg13g2/siceq/base_eco/6_final.odb}
spef_dir=${2:-build/signoff/siceq/parasitics}
corner=${3:-slow_1p08V_125C}
out=build/path_groups/break
rm -rf "$out"
mkdir -p "$out/constraints"

# Cut 0.5 ns from the core clock period in a copy of the constraints
echo "path_groups_break: clk_core at 7.833 ns instead of 8.333 ns in $out/constraints"
cp constraints/*.sdc "$out/constraints/"
sed -i 's/^create_clock -name clk_core -period 8\.333 /create_clock -name clk_core -period 7.833 /' \
  "$out/constraints/siceq_func.sdc"
if ! grep -q '^create_clock -name clk_core -period 7\.833 ' "$out/constraints/siceq_func.sdc"; then
  echo "path_groups_break: FAIL, no clk_core period of 8.333 ns in constraints/siceq_func.sdc"
  exit 1
fi

# Time one corner of the functional mode
SICEQ_DB=$database SICEQ_SPEF_DIR=$spef_dir SICEQ_PATH_GROUPS_OUT=$out \
  SICEQ_MODES=func SICEQ_CORNERS=$corner SICEQ_SDC=$out/constraints/siceq_func.sdc \
  openroad -no_init -no_splash -exit scripts/path_groups.tcl | tee "$out/path_groups.log"
status=$?

# Expect a FAIL on a negative core register path
if [ "$status" -eq 1 ] && grep -Eq "FAIL  mode func corner $corner reg2reg clk_core (all|functional) setup slack -[0-9.]+ ns" "$out/path_groups.log"; then
  echo "path_groups_break: PASS, the negative core setup slack was caught"
  exit 0
fi
echo "path_groups_break: FAIL, exit status $status without the expected cause"
exit 1
