5. Hit windows
==============

5.1 Snapshot
------------

Pass ``w`` starts at the end of window ``w`` and looks at a snapshot of every
hit whose true crossing ``t`` lies in ``8w - 24 <= t < 8w - 8``. The span is
``HOLD_CROSSINGS = 16``, the maximum drift time plus one window, so a track
whose collision lies in ``8w - 24 <= t0 < 8w - 16`` has all its hits in the
snapshot of pass ``w``. Every hit of the span is visible by the end of
window ``w`` (section 3.2), whatever its queue delay.

A wire is hit in the snapshot when it has at least one hit in the span. The
span holds two windows of true time, and the wire carries one time for each of
them, that of its earliest hit in that window, in half crossings from the
start of the span:

    ``tau = 2 * (t - (8w - 24)) + FINE``

so the first window's time lies in 0 to 15 and the second window's in 16 to
31. A second or third hit on the same wire in the same window leaves the wire
hit and that window's time unchanged. A hit in the other window sets the
other time. The finders (section 6.1) use the wire bit, and the fit
(section 6.3) chooses between the two times. The earliest time in the span is
the smaller of the two.

Hits that arrive while pass ``w`` is being fitted belong to later spans and
never change the bits or times that pass ``w`` reads.

5.2 Storage
-----------

Every hit belongs to exactly two consecutive spans. Each lane therefore keeps,
per wire, the earliest time of each of the last four windows of true time, in
distributed or block RAM with a window tag, and a wire bit per window in
flip-flops. A snapshot is the OR of two window bits and the two windows'
times. A lane delivers at most one hit per crossing, so no store can overflow
and no hit is lost.

5.3 Window time word
--------------------

The entry stored per wire and window of true time is given below. The time is
counted from the start of that window, so the same entry serves both spans
that contain the window, and the snapshot adds 16 for the second window.

=========  ========  =========================================================
Bits       Name      Meaning
=========  ========  =========================================================
4          ``V``     set when the wire has a hit in the window
3:0        ``TIME``  ``2 * (t - 8v) + FINE`` of the earliest hit, window ``v``
=========  ========  =========================================================
