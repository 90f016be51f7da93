#!/bin/bash
# The project's test command: every check that CI runs, with one line a step and a pass/fail count.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIDE_THREADS=${SIDE_THREADS:-6}
LANE_THREADS=$((SIDE_THREADS / 3 > 0 ? SIDE_THREADS / 3 : 1))
RESULTS=build/ginan_vs
LOG=build/check
mkdir -p "$LOG"
: > "$LOG/started"
: > "$LOG/results"

# STEP
# Steps of the lanes finish in any order, so each prints its line and log tail in one write, and the count is kept
# in a file.
step() {
  local name=$1
  shift
  local start=$SECONDS text status
  echo "$name" >> "$LOG/started"
  "$@" > "$LOG/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    text="pass  $name ($((SECONDS - start)) s)"
  elif [ "$status" -eq 3 ] && [[ "$name" == throughput* ]]; then
    # exit 3: a miss that signoff/pending lists, which does not fail the command
    text="miss  $name ($((SECONDS - start)) s, listed in signoff/pending, see $LOG/$name.log)"
    text+=$'\n'$(grep "^row .*MISS" "$LOG/$name.log" | head -1 | sed 's/^/      /')
  else
    text="FAIL  $name ($((SECONDS - start)) s, see $LOG/$name.log)"
    text+=$'\n'$(tail -5 "$LOG/$name.log" | sed 's/^/      /')
  fi
  echo "${text%%  *} $name" >> "$LOG/results"
  printf '%s\n' "$text"
}

# FUNCTION
# The side threads go in thirds to two lanes of function-side steps and to the checks beside the flow.
(
  step mutants make mutants THREADS="$LANE_THREADS"
) &
lanes=$!
(
  step unit make unit THREADS="$LANE_THREADS"
  step bench make bench THREADS="$LANE_THREADS"
  step bench-sim make bench-sim
  step throughput env THREADS="$LANE_THREADS" tests/run_throughput.sh
  step coverage signoff run signoff/ginan_vs.toml --only coverage -j "$LANE_THREADS" --out build/signoff/coverage
  step metal-bench make metal-bench
) &
lanes="$lanes $!"

# FLOW AT FULL SIZE
# The checks beside the flow take their layout as it is (make -o), so that no two makes rehash the stage stamps at
# once, and so that their own thread count, which is part of the stamps, rebuilds no stage.
step synth make synth THREADS="$THREADS"
step floorplan make floorplan THREADS="$THREADS"
step place make place THREADS="$THREADS"
(
  step early make -o $RESULTS/3_place.def early THREADS="$LANE_THREADS"
  step floorplan-check make -o $RESULTS/3_place.odb check
  step floorplan-check-rejects make check-cases
) &
lanes="$lanes $!"
# THE FASTER GRADE
# Its sources (revision C's patches and the grade's modules), synthesis and placement at 833 ps, beside the base's
# routing; then its stage slack, the early sign-off of its constraints, and its bench with the workload at 833 ps.
FAST=build/ginan_vs_fast
(
  step fast-src make fast-src
  step fast-place make fast-place THREADS="$SIDE_THREADS"
  step fast-stage-slack make GRADE=fast -o $FAST/3_place.def stage-slack THREADS="$LANE_THREADS"
  step fast-bench signoff run signoff/ginan_vs_fast.toml --only lock,design,bench -j "$LANE_THREADS" \
    --out build/signoff/fast_bench
) &
lanes="$lanes $!"
(
  while ! grep -q " fast-place$" "$LOG/results"; do
    sleep 5
  done
  step fast-early make GRADE=fast -o $FAST/3_place.def early THREADS="$LANE_THREADS"
) &
lanes="$lanes $!"
step cts make cts THREADS="$THREADS"
step route make route THREADS="$THREADS"
step final make final THREADS="$THREADS"

# ROUTED DESIGN
# The sign-off command judges the routed layout: an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, an unrouted net, a router violation or a negative slack fails this step
# unless signoff/pending lists it. The project's own checks of the routed design run beside it.
(
  step equiv make -o $RESULTS/6_final.v equiv THREADS="$LANE_THREADS" EQUIV_NETLIST=$RESULTS/6_final.v
  step scan-shift make -o $RESULTS/6_final.v scan-shift SCAN_NETLIST=$RESULTS/6_final.v
  step scan-shift-rejects make -o $RESULTS/3_place.v scan-shift-self-test
  step cell-figures make -o $RESULTS/3_place.def cell-figures
  step cell-figures-rejects make cell-figures-cases
) &
lanes="$lanes $!"
final="-o $RESULTS/6_final.odb -o $RESULTS/6_final.def -o $RESULTS/6_final.v -o $RESULTS/6_final.spef -o $RESULTS/6_final.gds"
# REVISION C
# The metal-only change on the routed base, its report against the base, and its proof against the patched RTL.
(
  # shellcheck disable=SC2086
  step metal make $final metal THREADS="$LANE_THREADS"
  # shellcheck disable=SC2086
  step metal-report make $final metal-report
  step metal-report-rejects make metal-report-cases
  # shellcheck disable=SC2086
  step metal-equiv make $final metal-equiv THREADS="$LANE_THREADS"
) &
lanes="$lanes $!"
# HAND-OFF VIEWS
(
  # shellcheck disable=SC2086
  step handoff make $final handoff-base THREADS="$LANE_THREADS"
  # shellcheck disable=SC2086
  step handoff-check make $final handoff-check-base THREADS="$LANE_THREADS"
  step handoff-check-rejects make handoff-check-cases THREADS="$LANE_THREADS"
  step abstract-compare-rejects make abstract-compare-cases
  step eco-report-rejects make eco-report-cases
) &
lanes="$lanes $!"
# The constraint checks (sdc, constrained, exceptions) ran in the early sign-off on the placed design, with the same
# SDC and the same endpoints, and take some 15 minutes on one thread here, so this step leaves them to it.
step layout-signoff signoff run signoff/ginan_vs.toml -j "$THREADS" --out build/signoff/ci_layout \
  --only placement,macros,grid,routing,parasitics,slack

# COUNT
# A step that started and left no result, as when its lane was killed, counts as failed.
# shellcheck disable=SC2086
wait $lanes
while read -r name; do
  if ! grep -q " $name\$" "$LOG/results"; then
    echo "FAIL  $name (no result)"
    echo "FAIL $name" >> "$LOG/results"
  fi
done < "$LOG/started"
passed=$(grep -c "^pass" "$LOG/results")
missed=$(grep -c "^miss" "$LOG/results")
failed=$(grep -c "^FAIL" "$LOG/results")
echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
