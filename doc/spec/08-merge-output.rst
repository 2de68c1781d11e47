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
then bin, which is the order of the peak stream (section 8.5). Peak ``n`` of
the pass (``n`` from 0) duplicates an earlier kept peak ``K`` when

* ``|phi0 - phi0_K| <= 16`` and ``|kappa - kappa_K| <= 24``, or
* it lies on ``K``'s ridge: ``K``'s count is at least its own,
  ``|kappa - kappa_K| <= 48`` and
  ``|(phi0 - phi0_K) - (kappa - kappa_K)| <= 16``.

The ridge is the diagonal on which the votes of one track stay together over
several rows, where the peak finder can leave a second local maximum. A
duplicate is removed and counted (``duplicates``). The kept peaks of a pass
are its tracks, and a track's centroid is the ``phi0`` and ``kappa`` of its
peak.

A track repeats the previous pass when it duplicates, by the same rules, a
track of the previous pass, owned or not, that is still in the list. It is
removed and counted (``repeats``). The list has 16 entries, and peak ``n``
of a pass takes the entry that held peak ``15 - n`` of the previous pass, so
a track of the previous pass that came from its peak ``m`` is compared only
with peaks ``n`` of this pass for which ``m + n < 16``. The other tracks
appear for the first time. A first appearance is owned when its centroid
lies in ``128 <= phi0 < 896`` (bins 16 to 111), and only owned first
appearances become candidates. The others are counted (``not owned``). The
tracks of the pass, all of them, are the previous pass of the next pass.
After an invalid pass (section 11.2), and after a window whose frame slot
received no pass (section 8.5), there is no previous pass.

A candidate carries its track's mask, the row of its peak, and the centroid
corrected by a fixed offset:

    ``PHI0 = min(phi0 + 9, 1023)``, ``KAPPA = min(kappa + 11, 255)``

The peak finder's tie-break favours the lowest row and bin of a plateau, which
leaves the centroid about one bin and 1.4 rows below the track; the offsets
are the mean shift measured on single tracks (section 13.7). Ownership uses
the uncorrected centroid.

Candidates are sorted by pT, highest first: by ``|KAPPA - 128|``, then by
``PHI0``, then by ``KAPPA``, all ascending, and candidates of equal key keep
their stream order. At most ``MAX_CANDIDATES = 16`` are sent. Later ones are
counted (``frame overflow``), which cannot happen while ``MAX_PEAKS`` is 16.

Two rules were changed so that the frame of a full pass is complete eight
cycles after its last peak. A kept peak and the first later duplicate of
equal count no longer form a pair whose mean is the centroid, because the
pair's mean is known only after the last peak and would move the repeat test,
the ownership and the sort key of a track already placed. The previous
pass's tracks share the list with the peaks of the pass, because a second
list of 16 entries would take 32 more same-track tests. The model was run
with the scripts of section 13 before and after the change, on the same
commit of the other units (8,000 windows for the two-board run). The
results are given below.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
Efficiency, none dead (%)              99.55            99.55
Efficiency, one SL dead (%)            96.28 to 96.94   96.28 to 96.88
Fake share, none dead (%)              4.36             4.33
Fake share, one SL dead (%)            0.51 to 3.56     0.51 to 3.53
Reported again, none and one SL dead   16               13
Crowded chamber, SL0 dead (%)          91.82            91.48
Edge tracks reported once, never       2,625, 26        2,630, 21
=====================================  ===============  ===============

Both targets stay met in every configuration of section 13.3. The largest
loss is 0.23 % with superlayer 1 dead, within one standard deviation. The
crowded chamber of section 13.8 misses the efficiency target before and
after the change.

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
5:1        ``MASK``     superlayer mask of the track's peak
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

8.5 Peak stream and frame slots
-------------------------------

The Hough unit sends the peaks of a pass on two slots (``peak0`` and
``peak1``), at most two a cycle with slot 0 first in order, and asserts
``peak_last`` in the cycle of the last peak, or in a cycle without a peak
when the pass has none. The merge unit handles each cycle's peaks in three
registered steps, given below, so a new pair can arrive every cycle.

==========  =================  ====================================================
Step        Cycle              Work
==========  =================  ====================================================
Arrival     cycle of the       same-track tests of both peaks against the 16 list
            peaks              entries and of slot 1 against slot 0, sort keys and
                               candidate words, list entries written
Decision    next cycle         duplicate, repeat and ownership, counts, sort keys
                               compared with the earlier peaks of the pass
Rank        cycle after        rank by pT of every candidate of the pass
==========  =================  ====================================================

The frame of window ``w`` is written from ``FIRST_WRITE = 2 FRAME_WRITE - 8``
core cycles after the window end (cycle 62, section 10.3), one frame crossing
a cycle in the order 5, 6, 7, 4, 0, 1, 2, 3. A pass is loaded into the frame
in the cycle before ``FIRST_WRITE``, or in the cycle of its last decisions
when that is later, and its ranks a cycle after. A stream ending at
``FIRST_WRITE`` therefore gives its counts to the status block of the fourth
write and its ranks to the fifth.

A stream belongs to the frame slot whose ``FIRST_WRITE`` is the first at or
after the stream's end, so the stream of pass ``w`` must end in cycles 47 to
62 after the end of window ``w``. Its first peak may not come before cycle
46, which holds because no peak is found before the vote window ends. The
special cases are handled as follows.

* A seventeenth peak, or a peak in slot 1 without one in slot 0, makes the
  pass invalid and asserts ``stream_error``.
* A stream that ends while the stream before it still waits for its slot, or
  a second pass loaded into one slot, asserts ``stream_error``. The later
  pass is sent.
* A slot that has no pass by its ``FIRST_WRITE`` sends the frame of an
  invalid pass, and peaks that arrive from that cycle on see no previous pass.
* After a core reset or a stop of the core count, the first stream to end is
  invalid, because peaks may have been lost while the unit was held. While
  the unit is held it takes no peaks and sends no pass record or candidate
  to the readout.
* The frame slots follow the core count, which a core reset leaves running
  (section 11.2), so every slot gets the frame of an invalid pass while the
  unit is held. A pass whose frame is being written when the hold begins is
  dropped while its status block is not yet formed, and its frame is then
  written as that of an invalid pass. A frame whose status block is formed
  is finished whole. Lane writes stop only while the core count is not
  valid.

The readout receives the pass record (window, validity and counts) three
cycles after ``FIRST_WRITE`` and the candidates one a cycle in rank order
from six cycles after it.

