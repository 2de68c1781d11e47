# Out-of-context runs of the fit unit

## 1. Design under test

The runs place and route the fit unit without its ten engines: `vote_order` (acceptance, edge test, the ten segment queues, the queue bases and the vote bus) with the engine results, the reset and the cycle count entering through one register stage each, as they do in the top level (`runs/ooc-fitunit/fit_unit_ooc.sv`). The engines are left out because they are built separately. The only clock is the 80 MHz core clock, constrained to 107 MHz. Ports are not timed out of context.

## 2. Use

The run is started from the repository root:

```
runs/ooc-fitunit/run.sh           # seeds 1 to 3, FREQ=107
FREQ=110 runs/ooc-fitunit/run.sh 4
```

It runs `yosys -q runs/ooc-fitunit/fit_unit.ys` (`read_slang` and `synth_ecp5 -nowidelut`) and then, per seed and side by side, `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json build/fitunit/ooc/fit_unit_ooc.json --freq 107 --seed N --threads 1`. It prints the utilisation and Fmax of each seed and exits non-zero when a tool or report line is missing or a seed misses the target. `FREQ=200 runs/ooc-fitunit/run.sh 1` was run to see the check fail, and it exited 1 with `seed 1 misses 200 MHz`. Synthesis takes about 10 s and each seed about 30 s.

## 3. Cause and fix

The first synthesis wrote the acceptance window and the two edge windows of each engine result as relational operators. Each became a carry chain of its own, six per result, which gave 396 CCU2C beside 935 LUT4, or about 1,730 LUT positions against the unit's target of 1,500. The bounds are constants, so the compares are now written bit by bit and map to a few LUTs each. The carry cells fell to 140 and the LUT4 count stayed at 946.

The run of the second version meets 107 MHz on all three seeds. On every seed the worst path is the sum of the queue lengths in `W0 + 20`, from a queue length register through four adder levels to the base register of the last queues. About 60 % of it is routing:

```
Info:   clk-to-q  0.40  0.40 Source order.count_TRELLIS_FF_Q_17.Q
Info:      setup  0.00  8.56 Source order.offset[10]_TRELLIS_FF_Q_5.DI
Info: 3.42 ns logic, 5.14 ns routing
Info: Max frequency for clock 'clk': 116.84 MHz (PASS at 107.00 MHz)
```

The synthesis figures of both versions are compared below.

| Version | LUT4 | CCU2C | LUT positions (LUT4 + 2 x CCU2C) | FF | DP16KD |
|---|---|---|---|---|---|
| relational compares | 935 | 396 | 1,727 | 462 | 10 |
| compares bit by bit | 946 | 140 | 1,226 | 462 | 10 |

## 4. Results

The placed and routed second version gave the figures below. COMB counts LUT4s and carry halves as nextpnr reports them.

| Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|
| 1 | 1,380 | 462 | 10 | 116.84 |
| 2 | 1,380 | 462 | 10 | 120.63 |
| 3 | 1,380 | 462 | 10 | 119.43 |

The ten block RAMs are the segment queues, two per superlayer in true dual-port mode.

## 5. Not checked

The engines are absent, so the unit's share of a full design and the paths from the engine registers into the acceptance and edge tests are timed only against the registers of the harness. Hold time is not reported by these runs. The unit is not yet connected in the top level, so its paths to the Hough unit and the routing pressure of a full device are left for the top-level run. The table package does not compile in Icarus (unpacked array parameters), so no four-state run of the unit was made.
