=====================================
Track Segment Finder: Design Review
=====================================

1. Method
=========

The plan was read against the requirements with concrete cases worked through
it step by step: rates, buffer depths, clock crossings, resources and pins.
Only faults that could be shown with a failing case are listed. A second set
of cases (R2) was found in a later reading of the plan. The third set (R3)
comes from a review of the reworked trigger path (the tuple fit with one
engine per superlayer, the edge-first vote order by cell, one listed cell per
bank with six-bin words, the two-slot peak stream, the streaming merge and
the shorter latency budget), made from the requirements, the plan and the
specification's sections 6, 7, 8 and 10 only. The "Covered by"
column names the test or run that shows the fault is gone, or states that it
does not exist yet.

2. Findings
===========

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At 0.5 hits per lane per crossing a line that sends a hit only in its
       own crossing delivers 0.393 of the 0.5 offered, so 21 % of hits are
       lost and a track with one dead superlayer survives about one time in
       four.
     - Serious
     - Front-end queue per lane, oldest first, with the hit's age in the
       time field. The board restores the true crossing. The 4-bit age covers
       16 crossings.
     - Model tests of the queue (``model/tests/test_frontend.py``) and the
       queue figures of the physics run (section 13 of the specification).
   * - DR-02
     - One time slot per wire loses a repeated hit, or a noise time
       overwrites a track time, on 6 % to 18 % of hits.
     - Serious
     - Per-wire earliest time per window of true time. A snapshot is the
       union of two windows, and its times never change during the fit.
     - Model tests of the hit window (``model/tests/test_trigger_*.py``)
       and the hit window and finder testbench (``make hit-test``).
   * - DR-03
     - Vote window and drain took 18 cycles, so two passes needed the same
       EBR ports and the lists were reused after 34 cycles instead of 32.
     - Serious
     - A pass owns the banks for exactly 16 cycles, drain included. Votes
       that miss the window are dropped by a fixed rule and counted. Lists
       are double-buffered.
     - Model tests of the vote banks, the vote-bank testbench
       (``make hough-test``) and the out-of-context timing of the vote banks
       (``runs/ooc-hough``).
   * - DR-04
     - A lane out of lock or a word with bad parity left an old entry in the
       elastic buffer, which was replayed every buffer period.
     - Serious
     - Every entry carries its window number and a lock flag, and a
       mismatch or a clear flag reads as idle.
     - Model link tests (``model/tests/test_link.py``) and the receiver
       testbench (``make link-test``), which replays no stale word across a
       retrain of 105 windows.
   * - DR-05
     - CLKDIVF restarts on either edge, so after a relock the gear phase
       against the core can move and every fixed offset with it.
     - Serious
     - Output timing from the gear-domain crossing count. Gear phase
       measured after each lock (see R2-1).
     - Clocking testbench (``tb/clocking``).
   * - DR-06
     - A delayed duplicate of an earlier request was executed again after
       the host had moved on, and a request after a board reset got an
       empty stored reply.
     - Serious
     - Replaced by the session protocol of R2-3.
     - Murphi model (``make model``) and ``model/tests/test_regproto.py``.
   * - DR-07
     - With ownership applied before duplicate removal, a track at the
       sector edge was sent by one board in one pass and by its neighbour in
       the next.
     - Serious
     - Duplicates are removed over all peaks first, then ownership is
       applied once at a track's first appearance on a continuous bin grid.
     - Two-board model test and physics run (section 13). Open: the two
       boards' vote queues drop different votes when full, so 30 of 3,998
       edge tracks were reported by both boards in the physics run. The
       exactly-once test stays in as an expected failure.
   * - DR-08
     - The readout event carried only the accepted window's hits, not the
       span behind its candidates.
     - Minor
     - The event carries the whole snapshot span, and the latency buffer is
       longer by that span.
     - Readout model test (``model/tests/test_readout.py``) and the readout
       testbench (``make readout-test``).
   * - DR-09
     - The LUT budget counted 24 receivers for 25 instances.
     - Minor
     - Budget corrected to 52,250 LUTs.
     - Utilization of the first full place and route: not run yet.
   * - DR-10
     - The clock monitor needs logic clocked by the crossing clock to see
       it return while the PLL is held in reset.
     - Minor
     - Gray-coded presence counter on the crossing clock, sampled in the
       local domain.
     - Clocking testbench and crossing report.
   * - DR-11
     - The crossing and local PLLs were both placed on the upper-left PLL.
     - Minor
     - Crossing clock on the lower-left PLL input in bank 6, oscillator on
       the upper-right PLL input in bank 1.
     - Pin check against the device database (``scripts/check_pins.py``).
   * - R2-1
     - Both CLKDIVF phases measure the same against the core clock and the
       crossing phase bit, so the check passes while the output frame moves
       by 3.57 ns after a relock.
     - Serious
     - The right gear phase is measured against the fast-command frame,
       which starts on an even crossing. The phase is accepted only when the
       frame's first bit lies in ``Q0`` or ``Q1`` of its ``IDDRX2F`` word in
       four frames in a row, else ``CLKDIVF`` is restarted (specification,
       section 11.4).
     - ``make clocking-test``: ``tb_frame_phase`` over repeated relocks with
       both divider phases forced, through the real fast-command receiver.
       It fails with the phase check removed (``+unfixed``).
   * - R2-2
     - A duplicated edge wire has different queue delays on the two boards,
       so one board held a hit in a snapshot that the other did not, and a
       track could be lost or reported twice.
     - Serious
     - A hit becomes visible at its true crossing plus the full queue range
       of 16 crossings on every board, so both boards hold identical
       snapshots. The latency from the pins is unchanged.
     - Two-board model test with different queue delays: 6,477,300
       duplicated-wire comparisons, none differing (``runs/physics``).
   * - R2-3
     - A restarted host was locked out by the sequence rule, and a lost
       reply to a reboot made every retry reboot the board again.
     - Serious
     - Session protocol with an always-accepted open request.
     - Murphi model (``make model``) and ``model/tests/test_regproto.py``.
   * - R2-4
     - The left-side outputs had no defined path for the crossing count
       taken from the fast-command lane on the right, so they could move by
       7.14 ns against the right lanes after a reset.
     - Serious
     - The left gear phase is checked against a right gear toggle, and the
       left count is loaded from a right window mark in exactly the next
       gear cycle, then checked at every later mark (section 11.5). The path
       has a routed-delay bound in the clock and reset plan.
     - ``make clocking-test``: ``tb_side_count``, which fails with the plain
       two-flop transfer (``+unfixed``). The routed delay of the path is not
       yet read from a place and route report.
   * - R3-1
     - A data lane may lead the fast-command lane by up to 17 bits, 1.2
       crossings (section 10.2), so with ``OUTPUT_LATENCY = 37`` the latency
       from that lane's last bit reached 989 to 1002 ns.
     - Serious
     - ``OUTPUT_LATENCY = 36``. Every frame write still leads its send by 3
       to 11 crossings, inside the transmitter's 2 to 14, and the worst lane
       stays below 977 ns (section 10.1).
     - Merge and readout testbenches and the top-level cases at 36. The
       input and output path figures are counted from the RTL, not measured.
   * - R3-2
     - Two tracks in one pass whose segments vote into the same bank of a
       row fill the four-entry bank queue, and the second track keeps three
       superlayers in every row, so it gives no peak. Scripted random passes
       lost 3 % of two-track and 8 % to 9 % of three- and four-track
       passes with a superlayer dead.
     - Serious
     - None yet. An eight-entry queue in distributed RAM cut the scripted
       losses to 1.3 %, 2.7 % and 4.8 %. Listed in the known issues.
     - Not covered. The physics run has mostly single-track passes and does
       not show it.
   * - R3-3
     - A noise cell in the hourglass moves two noise tuples ahead of the
       track's tuple in the ROM order, so the segment is not fitted. The
       tuple fit finds 90.85 % to 92.28 % of tracks with a superlayer dead.
     - Serious
     - None. The efficiency target is missed and listed.
     - Physics run (``runs/physics``) and section 13.4.
   * - R3-4
     - An engine starts at most 12 offers per superlayer and pass, in cell
       order, so cells at one sector edge are started late on one board and
       early on its neighbour. Six kept cells in superlayer 4 (58, 62 to 65,
       69) drop cell 69 on one board and none on the other.
     - Serious
     - None yet. Listed in the known issues.
     - Fit unit testbench, short pass of section 6.6 (shows the drop).
   * - R3-5
     - With edge segments ordered by cell, an edge track of one board shares
       a bank queue with another track at the opposite edge, whose votes go
       first. Its votes are dropped on that board only, and neither board
       reports it (scripted: 14 and 20 of 400 edge tracks with one and two
       other tracks).
     - Medium
     - None yet. The nearest-edge-first order or separate queues for the
       overlap words would remove it. Listed in the known issues.
     - Not covered.
   * - R3-6
     - The merge compares a previous track of peak ``m`` only with peaks
       ``n`` where ``m + n < 16``, so with nine peaks in both passes a repeat
       is reported again, which brings back the DR-07 case.
     - Medium
     - None yet. Listed in the known issues.
     - Not covered.
   * - R3-7
     - The fit unit drops the offers of a reset cycle in ``W0 + 3`` while
       pass ``w`` keeps its slots, and the previous pass is left unvoted but
       valid.
     - Medium
     - None yet. Listed in the known issues.
     - Not covered.
   * - R3-8
     - Offers carry hit times until ``W0 + 14`` while window ``w + 1`` is
       written from ``W0``, and four stored windows put it in the slot of
       pass ``w``'s first window. The text does not say whether the times are
       copied at ``W0``.
     - Minor
     - Text only. The hit-window testbench matches the model at ten times
       occupancy.
     - Hit-window testbench (``make hit-test``).
   * - R3-9
     - Text slips in sections 6.4, 7.6, 8.1 and 10.3, the unit holding the
       segment counts until the frame load is not named, and the 35-row
       release does not fit the 5-bit row and the candidate curvature field.
     - Minor
     - Section 10.3 corrected. The others are listed in the known issues.
     - Not covered.
