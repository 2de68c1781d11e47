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

The run below was made with 40,000 windows per configuration and the seeds
given, the first five windows of each run left out. Efficiencies carry their
binomial standard deviation.

=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======
Dead           Seed   Tracks  Found  Efficiency (%)  Fakes  Fake share  Doubles  Reported  Voted
                                                            (%)                  again     twice
=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======
none           7101   2455    2444   99.55 +- 0.13   120    4.36        1        6         261
SL0            7110   2524    2438   96.59 +- 0.36   96     3.56        0        3         219
SL1            7111   2612    2532   96.94 +- 0.34   19     0.69        0        0         187
SL2            7112   2527    2433   96.28 +- 0.38   24     0.90        2        3         184
SL3            7113   2410    2326   96.51 +- 0.37   13     0.51        0        0         154
SL4            7114   2499    2421   96.88 +- 0.35   67     2.47        1        4         186
=============  =====  ======  =====  ==============  =====  ==========  =======  ========  =======

Every configuration meets both targets, the closest (superlayer 2 dead) by
3.4 standard deviations. The 422 misses with one superlayer dead have these
causes, a miss counting once for each cause it shows: a segment off in phi by
more than four fine units 44 %, no segment 19 %, no fit 14 %, a collision
time outside the window 11 %, a peak outside the match window 8 %, votes
dropped 7 %, and a track reported one pass early 1 %. About one track in ten,
those of the window's last crossing, is voted again by the next pass, and the
merge removes all but a few such repeats (column "reported again").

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
pass of 16 cycles. No vote was lost to the selection cap, the vote bus, a full
list or a peak overflow.

=============  ===============  ===============  ==========  ===========  =============
Dead           Segments fitted  Segments voted   Word votes  Queue-full   Window-end
               mean (max)       mean (max)       mean        drops        drops
=============  ===============  ===============  ==========  ===========  =============
none           6.38 (33)        2.54 (23)        79.1        5953         0
SL0            5.18 (27)        2.04 (20)        63.5        2270         0
SL1            5.22 (26)        2.06 (20)        64.2        1922         0
SL2            5.11 (27)        2.04 (21)        63.5        1942         0
SL3            5.09 (27)        2.02 (18)        63.0        1618         0
SL4            4.95 (27)        2.03 (19)        62.7        2205         0
=============  ===============  ===============  ==========  ===========  =============

A queue-full drop hits about one word vote in 500 to 1,000. Drops come in the
busiest passes, when two votes reach one bank in several cycles in a row.

13.6 Two boards at a sector edge
--------------------------------

Two neighbouring boards (sectors 0 and 1) were run on the same generated
hits, each through its own front-end queues, with one covered track added
every third window with phi0 within 0.625 degrees of their common edge
(3,998 edge tracks in 12,000 windows, seed 7130). The duplicated wires sit on
different lanes of the two boards, so the same hit waits a different number
of crossings on each. The figures are given below.

========================================================  ===============
Figure                                                    Value
========================================================  ===============
duplicated wire snapshots compared, differing             6,477,300, 0
edge tracks reported once, by one board                   3,925 (98.2 %)
edge tracks reported twice                                30 (0.75 %)
edge tracks reported by neither board                     43 (1.1 %)
front-end hits, share waiting more than 3 / 7 crossings   1.38 % / 1.2e-4
largest wait, front-end drops                             12, 0
========================================================  ===============

Reports are counted over the edge track's own pass and the passes before and
after it, on both boards. The snapshots agree on every duplicated wire, as
section 3.2 requires. The double reports traced (21 of them) all come from a
pass in which the two boards dropped different votes near the edge, because a
bank queue fills with the votes of the whole board. Ordering the edge
segments first (section 6.4) took the double reports of the same run from 38
to 24, counted in the own pass only. With ``VOTE_QUEUE = 16`` a queue can
fill only in the last cycle, and the same run gave 3,980 edge tracks reported
once, 6 twice and 12 by neither board. Section 7 is unchanged, so the
residual above stands.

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
windows with superlayer 0 dead (seed 7120) found 3,199 of 3,484 covered
tracks, 91.8 +- 0.5 %, with a fake share of 5.3 %, 9.7 voted segments per
pass (at most 32) and 1,608 window-end drops. The target is not met in that
case. The fit finds 97 % of the segments there against 98.6 % with mostly
noise, and a track with a dead superlayer needs all four others.

13.9 Runs
---------

The full run is ``python3 scripts/physics_run.py`` (40,000 windows per
configuration, the crowded run and the two-board run, about five minutes on
nine processes). It writes its report and figures to ``build/trigger/physics``.
The test suite runs the same code on 1,500 windows (``test_trigger_physics``).
The physics run covers superlayers dead one at a time. Single dead layers,
two dead superlayers, mid-run resets and lane errors were not part of it.
