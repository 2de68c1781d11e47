11. Clocks, resets and clock loss
=================================

All trigger clocks come from one VCO locked to the 40 MHz crossing clock. The
register bus runs from a second PLL on the local 25 MHz oscillator, so it
keeps running when the crossing clock is lost. Output timing is set in the
gear domains by a crossing count taken from the fast-command lane, and fixed
offsets in crossings lead from that count to every buffer, so the latency does
not depend on the phase in which the clocks start.

11.1 Domains and clock plan
---------------------------

The clock domains are given below.

=============  =========  ===============================================  =====================================
Domain         Frequency  Source                                           Logic
=============  =========  ===============================================  =====================================
core           80 MHz     crossing PLL (lower left), 40 MHz reference      hit windows to output framing
edge           280 MHz    crossing PLL through ECLKSYNCB, per side         IDDRX2F and ODDRX2F only
gear           140 MHz    CLKDIVF of the edge clock, per side              gearboxes, alignment, buffer writes
local          125 MHz    local PLL (upper right), 25 MHz oscillator       register bus, counters, monitor
eth_rx         125 MHz    PHY receive clock                                RGMII receive
crossing       40 MHz     input pin                                        presence counter
=============  =========  ===============================================  =====================================

The two PLLs are set as below. The crossing PLL feeds back from CLKOP, so
CLKOP is phase locked to the crossing clock. CLKOS has the same coarse phase
(``CPHASE``) as CLKOP, so a core edge falls on every crossing-clock edge.

==================  ==============================  ==============================
Parameter           Crossing PLL                    Local PLL
==================  ==============================  ==============================
Site                ``EHXPLL_LL`` (X2/Y94)          ``EHXPLL_UR`` (X125/Y4)
Reference pin       ``xclk_in``, W2, LLC_GPLL0T_IN  ``osc_25m``, A24, URC_GPLL1T_IN
``CLKI_DIV``        1                               1
``CLKFB_DIV``       7                               5
``FEEDBK_PATH``     ``CLKOP``                       ``CLKOP``
``CLKOP_DIV``       2 (280 MHz, edge)               5 (125 MHz, local)
``CLKOP_CPHASE``    1                               2
``CLKOS_DIV``       7 (80 MHz, core)                disabled
``CLKOS_CPHASE``    1                               -
VCO                 560 MHz                         625 MHz
Phase detector      40 MHz                          25 MHz
``PLLRST_ENA``      enabled                         disabled
==================  ==============================  ==============================

The VCO is ``f_in / CLKI_DIV * CLKFB_DIV * CLKOP_DIV``. Both PLLs lie within
the limits that the Trellis PLL calculator (``ecppll``) applies: 8 to 400 MHz
in and out, 3.125 to 400 MHz at the phase detector and 400 to 800 MHz at the
VCO. The parameter names and defaults are those of the ``EHXPLLL`` cell in the
Yosys ECP5 library. nextpnr derives 280, 80, 140 and 125 MHz constraints for
the edge, core, gear and local nets from the 40 and 25 MHz constraints on the
two input pins.

The edge clock of each side drives an ``ECLKSYNCB`` in the bank that holds
all of that side's lanes (bank 6 on the left, bank 3 on the right), and a
``CLKDIVF`` (``DIV = "2.0"``) makes the gear clock from it. The lower-left
PLL cannot reach the bank 3 ``ECLKSYNCB`` over dedicated edge routing, and
nextpnr refuses the direct connection. Its ``CLKOP`` therefore crosses the
device through an ``ECLKBRIDGECS``. A lower-right PLL fed from the same pin
also places and routes, but its reference would reach it over general
routing, and its VCO would not be the VCO of the left side, so the two gear
clocks would have no fixed phase. The bridge was chosen, so both sides run
from one VCO and section 11.4 can compare their phases. ``make
edge-clock-trial`` repeats the decision.

11.2 Domain resets
------------------

Each domain has its own reset, released synchronously to its clock. The
observable effect of a reset of one domain alone is fixed below, and the
model follows it.

* Core reset. The trigger path from the elastic buffer read port to the
  output buffer write port is cleared, and hits read from the buffers while
  the core is in reset are lost. Pass ``w`` is valid when the core runs
  without reset from crossing ``8w - 24 + EB_OFFSET``, in which it reads the
  first word that can hold a hit of its span, to crossing
  ``8w + 8 + FRAME_WRITE``, in which its frame is complete. After a release
  in crossing ``R`` the first valid pass is therefore
  ``w = ceil((R + 24 - EB_OFFSET) / 8)``. Invalid passes send frames without
  candidates and with the invalid flag set (section 8), and the merge unit
  has no previous pass for the first valid pass. The frame writers and the
  output buffers run from the core count, which the reset leaves alone, so
  the trigger and readout lanes keep their frames and window numbers through
  the reset, the readout lanes with idle rows (section 9.10).
* Gear reset of one side. The receivers of that side train again by the rule
  of section 4.1. That side's output lanes send no frames until the reset
  ends, only constant idle line words without framing (the line word
  ``0x0555`` with ``F`` clear, payload ``0x2AA`` and ``P`` set, at the lane's
  word alignment). They resume with the first frame slot that starts in or
  after the release crossing, at the same latency (section 12.4).
* Local reset. The register bus and its counters restart. A loss of lock of
  the local PLL resets the reset controller with the local domain, and the
  trigger clocks then recover as in section 11.3.
* eth_rx reset. Received frames are discarded until it ends.

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset or without clock completes with an error status
in bounded time (interface document).

The crossing counts of both sides and of the core (section 11.5), the gear
phase checks and the fast-command receiver belong to the clock
infrastructure. They are reset only by the clock sequence of section 11.3,
never by a gear or core reset. The following therefore survive a gear reset
of either side: the crossing count, the fast-command lane with its lock, its
counters and the commands it delivers (a gear reset of the right side loses
no ``L1A``), and the core. This is how a side resumes at the same latency
after its gear reset, and why a core reset moves no pass boundary. The reset
controller runs on the local clock with a reset of its own, taken from the
lock of the local PLL.

``RESYNC`` is counted and has no other action. The board keeps no state
that a resynchronization would have to realign: the crossing count is
loaded once per lock and checked against every later ``BC0``, the elastic
buffers and the trigger path work on a fixed schedule from that count, and
every pass and readout event is keyed to its window number. An action would
add a case to the pass validity rule without removing any hazard.

11.3 Clock loss and recovery
----------------------------

When the crossing clock stops, the presence counter stalls, the clock monitor
flags the loss and counts it, the core, edge and gear domains are held in
reset, and the register bus keeps running on the local oscillator. All output
lanes stop.

The monitor declares the clock lost when its Gray-coded presence count has
not moved for 16 local cycles (128 ns), and present again after 8 further
counts. From then on the board counts ``RELOCK_WAIT`` (a register) in
crossings, starting at 9 for the counts that the monitor has already seen,
and meanwhile recovers as follows:

1. The crossing PLL is held in reset for 256 local cycles, released, and
   must report lock for 256 consecutive local cycles. A lock that does not
   come within 2\ :sup:`20` local cycles is counted and the PLL is reset
   again.
2. The right side runs the edge clock sequence: ``STOP`` is raised at the
   ``ECLKSYNCB``, two cycles later the ``CLKDIVF`` reset and the reset of the
   side's ``IDDRX2F`` and ``ODDRX2F`` cells rise, and 8 cycles after ``STOP``
   they fall while the edge clock is still stopped. ``STOP`` falls 9 to 23
   cycles later
   (a pseudo-random extra wait, section 11.4), and the side's clock
   infrastructure leaves reset 8 cycles after that. Every step is counted in
   local cycles.
3. The fast-command lane locks without a count on its frame marker and
   window numbers (section 4.1), and the right gear phase is checked
   (section 11.4). A failed check, or no verdict within 2\ :sup:`17` local
   cycles, repeats step 2.
4. The left side runs the same sequence and its phase is checked against the
   right gear clock (section 11.4). A failed check repeats step 4.
5. The core, both gear domains and the count distribution leave reset.

The count may be loaded once ``RELOCK_WAIT`` has been counted. The board's
crossing count is then loaded on the first ``BC0`` that the fast-command
receiver delivers. ``RELOCK_WAIT`` must be longer than the recovery above.
When it is, the count loads on the first ``BC0`` at least ``RELOCK_WAIT``
crossings after the clock returned, or one crossing earlier, because the
monitor's view of the return is uncertain by one crossing. When the recovery
ends after the wait, the event is counted, and the load takes the next
``BC0``. The input lanes train in the first training interval after that
``BC0``, and the first valid window after recovery is the first window of
the next orbit. Passes before it are handled as after a core reset. The
readout runs from the start of the core count, so every ``L1A`` of that orbit
gets an event with ``INVALID`` set (section 9.10). Because
every latency is set by fixed offsets from the crossing count, the board
resumes at the same latency without reconfiguration.

The PLL lock time and the fast-command training time are not known from
silicon, so the ``RELOCK_WAIT`` needed on a board is unknown. In the clocking
testbenches the board runs 211 to 595 crossings after the clock returns with
the stand-in command receiver and ``LOCK_HOLD = 64``, and 766 to 1643
crossings with ``fcmd_rx`` and ``LOCK_HOLD = 256``, retries included. Every
right-side retry trains the command lane again, which takes about 400
crossings. The testbench cases use ``RELOCK_WAIT = 3000`` (section 12.7).
The register is reset to the top-level parameter ``RELOCK_WAIT``, 4000
crossings (100 us) in the image.

At power-up the count starts only once the local PLL has locked and the
monitor has seen the crossing clock.

11.4 Gear phase
---------------

A crossing is 14 bits and a gear cycle 4, so two crossings take 7 gear cycles
(28 bits). ``CLKDIVF`` starts on either edge of the edge clock after each
release, and the two gear phases differ by half a gear cycle (2 bits). In one
phase gear edges fall on the starts of even crossings, in the other on the
starts of odd ones. The core clock and the crossing-clock phase repeat every
crossing, so they look the same from both gear phases and cannot tell them
apart. Only a reference that repeats every two crossings can, and the board's
only such reference is the frame of the fast-command lane, which starts on an
even crossing.

The right gear phase is accepted when the first bit of a fast-command frame
lies in bit 0 or 1 of its ``IDDRX2F`` word (bit 0 is ``Q0``, the earliest).
The position must be the same in four consecutive frames. A restart of
``CLKDIVF`` moves it by two bits, so exactly one of the two divider phases
passes. The output gearboxes start every even crossing on a gear edge, so an
output frame then starts a fixed number of bits after the fast-command frame
at the input pins, after every relock. The fast-command receiver reports the
position with every frame start (``frame_bit`` of ``fcmd_rx``).

The left gear phase is measured against the right gear clock. A right
gear-domain flip-flop toggles in every gear cycle, and the left side samples
it on both edges of its gear clock. With equal phases the two samples of a
left cycle agree, with opposite phases they differ. After 8 settling cycles
64 cycles are counted: all agreeing passes, all differing or a mix fails and
restarts the left ``CLKDIVF``. The measurement is clean only while the delay
from the toggle to the sampling flip-flops, including the skew between the
two gear clocks, lies between the hold time and half a gear cycle (3.57 ns)
less the setup time. The bound is listed in the clock and reset plan.

Because the restart may release ``STOP`` in a fixed relation to the edge
clock when the crossing clock and the oscillator are in a simple ratio, the
start step of each restart lasts 1 to 15 extra local cycles chosen by a
4-bit LFSR. The controller counts the retries of each side and the mixed
left verdicts.

11.5 Crossing count
-------------------

The board's crossing count runs in the right gear domain from the
fast-command lane. Every gear cycle has a pair phase of 0 to 6, and pair
phase 0 is the cycle whose ``IDDRX2F`` word holds the first bit of an even
crossing of the fast-command lane (phase 3 holds the first bit of the odd
one). The receiver reports a frame start ``FRAME_LATENCY = 7`` gear cycles
after that cycle when the first bit lies in ``Q0`` to ``Q2``, and 8 cycles
after it when the bit lies in ``Q3``, because the gearbox then completes the
word one cycle later. The phase check of section 11.4 accepts only ``Q0`` and
``Q1``, so the count always sees 7. On the load, the pair phase and the
crossing number follow from that latency, and later frame starts and every
``BC0`` are checked against the count. A mismatch sets a sticky error flag.

The count reaches the lanes of each side through one register stage, so every
lane sees crossing ``x`` start one gear cycle after pair phase 0 (even ``x``)
or 3 (odd ``x``) of the right count. The lanes get ``count_step`` in the first
gear cycle of every crossing and ``board_crossing`` (window number modulo 128
and crossing within the window) with it.

The left count is loaded from the right one. At pair phase 0 of every window
the right side raises a window mark for one cycle and holds the window number
for the whole window. Once the left phase equals the right phase, the left
side takes the mark in exactly the next gear cycle, so the left count is
loaded at a window boundary with the same pair phase as the right count, and
later marks are checked against it. The path must stay within one gear cycle
(7.14 ns) less setup and skew and above the hold time. The left lanes then
start every crossing in the same gear cycle as the right lanes.

The core count is loaded from the right window toggle through a two-flop
synchronizer, with the window number held for the whole window. The core
starts its crossing ``8w + 1`` in the cycle after it sees the toggle of window
``w``, so its crossings start 0 to 12.5 ns after those of the right gear
domain, and a core crossing has a phase bit (0 in its first core cycle, 1 in
its second) at every unit whose work is per crossing. Later toggles are
checked with a tolerance of one core cycle. The elastic buffers and the output
buffers cover this offset (section 10).

After a count load in crossing ``b`` the right count runs from crossing
``b + 2``, because the frame start that loads it is reported two crossings
after the first bit of the ``BC0`` word. The first window toggle is therefore
that of window ``b / 8 + 1``, and the core count starts with crossing
``b + 9`` (``CORE_START``). The core reads from the word of crossing
``b + 5``, and section 12.4 derives the first output frames from it.
