# Out-of-context run of one lane receiver

## 1. Design under test

The run places and routes one `lane_rx` with its `elastic_buffer` alone in the LFE5U-85F (CABGA554, grade 8). The gear clock is constrained to 187 MHz and the core clock to 107 MHz, a third above their 140 MHz and 80 MHz. nextpnr takes only one `--freq` out of context, so both targets are set per clock by the pre-pack script `clocks.py` (`ctx.addClock`).

nextpnr places DELAYF and IDDRX2F only next to a pad, and out of context there is none, so the first attempt stopped in packing with `ERROR: DELAYF 'input_delay' must be connected directly to top level input or output`. The Yosys script therefore deletes these two cells after elaboration and makes their fabric nets ports (`nibble` in, `delay_loadn`, `delay_move` and `delay_direction` out). The paths inside the I/O cells and from IDDRX2F into the fabric are not timed here.

## 2. Use

The run is started from any directory:

```
bash runs/ooc-link/run.sh
```

It runs, from the repository root:

```
yosys -q -l build/link-rtl/ooc/lane_rx_synth.log runs/ooc-link/lane_rx.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/link-rtl/ooc/lane_rx.json --pre-pack runs/ooc-link/clocks.py \
  --seed N --log build/link-rtl/ooc/lane_rx_pnr_N.log
```

for seeds 1 to 4, and prints the final Fmax of each. The script stops with an error when nextpnr misses a target.

## 3. Results

The final figures of the four seeds are given below.

| Seed | gear_clk Fmax | core_clk Fmax | gear to core, max delay |
|---|---|---|---|
| 1 | 210.39 MHz | 420.17 MHz | 0.99 ns |
| 2 | 210.26 MHz | 442.48 MHz | 1.01 ns |
| 3 | 215.01 MHz | 429.55 MHz | 1.24 ns |
| 4 | 204.50 MHz | 392.62 MHz | 1.00 ns |

Every seed passes both targets. The only gear-to-core path that nextpnr lists is the first flop of the ready synchronizer. The buffer entries are read by the core without a synchronizer, which is safe by the write and read timing stated in `elastic_buffer.sv`, so those paths are false paths and are not constrained.

The utilisation reported before packing is shown below.

| Resource | Count |
|---|---|
| LUT4, logic | 284 |
| LUT4, carry (36 CCU2C) | 72 |
| LUT4, distributed RAM (4 DPR16X4) | 16 |
| LUT4, RAM write | 8 |
| LUT4, total | 380 |
| Flip-flops | 242 |

The worst gear path of seed 1 runs from the parity scan flags through the clean-phase encoder into the enables of the best-run registers:

```
Info:   clk-to-q  0.40  0.40 Source phase_errors_TRELLIS_FF_Q_6.Q
Info:      logic  0.18  4.17 Source clean_phase_LUT4_Z_2_D_LUT4_D_Z_LUT4_D_Z_LUT4_C.F
Info:      setup  0.00  4.75 Source best_phase_TRELLIS_FF_Q_2.CE
Info: 1.29 ns logic, 3.46 ns routing
```

The worst core path of seed 1 is the read of an entry into `read_word` (2.38 ns).

## 4. Closure steps

The first complete run reached 127 MHz on the gear clock. Its worst path ran from `newest_phase` through the mod-14 arithmetic that turns a clean scan offset into a number of bits to drop, and on into the best-run registers. Because the phase of a clean offset does not change while the gearbox does not slip, that arithmetic was pipelined over two cycles, which gave 139 MHz. The next path went from the gearbox word through its 14-bit parity tree into the lock decision and the start of a sweep. A register stage after the gearbox and a registered sweep request gave 180 MHz, and registering the target tap of the return move gave 205 MHz.

The receiver then held 448 LUT4s. The mod-14 adders and three separate adders on the step counter were most of the carry cells. Indexing the scan flags by bit phase removed the adders, and one incrementing step counter replaced the others, which gave 380 LUT4s at 210 MHz.

The steps are summed up below, for seed 1. The earlier LUT4 totals are counted from the Yosys statistics of each step in the same way as nextpnr counts them.

| Step | gear_clk Fmax | LUT4 total |
|---|---|---|
| First complete receiver | 127.37 MHz | 460 |
| Phase arithmetic pipelined | 139.43 MHz | 461 |
| Word check stage, registered sweep request | 180.47 MHz | 458 |
| Target tap registered | 204.71 MHz | 448 |
| Scan indexed by phase, one step counter | 210.39 MHz | 380 |

## 5. Open points

The receiver takes 380 LUT4s against an estimate of 150. The parity scan and sweep take about 130 of them, the framing and lock logic about 75, the buffer with its writes about 55 and the three 8-bit counters about 30. Twenty-five receivers take about 9,500 LUT4s against the 3,750 estimated.

The fast-command receiver (`fcmd_rx`) synthesizes to 361 LUT4s and 36 CCU2C, and one transmitter (`lane_tx`) to 49 LUT4s and 4 DPR16X4. Neither was placed out of context.
