6. Segment finders and fit
==========================

6.1 Finder
----------

A finder sits on every middle-layer cell ``c`` of every superlayer (296 in
all) and looks at an hourglass of 11 cells: cells ``c - 1``, ``c``, ``c + 1``
of layers 0 and 4, cells ``c - 1`` and ``c`` of layers 1 and 3, and cell ``c``
of layer 2. A cell outside the superlayer is never hit. Layer ``l`` is hit when
any of its hourglass cells is hit, ``n`` is the number of hit layers, and the
finder fires when ``n >= 4``. Its score is ``2n`` plus one when layer 2 is hit.

Fired finders of one superlayer that sit side by side usually see one track.
A fired finder is kept unless its lower neighbour fired with a score at least
as high, or its upper neighbour fired with a higher score.

6.2 Selection
-------------

The kept segments of a pass are fitted in a fixed order. Each superlayer has
two fit engines and offers at most ``SEGMENTS_PER_SL = 16`` segments per pass,
lowest cell first. Later ones are dropped and counted (``selection``).

6.3 Fit
-------

The fit resolves the left-right ambiguity from the hit pattern, fits the
drift times of the hit layers with a common collision time, and gives the
segment's phi at the middle-layer radius and its collision time. Its exact
integer arithmetic is given below with the engine structure.

6.4 Acceptance and vote order
-----------------------------

A fitted segment is accepted when its collision time lies in the pass's
collision window. The accepted segments of a pass go to the vote bus
(section 7.4) in order of superlayer, then cell.

6.5 Fitted segment word
-----------------------

The fitted segment word is given below.

=========  =========  ====================================================
Bits       Name       Meaning
=========  =========  ====================================================
15:13      ``SL``     superlayer
12:0       ``PHI``    phi at the middle-layer radius, fine units (1/8 bin),
                      signed, sector frame
=========  =========  ====================================================
