# Out-of-context run of one lane receiver

## 1. Design under test

The run places and routes one `lane_rx` with its `elastic_buffer` alone in the LFE5U-85F (CABGA554, grade 8). The delay sweep schedule (`sweep_sequencer`), of which each side has one for its twelve lanes, is synthesized alone for its size, and its outputs are ports of the receiver run. The gear clock is constrained to 187 MHz and the core clock to 107 MHz, a third above their 140 MHz and 80 MHz. nextpnr takes only one `--freq` out of context, so both targets are set per clock by the pre-pack script `clocks.py` (`ctx.addClock`).

nextpnr places DELAYF and IDDRX2F only next to a pad, and out of context there is none, so the first attempt stopped in packing with `ERROR: DELAYF 'input_delay' must be connected directly to top level input or output`. The Yosys script therefore deletes these two cells after elaboration and makes their fabric nets ports (`nibble` in, `delay_loadn`, `delay_move` and `delay_direction` out). The paths inside the I/O cells and from IDDRX2F into the fabric are not timed here.

## 2. Use

The run is started from any directory:

```
bash runs/ooc-link/run.sh
```

It runs, from the repository root:

```
yosys -q -l build/link-rtl/ooc/lane_rx_synth.log runs/ooc-link/lane_rx.ys
yosys -q -l build/link-rtl/ooc/sweep_sequencer_synth.log runs/ooc-link/sweep_sequencer.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/link-rtl/ooc/lane_rx.json --pre-pack runs/ooc-link/clocks.py \
  --seed N --log build/link-rtl/ooc/lane_rx_pnr_N.log
```

for seeds 1 to 4, and prints the final Fmax of each. The script stops with an error when nextpnr misses a target.

## 3. Results

The final figures of the four seeds are given below, beside those of the receiver that ran its own sweep.

| Seed | gear_clk Fmax, own sweep | gear_clk Fmax, shared | core_clk Fmax, shared | gear to core, max delay |
|---|---|---|---|---|
| 1 | 210.39 MHz | 232.40 MHz | 374.25 MHz | 0.92 ns |
| 2 | 210.26 MHz | 238.44 MHz | 390.32 MHz | 0.92 ns |
| 3 | 215.01 MHz | 228.99 MHz | 376.08 MHz | 1.13 ns |
| 4 | 204.50 MHz | 237.87 MHz | 438.02 MHz | 1.13 ns |

Every seed passes both targets. The only gear-to-core path that nextpnr lists is the first flop of the ready synchronizer. The buffer entries are read by the core without a synchronizer, which is safe by the write and read timing stated in `elastic_buffer.sv`, so those paths are false paths and are not constrained.

The utilisation reported before packing is shown below.

| Resource | Own sweep | Shared schedule | Shared run tracker |
|---|---|---|---|
| LUT4, logic | 284 | 204 | 164 |
| LUT4, carry (CCU2C) | 72 (36) | 40 (20) | 24 (12) |
| LUT4, distributed RAM and its writes (4 DPR16X4) | 24 | 24 | 24 |
| LUT4, total | 380 | 268 | 212 |
| Flip-flops | 242 | 241 | 209 |
| `sweep_sequencer` per side, LUT4 total | | 110 | 481 |

With one schedule per twelve lanes a receiver costs 252 LUT4s, a third fewer than before. The schedule of the command receiver serves one lane and keeps its run state in flip-flops (254 LUT4s), so 25 receivers with their three schedules take about 6,520 against the 3,750 estimated.

The worst gear path of seed 1 runs from the word check through the framing state into the framing error counter:

```
Info:   clk-to-q  0.40  0.40 Source check_valid_TRELLIS_FF_Q.Q
Info:      logic  0.35  3.72 Source frame_wrong_LUT4_B_Z_PFUMX_BLUT_Z_CCU2C_A0$CCU2_COMB0.FCO
Info:      setup  0.00  4.30 Source framing_count_TRELLIS_FF_Q_7.DI
Info: 2.00 ns logic, 2.30 ns routing
```

## 4. Closure steps

The first complete run reached 127 MHz on the gear clock. Its worst path ran from `newest_phase` through the mod-14 arithmetic that turns a clean scan offset into a number of bits to drop, and on into the best-run registers. Because the phase of a clean offset does not change while the gearbox does not slip, that arithmetic was pipelined over two cycles, which gave 139 MHz. The next path went from the gearbox word through its 14-bit parity tree into the lock decision and the start of a sweep. A register stage after the gearbox and a registered sweep request gave 180 MHz, and registering the target tap of the return move gave 205 MHz. Indexing the scan flags by bit phase removed the mod-14 adders, and one incrementing step counter replaced three others, which gave 380 LUT4s at 210 MHz.

The sweep then took about 130 LUT4s of every receiver: its step counter and state, the tap counter, a decoder that steered four new parity windows into the 14 phase flags, a priority encoder of the clean phase and a 14-to-1 multiplexer for the phase of the current run. The schedule moved into one `sweep_sequencer` per side, which starts every lane that needs training at the same cycle, three crossings into an interval. The phase flags now turn by four slots a cycle during the dwell, so new windows always enter the same four slots, and the decoder is gone. A point lasts 63 cycles, nine gearbox periods, so every dwell ends with the gearbox in the same state and each slot stands for a fixed number of bits to drop. The return walks all lanes down from tap 120 together, and each stops at its target. With the run tracking still in the lanes, read out two slots a cycle, a receiver took 268 LUT4s.

The run tracking (run and best lengths, their ends and phases, the comparison and the target adder) then moved into the schedule as well. Its run state sits in a 12-entry distributed RAM, and after every dwell it takes the held scan of one lane a cycle, judges it in the next cycle and writes the state back. After the last point a decide step of 16 cycles hands each lane its target and phase. A lane keeps its 14-bit scan, target, phase and the return and slip stop logic, 212 LUT4s in all. The schedule grew to 481 LUT4s, 227 more than the one-lane schedule of the command receiver, mostly for the 12-to-1 multiplexer of the scans and the state RAM.

The steps are summed up below, for seed 1. The earlier LUT4 totals are counted from the Yosys statistics of each step in the same way as nextpnr counts them.

| Step | gear_clk Fmax | LUT4 total |
|---|---|---|
| First complete receiver | 127.37 MHz | 460 |
| Phase arithmetic pipelined | 139.43 MHz | 461 |
| Word check stage, registered sweep request | 180.47 MHz | 458 |
| Target tap registered | 204.71 MHz | 448 |
| Scan indexed by phase, one step counter | 210.39 MHz | 380 |
| Shared schedule, turning scan read out serially | 236.02 MHz | 268 (+110 per side) |
| Run tracking in the shared schedule | 232.40 MHz | 212 (+481 per side) |

## 5. Open points

A receiver with its share of the schedule takes 252 LUT4s against an estimate of 150, and the receiver budget is not met. What remains in the lane is mostly data-dependent: the three 8-bit error counters with their Gray outputs (about 41 LUT4s, measured by removing them), the framing and lock logic, the gearbox with its word multiplexer, the parity scan and the buffer with its writes.

The fast-command receiver (`fcmd_rx`) holds a `lane_rx` and a schedule of its own, because it restarts at once after a failure while it has no count. One transmitter (`lane_tx`) synthesizes to 49 LUT4s and 4 DPR16X4. Neither was placed out of context. The paths from a side's schedule to its twelve lanes are timed only in the full top level (runs/top-pack).

## 6. Lock flags in flip-flops

The elastic buffer read every entry as idle until a ready flag, set after all 16 entries had been written since the count became valid, had passed a two-flop synchronizer. After a count load in crossing `b` the command lane's first write of address 0 came in `b + 16` and the flag was set with the write of `b + 31`, so the command words of crossings up to about `b + 27` read as idle and their L1As were lost. The buffer now holds one lock flag per entry in flip-flops, written with the entry, and a closed level in place of the ready flag. The lane closes the buffer while it is in reset or has no count, the core sees the closure through the two flip-flops, and the flags are cleared eight gear cycles after it, so an entry written after the load is read in its own read crossing and none written before it is read. The timing rule is in the crossing table of the clock and reset plan.

The receiver was synthesized with `runs/ooc-link/lane_rx.ys` and placed with the command of section 2 on seeds 1 to 4, once with the default placer (HeAP), as `run.sh` does, and once with `--placer static`. The figures before (main at 1148966) and after the change are given below.

| Placer, seed | gear_clk Fmax before | after | core_clk Fmax before | after | gear to core before | after |
|---|---|---|---|---|---|---|
| HeAP, 1 | 261.71 MHz | 263.71 MHz | 416.49 MHz | 306.28 MHz | 1.12 ns | 3.87 ns |
| HeAP, 2 | 237.14 MHz | 267.31 MHz | 410.68 MHz | 390.32 MHz | 0.92 ns | 3.93 ns |
| HeAP, 3 | 252.72 MHz | 260.82 MHz | 444.84 MHz | 301.84 MHz | 0.92 ns | 3.56 ns |
| HeAP, 4 | 252.21 MHz | 275.63 MHz | 413.91 MHz | 358.17 MHz | 0.91 ns | 3.90 ns |
| static, 1 | 246.12 MHz | 269.47 MHz | 420.34 MHz | 342.70 MHz | 1.16 ns | 4.07 ns |
| static, 2 | 248.08 MHz | 281.77 MHz | 406.50 MHz | 337.61 MHz | 0.98 ns | 3.48 ns |
| static, 3 | 260.01 MHz | 261.99 MHz | 397.46 MHz | 390.02 MHz | 1.12 ns | 3.37 ns |
| static, 4 | 277.78 MHz | 250.63 MHz | 390.62 MHz | 322.68 MHz | 1.14 ns | 4.00 ns |

| Resource | Before | After |
|---|---|---|
| LUT4, total | 220 | 262 |
| LUT4, logic | 172 | 214 |
| Flip-flops | 212 | 234 |
| DPR16X4 | 4 | 4 |

Every seed passes both targets with either placer. The worst gear path is still the lock decision (seed 1, HeAP, `check_valid` to `train_due`, 3.79 ns). The gear-to-core path that nextpnr lists is now the read of a lock flag, which is a false path under the entry rule and stays far below the 10.7 ns that the rule allows:

```
Info:   clk-to-q  0.40  0.40 Source buffer.locks_TRELLIS_FF_Q_6.Q
Info:      setup  0.29  3.87 Source buffer.read_word_TRELLIS_FF_Q_5.LSR
Info: 1.43 ns logic, 2.45 ns routing
```

The flags cost 42 LUT4s and 22 flip-flops per receiver, mostly the write enable of each flag and the 16-to-1 read multiplexer, about 1,050 LUT4s over the 25 receivers. The receiver budget, already missed, is missed by that much more. The full design was not placed and routed again, so the routed figures of the crossing table are those of the earlier run.
