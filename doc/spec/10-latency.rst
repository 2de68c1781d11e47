10. Latency
===========

Everything after the elastic buffers runs on a fixed schedule keyed to the
crossing count, with no wait that depends on the data. Pass ``w`` starts at the
end of window ``w`` and its frame leaves the output pins a fixed number of
crossings later on every board and after every reset.

10.1 Latency constant
---------------------

The latency is one constant, ``OUTPUT_LATENCY = 36`` crossings (900 ns). The
first word of the frame of pass ``w`` is sent in board crossing
``8(w + 1) + OUTPUT_LATENCY`` on all eight trigger lanes, and the first
candidate word of the pass is that word (section 8). Measured at the pins, the
time from the last bit of window ``w`` on the input lanes to the first bit of
that word is ``OUTPUT_LATENCY`` crossings plus the fixed input and output
paths below, 36 crossings and 34 to 46 ns in all, below the limit of 1 us
(40 crossings).

The three constants below set the schedule. The model uses the same values
(section 12.2), and every expected-output file names them.

==================  =====  =============================================================
Constant            Value  Meaning
==================  =====  =============================================================
``EB_OFFSET``       4      crossings from a word's crossing to its read by the core
``FRAME_WRITE``     32     crossings from the end of window ``w`` until pass ``w``'s
                           frame is complete in the output buffers
``OUTPUT_LATENCY``  36     crossings from the end of window ``w`` to the first crossing
                           of pass ``w``'s frame at the output lanes
==================  =====  =============================================================

A board crossing starts in the gear cycle in which the lanes see
``count_step`` (section 11.5). The right count starts crossing ``x`` in the
gear cycle whose ``IDDRX2F`` word holds the first bit of the fast-command word
of crossing ``x``, and the distribution register adds one gear cycle, so the
lanes start crossing ``x`` 12.5 to 14.3 ns after that bit was at the
fast-command pin, plus the delay of its ``DELAYF``. A transmitter loads the
word of crossing ``x`` in that cycle, passes it through two registers and hands
it to ``ODDRX2F`` at the third gear edge, so its first bit leaves 21.4 to
28.6 ns after the start of the board crossing. These figures are counted from
the registers of the RTL and have not yet been measured in a top-level run.

10.2 Elastic buffer offset
--------------------------

The core reads the entry of crossing ``x`` in its own crossing
``x + EB_OFFSET``. The offset is set by the worst lane skew and the crossing
uncertainty as below.

* A lane is locked only when its frame reaches the word check by board
  crossing ``8w + ARRIVAL_LIMIT`` of its window, with ``ARRIVAL_LIMIT = 2``
  (section 4). That is the worst lateness of a lane against the
  fast-command lane, deserializer and gearbox included. With the board count
  started from the fast-command word at the ``IDDRX2F`` output, a lane may
  lag the fast-command lane at the pins by about one crossing and lead it by
  about 1.4 crossings and still be framed in the right window, as counted
  from the pipeline registers. Larger skews are outside the design.
* The word of crossing ``x`` is therefore checked by the end of board crossing
  ``x + 2`` and written two gear cycles later, within 14.3 ns of the start of
  board crossing ``x + 3``.
* The core's crossing ``x`` starts 0 to 12.5 ns after the gear crossing ``x``
  (section 11.5), so core crossing ``x + 4`` starts at least 25 ns after gear
  crossing ``x + 3``.

With ``EB_OFFSET = 4`` every entry is written at least 10.7 ns before it is
read, and it is overwritten by crossing ``x + 16`` at the earliest twelve
crossings after it was read. A smaller offset would read the words of the
latest lanes before they are written.

10.3 Budget
-----------

The budget from the end of window ``w`` at the board count is given below in
core cycles (12.5 ns). The last crossing of the window is read by the core
in crossing ``8w + 7 + EB_OFFSET``, three crossings after the window ends.

===============================================================  ===========  ======
Step                                                             Core cycles  Total
===============================================================  ===========  ======
Deserialize, gearbox, parity and framing (within ``EB_OFFSET``)  3            3
Elastic buffer margin: lane skew and gear-to-core phase          3            6
Core count lag behind the gear count (at most)                   1            7
Hit window update and snapshot                                   3            10
Segment finders and selection                                    4            14
First fit result                                                 8            22
Vote window, queue drain included                                16           38
Peak finding                                                     16           54
Merge and sort                                                   8            62
Output framing into the output buffers                           2            64
Output buffer margin                                             8            72
===============================================================  ===========  ======

The frame of pass ``w`` is thus complete in the output buffers 64 core cycles
(``FRAME_WRITE = 32`` crossings) after the end of the window. The transmitter
reads the word of crossing ``x`` when the board count enters ``x`` and needs it
written while the core's count lies between ``x - 14`` and ``x - 2``. The first
frame word (``x = 8(w + 1) + 36``) is written four crossings ahead and the last
(``x + 7``) eleven, so the 8 core cycles of buffer margin leave two crossings
spare. The input and output paths of section 10.1 add 34 to 46 ns outside the
count.

The snapshot of pass ``w`` holds hits whose true crossing lies up to 24
crossings before the end of the window, and a hit may have waited up to
``QUEUE_RANGE`` crossings in its front end before it was sent (section 3.2).
Those waits lie before the window ends, so the latency from the pins does not
change with them.
