#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "check-model"
  "check-cases"
  "check-sram-energy"
  "check-layout-script-errors"
  "check-kit-library-race"
  "signoff-function"
  "place"
  "equivalence"
  "check-netlist"
  "check-mbist-scratch"
  "signoff-early"
  "check-floorplan"
  "derivative-floorplan"
  "check-pinout"
)

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run every step, so one failure does not hide the next
for step in "${steps[@]}"; do
  echo "ci: make $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "ci: $step FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$step.log:"
    tail -40 "build/ci/$step.log"
  fi
done

[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
