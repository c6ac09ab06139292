#!/bin/bash
# Port capacitance check on models with doctored pin capacitances
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
out=$views/check/port_caps_break
mkdir -p "$out"

# Set four pins in copies of the six models: two just over their targets,
# one just under the 20 fF target, and a clock pin far over 10 fF
declare -A doctored=([smp_w_valid]=0.0110 [desc_data\[0\]]=0.0210 [desc_data\[1\]]=0.0190 [clk_core]=0.5000)
models=()
for mode in func shift; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    model=$views/siceq_${mode}_$corner.lib
    echo "port_caps_break: setting ${!doctored[*]} in a copy of $model"
    awk -v changes="$(for pin in "${!doctored[@]}"; do printf '%s=%s;' "$pin" "${doctored[$pin]}"; done)" '
      BEGIN {
        count = split(changes, entries, ";")
        for (i = 1; i <= count; i++) {
          if (entries[i] == "") continue
          split(entries[i], pair, "=")
          value[pair[1]] = pair[2]
        }
      }
      match($0, /pin\("[^"]+"\)/) {
        name = substr($0, RSTART + 5, RLENGTH - 7)
        current = (name in value) ? name : ""
      }
      current != "" && $1 == "capacitance" {
        sub(/: [0-9.]+;/, ": " value[current] ";")
        set[current]++
        current = ""
      }
      { print }
      END {
        for (name in value) if (set[name] != 1) exit 1
      }' "$model" > "$out/siceq_${mode}_$corner.lib" || {
      echo "port_caps_break: FAIL, cannot set the pins in $model"
      exit 1
    }
    models+=("${mode}_$corner:$out/siceq_${mode}_$corner.lib")
  done
done

scripts/views/port_caps.py --summary "$out/port_caps.txt" "${models[@]}" > "$out/port_caps.log"
status=$?
grep -v "FAIL" "$out/port_caps.log"

# Expect the two pins over their targets and neither the pin under 20 fF nor the clock pin
if [ "$status" -eq 1 ] \
    && grep -Fq "FAIL	smp_w_valid: 11.0 fF at" "$out/port_caps.txt" \
    && grep -Fq "FAIL	desc_data[0]: 21.0 fF at" "$out/port_caps.txt" \
    && ! grep -Fq "FAIL	desc_data[1]:" "$out/port_caps.txt" \
    && ! grep -Fq "FAIL	clk_core:" "$out/port_caps.txt"; then
  echo "port_caps_break: PASS, smp_w_valid over 10 fF and desc_data[0] over 20 fF were caught"
  exit 0
fi
echo "port_caps_break: FAIL, exit status $status without the expected causes"
exit 1
