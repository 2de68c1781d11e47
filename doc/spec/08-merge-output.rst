8. Merge and trigger output
===========================

The merge unit turns the peaks of a pass (section 7.7) into the candidates of
its output frame. It removes peaks of one track within the pass, then peaks
that repeat a track of the previous pass, and only then applies ownership,
once, at a track's first appearance. Neighbouring boards compute the same
peaks near their common edge (sections 3.2, 6.4 and 7.1), so a track is
reported by one board and once, unless the two boards dropped different votes
near the edge in a busy pass (section 13.6).

8.1 Merge
---------

The peaks of the pass are taken in order of count (highest first), then row,
then bin. A peak duplicates a kept peak ``K`` when

* ``|phi0 - phi0_K| <= 16`` and ``|kappa - kappa_K| <= 24``, or
* it lies on ``K``'s ridge: ``K``'s count is at least its own,
  ``|kappa - kappa_K| <= 48`` and
  ``|(phi0 - phi0_K) - (kappa - kappa_K)| <= 16``.

The ridge is the diagonal on which the votes of one track stay together over
several rows, where the peak finder can leave a second local maximum. A
duplicate is removed and counted (``duplicates``). A kept peak with the first
duplicate of equal count forms a pair whose centroid is the floor of the two
peaks' mean, in ``phi0`` and ``kappa``. Otherwise a kept peak's centroid is
its own. Comparisons are made with the first peak of a pair, and the kept
peaks of a pass are its tracks.

A track of the pass repeats the previous pass when it duplicates, by the same
rules applied to the centroids, any track of the previous pass, owned or not.
It is removed and counted (``repeats``). The other tracks appear for the first
time. A first appearance is owned when its centroid lies in
``128 <= phi0 < 896`` (bins 16 to 111), and only owned first appearances
become candidates. The others are counted (``not owned``). The tracks of the
pass, all of them, are the previous pass of the next pass. After an invalid
pass (section 11.2) there is no previous pass.

A candidate carries its track's mask, the row of its first peak, and the
centroid corrected by a fixed offset:

    ``PHI0 = min(phi0 + 9, 1023)``, ``KAPPA = min(kappa + 11, 255)``

The peak finder's tie-break favours the lowest row and bin of a plateau, which
leaves the centroid about one bin and 1.4 rows below the track; the offsets
are the mean shift measured on single tracks (section 13.7). Ownership uses
the uncorrected centroid.

Candidates are sorted by pT, highest first: by ``|KAPPA - 128|``, then by
``PHI0``, then by ``KAPPA``, all ascending. At most ``MAX_CANDIDATES = 16``
are sent. Later ones are counted (``frame overflow``), which cannot happen
while ``MAX_PEAKS`` is 16.

8.2 Candidate word
------------------

A candidate takes 24 bits in two payloads of one lane, bits 23:12 first. The
layout is given below.

=========  ===========  ====================================================
Bits       Name         Meaning
=========  ===========  ====================================================
23:14      ``PHI0``     corrected ``phi0_fine`` (section 7.1), sector frame
13:6       ``KAPPA``    corrected ``kappa_fine``, curvature
                        ``0.16 /m * (KAPPA - 128) / 128``
5:1        ``MASK``     superlayer mask of the first peak
0          ``V``        set for a candidate
=========  ===========  ====================================================

8.3 Output frame
----------------

Every window ``w`` has one frame of 8 lanes by 8 crossings of 12-bit
payloads, carrying pass ``w``. A frame is sent for every window, with or
without candidates, and its framing bits (section 3.3) carry the window
number ``w``. The payloads are placed as follows.

=============  ===============  ==================================================
Crossings      Lanes            Payload
=============  ===============  ==================================================
0 to 3         0 to 7           candidate ``i`` on lane ``i mod 8``, crossings
                                ``2 (i div 8)`` (bits 23:12) and
                                ``2 (i div 8) + 1`` (bits 11:0)
4              0 to 7           status block (section 8.4)
5 to 7         0 to 7           idle payload ``0x2AA``
=============  ===============  ==================================================

The first candidate word therefore always leaves on lane 0 in crossing 0 of
the frame, and the frame latency (section 10) is measured there. A slot
without a candidate carries the idle payload, whose bit 0 (``V``) is clear.

8.4 Status block
----------------

The status payloads of crossing 4 are given below. Counts saturate at the
field's largest value.

=====  =========  ==========================================================
Lane   Bits       Contents
=====  =========  ==========================================================
0      11         ``INVALID``, set in the frame of an invalid pass
0      10:5       zero
0      4:0        number of candidates in the frame
1      11:0       accepted segments of the pass (section 6.4)
2      11:0       ``selection`` drops (section 6.6)
3      11:0       ``bus`` drops (section 6.6)
4      11:0       ``queue full`` drops (section 7.4)
5      11:0       ``window end`` drops (section 7.4)
6      11:0       ``list full`` drops (section 7.5)
7      11:6       ``peak overflow`` (section 7.7)
7      5:0        ``duplicates`` plus ``repeats`` (section 8.1)
=====  =========  ==========================================================

A frame of an invalid pass has no candidates, ``INVALID`` set and every count
zero, and the merge unit forgets its previous pass.
