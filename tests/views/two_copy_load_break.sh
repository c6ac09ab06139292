#!/bin/bash
# Two-copy slew and load rules on a loaded link and a tight slew limit
set -u -o pipefail

cd "$(dirname "$0")/../.."
views=${1:-build/views}
mode=${2:-func}
corner=${3:-fast_1p32V_m40C}
input_slew_max=${4:-0.10}
loaded=${5:-scan_w_si[1]}
limited=${6:-scan_w_si[2]}
out=$views/check/two_copy_load_break
mkdir -p "$out"

# Put 5 capacitance units on the abutment node of one link, in copies of the
# stitched parasitics and of copy 1's wire share
spef=$views/check/links_$corner.spef
echo "two_copy_load_break: adding 5 capacitance units to link_$loaded in a copy of $spef"
unit=$(awk '$1 == "*C_UNIT" { print $2 * ($3 == "FF" ? 0.001 : 1); exit }' "$spef")
if [ -z "$unit" ]; then
  echo "two_copy_load_break: FAIL, no capacitance unit in $spef"
  exit 1
fi
awk -v net="link_$loaded" '
  $1 == "*D_NET" { inside = ($2 == net) }
  inside && $1 == "*RES" { print "99999 " net ":1 5"; added++ }
  { print }
  END { if (added != 1) exit 1 }' "$spef" > "$out/links_$corner.spef" || {
  echo "two_copy_load_break: FAIL, no net link_$loaded in $spef"
  exit 1
}
awk -F '\t' -v OFS='\t' -v net="link_$loaded" -v extra="$(awk -v unit="$unit" 'BEGIN { print 5 * unit }')" '
  $1 == net { $5 = sprintf("%.6f", $5 + extra); added++ }
  { print }
  END { if (added != 1) exit 1 }' "$views/check/links_$corner.tsv" > "$out/links_$corner.tsv" || {
  echo "two_copy_load_break: FAIL, no wire shares of link_$loaded"
  exit 1
}

# Limit the slew at one west input to 1 ps in a copy of the constraints
cp "$views/siceq_$mode.sdc" "$out/siceq_$mode.sdc"
echo "set_max_transition 0.001 [get_ports {$limited}]" >> "$out/siceq_$mode.sdc"

echo "two_copy_load_break: flat copies, $mode at $corner"
VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_PAIR_KIND=flat VIEWS_PAIR=$views/check/siceq_pair.v VIEWS_SKEW=0.5 \
  VIEWS_SDC=$out/siceq_$mode.sdc VIEWS_NETLIST=$views/siceq.pg.v VIEWS_SPEF=$views/siceq_$corner.spef \
  VIEWS_LINK_SPEF=$out/links_$corner.spef VIEWS_LINK_CAPS=$out/links_$corner.tsv \
  VIEWS_SLACKS=$out/slacks_flat.tsv sta -no_init -exit -threads 4 scripts/views/two_copy.tcl \
  > "$out/two_copy_flat.log" 2>&1
grep '^two_copy:.*slew' "$out/two_copy_flat.log"
scripts/views/two_copy.py --input-slew-max "$input_slew_max" --summary "$out/two_copy.txt" \
  "$out/slacks_flat.tsv" > "$out/two_copy.log"
status=$?

# Expect every slew and load rule on the loaded link, and the tight limit on the other
expect() {
  grep -F "FAIL" "$out/two_copy.txt" | grep -F "$1" | grep -Fq "$2"
}
if [ "$status" -eq 1 ] \
    && expect "link_$loaded holds" "max_capacitance of its driver" \
    && expect "link_$loaded has" "over the constraints' load" \
    && expect "on link_$loaded," "over its Liberty max_transition" \
    && expect "into the receiving copy" "on link_$loaded, over the" \
    && expect "on link_$limited," "over the constraints' max transition of 0.001 ns"; then
  echo "two_copy_load_break: PASS, the loaded link_$loaded broke its driver's and the constraints' load," \
    "its Liberty slew limit and the models' slew range, and link_$limited its 1 ps limit"
  exit 0
fi
echo "two_copy_load_break: FAIL, exit status $status without the expected causes"
exit 1
