========================================
Sector Board Image: Clock and Reset Plan
========================================

1. Design
=========

The trigger path runs from one PLL, the lower-left ``EHXPLLL``, locked to the
40 MHz crossing clock. Its 560 MHz VCO gives the 280 MHz edge clock and the
80 MHz core clock. Each side has its own ``ECLKSYNCB`` and ``CLKDIVF`` in the
bank that holds its lanes, and the divider gives that side's 140 MHz gear
clock. The right side is reached through the edge clock bridge. The register
bus runs on 125 MHz from the upper-right PLL on the 25 MHz oscillator, and a
reset controller on that clock brings the trigger clocks up, checks their
phase and recovers them after a loss of the crossing clock. The rules that
the design must keep are in the specification (title "Track Segment Finder:
Specification", sections 10 and 11). This plan lists the clocks, every
crossing between them and the resets, as built in ``rtl/clocking`` and
``rtl/top/tsf_top.sv``.

2. Clocks
=========

The clocks of the image are listed below with their source and network.

==========  =========  =============================================  =============================
Clock       Frequency  Source                                         Network
==========  =========  =============================================  =============================
crossing    40 MHz     ``xclk_in`` (W2), LVDS                         lower-left PLL input, and a
                                                                      global for the presence counter
edge left   280 MHz    crossing PLL ``CLKOP``, bank 6 ``ECLKSYNCB``   bank 6 edge clock
edge right  280 MHz    ``CLKOP`` through ``ECLKBRIDGECS``, bank 3     bank 3 edge clock
                       ``ECLKSYNCB``
gear left   140 MHz    ``CLKDIVF`` of edge left                       global
gear right  140 MHz    ``CLKDIVF`` of edge right                      global
core        80 MHz     crossing PLL ``CLKOS``                         global
local       125 MHz    upper-right PLL ``CLKOP``, ``osc_25m`` (A24)   global
eth_rx      125 MHz    ``rgmii_rxc`` (D13, PCLKT1_0)                  clock pin
==========  =========  =============================================  =============================

The PLL settings and the reasons for the bridge are in section 11.1 of the
specification. The right-side route was decided on the device: nextpnr
refused the lower-left ``CLKOP`` at the bank 3 ``ECLKSYNCB`` with "Unable to
route edge clock source ... using dedicated routing" and placed and routed it
through ``ECLKBRIDGECS``. A lower-right PLL fed from ``xclk_in`` also routed,
but it would have its own VCO, reached by its reference over general routing,
and the phase check of the left side against the right needs one VCO.

3. Clock domain crossings
=========================

Every crossing between two clocks is listed below with its synchronizer, the
routed-delay bound it relies on and the largest data delay that nextpnr
reported for that pair of clocks in the run of section 6. A crossing that is
correct only within a routed delay (data taken without a synchronizer, a Gray
code or a sampled phase) gives its bound in ns, and a crossing that its
synchronizer alone makes correct has none. nextpnr reports the data path
only, so the skew between the two clock networks is not in these figures,
and minimum delays are not reported. It reports one path per pair of
clocks, so a row that shares its pair with a longer one is given the longer
figure as a bound. The row from the local to the controller reset domain is
a crossing within the local clock. Its source is cleared asynchronously by the
local reset, so the synchronizer keeps a value changing in that reset from
reaching the reset controller half changed.

===================  ===============================  =======================================  ===============================  ==============
Crossing             Signals                          Synchronizer                             Bound                            Routed max
===================  ===============================  =======================================  ===============================  ==============
crossing to local    presence count                   4-bit Gray code, two flip-flops per bit  bit-to-bit skew under one local  1.0 ns
                                                                                               cycle (8 ns)
local to core        core reset                       reset synchronizer, 3 stages             none (asynchronous assert)       2.7 ns
local to gear left   gear and infrastructure resets,  reset synchronizers, two                 none                             under 3.0 ns
                     count load enable                flip-flops
local to gear right  gear, infrastructure and         reset synchronizers, two                 none                             under 3.5 ns
                     fast-command resets, count       flip-flops
                     load enable
local to eth_rx      eth_rx reset                     reset synchronizer, 3 stages             none                             1.8 ns
local to controller  ``RELOCK_WAIT`` register         two flip-flops, value taken when two     none, one clock                  timed as local
                                                      successive samples agree                                                  paths
local to edge cells  PLL ``RST``, ``ECLKSYNCB``       sequence steps of at least               none, the cells take them        3.0 ns (left),
                     ``STOP``, ``CLKDIVF`` and DDR    8 local cycles (64 ns)                   asynchronously                   3.5 ns (right),
                     cell resets                                                                                                DDR resets
gear right to local  phase verdict, frame bit,        two flip-flops, levels held              none                             1.0 ns
                     count error                      until reset
gear left to local   probe verdict, count error       two flip-flops, levels held              none                             1.2 ns
                                                      until reset
core to local        count error                      two flip-flops                           none                             not reported
clocks to local      meter counts of the crossing,    4-bit Gray code, two flip-flops per bit  bit-to-bit skew under one local  not reported
                     core and gear clocks                                                      cycle (8 ns)
gear right to left   cycle toggle (side probe)        sampled on both left gear                above hold and below 3.57 ns     1.0 ns (fall),
                                                      edges                                    less setup, clock skew           under 1.3 ns
                                                                                               included                         (rise)
gear right to left   window mark and window number    one flip-flop at the checked             above hold and below 7.14 ns     under 1.3 ns
                     (count load)                     equal phase                              less setup and skew
gear right to left   retrain request                  register, then two flip-flops            none, the flag changes 56        1.3 ns
                                                                                               crossings before it is sampled
gear right to core   window toggle and window         two flip-flops on the toggle,            number settled within two core   3.5 ns
                     number                           number held for the window               cycles (25 ns)
gear to core         elastic buffer entries and       none, read ``EB_OFFSET``                 entry written 10.7 ns before     1.0 ns (left),
                     their lock flags                 crossings after the word's               its read (specification          under 3.5 ns
                                                      crossing (false path)                    section 10.2)                    (right)
gear to core         elastic buffer closure (lane in  two flip-flops; lock flags cleared 8     closure at the first flip-flop   not reported
                     reset or without a count)        gear cycles (57.1 ns) after it           within 7.14 ns
core to gear         output buffer entries            none, written 2 to 14                    13.0 ns, entry written at least  not reported
                                                      crossings before the read                one crossing before its read
                                                      (false path)
eth_rx to local      received frames                  asynchronous FIFO, Gray pointers         pointer bit skew under one       not reported
                                                                                               local cycle (8 ns)
local to core,       register requests and            request level and tag, two flip-flops;   19.2 ns, data held from the      not reported
gear left, gear      acknowledges                     data held until the acknowledge          request to the acknowledge
right, and back
core to local        spy buffer rows, trigger         dual-clock EBR; fields and flags         9.5 ns, fields settled a core    not reported
                     crossing, start row, status      through two flip-flops, the flags        cycle before done shows, flags
                     flags, arm echo                  moving one bit a core cycle and          one core cycle apart
                                                      the echo after them
local to core        spy arm and disarm, output       toggles and levels, two flip-flops       none                             not reported
                     enable, maxima request
local to core        ``SPY_CONTROL`` fields           none, copied with the arm toggle and     22.0 ns, two core cycles from    not reported
                     (trigger, crossings before)      held until its echo                      the arm toggle to the sample
core to local        readout count steps, maxima      toggles, two flip-flops; maxima held     one step per crossing (25 ns),   not reported
                     acknowledge, output status       from the acknowledge until the next      three local cycles
                                                      request
gear to core         lane lock flags (spy), lane      two flip-flops; errors stretched over    none                             not reported
                     error (spy trigger)              8 gear cycles (57 ns)
===================  ===============================  =======================================  ===============================  ==============

The bounds of the rows that carry data without a synchronizer are derived
below. Each is the time that the rule leaves between the launching
and the capturing edge, less 3.0 ns: 0.5 ns for the setup time of the
capturing cell (at most 0.45 ns for flip-flops, LUT RAM, EBR and I/O
registers in the grade 8 timing data of Project Trellis) and 2.5 ns for the
skew between the two clock networks, which is an assumed figure.

* Output buffer entries. The core starts a crossing every 25 ns, 0 to
  12.5 ns after the right gear domain starts an even crossing (specification
  section 11.5). The gear domain starts an odd crossing three gear cycles
  (21.43 ns) after the even one and the next even crossing four cycles later,
  so the core's odd crossings start 3.57 to 16.07 ns after the gear's. The
  core writes the entry of crossing ``x`` at the latest with the edge that
  ends its crossing ``x - 2``, and the transmitter takes it with the gear
  edge that ends the first gear cycle of crossing ``x``. The entry is
  therefore written at least 21.43 + 7.14 - 12.5 = 16.07 ns before it is
  taken for an odd ``x`` and 28.57 + 7.14 - 16.07 = 19.64 ns for an even
  one, which gives 13.0 ns.
* Register requests and acknowledges. The request fields are set one local
  cycle (8 ns) before the request rises, and the domain takes them in the
  cycle after the request has passed its two flip-flops, at least two domain
  cycles after the request rises. That is 8 + 14.29 = 22.29 ns after they
  were set in a gear domain and 33 ns in the core. The answer is set one
  domain cycle before the acknowledge rises and is taken two local cycles
  after the acknowledge arrives, at least 7.14 + 16 = 23.14 ns after it was
  set. The shortest of these, 22.29 ns, gives 19.2 ns.
* Spy buffer rows, fields and flags. The trigger crossing and the start
  row are settled a core cycle before the done flag rises, and the flags
  change one bit a core cycle, so each field and flag must reach its first
  local flip-flop within one core cycle (12.5 ns), which gives 9.5 ns. The
  ring crosses inside the EBR, and its rows are read only after done.
* ``SPY_CONTROL`` fields. The fields are written in an earlier request and
  are copied into the core domain when the arm toggle has passed its two
  flip-flops, at least two core cycles (25 ns) after the toggle was launched,
  which gives 22.0 ns.

The lock flags of an elastic buffer are written with their entries and
follow the entry rule. They change at an arbitrary time only when they are
cleared, 8 gear cycles (57.1 ns) after the buffer closes. A closure that
reaches the first synchronizer flip-flop within 7.14 ns is taken by the
second core edge after that at the latest, even when the first sample goes
metastable, so the core reads idle within 44.6 ns of the closure and no
flag clears within 12.5 ns of a read that uses it.

The two side crossings are the only ones whose timing is part of the
function. The side probe compares the left and right gear clocks and is
correct only while the toggle reaches its sampling flip-flops, clock skew
included, between the hold time and half a gear cycle less the setup time.
The routed data delays (1.0 and at most 1.3 ns) leave 2.3 ns for the skew between
the right gear network, which passes the bridge, and the left one. That skew
is not reported by nextpnr and is an assumed figure. A probe that sees mixed
samples restarts the left divider and counts the event, so a violated bound
shows as a rising count rather than as a wrong phase.

4. Reset plan
=============

The resets are listed below. Every reset is asserted asynchronously and
released through a synchronizer on its own clock, so a domain whose clock
has stopped still enters reset. The input of a reset synchronizer is a
flip-flop, a pin or primitive output, an OR of such sources or the inversion
of one of them. An OR never rises while its sources stay inactive, and a
short drop of an asserted input cannot release the synchronizer, which needs
two clock edges with its input low.

=======================  =====================================  ==========================================  ==================================================
Reset                    Asserted by                            Released                                    Clears
=======================  =====================================  ==========================================  ==================================================
controller               local PLL not locked                   3 local cycles after lock                   reset controller, clock monitor
local                    controller reset                       3 local cycles after it ends                register bus and its counters; PHY held in reset
eth_rx                   local reset, register request          3 ``rgmii_rxc`` cycles after both end       Ethernet receive
crossing PLL             clock lost, lock lost or timed out     after 256 local cycles                      PLL
DDR cells, per side      clock sequence                         with ``CLKDIVF`` reset, edge clock stopped  ``IDDRX2F``, ``ODDRX2F``, ``CLKDIVF``
infrastructure, right    clock sequence, phase retry            when the phase check starts                 phase check, count master, command receiver
infrastructure, left     clock sequence, phase retry            when the side probe starts                  side probe, count follower
infrastructure, core     not running                            3 core cycles after it ends                 core count
gear, per side           not running, register request          3 gear cycles after both end                lane receivers, sweep schedule and transmitters
core                     not running, register request          3 core cycles after both end                trigger path, register port end, core counters
trigger path hold        core reset, no count, count load       core crossing ``ORBIT_CROSSINGS - 24 +      hit windows, Hough unit and readout (section 6),
                                                                ``EB_OFFSET`` after the load                in word time
=======================  =====================================  ==========================================  ==================================================

The gear-domain register port ends and the lane registers take their side's
gear reset, and the core register port end and the trigger path counters the
core reset. The sequence that brings the clocks up and recovers them after a
loss is in section 11.3 of the specification. The controller exposes its state, the
numbers of clock losses, lock failures, late recoveries, phase retries per
side and mixed probe verdicts, and the sticky count error flags of the right,
left and core counts.

5. Gear phase and crossing count
================================

The right gear phase is accepted when the first bit of a fast-command frame
lies in bit 0 or 1 of its ``IDDRX2F`` word, and the left gear phase when it
equals the right one. Each failed check restarts that side's divider. The
count runs in the right gear domain from the fast-command frames, passes to
the left at a window mark taken one gear cycle after it was launched, and
reaches the lanes of both sides through one register stage per side, so both
sides start every crossing in the same gear cycle. The rules are in sections
11.4 and 11.5 of the specification.

Three testbenches in ``tb/clocking`` cover the faults that these checks
remove. All run the clock reset block with behavioural models of the PLL,
``ECLKSYNCB``, ``CLKDIVF`` and the edge clock bridge and a fast-command
source through repeated losses and returns of the crossing clock, and
measure the time of every window mark on both sides against the crossing it
counts. The first two use a stand-in receiver. ``tb_fcmd_relock`` uses
``fcmd_rx`` with the ``DELAYF`` and ``IDDRX2F`` models, ``LOCK_HOLD = 256``
and ``RELOCK_WAIT = 3000``, and adds a right-side ``lane_tx`` that sends a
single one at the start of every window, whose time at the pin is the output
frame start.

==================  ==========================  ============================  =============================
Testbench           Forced                      Passes with the design        Fails with ``+unfixed``
==================  ==========================  ============================  =============================
``tb_frame_phase``  right ``CLKDIVF`` phase at  right frame start and left    right frame start moves by
                    every restart, both phases  against right the same after  3572 ps (2 bits) when the
                    met                         all 8 relocks, count loaded   check always passes
                                                on the first BC0 after
                                                ``RELOCK_WAIT``
``tb_side_count``   left ``CLKDIVF`` phase at   the same                      left against right moves by
                    every restart, both phases                                3572 ps when the probe always
                    met                                                       reports equal phases
``tb_fcmd_relock``  both ``CLKDIVF`` phases at  output frame start, right     output and right frame start
                    every restart, both met,    frame start and left against  move by 3571 ps when the frame
                    real ``fcmd_rx``            right the same after all 6    bit at the check is tied to 0;
                                                relocks, every frame report   with ``+gear_ddr_reset`` the
                                                names its first bit and       ``IDDRX2F`` reset falls 100 ps
                                                comes 7 gear cycles after it  after an edge-clock edge
                                                (8 from ``Q3``), every DDR
                                                cell reset falls with the
                                                edge clock stopped
==================  ==========================  ============================  =============================

``tb_side_count`` also requests a core reset in its second lock and requires
the core count to keep running through it. With ``+core_count_reset``, which
restarts the count with the core reset as the design did before, that check
fails.

Two more testbenches use the same harness with ``fcmd_rx``. In
``tb_count_load`` the source sends an ``L1A`` in crossings 5 and 8 of every
orbit and marks every other word with its crossing and an epoch that changes
at each clock stop. The core count reads the command buffer through three
count loads (power-up and two recoveries), and before it runs the reader
steps through every address. Every word from crossing ``b + 5`` of a load in
crossing ``b`` must be read in its read crossing, and no word of an earlier
epoch and no unknown word may ever be read. ``tb_bc0_check`` sends a ``BC0``
in crossing 3 of a window after the count has run clean for an orbit and
requires the right count error flag (``CLOCK_STATUS[4]``) to be set and to
stay set.

``make clocking-test`` runs the first two, requires both to pass and requires
both ``+unfixed`` runs to fail with the movement shown.
``tb/clocking/run_tests.py`` runs all five with their fault runs in the same
way, and a fault run must print a failure that the run on the design did not. In ``tb_fcmd_relock`` the board ran 766 to 1643 crossings after the
clock returned, and the frame reports of the accepted phase came 7 gear
cycles after the word that held their first bit (1950 frames at ``Q1``, 24 at
``Q3`` after 8 cycles in the rejected phase).

6. Core schedule
================

The elastic buffers register the word they read, so the word of crossing
``x`` is held in the core cycle after each of the two reads of core crossing
``x + EB_OFFSET``. Every unit that takes read words therefore runs in word
time, which is the core count less ``EB_OFFSET`` crossings, orbit wrap
included, registered once with its phase bit and count flag. Word time thus
lags the core count by ``2 EB_OFFSET + 1`` = 9 core cycles. The hit windows
and selection, the Hough unit, the readout and the spy buffer run in word
time, and the merge unit runs on the core count itself, because its frame
writes are addressed by board crossing.

After a count load the trigger path is held in reset, in word time, until
core crossing ``ORBIT_CROSSINGS - 24 + EB_OFFSET`` (3564) of the loading
orbit. The hit windows alone would count pass ``w`` valid once they have run
for four whole windows with five whole windows of count behind them, that is
a few windows after the load. The hold makes the first window of the next
orbit the first valid pass, as sections 11.3 and 12.4 of the specification
require, and from then on the hit windows' own rule is the rule of section
11.2. The merge unit is not held, so the passes of the hold leave as frames
of invalid passes. The readout is held with the hit windows, as the model
holds it in every crossing in which the core does not read.

The pass schedule is given below in word cycles, counted from the end of
window ``w`` (``W0``, cycle 0 of window ``w + 1`` in word time), and in core
cycles, counted from the same window end on the core count (``C0``), so
``W0`` is ``C0 + 9``. The merge unit decides on a peak in the cycle after it
arrives and loads a pass into its frame by ``C0+63`` at the latest, so the
peak stream of a pass must end by ``C0+62`` (section 8.5 of the
specification).

==================================  ======================  ======================  ==========================================
Step                                Word cycles             Core cycles             Source
==================================  ======================  ======================  ==========================================
last input word of window ``w``     ``W0-2``, ``W0-1``      ``C0+7``, ``C0+8``      ``hit_segments``, taken and stored
pass flag, selection offers         ``W0`` to ``W0+15``     ``C0+9`` to ``C0+24``   ``hit_segments`` (section 6.2)
fit results of the pass             ``W0+4`` to ``W0+19``   ``C0+13`` to ``C0+28``  ``fit_unit``, engines (section 6.6)
vote window (``VOTE_START = 22``)   ``W0+22`` to ``W0+37``  ``C0+31`` to ``C0+46``  ``fit_unit`` drives the vote bus,
                                                                                    ``tsf_top`` starts the window at cycle 6
peak stream                         ``W0+46`` to ``W0+53``  ``C0+55`` to ``C0+62``  ``hough_unit``, 24 to 31 cycles after the
                                                                                    vote window start (section 7.7)
pass record at the merge port       ``W0+39`` to ``W0+54``  ``C0+48`` to ``C0+63``  ``tsf_top``, stage 1 of the record
                                                                                    pipeline
pass loaded into the frame          ``W0+52`` to ``W0+54``  ``C0+61`` to ``C0+63``  ``merge_unit`` (``load_window``)
frame of pass ``w`` written         ``W0+53`` to ``W0+60``  ``C0+62`` to ``C0+69``  ``merge_unit``, complete by ``C0+70``
                                                                                    (``FRAME_WRITE = 35``)
==================================  ======================  ======================  ==========================================

The pass record (validity, accepted segments, ``selection`` and ``bus``
drops) is written at the vote window start and moves one stage a window, so
it is steady over the whole peak stream of its pass, when the merge unit
samples it.

The readout hands its rows to the output buffers in ``readout_lanes``. The
row of crossing ``x`` comes out of the derandomizer in core crossing
``x + EB_OFFSET + 2``, waits 23 crossings in a ring and is written 7
crossings before it is sent in board crossing ``x + OUTPUT_LATENCY``, inside
the lead of 2 to 14 crossings that a transmitter allows (section 10.3 of the
specification).

7. Validation
=============

``make synth`` reads the files of ``rtl/files.f`` with ``read_slang`` and the
ECP5 cell library, and runs ``synth_ecp5``. ``make pack`` places and routes
with nextpnr on seed 1 with the side regions of ``flow/floorplan.py``, which
keep the flip-flops and logic LUTs of each side's lanes, of the command
receiver and of the count distribution within 30 columns of their device
edge, and packs the bitstream. The run and the attempts before it are
recorded in ``runs/top-pack``.

The results of that run are given below.

==============================  ==========================================
Item                            Result
==============================  ==========================================
gear right, gear left           155.8 MHz, 167.9 MHz (140 MHz)
core, local                     163.2 MHz, 139.4 MHz (80 and 125 MHz)
LUT4                            5727 (4767 logic, 264 carry, 696 RAM)
flip-flops                      4443
EBR, multipliers                0, 0
PLLs                            2 (lower left, upper right)
ports                           70 of 70 at their pins, 0 warnings
==============================  ==========================================

8. Open points
==============

The register ports of ``control_unit`` and ``clock_reset`` do not yet meet
in every signal, so ``tsf_top`` bridges two of them. The local view of each
domain reset, which ``RESET_STATUS`` shows, is rebuilt from ``running`` and
the registered reset request, in the way the reset controller forms the reset
itself. The clock meter takes its crossing-clock count from a
second presence counter, because the one of the clock monitor stays inside
``clock_reset``.

``LANE_STATUS[1]`` (training) reads 0, because ``lane_rx`` has no training
output, and ``DERAND_OCCUPANCY`` reads 0, because ``readout_unit`` has no
port for the events and rows it holds. The measured latency of section 4.8 of
the interface document is taken for every window whose last input word came
from a locked lane, not only for valid passes, which the gear domains do not
know.
