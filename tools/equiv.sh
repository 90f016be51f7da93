#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$SYNTH_REPORTS/stages")
libs="$SLOW_LIB_FILES $MACRO_LIB_FILES"

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
mkdir -p "$2/in"
folder=$(realpath "$2")
rm -f "$folder"/in/* "$folder"/report.json "$folder"/eqcheck.log

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the layout, so it leaves both sides.
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' $libs) --names slang --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $RTL_FILES

# NETLIST
perl -0pe 's/,\s*scan_out\);/);/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $1scan_out;/' "$netlist" > "$folder/in/net.v"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
