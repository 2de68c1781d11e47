#!/bin/bash
# ----------------------------------------------------------------------
# engine_ooc.sh  Out-of-context build of one fit engine
# ----------------------------------------------------------------------
# Usage: runs/ooc-fit/engine_ooc.sh [seed ...], or --self-test.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/engine/ooc}
superlayer=${SL:-4}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "engine_ooc: $tool not found" >&2; exit 1; }
done

# Cell counts of a stat report; fails when one is missing.
count_cells() {
  awk '$2 == "LUT4" { lut = $1 } $2 == "CCU2C" { carry = $1 } $2 == "MULT18X18D" { mult = $1 }
       $2 == "DP16KD" { ebr = $1 }
       END { if (lut == "" || carry == "" || mult == "" || ebr == "") exit 1
             printf "LUT4 %d  CCU2C %d  LUT4 equivalents %d  MULT18X18D %d  DP16KD %d\n",
                    lut, carry, lut + 2 * carry, mult, ebr }' "$1"
}

# Frequency of a nextpnr log; fails when none is reported.
read_fmax() {
  local fmax
  fmax=$(sed -n 's/.*Max frequency for clock .*: \([0-9.]*\) MHz.*/\1/p' "$1" | tail -1)
  [ -n "$fmax" ] || return 1
  echo "$fmax"
}

if [ "${1:-}" = "--self-test" ]; then
  : > "$build/empty.txt"
  if count_cells "$build/empty.txt" > /dev/null 2>&1 || read_fmax "$build/empty.txt" > /dev/null 2>&1; then
    echo "engine_ooc: an empty report was read" >&2
    exit 1
  fi
  echo "self-test: empty reports fail"
  exit 0
fi

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
yosys -q -l "$build/synth.log" -p "
  read_slang rtl/generated/tsf_tables_pkg.sv rtl/fit/fit_engine.sv --top fit_engine -G SL=$superlayer
  synth_ecp5 -top fit_engine -nowidelut -json $build/fit_engine.json
  tee -q -o $build/stat.txt stat"
count_cells "$build/stat.txt" | tee "$build/size.txt" || { echo "engine_ooc: no cell counts in $build/stat.txt" >&2; exit 1; }

# ----------------------------------------------------------------------
# Place and route, seeds side by side
# ----------------------------------------------------------------------
# nextpnr exits non-zero when a seed misses the frequency.
seeds=${*:-1 2}
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static --freq 107 \
    --json "$build/fit_engine.json" --seed "$seed" --threads 1 \
    --report "$build/report_$seed.json" --log "$build/pnr_$seed.log" --quiet &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  if fmax=$(read_fmax "$build/pnr_$seed.log"); then
    echo "seed $seed: $fmax MHz"
  else
    echo "engine_ooc: no frequency in $build/pnr_$seed.log" >&2
    status=1
  fi
done
exit "$status"
