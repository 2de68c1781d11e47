4. Lane receivers
=================

Each of the 25 receivers (24 input lanes and the fast-command lane) has a
DELAYF, an IDDRX2F on its side's edge clock and a gearbox from 4 to 14 bits
with a bit-slip position, in the gear domain. It delivers one line word per
crossing with its parity checked, tracks the frame, and writes the hit words
into an elastic buffer that the core reads at a fixed offset.

4.1 Lock
--------

A lane is either training or locked. Lock is decided on frame boundaries only,
so that the model can follow it word for word from the line words alone.

* Training runs in intervals of 64 windows that start at windows whose number
  is a multiple of 64. The delay sweep and the bit-slip search must finish
  within one interval. A lane that ends an interval with its last two frames
  clean (marker present, window numbers consecutive and equal to the board's
  own count) is locked from the first window of the next interval.
* A locked lane whose frame is wrong in two consecutive windows (marker
  missing, or window number not the board's own) loses lock at the end of the
  second such window and trains from the next interval start.
* A word with odd parity does not by itself break lock. It is discarded,
  counted and read as idle.
* Every lane is training after a reset of its gear domain, after a ``TRAIN``
  command, and after the crossing clock returns.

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
