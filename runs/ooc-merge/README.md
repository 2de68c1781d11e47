# Out-of-context runs of the merge unit

## 1. Design and use

`merge_unit` (unit 6) is synthesized on its own with `read_slang` and `synth_ecp5 -nowidelut` and placed and routed out of context for the LFE5U-85F, CABGA554, speed grade 8, with the static placer and a 107 MHz target on `clk`. The unit sits in `merge_ports.sv`, which registers every input and output, because the peak stream goes into the same-track tests without a register of its own and those paths must be timed from flip-flops. The wrapper adds flip-flops only. The script builds in `build/merge/ooc`, runs two seeds side by side, prints utilisation and Fmax per seed, and fails when a tool or report line is missing or a seed misses the target.

```
runs/ooc-merge/run.sh             # seeds 1 and 2, FREQ=107
FREQ=110 runs/ooc-merge/run.sh 3  # another target or seed
```

The script runs `yosys -q runs/ooc-merge/merge.ys` and then, per seed, `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json build/merge/ooc/merge_unit.json --freq 107 --seed N --threads 1`. Synthesis takes about a minute and each seed about 7 minutes. The unit is built with its default parameters (`FRAME_WRITE = 35`, `OUTPUT_LATENCY = 37` in the runs recorded here; the default is now 36).

## 2. Results

The last run, on commit 51e3a76, gave the figures below. Both seeds meet 107 MHz. The unit uses no block RAM.

| Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|
| 1 | 6,241 | 3,231 | 0 | 113.07 |
| 2 | 6,241 | 3,231 | 0 | 113.11 |

Synthesis gives 3,683 LUT4 and 964 CCU2C, that is 5,611 LUT positions. The unit synthesized alone gives 3,652 LUT4, 964 CCU2C and 2,909 flip-flops, so the port registers account for the other 322 flip-flops. The worst paths are a sort-key compare and a decision count, both two thirds routing:

```
seed 1: clk-to-q 0.40 Source unit.select.keys   Sink unit.select.behind[0]   2.73 ns logic, 6.11 ns routing
seed 2: clk-to-q 0.40 Source unit.arrival.track Sink unit.arrival.candidates_count   2.39 ns logic, 6.45 ns routing
```

## 3. Causes and fixes

The unit was rebuilt to take two peaks a cycle and finish a frame eight cycles after the last peak (section 8.5 of the specification). Each cycle's peaks are tested against a shared list of 16 entries by 33 window tests, ranked by 32 key compares, and each lane word of crossings 0 to 3 is an AND-OR over the 16 ranked entries. The first streaming version routed at 110.0 and 116.4 MHz but took 7,816 LUT positions. Three causes dominated. Every list, key and word entry was written from either slot, which put a two-way multiplexer in front of every stored bit. The lane gather compared the ranks inside each AND term, so synthesis repeated the compare for every bit (2,254 LUT4 for the gather alone, against 1,144 for a plain AND-OR). A plain `<=` on the 18-bit sort key built an equality test in LUTs beside the carry chain (16 LUT4 per compare). The slots now take entries of opposite parity, so each entry has one write bus, the lane selects are registered a cycle ahead of each gather, and the key compare is a subtraction.

That version routed at 104.6 and 108.1 MHz. The worst path ran from the key compare through a serial 16-bit count of the candidates ahead of a new peak, the rank multiplexer and the lane-select decode, eleven LUT levels in one cycle. The count now uses a balanced sum and is made in the decision step, with the other peak of the same cycle added in the rank step. The next run, the first with the port registers, gave 103.0 and 110.4 MHz, with the worst path from the count-valid register through the frame start into the lane crossing adder. The write sequence is now armed two cycles before the first write, so its step, window and crossing start from registers.

The runs are summarized below.

| Commit | Change | LUT4 + CCU2C (synthesis) | COMB | FF | Fmax seeds 1, 2 (MHz) |
|---|---|---|---|---|---|
| f0a5f46 | streaming merge, first version | 5,030 + 934, 48 DPR16X4 | 7,816 | 2,483 | 110.01, 116.43 |
| c31c5c9 | one write bus per entry, registered lane selects | 4,340 + 934 | 6,838 | 3,010 | 104.60, 108.12 |
| 7c9eded | count in the decision step, key compare by subtraction, port registers | 3,676 + 964 | 6,234 | 3,231 | 102.98, 110.44 |
| 51e3a76 | write sequence armed two cycles ahead | 3,683 + 964 | 6,241 | 3,231 | 113.07, 113.11 |

## 4. Not met and not checked

The unit takes 6,241 LUT positions after packing against a target of about 4,000, and that target is not met. The share is roughly 1,650 for the 33 window tests, 1,550 for the lane gather with its selects and half-word registers, 640 for the 32 key compares, 300 for the ranks and 270 for the candidate report. The window tests and key compares scale with two peaks a cycle, and the gather with eight lanes of 16 candidates, so a further cut needs a change to the rules or to the frame layout. Hold time is not reported by these runs, the ports are registered in the wrapper only, and the paths to the Hough unit and the lane transmitters are left for the top-level run. Only the default parameters were placed.
