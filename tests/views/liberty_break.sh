#!/bin/bash
# Liberty check on a model with one setup arc moved, and on timing moved at one slew
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
mode=${2:-func}
corner=${3:-slow_1p08V_125C}
pin=${4:-smp_w_valid}
out=$views/check/liberty_break
mkdir -p "$out"
model=$views/siceq_${mode}_$corner.lib
arcs=$views/check/arcs_${mode}_$corner.tsv

# Add 100 ps to the pin's setup arc in a copy of the model
echo "liberty_break: adding 100 ps to the setup of $pin in a copy of $model"
awk -v pin="$pin" '
  $0 ~ "pin\\(\"" pin "\"\\)" { inside = 1 }
  inside && /timing_type : setup_/ { setup = 1 }
  inside && setup && /rise_constraint/ { change = 1 }
  change && /values\(/ {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 0.100
    sub(/"[^"]*"/, sprintf("\"%.5f\"", value))
    change = 0; setup = 0; inside = 0; moved++
  }
  { print }
  END { if (moved != 1) exit 1 }' "$model" > "$out/model.lib" || {
  echo "liberty_break: FAIL, no setup arc of $pin in $model"
  exit 1
}

scripts/views/liberty_check.py --summary "$out/liberty_check_model.txt" \
  "${mode}_$corner:$out/model.lib:$arcs" > "$out/liberty_check_model.log"
model_status=$?
grep -v "FAIL" "$out/liberty_check_model.log"

# Delay the routed design's setup of the pin by 100 ps at the largest slew only
echo "liberty_break: adding 100 ps to the routed setup of $pin at the largest slew in a copy of $arcs"
awk -F '\t' -v OFS='\t' -v pin="$pin" '
  $1 == "setup" && $2 == pin && $3 == "clk_core" && $4 == "rise" && $5 == "max" {
    $6 = sprintf("%.5f", $6 + 0.100); moved++
  }
  { print }
  END { if (moved != 1) exit 1 }' "$arcs" > "$out/arcs.tsv" || {
  echo "liberty_break: FAIL, no setup of $pin at the largest slew in $arcs"
  exit 1
}

scripts/views/liberty_check.py --summary "$out/liberty_check_arcs.txt" \
  "${mode}_$corner:$model:$out/arcs.tsv" > "$out/liberty_check_arcs.log"
arcs_status=$?
grep -v "FAIL" "$out/liberty_check_arcs.log"

# Expect the moved arc at both slews, and the moved timing at the largest slew alone
min_slew=$(awk -F '\t' '$1 == "input_slew" && $5 == "min" { printf "%.3f", $6 }' "$arcs")
max_slew=$(awk -F '\t' '$1 == "input_slew" && $5 == "max" { printf "%.3f", $6 }' "$arcs")
found() {
  grep -Eq "FAIL.*setup $pin against clk_core \(rise, $2 ns ramp\): .*ps$" "$1"
}
if [ -n "$min_slew" ] && [ -n "$max_slew" ] && [ "$model_status" -eq 1 ] && [ "$arcs_status" -eq 1 ] \
    && found "$out/liberty_check_model.txt" "$min_slew" && found "$out/liberty_check_model.txt" "$max_slew" \
    && found "$out/liberty_check_arcs.txt" "$max_slew" && ! found "$out/liberty_check_arcs.txt" "$min_slew"; then
  echo "liberty_break: PASS, the moved setup of $pin was caught at $min_slew and $max_slew ns, and the moved timing at $max_slew ns alone"
  exit 0
fi
echo "liberty_break: FAIL, exit status $model_status and $arcs_status without the expected causes"
exit 1
