#!/bin/bash
# ----------------------------------------------------------------------
# run.sh  Out-of-context synthesis and place and route of control_unit
# ----------------------------------------------------------------------
# Usage: runs/ooc-control/run.sh [seed ...]. Fails when a tool is missing,
# a step fails, a report line is missing or a seed misses a clock target.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=build/control/ooc
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

yosys -q -l "$build/synth.log" runs/ooc-control/control.ys

seeds=${*:-1 2 3 4}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$build/control_unit.json" --pre-pack runs/ooc-control/clocks.py \
    --seed "$seed" --threads 1 --report "$build/report_$seed.json" \
    --log "$build/pnr_$seed.log" --quiet &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

clocks="local_clock rgmii_rxc core_clock gear_clock_left gear_clock_right"
printf "%-5s %6s %6s %5s %6s" seed COMB FF RAMW DP16KD
for clock in $clocks; do printf " %17s" "$clock"; done
printf "\n"
for seed in $seeds; do
  log="$build/pnr_$seed.log"
  comb=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ff=$(sed -n 's/.*TRELLIS_FF: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ramw=$(sed -n 's/.*TRELLIS_RAMW: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  ebr=$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' "$log" | tail -1)
  if [ -z "$comb" ] || [ -z "$ebr" ]; then
    echo "run.sh: utilisation missing in $log" >&2
    status=1
  fi
  printf "%-5s %6s %6s %5s %6s" "$seed" "$comb" "$ff" "$ramw" "$ebr"
  for clock in $clocks; do
    line=$(grep "Max frequency for clock *'$clock\(\$glb_clk\)\?'" "$log" | tail -1 || true)
    if [ -z "$line" ]; then
      echo "run.sh: no Fmax for $clock in $log" >&2
      status=1
      printf " %17s" "-"
      continue
    fi
    fmax=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
    verdict=$(echo "$line" | grep -q "PASS" && echo pass || echo FAIL)
    [ "$verdict" = pass ] || status=1
    printf " %12s %4s" "$fmax" "$verdict"
  done
  printf "\n"
done
exit $status
