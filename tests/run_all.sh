#!/bin/bash
# The project's test command: every check that CI runs, with one line a step and a pass/fail count.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG=build/check
mkdir -p "$LOG"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s, see $LOG/$name.log)"
    tail -5 "$LOG/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# FUNCTION
step unit make unit THREADS="$THREADS"
step bench make bench THREADS="$THREADS"
step bench-sim make bench-sim
step mutants make mutants THREADS="$THREADS"
step coverage signoff run signoff/ginan_vs.toml --only coverage -j "$THREADS" --out build/signoff/coverage

# FLOW AT FULL SIZE
step synth make synth THREADS="$THREADS"
step floorplan make floorplan THREADS="$THREADS"
step place make place THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan-check make check
step floorplan-check-rejects make check-cases
step cts make cts THREADS="$THREADS"
step route make route THREADS="$THREADS"
step final make final THREADS="$THREADS"

# ROUTED DESIGN
# The sign-off command judges the routed layout: an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, an unrouted net, a router violation or a negative slack fails this step
# unless signoff/pending lists it.
step layout-signoff signoff run signoff/ginan_vs.toml -j "$THREADS" --out build/signoff/ci_layout \
  --only placement,macros,grid,routing,parasitics,constrained,sdc,exceptions,slack
step equiv make equiv THREADS="$THREADS" EQUIV_NETLIST=build/ginan_vs/6_final.v
step scan-shift make scan-shift SCAN_NETLIST=build/ginan_vs/6_final.v
step scan-shift-rejects make scan-shift-self-test
step cell-figures make cell-figures
step cell-figures-rejects make cell-figures-cases

# HAND-OFF VIEWS
step handoff make handoff THREADS="$THREADS"
step handoff-check make handoff-check THREADS="$THREADS"
step handoff-check-rejects make handoff-check-cases THREADS="$THREADS"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
