# First place and route of the full top level

## 1. Design under test

`tsf_top` with the clocking and reset block, all 25 lane receivers, the 12
lane transmitters and the spy register path, as listed in `rtl/files.f`. The
trigger units behind the core and the control unit are not connected yet.
The run is `make synth` and `make pack` (seed 1), from the repository root.

## 2. Cause and fix

Without side regions nextpnr failed the right gear clock on seeds 1 to 4
(122.8 to 132.2 MHz against 140 MHz). The count distribution registers and
the retrain logic of the fast-command receiver were placed near column 30,
and their paths to the right-side lanes took 6 to 7 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source clocks.count_step_right_TRELLIS_FF_Q.Q
Info:    routing  3.18  3.58 Net count_step_right (32,45) -> (91,53)
Info:    routing  2.77  6.52 Net clocks.count_step_right_LUT4_C_Z[3] (91,53) -> (27,53)
ERROR: Max frequency for clock      '$glbnet$gear_clock_right': 122.80 MHz (FAIL at 140.02 MHz)
```

Three changes followed. The command receiver got its own copy of the right
infrastructure reset, whose single synchronizer had fed its I/O register
across the device (6.7 ns). The count reaches the lanes of each side through
one register stage. The retrain request passes two registers on the right
and a two-flop synchronizer to the left. These alone left the right gear
clock at 126 to 139 MHz, so `flow/floorplan.py` now keeps each side's lane
logic within 30 columns of its edge. Constraining every cell of a lane made
placement fail on a carry chain that joins lane logic with the core-side
buffer read (`Unable to find legal placement for cell
'lane_receiver[10].receiver.buffer.entries.0.3_DO_...'`). Constraining
flip-flops only reached 138.7 MHz on seed 1, failed on seed 2 (121.2 MHz
right gear, 79.6 MHz core) and passed on seed 3 (149.3 MHz). Flip-flops and
logic LUTs, without carry and RAM cells and without the buffer read logic,
pass on seed 1, which is the committed setting.

## 3. Results

The final figures of seed 1 are given below.

| Clock | Constraint | Fmax |
|---|---|---|
| gear right | 140 MHz | 160.23 MHz |
| gear left | 140 MHz | 180.73 MHz |
| core | 80 MHz | 169.98 MHz |
| local | 125 MHz | 192.90 MHz |
| crossing (`xclk_in`) | 40 MHz | 737.46 MHz |
| eth_rx (`rgmii_rxc`) | 125 MHz | 1416.43 MHz |

The utilisation reported by nextpnr is shown below.

| Resource | Used |
|---|---|
| LUT4, total | 8932 of 83640 |
| LUT4, logic / carry / RAM / RAM write | 6994 / 1338 / 400 / 200 |
| Flip-flops | 4973 |
| DP16KD (EBR) | 0 of 208 |
| MULT18X18D | 0 of 156 |
| EHXPLLL | 2 of 4 |
| I/O | 70 of 365, 37 with IOLOGIC |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 |

All 70 ports were placed at the pins of `constraints/tsf_top.lpf`, and the
run had 0 warnings. The edge clocks were promoted to bank 6 ECLK0 and bank 3
ECLK1, the PLLs were placed at `EHXPLL_LL` and `EHXPLL_UR`.

## 4. Receivers with a shared sweep schedule

Later runs follow the receiver changes of runs/ooc-link: one delay sweep
schedule per side (`sweep_sequencer`, in the generate block of lanes 0 and
12 so that the side regions of `flow/floorplan.py` keep it at its lanes'
edge), the frame-bit report of `fcmd_rx` wired to the right phase check, the
`IDDRX2F` and `ODDRX2F` resets taken from the clock sequence, and the core
count reset only by the clock sequence. The commands of `make synth` and
`make pack` ran with their outputs in a separate build folder. The floorplan
and the nextpnr options are unchanged.

The first shared schedule only timed the lanes, and every clock passed (right
gear 156.27 MHz, 6061 LUT4s). Moving the run tracking of all twelve lanes
into the schedule, with their run state in distributed RAM, failed both gear
clocks:

```
ERROR: Max frequency for clock      '$glbnet$gear_clock_right': 134.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock       '$glbnet$gear_clock_left': 128.80 MHz (FAIL at 140.02 MHz)
```

Both paths ran in one cycle from the lane index through the RAM read, the
run comparison and the new state into the adder of the target. The state is
now read, and the run length compared, in the cycle that takes the lane's
scan, and the target is added a cycle after the judgement. The final run of
seed 1 passes every clock with 0 warnings, and the bitstream packed:

```
floorplan: 3683 cells on the left edge, 4382 on the right edge
Info: Max frequency for clock            '$glbnet$core_clock': 163.16 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock      '$glbnet$gear_clock_right': 155.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock       '$glbnet$gear_clock_left': 167.93 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock           '$glbnet$local_clock': 139.35 MHz (PASS at 125.00 MHz)
```

The seed-1 figures of the runs are compared below.

| Item | First run | Shared schedule | Shared run tracker |
|---|---|---|---|
| gear right | 160.23 MHz | 156.27 MHz | 155.84 MHz |
| gear left | 180.73 MHz | 180.90 MHz | 167.93 MHz |
| core | 169.98 MHz | 155.98 MHz | 163.16 MHz |
| local | 192.90 MHz | 178.92 MHz | 139.35 MHz |
| LUT4 logic / carry / RAM / RAM write | 6994 / 1338 / 400 / 200 | 4851 / 610 / 400 / 200 | 4767 / 264 / 464 / 232 |
| LUT4, total | 8932 | 6061 | 5727 |
| Flip-flops | 4973 | 4913 | 4443 |
| TRELLIS_COMB after packing | | 6455 | 5865 |

The worst right gear path runs from the count valid flag into the reset of
the return counter of the command receiver's schedule (6.42 ns, 1.61 ns
logic), the worst left gear path from a judged run state into the RAM write
of the left schedule (5.95 ns), and the worst core path from the buffer read
position into the set and reset of a read word of lane 23 (6.13 ns). The
local clock lost 39 MHz between the last two runs with no change in its
logic, so its figure moves with placement. Its worst path runs from the
pseudo-random wait of the reset controller through the step timer's compare
into a divider reset enable (7.18 ns, 5.47 ns of it routing).

## 5. Not checked

Seeds 2 to 4 were not run with the committed floorplan. Hold times, minimum
delays and the skew between the two gear clock networks are not reported by
nextpnr. The routed figures cover the receivers and transmitters only; the
trigger units will change the placement.
