#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ooc.sh  Out-of-context build of hit windows and segment finders
# ----------------------------------------------------------------------
# Usage: runs/ooc-hitwindow/ooc.sh [seed ...]
# Environment: BUILD (output folder), FREQ (MHz). Exits non-zero when a
# tool is missing, a step fails, a report line is missing or any seed
# misses FREQ.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/hitwindow/ooc}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "ooc: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
sources=""
for unit in hit_geometry hit_lane hit_window segment_finder segment_select hit_segments; do
  sources="$sources $root/rtl/trigger/$unit.sv"
done

yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS $sources --top hit_segments
  synth_ecp5 -top hit_segments -json $build/hit_segments.json
  tee -q -o $build/utilization.txt stat"

# ----------------------------------------------------------------------
# Place and route, one core per seed
# ----------------------------------------------------------------------
freq=${FREQ:-107}
seeds=${*:-1 2 3 4}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$build/hit_segments.json" --freq "$freq" \
    --seed "$seed" --threads 1 --report "$build/report_$seed.json" \
    --log "$build/pnr_$seed.log" --quiet &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
printf "%-6s %8s %8s %8s %10s\n" seed COMB FF RAMW "Fmax MHz"
for seed in $seeds; do
  log="$build/pnr_$seed.log"
  comb=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ramw=$(sed -n 's/.*TRELLIS_RAMW: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  fmax=$(sed -n "s/.*Max frequency for clock 'clk': *\([0-9.]*\) MHz.*/\1/p" "$log" | tail -1)
  if [ -z "$comb" ] || [ -z "$ff" ] || [ -z "$ramw" ] || [ -z "$fmax" ]; then
    echo "ooc: seed $seed has no utilisation or frequency line in $log" >&2
    status=1
    continue
  fi
  printf "%-6s %8s %8s %8s %10s\n" "$seed" "$comb" "$ff" "$ramw" "$fmax"
  awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }' || status=1
done
exit $status
