#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ooc_hough.sh  Out-of-context build of the Hough unit
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/hough/ooc}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "ooc_hough: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
tables=${TABLES:-$root/rtl/generated/tsf_tables_pkg.sv}
[ -f "$tables" ] || { echo "ooc_hough: table package $tables not found" >&2; exit 1; }
sources="$tables"
for unit in vote_map ebr bank row peaks unit; do
  sources="$sources $root/rtl/hough/hough_$unit.sv"
done

yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS $sources --top hough_unit
  synth_ecp5 -top hough_unit ${SYNTH_OPTIONS:--nowidelut} -json $build/hough_unit.json
  tee -q -o $build/utilization.txt stat"

# Every bank must sit in a block RAM, never in LUT RAM. The quotient table
# is read four times a cycle, so it takes two more.
ebr=$(awk '$2 == "DP16KD" { print $1 }' "$build/utilization.txt")
rows=$(sed -n 's/.*localparam int ROWS *= *\([0-9]*\);.*/\1/p' "$tables")
[ -n "$rows" ] || { echo "ooc_hough: no ROWS in $tables" >&2; exit 1; }
if [ "${ebr:-0}" != "$((2 * rows + 2))" ]; then
  echo "ooc_hough: ${ebr:-no} DP16KD in $build/utilization.txt, expected $((2 * rows + 2))" >&2
  exit 1
fi

# LUT4 equivalents: a CCU2C counts two, PFUMX and L6MUX one each
awk '$2 == "LUT4" { lut = $1 } $2 == "CCU2C" { carry = $1 } $2 == "PFUMX" { pfumx = $1 }
     $2 == "L6MUX21" { l6mux = $1 } $2 == "TRELLIS_FF" { ff = $1 }
     END { if (lut == "") { print "ooc_hough: no LUT4 count in utilization.txt" > "/dev/stderr"; exit 1 }
           printf "LUT4 %d  CCU2C %d  PFUMX %d  L6MUX21 %d  FF %d  LUT4 equivalents %d\n",
                  lut, carry, pfumx, l6mux, ff, lut + 2 * carry + pfumx + l6mux }' \
  "$build/utilization.txt" | tee "$build/size.txt"

# ----------------------------------------------------------------------
# Place and route, one core per seed
# ----------------------------------------------------------------------
# nextpnr exits non-zero when a seed misses the frequency.
freq=${FREQ:-107}
placer=${PLACER:-static}
seeds=${*:-1 2 3}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$build/hough_unit.json" --freq "$freq" --placer "$placer" \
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
for seed in $seeds; do
  fmax=$(sed -n "s/.*Max frequency for clock .*: \([0-9.]*\) MHz.*/\1/p" "$build/pnr_$seed.log" | tail -1)
  if [ -z "$fmax" ]; then
    echo "seed $seed: no frequency in $build/pnr_$seed.log" >&2
    status=1
  else
    echo "seed $seed: $fmax MHz"
  fi
done
exit $status
