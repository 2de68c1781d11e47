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

Fired finders of one superlayer that sit side by side often see one track. A
fired finder is kept unless one of its two neighbours fired with a higher
score. Two neighbours of equal score are both kept. Their segments vote for
the same superlayer bit, so a duplicate costs a vote but no count. An earlier
rule that let the lower neighbour win a tie dropped the track's own finder
whenever noise completed the neighbour's hourglass (section 13.4).

6.2 Selection
-------------

Each superlayer offers its kept segments to the fit unit in a fixed order.
The selection sweeps the superlayer's rows of eight cells in order, one row
per cycle, and offers up to two kept cells of the row per cycle, lowest cell
first. In every cycle the lower of the offered cells goes on slot 0 and the
higher on slot 1. The fit unit queues both for the superlayer's one fit engine
(section 6.6).

A row with kept cells left after its offers holds the sweep for one more cycle
and offers the next two, provided that both conditions below are met.

* At most 13 cells of the superlayer were offered before that cycle.
* The pass has hold cycles left. A superlayer has ``12 - ROWS`` of them per
  pass, where ``ROWS`` is its number of rows.

The rows and hold cycles of each superlayer are given below.

==================  =====  =====  =====  =====  =====
Superlayer          0      1      2      3      4
==================  =====  =====  =====  =====  =====
Rows (``ROWS``)     6      6      8      8      9
Hold cycles         6      6      4      4      3
==================  =====  =====  =====  =====  =====

A superlayer offers at most ``SEGMENTS_PER_SL = 16`` cells per pass, so a
cycle that reaches the limit offers only the cells below it. Every kept cell
that is not offered is dropped and counted (``selection``, section 6.6). The
model applies the same rule (``segments.offer_schedule`` gives each offer with
its sweep cycle, ``segments.select`` the cells alone), and the fit unit fits
at most 10 of the offered cells (section 6.6).

For example, when all 72 finders of superlayer 4 fire with equal scores, the
sweep offers the cells listed below and drops the other 56.

============  ==========  ============================
Sweep cycle   Row         Cells offered
============  ==========  ============================
0             0           0, 1
1 to 3        0 (held)    2 to 7, two per cycle
4             1           8, 9
5             2           16, 17
6             3           24, 25
7             4           32, 33
8 to 11       5 to 8      none, the limit is reached
============  ==========  ============================

The RTL runs this part of the chain in word time (section 10.3). Cycle ``W0``
of pass ``w`` is the first cycle of window ``w + 1`` in word time, and
``W0 + k`` lies ``k`` core cycles later. Row 0 of pass ``w`` is offered in
``W0 + 3``, and each row or hold takes one cycle, so the last offer of the
pass comes by ``W0 + 14``.

6.3 Fit
-------

Each fit engine fits one segment per cycle. It takes up to two strip tuples
named by a ROM on the segment's hit pattern, finds a collision time for each
in closed form, keeps the largest set of layers that lies on one line at that
time, and returns the better tuple's collision time and phi. Every quantity
below is an integer.

**Strips and tuples.** Positions are counted in 1/64 of a cell from the
finder's wire (layer 2, cell ``c``), counter-clockwise positive. The wires of
the hourglass cells lie at the offsets ``W`` given below.

=======  ==================  ==================  ==========================
Layer    Cells               Hourglass index     ``W`` (1/64 cell)
=======  ==================  ==================  ==========================
0        c - 1, c, c + 1     0, 1, 2             -64, 0, 64
1        c - 1, c            3, 4                -32, 32
2        c                   5                   0
3        c - 1, c            6, 7                -32, 32
4        c - 1, c, c + 1     8, 9, 10            -64, 0, 64
=======  ==================  ==================  ==========================

Strip ``s`` of a layer is the half cell from ``32 s`` to ``32 s + 32``. Its
wire lies at ``32 s`` when ``s`` and the layer number are both even or both
odd, else at ``32 s + 32``. Its side is ``+1`` when the strip lies
counter-clockwise of its wire, that is ``(-1)^s * (-1)^layer``. A strip whose
wire is not an hourglass cell of its layer leaves that layer empty. A strip
tuple gives one strip per layer. The tuples of a superlayer are the distinct
``(floor((I + G (l - 2)) / 512))`` for ``l = 0`` to 4 over every intercept
``-640 <= I <= 640`` and step ``|G| <= 16 SLOPE_LIMIT[SL]`` (lines on a 1/1024
cell grid with ``|X| <= X_LIMIT`` and the slope limit below), numbered in
ascending order of the strip lists. Superlayers 0 to 4 have 28, 28, 32, 32 and
42 tuples.

**Hourglass words.** Cell ``h`` of the hourglass is present when its
first-window or second-window bit is set. Its early time is the first-window
time when that bit is set, else 16 plus the second-window time (5 bits). The
11 present bits form the hit pattern, cell ``h`` in bit ``h``.

**Tuple ROM.** For each superlayer and hit pattern the ROM names the first two
tuples in this order: most layers whose strip cell is present (at least
three), then fewest strip changes between adjacent layers, then tuple number.
A pattern with one such tuple names it in the first entry and leaves the
second empty, and one with none leaves both empty. A layer of a
tuple is hit when its strip cell is present. For a hit layer, ``T`` is the
early time of its cell, ``S`` the strip's side and ``W`` its wire, and the
start position is ``P = W + S (2 T + 1)``.

**Collision time.** The ten three-layer checks are listed below in priority
order. A check is the sum of its coefficients times the positions, zero on
every straight line, and its limit is the sum of the coefficients'
magnitudes. For a tuple the fit takes the first check of the list that meets
every condition below and sets ``k = 2 J``. When none does, the tuple gives no
fit.

* All three layers are hit.
* ``B``, the sum of the coefficients times the sides, is 2, 4 or 8 in
  magnitude.
* With ``V`` the check on the start positions, negated when ``B < 0``, and
  ``Q = 4 |B|``, ``J = floor((V + Q/2) / Q)`` lies in ``-2 <= J <= 9`` and
  ``|V - Q J|`` does not exceed the check's limit.
* ``0 <= T - 2 J <= 15`` in each of the three layers.

=========  ======  =====================  =====
Priority   Layers  Coefficients (0 to 4)  Limit
=========  ======  =====================  =====
1          123     (0, 1, -2, 1, 0)       4
2          012     (1, -2, 1, 0, 0)       4
3          234     (0, 0, 1, -2, 1)       4
4          013     (2, -3, 0, 1, 0)       6
5          134     (0, 1, 0, -3, 2)       6
6          023     (1, 0, -3, 2, 0)       6
7          124     (0, 2, -3, 0, 1)       6
8          014     (3, -4, 0, 0, 1)       8
9          034     (1, 0, 0, -4, 3)       8
10         024     (1, 0, -2, 0, 1)       4
=========  ======  =====================  =====

A check gives ``V = 2 k B`` on the exact drift of every layer, so the first
check with a usable ``B`` fixes ``k``. Only the magnitudes 2, 4 and 8 are
used, because the engine divides by shifting.

**Positions.** At the tuple's ``k`` a hit layer takes its cell's first-window
time ``t`` when that bit is set and ``0 <= t - k <= 15``, else its
second-window time ``t`` (16 plus the stored value) when that bit is set and
``0 <= t - k <= 15``, else it has no position. The position is
``x = W + S (2 (t - k) + 1)``. A check passes when its three layers have
positions and its value on them does not exceed its limit. The priority order
plays no part here.

**Mask.** The tuple's mask is the first mask of the table below, in table
order, that meets every condition below. When none does, the tuple gives no
fit.

* Every layer of the mask has a position.
* Every three-layer check whose layers are all in the mask passes.
* The positions of the mask's first and last layers differ by at most
  ``SLOPE_LIMIT[SL]`` times their layer distance.
* ``|Xn| <= X_LIMIT * L`` with ``X_LIMIT = 40``, that is the line crosses
  layer 2 within 40/64 of a cell of the finder's wire.

``Xn`` is the sum of the weights times the positions, the least-squares
intercept at layer 2 times ``L``, and ``RECIP = round(2^18 / L)``. The
generated package (``rtl/generated/tsf_tables_pkg.sv``) holds the same masks
as ``MASK_BITS``, ``X_WEIGHT_L0`` to ``X_WEIGHT_L4`` and ``MASK_RECIP``.

=====  ======  ===================  ====  ======
Mask   Layers  Weights ``Xn``       L     RECIP
=====  ======  ===================  ====  ======
0      01234   (1, 1, 1, 1, 1)      5     52429
1      0123    (1, 2, 3, 4, 0)      10    26214
2      0124    (7, 8, 9, 0, 11)     35    7490
3      0134    (1, 1, 0, 1, 1)      4     65536
4      0234    (11, 0, 9, 8, 7)     35    7490
5      1234    (0, 4, 3, 2, 1)      10    26214
6      012     (-1, 2, 5, 0, 0)     6     43691
7      013     (1, 2, 0, 4, 0)      7     37449
8      014     (7, 8, 0, 0, 11)     26    10082
9      023     (3, 0, 5, 6, 0)      14    18725
10     024     (1, 0, 1, 0, 1)      3     87381
11     034     (11, 0, 0, 8, 7)     26    10082
12     123     (0, 1, 1, 1, 0)      3     87381
13     124     (0, 6, 5, 0, 3)      14    18725
14     134     (0, 4, 0, 2, 1)      7     37449
15     234     (0, 0, 5, 2, -1)     6     43691
=====  ======  ===================  ====  ======

The two per-superlayer constants are given below. The slope limit is the
steepest covered track's slope, plus one quarter, rounded up.

=================  =====  =====  =====  =====  =====  ============================
Superlayer         0      1      2      3      4      Unit
=================  =====  =====  =====  =====  =====  ============================
``SLOPE_LIMIT``    8      8      10     10     12     1/64 cell per layer
``EDGE_ZONE``      185    208    230    253    276    fine units (section 6.4)
=================  =====  =====  =====  =====  =====  ============================

**Choice.** The segment takes the tuple whose mask has more layers, and the
first tuple on a tie. A segment whose tuples give no fit is not fitted and
does not vote.

**Phi.** The chosen mask gives the segment's phi at the middle-layer radius in
fine units (section 7.1), sector frame:

    ``X256 = (Xn * RECIP + 2^15) >>> 16``
    ``U = 256 c - 128 (N - 1) + X256``
    ``PHI = floor((6 U + Nown) / (2 Nown))``

where ``N`` is the superlayer's cells per layer and ``Nown`` its owned cells
(section 2.1). ``U`` is the position in 1/256 cell from the sector centre and
one cell is ``3 * 256 / Nown`` fine units. The division is exact, so the same
wire gives a ``PHI`` exactly 768 lower on the board of the next sector
counter-clockwise, which keeps the two boards' votes on the same bins
(section 7.1).

**Engine.** The engine ``rtl/fit/fit_engine.sv`` has the superlayer as its
parameter ``SL`` and the ports below. Hourglass vectors are indexed by the
hourglass index of the first table, and second-window times are counted from
the start of the second window, as the selection delivers them
(``rtl/trigger/segment_select.sv``).

=============================  =====  ==========================================
Port                           Dir    Meaning
=============================  =====  ==========================================
``clk``                        in     core clock
``segment_valid``              in     a segment is offered in this cycle
``segment_cell[6:0]``          in     finder cell ``c``
``segment_first_hit[10:0]``    in     first-window bit per hourglass cell
``segment_second_hit[10:0]``   in     second-window bit per hourglass cell
``segment_first_time[10:0]``   in     first-window time, 4 bits per cell
``segment_second_time[10:0]``  in     second-window time less 16, 4 bits per
                                      cell
``result_*``                   out    result word of section 6.5, valid
                                      exactly ``LATENCY`` cycles after the
                                      offer
=============================  =====  ==========================================

``LATENCY = 7``. The engine takes one segment in every cycle and holds no
state between segments, so a result depends on its own offer only. An offer
without ``segment_valid`` gives a result with ``result_valid`` clear.

The reference is ``model/tsf/fit.py`` (``engine`` on the hourglass vectors,
``fit`` on a snapshot), and the engine must match it word for word.

**Engine cost.** The engine of ``LATENCY = 7`` takes 2,532 LUT4 and 672
carry cells (3,876 LUT4 equivalents, two per carry cell), four multipliers and
two block RAMs for superlayer 4, and routes out of context at 78.5 and
81.3 MHz (``runs/ooc-fit`` section 7, build 13). The engines of superlayers 0
to 3 take five multipliers, since their phi scale is not a power of two, and
route at 61.0 to 62.3 MHz on seed 1. The X limit of the masks is
taken in the threshold form, which an enumeration of every reachable position
shows equal to the direct comparison. A fit of the first tuple only keeps 91 % of track segments
(section 13.4). The tuple fit itself keeps 95.7 % to 96.2 % of track segments
against 98.5 % to 98.7 % for the exhaustive search that it replaces, so it
misses the efficiency target with one superlayer dead (section 13.4).

6.4 Acceptance and vote order
-----------------------------

A fitted segment is accepted when its collision time lies in
``-2 <= k <= 14``. Collisions of the pass's own tracks lie in ``0 <= k <= 14``
(section 5.1). Noise makes the fit's time early far more often than late, so
one step of tolerance is granted below. A track whose collision lies in the
last crossing of the pass's window (``k = 14``) can then also be voted by the
next pass (as ``k = -2``), where the merge removes the repeat (section 8.1).
A track is voted a pass early only when the previous pass fits its time a
step early (16 as 14). Section 13.3 gives the measured shares.

A segment is an edge segment when its ``PHI`` lies within
``EDGE_ZONE[SL]`` of either sector edge, ``| |PHI| - 384 | <= EDGE_ZONE[SL]``.
``EDGE_ZONE`` is the superlayer's largest vote offset plus 16 bins, so every
vote within 16 bins of a sector edge comes from an edge segment. The accepted
segments go to the vote bus in this order:

1. The edge segments, by superlayer, then cell (lower first).
2. The other segments, by superlayer, then cell.

The engine of a superlayer returns its results in offer order, which is cell
order, so each group of one superlayer arrives already sorted and the order
needs no sort.

A bank queue holds at most three votes after each cycle, so no vote is dropped
in the first three cycles of the bus. Edge votes thus come first in every
queue, which makes the votes near a sector edge the same on both boards that
see them, unless the pass is busy enough to drop an edge vote (section 13.6).
Putting the superlayers one after the other spreads the segments of one track
over the cycles, so they rarely meet in one queue.

The first ``VOTE_SLOTS = 32`` segments of this order vote. The others are
dropped and counted (``bus``).

The vote bus of the Hough unit (section 7.4) has two slots. Position ``2j``
of the order is carried on slot 0 (``vote0_*``) and position ``2j + 1`` on
slot 1 (``vote1_*``) in cycle ``W0 + 22 + j``, for ``j`` from 0 to 15. That
cycle is window cycle ``j`` of the pass's vote window (``VOTE_START = 22``).
``voteN_superlayer`` carries ``SL`` and ``voteN_phi`` carries ``PHI``. A slot
whose position is not taken by an accepted segment has its valid bit clear, so
the valid slots of a pass always form an unbroken run from position 0. The
vote window of pass ``w + 1`` follows in ``W0 + 38``.

6.5 Fit result and fitted segment word
--------------------------------------

Each engine returns the result word below. When ``result_fitted`` is clear,
``result_t0`` and ``result_phi`` are zero.

=====================  =====  ==================================================
Field                  Bits   Meaning
=====================  =====  ==================================================
``result_valid``       1      the offer of ``LATENCY`` cycles earlier was valid
``result_fitted``      1      a tuple gave a fit
``result_t0``          6      collision time ``k`` in half crossings, signed,
                              -4 to 18
``result_phi``         13     ``PHI``, fine units, signed, sector frame
``result_cell``        7      finder cell ``c`` of the offer
=====================  =====  ==================================================

A fitted segment with ``-2 <= k <= 14`` is accepted (section 6.4). The fitted
segment word on the vote bus is given below.

=========  =========  ====================================================
Bits       Name       Meaning
=========  =========  ====================================================
15:13      ``SL``     superlayer
12:0       ``PHI``    phi at the middle-layer radius, fine units (1/8 bin),
                      signed, sector frame
=========  =========  ====================================================

6.6 Fit unit and counters
-------------------------

The fit unit (``rtl/fit/fit_unit.sv``) takes the offers of the selection,
queues them, feeds one engine per superlayer, applies the acceptance, the edge
test and the vote order, and drives the vote bus. Its ports are listed below.
Offer arrays are indexed ``[SL][slot]``. The hourglass bits of an offer run
from bit 0 in the order layer 0 cells ``c - 1``, ``c``, ``c + 1``, layer 1
cells ``c - 1``, ``c``, layer 2 cell ``c``, layer 3 cells ``c - 1``, ``c`` and
layer 4 cells ``c - 1``, ``c``, ``c + 1``, and second-window times are counted
from the start of the second window.

=============================  =====  ==========================================
Port                           Dir    Meaning
=============================  =====  ==========================================
``clk``                        in     core clock
``rst``                        in     synchronous reset, active high
``cycle[3:0]``                 in     cycle within the window in word time,
                                      0 in ``W0``
``segment_valid[5][2]``        in     offer of the selection (section 6.2)
``segment_cell[5][2][6:0]``    in     middle-layer cell of the offer
``segment_first_hit[5][2]``    in     11 bits, hourglass cells with a
                                      first-window time
``segment_second_hit[5][2]``   in     11 bits, hourglass cells with a
                                      second-window time
``segment_first_time[5][2]``   in     11 times of 4 bits, first window
``segment_second_time[5][2]``  in     11 times of 4 bits, second window
``vote0_valid``                out    slot 0 holds a segment
``vote0_superlayer[2:0]``      out    ``SL`` of slot 0
``vote0_phi[12:0]``            out    ``PHI`` of slot 0, signed
``vote1_valid``, ``vote1_*``   out    the same for slot 1
``fit_accepted[11:0]``         out    ``accepted`` of the last pass, below
``fit_bus_drops[11:0]``        out    ``bus`` of the last pass, below
``fit_start_drops[11:0]``      out    offers of the last pass that no engine
                                      started, part of ``selection``
=============================  =====  ==========================================

**Engine starts.** Each superlayer has one engine, which starts at most one
offer per cycle. Every result of pass ``w`` must leave its engine by
``W0 + 19``, because ``W0 + 20`` reads the segment queues of the pass. An
engine of latency ``L`` can therefore start from ``W0 + 3``, the first offer,
to ``W0 + 19 - L``. With ``LATENCY = 7`` the last start falls in
``W0 + 12``, so each superlayer has ``START_CYCLES = 10`` start cycles per
pass and fits at most 10 of its up to 16 offers.

The offers of a superlayer are started in offer order, slot 0 before slot 1 of
the same cycle. Offer ``n``, offered in cycle ``c(n)``, starts in
``s(n) = max(c(n), s(n - 1) + 1)``, so an offer that finds the queue empty
starts in its own cycle. An offer with ``s(n)`` after ``W0 + 12`` is dropped,
and so is every later offer of the pass. The model applies the same rule
(``segments.engine_starts``) and fits the started offers only.

Two examples are given below for superlayer 4. In the first, all 72 finders
fire with equal scores (section 6.2). In the second, the kept cells are 58, 62,
63, 64, 65 and 69, and rows 7 and 8 both hold the sweep.

============  ================================  ==============  ============
Example       Offers                            Starts          Dropped
============  ================================  ==============  ============
all fire      16, two per cycle from W0 + 3     W0 + 3 to 12    16, 17, 24,
              to W0 + 10                                        25, 32, 33
short pass    58, 62 in W0 + 10, 63 in 11,      W0 + 10 to 12   64, 65, 69
              64, 65 in 12, 69 in 13
============  ================================  ==============  ============

The second example shows that the cap is a start time and not a count of 10
offers.

**Offer queues.** Each superlayer has one queue with two banks of 16 words in
LUT RAM. Bank A takes the slot 0 offers with a flag that a slot 1 offer of the
same cycle follows, and bank B takes the slot 1 offers, so each bank takes one
write per cycle. An offer that starts in its own cycle goes straight to the
engine and is not written. The pointers restart in every ``W0 + 15``, and a
pass writes at most 12 words to bank A and 8 to bank B, so no pointer wraps.
Offers of ``W0 + 13`` and ``W0 + 14`` are still queued but never started.
Offers still queued in ``W0 + 15`` are the dropped ones, and their number is
summed over the superlayers in that cycle.

**Results.** Each engine returns its result exactly ``L`` cycles after the
start (section 6.5). Results that leave the engines from ``W0 + 4`` to
``W0 + 19`` belong to pass ``w``. A result is accepted when it is valid,
fitted and within the acceptance of section 6.4. The accepted segments of a
superlayer are kept in two queues, edge and other, in the order in which they
arrive, each of 16 entries. The queues of one superlayer take two block RAMs,
one for even and one for odd passes. The RAM of the pass being collected
writes one result per cycle, while the RAM of the previous pass reads two
positions per cycle on its two ports.

In ``W0 + 20`` the unit adds up the queue lengths in vote order, and from
``W0 + 20 + j`` it reads positions ``2j`` and ``2j + 1`` for the bus cycle
``W0 + 22 + j``. The schedule is the same for every pass, whatever it holds.

**Counters.** The segment stage counts the values below per pass. They are
reported in the status block of the output frame (section 8.4).

==============  ==========================================================
Counter         Counts
==============  ==========================================================
``selection``   kept segments that are not fitted, because the selection
                does not offer them (6.2) or no engine starts them (above)
``accepted``    accepted segments that take a vote slot (at most 32)
``bus``         accepted segments beyond the 32nd of the pass
==============  ==========================================================

``fit_accepted``, ``fit_bus_drops`` and ``fit_start_drops`` carry the counts of
pass ``w`` from ``W0 + 22`` to ``W0 + 37``, which covers the vote window of the
pass, and change in ``W0 + 38`` to those of pass ``w + 1``. The sum of the
first two is the number of accepted segments of the pass. The selection
reports its own drops per superlayer on its ``dropped`` port with a one-cycle
``dropped_valid`` strobe, which comes by ``W0 + 15``. The ``selection`` field
is the sum of those drops and ``fit_start_drops``.

A cycle with ``rst`` asserted takes no offer and empties the offer queues.
Pass ``w`` keeps its slots and counts only while ``rst`` has been low in every
cycle since ``W0 + 4``. From the cycle after a cycle with ``rst`` asserted, its
remaining slots are invalid and all three counts read zero, so a reset during
its collection leaves the whole pass unvoted. The engines have no reset, and a
result of an offer taken before a reset is ignored by the same rule.

**Size.** Out of context and without its engines, the unit takes 4,408 LUT4
positions, 300 distributed RAM write slices and 10 block RAMs after placement,
and routes at 119.5 to 121.0 MHz (``runs/ooc-fitunit``). One offer queue
synthesizes to 277 LUT4, 60 ``TRELLIS_DPR16X4`` and 23 flip-flops. Most of
its LUT4s are the three-to-one choice of the engine input (bank A, bank B or
the offer itself), two per offer bit.
