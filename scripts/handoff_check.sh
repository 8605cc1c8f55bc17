#!/usr/bin/env bash
# Hand-off read-back

set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/handoff}
out=${HANDOFF_CHECK_DIR:-build/handoff_check}
corners=${HANDOFF_CORNERS:-slow typ fast}
modes=${HANDOFF_MODES:-func shift capture mbist}
jobs=${HANDOFF_CHECK_JOBS:-4}
klayout=${KLAYOUT:-klayout}
mkdir -p "$out"
rm -f "$out"/*.log

# Time each corner and mode in a session of its own, a few at a time
echo "handoff check: timing $corners by $modes from $handoff, $jobs sessions at a time"
for corner in $corners; do
  for mode in $modes; do
    echo "$corner $mode"
  done
done | xargs -P "$jobs" -L 1 sh -c \
  'HANDOFF_DIR='"$handoff"' CHECK_CORNER=$0 CHECK_MODE=$1 sta -no_splash -exit scripts/handoff_timing.tcl > '"$out"'/timing_$0_$1.log 2>&1; echo $? > '"$out"'/timing_$0_$1.rc'

# Read the abstract and the physical netlist, and the GDS
HANDOFF_DIR=$handoff openroad -no_splash -exit scripts/handoff_layout.tcl > "$out/layout.log" 2>&1
echo $? > "$out/layout.rc"
HANDOFF_GDS=$handoff/paut_chip.gds "$klayout" -b -r scripts/handoff_gds.py > "$out/gds.log" 2>&1
echo $? > "$out/gds.rc"

# Collect the summaries, and fail on any session that failed or printed none
failed=0
checks=0
for corner in $corners; do
  for mode in $modes; do
    logs+=("timing_${corner}_${mode}")
  done
done
logs+=(layout gds)
for log in "${logs[@]}"; do
  checks=$((checks + 1))
  rc=$(cat "$out/$log.rc" 2>/dev/null || echo missing)
  summary=$(grep -E "^handoff check: " "$out/$log.log" | grep -v "^handoff check: read " | tail -1)
  if [ "$rc" != 0 ] || [ -z "$summary" ] || [[ "$summary" == *FAIL* ]]; then
    failed=$((failed + 1))
    echo "handoff check: $log failed (exit $rc), see $out/$log.log"
    [ -n "$summary" ] && echo "$summary"
    grep -E "^(Error|\[ERROR)" "$out/$log.log" | head -5
  else
    echo "$summary"
  fi
done
echo "handoff check: $((checks - failed)) of $checks read-backs passed"
[ "$failed" -eq 0 ]
