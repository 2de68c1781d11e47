# Out-of-context run of the control unit

## 1. Design under test

The run places and routes `control_unit` alone in the LFE5U-85F (CABGA554, grade 8): the RGMII receive and transmit paths, the frame FIFO, the parser and frame builder, the request engine, the register bank with its three domain register ports, the spy buffer, image control and the clock meter. Each clock is constrained a third above its frequency by the pre-pack script `clocks.py`, because nextpnr takes only one `--freq` out of context: `local_clock` and `rgmii_rxc` at 167 MHz (125 MHz), `core_clock` at 107 MHz (80 MHz), `gear_clock_left` and `gear_clock_right` at 187 MHz (140 MHz).

nextpnr places `IDDRX1F` and `ODDRX1F` only next to a pad and `USRMCLK` only at the configuration block, so the Yosys script deletes these cells and makes their fabric nets ports (`receive_pins.rise` and `receive_pins.fall` in, `transmit_pins.valid_q`, `transmit_pins.data_q` and `flash_clock` out). The paths inside the I/O cells, from the pins to the first fabric register and from the last register to the pins are not timed here. The RGMII interface timing relies on the internal delays of the PHY on both clocks, as the interface document states, and is an assumed figure.

## 2. Use

The run is started from any directory:

```
bash runs/ooc-control/run.sh [seed ...]
```

It runs, from the repository root:

```
yosys -q -l build/control/ooc/synth.log runs/ooc-control/control.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/control/ooc/control_unit.json --pre-pack runs/ooc-control/clocks.py \
  --seed N --threads 1 --report build/control/ooc/report_N.json \
  --log build/control/ooc/pnr_N.log --quiet
```

for seeds 1 to 4 by default, and prints the utilisation and the Fmax of every clock. It exits with an error when a tool is missing, a report line is missing or a clock misses its target, so the run below fails.

## 3. Results

The final figures of the four seeds are given below.

| Seed | local_clock | rgmii_rxc | core_clock | gear_clock_left | gear_clock_right |
|---|---|---|---|---|---|
| 1 | 163.08 MHz | 202.72 MHz | 204.33 MHz | 276.17 MHz | 309.21 MHz |
| 2 | 149.97 MHz | 217.25 MHz | 216.26 MHz | 298.86 MHz | 334.78 MHz |
| 3 | 152.28 MHz | 221.04 MHz | 220.65 MHz | 370.64 MHz | 351.00 MHz |
| 4 | 162.55 MHz | 217.01 MHz | 227.74 MHz | 289.10 MHz | 322.79 MHz |

Every clock but `local_clock` passes its target on every seed. `local_clock` misses 167 MHz on all four seeds and meets its own 125 MHz on all of them with 20 to 30% to spare. The target is not met.

The utilisation after placement is shown below.

| Resource | Used | Estimate |
|---|---|---|
| TRELLIS_COMB (LUT4, carry halves and RAM LUTs) | 5684 | 4,500 LUTs |
| TRELLIS_FF | 5411 | |
| TRELLIS_RAMW (protocol counters) | 8 | |
| DP16KD | 12 | 12 |

The EBRs are the 10 of the spy buffer (512 rows of 325 bits), one frame FIFO of 2048 entries of 9 bits and one flash transfer buffer. The LUT count is 26% above the estimate.

The largest routed delays of the clock domain crossings, over the four seeds, are 1.63 ns for core to local, 1.56 ns for the gear clocks to local, 1.62 ns for local to core and to the left gear clock, 1.17 ns for local to `rgmii_rxc` and 1.18 ns for `rgmii_rxc` to local. Every crossing is a registered signal into two flip-flops, a Gray-coded pointer or count, or data held while its handshake is settled, so none of these delays is part of the function.

The worst path of seed 2 runs from the flash engine's state through the bus idle flag. Its delay is mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source image.engine_read_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  3.39 Source bank.protocol_counters.taking_LUT4_Z.F
Info:      setup  0.00  6.67 Source image.engine_read_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_1_DI_LUT4_D_Z_TRELLIS_FF_
Info: 1.29 ns logic, 5.37 ns routing
```

On earlier layouts the worst path was an EBR output without its output register, for example the spy ring:

```
Info:   clk-to-q  4.26  4.26 Source spy.ring.0.1.DOB8
Info:    routing  2.20  6.47 Net spy.read_row[62] (17,22) -> (16,6)
```

Yosys does not pack a register after a `DP16KD` into its output register, so the 4.26 ns clock-to-output of the unregistered EBR stays in every read path, and 1.7 ns of routing is enough to miss 167 MHz.

## 4. Closure steps

The first complete unit reached 83.8 MHz on the local clock and 137.9 MHz on `rgmii_rxc`. Its worst path ran from the flash buffer EBR through the full command check and the register write enables, and the frame FIFO compared the write pointer with the read pointer in the cycle of each write. The register bank was split into decode, read, settle, decision and write steps, with the domain state taken in the cycle in which execute starts an access. The FIFO full flag was registered with one entry in reserve, the Gray pointers were decoded into registers and the stream left through a register. Each module was then placed alone at 167 MHz, which showed the parser, the frame builder, the engine, the bank and the flash engine between 118 and 153 MHz. The parser got its own UDP byte count and datagram length counter instead of subtractions of positions. The frame builder's checksum folds were spread over the preamble and its byte selection over two stages. The engine's comparisons with the session state take two register stages, so check decides two cycles after its request arrived and after the last commit, which changes no decision of the check stall. The move from the queue into check and the access start were registered, the protocol counters visit their RAM in three steps with the RAM read registered, and the EBRs were marked `no_rw_check`, which removed the collision logic that Yosys builds around a read and a write port of one clock.

The steps are summed up below, for seed 1.

| Step | local_clock | rgmii_rxc |
|---|---|---|
| First complete unit | 83.81 MHz | 137.93 MHz |
| Bank steps, registered check comparisons, registered FIFO full | 93.14 MHz | 108.08 MHz |
| Counter visits, full flag with a reserve entry | 103.37 MHz | 156.10 MHz |
| FIFO output register, Gray pointers decoded into registers | 105.89 MHz | 175.01 MHz |
| Parser, frame builder, engine, bank and flash engine reworked | 151.70 MHz | 184.03 MHz |
| Datagram end from a registered flag, two byte stages, two-stage check | 148.37 MHz | 228.21 MHz |
| Registered queue move and access start | 151.79 MHz | 213.77 MHz |
| Registered counter read, holding the counter RAM from the start | 164.55 MHz | 206.10 MHz |
| `no_rw_check`, registered Gray read pointer and spy status flags | 163.08 MHz | 202.72 MHz |

From the sixth step on, the worst paths of the four seeds differ from each other and most of their delay is routing, so the later steps moved the spread of the seeds more than its centre.

## 5. Not checked

The run does not time the RGMII pins, the `IDDRX1F` and `ODDRX1F` cells or the PHY, and it assumes the PHY's internal delays. The pairing of the `IDDRX1F` outputs (Q0 the rising edge, Q1 the falling edge after it) is taken from the primitive's description and is assumed in the bench model. Hold times are not reported by nextpnr out of context. The flash clock through `USRMCLK` and the flash's own timing are not timed. The unit was not placed together with the rest of the image, where its region and its routing will differ.
