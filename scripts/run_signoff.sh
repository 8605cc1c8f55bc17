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
  READBACK_NETLIST=build/flow/final.v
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

# The own checks on main's final layout
own_steps=(
  "handoff"
  "equivalence"
  "check-floorplan"
  "check-gated-flops"
  "check-scan-shift"
  "check-reset-x"
  "check-mbist"
  "check-readback"
  "check-power"
  "check-power-span"
  "check-power-span-probe"
  "macro-mw"
  "power-units"
  "supply-step"
  "check-clock-tree"
  "check-pinout"
  "derivative-floorplan"
)

# The netlist checks on the scan-stitched netlist, the memory test on the scratch netlist of 256x32 delay memories,
# and each lane case on its mutants of the RTL, each with its own settings
netlist_steps=(
  "check-netlist"
  "check-mbist-scratch"
  "check-case-mutants"
)

# Release 1.4 rebuilt from its commit with its power check, the comparison's probe, and the derivative's estimate
# from that power
release_steps=(
  "release-rebuild-1.4"
  "release-compare-probe"
  "power-estimate-2.0"
  "power-estimate-2.0-probe"
)

# The testbench's runs that are too long for the sign-off command's bench list, on main's RTL
bench_steps=(
  "bench-long"
)

# The kit's decks on the pad cells' joints, the layout scripts on wrong inputs and the kit's library loaded by many
# KLayout runs at once, which read nothing of the layout, and the kit's decks on the pad ring of main's GDS
pad_pair_steps=(
  "check-pad-pairs"
  "check-layout-script-errors"
  "check-kit-library-race"
)
pad_ring_steps=(
  "check-pad-ring"
)

mkdir -p build/signoff/own build/signoff/release build/signoff/bench build/signoff/pads
rm -f build/signoff/*.result build/signoff/*.peak build/signoff/*/*.result build/signoff/*/*.peak build/signoff/*.out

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
  grep -h "^SIGNOFF \|^release rebuild: release\|^release compare: \(PASS\|FAIL\)" "$log" || true
}

# Release 1.4's rebuild reads nothing of main's build, so it runs from the start beside main's layout
(
  for step in "${release_steps[@]}"; do
    run_step "build/signoff/release/$step.log" "$step" RELEASE_POWER=1
  done
) > build/signoff/release.out 2>&1 &

# The long runs read nothing of the layout either
(
  for step in "${bench_steps[@]}"; do
    run_step "build/signoff/bench/$step.log" "$step" BENCH_JOBS=4
  done
) > build/signoff/bench.out 2>&1 &

(
  for step in "${pad_pair_steps[@]}"; do
    run_step "build/signoff/pads/$step.log" "$step"
  done
) > build/signoff/pad-pairs.out 2>&1 &

# Build main's layout from nothing, then run the sign-off command's whole run beside the own checks, which only read
# the layout
run_step build/signoff/layout-rebuild.log layout-rebuild
if [ "$(cat build/signoff/layout-rebuild.result)" = pass ]; then
  run_step build/signoff/signoff-run.log signoff-run > build/signoff/signoff-run.out 2>&1 &
  (
    for step in "${pad_ring_steps[@]}"; do
      run_step "build/signoff/pads/$step.log" "$step"
    done
  ) > build/signoff/pad-ring.out 2>&1 &
  (
    for step in "${own_steps[@]}"; do
      run_step "build/signoff/own/$step.log" "$step" "${final[@]}"
    done
    for step in "${netlist_steps[@]}"; do
      run_step "build/signoff/own/$step.log" "$step"
    done
  ) > build/signoff/own.out 2>&1 &
fi
wait
for out in build/signoff/signoff-run.out build/signoff/own.out build/signoff/pad-ring.out build/signoff/pad-pairs.out \
  build/signoff/release.out build/signoff/bench.out; do
  [ -f "$out" ] && cat "$out"
done

# List each step's peak memory
echo "signoff: peak memory of each step's processes"
for peak in build/signoff/*.peak build/signoff/*/*.peak; do
  [ -f "$peak" ] || continue
  step=${peak#build/signoff/}
  printf "signoff: %-36s %7s GiB after %5s s of %5s s\n" "${step%.peak}" "$(sed -n 's/^peak_gib: //p' "$peak")" \
    "$(sed -n 's/^peak_after_s: //p' "$peak")" "$(sed -n 's/^run_s: //p' "$peak")"
done

# Count the results
results=(build/signoff/*.result build/signoff/*/*.result)
passed=$(cat "${results[@]}" 2>/dev/null | grep -c '^pass$')
failed=$(cat "${results[@]}" 2>/dev/null | grep -c '^fail$')
failures=$(grep -l '^fail$' "${results[@]}" 2>/dev/null \
  | sed 's|^build/signoff/||; s/\.result$//' | tr '\n' ' ')
[ "$failed" -eq 0 ] || echo "signoff: failed steps: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
