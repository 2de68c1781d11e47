3. Line format
==============

Every input, fast-command, trigger and readout lane carries one 14-bit line
word per crossing at 560 Mb/s. The first bit on the line is bit 13.

3.1 Line word
-------------

The line word is laid out as follows.

========  ========  ============================================================
Bits      Name      Meaning
========  ========  ============================================================
13        ``F``     framing bit of this crossing (section 3.3)
12:1      ``W``     12-bit payload word
0         ``P``     parity, chosen so that bits 13:0 hold an even number of ones
========  ========  ============================================================

A word whose parity is odd is discarded and counted, and it is read as the idle
word. Parity covers ``F``, so a single-bit error anywhere in the line word is
found in the crossing where it occurs.

3.2 Hit word
------------

The payload of an input lane is the hit word given below.

========  ========  ============================================================
Bits      Name      Meaning
========  ========  ============================================================
11        ``V``     valid, set for a hit
10:7      ``AGE``   crossings the hit waited in the front-end queue (0 to 15)
6         ``FINE``  set when the hit arrived in the second half of its crossing
5:0       ``ADDR``  wire address on the lane (section 2.2)
========  ========  ============================================================

The external figures are kept: 12 bits per word, a 6-bit address, a 5-bit time
field (``AGE`` and ``FINE``) and a valid bit. The idle word is ``0x2AA``
(valid clear, alternating bits), and every lane sends it whenever it has no
hit, so the receivers train their delays on live traffic.

The true crossing of a hit received in crossing ``c`` is ``c - AGE``. The hit
becomes visible to the trigger in crossing ``c - AGE + QUEUE_RANGE``, whatever
its own queue delay. Two boards that receive a duplicated edge wire on lanes
with different queue delays therefore hold exactly the same hits in every
snapshot, and compute identical peaks.

3.3 Framing
-----------

The framing bits of the eight crossings of a window form one frame, sent with
the first crossing of the window first.

=========  ========================================================
Crossing   ``F``
=========  ========================================================
0 to 3     1 (marker)
4          0 (marker)
5 to 7     window number bits 2, 1 and 0
=========  ========================================================

The pattern 1, 1, 1, 1, 0 never occurs elsewhere in a stream of frames,
because every 0 in crossings 5 to 7 has the marker 0 among its four
predecessors. A receiver finds the frame from ``F`` alone once the bit
positions are known.

3.4 Front-end queue
-------------------

A lane carries at most one hit per crossing, but at ten times the mean
occupancy hits arrive at 0.5 per lane per crossing. Sent only in their own
crossing, ``1 - (1 - exp(-0.5)) / 0.5 = 21.3 %`` of them would be lost. The
front end therefore queues the hits of each lane and sends the oldest first,
with its age in ``AGE``. A hit whose age would exceed 15 is dropped by the
front end and counted by the generator, never by the board. The queue is a
discrete-time single-server queue at load 0.5. For a queue of the M/D/1 kind
the share of hits waiting more than 3, 7 and 15 crossings is 0.44 %, 2.9e-5
and 1.2e-9, so the 4-bit age (16 crossings, one fine bit of 12.5 ns) loses no
hit in a full-length run. Section 13 gives the queue figures that the model
measures.

In the model's queue (section 12.3) hits arrive in whole crossings, Poisson
with mean 0.5 per lane, and one leaves per crossing. Its shares are about
twice the M/D/1 figures and fall by the same factor of 3.5 per crossing.
They are given below as computed from the stationary backlog of that queue
(exact) and as measured by ``scripts/queue_figures.py`` with seed 1, in a run
of the model's lane queues (24 lanes of 2^20 crossings, 12,585,639 hits) and
in a long run (24 lanes of 2^30 crossings, 12,885,038,226 hits). The long run
counts the hits whose age would exceed 15 without drops, and replays every
such excursion in the model's queue from its last empty crossing to count the
drops.

=========  ==========  ==========  ===========  ======================
Age above  M/D/1       Exact       Model run    Long run
=========  ==========  ==========  ===========  ======================
3          0.44 %      0.869 %     0.870 %      0.869 %
7          2.9e-5      5.70e-5     5.74e-5      5.70e-5
15         1.2e-9      2.46e-9     none         1.5e-9 (19 hits)
dropped                                         7.0e-10 (9 hits)
=========  ==========  ==========  ===========  ======================

A board receives 43,008 hits per orbit at ten times the mean occupancy. At the
exact share, one hit in 9,500 orbits (0.85 s) would wait more than 15
crossings, and at the measured drop rate one hit in about 33,000 orbits is
dropped. A full-length run without front-end drops must therefore stay well
below 10,000 orbits per board, or count its drops against the generator.

3.5 Fast-command lane
---------------------

The fast-command lane uses the same line word and receiver. Its payload is
given below.

========  ============  ========================================================
Bits      Name          Meaning
========  ============  ========================================================
11        ``V``         set for a command, clear in the idle word ``0x2AA``
10        ``BC0``       this crossing is crossing 0 of the orbit
9         ``L1A``       Level-1 accept of the window given in bits 6:0
8         ``RESYNC``    resynchronization request (section 11)
7         ``TRAIN``     retrain every input lane at the next training interval
6:0       ``TAG``       with ``L1A``, the low 7 bits of the accepted window
========  ============  ========================================================

Bits 10 to 7 may be set together. An ``L1A`` refers to a window that ended
exactly ``L1_LATENCY`` crossings before the crossing in which it is received
(section 9), and ``TAG`` is checked against that window and a mismatch counted.

3.6 Output lanes
----------------

Trigger and readout lanes send the same line word with the same framing and
parity. Their payloads are given in sections 8 and 9.
