#!/bin/bash
# Runs every testbench run of design.json in the four-state simulator (SIM_FOUR_STATE from tools/).
set -u
cd "$(dirname "$0")/.."

DESCRIPTION=${1:-design.json}
OUT=${2:-build/bench_sim}
mkdir -p "$OUT"
DESCRIPTION=$DESCRIPTION python3 - > "$OUT/files.f" <<'PY'
import json
import os
design = json.load(open(os.environ["DESCRIPTION"]))
print("\n".join(design["files"] + ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram_256x128.sv",
                                   "sim/fakeregfile_128x64.sv"] + design["bench"]["files"]))
PY
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESCRIPTION")

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  seed=$(echo "$run" | sed -n 's/.*seed=\([0-9]*\).*/\1/p')
  if [ -z "${SIM_FOUR_STATE:-}" ]; then
    echo "BENCH FAIL no four-state simulator given (SIM_FOUR_STATE)" > "$OUT/$name.log"
  else
    # shellcheck disable=SC2086
    timeout 900 $SIM_FOUR_STATE -f "$OUT/files.f" --top ginan_vs_tb --seed "${seed:-1}" $run +period_ns=0.952 \
      > "$OUT/$name.log" 2>&1
  fi
  if [ "$(grep -v '^$' "$OUT/$name.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$OUT/$name.log"; then
    echo "pass  $run"
    passed=$((passed + 1))
  else
    echo "FAIL  $run (see $OUT/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
