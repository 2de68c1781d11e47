# Physics run of the trigger model

Efficiency, fakes and vote-bank load of the bit-exact trigger path at ten times
the mean occupancy (0.5 hits per lane per crossing), with every superlayer dead
in turn and with none dead, plus two neighbouring boards at a sector edge. The
assumptions and definitions are those of the specification, section 13.

## Command

    python3 scripts/physics_run.py

Defaults: 40,000 windows per configuration, a crowded-chamber run of 8,000
windows and a two-board run of 12,000 windows, on nine processes. The run took
12.5 minutes of wall time. Report and figures go to `build/trigger/physics/`
(`report.txt`, `summary.json`). Seeds are fixed in the script:

| Run | Seed |
|---|---|
| none dead | 7101 |
| SL0 to SL4 dead | 7110 to 7114 |
| crowded chamber, SL0 dead | 7120 |
| two boards | 7130 |

## Results against the targets

The targets are at least 95 % of covered tracks found with any one superlayer
dead, and fakes under 10 % of found tracks.

| Dead | Tracks | Found | Efficiency (%) | Target | Fake share (%) | Target | Result |
|---|---|---|---|---|---|---|---|
| none | 2455 | 2444 | 99.55 +- 0.13 | | 4.36 | < 10 | met |
| SL0 | 2524 | 2438 | 96.59 +- 0.36 | >= 95 | 3.56 | < 10 | met |
| SL1 | 2612 | 2532 | 96.94 +- 0.34 | >= 95 | 0.69 | < 10 | met |
| SL2 | 2527 | 2433 | 96.28 +- 0.38 | >= 95 | 0.90 | < 10 | met |
| SL3 | 2410 | 2326 | 96.51 +- 0.37 | >= 95 | 0.51 | < 10 | met |
| SL4 | 2499 | 2421 | 96.88 +- 0.35 | >= 95 | 2.47 | < 10 | met |
| SL0, crowded (30 % noise) | 3484 | 3199 | 91.82 +- 0.46 | >= 95 | 5.25 | < 10 | **missed** |

Lines from `report.txt`:

    config        seed  tracks  found  efficiency      fakes  fake share  doubles  again  twice  seg/pass (max)  acc/pass (max)  queue full  window end  list full  peak ovf
    none          7101    2455   2444   99.55 +- 0.13    120       4.36%        1      6    261      6.38 ( 33)      2.54 ( 23)        5953           0          0         0
    SL2 dead      7112    2527   2433   96.28 +- 0.38     24       0.90%        2      3    184      5.11 ( 27)      2.04 ( 21)        1942           0          0         0
    crowded SL0   7120    3484   3199   91.82 +- 0.46    185       5.25%        9     18    202     18.70 ( 55)      9.68 ( 32)       19393        1608          0         0
    two boards    seed 7130  edge tracks 3998  once 3925  twice 30  never 43  snapshot wires compared 6477300  differing 0
    front end     hits 2498992  age over 3 1.382%  over 7 1.18e-04  largest age 12  drops 0

    misses, SL2 dead (94)
      window    657  t0    5236  phi0    7.449 deg  kappa -0.0824 /m  pT   3.64 GeV  SL1 phi off by 25
      window   2934  t0   23450  phi0   -0.751 deg  kappa -0.0442 /m  pT   6.79 GeV  votes dropped, no listed cell
      window   5947  t0   47559  phi0    3.809 deg  kappa +0.0708 /m  pT   4.24 GeV  SL3 t0 16

The vote banks never dropped a segment at selection, on the bus, for a full
list or a peak overflow. Queue-full drops hit one word vote in 500 to 1,000,
in the busiest passes.

## What the model decided

The rules below were decided on study runs of 20,000 windows (seed 7, about
1,290 covered tracks) with superlayer 0 dead, each against the other rules as
finally chosen. The causes came from the miss lists, and a change was kept
only where the study runs showed a gain.

| Change | SL0 dead before (%) | after (%) |
|---|---|---|
| Finder reduction: a tie went to the lower neighbour, now only a higher score drops a finder | 85.1 | 96.1 |
| Fit reads each window's earliest time instead of the span's | 95.5 | 96.1 |
| Collision window widened one step early, `-2 <= k <= 14` | 95.0 | 96.1 |
| Collision times scanned latest first on a tie | (own segments 97.2 % to 97.4 % good) | |
| Finder on three layers | 96.1 | 96.3, and 0.5 % lower with none dead, so not taken |

The fit itself is an exhaustive search over collision time, layer mask and
left-right and cell choices with integer line checks. On the same segments it
comes within 0.4 % of a floating-point least-squares search over the same
choices.

Two ideas were tried and dropped. A Hough threshold of 3 with a superlayer
dead found 95 % to 97 % of the tracks in the crowded chamber but raised the
fake share to 16 % to 24 %, almost all ghost peaks of real tracks. Wider ghost
windows in the merge (any weaker peak within 8 bins and 8 rows) cost 0.5 % to
0.7 % with none dead.

## Fit forms sized for the hardware

The search of the fit (specification section 6.3) takes far more logic than
an engine of the unit's budget holds (`runs/ooc-fit`). Two forms that search
strip tuples of the hit pattern were run with the same seeds and windows,
through a script that replaces the model's fit for the run only:

    python3 runs/ooc-fit/fit_variants.py tuples --jobs 8
    python3 runs/ooc-fit/fit_variants.py budget --jobs 8

The first searches the two tuples ranked first with either window time of
every cell, at every collision time. The second, the largest that the budget
can be expected to hold, takes the first tuple only and the three collision
times nearest the estimate from the sums of adjacent staggered layers. Their
efficiencies are given below, against the model's fit (fake shares in
parentheses, in %).

| Dead | Model (%) | Two tuples (%) | Budget form (%) |
|---|---|---|---|
| none | 99.55 (4.36) | 99.43 (4.26) | 97.64 (3.47) |
| SL0 | 96.59 (3.56) | 96.43 (3.02) | 86.09 (2.29) |
| SL1 | 96.94 (0.69) | 96.25 (0.62) | 85.30 (0.49) |
| SL2 | 96.28 (0.90) | 95.77 (0.79) | 84.57 (0.55) |
| SL3 | 96.51 (0.51) | 96.14 (0.43) | 85.23 (0.31) |
| SL4 | 96.88 (2.47) | 96.56 (2.00) | 84.83 (2.06) |
| SL0, crowded | 91.82 (5.25) | 91.16 (5.02) | 82.26 (4.42) |

Lines from the report of the budget form:

    config        seed  tracks  found  efficiency      fakes  fake share  doubles  again  twice  seg/pass (max)  acc/pass (max)
    SL2 dead      7112    2527   2137   84.57 +- 0.72     13       0.55%        0      3     99      5.11 ( 27)      1.40 ( 20)

    misses, SL2 dead (390)
      window    295  t0    2343  phi0    1.175 deg  kappa -0.1261 /m  pT   2.38 GeV  SL1 no fit
      window    644  t0    5128  phi0    4.515 deg  kappa -0.1029 /m  pT   2.92 GeV  SL1 no fit
      window    657  t0    5236  phi0    7.449 deg  kappa -0.0824 /m  pT   3.64 GeV  SL1 phi off by 25

The budget form misses the efficiency target by about ten points. In 287 to
314 of the 351 to 390 misses of each dead-superlayer configuration a segment
got no fit: one tuple and three collision times do not contain the track's
line whenever noise ranks another tuple first or the estimate is off by more
than one step. The two-tuple form meets the targets but needs at least 24
evaluations of one tuple at one collision time per segment, about 70,000 LUTs.
The model keeps the fit of section 6.3. The two-board run of both forms used
the script's default of 8,000 windows and is not compared here.

## Two boards at a sector edge

3,998 edge tracks: 3,925 reported once by one board, 30 twice, 43 by neither.
The snapshots of the two boards agree on all 6,477,300 duplicated-wire
comparisons although the same hit waits differently on the two boards' lanes.
Every double report traced comes from a pass in which the boards dropped
different votes near the edge, since a vote queue of depth 4 fills with the
votes of the whole board. Ordering the edge segments first cut these from 38
to 24 (own-pass count). A queue of depth 16 (a section 7 change, not made)
gave 3,980 once, 6 twice and 12 by neither in the same run:

    16 {'seed': 7130, 'windows': 12000, 'probes': 3998, 'once': 3980, 'twice': 6, 'never': 12, ...}
 The exactly-once test of the
suite (`test_two_boards_report_every_edge_track_once`) fails on one edge track
of its 1,500-window run for this reason.

## Not run

Single dead layers, two dead superlayers, lane errors, resets and clock loss
are not part of the physics run. The crowded chamber was run with superlayer 0
dead only. No fit form was run on the RTL, since no fit engine is built.
