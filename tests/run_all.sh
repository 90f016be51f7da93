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

# FLOW AT FULL SIZE
step synth make synth THREADS="$THREADS"
step floorplan make floorplan THREADS="$THREADS"
step place make place THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan-check make check
step floorplan-check-rejects make check-cases
step equiv make equiv THREADS="$THREADS"
step scan-shift make scan-shift
step scan-shift-rejects make scan-shift-self-test
step cell-figures make cell-figures
step cell-figures-rejects make cell-figures-cases

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
