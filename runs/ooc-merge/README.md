# Out-of-context runs of the merge unit

## 1. Design and use

`merge_unit` (unit 6) is synthesized on its own with `read_slang` and `synth_ecp5` and placed and routed out of context for the LFE5U-85F, CABGA554, speed grade 8, with a 107 MHz target on `clk`. The script builds in `build/merge/ooc`, runs four seeds side by side, prints utilisation and Fmax per seed, and fails when a tool or report line is missing or a seed misses the target.

```
runs/ooc-merge/run.sh             # seeds 1 to 4, FREQ=107
FREQ=110 runs/ooc-merge/run.sh 5  # another target or seed
```

The script runs `yosys -q runs/ooc-merge/merge.ys` and then, per seed, `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json build/merge/ooc/merge_unit.json --freq 107 --seed N --threads 1`. Synthesis takes about 45 s and each seed about 6 min. The unit is built with its default parameters (`FRAME_WRITE = 32`, `OUTPUT_LATENCY = 36`).

## 2. Results

The final run on commit 773cf08 gave the figures below. Every seed meets 107 MHz, and the two block RAMs are the peak store.

| Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|
| 1 | 5,192 | 4,455 | 2 | 129.79 |
| 2 | 5,192 | 4,455 | 2 | 129.82 |
| 3 | 5,192 | 4,455 | 2 | 125.57 |
| 4 | 5,192 | 4,455 | 2 | 128.73 |

On seeds 1, 3 and 4 the worst path is the window test of the repeat check, from the registered centroid through the probe adders and one window subtraction to the match register. On seed 2 it is the readout word, from the walk step through the lane multiplexers and KAPPA adder. Both are about two thirds routing:

```
seed 3: clk-to-q 0.40 0.40 Source check.compare_point_TRELLIS_FF_Q_24.Q
        Sink check.sort_match_TRELLIS_FF_Q_4.M       2.46 ns logic, 5.51 ns routing
seed 2: clk-to-q 0.40 0.40 Source frame.report_step_TRELLIS_FF_Q_3.Q
        Sink frame.candidate_word_TRELLIS_FF_Q_9.M   2.44 ns logic, 5.26 ns routing
```

## 3. Causes and fixes

The first complete unit synthesized to 3,481 LUT4 and 1,562 CCU2C. Each box and ridge bound had become a carry chain of its own (39 CCU2C for one pair test), the output parity folded the payload multiplexers into its XOR tree, and the output bank was loaded from the combinational next state of the sorter, which forced a three-way multiplexer per sorter bit. The window tests now subtract once per coordinate from a point that carries the half-widths (17 CCU2C and 18 LUT4 per pair test), each sorted entry carries the parities of its two payloads, the frame selects are registered, the readout takes its words through the lane multiplexers, and the bank is loaded from the sorter registers one cycle later. The near bits of a pass are kept as a lower triangle written from one source.

That version routed at 92.4 to 97.8 MHz. Two paths led. The block RAM of the peak store was read without its output register (4.26 ns clock to output) straight into the centroid adders, and the count-4 walk selected its block with the step counter inside the logic, about ten LUT levels. The read data is now registered once more, and each block is decided from registered bits with the step only enabling its registers. That gave 106.8 to 130.0 MHz, with the worst paths running from the walk start through the step-index multiplexers into the partner decode, mostly routing. The walk now starts one cycle earlier from the select stage's last step, so every step reads a registered index. Both changes cost one cycle from the take of a pass to its frame, now 25 cycles.

The runs are summarized below.

| Commit | Change | COMB | FF | Fmax seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| f753254 | first unit, synthesis only | 3,481 LUT4 + 1,562 CCU2C | 4,367 | not placed |
| a27aca4 | window tests, parities, frame selects | 5,128 | 4,485 | 97.77, 97.68, 95.08, 92.43 |
| (working tree) | read register, walk blocks | 5,198 | 4,551 | 127.86, 110.89, 129.97, 106.79 |
| ad9f00e | walk started early | 5,234 | 4,551 | 120.61, 128.47, 133.26, 134.35 |
| 773cf08 | two descriptor stages | 5,192 | 4,455 | 129.79, 129.82, 125.57, 128.73 |

## 4. Not checked

The unit uses 5,192 LUT positions against the estimate of about 3,000 for unit 6, and that target is not met. The two banks of 15 and 16 window tests alone take about 1,700, and the sorter about 750. Hold time is not reported by these runs, the ports are unconstrained, and the paths to the Hough unit and the lane transmitters are left for the top-level run. Only the default parameters were placed.
