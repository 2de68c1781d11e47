13. Physics
===========

The efficiency and fake figures of the trigger path come from the model
(section 12) at ten times the mean occupancy, with the generator and the run
script ``scripts/physics_run.py``. The targets are at least 95 % of the
covered tracks found with any one superlayer dead, and fakes under 10 % of the
found tracks.

13.1 Generated events
---------------------

The generator (``model/tsf/generator.py``) makes tracks, noise and dead layers
through the sector geometry of section 2. Its assumptions are given below.

========================  ========================================================
Item                      Assumption
========================  ========================================================
Occupancy                 0.05 hits per lane per crossing, times 10, on every lane
Noise share               90 % of all hits, spread evenly over the wires and
                          crossings of a superlayer, fine bit at random; each
                          superlayer's noise fills its lanes up to the occupancy
Collisions                in every crossing, a Poisson number of tracks each
Track multiplicity        0.0021 tracks per crossing per degree of phi0, about
                          0.031 per crossing with phi0 in one sector
Spectrum                  curvature uniform in ``|kappa| <= 0.64 /m``
                          (pT of at least 0.47 GeV), so 25 % are covered
Direction                 phi0 uniform over every angle whose track reaches the
                          board's wires
Hit efficiency            98 % per cell, independent
Track model               circle from the beam line, no scattering or energy loss
Drift                     linear x-t, 200 ns across half a cell, distance taken
                          along the layer; arrival crossing ``t0 + floor(t / 25 ns)``
                          and fine bit from the half crossing
Dead layers               no hits at all, noise included
========================  ========================================================

A covered track has ``|kappa| <= 0.16 /m`` and phi0 in the owned 15 degrees
(``-7.5 <= phi0 < 7.5`` degrees in the sector frame). The single-board runs
give every pass the hits of its span (section 5.1), which is what the lanes
deliver when the front end drops no hit (section 3.2). The two-board run sends
the hits through the front-end queue model (section 12.3) first.

13.2 Figures of merit
---------------------

A candidate matches a generated track when its ``PHI0`` lies within 24 fine
units (three bins) and its ``KAPPA`` within 32 fine units (four rows) of the
track's, the track's curvature being clamped to the plane's range 0 to 255
first. The figures are defined as follows.

* A covered track is found when a first appearance of its own pass (the pass
  whose window holds its collision crossing ``t0 + 24``, section 5.1)
  matches it, owned or not. An unowned first appearance is reported by the
  neighbouring board (section 13.6).
* A fake is a reported candidate that matches no generated track of its own
  pass or of the two neighbouring passes. The fake share is the number of
  fakes over the number of reported candidates that match a track.
* A double is a found track matched by two candidates of its pass. A track
  reported again is one matched by more than one reported candidate of its
  own pass and the two neighbouring passes together.
* A track is voted twice when the next pass also accepts a segment of it in
  at least four superlayers (section 6.4).

Every miss is printed with its window, collision crossing, phi0, curvature
and pT, and a cause: the first superlayer whose segment is missing, not
fitted, off in phi by more than four fine units, or outside the collision
window, else the votes, the peak or the merge.

13.3 Results
------------

The run below was made with the tuple fit of section 6.3 and the engine start
rule of section 6.6 (ten starts per superlayer and pass), with 40,000 windows per configuration and the seeds
given, the first five windows of each run left out. Efficiencies carry their
binomial standard deviation.

=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======
Dead           Seed   Tracks  Found  Efficiency (%)  Fakes  Fake share  Doubles  Reported  Voted
                                                            (%)                  again     twice
=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======
none           7101   2455    2433   99.10 +- 0.19   111    4.06        0        1         218
SL0            7110   2524    2312   91.60 +- 0.55   80     3.13        0        3         141
SL1            7111   2612    2373   90.85 +- 0.56   22     0.85        0        0         129
SL2            7112   2527    2316   91.65 +- 0.55   16     0.63        1        2         116
SL3            7113   2410    2222   92.20 +- 0.55   11     0.45        1        1         88
SL4            7114   2499    2286   91.48 +- 0.56   62     2.43        0        1         112
=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======

Every configuration meets the fake target. The efficiency target is missed
with every superlayer dead, by 2.7 to 4.2 points, the closest (superlayer 3
dead) by 5.0 standard deviations. The exhaustive search that the model used
before found 96.28 % to 96.94 % with one superlayer dead and 99.55 % with none
on the same seeds. The tuple fit keeps 95.7 % to 96.2 % of track segments
against 98.5 % to 98.7 % for the search (section 13.4), and a track with one
superlayer dead needs all four other segments, so each point lost per segment
costs about four points of tracks.

The 1,061 misses with one superlayer dead have the causes below, a miss
counting once for each cause it shows.

============================================================  ======  =========
Cause                                                         Misses  Share (%)
============================================================  ======  =========
a segment not fitted                                          596     56
a segment off in phi by more than four fine units             295     28
a collision time outside the window                           124     12
no segment                                                    79      7
peak outside the match window                                 28      3
votes dropped, no listed cell                                 19      2
reported one pass early                                       2       0.2
============================================================  ======  =========

Between 3.7 % and 8.9 % of the tracks, mostly those of the window's last
crossing, are voted again by the next pass, and the merge removes all but a
few such repeats (column "reported again").

13.4 Decisions made from the model
----------------------------------

The rules of sections 5, 6 and 8 were set on shorter runs of 20,000 windows
(about 1,290 covered tracks each) with superlayer 0 dead. The effect of each
is given below.

=====================================================  ===========  ==========
Rule (before, then after)                              Before (%)   After (%)
=====================================================  ===========  ==========
Reduction: tie to the lower neighbour, higher only     85.1         96.1
Fit time: earliest in span, earliest per window        95.5         96.1
Collision window: 0 to 14, -2 to 14                    95.0         96.1
Finder: four layers, three layers                      96.1         96.3
=====================================================  ===========  ==========

The first three changes were taken. The finder on three layers gained 0.2 %
with one superlayer dead and lost 0.5 % with none, at a third more accepted
segments, so the finder stays on four.

The exhaustive search that the model used before the tuple fit of section 6.3
was also replaced, for full runs of 40,000 windows with the seeds of section
13.3, by forms that a fit engine might hold. Each form first ran on the stored
segments of 40,000 windows in each of three configurations (superlayer 0
dead, superlayer 2 dead, none dead, seeds 7110, 7112 and 7101), where a track
segment is kept when it is fitted, within four fine units of the true phi and
accepted. The results are given below.

=========================================================  ==============  =========  ==============
Fit                                                        Track segments  None dead  One SL dead
                                                           kept (%)        (%)        (%)
=========================================================  ==============  =========  ==============
Exhaustive search                                          98.52 to 98.71  99.55      96.28 to 96.94
Two tuples, both window times, every collision time        98.03 to 98.36  99.43      95.77 to 96.56
One tuple, three collision times from adjacent-layer sums  not run         97.64      84.57 to 86.09
Tuple fit of section 6.3, two tuples, first passing check  95.73 to 96.19  99.10      90.85 to 92.28
Tuple fit, first tuple only                                91.14 to 91.45  not run    not run
=========================================================  ==============  =========  ==============

Forms that keep 98.4 % or more of the track segments vote over every
three-layer check of two or more tuples, or search every collision time, and
need more than the engine's ceiling of 1,500 LUTs by a hand count. The tuple
fit takes the collision time from the first passing check of a priority list
instead, and misses the efficiency target with one superlayer dead by 2.7 to
4.2 points, mostly through segments off in phi or not fitted. Its fake share
(0.45 % to 4.06 %) meets the target. The figures of section 13.3 remain those
of the exhaustive search, and runs/ooc-fit keeps the commands and the full
table.

13.5 Vote banks
---------------

The load and drops of the vote banks in the same run are given below, per
pass of 16 cycles. The vote bus and the peak finder dropped nothing. The
``selection`` counter, which holds the selection's drops and those of the
engine start cap (section 6.6) together, read 1 in the runs with superlayer 1
and superlayer 3 dead and 0 in the others.

=============  ===============  ===============  ==========  ===========  ==========  ==========
Dead           Segments fitted  Segments voted   Word votes  Queue-full   Window-end  List-full
               mean (max)       mean (max)       mean        drops        drops       drops
=============  ===============  ===============  ==========  ===========  ==========  ==========
none           6.38 (33)        1.90 (20)        60.0        3390         0           11750
SL0            5.18 (27)        1.52 (16)        48.2        1350         0           4819
SL1            5.22 (26)        1.54 (17)        49.0        946          0           3586
SL2            5.11 (27)        1.51 (20)        48.1        1005         0           3458
SL3            5.09 (27)        1.50 (16)        47.7        827          0           3346
SL4            4.95 (27)        1.53 (17)        48.1        1055         0           4697
=============  ===============  ===============  ==========  ===========  ==========  ==========

A queue-full drop hits about one word vote in 700 to 2,300. Drops come in the
busiest passes, when two votes reach one bank in several cycles in a row. The
list-full drops come from the list rule of section 7, which came after the
run with the search, so the two runs are not compared.

13.6 Two boards at a sector edge
--------------------------------

Two neighbouring boards (sectors 0 and 1) were run on the same generated
hits, each through its own front-end queues, with one covered track added
every third window with phi0 within 0.625 degrees of their common edge
(2,664 edge tracks in 8,000 windows, seed 7130). The duplicated wires sit on
different lanes of the two boards, so the same hit waits a different number
of crossings on each. The figures are given below.

========================================================  ===============
Figure                                                    Value
========================================================  ===============
duplicated wire snapshots compared, differing             4,317,300, 0
edge tracks reported once, by one board                   2,629 (98.7 %)
edge tracks reported twice                                11 (0.41 %)
edge tracks reported by neither board                     24 (0.90 %)
front-end hits, share waiting more than 3 / 7 crossings   1.37 % / 1.5e-4
largest wait, front-end drops                             14, 0
========================================================  ===============

Reports are counted over the edge track's own pass and the passes before and
after it, on both boards. The snapshots agree on every duplicated wire, as
section 3.2 requires. In an earlier run of 12,000 windows with the search fit,
the double reports traced (21 of them) all came from a pass in which the two
boards dropped different votes near the edge, because a bank queue fills with
the votes of the whole board. Ordering the edge segments first (section 6.4)
took the double reports of that run from 38 to 24, counted in the own pass
only, and with ``VOTE_QUEUE = 16`` it gave 3,980 of 3,998 edge tracks reported
once, 6 twice and 12 by neither board. Section 7 is unchanged, so the residual
above stands. The double reports of the run above were not traced.

13.7 Resolution
---------------

On 2,000 single tracks without noise or dead layers the peak finder's
centroid lies 8.8 fine units low in phi0 and 10.8 low in curvature, because
its tie-break picks the lowest row and bin of a plateau. After the offsets of
section 8.1 the candidate's ``PHI0`` is off by 0.2 +- 3.4 fine units
(at most 16) and its ``KAPPA`` by 0.2 +- 3.9 (at most 18). Every single track
gave exactly one candidate.

13.8 Crowded chamber
--------------------

When the tracks rather than noise make the occupancy (30 % noise, seven times
the track rate of section 13.1), two tracks share an hourglass often enough
that the earliest time of a wire belongs to the wrong one. A run of 8,000
windows with superlayer 0 dead (seed 7120) found 3,039 of 3,484 covered
tracks, 87.2 +- 0.6 %, with a fake share of 4.3 %, 18.50 fitted and 7.67
voted segments per pass (at most 40 and 29), 83 window-end drops and 5,709
list-full drops. With twelve engine starts per pass instead of ten the same
run found 3,067 tracks, and without the start cap 3,068. The target is not
met in that case. The search fit found 91.8 % there.

13.9 Runs
---------

The full run is ``python3 scripts/physics_run.py`` (40,000 windows per
configuration, the crowded run of 8,000 windows and the two-board run of
8,000 windows, about five minutes on six processes). It writes its report and
figures to ``build/trigger/physics``. The test suite runs the same code on
1,500 windows (``test_trigger_physics``), where the efficiency check with a
superlayer dead is a strict expected failure. The physics run covers
superlayers dead one at a time. Single dead layers, two dead superlayers,
mid-run resets and lane errors were not part of it.
