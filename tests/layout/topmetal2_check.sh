#!/bin/bash
# TopMetal2 check on a bad layout

# The check must pass on the routed GDS given and fail on a layout with two
# wide straps 3 um apart.
set -euo pipefail
gds=${1:?usage: topmetal2_check.sh ROUTED_GDS}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "topmetal2_check: routed layout"
klayout -b -r scripts/topmetal2.py -rd gds="$gds"

echo "topmetal2_check: layout with two wide straps 3 um apart"
klayout -b -r tests/layout/topmetal2_bad.py -rd gds="$work/bad.gds"
if klayout -b -r scripts/topmetal2.py -rd gds="$work/bad.gds"; then
  echo "topmetal2_check: FAIL the check passed a bad layout"
  exit 1
fi
echo "topmetal2_check: pass, the bad layout was rejected"
