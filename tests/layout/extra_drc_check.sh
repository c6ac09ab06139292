#!/bin/bash
# Extra DRC check on a bad layout

# The check cuts the drawn block into two windows at x = 150 um. It must fail,
# report the plate across the window line and the island beside it exactly
# once each, drop each from the other window's halo, put the fill cell's and
# the stand-in SRAM's interior Metal4 markers down to their bare cells, pass
# the Metal2 stub on the SRAM's cut as a clip marker, report the Metal2
# islands in the SRAM's ring and the block's Metal4 island across the cut,
# and report nothing from the SRAM's cleared interior. On a block that holds
# only the SRAM with its stub on the cut, the check must pass with one clip
# marker, read the run again with --collect, and fail once a report is cut short.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cpus=(${EXTRA_DRC_CPUS:+--cpus "$EXTRA_DRC_CPUS"})

echo "extra_drc_check: drawing the bad layout"
klayout -b -r tests/layout/extra_drc_bad.py -rd gds="$work/bad.gds"

echo "extra_drc_check: running the check in two windows"
if scripts/extra_drc.py "$work/bad.gds" --out "$work/run" --window 150 --jobs 2 "${cpus[@]}"; then
  echo "extra_drc_check: FAIL the check passed a bad layout"
  exit 1
fi

echo "extra_drc_check: reading the summary"
python3 - "$work/run" <<'PY'
import csv, json, os, sys

run = sys.argv[1]
summary = json.load(open(os.path.join(run, "summary.json")))
markers = list(csv.DictReader(open(os.path.join(run, "markers.csv"))))
found = sorted((row["rule"], row["window"], row["cause"], row["clip"]) for row in markers)
sram = "RM_IHPSG13_1P_standin"
expected = sorted([
    ("M1.d", "window00", "unexplained", ""),
    ("M2.d", "window01", "clip", sram),
    ("M2.d", "window01", "unexplained", ""),
    ("M2.d", "window01", "unexplained", ""),
    ("M4.d", "window01", sram, ""),
    ("M4.d", "window01", "unexplained", sram),
    ("Slt.c.M1", "window01", "unexplained", ""),
    ("pSD.k", "window00", "sg13g2_fill_1", ""),
])
if found != expected:
    sys.exit(f"extra_drc_check: FAIL markers {found}, expected {expected}")

ring = sorted((float(row["x1_um"]), float(row["y1_um"])) for row in markers
              if row["rule"] == "M2.d" and row["cause"] == "unexplained")
if ring != [(205.0, 60.0), (240.0, 115.0)]:
    sys.exit(f"extra_drc_check: FAIL Metal2 islands in the SRAM ring at {ring}, expected (205, 60) and (240, 115)")

halo = {window["window"]: window["halo"] for window in summary["windows"]}
if halo != {"window00": 1, "window01": 1}:
    sys.exit(f"extra_drc_check: FAIL markers in the halo {halo}, expected one in each window")
counts = (summary["clip"], summary["layout"], summary["unexplained"], summary["clip_by_master"])
if counts != (1, 7, 5, {sram: 1}):
    sys.exit(f"extra_drc_check: FAIL clip, layout, unexplained and clip by SRAM {counts}, expected (1, 7, 5, {sram}: 1)")
print("extra_drc_check: bad layout rejected, the ring faults reported and the stub on the cut passed as a clip marker")
PY

echo "extra_drc_check: drawing the SRAM with a stub on its cut"
klayout -b -r tests/layout/extra_drc_bad.py -rd gds="$work/clip.gds" -rd case=clip

echo "extra_drc_check: running the check in one window"
if ! scripts/extra_drc.py "$work/clip.gds" --out "$work/clip" --window 400 --jobs 2 "${cpus[@]}"; then
  echo "extra_drc_check: FAIL the check rejected a clip marker alone"
  exit 1
fi
python3 - "$work/clip" <<'PY'
import csv, json, os, sys

run = sys.argv[1]
summary = json.load(open(os.path.join(run, "summary.json")))
markers = list(csv.DictReader(open(os.path.join(run, "markers.csv"))))
found = [(row["rule"], row["cause"], row["clip"]) for row in markers]
if found != [("M2.d", "clip", "RM_IHPSG13_1P_standin")] or summary["clip"] != 1 or summary["unexplained"] != 0:
    sys.exit(f"extra_drc_check: FAIL markers {found}, expected one M2.d clip marker on the stand-in SRAM")
print("extra_drc_check: the stub on the cut alone passed as one clip marker")
PY

echo "extra_drc_check: reading the run again with --collect"
if ! scripts/extra_drc.py "$work/clip.gds" --out "$work/clip" --window 400 --collect; then
  echo "extra_drc_check: FAIL --collect rejected a run that passed"
  exit 1
fi

echo "extra_drc_check: cutting window00.lyrdb short and reading it again"
head -c 200 "$work/clip/window00.lyrdb" > "$work/short.lyrdb"
mv "$work/short.lyrdb" "$work/clip/window00.lyrdb"
if scripts/extra_drc.py "$work/clip.gds" --out "$work/clip" --window 400 --collect; then
  echo "extra_drc_check: FAIL --collect passed a report cut short"
  exit 1
fi
echo "extra_drc_check: pass"
