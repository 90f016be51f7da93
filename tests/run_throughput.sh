#!/bin/bash
# Builds and runs the throughput bench on rtl/ or on the RTL folder given, and holds its verdict to the row of
# signoff/pending.
# Exit 0: every row meets one vertex per N cycles and no row is listed. Exit 3: rows miss, no data error, and the miss
# is listed. Exit 1: anything else, including a listed row that nothing fails any more.
set -u
cd "$(dirname "$0")/.."

RTL_DIR=${1:-rtl}
OUT=${2:-build/throughput}
THREADS=${THREADS:-4}
KEY=throughput_short_programs
mkdir -p "$OUT"

if ! verilator --binary --timing -j "$THREADS" -Wno-fatal --assert --top-module throughput_tb \
    -Mdir "$OUT/obj" -o throughput_tb tests/unit/throughput_tb.sv "$RTL_DIR"/*.sv sim/*.sv > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "FAIL  throughput bench did not build (see $OUT/build.log)"
  exit 1
fi
timeout 600 "$OUT/obj/throughput_tb" > "$OUT/run.log" 2>&1
grep "^row \|^ERROR" "$OUT/run.log"
verdict=$(grep "^BENCH " "$OUT/run.log" | tail -1)
echo "${verdict:-no verdict (see $OUT/run.log)}"

# REJECTION
# A row whose attribute count disagrees with its load must fail on the exported data.
timeout 600 "$OUT/obj/throughput_tb" +rows=tests/cases/throughput_bad.rows.hex > "$OUT/bad.log" 2>&1
if ! grep -q "^BENCH FAIL" "$OUT/bad.log"; then
  echo "FAIL  the bench did not reject tests/cases/throughput_bad.rows.hex (see $OUT/bad.log)"
  exit 1
fi
echo "rejected tests/cases/throughput_bad.rows.hex: $(grep -c '^ERROR' "$OUT/bad.log") errors"

# VERDICT
listed=0
if grep -q "^$KEY[[:space:]]" signoff/pending 2>/dev/null; then
  listed=1
fi
case "$verdict" in
  "BENCH PASS")
    if [ "$listed" -eq 1 ]; then
      echo "FAIL  every row meets the rate, so the row $KEY in signoff/pending must be removed"
      exit 1
    fi
    exit 0
    ;;
  "BENCH MISS"*)
    if [ "$listed" -eq 1 ]; then
      echo "MISS  listed in signoff/pending as $KEY"
      exit 3
    fi
    echo "FAIL  rows miss one vertex per N cycles and signoff/pending does not list $KEY"
    exit 1
    ;;
  *)
    exit 1
    ;;
esac
