#!/bin/bash
set -u
cd "$(dirname "$0")/.."

JOBS=${SIGNOFF_JOBS:-5}
LOG=build/signoff_all
BASE=build/ginan_vs
ECO=build/ginan_vs_eco
METAL=build/ginan_vs_metal
FAST=build/ginan_vs_fast
FAST_ECO=build/ginan_vs_fast_eco
ECO_METAL=build/ginan_vs_eco_metal
mkdir -p "$LOG"
passed=0
missed=0
failed=0
broken=""

# ITEMS
# item NAME NEEDS FIGURES PATTERN COMMAND...: runs COMMAND and takes the key figure from the lines of FIGURES (a file,
# or "-" for the command's own output) that match PATTERN. An item passes only if the command succeeds and the figure
# is there, and a failed one without it shows the last line of its log. It is not run when the item named in NEEDS
# has failed, since make would then try to build that item's layout again.
item() {
  local name=$1 needs=$2 figures=$3 pattern=$4
  shift 4
  local log="$LOG/$name.log" start=$SECONDS status figure elapsed took
  if [ "$needs" != "-" ] && [[ " $broken " == *" $needs "* ]]; then
    printf 'FAIL  %-16s not run, since %s failed\n' "$name" "$needs"
    failed=$((failed + 1))
    broken="$broken $name"
    return
  fi
  "$@" > "$log" 2>&1
  status=$?
  [ "$figures" = "-" ] && figures=$log
  figure=$(grep -E "$pattern" "$figures" 2>/dev/null | sed 's/^ok  *//' | tr -s ' ' | paste -sd ';' | sed 's/;/; /g' |
    cut -c1-150)
  elapsed=$((SECONDS - start))
  took="$elapsed s"
  [ "$elapsed" -lt 100 ] || took="$(((elapsed + 30) / 60)) min"
  if [ "$status" -eq 0 ] && [ -n "$figure" ]; then
    printf 'pass  %-16s %s (%s)\n' "$name" "$figure" "$took"
    passed=$((passed + 1))
  elif [ "$status" -eq 3 ] && [ -n "$figure" ]; then
    # exit 3: a target missed and listed in signoff/pending, so the design is not signed off
    printf 'miss  %-16s %s (%s, listed in signoff/pending)\n' "$name" "$figure" "$took"
    missed=$((missed + 1))
  else
    [ -n "$figure" ] || figure=$(grep -v '^\s*$' "$log" | tail -1 | tr -s ' ' | cut -c1-120)
    printf 'FAIL  %-16s %s (%s, exit %d, see %s)\n' "$name" "$figure" "$took" "$status" "$log"
    failed=$((failed + 1))
    broken="$broken $name"
  fi
}

# FUNCTION
# One vertex per N cycles for straight programs below and on the rate condition.
item throughput - - "^row A=1 E=1 N=1" tests/run_throughput.sh

# LAYOUTS
item flow - "$BASE/reports/6_final.log" "^worst (setup|hold) slack" make final
item eco flow "$ECO/reports/eco.log" "^(revision adds|worst (setup|hold) slack)" make eco
item metal flow "$METAL/reports/metal_final.log" "^after: worst (setup|hold)" make metal metal-synth
item eco-metal eco "$ECO_METAL/reports/metal_final.log" "^after: worst (setup|hold)" make eco-metal metal-synth
item flow-fast - "$FAST/reports/6_final.log" "^worst (setup|hold) slack" make fast-final
item eco-fast flow-fast "$FAST_ECO/reports/eco_fix.log" "^after: worst (setup|hold)" make fast-eco

# RELEASED FILES
# The released configurations' netlists and layouts, rebuilt bit for bit.
item released - - ": (OK|FAILED)" make released-check

# PROJECT CHECKS
item scan-shift flow - "^[0-9]+ passed, [0-9]+ failed" make scan-shift SCAN_NETLIST="$BASE/6_final.v"
item scan-shift-eco eco - "^[0-9]+ passed, [0-9]+ failed" \
  make scan-shift SCAN_NETLIST="$ECO/eco.v" SCAN_LOG="$ECO/reports/scan_shift.log"
item reset-xprop - - "^[0-9]+ passed, [0-9]+ failed" make reset-xprop
# The routed layout is held to 65% utilization only, as in the floorplan check.
item cell-figures flow - "^(ok|FAIL) +(SLVT|utilization)" \
  make cell-figures FIGURES_DEF="$BASE/6_final.def" FIGURES_OPTIONS="--utilization 0:0.65"
item clock-SS flow - "^clock report SS" make clock-report-SS
item clock-FF flow - "^clock report FF" make clock-report-FF
item floorplan flow - "^(ok +utilization|floorplan check)" make check
item floorplan-routed flow - "^(ok +utilization|floorplan check)" make check-routed
item eco-report eco - "^(any |clock tree|ECO REPORT)" make eco-report
item equiv flow - "Verdict: [A-Z ]+" make equiv
item eco-equiv eco - "Verdict: [A-Z ]+" make eco-equiv
item scan-shift-metal metal - "^[0-9]+ passed, [0-9]+ failed" \
  make scan-shift SCAN_NETLIST="$METAL/metal.v" SCAN_LOG="$METAL/reports/scan_shift.log"
item metal-report metal - "^(spares: |nets rerouted|METAL REPORT)" make metal-report
item metal-equiv metal - "Verdict: [A-Z ]+" make metal-equiv

# REVISION D
# Spare reach is read on revision B's layout, under its pin rule, before the change.
item floorplan-eco eco - "^(ok +spare reach|floorplan check)" make check-eco
item scan-shift-eco-metal eco-metal - "^[0-9]+ passed, [0-9]+ failed" \
  make scan-shift SCAN_NETLIST="$ECO_METAL/metal.v" SCAN_LOG="$ECO_METAL/reports/scan_shift.log"
item eco-metal-report eco-metal - "^(spares: |nets rerouted|METAL REPORT)" make eco-metal-report
item eco-metal-equiv eco-metal - "Verdict: [A-Z ]+" make eco-metal-equiv
item handoff-eco-metal eco-metal - "^(ok|size|LEF signal)" make handoff-check-revision_d
item abstract-eco-metal handoff-eco-metal - "^(ok|FAIL)" make abstract-compare-eco-metal

# THE FASTER GRADE'S CHECKS
item scan-shift-fast flow-fast - "^[0-9]+ passed, [0-9]+ failed" \
  make fast-scan-shift SCAN_NETLIST="$FAST/6_final.v" SCAN_LOG="$FAST/reports/scan_shift.log"
item cell-figures-fast flow-fast - "^(ok|FAIL) +(SLVT|utilization)" \
  make fast-cell-figures FIGURES_DEF="$FAST/6_final.def" FIGURES_OPTIONS="--utilization 0:0.65"
item clock-SS-fast flow-fast - "^clock report SS" make fast-clock-report-SS
item clock-FF-fast flow-fast - "^clock report FF" make fast-clock-report-FF
item floorplan-fast flow-fast - "^(ok +utilization|floorplan check)" make fast-check
item floorplan-routed-fast flow-fast - "^(ok +utilization|floorplan check)" make fast-check-routed
item equiv-fast flow-fast - "Verdict: [A-Z ]+" make fast-equiv
# The grade's hand-off views, read back, and its abstract against the base's, which must match for the base's slot.
item handoff-fast flow-fast - "^(ok|size|LEF signal)" make fast-handoff-check-fast
item abstract-fast handoff-fast - "^(ok|FAIL)" make abstract-compare

# THE FASTER GRADE'S REVISION B
item scan-shift-fast-eco eco-fast - "^[0-9]+ passed, [0-9]+ failed" \
  make fast-scan-shift SCAN_NETLIST="$FAST_ECO/eco.v" SCAN_LOG="$FAST_ECO/reports/scan_shift.log"
item eco-report-fast eco-fast - "^(any |clock tree|ECO REPORT)" make fast-eco-report
item eco-equiv-fast eco-fast - "Verdict: [A-Z ]+" make fast-eco-equiv
item handoff-fast-eco eco-fast - "^(ok|size|LEF signal)" make fast-handoff-check-revision_b
item abstract-fast-eco handoff-fast-eco - "^(ok|FAIL)" make abstract-compare-eco

# SIGN-OFF
# Only SIGNOFF PASS passes. SIGNOFF OPEN means misses listed in signoff/pending, so the design is not signed off.
# SIGNOFF_SIDE_BY_SIDE whole runs go at once, each with SIGNOFF_JOBS cores, and SIGNOFF_FLAGS (--record, --release)
# go to every one.
SIDE_BY_SIDE=${SIGNOFF_SIDE_BY_SIDE:-1}
# shellcheck disable=SC2206
FLAGS=(${SIGNOFF_FLAGS:-})
runs=()
started=()
whole() {
  local name=$1 needs=$2 config=$3
  if [ "$needs" != "-" ] && [[ " $broken " == *" $needs "* ]]; then
    return
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$SIDE_BY_SIDE" ]; do
    wait -n
  done
  signoff run "$config" -j "$JOBS" --out "build/signoff/${name/signoff/full}" "${FLAGS[@]}" > "$LOG/$name.run" 2>&1 &
  started+=("$name")
}
runs=("signoff flow signoff/ginan_vs.toml" "signoff-metal metal signoff/ginan_vs_metal.toml"
      "signoff-eco eco signoff/ginan_vs_eco.toml" "signoff-eco-metal eco-metal signoff/ginan_vs_eco_metal.toml"
      "signoff-fast flow-fast signoff/ginan_vs_fast.toml" "signoff-fast-eco eco-fast signoff/ginan_vs_fast_eco.toml")
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  whole $run
done
wait
for run in "${runs[@]}"; do
  read -r name needs config <<< "$run"
  if [[ " ${started[*]} " == *" $name "* ]]; then
    item "$name" - - "^SIGNOFF PASS" grep -E "^SIGNOFF" "$LOG/$name.run"
  else
    item "$name" "$needs" - "^SIGNOFF PASS" false
  fi
done

echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ] && [ "$missed" -eq 0 ]
