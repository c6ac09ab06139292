#!/bin/bash
# Liberty check on a model with one setup arc moved
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
mode=${2:-func}
corner=${3:-slow_1p08V_125C}
pin=${4:-smp_w_valid}
out=$views/check/liberty_break
mkdir -p "$out"
model=$views/siceq_${mode}_$corner.lib

# Add 60 ps to the pin's setup arc in a copy of the model
echo "liberty_break: adding 60 ps to the setup of $pin in a copy of $model"
awk -v pin="$pin" '
  $0 ~ "pin\\(\"" pin "\"\\)" { inside = 1 }
  inside && /timing_type : setup_/ { setup = 1 }
  inside && setup && /rise_constraint/ { change = 1 }
  change && /values\(/ {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 0.060
    sub(/"[^"]*"/, sprintf("\"%.5f\"", value))
    change = 0; setup = 0; inside = 0; moved++
  }
  { print }
  END { if (moved != 1) exit 1 }' "$model" > "$out/model.lib" || {
  echo "liberty_break: FAIL, no setup arc of $pin in $model"
  exit 1
}

scripts/views/liberty_check.py --summary "$out/liberty_check.txt" \
  "${mode}_$corner:$out/model.lib:$views/check/arcs_${mode}_$corner.tsv" | tee "$out/liberty_check.log"
status=$?

# Expect a FAIL on exactly that arc
if [ "$status" -eq 1 ] && grep -Eq "FAIL .*setup $pin against clk_core \(rise -\): .*\+60 ps" "$out/liberty_check.log"; then
  echo "liberty_break: PASS, the moved setup arc of $pin was caught"
  exit 0
fi
echo "liberty_break: FAIL, exit status $status without the expected cause"
exit 1
