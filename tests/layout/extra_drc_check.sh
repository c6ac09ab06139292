#!/bin/bash
# Extra DRC check on a bad layout

# The check cuts the drawn block into two windows at x = 150 um. It must fail,
# report the plate across the window line and the island beside it exactly
# once each, drop each from the other window's halo, put the fill cell's and
# the stand-in SRAM's Metal4 markers down to their bare cells, and report
# nothing from the SRAM's cleared interior.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "extra_drc_check: drawing the bad layout"
klayout -b -r tests/layout/extra_drc_bad.py -rd gds="$work/bad.gds"

echo "extra_drc_check: running the check in two windows"
if scripts/extra_drc.py "$work/bad.gds" --out "$work/run" --window 150 --jobs 3 \
    ${EXTRA_DRC_CPUS:+--cpus "$EXTRA_DRC_CPUS"}; then
  echo "extra_drc_check: FAIL the check passed a bad layout"
  exit 1
fi

echo "extra_drc_check: reading the summary"
python3 - "$work/run" <<'EOF'
import csv, json, os, sys

run = sys.argv[1]
summary = json.load(open(os.path.join(run, "summary.json")))
markers = list(csv.DictReader(open(os.path.join(run, "markers.csv"))))
found = sorted((row["rule"], row["window"], row["cause"]) for row in markers)
expected = [
    ("M1.d", "window00", "unexplained"),
    ("M4.d", "window01", "RM_IHPSG13_1P_standin"),
    ("Slt.c.M1", "window01", "unexplained"),
    ("pSD.k", "window00", "sg13g2_fill_1"),
]
halo = {window["window"]: window["halo"] for window in summary["windows"]}
if found != expected:
    sys.exit(f"extra_drc_check: FAIL markers {found}, expected {expected}")
if halo != {"window00": 1, "window01": 1}:
    sys.exit(f"extra_drc_check: FAIL markers in the halo {halo}, expected one in each window")
print("extra_drc_check: pass, the bad layout was rejected with each marker in exactly one window")
EOF
