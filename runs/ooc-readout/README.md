# Out-of-context run of the readout unit

## 1. Design under test

The run synthesizes `readout_unit` alone (latency buffer, candidate ring, event builder, derandomizer and the feed of the four readout transmitters) and places and routes it in the LFE5U-85F (CABGA554, grade 8). The unit has one clock, the 80 MHz core clock, which is constrained to 107 MHz, a third above it. The transmitters themselves (`lane_tx`) are not part of the unit and are not placed here.

## 2. Use

The run is started from any directory:

```
bash runs/ooc-readout/run.sh [seed ...]
```

It runs, from the repository root:

```
yosys -q -l build/readout-rtl/ooc/synth.log runs/ooc-readout/readout.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/readout-rtl/ooc/readout_unit.json --freq 107 --seed N --threads 1 \
  --placer-heap-beta 0.5 --report build/readout-rtl/ooc/report_N.json \
  --log build/readout-rtl/ooc/pnr_N.log --quiet
```

for seeds 1 to 4 side by side in the background, and prints the cells and the final Fmax of each seed. The script fails when a tool is missing, a step fails, a report line is missing or a seed misses the target (`FREQ`, 107 MHz by default).

## 3. Results

The final figures of the four seeds are given below.

| Seed | COMB | FF | RAMW | DP16KD | Fmax |
|---|---|---|---|---|---|
| 1 | 5,087 | 2,636 | 63 | 13 | 114.31 MHz |
| 2 | 5,087 | 2,636 | 63 | 13 | 115.69 MHz |
| 3 | 5,087 | 2,636 | 63 | 13 | 115.71 MHz |
| 4 | 5,087 | 2,636 | 63 | 13 | 120.45 MHz |

Every seed passes the 107 MHz target. The router took 17, 40, 41 and 29 minutes for seeds 1 to 4 (`Router1 time` 1,043 s to 2,459 s) on a machine shared with other runs.

The cells reported by Yosys before packing are given below. nextpnr counts 5,087 COMB cells, which are the logic LUT4s, two per carry cell and the LUT4s of the distributed RAM.

| Resource | Count |
|---|---|
| LUT4, logic | 3,515 |
| LUT4, carry (407 CCU2C) | 814 |
| Distributed RAM (63 DPR16X4) | 63 RAMW |
| Flip-flops | 2,636 |
| EBR (DP16KD) | 13 |

The EBRs are those of section 9 of the specification: eight for the latency buffer, two for the candidate ring (in 512 x 36 mode, even and odd candidates, so that one read returns a candidate row) and three for the derandomizer. Each module synthesized alone gives the split below, in LUT4s and carry cells.

| Module | LUT4 | CCU2C | DPR16X4 | DP16KD |
|---|---|---|---|---|
| `latency_buffer` (span hit counts included) | 541 | 38 | 10 | 8 |
| `candidate_ring` | 10 | 0 | 4 | 2 |
| `event_builder` | 2,484 | 115 | 0 | 0 |
| `derandomizer` | 511 | 24 | 25 | 3 |
| `readout_lanes` | 90 | 6 | 24 | 0 |

In every seed the worst path starts at the builder's count of hits left in a row (or at the row mask that sets it) and runs through the hits taken in the cycle into the selects, the enables of the rank registers or the read enable of the latency buffer. That of seed 1 is shown below.

```
Info:   clk-to-q  0.40  0.40 Source builder.row_left_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.75 Source builder.k_rank_TRELLIS_FF_Q_25.CE
Info: 2.46 ns logic, 6.29 ns routing
```

## 4. Closure steps

The first complete unit reached 45 to 49 MHz on all four seeds. Its worst path ran from the row mask through the rank of each hit, which the RTL formed as a chain of 24 five-bit adders:

```
Info:   clk-to-q  0.40  0.40 Source builder.m_mask_TRELLIS_FF_Q.Q
Info:      setup  0.00 20.57 Source builder.k_rank_TRELLIS_FF_Q_99.DI
Info: 5.94 ns logic, 14.63 ns routing
```

The ranks are now a count within each group of six lanes plus the hits of the groups before it. In the same step the decision on an accept was split over the two cycles of its crossing (flags and ring reads in the second cycle, start crossing, queue entry and counters in the first cycle of the next), because the whole decision did not fit one cycle, and the word rotation of the builder moved into its selects, which removed one pipeline stage. That gave 92 to 93 MHz. The next path started at the event slot EBRs, which have no output register (4.26 ns clock to output), and went through the check-word XOR tree:

```
Info:   clk-to-q  4.26  4.26 Source derandomizer.slots.0.2.DOB11
Info:      setup  0.00 10.87 Source derandomizer.crc_TRELLIS_FF_Q_7.DI
```

The sender now holds each row in fabric before the check word takes it, and a trailer takes the check word as it is completed. Three seeds then routed at 99.5 to 108.8 MHz. In two of them the worst path ran from the event queue pointer through the descriptor LUTRAM and the span address arithmetic into the latency EBR address (9.55 and 10.05 ns). Row 0 of a span is now addressed from the window alone, and the trigger-rule compares are registered in the first cycle of the crossing. The next path ran from the row size through the nine-bit hit budget into the builder's finishing flags (8.88 ns), so the budget is now compared on three bits with a registered flag for the last six hits.

The later netlists routed slowly. At the default placement density three seeds were stopped after 35 minutes of routing with 1,900 to 3,300 arcs left, and at a density of 0.6 two seeds stopped improving after 47 minutes with about 1,700 left, while the others finished at 112.6, 121.3 and 122.8 MHz. The crossbar of the builder (six places, each fed by all 24 lanes) is the densest part. A placement density of 0.5 spreads it out, and the crossbar registers no longer share the builder's enable.

The steps are summed up below. Fmax is that of the routed seeds, and a seed that was stopped is counted as not routed.

| Step | Seeds routed | Fmax (MHz) | COMB cells |
|---|---|---|---|
| First complete unit | 4 of 4 | 45.5 to 48.6 | 4,866 |
| Ranks in two levels, accept over two cycles, rotation in the selects | 4 of 4 | 91.9 to 93.5 | 5,070 |
| Event row registered before the check word | 3 of 4 | 99.5 to 108.8 | 5,056 |
| Short span-address path, registered rule compares | 1 of 4 | 112.6 | 5,049 |
| Budget on three bits, placement density 0.6 | 2 of 4 | 121.3 and 122.8 | 5,096 |
| Crossbar registers without enable, density 0.5 | 4 of 4 | 114.3 to 120.5 | 5,087 |

## 5. Open points

The unit uses about twice the LUTs estimated for the whole outputs unit, trigger lanes included (2,500 LUTs, Track Segment Finder Sector Board Image: Architecture, section 5). Half of it is the event builder. To build the largest event within 48 crossings the builder must move up to six hits per core cycle from the 24 lanes of a latency row into consecutive places of a word, and a one-hot crossbar of six places by 24 lanes with its selects costs about 1,650 LUT4s here. The worst span shape, found by a search over rows of up to 24 hits, takes 86 extraction cycles, and the bench measures 93 cycles from the take of such an event to its last write, 94 from the start of the crossing, against 96. The span hit counts of the latency buffer cost about 630 COMB cells, and they exist only so that the size of an event is known at its accept, as the `max_rows` counter requires.

Routing is slow. Even at a placement density of 0.5 the router needs 17 to 41 minutes per seed on the shared machine (load 45 to 57 on 15 cores), and at the default density some seeds did not finish. The crossbar is the densest part of the design, so a full-device run should watch its routing time.

The following was not checked: hold time, which the nextpnr logs of this run do not report; the paths into and out of the unit's ports, which are unconstrained out of context; the lane transmitters and their gear-clock side; and the unit in a full-device placement next to the rest of the core.
