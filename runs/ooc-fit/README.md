# Fit search against the engine budget

## 1. Design under test

The fit of specification section 6.3 searches 12 collision times, 16 layer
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
| Section 6.3 (model) | about 4.4 million, scaled | 99.55 | 96.28 to 96.94 | 0.51 to 4.36 | met |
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
The model therefore keeps the search of section 6.3, and no fit engine is
built.

## 5. Not checked

* No engine RTL exists, so there is no unit bench, no place and route, no
  Fmax and no multiplier or EBR count.
* The engine size of the model's search is scaled from one collision time, not
  synthesized. The slices check every hypothesis on its own, and a structure
  that shares more was not written.
* The 300 LUTs of one lane evaluation in the `budget` form are an estimate.
  The generated evaluation synthesizes to 2,917 LUT equivalents.
* The two-board run of both forms used the script's default of 8,000 windows
  and is not compared with the record of `runs/physics`.
* The study of the intermediate forms ran from scratch scripts that are not
  kept.
