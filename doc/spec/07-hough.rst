7. Hough vote banks and peak finding
====================================

Each accepted segment votes once in every curvature row for the phi0 that a
track of that row's curvature through the segment would have. Cells that
collect enough superlayers are listed, and the lists of a finished pass are
searched for peaks while the next pass votes.

7.1 Plane
---------

The plane has ``ROWS = 32`` curvature rows and ``BINS = 128`` phi0 bins of
``0.15625`` degrees (15 degrees over 96 bins). Bin ``b`` covers phi0 from
``(b - 64) * 0.15625`` degrees up to the next bin, in the sector frame, so the
grid continues without a break across sectors. Bins 16 to 111 are owned, and
16 margin bins lie on each side. Row ``k`` has curvature
``kappa_k = 0.16 /m * (2k - 31) / 32``.

Phi inside the trigger path is counted in fine units of 1/8 bin
(0.01953125 degrees) in the sector frame, and phi0 in fine units from the low
edge of bin 0, so that fine phi0 ``f`` lies in bin ``f >> 3``.

7.2 Vote
--------

A fitted segment of superlayer ``SL`` with phi ``phi`` (fine units, sector
frame, at the middle-layer radius ``R``) votes in row ``k`` at

    ``v = phi + 512 + OFFSET[SL][k]``, ``b = (v - 4) >>> 3``,

and covers bins ``b`` and ``b + 1``, each where it lies in 0 to 127. The two
bins hold every phi0 within half a bin of ``v``, so segments of one track
whose phi0 estimates spread by less than one bin always share a bin.
``OFFSET[SL][k]`` is ``8 / 0.15625`` times ``asin(kappa_k * R / 2)`` in
degrees, rounded half away from zero. The model generates the table
(``model/tsf/tables.py``) and the RTL includes the same generated file.

A vote sets bit ``SL`` of the 5-bit superlayer mask of each bin it covers. The
count of a bin is the number of bits set in its mask.

7.3 Banks
---------

Each row has two EBRs in 36-bit simple dual-port mode. Word ``m`` holds the
masks of bins ``6m`` to ``6m + 5`` (bin ``6m + i`` in bits ``5i + 4`` to
``5i``), for ``m`` from 0 to 21, and bits 35 to 30 are unused. Even words are
in bank A and odd words in bank B, each with both plane buffers, so bank A
holds bins ``12a`` to ``12a + 5`` and bank B bins ``12a + 6`` to ``12a + 11``
at address ``a`` (0 to 10).

A sector is 96 bins, which is 16 words. The words and banks of two
neighbouring boards therefore cover the same bins where their planes
overlap, and both boards list the same cells of a track at their common
edge. With seven bins to a word the boundaries moved by five bins from one
board to the next, and one board could list two cells of an edge track
where the other listed one (section 7.8). A vote whose two bins lie in one word is
one word vote, and one whose bins straddle two words is two word votes, one to
each bank. A word vote is a read-modify-write of one word.

Every word has a valid flag in flip-flops. A word whose flag is clear reads as
zero masks. At the first cycle of a pass's vote window, every flag of the
buffer that the pass uses (pass number modulo 2) is cleared in one cycle, and
a word vote sets the flag of its word.

7.4 Vote schedule and drops
---------------------------

The vote window of a pass lasts exactly 16 core cycles, and the next pass's
window starts in the cycle that follows. The accepted segments of the pass
(section 6) arrive on a vote bus of two slots, in their order, two per cycle
from window cycle 0 (slot 0 carries the earlier), so at most 32 segments vote
per pass. Every row handles the bus in the same way.

Each bank has a queue of ``VOTE_QUEUE = 4`` word votes. In window cycle ``j``
the following steps happen in order:

1. The word votes arriving for the bank (those of slot 0 first) are appended
   while the queue holds fewer than 4. Any other is dropped and counted
   (``queue full``).
2. If the queue is not empty, its oldest word vote is removed and performed.

Word votes still queued after cycle 15 are dropped and counted
(``window end``). A bank thus performs at most 16 word votes per pass. The
result of a word vote is seen by the next word vote on the same word in the
following cycle (the RTL forwards around the EBR read latency).

7.5 Lists
---------

Each bank has a list of ``LIST_DEPTH = 1`` entry per buffer, holding a bin
and its mask. A word vote reaches a bin of its own when it leaves that bin at
``THRESHOLD = 4`` superlayers or more. When the list is empty, the lowest bin
that a word vote reaches is listed. A word vote on the listed bin updates the
listed mask in the same cycle. A word vote that reaches any other bin counts
one drop (``list full``), however many bins it reaches, so the vote that fills
the list also counts one when its second bin is reached. The lists of a
buffer are emptied together with its valid flags.

A list of one cell per bank keeps the peak search small, because a row then
holds at most two listed cells.

7.6 Peak finding
----------------

The lists of pass ``p`` are final four cycles after its last vote cycle and
are searched while pass ``p + 1`` votes. A listed cell is a neighbour of
another when their rows and their bins each differ by at most one. Cell X
beats cell Y when its count is higher, or the counts are equal and X has the
lower row, or the same row and the lower bin. A listed cell is a peak when no
listed neighbour beats it.

The centroid uses the counts of the listed cells in the three by three
neighbourhood of the peak (unlisted cells count zero). With column sums
``L``, ``C``, ``R`` for bins ``b - 1``, ``b``, ``b + 1`` and row sums ``D``,
``M``, ``U`` for rows ``k - 1``, ``k``, ``k + 1``,

    ``phi0_fine = 8b + 4 + (8 * (R - L)) // (L + C + R)``
    ``kappa_fine = 8k + 4 + (8 * (U - D)) // (D + M + U)``

where ``//`` is floor division. Both are unsigned, 10 and 8 bits wide
(``kappa_fine`` is clamped to 0 and 255). The two sums ``L + C + R`` and
``D + M + U`` are the same total. The RTL takes the quotients from a table of
``floor(8 * n / t)``, which is read four times a cycle (two quotients for
each of two peaks) and so takes two block RAMs. The unit uses 66 block
RAMs.

7.7 Peak stream
---------------

Peaks leave the unit on two slots, in order of count (highest first), then
row, then bin. Slot 0 carries the earlier peak of a cycle, and a cycle never
has a peak on slot 1 alone. At most ``MAX_PEAKS = 16`` peaks leave per pass,
and later peaks in that order are dropped and counted (``peak overflow``).
``peak_last`` marks the cycle with the last peak, or a cycle with no peak
when the pass has none, and the drop counters of the pass are valid from that
cycle until the next ``peak_last``. The ports are given below.

=======================  =====  ================================================
Port                     Bits   Meaning
=======================  =====  ================================================
``window_start``         1      window cycle 0 of a pass
``vote0_valid``          1      slot 0 carries a segment
``vote0_superlayer``     3      superlayer of slot 0
``vote0_phi``            13     phi of slot 0 (fine units, signed)
``vote1_valid``          1      slot 1 carries a segment
``vote1_superlayer``     3      superlayer of slot 1
``vote1_phi``            13     phi of slot 1
``peak0_valid``          1      slot 0 carries a peak
``peak0_word``           28     peak word of slot 0
``peak1_valid``          1      slot 1 carries a peak
``peak1_word``           28     peak word of slot 1
``peak_last``            1      last cycle of the pass's peak stream
``queue_full_drops``     12     ``queue full`` drops of the pass
``window_end_drops``     12     ``window end`` drops of the pass
``list_full_drops``      12     ``list full`` drops of the pass
``peak_overflow_drops``  12     ``peak overflow`` drops of the pass
=======================  =====  ================================================

The peak stream of a pass starts 24 cycles after its window cycle 0 and takes
one cycle for every two peaks, so ``peak_last`` comes 24 to 31 cycles after
window cycle 0. The steps are given below, counted from window cycle 0 at the
ports.

=====================================================  ==========
Step                                                   Cycle
=====================================================  ==========
segment split                                          0
row vote map                                           1
queue, block RAM read (window cycle ``j``)             ``2 + j``
merge and write                                        ``3 + j``
list update                                            ``4 + j``
lists final, relations and peak test                   20
first two peaks picked, centroid sums                  21
records chosen, quotient table read                    22
peak words registered                                  23
first peaks at the ports                               24
=====================================================  ==========

The peak word is given below.

=========  ================  =================================================
Bits       Name              Meaning
=========  ================  =================================================
27:18      ``PHI0``          ``phi0_fine``
17:10      ``KAPPA``         ``kappa_fine``
9:5        ``MASK``          superlayer mask of the peak cell
4:0        ``ROW``           row ``k`` of the peak cell
=========  ================  =================================================

7.8 Two boards at a sector edge
-------------------------------

The list rule must give two neighbouring boards the same listed cells for a
track at their common edge, because the merge decides ownership on the
centroid (section 8) and a different centroid lets both boards report the
track or neither. The model's two-board run (``scripts/physics_run.py``,
seed 7130, 8,000 windows, 2,664 edge tracks) gave the figures below for
words of seven and of six bins, with the rest of the chain unchanged.

===============================  ==============  ============
Edge tracks                      Seven bins      Six bins
===============================  ==============  ============
reported once                    2,522           2,629
reported by both boards          27              18
reported by neither board        115             17
===============================  ==============  ============

Two listed cells per bank, one for each half of the plane or for the margin
bins and the interior, were also run with seven-bin words and left the
figures unchanged (115 never reported), so the disagreement came from the
word boundaries and not from other tracks in the same bank. A list of six
entries per bank with seven-bin words left 36 edge tracks unreported and 11
reported twice.

7.9 Resources
-------------

The unit is synthesized alone with ``synth_ecp5 -nowidelut``
(``flow/ooc_hough.sh``). Its size is given below in LUT4 equivalents, a
CCU2C counting two. The module figures come from synthesis of each module
alone, and the whole unit shares a little logic between them.

=========================================  ======  ==========  ============
Part                                        Count   LUT4 eq.    Total
=========================================  ======  ==========  ============
vote bank (queue, read and merge, list)     64      251         16,064
vote maps of one row (two slots)            32      159         5,088
peak finder                                 1       11,559      11,559
=========================================  ======  ==========  ============

The whole unit synthesizes to 31,948 LUT4 equivalents and 14,635
flip-flops, and needs 66 block RAMs (64 banks and two for the quotient
table). The target of about 12,000 LUT4 equivalents is not met. Out of
context the unit routes at 69.43, 75.71 and 70.20 MHz on three seeds
against 107 MHz, on the read path of the vote banks and the peak test. The runs, their worst paths and the changes
still open are recorded in ``runs/ooc-hough/README.md``.
