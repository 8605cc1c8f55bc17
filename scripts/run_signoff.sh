#!/usr/bin/env bash
# Full sign-off build

set -uo pipefail
cd "$(dirname "$0")/.."

# Point the project's checks at the final layout
final=(
  GATED_NETLIST=build/flow/final.v
  SCAN_NETLIST=build/flow/final.v
  SCAN_CHAIN_LIST=build/flow/3_2_scan_chains.txt
  RESET_X_NETLIST=build/flow/final.v
  MBIST_NETLIST=build/flow/final.v
  POWER_DEF=build/flow/final.def
  POWER_NETLIST=build/flow/final.v
  POWER_SPEF_SLOW=build/handoff/paut_chip_slow.spef
  POWER_SPEF_TYPICAL=build/handoff/paut_chip_typ.spef
  POWER_SPEF_FAST=build/handoff/paut_chip_fast.spef
  CHECK_CLOCK_DEF=build/flow/final.def
  CHECK_CLOCK_SPEF=build/handoff/paut_chip_slow.spef
  CHECKS_BUILD=build/checks_final
  PINOUT_DEF=build/flow/final.def
  EQUIVALENCE_STAGE=final
)

steps=(
  "signoff-rebuild"
  "handoff"
  "equivalence"
  "check-floorplan"
  "check-gated-flops"
  "check-scan-shift"
  "check-reset-x"
  "check-mbist"
  "check-power"
  "power-units"
  "supply-step"
  "check-clock-tree"
  "check-pinout"
)

passed=0
failed=0
failures=()
mkdir -p build/signoff

# Rebuild from nothing, run the sign-off command, then every own check, so one failure hides no other
for step in "${steps[@]}"; do
  echo "signoff: make $step"
  start=$(date +%s)
  if make --no-print-directory "$step" "${final[@]}" > "build/signoff/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "signoff: $step FAILED in $(( $(date +%s) - start )) s; last lines of build/signoff/$step.log:"
    tail -20 "build/signoff/$step.log"
  fi
  grep -h "^SIGNOFF " "build/signoff/$step.log" || true
done

[ "$failed" -eq 0 ] || echo "signoff: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
