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

# Point the same checks at release 1.3's layout, with the spare cells counted apart
spares_final=(
  GATED_NETLIST=build/spares/flow/final.v
  GATED_APART="spare_*"
  SCAN_NETLIST=build/spares/flow/final.v
  SCAN_CHAIN_LIST=build/eco/flow/eco_scan_chains.txt
  SCAN_TABLE_EXCLUDE="u_core.u_tap.* spare_*"
  RESET_X_NETLIST=build/spares/flow/final.v
  MBIST_NETLIST=build/spares/flow/final.v
  READBACK_NETLIST=build/spares/flow/final.v
  POWER_DEF=build/spares/flow/final.def
  POWER_NETLIST=build/spares/flow/final.v
  POWER_SPEF_SLOW=build/spares/handoff/paut_chip_slow.spef
  POWER_SPEF_TYPICAL=build/spares/handoff/paut_chip_typ.spef
  POWER_SPEF_FAST=build/spares/handoff/paut_chip_fast.spef
  CHECK_CLOCK_DEF=build/spares/flow/final.def
  CHECK_CLOCK_SPEF=build/spares/handoff/paut_chip_slow.spef
  CHECK_CLOCK_APART_SINKS="spare_*"
  CHECKS_BUILD=build/checks_spares
  CHECKS_TB=build/eco/src/tb
  PINOUT_DEF=build/spares/flow/final.def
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

# Release 1.2: the ECO from release 1.0's routed database (built above), its sign-off, and the same checks on its
# layout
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

# Release 1.3: the spares on release 1.2's routed database, its sign-off and release run, the same checks on its
# layout, and the spares' own checks
spares_steps=(
  "spares-handoff"
  "spares-equivalence"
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
  "check-spare-reach"
  "check-spare-probe"
)

# Which releases get the sign-off command's run and the own checks: release 1.3 alone, or all three where an earlier
# release's record must be repeated. Every release's layout is rebuilt and compared either way.
releases=${SIGNOFF_RELEASES:-1.3}
[ "$releases" = all ] && releases="1.0 1.2 1.3"
echo "signoff: sign-off runs and own checks for release $releases"

mkdir -p build/signoff/eco build/signoff/spares
rm -f build/signoff/*.result build/signoff/eco/*.result build/signoff/spares/*.result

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

# Rebuild release 1.0's layout from nothing, then release 1.2's ECO and release 1.3's spares on it, and compare the
# two earlier releases with their recorded digests
run_step build/signoff/layout-rebuild.log layout-rebuild
built=$(cat build/signoff/layout-rebuild.result)
for step in release-compare-1.0 eco-gds release-compare-1.2 release-compare-probe spares-gds; do
  [ "$built" = pass ] || break
  run_step "build/signoff/$step.log" "$step"
  [ "$step" = eco-gds ] || [ "$step" = spares-gds ] && built=$(cat "build/signoff/$step.result")
done

# Then run the releases side by side, each step after the one before it, so one failure hides no other. A release
# run goes beside its sign-off, since both only read the layout.
if [ "$built" = pass ]; then
  if [[ " $releases " == *" 1.0 "* ]]; then
    (
      for step in "${steps[@]}"; do
        run_step "build/signoff/$step.log" "$step" "${final[@]}"
      done
    ) > build/signoff/release_1.0.out 2>&1 &
  fi
  if [[ " $releases " == *" 1.2 "* ]]; then
    (
      for step in "${eco_steps[@]}"; do
        [ "$step" = eco-gds ] && continue
        run_step "build/signoff/eco/$step.log" "$step" "${eco_final[@]}"
        if [ "$step" = "eco-clock-placed" ]; then
          run_step build/signoff/eco/signoff-eco-release.log signoff-eco-release "${eco_final[@]}" \
            > build/signoff/eco/release_run.out 2>&1 &
        fi
      done
      wait
    ) > build/signoff/release_1.2.out 2>&1 &
  fi
  if [[ " $releases " == *" 1.3 "* ]]; then
    run_step build/signoff/spares/signoff-spares-release.log signoff-spares-release \
      > build/signoff/spares/release_run.out 2>&1 &
    run_step build/signoff/spares/signoff-spares-run.log signoff-spares-run > build/signoff/spares/signoff_run.out 2>&1 &
    (
      for step in "${spares_steps[@]}"; do
        run_step "build/signoff/spares/$step.log" "$step" "${spares_final[@]}"
      done
    ) > build/signoff/release_1.3.out 2>&1 &
  fi
  wait
  for release in 1.0 1.2 1.3; do
    [[ " $releases " == *" $release "* ]] || continue
    echo "signoff: release $release"
    cat "build/signoff/release_$release.out"
  done
  cat build/signoff/eco/release_run.out build/signoff/spares/signoff_run.out build/signoff/spares/release_run.out \
    2>/dev/null
fi

# Count the results
results=(build/signoff/*.result build/signoff/eco/*.result build/signoff/spares/*.result)
passed=$(cat "${results[@]}" 2>/dev/null | grep -c '^pass$')
failed=$(cat "${results[@]}" 2>/dev/null | grep -c '^fail$')
failures=$(grep -l '^fail$' "${results[@]}" 2>/dev/null \
  | sed 's|^build/signoff/||; s/\.result$//' | tr '\n' ' ')
[ "$failed" -eq 0 ] || echo "signoff: failed steps: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
