#!/bin/bash
# Port ramp check with one output buffer's input net loaded by 1 pF
set -u -o pipefail

cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/ihp-sg13g2/siceq/base_eco/6_final.odb}
spef_dir=${2:-build/signoff/siceq/parasitics}
limit=${3:?limit in ns}
port=cfg_e_req
out=build/port_ramps_break
rm -rf "$out"
mkdir -p "$out"

SICEQ_DB=$database SICEQ_SPEF_DIR=$spef_dir SICEQ_RAMP_LIMIT=$limit \
  SICEQ_RAMP_OUT=$out/port_ramps.txt SICEQ_RAMP_BREAK=$port SICEQ_RAMP_BREAK_LOAD=1.0 \
  openroad -no_init -no_splash -exit scripts/port_ramps.tcl | tee "$out/port_ramps.log"
status=$?

# Expect a FAIL on the loaded output
if [ "$status" -eq 1 ] && grep -Eq "^port_ramps: FAIL  $port: [0-9.]+ ns into its buffer" "$out/port_ramps.log"; then
  echo "port_ramps_break: PASS, the slow ramp ahead of $port was caught"
  exit 0
fi
echo "port_ramps_break: FAIL, exit status $status without the expected cause"
exit 1
