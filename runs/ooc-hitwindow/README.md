# Out-of-context runs of the hit windows and segment finders

## 1. Design under test

The runs place and route `hit_segments` alone in the LFE5U-85F (CABGA554, grade 8): the 24 lane stores of the hit windows (`hit_window`, `hit_lane`), the five row sweeps with their finders (`segment_finder`) and the five selections (`segment_select`), at full width (1,480 wires, 296 finders). The only clock is the 80 MHz core clock, constrained to 107 MHz, a third above it. Ports are not timed out of context.

Each lane keeps the earliest time and a valid bit of every wire for the four windows of true time that can still receive hits (distributed RAM, slot = window number modulo 4). In crossing i of window n it scans row i of the slots of windows n-3 and n-2 into a double-buffered image of pass n, and hits of window n-2 that arrive later patch the image. From cycle 14 of window n the finders sweep that image one row of eight cells per cycle, and the selection offers the kept cells, lowest first and at most two per cycle, to the two fit engines of each superlayer.

## 2. Use

The run is started from the repository root:

```
runs/ooc-hitwindow/ooc.sh 1 2 3 4
```

It runs

```
yosys -q -l BUILD/synth.log -p "read_slang -D SYNTHESIS <trigger sources> --top hit_segments;
  synth_ecp5 -top hit_segments -json BUILD/hit_segments.json; tee -q -o BUILD/utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json BUILD/hit_segments.json \
  --freq 107 --seed N --threads 1 --report BUILD/report_N.json --log BUILD/pnr_N.log --quiet
```

with one nextpnr per seed side by side, prints the utilisation and Fmax of each seed, and exits non-zero when a seed misses 107 MHz or a report line is missing. `BUILD` defaults to `build/hitwindow/ooc`.

## 3. Results

The runs below were made in order. Each row names the commit that was synthesized. COMB counts LUT4s, carry halves and distributed-RAM slices as nextpnr reports them; where a run was not placed, the figure is LUT4 + 2 x CCU2C + 6 x DPR16X4 from the synthesis statistics.

| Run | Commit | Design change | COMB | FF | DPR16X4 | Fmax (seed) |
|---|---|---|---|---|---|---|
| 1 | 960a970 | parallel finders on a flip-flop snapshot, image read at random by one copy per engine | 31,670 | 5,453 | 1,104 | 59.8 MHz (1) |
| 2 | 1b922c6 | row sweep of the image, finders on the swept rows, earliest time only | 19,876 | 5,099 | 960 | not placed |
| 4 | 90e41db | both window times per cell, reduction and hold budget of the model | 24,428 | 8,043 | 1,248 | 71.8 (2), 72.0 (3) |
| 6 | 16a0ea5 | one-hot readout, pass flag copied to each selection, swept rows registered in the lanes | 26,198 | 10,943 | 1,248 | 96.4 MHz (2) |
| 7 | 4f6d1b7 | earlier time formed in every store column | 24,824 | 10,943 | 1,248 | 96.3 (2), 95.0 (3), 93.3 (4) |
| 8 | 11b0aed | offers counted from the row, pass flag only at the count | 24,725 | 10,943 | 1,248 | 103.8 (2) |
| 9 | 74fa6a8 | two lowest kept cells and count registered with the row | 24,183 | 11,118 | 1,248 | 94.2 (2), 91.6 (3), 95.3 (4) |
| 10 | 7af734a | picks formed from AND-OR terms | 24,074 | 11,118 | 1,248 | 114.6 (1), 118.7 (3), 112.5 (4) |

Run 3 was stopped in synthesis when the hold budget changed, and run 5 (commit fb620ce) was stopped in routing, with placement estimates of 74 to 81 MHz, when the machine ran at a load near 48. Seeds that are not listed were stopped unrouted for the same reason.

## 4. Causes and fixes

Run 1 needs 31,670 LUTs against the 20,000 of the budget for units 2 and 3, and misses 107 MHz by almost half. Every engine reads eleven cells of any middle cell at random, so each lane kept one image copy per engine and each read needed a row address per column and an eight-to-one rotation per output bit. The selection picked the two lowest kept cells of 72 with two carry chains in a row:

```
Info:   clk-to-q  0.40  0.40 Source windows.pass_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.88 Source superlayers[3].select.picked_TRELLIS_FF_Q.M
Info: 4.58 ns logic, 9.30 ns routing
```

From run 2 on, the image is swept one row of eight cells per cycle instead, so every lane reads one row address per layer parity, the finders work on three rows in flight (nine per superlayer instead of 296) and the snapshot flip-flops go away. That removed 11,800 LUTs. Run 4 carries both window times of every hourglass cell, which the model's fit uses, and grows by 4,500 LUTs: 288 more DPR16X4 for the second time and 110 instead of 66 selected bits per engine. Its worst path ran from the pass flag across the die through the pick and the selection:

```
Info:   clk-to-q  0.40  0.40 Source windows.pass_valid_TRELLIS_FF_Q.Q
Info:    routing  2.50  2.90 Net pass_valid (59,39) -> (43,12)
Info:      setup  0.00  13.94 Source superlayers[1].select.segment_layers_TRELLIS_FF_Q_2.M
Info: 3.38 ns logic, 10.55 ns routing
```

Run 6 copies the pass flag next to each selection, selects the hourglass with one-hot AND-OR trees, finds the first two kept cells side by side, forms the layer flags before the selection and registers the swept rows in the lanes. Its worst path moved into the lane store, where the read-modify-write of the earliest time passed a 16-to-1 column select before the compare:

```
Info:   clk-to-q  0.40  0.40 Source windows.lanes[21].store.arrival_row1.Q
Info:      setup  0.00  10.38 Source windows.lanes[21].store.images[0].image.time_columns[4].second_memory.0.0
Info: 2.25 ns logic, 8.13 ns routing
```

Run 7 forms the earlier time in all eight columns side by side, so that only the arrival's column writes it and the column select leaves the path. This was first checked on a slice of superlayer 4 (its six lanes, finder and selection, a wrapper kept in the build folder), which went from 103.8 to 121.1 MHz on seed 1. A trial of the carry-chain pick on the same slice fell to 91.0 MHz, with the selection on the worst path, and was not kept. In run 7 the lanes no longer limit. Yosys had merged the five copies of the pass flag into one register, and the worst path ran from it across the die into the offer count of another superlayer:

```
Info:   clk-to-q  0.40  0.40 Source superlayers[1].select.valid_here_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.39 Source superlayers[4].select.rank_TRELLIS_FF_Q_4.DI
Info: 2.27 ns logic, 8.12 ns routing
```

Only a few endpoints had negative slack. Run 8 counts the offers of a row from the row itself rather than from the picks, and lets the pass flag in only at that count, so the flag no longer passes the priority logic. Its worst path still started in the selection, at the register that marks the rest of a held row, and ran through the choice between that rest and the new row and a population count into the offer count:

```
Info:   clk-to-q  0.40  0.40 Source superlayers[4].select.continuing_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.64 Source superlayers[4].select.rank_TRELLIS_FF_Q_4.DI
Info: 2.39 ns logic, 7.24 ns routing
```

Commit 74fa6a8 therefore hands each row to the selection with its two lowest kept cells and its count already registered by the finder, and the selection registers the same for the rest of a held row. The offers, the hold and the hourglass select then start at flip-flops, and the selection of superlayer 4 shrinks from 1,598 to 1,337 LUT4s. In run 9 the worst path moved behind the finders. The picks were formed from a count of the lower kept bits, which Yosys mapped to carry chains after the reduction:

```
Info:   clk-to-q  0.40  0.40 Source superlayers[4].finder.middle_TRELLIS_FF_Q_274.Q
Info:      setup  0.00  10.62 Source superlayers[4].finder.kept_first_TRELLIS_FF_Q_6.DI
Info: 3.18 ns logic, 7.44 ns routing
```

Run 10 forms the picks from plain AND-OR terms instead, and seeds 1, 3 and 4 meet 107 MHz (seed 2 was stopped unrouted after 85 minutes, 75 to 107 wires still overused). The worst path of seeds 3 and 4 lies in a lane, from the captured arrival through the valid bits of the store to the flag word of a patch, with 0.92 ns of slack on seed 3 and 0.46 ns on seed 4; that of seed 1 (8.73 ns, 1.86 ns logic and 6.87 ns routing) runs the same way from the arrival's window slot through the odd-slot valid bits to the flag write:

```
Info:   clk-to-q  0.40  0.40 Source windows.lanes[21].store.arrival_row_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.43 Source windows.lanes[21].store.images[1].image.flag_columns[0].memory.0.0$DPRAM_COMB1.WD
Info: 1.86 ns logic, 6.57 ns routing
```

## 5. Utilisation

The last run uses the resources below. Distributed RAM is split by the store it serves, and flip-flops by their main users.

| Resource | Count | Of which |
|---|---|---|
| COMB (LUT4 sites) | 24,074 | 7,488 in 1,248 DPR16X4 |
| DPR16X4 | 1,248 | window store 480, pass image 720, first-window flags 48 |
| Flip-flops | 11,118 | rows in flight of the five sweeps 6,450, swept rows in the lanes 2,880 |
| DP16KD | 0 | |

The 24,074 LUTs exceed the 20,000 set for units 2 and 3 together by a fifth. Carrying both window times of every hourglass cell, which the model's fit reads, added about 4,500 between runs 2 and 4 (288 DPR16X4 and a wider hourglass select). A lane takes about 460 LUT4s of logic when synthesized alone. No block RAM is used.

## 6. Not checked

Ports are not timed out of context, so the paths from the elastic buffers into the capture registers, from `reset` and `count_valid` into every enable, and from the selection registers to the fit engines are open. Hold times were not examined. Nothing else shares the die, so the placement is looser than it will be in the full image. The flip-flops of the validity counts rely on their configuration value instead of a reset. Runs 3 and 5 and the seeds missing from the table were stopped while the machine ran at a load of 40 to 60, and their figures are not known.
