#!/bin/bash
# Two-copy check with a doctored skew allowance
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
mode=${2:-func}
corner=${3:-fast_1p32V_m40C}
skew=${4:-2.0}
out=$views/check/two_copy_break
mkdir -p "$out"

# Time the models with the real allowance, then with the doctored one
for allowance in 0.5 "$skew"; do
  echo "two_copy_break: models, $mode at $corner, skew allowance $allowance ns"
  VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_PAIR_KIND=model VIEWS_PAIR=$views/check/siceq_pair.v \
    VIEWS_SKEW=$allowance VIEWS_SDC=$views/siceq_$mode.sdc VIEWS_MODEL=$views/siceq_${mode}_$corner.lib \
    VIEWS_SLACKS=$out/slacks_$allowance.tsv sta -no_init -exit -threads 4 scripts/views/two_copy.tcl \
    > "$out/two_copy_$allowance.log" 2>&1
  grep '^two_copy:' "$out/two_copy_$allowance.log"
  scripts/views/two_copy.py --slacks-only --summary "$out/two_copy_$allowance.txt" "$out/slacks_$allowance.tsv" \
    | tee "$out/summary_$allowance.log"
  eval "status_${allowance//./_}=\$?"
done

# Expect the real allowance to pass and the doctored one to miss hold
doctored=status_${skew//./_}
if [ "$status_0_5" -eq 0 ] && [ "${!doctored}" -eq 1 ] \
    && grep -Eq "FAIL .*skew [+-]${skew}0?: hold on the .* missed" "$out/summary_$skew.log"; then
  echo "two_copy_break: PASS, a skew allowance of $skew ns misses hold on the links"
  exit 0
fi
echo "two_copy_break: FAIL, status $status_0_5 at 0.5 ns and ${!doctored} at $skew ns without the expected cause"
exit 1
