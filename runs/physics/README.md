# Physics run of the trigger model

Efficiency, fakes and vote-bank load of the bit-exact trigger path at ten times
the mean occupancy (0.5 hits per lane per crossing), with every superlayer dead
in turn and with none dead, plus two neighbouring boards at a sector edge. The
chain fits with the tuple fit of specification section 6.3, and each
superlayer's engine starts at most 12 offers per pass (section 6.6). The
assumptions and definitions are those of the specification, section 13.

## 1. Command

    python3 scripts/physics_run.py --jobs 6 --out build/fitunit2/physics

Defaults: 40,000 windows per configuration, a crowded-chamber run of 8,000
windows and a two-board run of 8,000 windows. The run took 5.1 minutes of wall
time on six processes. Report and figures go to the `--out` folder
(`report.txt`, `summary.json`, by default `build/trigger/physics/`). Seeds are
fixed in the script:

| Run | Seed |
|---|---|
| none dead | 7101 |
| SL0 to SL4 dead | 7110 to 7114 |
| crowded chamber, SL0 dead | 7120 |
| two boards | 7130 |

## 2. Results against the targets

The targets are at least 95 % of covered tracks found with any one superlayer
dead, and fakes under 10 % of found tracks. The efficiency target is missed in
every configuration with a superlayer dead.

| Dead | Tracks | Found | Efficiency (%) | Target | Fake share (%) | Target | Result |
|---|---|---|---|---|---|---|---|
| none | 2455 | 2433 | 99.10 +- 0.19 | | 4.06 | < 10 | met |
| SL0 | 2524 | 2312 | 91.60 +- 0.55 | >= 95 | 3.13 | < 10 | **efficiency missed** |
| SL1 | 2612 | 2373 | 90.85 +- 0.56 | >= 95 | 0.85 | < 10 | **efficiency missed** |
| SL2 | 2527 | 2316 | 91.65 +- 0.55 | >= 95 | 0.63 | < 10 | **efficiency missed** |
| SL3 | 2410 | 2224 | 92.28 +- 0.54 | >= 95 | 0.45 | < 10 | **efficiency missed** |
| SL4 | 2499 | 2286 | 91.48 +- 0.56 | >= 95 | 2.43 | < 10 | **efficiency missed** |
| SL0, crowded (30 % noise) | 3484 | 3067 | 88.03 +- 0.55 | >= 95 | 4.40 | < 10 | **efficiency missed** |

Lines from `report.txt`:

    config        seed  tracks  found  efficiency      fakes  fake share  doubles  again  twice  seg/pass (max)  acc/pass (max)  queue full  window end  list full  peak ovf
    none          7101    2455   2433   99.10 +- 0.19    111       4.06%        0      1    218      6.38 ( 33)      1.90 ( 20)        3390           0      11750         0
    SL1 dead      7111    2612   2373   90.85 +- 0.56     22       0.85%        0      0    129      5.22 ( 26)      1.54 ( 17)         946           0       3586         0
    SL3 dead      7113    2410   2224   92.28 +- 0.54     11       0.45%        1      1     88      5.09 ( 27)      1.50 ( 16)         827           0       3346         0
    crowded SL0   7120    3484   3067   88.03 +- 0.55    148       4.40%        8     16    135     18.68 ( 48)      7.75 ( 29)       13923         150       5812         0
    two boards    seed 7130  edge tracks 2664  once 2629  twice 11  never 24  snapshot wires compared 4317300  differing 0
    front end     hits 1666082  age over 3 1.371%  over 7 1.49e-04  largest age 14  drops 0

    misses, SL0 dead (212)
      window     31  t0     227  phi0    3.041 deg  kappa -0.0244 /m  pT  12.28 GeV  SL1 phi off by 7
      window     59  t0     454  phi0   -3.913 deg  kappa -0.1423 /m  pT   2.11 GeV  SL4 no fit
      window    362  t0    2877  phi0   -0.219 deg  kappa +0.1322 /m  pT   2.27 GeV  SL2 phi off by 16

The report prints every miss (22 with none dead, 186 to 239 per dead
superlayer, 417 in the crowded chamber). The 1,061 misses with one superlayer
dead have the causes below, a miss counting once for each cause it shows.

| Cause | Misses | Share (%) |
|---|---|---|
| a segment not fitted | 596 | 56 |
| a segment off in phi by more than four fine units | 295 | 28 |
| a collision time outside the window | 124 | 12 |
| no segment | 79 | 7 |
| peak outside the match window | 28 | 3 |
| votes dropped, no listed cell | 19 | 2 |
| reported one pass early | 2 | 0.2 |

The `selection` counter, which now holds the selection's drops and those of
the engine start cap together, read 1 in the runs with superlayer 1 and
superlayer 3 dead, 0 in the other single-board runs and 121 in the crowded
chamber. The vote bus dropped nothing. The list-full drops (3,346 to 11,750) come from the Hough unit's
current list rule and are not caused by the fit.

## 3. Cause and fix

The exhaustive search of the earlier model does not fit in a fit engine, and
ten engines of the tuple fit (about 2,300 LUTs each) do not fit the device
beside the other units. The chain now fits with the tuple fit, one engine per
superlayer, and fits only the offers that the engine can start by `W0 + 14`.
The figures before (exhaustive search, earlier Hough unit, two-board run of
12,000 windows) and after are compared below.

| Dead | Efficiency before (%) | after (%) | Fake share before (%) | after (%) |
|---|---|---|---|---|
| none | 99.55 | 99.10 | 4.36 | 4.06 |
| SL0 | 96.59 | 91.60 | 3.56 | 3.13 |
| SL1 | 96.94 | 90.85 | 0.69 | 0.85 |
| SL2 | 96.28 | 91.65 | 0.90 | 0.63 |
| SL3 | 96.51 | 92.28 | 0.51 | 0.45 |
| SL4 | 96.88 | 91.48 | 2.47 | 2.43 |
| SL0, crowded | 91.82 | 88.03 | 5.25 | 4.40 |

The tuple fit keeps 95.7 % to 96.2 % of track segments against 98.5 % to
98.7 % for the search (`runs/ooc-fit`), and a track with one superlayer dead
needs all four other segments, so the loss of 2.5 to 2.8 points per segment
comes back about four times. "No fit" is now the largest cause of misses,
where the search lost most tracks to segments off in phi. The start cap costs
next to nothing. With the fit replaced alone, the same seeds gave exactly the
same found tracks in every configuration shown in `runs/ooc-fit` (none dead,
SL1 and SL3 dead, two boards) and one more in the crowded chamber (3,068).
The fake share falls because fewer segments are accepted (1.5 per pass
against 2.0 with a superlayer dead).

The efficiency target is not met. The suite keeps its short-run check of it
as a strict expected failure (`test_short_run_efficiency_with_one_superlayer_dead`),
which fails on the 1,500-window runs as it must.

## 4. What the model decided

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

The fit of those study runs was the exhaustive search over collision time,
layer mask and left-right and cell choices with integer line checks, which the
tuple fit has since replaced. On the same segments the search came within
0.4 % of a floating-point least-squares search over the same choices.

Two ideas were tried and dropped. A Hough threshold of 3 with a superlayer
dead found 95 % to 97 % of the tracks in the crowded chamber but raised the
fake share to 16 % to 24 %, almost all ghost peaks of real tracks. Wider ghost
windows in the merge (any weaker peak within 8 bins and 8 rows) cost 0.5 % to
0.7 % with none dead.

## 5. Fit forms sized for the hardware

The exhaustive search takes far more logic than an engine of the unit's
budget holds (`runs/ooc-fit`). Two forms that search
strip tuples of the hit pattern were run with the same seeds and windows,
through a script that replaces the model's fit for the run only:

    python3 runs/ooc-fit/fit_variants.py tuples --jobs 8
    python3 runs/ooc-fit/fit_variants.py budget --jobs 8

The first searches the two tuples ranked first with either window time of
every cell, at every collision time. The second, the largest that the budget
can be expected to hold, takes the first tuple only and the three collision
times nearest the estimate from the sums of adjacent staggered layers. Their
efficiencies are given below, against the search (fake shares in parentheses,
in %).

| Dead | Search (%) | Two tuples (%) | Budget form (%) |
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
Neither form was taken, and the tuple fit of section 6.3 was chosen instead
(`runs/ooc-fit`, section 5). The two-board run of both forms used the
script's default of 8,000 windows and is not compared here.

## 6. Two boards at a sector edge

The run of 8,000 windows gave 2,664 edge tracks: 2,629 reported once by one
board (98.7 %), 11 twice and 24 by neither. The snapshots of the two boards
agree on all 4,317,300 duplicated-wire comparisons although the same hit waits
differently on the two boards' lanes. The earlier record with the search had
12,000 windows (3,998 edge tracks, 3,925 once, 30 twice, 43 by neither), so
the two are not compared count for count. The double reports of the earlier
run all came from passes in which the two boards dropped different votes near
the edge, since a vote queue of depth 4 fills with the votes of the whole
board. Ordering the edge segments first cut these from 38 to 24 (own-pass
count), and a queue of depth 16 (a section 7 change, not made) gave 3,980
once, 6 twice and 12 by neither in that run. The exactly-once test of the
suite (`test_two_boards_report_every_edge_track_once`) is a strict expected
failure for this reason.

## 7. Rerun with ten engine starts

The engine was pipelined to `LATENCY = 7` afterwards, so each superlayer's
engine now starts at most 10 offers per pass, the last in `W0 + 12`
(section 6.6). The same command on the chain of 6bd1ee4 (out folder
`build/lead/physics`, 4.4 minutes on six processes) gave the figures below.
Only superlayer 3 dead and the crowded chamber changed.

```
config        seed  tracks  found  efficiency      fakes  fake share
none          7101    2455   2433   99.10 +- 0.19    111       4.06%
SL0 dead      7110    2524   2312   91.60 +- 0.55     80       3.13%
SL1 dead      7111    2612   2373   90.85 +- 0.56     22       0.85%
SL2 dead      7112    2527   2316   91.65 +- 0.55     16       0.63%
SL3 dead      7113    2410   2222   92.20 +- 0.55     11       0.45%
SL4 dead      7114    2499   2286   91.48 +- 0.56     62       2.43%
crowded SL0   7120    3484   3039   87.23 +- 0.57    144       4.33%
two boards    seed 7130  edge tracks 2664  once 2629  twice 11  never 24
```

The efficiency target stays missed with any superlayer dead (90.85 % to
92.20 %), and the fake share stays under 10 %. The cap of ten starts costs two
tracks with superlayer 3 dead and 28 in the crowded chamber (87.23 % against
88.03 % with twelve starts).

## 8. Not run

Single dead layers, two dead superlayers, lane errors, resets and clock loss
are not part of the physics run. The crowded chamber was run with superlayer 0
dead only. The double reports of the tuple-fit run were not traced one by one.
The chain was not run on the RTL, whose fit engine is still being written.
