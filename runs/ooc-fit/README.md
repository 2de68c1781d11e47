# Fit search against the engine budget

## 1. Design under test

The model's search (`segments.fit`, the fit of specification section 6.3 before
the tuple fit) searches 12 collision times, 16 layer
masks and every cell and left-right choice per layer. That is 3,464
hypotheses per collision time and 41,568 per segment. The unit's budget gives
each of the ten engines about 900 LUTs, 9 multipliers and 2 EBRs, and an
engine takes one segment per cycle at 80 MHz.

No engine is built. The runs below write parts of the search as RTL, simulate
them against the model and synthesize them for the LFE5U-85F, to measure what
the search costs in logic. In the RTL every hypothesis has its own cost sum,
slope and intercept bounds and intercept numerator, the line checks are
shared between the hypotheses that use the same positions, and a tree of
comparators keeps the first hypothesis of the lowest cost in scan order, as
the model does. The three slices are listed below.

| Slice | Hypotheses | Content |
|---|---|---|
| `lane` | 16 | one position per layer (one strip tuple) at one collision time, all 16 masks |
| `five` | 1,152 | the five-layer mask at one collision time, every cell and side |
| `all` | 3,464 | every mask at one collision time, every cell and side |

## 2. Use

```
runs/ooc-fit/run.sh [lane] [five] [all]
```

For each slice the script writes the RTL (`exact_slice.py`), simulates it in
Icarus on 300 random segments against the model's own search
(`check_slice.py`, which fails on any difference and must fail with
`--corrupt`, which alters one expected result), and synthesizes it:

```
yosys -q -l BUILD/SLICE.log -p "read_slang BUILD/SLICE.sv --top TOP;
  synth_ecp5 -top TOP -run begin:map_luts; abc -lut 4; clean;
  synth_ecp5 -top TOP -run map_cells:check; tee -q -o BUILD/SLICE_stat.txt stat"
```

ABC9, the LUT mapper of `synth_ecp5`, did not finish the five-layer slice in
two hours, so every slice is mapped with ABC instead. On the lane slice the two
mappers differ by less than 10 % (ABC9: 1,687 LUT4 and 620 CCU2C for a
narrower intercept output). The script fails when a tool is missing, a step
fails, the simulation differs from the model or a cell count is missing, and
`run.sh --self-test` shows that an empty report fails. `BUILD` defaults to
`build/fit/ooc`.

## 3. Results

A CCU2C carry cell holds two LUTs, so LUT equivalents count it twice.

| Slice | Hypotheses | Against the model | LUT4 | CCU2C | LUT equivalents |
|---|---|---|---|---|---|
| `lane` | 16 | 300 pass, 255 with a fit | 1,549 | 684 | 2,917 |
| `five` | 1,152 | 300 pass, 106 with a fit | 47,954 | 30,255 | 108,464 |
| `all` | 3,464 | 300 pass, 296 with a fit | 153,785 | 108,285 | 370,355 |

An engine needs twelve collision times, so the search as written takes about
4.4 million LUTs per engine by scaling, nearly 5,000 times the budget. The
ABC mapping of the `all` slice alone took 72 minutes.

A hand-shared structure was not written. Whatever its checks, any engine that
reproduces the model keeps one of 3,464 hypotheses per collision time in scan
order, and a comparator tree of 3,463 nodes on an eight-bit key takes at least
four LUTs a node: about 14,000 LUTs per collision time and 166,000 per engine
before a single line check.

## 4. Fits sized for the hardware

Two other forms of the fit were run through the full physics run with
`fit_variants.py`, which replaces the model's fit for that run only. Both use
strip tuples: a strip is the half cell between two wire columns, so the strip
of each layer fixes its cell and side, and the tuples of a superlayer are those
of every line with `|X| <= 40` and a slope within `SLOPE_LIMIT` (28, 28, 32, 32
and 42 tuples). The tuples of a segment are ranked by hit layers, then fewest
strip changes, then table order, as a ROM on the 11-bit hit pattern would
give them.

* `tuples`: the first two tuples, either window time of every cell, all
  twelve collision times and all masks. It needs at least 24 evaluations of
  the lane slice, 70,000 LUT equivalents as synthesized.
* `budget`: the first tuple only, its collision time from the sums of
  adjacent staggered layers (each about `2k + 15` whatever the sides), and the
  model's mask search of the tuple at the three collision times nearest that
  estimate. Three lane evaluations would fit about 900 LUTs only if one
  evaluation came down from 2,917 to about 300 LUTs, so this is the largest
  search the budget can be expected to hold.

```
python3 runs/ooc-fit/fit_variants.py tuples --jobs 8
python3 runs/ooc-fit/fit_variants.py budget --jobs 8
```

The runs use the seeds and the 40,000 windows per configuration of
`runs/physics`. The efficiencies against the targets (at least 95 % with any
one superlayer dead, fake share under 10 %) are given below.

| Fit | Engine size | None dead (%) | One superlayer dead (%) | Fake share (%) | Targets |
|---|---|---|---|---|---|
| Search of the model | about 4.4 million, scaled | 99.55 | 96.28 to 96.94 | 0.51 to 4.36 | met |
| `tuples` | at least 70,000 | 99.43 | 95.77 to 96.56 | 0.43 to 4.26 | met |
| `budget` | about 900, estimated | 97.64 | 84.57 to 86.09 | 0.31 to 3.47 | efficiency missed |

Lines from the report of the `budget` run:

    config        seed  tracks  found  efficiency      fakes  fake share  ...
    none          7101    2455   2397   97.64 +- 0.31     94       3.47%  ...
    SL2 dead      7112    2527   2137   84.57 +- 0.72     13       0.55%  ...
    SL0 dead      7110    2524   2173   86.09 +- 0.69     55       2.29%  ...

Most of its misses with a superlayer dead have a segment without a fit (287 to
314 of the 351 to 390 misses of each configuration). On the stored segments
of a 20,000-window study (superlayer 0 dead, 4,842 segments of covered
tracks), the budget form fits no line to 3.3 % of them and places 1.8 % more
than four fine units off, against 0.02 % and 0.7 % for the model, and its
collision time is wrong for 9.9 % against 1.7 %. A track with a superlayer dead
needs all four other segments, so these losses come back about four times in
the efficiency.

Forms between the two, tried on the same stored segments (one or two tuples,
one to eight collision times from the tuple's own line checks, least-squares
fits with outlier removal), kept 88 % to 97 % of the track segments against
99.1 % for the model. None of them is within the budget and near the target.
At that point the model kept the search and no fit engine was built.

## 5. Tuple fit

The fit now specified in section 6.3 evaluates two strip tuples named by a ROM
on the hit pattern. For each it takes the collision time from the first
three-layer check of a fixed priority list whose side sum is 2, 4 or 8 (so
the division is a shift), places the layers at that time with the window rule
of section 6.3, and keeps the first mask whose three-layer checks all pass.
Its reference is `model/tsf/fit.py`.

The forms were compared on stored segments first. `segment_study.py --collect`
runs finders, reduction and the model's search over 40,000 windows for each of
three configurations and stores every kept segment's hourglass with the truth
of each covered track. A track segment counts as kept when a segment within
one cell of the track's middle cell is fitted, lies within four fine units of
the true phi and is accepted, as in the miss causes of `scripts/physics_run.py`.

```
python3 runs/ooc-fit/segment_study.py --collect --windows 40000 --jobs 3
python3 runs/ooc-fit/segment_study.py --jobs 6 engine
```

The share of track segments kept is given below (10,096, 10,108 and 12,275
track segments, seeds 7110, 7112 and 7101).

| Form | SL0 dead (%) | SL2 dead (%) | None dead (%) | Accepted per pass, SL0 dead |
|---|---|---|---|---|
| Search of the model | 98.71 | 98.52 | 98.56 | 2.04 |
| First 1, 2 or 4 tuples, every collision time, model masks | 97.24, 98.36, 98.77 | 97.11, 98.10, 98.48 | 96.87, 98.03, 98.42 | 1.58 to 1.97 |
| Tuple-free mean-timer vote, 2 tuples at one time | 94.58 | 94.61 | 94.20 | 1.44 |
| Vote of all triples on both window times, 2, 3 or 4 tuples, model masks at the voted time | 98.38, 98.64, 98.78 | 98.13, 98.52, 98.58 | 97.90, 98.25, 98.40 | 1.61 to 1.83 |
| Vote of all triples on the early times, 2 tuples, triple masks | 97.85 | 97.48 | 97.38 | 1.54 |
| First passing check, any side sum, 2 tuples, triple masks | 96.98 | 96.43 | 96.53 | 1.67 |
| Tuple fit (section 6.3), first tuple only | 91.16 | 91.45 | 91.14 | 1.23 |
| Tuple fit (section 6.3) | 96.19 | 95.88 | 95.73 | 1.52 |

The forms that keep the model's share need a vote over every three-layer
check of two or more tuples on both window times, or the search over every
collision time. Counted by hand, the checks, their divisions and a vote of one
tuple alone come to about 1,100 LUTs, so none of those forms fits the engine's
ceiling of 1,500 LUTs. The tuple fit drops the vote for a fixed priority, and
the divisions by 3 that a side sum of 6 needs, and loses 2.5 to 2.8 points of
track segments against the search. Taking the first tuple only would bring the
engine under the ceiling at a loss of 7.5 points.

The tuple fit was then swapped in for a full physics run (the seeds and
windows of `runs/physics`):

```
python3 runs/ooc-fit/fit_variants.py engine --jobs 6
```

The efficiencies against the targets are given below, beside the search's
record in `runs/physics` (made before the later Hough changes, so the list-full
drops of this run do not appear there).

| Fit | None dead (%) | One superlayer dead (%) | Fake share (%) | Targets |
|---|---|---|---|---|
| Search of the model | 99.55 | 96.28 to 96.94 | 0.51 to 4.36 | met |
| Tuple fit | 99.10 | 90.85 to 92.28 | 0.45 to 4.06 | efficiency missed |

Lines from its report:

    config        seed  tracks  found  efficiency      fakes  fake share  ...  acc/pass (max)  ...  list full
    none          7101    2455   2433   99.10 +- 0.19    111       4.06%  ...      1.90 ( 20)  ...      11750
    SL1 dead      7111    2612   2373   90.85 +- 0.56     22       0.85%  ...      1.54 ( 17)  ...       3586
    SL3 dead      7113    2410   2224   92.28 +- 0.54     11       0.45%  ...      1.50 ( 16)  ...       3346
    crowded SL0   7120    3484   3068   88.06 +- 0.55    150       4.46%  ...      7.75 ( 29)  ...       5823
    two boards    seed 7130  edge tracks 2664  once 2629  twice 11  never 24

A track with one superlayer dead needs all four other segments, and the 2.5 to
2.8 points of segments lost in the study come back about four times, which
matches the 4.3 to 5.7 points lost here. The fake share stays under the
target because the tuple fit accepts fewer segments (1.5 per pass against
2.0).

## 6. Not checked

* No engine RTL exists (`rtl/fit/fit_engine.sv`), so there is no unit bench,
  no place and route, no Fmax and no multiplier or EBR count. The tuple fit
  overruns the per-engine ceiling by the hand count above, and its depth
  (ROM read, ten check sums, shift divisions, priority, window choice, ten
  checks again, mask, slope, intercept and phi multiplications) has not been
  shown to fit `LATENCY = 4` at 107 MHz.
* The hand counts of sections 3 to 5 are estimates. No tuple evaluation was
  synthesized.
* The study forms of sections 4 and 5 other than the model and the tuple fit
  ran from scratch functions that are not kept. Their figures cannot be rerun
  from the repository.
* The engine size of the model's search is scaled from one collision time, not
  synthesized. The slices check every hypothesis on its own, and a structure
  that shares more was not written.
* The 300 LUTs of one lane evaluation in the `budget` form are an estimate.
  The generated evaluation synthesizes to 2,917 LUT equivalents.
* The two-board run of both forms used the script's default of 8,000 windows
  and is not compared with the record of `runs/physics`.

## 7. Engine

`rtl/fit/fit_engine.sv` is the tuple fit of section 5 as RTL, one engine per
superlayer (parameter `SL`). It takes one segment per cycle and returns its
result exactly `LATENCY = 7` cycles later. The stages are listed below.

| Cycle | Work |
|---|---|
| 0 | hit pattern into the tuple ROM (2,048 words of 12 bits, two DP16KD) |
| 1 | strips of both tuples, cell and side per layer, start positions |
| 2 | ten checks on the start positions, negated and rounded for the division |
| 3 | collision time: shift, remainder, range and drift tests, priority |
| 4 | window choice, positions at k, ten checks and 16 mask sums at k |
| 5 | check and slope tests, X limit of the 16 masks, first mask, better tuple |
| 6 | `Xn * RECIP` and the phi division, multipliers |

Positions are kept in strip units (`x = 2 y + 1`, `y = 16 s + e`), so the
drift step of a layer is its low four bits. The ten checks are formed from
the three second differences of layers 012, 123 and 234. Small ranges are
tested by a lookup on the low bits, written as a mux tree. The phi division
by `2 Nown` is replaced by `((F U + offset) * scale) >> shift`, whose
constants `tables.py` searches and proves over every reachable `U`.

A `LATENCY` of 7 moves the last engine start of a pass to `W0 + 12`
(`W0 + 19 - LATENCY`), so each superlayer starts at most 10 offers per pass
instead of 12. The offer queue, `segments.engine_starts` (`START_CYCLES = 10`)
and sections 6.2, 6.3 and 6.6 of the specification were changed together.

The engine is checked against `model/tsf/fit.py` by `engine_check.py`, which
builds `engine_bench.sv` (five engines) in Verilator and compares every
result and its cycle. The offers are every kept finder cell of 300 generated
windows at ten times occupancy and 5,000 straight lines with noise per
superlayer. `--corrupt` alters one expected result and must fail, and it does
(`FAIL 1 of 26996 offers differ`).

```
python3 runs/ooc-fit/engine_check.py
python3 runs/ooc-fit/engine_check.py --corrupt
runs/ooc-fit/engine_ooc.sh [seed ...]
runs/ooc-fit/engine_ooc.sh --self-test
```

`engine_ooc.sh` synthesizes one engine (`SL`, default 4) with `read_slang`
and `synth_ecp5 -nowidelut`, places and routes it out of context at 107 MHz
on two seeds side by side, and fails on a missing tool, cell count or
frequency.

The results are given below. Synthesis time is the wall time of the Yosys
run on a shared machine.

| Build | LATENCY | Against the model | LUT4 | CCU2C | LUT4 equivalents | MULT18X18D | DP16KD | Synthesis | Fmax, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|---|
| first engine (b6d799d), `SL = 0` | 5 | 26,996 offers match | 3,429 | 2,422 | 8,273 | 2 | 2 | not recorded | 37.86, 37.07 MHz |
| shared checks and lookups (2a6f4be), `SL = 4` | 5 | 26,996 offers match | not finished | | | | | stopped in `SHARE` after 4 min 39 s | |
| seven stages, mux-tree lookups (639fc8f), `SL = 4` | 7 | 26,996 offers match | 2,812 | 1,223 | 5,258 | 1 | 2 | 191 s | 55.47, 56.51 MHz |
| mask sums moved to cycle 4, `SL = 4` | 7 | 26,996 offers match | 2,842 | 1,210 | 5,262 | 1 | 2 | 185 s | 71.11, 69.83 MHz |

The second build never left the SAT resource-sharing pass of `synth_ecp5`.
Its range lookups indexed constant vectors with a variable (`$shiftx` cells)
and its rounding used a variable shift, and `share` tried to merge them under
the mutually exclusive cases of the shift choice. The third build writes each
lookup as a mux tree of constants and selects the rounding constant from the
side bits, so no shift cell is left for `share`. The same RTL, cut into seven
stages, synthesizes in 191 s. Note that the first build was measured on
superlayer 0 and the later ones on superlayer 4, whose ROM and strip tables
are larger.

Both seeds of the third build miss 107 MHz. The worst path of each runs in
cycle 5 from the positions at k through the mask sums, their X-limit
comparisons, the first-mask priority and the tuple choice into the chosen
numerator:

    Info:   clk-to-q  0.40  0.40 Source s5_position_TRELLIS_FF_Q_32.Q
    Info: 5.61 ns logic, 12.42 ns routing
    ERROR: Max frequency for clock 'clk': 55.47 MHz (FAIL at 107.00 MHz)

The fourth build forms the 16 mask sums in cycle 4, beside the checks at k,
and registers them. Its worst path then runs in cycle 4 from the collision
time through the window choice into the checks at k:

    Info:   clk-to-q  0.40  0.40 Source s4_k_TRELLIS_FF_Q_9.Q
    Info: 4.84 ns logic, 9.22 ns routing
    ERROR: Max frequency for clock 'clk': 71.11 MHz (FAIL at 107.00 MHz)

The X limit of the 16 masks (38 adders and 32 twelve-bit comparisons per
tuple) is both the largest cost and the deepest logic. It can be reduced to a
few shared thresholds. Each mask's `Xn` equals `L Z + E'`, where `Z` is one of
three references (`2 y2 + 1`, `y1 + y3 + 1`, `y0 + y4 + 1`) and `E'` a small
sum of the mask's passing check values. Over every position whose checks pass,
`|E'|` stays below `1.5 L` (for example mask 2: `E = 7 c024 + 4 c124`, within
26), so the limit needs only `Z` against 38 to 41 and -41 to -38 and the
place of `E'` against `-L`, 0 and `L`. The same form gives
`X256 = 4 Z + round(4 E' / L)`, which would remove the `RECIP` multiplier. This
form was worked out by enumeration but not built.

Not checked:

* the engine at 107 MHz, which neither seed reaches,
* the size target of about 2,500 LUT4 equivalents, which the third build
  misses by a factor of two,
* the committed bench `tb/fit/`, which still uses `LATENCY = 4` and a last
  start of `W0 + 14` (`tb/fit/run_tests.py`, `tb/fit/fit_cases.py`), so its
  engine cases report a latency fault and its unit cases are not built,
* the model tests of the start rule in `model/tests/test_segments_order.py`,
  which expect 12 starts per pass,
* the fit unit with the new queue window, other than by its bench above.
