9. Readout
==========

On each Level-1 accept (``L1A``) the board sends one event on its four
readout lanes. The event holds the candidates of the accepted pass and every
hit of that pass's snapshot span (section 5.1), so that each trigger decision
can be rebuilt from the event alone. Every delivered hit word is kept in a
latency buffer until the accepts of both spans that contain it are due. An
event builder copies the candidates and the hits of the span into a
derandomizer, which sends the events in the order of their accepts at 48
payload bits per crossing. The board has no busy line. It assumes the trigger
rules of section 9.8, under which the derandomizer never overflows, and it
handles an accept that breaks them by a fixed rule.

The model of this section is ``Readout`` in ``model/tsf/readout.py``. It
takes the hits delivered in each window and the candidates of each pass, and
gives the four payloads of every crossing.

9.1 Accepts
-----------

The Level-1 latency of the experiment is assumed to be ``L1_LATENCY = 160``
crossings (4.0 us), a whole number of windows. The crossing of an ``L1A`` is
that of its fast-command word as delivered by the elastic buffer (section
4.2), counted in the same way as the crossings of the input words. An ``L1A``
in crossing ``c`` accepts window ``w = floor((c - L1_LATENCY) / 8) - 1``
(section 4.4). When it is sent in the intended crossing, window ``w`` ended
exactly ``L1_LATENCY`` crossings before ``c``, and ``c`` is crossing 0 of
window ``w + 21``.

``TAG`` is compared with the low 7 bits of the window number within the orbit
(0 to 447). The global trigger and the board share only the orbit boundary
as a common origin, because the board loads its count on a ``BC0`` that
depends on when its clock returned (section 11.3). Note that 448 is not a
multiple of 128, so the tag sequence restarts at 0 at every orbit boundary.

The readout constants are given below.

=======================  ========  ======================================================
Constant                 Value     Meaning
=======================  ========  ======================================================
``L1_LATENCY``           160       crossings from the end of a window to its ``L1A``
                                   (assumed)
``READOUT_DELAY``        128       crossings from an ``L1A`` to the earliest header
``LATENCY_DEPTH``        512       crossings held by the latency buffer
``CANDIDATE_PASSES``     64        passes held by the candidate ring
``MAX_CANDIDATES``       16        candidates per pass, equal to ``MAX_PEAKS``
                                   (section 7.7)
``MAX_HITS``             351       hits per event, later hits truncated
``MAX_ROWS``             128       rows of the largest event
``DERANDOMIZER_EVENTS``  8         events held by the derandomizer
``BUILD_CROSSINGS``      48        crossings the builder may take for one event
=======================  ========  ======================================================

9.2 Rows and lanes
------------------

The readout lanes send the line word of section 3.1 with the framing of
section 3.3. In every crossing the four payloads form one 48-bit
row, which is the unit of the event format. The lanes carry the row bits
given below.

========  ==========
Lane      Row bits
========  ==========
0         47:36
1         35:24
2         23:12
3         11:0
========  ==========

An event is a sequence of rows in consecutive crossings: two header rows
(``H0``, ``H1``), the candidate rows, the hit rows and one trailer row. In a
crossing without an event row every readout lane sends the idle word
``0x2AA``, and at least one such idle crossing separates two events. An event
is found from its header and its length in ``ROWS``. A receiver must not
search for a header inside an event, because a hit row can hold any value,
including that of an idle row.

9.3 Header and trailer
----------------------

The first header row ``H0`` is laid out as follows.

========  ==============  ======================================================
Bits      Name            Meaning
========  ==============  ======================================================
47:44     ``MARK``        ``0xE``
43:36     ``FLAGS``       event flags (table below)
35:12     ``L1A_COUNT``   ``L1A``\ s received since the last core reset, before
                          this one, modulo 2^24
11:9                      zero
8:0       ``WINDOW``      accepted window within the orbit (0 to 447)
========  ==============  ======================================================

The second header row ``H1`` is laid out as follows.

========  ==============  ======================================================
Bits      Name            Meaning
========  ==============  ======================================================
47:41     ``TAG``         ``TAG`` as received
40:36     ``CANDIDATES``  number of candidates (0 to 16)
35:24     ``HITS``        number of hits sent (0 to 351)
23:12     ``FOUND``       number of hits in the span before truncation (0 to 744)
11:0      ``ROWS``        rows of the event, header and trailer included (3 to 128)
========  ==============  ======================================================

``ROWS`` equals ``3 + ceil(CANDIDATES / 2) + ceil(HITS / 3)``. The flags are
given below. Section 9.10 gives the cases that set them.

=====  ===============  ========================================================
Bit    Flag             Set when
=====  ===============  ========================================================
0      ``TRUNCATED``    the span holds more than ``MAX_HITS`` hits
1      ``TAG``          ``TAG`` differs from the accepted window
2      ``PHASE``        the ``L1A`` is not in crossing 0 of a window
3      ``RULE``         the ``L1A`` breaks a trigger rule (no candidates, no hits)
4      ``INVALID``      the pass is not valid (no candidates, no hits)
7:5                     zero
=====  ===============  ========================================================

The trailer row is laid out as follows.

========  ==============  ======================================================
Bits      Name            Meaning
========  ==============  ======================================================
47:44     ``MARK``        ``0xD``
43:36     ``COUNT``       bits 7:0 of ``L1A_COUNT``
35:16                     zero
15:0      ``CHECK``       check word
========  ==============  ======================================================

``CHECK`` is the CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final inversion) of the rows from ``H0`` to the
last hit row, each row taken as six bytes, bits 47:40 first.

9.4 Candidate and hit rows
--------------------------

A candidate row holds two 24-bit candidate words of section 8, the first in
bits 47:24 and the second in bits 23:0. Candidates keep the order in which
the merge unit sends them. With an odd number of candidates, bits 23:0 of the
last candidate row are ``0xFFFFFF``. The readout does not look inside a
candidate word.

A hit row holds three 16-bit hit words in bits 47:32, 31:16 and 15:0, in that
order. Unused places in the last hit row hold ``0xFFFF``, which no hit can
produce because lane 31 does not exist. The hit word is laid out as follows.

========  ==============  ======================================================
Bits      Name            Meaning
========  ==============  ======================================================
15:11     ``LANE``        input lane (0 to 23)
10:5      ``ADDR``        wire address on the lane (section 2.2)
4:1       ``CROSSING``    true crossing minus ``8w - 24`` (0 to 15)
0         ``FINE``        ``FINE`` of the hit word (section 3.2)
========  ==============  ======================================================

The hits of the event are all the delivered hit words whose true crossing
``t = x - AGE`` (``x`` the crossing of the word) lies in ``8w - 24 <= t <
8w - 8``. Words discarded for bad parity or a bad address (section 4.3) are
not hits. The hits are sent in order of ``x``, then of lane. A hit delivered late by its
front-end queue is therefore in the event, which is needed because the
snapshot of pass ``w`` contains it (DR-08).

9.5 Event timing
----------------

An event whose ``L1A`` is in crossing ``c`` sends ``H0`` in crossing

    ``s = max(c + READOUT_DELAY, e + 2)``,

where ``e`` is the crossing of the trailer of the previous event, and its
other rows in the crossings that follow. Events are sent in the order of
their ``L1A``\ s. An ``L1A`` that arrives while an earlier event is waiting
or being sent is queued behind it. With nothing queued, ``H0`` is sent
exactly ``READOUT_DELAY`` crossings after the ``L1A``. The RTL holds an event
until crossing ``s`` even when it is built earlier, so the crossing of every
row depends only on the ``L1A``\ s and the event sizes.

Crossings in this section are counted in the same way as the words of the
input lanes. The payload of crossing ``x`` is sent at the readout pins in
crossing ``x + OUTPUT_LATENCY`` (section 10), the same offset as the trigger
frames.

9.6 Latency buffer and candidate ring
-------------------------------------

In every crossing the latency buffer stores the 12-bit hit word of each of
the 24 input lanes as delivered by the elastic buffer, or the idle word when
no hit is delivered, at address ``x mod 512``. A row of 24 words is 288 bits,
held in eight EBRs in 512 x 36 mode, three lanes to an EBR. A lane delivers
at most one word per crossing, so the buffer cannot overflow at any
occupancy.

A hit of the span of pass ``w`` has its true crossing from ``8w - 24`` to
``8w - 9`` and waits at most 15 crossings in its queue, so it is delivered in
one of the 32 crossings from ``8w - 24`` to ``8w + 6``. The builder reads the
32 rows from ``8w - 24`` to ``8w + 7``. It reads them at the latest in
crossing ``c + READOUT_DELAY``, with ``c = 8w + 8 + L1_LATENCY``, and row
``8w - 24`` is overwritten in crossing ``8w - 24 + LATENCY_DEPTH``. The
required depth is derived below.

=======================================================  =========
Term                                                     Crossings
=======================================================  =========
Span start to end of window ``w`` (24 + 8)               32
Level-1 latency ``L1_LATENCY``                           160
Latest build ``READOUT_DELAY``                           128
Required depth                                           320
``LATENCY_DEPTH`` (depth of the eight EBRs)              512
=======================================================  =========

The 192 crossings of margin would allow a Level-1 latency of up to 344
crossings (8.6 us) without more EBRs.

The candidate ring stores, for each pass, its candidates (up to 16 words of
24 bits) and its valid flag, in 64 entries. Its 1,024 candidate words are
held in two EBRs in 1024 x 18 mode. Pass ``p`` is read at the latest in
crossing ``8p + 8 + L1_LATENCY + READOUT_DELAY = 8p + 296``, and its entry is
rewritten by pass ``p + 64``, whose window ends in crossing ``8p + 520``.

9.7 Event builder
-----------------

The builder handles one event at a time, in the order of the ``L1A``\ s. It
starts an event in the crossing after its ``L1A``, or when the previous event
is built, whichever is later. It reads the candidates of the pass and the 32
rows of the span, keeps the hits of the span in the order of section 9.4, and
writes the event into its derandomizer slot, two rows per core cycle. It must
build the largest event within ``BUILD_CROSSINGS = 48`` crossings (96 core
cycles). An event with the ``RULE`` or ``INVALID`` flag has no candidates or
hits and needs no builder time.

Under the trigger rules of section 9.8, with every event taking the full 48
crossings, a build ends at most 113 crossings after its ``L1A`` and starts at
most 65 crossings after it (section 9.8, greedy case). Both are within
``READOUT_DELAY``, so every event is complete before its header is due.

9.8 Derandomizer and trigger rules
----------------------------------

The derandomizer holds ``DERANDOMIZER_EVENTS = 8`` slots of ``MAX_ROWS = 128``
rows, 1,024 rows or 4,096 readout words. It is stored as 512 words of two rows
(96 bits) in three EBRs in 512 x 36 mode. A queue of eight entries in
flip-flops holds the start crossing and the row count of every event. An
event holds its slot from the crossing of its ``L1A`` to the crossing of its
trailer.

The trigger rules that the board assumes are given below. An accept breaks
rule ``N in M`` when the ``N``-th previous accept lies less than ``M``
crossings before it.

====  =========  =============================  ===============================
Rule  Accepts    In any consecutive crossings   Purpose
====  =========  =============================  ===============================
T1    1          8                              one accept per window
T2    2          32                             short bursts
T3    3          112                            builder and derandomizer bursts
T4    4          280                            derandomizer bursts
T5    8          1,040                          long-term rate
====  =========  =============================  ===============================

Rule T5 keeps the long-term accept rate within the drain rate of the largest
events, because eight events of 128 rows and their idle crossings take 1,032
crossings. The previous accepts counted by the rules are those that received
an event without the ``RULE`` flag.

The derandomizer sends one row per crossing once ``READOUT_DELAY`` has
passed, in order. The events it holds in a crossing are those whose ``L1A``
came before and whose trailer has not yet been sent, and their number is
largest for the sequence of accepts that is densest in every interval. Under
sliding-window rules that is the greedy sequence, in which every accept comes
as early as the rules allow, starting from an empty derandomizer. Every event
is taken at the maximum size of 128 rows. The greedy case therefore bounds
every sequence that keeps the rules.

``scripts/derandomizer_sim.py`` checks this bound with fixed seeds. It runs
the greedy case of 40 accepts through the model with every lane delivering a
hit in every crossing and 16 candidates per pass, compares the model with
the queue arithmetic crossing by crossing, and repeats the arithmetic for 400
random rule-keeping sequences (seeds 1 to 400) at four accept densities. It
then runs 25,000,000 windows (5 s) of Poisson accepts at 100 kHz with the
hits of each window of true time drawn from a Poisson distribution of mean
96 (seed 2026), and 15,000 windows through the model with every lane's
front-end queue at 0.5 hits per crossing (seed 7), in which every event is
decoded and compared hit for hit with the hits of its span. Both random runs
take 16 candidates per pass. The results of the default run are given below.

====================================  ==========  ==========  ==========  ==========
Figure                                Greedy      Random      Long run    Model run
                                      case        sequences   at 10x      at 10x
====================================  ==========  ==========  ==========  ==========
Accepts                               40          400 x 400   497,776     322
Most events held                      6           6           5           4
Most rows held                        768         768         361         n/a
Longest wait from ``L1A`` to header   639         n/a         275         n/a
Builder lag, end (start)              113 (65)    113 (65)    n/a         n/a
Truncated events                      40          n/a         0           0
====================================  ==========  ==========  ==========  ==========

The derandomizer holds at most six of its eight events, which leaves two
events (256 rows) of margin. With the latency buffer and the candidate ring
the readout uses 13 EBRs, within the 16 of the outputs unit (Track Segment
Finder Sector Board Image: Architecture, section 5). In the long run the rules veto 0.76 % of the
offered accepts, the mean event has 75.3 rows, and the readout lanes are busy
in 19.0 % of the crossings. The model run decoded all 322 events without a
difference.

9.9 Hits per event and truncation
---------------------------------

At ten times the mean occupancy a span holds on average 24 lanes x 16
crossings x 0.5 = 192 hits (19.2 at the mean occupancy). For a Poisson count
of mean 192 the probability of more than ``k`` hits is given below.

==========  ===========
``k``       P(N > k)
==========  ===========
261         9.5e-7
281         7.4e-10
297         8.9e-13
351         3.1e-25
==========  ===========

The readout is designed for a tail of 1e-12 per event, 297 hits. ``MAX_HITS = 351``
fills the 128-row slot (two header rows, eight candidate rows, 117 hit rows
and the trailer) and leaves 54 hits of margin, because the hits of a track
come in groups and widen the tail beyond the Poisson figure. Beyond it the
rule is fixed. The first 351 hits in the order of section 9.4 are sent,
``FOUND`` gives the number in the span, ``TRUNCATED`` is set, and the
truncation counter is incremented. A span never holds more than 744 hits
(24 lanes x 31 crossings of delivery).

9.10 Special cases
------------------

The cases below are checked in the order given for every ``L1A`` received
out of core reset.

* **Overflow.** An ``L1A`` that finds all eight slots held is dropped. No
  event is sent, the overflow counter is incremented and ``L1A_COUNT`` still
  advances, so the next event shows the gap. Under the rules of section 9.8
  this does not happen.
* **Misplaced accept.** An ``L1A`` in a crossing other than crossing 0 of a
  window accepts the window given by section 9.1, the last window that ended
  at or before ``c - L1_LATENCY``. ``PHASE`` is set and counted, and the event
  is otherwise normal.
* **Tag mismatch.** An ``L1A`` whose ``TAG`` differs from the low 7 bits of
  the accepted window within the orbit is built for the window given by its
  crossing. ``TAG`` is set and counted, and ``H1`` carries the received tag.
* **Rule break.** An ``L1A`` that breaks a rule of section 9.8 gets an event
  with ``RULE`` set, no candidates and no hits (three rows), and is counted.
  It is not counted by the rules for later accepts, so the builder bound of
  section 9.7 holds for every event that is built.
* **Invalid pass.** An event for a pass that is not valid (section 11.2) has
  ``INVALID`` set, no candidates and no hits, and is counted. The latency
  buffer holds nothing from before a core reset, so the readout also requires
  that the first row of the span, ``8w - 24``, lies at or after the first
  crossing ``r`` out of reset. This covers every pass before the first valid
  window after a clock return (section 11.3).
* **Truncation.** As section 9.9.

During a core reset the readout ignores every ``L1A``, which is neither
counted nor answered, and it clears the latency buffer, the candidate ring,
the builder, the derandomizer, the rule history and ``L1A_COUNT``. The
readout lanes send idle payloads from the first crossing of the reset, framed
with their window numbers as in every other slot, and an event cut by the
reset is never completed. A receiver sees such an event end without its
trailer.

9.11 Counters
-------------

The readout counters are given below. They count from the last local reset
and a core reset does not clear them. Their register addresses are in the
interface document.

=====================  ===========================================================
Counter                Event
=====================  ===========================================================
``accepts``            every ``L1A`` received out of core reset
``events``             every event queued for sending
``overflows``          every ``L1A`` dropped for a full derandomizer
``rule_violations``    every event with ``RULE``
``tag_mismatches``     every event with ``TAG``
``phase_errors``       every event with ``PHASE``
``invalid``            every event with ``INVALID``
``truncations``        every event with ``TRUNCATED``
``max_events``         most events held in one crossing
``max_rows``           most rows of held events in one crossing, counting an
                       event whole from its ``L1A``
=====================  ===========================================================
