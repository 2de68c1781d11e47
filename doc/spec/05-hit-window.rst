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

A wire is hit in the snapshot when it has at least one hit in the span. Its
time is that of its earliest hit in the span, in half crossings from the start
of the span, ``tau = 2 * (t - (8w - 24)) + FINE``, from 0 to 31. A second or
third hit on the same wire inside the span leaves the wire hit and its time
unchanged. Hits that arrive while pass ``w`` is being fitted belong to later
spans and never change the times that pass ``w`` reads.

5.2 Storage
-----------

Every hit belongs to exactly two consecutive spans. Each lane therefore keeps,
per wire, the earliest time of each of the last four windows of true time, in
distributed or block RAM with a window tag, and a wire bit per window in
flip-flops. A snapshot is the OR of two window bits and the smaller of two
times. A lane delivers at most one hit per crossing, so no store can overflow
and no hit is lost.
