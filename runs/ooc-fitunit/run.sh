#!/bin/bash
# ----------------------------------------------------------------------
# run.sh  Out-of-context runs of the fit unit without engines
# ----------------------------------------------------------------------
# Usage: runs/ooc-fitunit/run.sh [seed ...]. Fails when a tool is missing,
# a step fails, a report line is missing or a seed misses FREQ (MHz).
set -euo pipefail
cd "$(dirname "$0")/../.."
build=build/fitunit2/ooc
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

yosys -q -l "$build/synth.log" runs/ooc-fitunit/fit_unit.ys

freq=${FREQ:-107}
seeds=${*:-1 2 3}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$build/fit_unit_ooc.json" --freq "$freq" --seed "$seed" --threads 1 \
    --report "$build/report_$seed.json" --log "$build/pnr_$seed.log" --quiet &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

printf "%-6s %7s %7s %7s %10s\n" seed COMB FF DP16KD "Fmax MHz"
for seed in $seeds; do
  log="$build/pnr_$seed.log"
  comb=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  fmax=$(sed -n "s/.*Max frequency for clock 'clk\$glb_clk': *\([0-9.]*\) MHz.*/\1/p;s/.*Max frequency for clock 'clk': *\([0-9.]*\) MHz.*/\1/p" "$log" | tail -1)
  if [ -z "$comb" ] || [ -z "$fmax" ]; then
    echo "run.sh: seed $seed has no utilisation or Fmax line in $log" >&2
    status=1
    continue
  fi
  printf "%-6s %7s %7s %7s %10s\n" "$seed" "$comb" "$ff" "$ebr" "$fmax"
  awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }' || { echo "seed $seed misses $freq MHz" >&2; status=1; }
done
exit "$status"
