#!/bin/bash
# ----------------------------------------------------------------------
# run.sh  Out-of-context synthesis and place and route of lane_rx
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/link-rtl/ooc

yosys -q -l build/link-rtl/ooc/lane_rx_synth.log runs/ooc-link/lane_rx.ys
yosys -q -l build/link-rtl/ooc/sweep_sequencer_synth.log runs/ooc-link/sweep_sequencer.ys

for seed in 1 2 3 4; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json build/link-rtl/ooc/lane_rx.json --pre-pack runs/ooc-link/clocks.py \
    --seed "$seed" --log "build/link-rtl/ooc/lane_rx_pnr_$seed.log" > /dev/null 2>&1
done

for seed in 1 2 3 4; do
  grep "Max frequency" "build/link-rtl/ooc/lane_rx_pnr_$seed.log" | tail -2
done
