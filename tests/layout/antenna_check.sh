#!/bin/bash
# Strict antenna check on a bad layout

# The check must fail on the drawn layout with exactly two failing gates:
# the one with no diode and the one whose diode only Metal3 joins, each at a
# ratio of 300.8 from Metal2 up. It must list the gate on a half-size plate
# at 150.8 as under the limit, and not report the gate whose diode Metal1
# joins. It must also fail when the GDS is missing. It runs from a folder
# below the layout's with relative paths, since the deck resolves a relative
# report path against the layout's folder.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "antenna_check: drawing the bad layout"
klayout -b -r tests/layout/antenna_bad.py -rd gds="$work/bad.gds"

echo "antenna_check: running the check on it, from a folder below the layout's"
mkdir "$work/sub"
if (cd "$work/sub" && "$OLDPWD/scripts/strict_antenna.py" ../bad.gds --out run --threads 2); then
  echo "antenna_check: FAIL the check passed a bad layout"
  exit 1
fi
python3 - "$work/sub/run/summary.json" <<'PY'
import json, sys

summary = json.load(open(sys.argv[1]))
found = sorted((gate["x_um"], gate["y_um"], round(gate["worst"], 1), gate["rules"][0], gate["fails"])
               for gate in summary["gates"])
expected = [(0.5, 0.5, 300.8, "Ant.b_Metal2 300.8", True),
            (200.5, 0.5, 300.8, "Ant.b_Metal2 300.8", True),
            (300.5, 0.5, 150.8, "Ant.b_Metal2 150.8", False)]
if found != expected:
    sys.exit(f"antenna_check: FAIL gates {found}, expected {expected}")
if summary["failing"] != 2 or len(summary["markers"]) != 18:
    sys.exit(f"antenna_check: FAIL {summary['failing']} failing gates and {len(summary['markers'])} markers, "
             "expected 2 and 18 (Metal2 to TopMetal2 on three gates)")
PY

echo "antenna_check: running the check on a missing GDS"
if scripts/strict_antenna.py "$work/none.gds" --out "$work/none" --threads 1; then
  echo "antenna_check: FAIL the check passed a missing GDS"
  exit 1
fi
echo "antenna_check: pass, the two unprotected gates failed, the half-size plate was listed under the limit and the protected gate was not reported"
