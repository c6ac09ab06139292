#!/bin/bash
# Scan flush of a broken chain
set -u -o pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/siceq/base/6_final.v}
chain=${2:-3}
kind=${3:-enable}
out=build/scan_flush_break
mkdir -p "$out"

# Run the check on a copy with one chain broken
echo "break_check: breaking chain $chain of $netlist ($kind)"
scripts/scan_flush.py "$netlist" --out "$out" --break "$chain" --break-kind "$kind" | tee "$out/break_check.log"
status=$?

# Expect a FAIL that comes from the broken chain, not from a tool
if [ "$kind" = enable ]; then
  cause="^scan_flush: chain $chain has [0-9]+ of [0-9]+ bits wrong"
else
  cause="^scan_flush: [0-9]+ scan flops? on no chain"
fi
if [ "$status" -eq 1 ] && tail -n 1 "$out/break_check.log" | grep -q '^scan_flush: FAIL' \
    && grep -Eq "$cause" "$out/break_check.log"; then
  echo "break_check: PASS, the broken chain $chain was caught"
  exit 0
fi
echo "break_check: FAIL, exit status $status without the expected cause"
exit 1
