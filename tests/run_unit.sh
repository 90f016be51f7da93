#!/bin/bash
# Builds and runs every unit bench, the model's self-checks and the four-state reset bench.
# The four-state simulator's command comes from the make include in tools/ as SIM_FOUR_STATE.
set -u
cd "$(dirname "$0")/.."

# SELECTION
# Bench names given as arguments (reset_xprop_tb, model) run only those.
SELECTED=" $* "
wanted() {
  [ "$SELECTED" = "  " ] || [[ "$SELECTED" == *" $1 "* ]]
}

OUT=build/unit
THREADS=${THREADS:-4}
mkdir -p "$OUT"
RTL=$(ls rtl/*.sv)
MODELS=$(ls sim/*.sv)
passed=0
failed=0
failures=""

# RESULT
record() {
  local name=$1 log=$2
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# VERILATOR BENCHES
verilated() {
  local top=$1
  shift
  wanted "$top" || return 0
  local dir="$OUT/$top"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$THREADS" -Wno-fatal --assert --top-module "$top" \
      -Mdir "$dir/obj" -o "$top" "$@" > "$dir/build.log" 2>&1; then
    echo "%Error: build failed" >> "$dir/build.log"
    record "$top" "$dir/build.log"
    return
  fi
  timeout 600 "$dir/obj/$top" > "$dir/run.log" 2>&1
  record "$top" "$dir/run.log"
}

verilated vec4_slot_tb tests/unit/vec4_slot_tb.sv rtl/vec4_slot.sv rtl/fma32.sv rtl/leading_zero_count.sv
verilated scalar_slot_tb tests/unit/scalar_slot_tb.sv rtl/scalar_table.sv rtl/scalar_compress.sv \
  rtl/scalar_normalize.sv rtl/scalar_slot.sv
verilated lane_tb tests/unit/lane_tb.sv $RTL $MODELS
verilated top_smoke_tb tests/unit/top_smoke_tb.sv $RTL $MODELS
if [ -f tests/unit/ring_chain_tb.sv ]; then
  verilated ring_chain_tb tests/unit/ring_chain_tb.sv $RTL $MODELS
fi

# FOUR-STATE RESET BENCH
# Seed 6 holds rst_n low for the specified minimum of two cycles.
if wanted reset_xprop_tb && [ -f tests/unit/reset_xprop_tb.sv ]; then
  mkdir -p "$OUT/reset_xprop_tb"
  printf '%s\n' $RTL $MODELS tests/unit/reset_xprop_tb.sv > "$OUT/reset_xprop_tb/files.f"
  for seed in 1 6; do
    log="$OUT/reset_xprop_tb/run_$seed.log"
    if [ -z "${SIM_FOUR_STATE:-}" ]; then
      echo "BENCH FAIL no four-state simulator given (SIM_FOUR_STATE)" > "$log"
    elif ! timeout 600 $SIM_FOUR_STATE -f "$OUT/reset_xprop_tb/files.f" --top reset_xprop_tb --seed "$seed" \
        +seed="$seed" > "$log" 2>&1; then
      echo "BENCH FAIL the simulator exited with an error" >> "$log"
    fi
    record "reset_xprop_tb seed $seed" "$log"
  done
fi

# MODEL
if wanted model; then
  if python3 tests/unit/test_model.py > "$OUT/model.log" 2>&1; then
    echo "pass  model self-checks"
    passed=$((passed + 1))
  else
    echo "FAIL  model self-checks (see $OUT/model.log)"
    failed=$((failed + 1))
    failures="$failures model"
  fi
fi

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL  no bench matched:$SELECTED"
  failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
