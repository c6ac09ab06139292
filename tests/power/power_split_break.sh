#!/bin/bash
# Power split of a doctored power table
set -u -o pipefail

cd "$(dirname "$0")/../.."
signoff=${1:-build/signoff/siceq}
out=build/power_split_break
table=$signoff/power/instances.tsv
rm -rf "$out"

if [ ! -r "$table" ]; then
  echo "power_split_break: FAIL, cannot read $table"
  exit 1
fi

# Copy the sign-off folder with links, all but the power table
copy() {
  local folder=$out/$1
  mkdir -p "$folder/power"
  for name in report.json activity layout; do
    ln -s "$(realpath "$signoff/$name")" "$folder/$name"
  done
  echo "$folder"
}

# Run the split on one copy and expect its failure
expect() {
  local folder=$1 cause=$2
  scripts/power_split.py "$folder" --out "$folder/tables" | tee "$folder/power_split.log"
  local status=$?
  if [ "$status" -eq 1 ] && tail -n 1 "$folder/power_split.log" | grep -Eq "^power_split: FAIL $cause"; then
    echo "power_split_break: PASS, $folder was refused"
    return 0
  fi
  echo "power_split_break: FAIL, exit status $status without the expected cause on $folder"
  return 1
}

# Rename the first clock balance buffer to a pattern of no kind
folder=$(copy unknown_name)
echo "power_split_break: clock_balance_ renamed clock_skew_ once in $folder"
sed '0,/^clock_balance_/s//clock_skew_/' "$table" > "$folder/power/instances.tsv"
if ! grep -q '^clock_skew_' "$folder/power/instances.tsv"; then
  echo "power_split_break: FAIL, no clock_balance_ instance in $table"
  exit 1
fi
expect "$folder" "instance clock_skew_[0-9]+ \(sg13g2_buf_[0-9]+\) has no kind" || exit 1

# Cut line 1000 after its first power
folder=$(copy cut_line)
echo "power_split_break: line 1000 cut after three fields in $folder"
awk -F '\t' -v OFS='\t' 'NR == 1000 { print $1, $2, $3; next } { print }' "$table" > "$folder/power/instances.tsv"
expect "$folder" ".*instances\.tsv line 1000: 3 fields" || exit 1

# Hold an intact table to a budget below its power
folder=$(copy budget)
echo "power_split_break: the intact table against a budget of 1 mW in $folder"
ln -s "$(realpath "$table")" "$folder/power/instances.tsv"
scripts/power_split.py "$folder" --out "$folder/tables" --budget-mw 1 | tee "$folder/power_split.log"
status=$?
if [ "$status" -ne 1 ] || ! tail -n 1 "$folder/power_split.log" | grep -Eq "^power_split: FAIL .* over the budget of 1\.000 mW"; then
  echo "power_split_break: FAIL, exit status $status without the budget miss on $folder"
  exit 1
fi
echo "power_split_break: PASS, $folder was refused"

echo "power_split_break: PASS, the two doctored tables and the budget miss were refused"
