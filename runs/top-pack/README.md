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

The second run follows the receiver changes of runs/ooc-link: one delay sweep
schedule per side (`sweep_sequencer`, in the generate block of lanes 0 and 12
so that the side regions of `flow/floorplan.py` keep it at its lanes' edge),
the frame-bit report of `fcmd_rx` wired to the right phase check, the
`IDDRX2F` and `ODDRX2F` resets taken from the clock sequence, and the core
count reset only by the clock sequence. The commands of `make synth` and
`make pack` ran with their outputs in a separate build folder. The floorplan
and the nextpnr options are unchanged, and the run had 0 warnings.

```
floorplan: 4034 cells on the left edge, 4576 on the right edge
Info: Max frequency for clock            '$glbnet$core_clock': 155.98 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock      '$glbnet$gear_clock_right': 156.27 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock       '$glbnet$gear_clock_left': 180.90 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock           '$glbnet$local_clock': 178.92 MHz (PASS at 125.00 MHz)
```

The seed-1 figures of both runs are compared below.

| Item | First run | Shared sweep |
|---|---|---|
| gear right | 160.23 MHz | 156.27 MHz |
| gear left | 180.73 MHz | 180.90 MHz |
| core | 169.98 MHz | 155.98 MHz |
| local | 192.90 MHz | 178.92 MHz |
| LUT4 logic / carry / RAM / RAM write | 6994 / 1338 / 400 / 200 | 4851 / 610 / 400 / 200 |
| LUT4, total | 8932 | 6061 |
| Flip-flops | 4973 | 4913 |
| TRELLIS_COMB after packing | | 6455 of 83640 |

The worst right gear path now runs inside the schedule of the command
receiver, from its cycle counter through the step end into the counter's
reset (6.40 ns, 2.28 ns logic). The worst left gear path is the same loop in
the left schedule (5.53 ns). The worst core path runs from the buffer read
position into the set and reset of a read word of lane 2 (6.41 ns). The
bitstream packed with `ecppack`.

## 5. Not checked

Seeds 2 to 4 were not run with the committed floorplan. Hold times, minimum
delays and the skew between the two gear clock networks are not reported by
nextpnr. The routed figures cover the receivers and transmitters only; the
trigger units will change the placement.
