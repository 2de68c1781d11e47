#!/bin/bash
# ----------------------------------------------------------------------
# run.sh  Synthesis of the fit search slices against the engine budget
# ----------------------------------------------------------------------
# Usage: runs/ooc-fit/run.sh [lane] [five] [all]. Each slice is written,
# simulated against the model and synthesized. Fails when a tool is
# missing, a step fails or a cell count is missing from the report.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/fit/ooc}
mkdir -p "$build"

for tool in python3 yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

# Cells of a stat report; fails on a report without them.
count_cells() {
  local lut4 ccu2c
  lut4=$(sed -n 's/^ *\([0-9]*\) *LUT4$/\1/p' "$1" | tail -1)
  ccu2c=$(sed -n 's/^ *\([0-9]*\) *CCU2C$/\1/p' "$1" | tail -1)
  if [ -z "$lut4" ] || [ -z "$ccu2c" ]; then
    echo "run.sh: no LUT4 or CCU2C count in $1" >&2
    return 1
  fi
  echo "$lut4 $ccu2c $((lut4 + 2 * ccu2c))"
}

if [ "${1:-}" = "--self-test" ]; then
  : > "$build/empty_stat.txt"
  if count_cells "$build/empty_stat.txt" > /dev/null 2>&1; then
    echo "run.sh: an empty report was counted" >&2
    exit 1
  fi
  echo "self-test: an empty report fails"
  exit 0
fi

# ABC9 did not finish the five-layer slice in two hours, so the LUTs
# are mapped with ABC; the lane slice maps within 10 % either way.
synth_slice() {
  local slice=$1 top=$2
  yosys -q -l "$build/$slice.log" -p "read_slang $build/$slice.sv --top $top; \
    synth_ecp5 -top $top -run begin:map_luts; abc -lut 4; clean; \
    synth_ecp5 -top $top -run map_cells:check; tee -q -o $build/${slice}_stat.txt stat"
}

status=0
rows=()
for slice in ${*:-lane five}; do
  case "$slice" in
    lane) options=(--lane); top=fit_lane_slice ;;
    five) options=(--masks five); top=fit_exact_slice ;;
    all)  options=(--masks all); top=fit_exact_slice ;;
    *)    echo "run.sh: unknown slice $slice" >&2; exit 1 ;;
  esac
  hypotheses=$(python3 runs/ooc-fit/exact_slice.py "${options[@]}" --out "$build/$slice.sv" | cut -d' ' -f1)
  python3 runs/ooc-fit/check_slice.py "${options[@]}" --build "$build/check-$slice" || status=1
  synth_slice "$slice" "$top"
  cells=$(count_cells "$build/${slice}_stat.txt") || { status=1; continue; }
  rows+=("$(printf "%-6s %12s %8s %8s %8s" "$slice" "$hypotheses" $cells)")
done

printf "%-6s %12s %8s %8s %8s\n" slice hypotheses LUT4 CCU2C LUT-eq
printf "%s\n" "${rows[@]}"
exit "$status"
