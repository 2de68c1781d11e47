12. Model
=========

The bit-exact model (``model/tsf``) runs the board crossing by crossing from
the 25 line words to the trigger and readout payloads. The testbench drives
the RTL with the same line words and events, read from a stimulus file, and
compares its output lanes with an expected-output file written by the model.

12.1 Structure
--------------

The model is split into the modules below.

===============  ===================================================================
Module           Contents
===============  ===================================================================
``generator``    tracks, noise hits and dead layers through the sector geometry
``frontend``     per-lane queues, line words, fast commands and injected lane errors
``link``         receivers, lock rule, elastic buffer entries, fast-command decoding
``trigger``      hit windows, segment finders, fit, Hough plane, merge and frames
``readout``      latency buffer, derandomizer and readout events
``board``        the crossing loop that chains them, with resets and clock loss
``stimfile``     writers and readers of the testbench files
===============  ===================================================================

12.2 Time base
--------------

Every crossing number in the model and in the files counts crossings of the
stimulus, with BC0 in every crossing that is a multiple of
``ORBIT_CROSSINGS``. The words of crossing ``x`` are those the front ends send
in crossing ``x``. The receivers handle them in crossing ``x``, and the core
reads them from the elastic buffer in crossing ``x + EB_OFFSET``. An event
(reset, clock stop, clock return, register access) happens in the crossing of
the board's crossing clock that the file names. The RTL's own skew and
pipeline delays lie within these offsets and are not modeled.

The constants below set the board's timing in the model. ``RELOCK_WAIT`` is
a register, and the cases write their value into the stimulus file. The
others belong to the sections given, and every expected-output file names the
values it was made with. The model takes all of them from one place
(``model/tsf/board.py``), and a model test compares them with the table of
section 10.1 and with the parameters of ``tsf_top``.

==================  =========  ==================================================
Constant            Section    Meaning
==================  =========  ==================================================
``RELOCK_WAIT``     11.3       crossings from clock return to the earliest BC0
``EB_OFFSET``       10         crossings from the word to its read by the core
``FRAME_WRITE``     10         crossings from the end of window ``w`` until pass
                               ``w``'s frame is complete in the output buffer
``OUTPUT_LATENCY``  10         crossings from the end of window ``w`` to the first
                               crossing of pass ``w``'s frame at the output pins
``L1_LATENCY``      9          crossings from the end of a window to its ``L1A``
==================  =========  ==================================================

12.3 Front end
--------------

Each lane keeps a queue of the hits of its wires. In every crossing the hits
of that crossing join the queue, every hit whose age would exceed 15 is
dropped and counted, and the oldest remaining hit is sent with ``AGE`` equal
to the crossing minus its true crossing. Hits of one crossing are queued in
the order of their fine bit, then address. A lane with no hit sends the idle
word. The fast-command lane carries ``BC0`` in crossing 0 of every orbit, and
the ``L1A`` of window ``w`` in crossing ``8(w + 1) + L1_LATENCY`` with ``TAG``
equal to the low 7 bits of ``w`` within the orbit (section 9.1).

The front end injects the lane errors below.

=====================  ===========================================================
Error                  Effect on the line words
=====================  ===========================================================
parity flip            one bit of one word inverted, so the word has odd parity
framing corruption     for a run of windows, the ``F`` bit of crossing 4 set to 1
                       (marker) or that of crossing 7 inverted (window number),
                       with parity kept even
silence                a run of crossings sends the all-zero word, which has even
                       parity and an ``F`` bit of 0
=====================  ===========================================================

A stopped crossing clock does not stop the front ends. The stimulus file
carries their words through a clock outage, and the board ignores them.

12.4 Board timeline
-------------------

A hit delivered by a receiver (section 4) is stored by the core under its true
crossing and is used by the two passes whose spans contain it (section 5).
Pass ``w`` runs on the stored hits of its span. The rules below decide which
passes are valid and which output slots carry frames.

**Bring-up.** The clock is present from the first crossing of the stimulus
file, and that crossing is handled as a clock return (section 11.3).

**Count load.** After a clock return in crossing ``Q``, the count is loaded in
the first crossing ``b`` that is a multiple of ``ORBIT_CROSSINGS``, with
``b - Q >= RELOCK_WAIT``, whose fast-command word has even parity and ``BC0``
set. A gear reset does not hold it back. The receivers do not run in
crossing ``b``, so the input lanes train in the interval that starts at window
``b / 8 + 64`` and lock at window ``b / 8 + 128`` at the earliest.

**Valid passes.** The core is dead during every core reset, during every clock
outage from the stop until crossing ``b + ORBIT_CROSSINGS - 24 + EB_OFFSET``
of its count load, and from the start of the file until the same crossing of
the first load. Pass ``w`` is valid when no dead interval meets the crossings
that section 11.2 names for it, ``8w - 24 + EB_OFFSET`` to
``8w + 8 + FRAME_WRITE``. An invalid pass gets no hits and its frame comes
from the trigger path with the valid flag clear. A core reset asserted in
crossing ``A`` clears every stored hit, and a hit whose word is read in
crossings ``A`` to ``R - 1`` is never stored. After a clock outage this makes
window ``b / 8 + 448``, the first window of the next orbit, the first valid
pass, as section 11.3 requires. For the reset of case ``tb_core_reset``,
asserted in crossing 7731 and released in crossing 7738, pass 962 (frame
complete in crossing 7736) is the first invalid pass and pass 970 the first
valid one.

**Gear reset.** A gear reset of one side from crossing ``A`` to ``R`` holds
that side's receivers in reset for crossings ``A`` to ``R - 1``. They train
from the first interval start at or after ``R``. Words with
``x + EB_OFFSET >= A`` are not delivered (section 4.2). The crossing count
and the fast-command receiver survive a gear reset (section 11.2), so the
commands of the reset crossings are delivered and the receiver's counters are
kept. The model is exact only when no reset edge lies within
a lane's pipeline delay before an interval start, so every case keeps its
gear reset edges at least 100 crossings away from interval starts.

**Output slots.** The frame of pass ``w`` occupies the output crossings
``8(w + 1) + OUTPUT_LATENCY`` to seven crossings later, on all eight trigger
lanes and the four readout lanes. A side sends its lanes' frame in a slot when
all of the following hold:

* the clock is present from the first crossing of the slot until
  ``OUTPUT_PATH = 2`` crossings after its last,
* the count was loaded at least ``TRIGGER_START = 20`` crossings (trigger
  lanes) or ``READOUT_START = 44`` crossings (readout lanes) before the
  slot, with no clock stop since,
* no gear reset of that side meets the slot.

Otherwise the side's lanes send no frame in that slot. From a count load
until the core has written its first whole frame they send zero, and at other
times constant idle words without framing (section 11.2). Before the first
count load the lanes carry no framing. Trigger lanes 0 to 3 and readout lanes
0 and 1 are on the left side, the others on the right. The readout row of crossing ``x`` leaves in crossing
``x + OUTPUT_LATENCY`` (section 9.5), so the slot of pass ``w`` carries the
rows of window ``w + 1``.

A frame leaves the pins 34 to 46 ns after the start of its board crossing
(section 10.1), later by the skew and delay tap of the fast-command lane, so
its last bit is out 1.4 to 2.4 crossings after the slot. A clock stop in the
first crossing after a slot cuts the frame, and a receiver sees a broken
frame there. A stop in the second crossing after a slot may or may not cut
it, so the case writer refuses a case with a stop in that crossing.

The output buffers still hold entries of an earlier run when the count loads
in crossing ``b``, so a side holds its lanes at zero until the core has
written a whole frame. Idle words would not do, because the transmitters
realign their word slots at the first count steps, and every rotation of the
idle word has even parity while one of them starts with a set bit, so the
jump can read as a frame marker. The core count starts with crossing ``b + 9`` (section 11.5) and
writes the frame of pass ``w`` from crossing ``8(w + 1) + FRAME_WRITE - 4``
(section 10.3), so the first frame written whole is that of pass
``b / 8 - 3``, which starts in crossing ``b + 20``. A readout row waits 23
crossings in the row ring of ``readout_lanes`` before it is written, and the
ring starts empty, so the first whole readout frame starts in crossing
``b + 44``.

**Readout.** The readout receives the hits delivered in each window and the
candidates of each pass while the core reads, and every ``L1A`` delivered in
that time. In every crossing in which the core does not read, the readout is
held in reset. After a count load in crossing ``b`` the core reads from the
word of crossing ``b + 5`` (section 11.5). It reads through the hold before
the first valid pass, so an ``L1A`` in that hold gets an event with
``INVALID`` set.

**Register accesses.** An access to the local or eth_rx domain succeeds when
that domain is out of reset. An access to the core or a gear domain succeeds
when the domain has its clock and ``RESET_STATUS`` shows it out of reset
(interface section 5.1), before the count load too, and completes with an
error status otherwise.

12.5 Stimulus file
------------------

The stimulus file (``stim.txt``) is plain text with one record per line and
fields separated by single spaces. A header comes first and ends with the line
``BEGIN``. Header lines may be read with ``$fgets`` and ``$sscanf``, and the
records after ``BEGIN`` with ``$fscanf`` one token at a time, since the first
token of a record gives its field count. Lines that begin with ``#`` appear
only in the header. The first line is the format name and version,
``TSF-STIM 1``.

The header holds the lines below.

===================================  ==================================================
Line                                 Meaning
===================================  ==================================================
``CASE <name>``                      case name, the folder name under ``tests/cases``
``SEED <n>``                         generator seed
``CROSSINGS <first> <stop>``         crossings ``first`` to ``stop - 1`` follow
``RELOCK_WAIT <n>``                  value of the ``RELOCK_WAIT`` register
``LOCAL_PPM <n>``                    local oscillator offset in ppm, signed
``SKEW <lane> <bits>``               static skew of a lane in bit times, lane 24 is the
                                     fast-command lane, one line per lane
``WANDER <lane> <ps> <crossings>``   slow phase drift of a lane, a triangle of the given
                                     amplitude in ps and period in crossings
===================================  ==================================================

The records follow in crossing order, each crossing described exactly once.
The events of a crossing come before its words.

=================================================  ===========================================
Record                                             Meaning
=================================================  ===========================================
``E <x> CLOCK_STOP``                               crossing clock stops before crossing ``x``
``E <x> CLOCK_RETURN``                             crossing clock present again from ``x``
``E <x> RESET_ASSERT <domain>``                    domain reset asserted in crossing ``x``
``E <x> RESET_RELEASE <domain>``                   domain reset released, running in ``x``
``E <x> ACCESS <domain>``                          one register access to the domain in
                                                   the first core cycle of crossing ``x``
``E <x> READ <domain> <address>``                  a read of the register at ``address``,
                                                   timed as ``ACCESS``
``E <x> WRITE <domain> <address> <data>``          a write of ``data`` to that register,
                                                   timed as ``ACCESS``
``I <x> <n>``                                      crossings ``x`` to ``x + n - 1`` carry the
                                                   idle word with its framing on every lane
``D <x> <n> <lane> <word> ...``                    crossing ``x`` carries the idle word except
                                                   on the ``n`` lanes listed
``W <x> <word0> ... <word24>``                     all 25 words of crossing ``x``
``END <stop>``                                     last line
=================================================  ===========================================

Words are 14-bit line words in four hex digits, bit 13 first on the line.
Register addresses are word addresses in four hex digits and register data
is written in eight. Domains are ``core``, ``gear_left``, ``gear_right``,
``local`` and ``eth_rx``. The idle word of crossing ``x`` is
``{F, 0x2AA, P}`` with ``F`` from section 3.3 for window ``x / 8`` and
position ``x mod 8``. The skew, drift and oscillator lines shape only the
analog timing of the testbench. The model ignores them, because every one of
them must leave the output words unchanged.

For an ``ACCESS`` the testbench reads a register of the domain whose value
it knows. A ``READ`` or ``WRITE`` names the register, and the model answers
it for ``IDENTITY``, ``RELOCK_WAIT`` and the readout counters ``L1A_ACCEPTS``
to ``TRUNCATIONS`` (0x380 to 0x387), and writes only ``RELOCK_WAIT``. A
written ``RELOCK_WAIT`` sets the wait of every later count load (section
11.3).

12.6 Expected-output file
-------------------------

The expected-output file (``expected.txt``) has the same layout. Its first
line is ``TSF-EXPECT 1``, then ``CASE <name>`` and one line
``CONST <name> <value>`` for each constant of section 12.2. The testbench
rejects a file whose constants differ from those of the RTL. The records are
listed below.

================================================  ==========================================================
Record                                            Meaning
================================================  ==========================================================
``L <lane> <first> <last>``                       the lane delivers words in windows ``first`` to ``last``
``T <w> <valid> <mask> <64 words>``               trigger frame of pass ``w``, lane 0 crossings 0 to 7 first
``R <w> <mask> <32 words>``                       readout payloads in the slot of pass ``w``, lane 0 first
``A <x> <domain> OK|ERROR [<data>]``              outcome of the access of crossing ``x``, with the data of
                                                  its reply for a ``READ`` or ``WRITE``
``K <lane> <parity> <framing> <losses> <addr>``   lane counters at the end of the run, lane 24 the fast command
``F <bc0> <resync> <train>``                      fast-command counters at the end of the run
``END``                                           last line
================================================  ==========================================================

Payloads are 12-bit words in three hex digits. The mask is in hex, and its
bit ``i`` is set when output lane ``i`` frames the slot (section 12.4). The
words of a lane whose mask bit is clear are written as ``000`` and are not
compared, and that lane must send idle words without framing in that slot. The frame of
pass ``w`` is compared at the output pins from crossing
``8(w + 1) + OUTPUT_LATENCY``. The counters are those of section 4.3 at the
end of the run, as the register bus reads them after the last crossing.
The reply data is in eight hex digits. It is the register's value for a
read that succeeds and 0 otherwise (interface document, section 3.2).

12.7 Cases
----------

``scripts/make_case.py`` writes each case into ``tests/cases/<name>/`` as
``stim.txt``, ``expected.txt`` and ``case.json``, which holds the seed, the
generator settings, the events and the injected errors. Every case sets
``RELOCK_WAIT = 3000``, above the recovery times of section 11.3, and starts
that many crossings before crossing 3584, so the count loads on that BC0 and
pass 896 (crossing 7168) is the first valid one. The case writer refuses a
case with an error on a lane in the sweep windows of an interval in which it
trains (section 4.1), and one with a clock stop in the second crossing after
a frame slot (section 12.4). Traffic starts 40
crossings before it, and an ``L1A`` accepts pass 899 and every 40th pass
after it unless the table says otherwise.

The case writer also refuses a ``RELOCK_WAIT`` write between a clock stop or
power-up and the count load that follows, whose effect depends on the
progress of the recovery, and a read of a readout counter less than 64
crossings after an ``L1A`` word, which the counter may not have reached yet.

A case may add bursts of clean tracks to its traffic. The tracks of a burst
lie on curvature rows two apart from a drawn first row, with phi0 uniform
over the sector and t0 in the first crossings of the span of the burst's
pass. ``case.json`` lists each burst with the peaks of the plane of its pass
and of the passes either side, as the model finds them, where the peaks of a
pass are those that leave it and those counted as peak overflow. The case
writer refuses a burst whose pass has another number of peaks than the case
names.

The cases are listed below.

=====================  ============  =============================================================
Case                   Occupancy     Contents
=====================  ============  =============================================================
``tb_smoke``           1 x           one orbit of traffic
``tb_occupancy10``     10 x          300 windows of traffic
``tb_parity_retrain``  10 x          a parity flip every 7 windows, lane 5 framing wrong for three
                                     windows and out of lock in windows 918 to 1023, lane 17
                                     silent for five crossings (DR-04)
``tb_core_reset``      10 x          core reset from crossing 7731 to 7738, core and local accesses
                                     in crossing 7738, an ``L1A`` every 20 passes, the event of
                                     pass 939 accepted before the reset and dropped by it
``tb_clock_loss``      1 x           clock stop in crossing 7653, return in crossing 7700, count
                                     load in crossing 10752, first valid pass 1792, core and local
                                     accesses during the outage
``tb_domain_resets``   10 x          resets of gear_left (crossings 7269 to 7283), local, eth_rx and
                                     gear_right (7894 to 7906), each followed by an access in its
                                     release crossing, an ``L1A`` every 20 passes
``tb_peak_overflow``   12 x          bursts of 14 tracks over a whole span give passes 904, 914 and
                                     924 planes of 17, 16 and 15 peaks, bursts of three tracks give
                                     passes 913 and 923 a few, an ``L1A`` accepts each of passes
                                     904, 914 and 924
``tb_early_l1a_5``     none          ``L1A`` words in crossings 3589 and 3709 after the power-up
                                     load, clock stop in crossing 3901, return in 4101, load in
                                     7168, ``L1A`` words in 7176 and 7296, reads of
                                     ``L1A_ACCEPTS``, ``EVENTS`` and ``INVALID_EVENTS`` after each
                                     pair
``tb_early_l1a_8``     none          as ``tb_early_l1a_5`` with ``L1A`` words in crossings 3592,
                                     3712, 7173 and 7293
``tb_relock_wait``     none          ``RELOCK_WAIT`` read, written with 6584 and read again, clock
                                     stop in crossing 3701, return in 3801, count load in 10752
                                     where the image's wait would load in 7168
=====================  ============  =============================================================
