#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
passed=0
failed=0
names=()

# Run one step and count its outcome
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model
step unit make unit
step guide-tables make guide-tables-break
step xcheck make xcheck
step strict-antenna-test make strict-antenna-test
step signoff-function make signoff-function
step flow make ci-flow NUM_CORES=8
step signoff-early make signoff-early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
