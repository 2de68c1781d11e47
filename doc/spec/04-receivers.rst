4. Lane receivers
=================

Each of the 25 receivers (24 input lanes and the fast-command lane) has a
DELAYF, an IDDRX2F on its side's edge clock and a gearbox from 4 to 14 bits
with a bit-slip position, in the gear domain. It delivers one line word per
crossing with its parity checked, tracks the frame, and writes the hit words
into an elastic buffer that the core reads at a fixed offset.

Input lanes 0 to 11 are on the left side and lanes 12 to 23 and the
fast-command lane on the right side (pin and bank plan).

4.1 Lock
--------

A lane is either training or locked. Lock is decided on frame boundaries only,
so that the model can follow it word for word from the line words alone.

* Training runs in intervals of 64 windows that start at windows whose number
  is a multiple of 64. The delay sweep, the bit alignment and the frame
  search take windows 0 to 55 of the interval (``SWEEP_WINDOWS = 56``). A
  training lane is locked from the first window of the next interval when
  none of its frames in windows 56 to 63 of the interval is wrong and its
  frames in windows 62 and 63 are clean.
* A locked lane whose frame is wrong in two consecutive windows (marker
  missing, or window number not the board's own) loses lock at the end of the
  second such window and trains from the next interval start.
* A word with odd parity does not by itself break lock. It is discarded,
  counted and read as idle.
* Every lane is training after a reset of its gear domain, after a ``TRAIN``
  command, and after the crossing clock returns.

The frame of window ``w`` is the ``F`` bits of its eight words. It is clean
when all eight words have even parity and their ``F`` bits equal the frame of
section 3.3 for the board's window ``w``. It is wrong when at least one word
of even parity has an ``F`` bit that differs from that frame. The ``F`` bit of
a word with odd parity is ignored, so a frame that holds a parity error is
neither clean nor wrong. Such a frame keeps a locked lane locked, and in one
of the last two windows of an interval it keeps a training lane training for
another interval. A dead frame, eight all-zero words, is wrong, because its
marker bits are 0.

The sweep looks at the line through delay taps that the line words do not
determine, so the rule above cannot follow a training lane through windows 0
to 55. There a dead line looks clean to the parity scan, and a parity error,
a wrong frame or a stretch of silence can move the chosen tap or make the
sweep fail, after which the lane stays unlocked until the next interval.
The model therefore follows the RTL word for word only when every frame of a
training lane in windows 0 to 55 of its interval is clean. A testbench
stimulus must not put a parity error, a framing error or silence on a lane
in those windows of an interval in which it trains. The model lists every
frame that breaks this (``swept_errors``), and the case writer refuses such
a case. The schedule of section 4.5 frames a lane with a clean line by
window 52, so from window 56 on the RTL checks every frame as the rule
requires.

A receiver that leaves reset, or whose side starts running after a count load
(section 11.3), waits for the first interval start at or after the first
crossing in which it runs with a loaded count. A receiver that loses lock in
the last window of an interval trains in the interval that follows at once.

A ``TRAIN`` command received in window ``w`` takes effect at the first
interval start at or after window ``w + 2``, so that every input lane sees it
before its interval begins whatever its skew. Every input lane, locked or
not, trains in that interval. Until then a locked lane stays locked and
delivers its words. The fast-command lane is not retrained by ``TRAIN``.

The fast-command lane is locked from the crossing in which the count is loaded
(section 11.3) and then follows the same rules as an input lane. A command is
acted on only when its word is delivered, that is when the lane is locked and
the word has even parity.

4.2 Elastic buffer
------------------

The buffer of each lane holds 16 entries (two windows). A locked receiver
writes every crossing's word, valid or not, at the address given by bit 0 of
its window number and its crossing within the window, together with the full
3-bit window number and a lock flag. A word with bad parity is written as
idle. A training receiver writes idle entries with the lock flag clear at the
board's own crossing count. The core reads the entry of its own crossing count
minus ``EB_OFFSET``. An entry whose stored window differs from the one being
read, or whose lock flag is clear, is read as idle, so a stale word never
becomes a hit. Seen from the core, the word of crossing ``x`` is delivered
exactly when the lane is locked in the window of ``x`` by the rule of
section 4.1.

``EB_OFFSET`` is derived in section 10 from the worst lane skew and the
crossing uncertainty. It sets the latency through the buffer alone, which is
therefore identical on every board and after every reset.

The window number that a locked receiver writes is its own window count, set
when it locks and advanced at every frame boundary. It is not taken from the
``F`` bits of the current frame, which arrive only with crossings 5 to 7.
The words of a wrong frame in a locked window are therefore delivered like
any other word.

The 16 lock flags of each lane are flip-flops, written together with their
entries. A receiver that is held in reset or has no count writes nothing and
closes its buffer. The core reads every entry as idle while the buffer is
closed, and the flags are cleared once the core has seen the closure (clock
and reset plan, section 3). The buffer opens again when the flags are
clear and the receiver runs with a count. Every flag is therefore clear
when the count is loaded, no entry written before the load is read, and
every entry written after it is read in its own read crossing. Without the
clear, an entry written before a gear reset would carry a matching window
number again eight windows later and would be read as a hit.

A gear reset is asserted in crossing ``A`` when the first read that finds
the buffer closed is a read of crossing ``A``. It removes every word with
``x + EB_OFFSET >= A``, and words read before ``A`` are kept.

4.3 Counters
------------

Each receiver counts the events below. Every counter counts only while its
lane is locked, because the delay sweep of a training lane sees errors that
depend on the analog delay taps and cannot be predicted from the line words.
The counters are in the gear domain, so the gear reset of their side clears
them, and so does a clock outage. The counters of the fast-command receiver
belong to the clock infrastructure (section 11.2), and only a clock outage
clears them.

==================  ======================================================================
Counter             Event
==================  ======================================================================
``parity``          a word with odd parity
``framing``         a wrong frame (section 4.1), counted once per window
``lock_losses``     a loss of lock after two consecutive wrong frames
==================  ======================================================================

A hit word that the core reads with an address at or above the lane's wires
per lane (section 2.2) is discarded and counted per lane (``bad_address``) in
the core domain, and the core reset clears that count. The hit windows count
it, so a bad address read while they are held dead, as in the hold after a
count load (section 12.4), is discarded without a count.

The fast-command receiver counts the commands below in addition.

==================  ======================================================================
Counter             Event
==================  ======================================================================
``bc0_mismatch``    ``BC0`` set in a crossing that is not crossing 0 of the board's orbit
``resync``          every ``RESYNC``
``train``           every ``TRAIN``
==================  ======================================================================

4.4 Fast commands
-----------------

An ``L1A`` delivered in crossing ``x`` accepts window
``floor((x - L1_LATENCY) / 8) - 1``, which ended exactly ``L1_LATENCY``
crossings before ``x`` when the command is sent in the intended crossing. The
``L1A`` and its ``TAG`` go to the readout, which checks and counts them
(section 9). A ``BC0`` that arrives while the count is loaded only checks the
count. ``RESYNC`` is only counted (section 11.2).

4.5 Delay sweep
---------------

Each side has one sweep schedule (``sweep_sequencer``) for its twelve input
lanes, and the fast-command receiver has one of its own. The schedule starts
``ARRIVAL_LIMIT + 1`` crossings into the first window of an interval, once
every lane has checked its frame of the window before, and only when the
count already ran at the interval start. The command lane without a count
starts its schedule at once after a failure instead. A lane joins a schedule
when it is unframed or when its last interval ended without a lock, and then
restarts its gearbox and loads tap 0. Lanes that do not join are not
disturbed. The steps are given below in gear cycles.

=========  ============  ====================================================================
Step       Gear cycles   Action
=========  ============  ====================================================================
Sweep      16 x 63       point ``k`` samples at tap ``8k``: taps move in cycles 0 to 15, the
                         parity scan is cleared in cycle 23, turns until cycle 54 and is
                         judged from cycle 55, one lane a cycle
Decide     16            the last judgements end, and every lane receives the middle of its
                         widest run of clean points that keep one bit phase
Return     241           the taps walk down from 120, and every lane stops at that middle
Slip       14            the gearbox drops one bit a cycle until the word boundary lies on
                         the clean phase of that run
Confirm    63            the word parity must stay clean from cycle 23 to cycle 56
Search     64            the frame marker must appear
=========  ============  ====================================================================

A point lasts nine gearbox periods of 7 cycles, so every dwell ends with the
gearbox in the same state, and the sequencer names each bit phase by the
number of bits that aligns it. The run tracker of the sequencer keeps the run
state of its lanes in distributed RAM and judges one lane a cycle, so a lane
holds only its 14-bit parity scan, its target and its phase. The schedule
lasts 1,406 gear cycles (50.2 windows) from a start 3 crossings into the
interval, so a lane with a clean line is framed from window 52 at the
latest. In the link testbench every lane was framed 48.9 windows after the
start. A lane fails, and stays unframed until the next start, when no point
is clean, when the confirm step sees a parity error or when the search finds
no marker.
