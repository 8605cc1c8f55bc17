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

# Point the same checks at the ECO's layout, its hand-off views and its patched testbench
eco_final=(
  GATED_NETLIST=build/eco/flow/final.v
  SCAN_NETLIST=build/eco/flow/final.v
  SCAN_CHAIN_LIST=build/eco/flow/eco_scan_chains.txt
  RESET_X_NETLIST=build/eco/flow/final.v
  MBIST_NETLIST=build/eco/flow/final.v
  READBACK_NETLIST=build/eco/flow/final.v
  POWER_DEF=build/eco/flow/final.def
  POWER_NETLIST=build/eco/flow/final.v
  POWER_SPEF_SLOW=build/eco/handoff/paut_chip_slow.spef
  POWER_SPEF_TYPICAL=build/eco/handoff/paut_chip_typ.spef
  POWER_SPEF_FAST=build/eco/handoff/paut_chip_fast.spef
  CHECK_CLOCK_DEF=build/eco/flow/final.def
  CHECK_CLOCK_SPEF=build/eco/handoff/paut_chip_slow.spef
  CHECK_CLOCK_REPORT_SINKS="u_core.u_readback.*"
  CHECKS_BUILD=build/checks_eco
  CHECKS_TB=build/eco/src/tb
  PINOUT_DEF=build/eco/flow/final.def
)

# Release 1.0: its layout rebuilt from nothing, the sign-off command's whole run, and every own check
steps=(
  "signoff-run"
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

# Release 1.2: the ECO from release 1.0's routed database, its sign-off, and the same checks on its layout
eco_steps=(
  "eco-gds"
  "eco-clock-placed"
  "signoff-eco-run"
  "eco-handoff"
  "eco-equivalence"
  "check-gated-flops"
  "check-scan-shift"
  "check-reset-x"
  "check-mbist"
  "check-readback"
  "check-power"
  "power-units"
  "supply-step"
  "check-clock-tree"
  "check-pinout"
)

mkdir -p build/signoff/eco
rm -f build/signoff/*.result build/signoff/eco/*.result

# Run one step with its settings, log it, and write its result beside the log: run_step LOG STEP SETTINGS...
run_step() {
  local log=$1 step=$2 start
  shift 2
  echo "signoff: make $step"
  start=$(date +%s)
  if make --no-print-directory "$step" "$@" > "$log" 2>&1; then
    echo "pass" > "${log%.log}.result"
    echo "signoff: $step passed in $(( $(date +%s) - start )) s"
  else
    echo "fail" > "${log%.log}.result"
    echo "signoff: $step FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -20 "$log"
  fi
  grep -h "^SIGNOFF " "$log" || true
}

# Rebuild release 1.0's layout from nothing, on which everything else stands
run_step build/signoff/layout-rebuild.log layout-rebuild

# Then run the two releases side by side, each step after the one before it, so one failure hides no other. The
# ECO's release run starts once its layout is built and goes beside its sign-off, since both only read the layout.
if [ "$(cat build/signoff/layout-rebuild.result)" = "pass" ]; then
  (
    for step in "${steps[@]}"; do
      run_step "build/signoff/$step.log" "$step" "${final[@]}"
    done
  ) > build/signoff/release_1.0.out 2>&1 &
  (
    for step in "${eco_steps[@]}"; do
      run_step "build/signoff/eco/$step.log" "$step" "${eco_final[@]}"
      if [ "$step" = "eco-clock-placed" ]; then
        run_step build/signoff/eco/signoff-eco-release.log signoff-eco-release "${eco_final[@]}" \
          > build/signoff/eco/release_run.out 2>&1 &
      fi
    done
    wait
  ) > build/signoff/release_1.2.out 2>&1 &
  wait
  echo "signoff: release 1.0"
  cat build/signoff/release_1.0.out
  echo "signoff: release 1.2"
  cat build/signoff/release_1.2.out build/signoff/eco/release_run.out 2>/dev/null
fi

# Count the results
passed=$(cat build/signoff/*.result build/signoff/eco/*.result | grep -c '^pass$')
failed=$(cat build/signoff/*.result build/signoff/eco/*.result | grep -c '^fail$')
failures=$(grep -l '^fail$' build/signoff/*.result build/signoff/eco/*.result 2>/dev/null \
  | sed 's|^build/signoff/||; s/\.result$//' | tr '\n' ' ')
[ "$failed" -eq 0 ] || echo "signoff: failed steps: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
