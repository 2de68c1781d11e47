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
paths below, 934 to 946 ns in all for a lane in step with the fast-command
lane. A data lane may lead the fast-command lane at the pins by up to 17 bits
(section 10.2), which adds up to 30.4 ns, so the latency of every lane lies
below 977 ns, 23 ns inside the limit of 1 us (40 crossings). With
``OUTPUT_LATENCY = 37`` a leading lane would reach 1002 ns.

The three constants below set the schedule. The model uses the same values
(section 12.2), and every expected-output file names them.

==================  =====  =============================================================
Constant            Value  Meaning
==================  =====  =============================================================
``EB_OFFSET``       4      crossings from a word's crossing to its read by the core
``FRAME_WRITE``     35     crossings from the end of window ``w`` until pass ``w``'s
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
  up to 17 bits (30.4 ns, 1.2 crossings) and still be framed in the right
  window. Larger skews are outside the design.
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

Every step after the elastic buffers has a fixed place on the core count.
Cycle 0 is the first core cycle of window ``w + 1``, which is the end of
window ``w``, and the core reads the words of that window's last crossing
``EB_OFFSET`` crossings later, in cycles 6 and 7, into a register. The hit
windows take that word in cycle 7 and store it in cycle 8. The units that
take read words therefore run in word time, nine cycles behind the core
count, and the pass starts in cycle 9. The steps of pass ``w`` take the core
cycles given below.

================================================================  =============  ======
Step                                                              Core cycles    Cycles
================================================================  =============  ======
Elastic buffer offset (``EB_OFFSET``), read and hit window store  0 to 8         9
Segment finders and selection                                     9 to 24        16
Fit engines, last result                                          25 to 28       4
Acceptance, edge flag, vote order and vote bus slots              29 to 30       2
Vote window, queue drain included                                 31 to 46       16
Peak finding, up to the cycle of ``peak_last``                    47 to 62       16
Merge, sort and frame writes (section 8.5)                        62 to 69       8
Output buffer margin                                              70 to 71       2
================================================================  =============  ======

The peak stream may end in cycle 62, the cycle of the first frame write,
because the first three writes carry no candidate. The frame of pass ``w``
is thus complete in the output buffers 70 core cycles (``FRAME_WRITE = 35``
crossings) after the end of the window, and its first word is loaded by the
transmitters at the start of board crossing ``8(w + 1) + 36``, 72 core
cycles after it. The input and output paths of section 10.1 add 34 to 46 ns
outside the count.

A transmitter reads the word of crossing ``x`` when the board count enters
``x`` and needs it written while the core count lies between ``x - 14`` and
``x - 2``. The frame is written one crossing a cycle from cycle 62, and the
core count then lies 31 to 34 crossings after the end of the window. The
lead of each write over its send is given below.

========  =====  ==================  ===================
Cycle     Frame  Core count          Lead (crossings)
          word   (crossings after
                 the window end)
========  =====  ==================  ===================
62        5      31                  10
63        6      31                  11
64        7      32                  11
65        4      32                  8
66        0      33                  3
67        1      33                  4
68        2      34                  4
69        3      34                  5
========  =====  ==================  ===================

Every lead lies between 3 and 11 crossings, one inside the lower limit and
three inside the upper. In
general the writes fit the transmitter when
``FRAME_WRITE <= OUTPUT_LATENCY <= FRAME_WRITE + 4``, and the merge unit
refuses other parameter values at elaboration.

The snapshot of pass ``w`` holds hits whose true crossing lies up to 24
crossings before the end of the window, and a hit may have waited up to
``QUEUE_RANGE`` crossings in its front end before it was sent (section 3.2).
Those waits lie before the window ends, so the latency from the pins does not
change with them.
