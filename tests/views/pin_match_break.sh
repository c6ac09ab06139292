#!/bin/bash
# Pin match on an abstract with one west pin moved
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
pin=${2:-smp_w_i[3]}
out=$views/check/pin_match_break
mkdir -p "$out"

# Move the pin up by one Metal3 track in a copy of the abstract
echo "pin_match_break: moving $pin by 0.42 um in a copy of $views/siceq.lef"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.42); $5 = sprintf("%.3f", $5 + 0.42); moved++ }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
  END { if (moved != 1) exit 1 }' "$views/siceq.lef" > "$out/siceq.lef" || {
  echo "pin_match_break: FAIL, $pin has not exactly one shape in $views/siceq.lef"
  exit 1
}

scripts/views/pin_match.py --shapes "$views/check/pin_shapes.tsv" --lef "$out/siceq.lef" \
  --summary "$out/pin_match.txt" | tee "$out/pin_match.log"
status=$?

# Expect a FAIL that names the moved pin and its partner
partner=${pin/_w_/_e_}
if [ "$status" -eq 1 ] && grep -Fq "LEF: $pin and $partner lie 0.420 um apart" "$out/pin_match.log"; then
  echo "pin_match_break: PASS, the moved pin $pin was caught"
  exit 0
fi
echo "pin_match_break: FAIL, exit status $status without the expected cause"
exit 1
