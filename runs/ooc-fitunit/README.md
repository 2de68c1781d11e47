# Out-of-context runs of the fit unit

## 1. Design under test

The runs place and route the fit unit without its engines: the five offer
queues (`offer_queue`), the sum of their dropped offers and `vote_order`
(acceptance, edge test, the ten segment queues, the queue bases and the vote
bus), in the harness `runs/ooc-fitunit/fit_unit_ooc.sv`. The harness repeats
the queue and drop-sum part of `fit_unit` and turns the engine ports into its
own ports. Offers, engine results, the reset and the cycle count enter through
one register stage each, as in the top level, and the engine inputs leave
through a register that stands for the engine's first register. The engines
are left out because they are built separately. The only clock is the 80 MHz
core clock, constrained to 107 MHz. Ports are not timed out of context.

## 2. Use

The run is started from the repository root:

```
runs/ooc-fitunit/run.sh           # seeds 1 to 3, FREQ=107
FREQ=110 runs/ooc-fitunit/run.sh 4
```

It runs `yosys -q runs/ooc-fitunit/fit_unit.ys` (`read_slang` and
`synth_ecp5 -nowidelut`) and then, per seed and side by side,
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json build/fitunit2/ooc/fit_unit_ooc.json --freq 107 --seed N --threads 1`.
It prints the utilisation and Fmax of each seed and exits non-zero when a tool
or report line is missing or a seed misses the target. `FREQ=200
runs/ooc-fitunit/run.sh 1` was run on the first and on the last version to see
the check fail, and it exited 1 with `seed 1 misses 200 MHz` both times. Synthesis takes about 15 s and
the three seeds about 2 minutes together.

## 3. Cause and fix

**Relational compares.** The first synthesis of the ten-engine unit wrote the
acceptance window and the two edge windows of each engine result as relational
operators. Each became a carry chain of its own, six per result, which gave
396 CCU2C beside 935 LUT4, or about 1,730 LUT positions against the unit's
target of 1,500. The bounds are constants, so the compares are now written bit
by bit and map to a few LUTs each.

**One engine per superlayer.** The tuple fit's engine is estimated at 2,300
LUTs or more, so ten engines do not fit the device beside the other units. The
unit now has one engine per superlayer behind an offer queue (specification
section 6.6). Each queue keeps 117-bit offers in two banks of distributed RAM,
one per selection slot, and the engine input is chosen from bank A, bank B or
the offer itself. With one result per superlayer and cycle, `vote_order` lost
half of its acceptance and edge tests and the second write port of its RAMs.

The synthesis figures of the three versions are compared below. The FF counts
include the harness registers (215 in the first two versions, about 1,880 in
the third, where every offer bit and engine input bit is registered).

| Version | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| ten engines, relational compares | 935 | 396 | 0 | 462 | 10 |
| ten engines, compares bit by bit | 946 | 140 | 0 | 462 | 10 |
| five engines behind offer queues | 2,112 | 159 | 300 | 2,256 | 10 |

One queue alone synthesizes to 277 LUT4, 60 DPR16X4 and 23 FF, so the five
queues take 1,385 of the 2,112 LUT4 and `vote_order` the rest.

## 4. Results

The placed and routed versions gave the figures below. COMB counts LUT4s,
carry halves and distributed RAM halves as nextpnr reports them, and RAMW the
write slices of the distributed RAM.

| Version | Seed | TRELLIS_COMB | TRELLIS_RAMW | TRELLIS_FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|
| ten engines | 1 | 1,380 | 0 | 462 | 10 | 116.84 |
| ten engines | 2 | 1,380 | 0 | 462 | 10 | 120.63 |
| ten engines | 3 | 1,380 | 0 | 462 | 10 | 119.43 |
| offer queues | 1 | 4,408 | 300 | 2,256 | 10 | 120.61 |
| offer queues | 2 | 4,408 | 300 | 2,256 | 10 | 121.01 |
| offer queues | 3 | 4,408 | 300 | 2,256 | 10 | 119.49 |

On seeds 1 and 2 the worst path is still the sum of the queue lengths in
`W0 + 20`. On seed 3 it runs from the cycle count register through the start
window and the bank A write pointer to the `pending_a` flag of superlayer 1,
and 78 % of it is routing of the widely loaded cycle count:

```
Info:   clk-to-q  0.40  0.40 Source cycle_q_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.37 Source superlayers[1].queue.pending_a_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.53 ns routing
Info: Max frequency for clock 'clk': 119.49 MHz (PASS at 107.00 MHz)
```

The ten block RAMs are the segment queues of `vote_order`, two per
superlayer.

## 5. Not checked

The engines are absent, so the unit's share of a full design and the paths
from the queue banks through the input choice into the engine's first logic
are timed only against the harness register. An engine with logic ahead of
its first register will lengthen that path. Hold time is not reported by these
runs. The queue was compared with the model's start rule (`engine_starts`) in
a scratch Verilator bench over 400 random passes on two seeds, and a changed
start choice was seen to fail it, but that bench is not part of the
repository. The table package does not compile in Icarus (unpacked array
parameters), so no four-state run of the unit was made.
