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
result exactly `LATENCY = 7` cycles later. Each of the two tuples has its own
copy of stages 1 to 6, and the better tuple is chosen after the last
multiplier. The stages are listed below.

| Cycle | Work |
|---|---|
| 0 | hit pattern into the tuple ROM (2,048 words of 12 bits, two DP16KD) |
| 1 | strips of both tuples, cell and side per layer, start positions |
| 2 | ten checks on the start positions, slope sign and shift per check |
| 3 | collision time: rounded division, remainder, range and drift tests, priority |
| 4 | window choice, positions at k, second differences, masks with every layer placed |
| 5 | checks, slope tests, Z thresholds and place of `E` at k, first mask |
| 6 | `E RECIP` on two multipliers per tuple, better tuple, phi division |

Positions are kept in strip units (`x = 2 y + 1`, `y = 16 s + e`), so the
drift step of a layer is its low four bits. The ten checks are formed from
the three second differences of layers 012, 123 and 234, at most two adders
deep. The collision time divides the check `v` by `2 |B|` without negating
it first. With `v = 2 |B| Q + R`, the rounded quotient is `Q + (R >= |B|)`
for a positive slope and `~Q + (R <= |B|)` for a negative one, so only the
low five bits of the quotient are negated and the carry, the remainder test
and the range test are looked up on `R`. Small ranges are tested by a lookup
on the low bits, written as a mux tree. The phi division by `2 Nown` is
replaced by `((F U + offset) * scale) >> shift`, whose constants `tables.py`
searches and proves over every reachable `U`.

A `LATENCY` of 7 moves the last engine start of a pass to `W0 + 12`
(`W0 + 19 - LATENCY`), so each superlayer starts at most 10 offers per pass
instead of 12. The offer queue, `segments.engine_starts` (`START_CYCLES = 10`)
and sections 6.2, 6.3 and 6.6 of the specification were changed together.

### 7.1 Threshold form of the X limit

Each mask's intercept numerator is written as `Xn = L Z + E`. `Z` is one of
three references, `2 y2 + 1` (code 0), `y1 + y3 + 1` (code 1) or
`y0 + y4 + 1` (code 2), and `E` is a sum of at most two of the mask's
three-layer checks at k, each with a small factor. A passing check lies
within -4 to 4, so `E` is bounded by the sum of the factors times the check
limits. The limit `|Xn| <= 40 L` then needs only `Z` against 38 to 41 and
-41 to -38, which all masks of a reference share, and the place of `E`
against `-L`, 0 and `L`. The place of `E` is looked up on the low four bits
of the two checks, so no adder or comparator lies on the mask path. The same
form gives `X256 = 4 Z + round(4 E / L)`, and `E RECIP` is formed as the sum
of each check times its factor times `RECIP`, on two 4 by 18 bit multipliers
per tuple.

The terms of each mask are given below with the largest `|E|` over every
passing position and the bound that the RTL derives, where `c014` is the
three-layer check of layers 0, 1 and 4 on the positions `y`. The bound must
stay below `2 L`.

| Mask | Layers | L | Z | E | Largest \|E\| | Bound |
|---|---|---|---|---|---|---|
| 0 | 01234 | 5 | `y1 + y3 + 1` | `2 c012 + c134` | 6 | 7 |
| 1 | 0123 | 10 | `y1 + y3 + 1` | `2 c012 - 2 c123` | 8 | 8 |
| 2 | 0124 | 35 | `y0 + y4 + 1` | `-4 c014 - 9 c024` | 34 | 34 |
| 3 | 0134 | 4 | `y1 + y3 + 1` | `c013 + c134` | 4 | 6 |
| 4 | 0234 | 35 | `y0 + y4 + 1` | `-9 c024 - 4 c034` | 34 | 34 |
| 5 | 1234 | 10 | `y1 + y3 + 1` | `-2 c123 + 2 c234` | 8 | 8 |
| 6 | 012 | 6 | `2 y2 + 1` | `-2 c012` | 4 | 4 |
| 7 | 013 | 7 | `y1 + y3 + 1` | `c013` | 3 | 3 |
| 8 | 014 | 26 | `y0 + y4 + 1` | `-4 c014` | 16 | 16 |
| 9 | 023 | 14 | `2 y2 + 1` | `6 c023` | 18 | 18 |
| 10 | 024 | 3 | `y0 + y4 + 1` | `-c024` | 2 | 2 |
| 11 | 034 | 26 | `y0 + y4 + 1` | `-4 c034` | 16 | 16 |
| 12 | 123 | 3 | `y1 + y3 + 1` | `-c123` | 2 | 2 |
| 13 | 124 | 14 | `2 y2 + 1` | `6 c124` | 18 | 18 |
| 14 | 134 | 7 | `y1 + y3 + 1` | `c134` | 3 | 3 |
| 15 | 234 | 6 | `2 y2 + 1` | `-2 c234` | 4 | 4 |

Note that the earlier estimate of this record, `|E'| < 1.5 L` with
`Z = 2 y2 + 1`, does not hold for mask 0, whose `E` then reaches 8 with
`L = 5`. The reference `y1 + y3 + 1` keeps it at 6.

`limit_proof.py` proves the form by enumeration. It reads the terms from the
`limit_term` function of the RTL, runs two anchor layers of each mask over
every position from -64 to 63 and bounds every other layer by its check with
the anchors, which leaves out no position whose checks all pass (151,538
positions for mask 0, 36,862 to 81,916 for the others). For each position it
checks that `Xn = L Z + E`, that `|E|` stays within the bound, that the
threshold limit equals `|Xn| <= 40 L` and, where the limit passes, that
`4 Z + ((E RECIP + 2^15) >> 16)` equals the model's `X256`. With
`--claim 1.0` it assumes `|E| < L` instead and must fail, and it does on
masks 0, 9 and 13:

    FAULT mask 0: 8190 bound, 86 limit
    FAULT mask 9: 10922 bound, 128 limit
    FAULT mask 13: 10922 bound, 128 limit
    FAIL the threshold form differs from the model

### 7.2 Checks

The engine is checked against `model/tsf/fit.py` by `engine_check.py`, which
builds `engine_bench.sv` (five engines) in Verilator and compares every
result and its cycle. The offers are every kept finder cell of 300 generated
windows at ten times occupancy and 5,000 straight lines with noise per
superlayer. `--corrupt` alters one expected result and must fail.
`--netlist` runs the same offers through Yosys netlists of the five engines
(`read_slang`, then a generic `synth -flatten`), which shows what the
frontend and the optimisation passes made of the RTL.

```
python3 runs/ooc-fit/engine_check.py [--build DIR]
python3 runs/ooc-fit/engine_check.py --corrupt
python3 runs/ooc-fit/engine_check.py --netlist
python3 runs/ooc-fit/limit_proof.py
python3 runs/ooc-fit/limit_proof.py --claim 1.0
runs/ooc-fit/engine_ooc.sh [seed ...]
runs/ooc-fit/engine_ooc.sh --self-test
```

With build 13 the check reports `PASS 26996 offers match the model`,
`--corrupt` reports `FAIL 1 of 26996 offers differ`, and `--netlist` passes in
about four minutes. The fit bench (`tb/fit/run_tests.py`) passes 22 of 22.

Icarus 13 builds the engine and the bench with `iverilog -g2012`. On the
first 2,000 cycles of the offer file (9,791 offers) its four-state results
match the model, with no unknown bit, which was checked once by hand and is
not part of `engine_check.py`.

`engine_ooc.sh` synthesizes one engine (`SL`, default 4) with `read_slang`
and `synth_ecp5 -nowidelut`, places and routes it out of context at 107 MHz
on two seeds side by side, and fails on a missing tool, cell count or
frequency. `BUILD` sets its folder.

### 7.3 Results

The builds are listed below. Synthesis time is the wall time that Yosys
reports on a shared machine, and every build from the threshold form on is for
`SL = 4`.

| Build | LATENCY | Against the model | LUT4 | CCU2C | LUT4 equivalents | MULT18X18D | DP16KD | Synthesis | Fmax, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|---|
| first engine (b6d799d), `SL = 0` | 5 | 26,996 offers match | 3,429 | 2,422 | 8,273 | 2 | 2 | not recorded | 37.86, 37.07 MHz |
| shared checks and lookups (2a6f4be), `SL = 4` | 5 | 26,996 offers match | not finished | | | | | stopped in `SHARE` after 4 min 39 s | |
| seven stages, mux-tree lookups (639fc8f), `SL = 4` | 7 | 26,996 offers match | 2,812 | 1,223 | 5,258 | 1 | 2 | 191 s | 55.47, 56.51 MHz |
| mask sums moved to cycle 4 (5fdf410), `SL = 4` | 7 | 26,996 offers match | 2,842 | 1,210 | 5,262 | 1 | 2 | 185 s | 71.11, 69.83 MHz |
| 1. threshold X limit, `E` terms on multipliers | 7 | not run, equal to build 3 on 2,000 cycles in Icarus | 2,385 | 776 | 3,937 | 7 | 2 | 40 s | 49.72, 47.17 MHz |
| 2. `E` by shifts and adds, tuple choice in cycle 6 | 7 | not run, as build 1 | 2,586 | 819 | 4,224 | 1 | 2 | 24 s | 70.62, 70.50 MHz |
| 3. phi sum folded, one multiplier per tuple | 7 | 26,996 offers match | 2,570 | 860 | 4,290 | 2 | 2 | 23 s | 67.13, 65.70 MHz |
| 4. multiplier on its own operand widths | 7 | 26,996 offers match | 2,551 | 832 | 4,215 | 2 | 2 | 22 s | 67.13, 64.55 MHz |
| 5. 11-bit checks, 8-bit slope tests | 7 | 26,996 offers match | 2,492 | 832 | 4,156 | 2 | 2 | 22 s | 71.44, 69.82 MHz |
| 6. division without negating the check, smaller tree payload | 7 | 26,996 offers match | 2,525 | 772 | 4,069 | 2 | 2 | 18 s | 72.91, 70.24 MHz |
| 7. place of `E` looked up | 7 | 26,996 offers match | 2,599 | 734 | 4,067 | 2 | 2 | 20 s | 73.29, 71.43 MHz |
| 8. reciprocal from a packed constant | 7 | 26,996 offers match | 2,599 | 735 | 4,069 | 2 | 2 | 26 s | 69.34, 69.34 MHz |
| 9. reciprocal and reference through mux trees | 7 | 26,996 offers match | 2,590 | 733 | 4,056 | 2 | 2 | 22 s | 75.50, 75.67 MHz |
| 10. `E RECIP` as two products per tuple | 7 | 26,996 offers match | 2,557 | 672 | 3,901 | 4 | 2 | 18 s | 79.18, 78.94 MHz |
| 11. last two tree levels in cycle 6, reverted | 7 | 26,996 offers match | 2,595 | 673 | 3,941 | 4 | 2 | 22 s | 67.94, 66.07 MHz |
| 12. build 10 with its lint warnings removed | 7 | 26,996 offers match, netlists too | 2,585 | 672 | 3,929 | 4 | 2 | 25 s | 84.39, 80.13 MHz |
| 13. placed masks formed in cycle 4 | 7 | 26,996 offers match, netlists too | 2,532 | 672 | 3,876 | 4 | 2 | 26 s | 78.46, 81.27 MHz |

Build 13 is the engine as committed. Against the earlier engine it takes
1,386 fewer LUT4 equivalents (26 %), three more multipliers and no more block
RAM, and synthesizes in 26 s instead of 185 s. Five engines would take 19,380
LUT4 equivalents instead of 26,310 if superlayers 0 to 3 came out alike, which
was not checked. Builds 12 and 13 have the same kind of worst path with 3.67
to 3.74 ns of logic, and their 78.46 to 84.39 MHz differ in routing (8.18 to
9.01 ns). Builds 10 and 12 differ only in expressions that lint flagged
(widths of two constants, unused bits) and in comments. Build 13 forms in
cycle 4 whether all layers of each mask are placed, which takes 53 LUT4
equivalents less, and was kept for its size although one of its seeds is
below 80 MHz.

The X limit was the largest cost and the deepest logic of the earlier engine.
Its 16 mask sums and 32 twelve-bit comparisons per tuple are gone, and the
threshold form of section 7.1 needs eight comparisons of `Z` per reference and
lookups on the check bits. The collision time lost its negation and rounding
adder on the full width of each check.

Several builds were limited by synthesis rather than by the logic. The first
build of the threshold form synthesized to 56 flip-flops and no logic, because
`read_slang` evaluated the constant function of the remainder table to zero
when a comparison held `low % (2 * step) - step` inline. The function now
names that difference first. A comparison of every constant table of that
build between Icarus and Yosys found no other difference, and the netlist
check of section 7.2 covers the tables added later. In build 2 the sharing
pass merged the two tuples' multipliers behind the tuple choice, so the choice
is now an AND-OR that it does not recognise. In builds 7 and 8 the reciprocal
lookup became a ROM (a case function in build 7, and `memory_bmux2rom` of an
indexed constant in build 8), and `memory_dff` moved its address register
behind the lookup into the mask path. Mux trees written bit by bit keep the
register in front. In Verilator the bench of build 1 came to about 2,400 C++
files, since the table functions were called with constant arguments in every
expression, and its build was stopped unfinished after about 50 minutes. With
the tables as local parameters the bench builds in about 35 s.

Both seeds of build 13 still miss 107 MHz. Their worst paths run in cycle 5
from the second differences through the checks at k, the lookups of the place
of `E`, the mask tests and the first-mask tree into the registered check bits
and mask number:

    Info:   clk-to-q  0.40  0.40 Source tuples[0].s5_a_TRELLIS_FF_Q_2.Q
    Info:                          Sink tuples[0].s6_terms_TRELLIS_FF_Q_7.DI
    Info: 3.74 ns logic, 9.01 ns routing
    ERROR: Max frequency for clock 'clk': 78.46 MHz (FAIL at 107.00 MHz)

Build 11 moved the last two levels of that tree into cycle 6. Its worst path
then ran from the registered tree nodes through the factor lookup, the
multiplier and two adders into the phi, at 67.94 and 66.07 MHz, so it was
reverted. Cycle 5 holds two carry chains and about ten LUT levels, and cycle 6
a multiplier and two carry chains, so 107 MHz needs either an eighth stage,
which the fixed `LATENCY` rules out, or a shorter check path, for example
checks formed from the drift steps with the strip part of each check prepared
in cycle 2.

Superlayers 0 to 3 were then synthesized and routed on seed 1 with
`SL=0 ... 3 runs/ooc-fit/engine_ooc.sh 1`, at build 13. Their phi division
keeps a multiplier by a 12 or 17 bit scale after the tuple choice, which
superlayer 4 does as a shift, so cycle 6 holds two multipliers in series.

| `SL` | LUT4 | CCU2C | LUT4 equivalents | MULT18X18D | DP16KD | Fmax, seed 1 |
|---|---:|---:|---:|---:|---:|---:|
| 0 | 2,481 | 671 | 3,823 | 5 | 2 | 60.98 MHz |
| 1 | 2,481 | 671 | 3,823 | 5 | 2 | 60.98 MHz |
| 2 | 2,485 | 670 | 3,825 | 5 | 2 | 62.28 MHz |
| 3 | 2,485 | 670 | 3,825 | 5 | 2 | 62.28 MHz |

The worst path of superlayer 0 runs from the registered mask number through
the factor lookup, the `E RECIP` product, the placement adders and the
quotient product into the phi register:

    Info:   clk-to-q  0.40  0.40 Source tuples[0].s6_number_TRELLIS_FF_Q_1.Q
    Info:      logic  3.07  6.45 Source tuples[0].last_scaled_MULT18X18D_P9.P3
    Info:      logic  3.07 15.35 Source quotient_MULT18X18D_P9.P23
    Info: 8.99 ns logic, 7.41 ns routing

The two products cannot be split without an eighth stage, which the fixed
`LATENCY` rules out, so these engines miss even the 80 MHz core clock. The
size is as for superlayer 4, so five engines take about 19,200 LUT4
equivalents.

### 7.4 Not checked

* The engine at 107 MHz, which neither seed of build 13 reaches (78.46 and
  81.27 MHz). Seed 1 is also below the 80 MHz core clock.
* The size target of about 2,500 LUT4 equivalents, which build 13 misses by
  1,376. By the net names of the mapped cells, which are approximate, the
  start checks and the collision time take about 1,500 LUT4 equivalents
  and the mask tests of cycle 5 about 1,100.
* Superlayers 0 to 3 were placed and routed on seed 1 only (below).
* The netlist check simulates the generic Yosys netlist, not the ECP5 cells
  that `synth_ecp5` maps it to.
* The enumeration of section 7.1 covers positions from -64 to 63 on every
  layer, which includes every position the engine can form but also many it
  cannot.
