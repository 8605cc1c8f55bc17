#!/usr/bin/env bash
# Full sign-off build

set -uo pipefail
cd "$(dirname "$0")/.."

# Point the project's checks at release 1.4's layout, with the spare cells counted apart
metal_final=(
  GATED_NETLIST=build/metal/flow/final.v
  GATED_APART="spare_*"
  SCAN_NETLIST=build/metal/flow/final.v
  SCAN_CHAIN_LIST=build/eco/flow/eco_scan_chains.txt
  SCAN_TABLE_EXCLUDE="u_core.u_tap.* spare_*"
  RESET_X_NETLIST=build/metal/flow/final.v
  MBIST_NETLIST=build/metal/flow/final.v
  READBACK_NETLIST=build/metal/flow/final.v
  POWER_DEF=build/metal/flow/final.def
  POWER_NETLIST=build/metal/flow/final.v
  POWER_SPEF_SLOW=build/metal/handoff/paut_chip_slow.spef
  POWER_SPEF_TYPICAL=build/metal/handoff/paut_chip_typ.spef
  POWER_SPEF_FAST=build/metal/handoff/paut_chip_fast.spef
  CHECK_CLOCK_DEF=build/metal/flow/final.def
  CHECK_CLOCK_SPEF=build/metal/handoff/paut_chip_slow.spef
  CHECK_CLOCK_APART_SINKS="spare_*"
  CHECKS_BUILD=build/checks_metal
  CHECKS_TB=build/metal/src/tb
  PINOUT_DEF=build/metal/flow/final.def
  TIED_CLOCK_VIEWS=build/metal/handoff
)

# Release 1.4: its hand-off views and proof, the own checks on its layout, the base layers against release 1.3's,
# and the spares that are left
metal_steps=(
  "metal-handoff"
  "check-tied-clock-probe"
  "metal-equivalence"
  "check-gated-flops"
  "check-scan-shift"
  "check-reset-x"
  "check-mbist"
  "check-readback"
  "check-power"
  "check-power-change"
  "check-power-change-probe"
  "power-units"
  "supply-step"
  "check-clock-tree"
  "check-pinout"
  "metal-compare-probe"
  "check-base-layers"
  "check-base-layers-probe"
  "metal-spare-list"
  "check-spare-reach-metal"
  "check-spare-probe-metal"
)

# The sign-off command's whole run and release run on release 1.4, started in this order
signoff_runs=(
  "signoff-metal-run"
  "signoff-metal-release"
)

# Sign-off runs at once. Two fit this 47 GB machine: a whole run peaked at 16.2 GiB and a release run at 12.6 GiB.
jobs=${SIGNOFF_JOBS:-2}
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
  echo "signoff: SIGNOFF_JOBS must be a whole number of 1 or more, not '$jobs'"
  exit 1
fi
echo "signoff: release 1.4, at most $jobs sign-off runs at once"

mkdir -p build/signoff/metal
rm -f build/signoff/*.result build/signoff/*.peak build/signoff/metal/*.result build/signoff/metal/*.peak

# Run one step with its settings under the memory sampler, log it, and write its result and peak beside the log:
# run_step LOG STEP SETTINGS...
run_step() {
  local log=$1 step=$2 start
  shift 2
  echo "signoff: make $step"
  start=$(date +%s)
  if scripts/peak_memory.py --output "${log%.log}.peak" -- make --no-print-directory "$step" "$@" > "$log" 2>&1; then
    echo "pass" > "${log%.log}.result"
    echo "signoff: $step passed in $(( $(date +%s) - start )) s"
  else
    echo "fail" > "${log%.log}.result"
    echo "signoff: $step FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -20 "$log"
  fi
  grep -h "^SIGNOFF " "$log" || true
}

# Rebuild release 1.0's layout from nothing, then release 1.2's ECO, release 1.3's spares and release 1.4's metal
# revision on it, and compare the three earlier releases with their recorded digests
build_steps=(
  "layout-rebuild"
  "release-compare-1.0"
  "eco-gds"
  "release-compare-1.2"
  "release-compare-probe"
  "spares-gds"
  "release-compare-1.3"
  "metal-gds"
  "metal-synth"
)

# Stop at a layout that fails, and go on past a comparison that fails
built=pass
for step in "${build_steps[@]}"; do
  [ "$built" = pass ] || break
  run_step "build/signoff/$step.log" "$step"
  case $step in
    layout-rebuild | eco-gds | spares-gds | metal-gds | metal-synth) built=$(cat "build/signoff/$step.result") ;;
  esac
done

# Then run release 1.4's sign-off runs, no more than the cap at once, beside its own steps, each step after the one
# before it, so one failure hides no other. Both sign-off runs and the own steps only read the layout.
if [ "$built" = pass ]; then
  (
    running=0
    for step in "${signoff_runs[@]}"; do
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
      run_step "build/signoff/metal/$step.log" "$step" > "build/signoff/metal/$step.out" 2>&1 &
      running=$((running + 1))
    done
    wait
  ) &
  (
    for step in "${metal_steps[@]}"; do
      run_step "build/signoff/metal/$step.log" "$step" "${metal_final[@]}"
    done
  ) > build/signoff/release_1.4.out 2>&1 &
  wait
  echo "signoff: release 1.4"
  cat build/signoff/release_1.4.out
  for step in "${signoff_runs[@]}"; do
    cat "build/signoff/metal/$step.out"
  done
fi

# List each step's peak memory in the order of the steps
echo "signoff: peak memory of each step's processes"
for step in "${build_steps[@]}" "${signoff_runs[@]/#/metal/}" "${metal_steps[@]/#/metal/}"; do
  [ -f "build/signoff/$step.result" ] || continue
  peak=build/signoff/$step.peak
  if [ -f "$peak" ]; then
    printf "signoff: %-36s %7s GiB after %5s s of %5s s\n" "$step" "$(sed -n 's/^peak_gib: //p' "$peak")" \
      "$(sed -n 's/^peak_after_s: //p' "$peak")" "$(sed -n 's/^run_s: //p' "$peak")"
  else
    printf "signoff: %-36s no peak recorded\n" "$step"
  fi
done

# Count the results
results=(build/signoff/*.result build/signoff/metal/*.result)
passed=$(cat "${results[@]}" 2>/dev/null | grep -c '^pass$')
failed=$(cat "${results[@]}" 2>/dev/null | grep -c '^fail$')
failures=$(grep -l '^fail$' "${results[@]}" 2>/dev/null \
  | sed 's|^build/signoff/||; s/\.result$//' | tr '\n' ' ')
[ "$failed" -eq 0 ] || echo "signoff: failed steps: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
