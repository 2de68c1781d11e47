======================================
Track Segment Finder: Interface
======================================

1. Design
=========

The sector board image is seen from outside through its pins and through a
register bus. The trigger and readout lanes follow the line format of the
specification (title "Track Segment Finder: Specification"). Everything else
is reached from one host program over gigabit Ethernet, where a UDP request
protocol carries single 32-bit register accesses and a reboot request to the
control unit. The control unit runs in the local clock domain on the 25 MHz
oscillator and stays reachable while the crossing clock is lost.

The protocol executes every request at most once. A host opens a session
with an OPEN request, which the board always accepts, and every other request
carries both session numbers and a sequence number. The board executes only
the next number of the current session, answers a repeat of the last one from
a stored reply, and refuses requests of any other session. After a reset the
board has no session and stays silent for a quiet time, so no request sent
before the reset can execute after it. The rules were checked with Murphi models
before the RTL was written (section 6).

2. Ports
========

The top level ``tsf_top`` has the ports below. Every LVDS port is one pair,
constrained on its P pin. The package pins and banks are given in the
generated pin and bank plan (title "Track Segment Finder Sector Board Image:
Pin and Bank Plan").

=====================  =====  ========  ==================================================
Port                   Dir    Standard  Function
=====================  =====  ========  ==================================================
``lane_in[23:0]``      in     LVDS      input lanes, 560 Mb/s, lanes 0 to 11 on the left,
                                        12 to 23 on the right
``fcmd_in``            in     LVDS      fast-command lane, 560 Mb/s, right side
``xclk_in``            in     LVDS      40 MHz crossing clock, crossing PLL reference
``trig_out[7:0]``      out    LVDS      trigger lanes, 0 to 3 on the left, 4 to 7 on the
                                        right
``ro_out[3:0]``        out    LVDS      readout lanes, 0 and 1 on the left, 2 and 3 on the
                                        right
``rgmii_rxc``          in     LVCMOS33  RGMII receive clock, 125 MHz from the PHY
``rgmii_rx_ctl``       in     LVCMOS33  RGMII receive control
``rgmii_rxd[3:0]``     in     LVCMOS33  RGMII receive data
``rgmii_txc``          out    LVCMOS33  RGMII transmit clock, 125 MHz local clock
``rgmii_tx_ctl``       out    LVCMOS33  RGMII transmit control
``rgmii_txd[3:0]``     out    LVCMOS33  RGMII transmit data
``mdc``                out    LVCMOS33  PHY management clock, held low
``mdio``               inout  LVCMOS33  PHY management data, released
``phy_resetn``         out    LVCMOS33  PHY reset, low while the local domain is in reset
``phy_intn``           in     LVCMOS33  PHY interrupt, not used
``osc_25m``            in     LVCMOS33  25 MHz oscillator, local PLL reference
``flash_csn``          out    LVCMOS33  configuration flash chip select, low active
``flash_mosi``         out    LVCMOS33  flash data to the flash
``flash_miso``         in     LVCMOS33  flash data from the flash
``flash_wpn``          out    LVCMOS33  flash write protect, low while ``FLASH_CONTROL[0]``
                                        is clear
``flash_holdn``        out    LVCMOS33  flash hold, held high
``programn_out``       out    LVCMOS33  pulls the device's PROGRAMN low to reconfigure,
                                        released otherwise (open drain)
``geo_addr[4:0]``      in     LVCMOS33  geographic address, the sector number 0 to 23
``led[3:0]``           out    LVCMOS33  status LEDs (section 4.3)
=====================  =====  ========  ==================================================

The PHY runs from its strap settings with its internal delays on both RGMII
clocks, so the board sends data edge-aligned with ``rgmii_txc`` and samples
received data on both edges of ``rgmii_rxc`` without a delay of its own. The
flash clock leaves through ``USRMCLK`` and has no user pin. It runs at
31.25 MHz (local clock divided by 4) in SPI mode 0. Between the 32-bit words
of a transfer the clock may stay high for one or more bit times with
``flash_csn`` low.

3. Register protocol
====================

3.1 Transport
-------------

The board answers ARP requests for its IPv4 address and takes UDP datagrams
sent to its address and port. It replies to the source address and port of
each request. The addresses follow from the sector number ``s`` read from
``geo_addr`` at the end of the local reset.

==============  ==============================  ===================================
Item            Value                           Register
==============  ==============================  ===================================
MAC address     ``02:54:53:46:00:s``            ``BOARD_MAC_HIGH``, ``BOARD_MAC_LOW``
IPv4 address    ``10.0.0.(64 + s)``             ``BOARD_IP``
UDP port        50000                           ``BOARD_PORT``
==============  ==============================  ===================================

Frames with a bad FCS, datagrams with a bad IPv4 or nonzero wrong UDP
checksum, and IPv4 fragments are dropped and counted. The board sends every
reply with both checksums. It has no ICMP.

3.2 Packet format
-----------------

Every request and every reply is a UDP payload of exactly 24 bytes. Fields
are big-endian, byte 0 is sent first, and every address is the word address
of a 32-bit register. The request is laid out as below.

=====  =====  ================  ==================================================
Byte   Bits   Field             Meaning
=====  =====  ================  ==================================================
0      8      ``VERSION``       1
1      8      ``OPCODE``        operation (table below), bit 7 clear
2-3    16     ``SEQUENCE``      number of the request in its session, 0 in OPEN
4-7    32     ``HOST``          host session number, nonzero
8-11   32     ``BOARD``         board session number, 0 in OPEN
12-15  32     ``ADDRESS``       register word address
16-19  32     ``DATA``          write data, RMW set bits, REBOOT key
20-23  32     ``MASK``          RMW mask, 0 otherwise
=====  =====  ================  ==================================================

The reply is laid out as below. It repeats the request's header, so the host
can match it.

=====  =====  ================  ==================================================
Byte   Bits   Field             Meaning
=====  =====  ================  ==================================================
0      8      ``VERSION``       1
1      8      ``OPCODE``        the request's opcode with bit 7 set
2-3    16     ``SEQUENCE``      the request's sequence number
4-7    32     ``HOST``          the request's host session number
8-11   32     ``BOARD``         the request's board session number, or in an OPEN
                                reply the session number that the board assigned
12-15  32     ``ADDRESS``       the request's address
16-19  32     ``DATA``          read data, the old value for RMW, ``IDENTITY`` for
                                OPEN, 0 otherwise
20     8      ``STATUS``        result (table below)
21-23  24     zero
=====  =====  ================  ==================================================

The opcodes are given below.

======  ==========  ==============================================================
Code    Name        Operation
======  ==========  ==============================================================
0x01    ``OPEN``    start a session (section 3.3)
0x02    ``READ``    read the register at ``ADDRESS``
0x03    ``WRITE``   write ``DATA`` to the register at ``ADDRESS``
0x04    ``RMW``     replace the bits set in ``MASK`` by those of ``DATA``, atomically
0x05    ``REBOOT``  reconfigure from the flash, if ``DATA`` is ``0x52424F54``
======  ==========  ==============================================================

The status codes are given below. Every status but ``SESSION`` belongs to an
executed request, which used up its sequence number, and an error status
means that the operation had no effect.

======  ============  ==============================================================
Code    Name          Meaning
======  ============  ==============================================================
0       ``OK``        done
1       ``SESSION``   not executed, because the request is not in the current session
2       ``OPCODE``    unknown opcode
3       ``ADDRESS``   no register at the address
4       ``ACCESS``    write to RO, read of WO, RMW of a register that is not RW
5       ``RESET``     the register's domain is in reset (section 5.1)
6       ``NOCLOCK``   the register's domain has no clock (section 5.1)
7       ``BUSY``      the resource is in use (sections 5.4 and 5.5)
8       ``ARGUMENT``  wrong REBOOT key, or a refused flash command
======  ============  ==============================================================

A packet of another length or another version, with bit 7 of the opcode
set, or an OPEN with host number 0 is malformed. It is dropped and counted, and gets no reply.

3.3 Sessions
------------

The host draws a fresh random host session number for every OPEN attempt
and repeats the identical OPEN until a reply carries that number. The board
answers every well-formed OPEN outside its quiet time. If the OPEN carries
the host number of the current session, the board answers with the current
board number and changes nothing, so a late copy of an OPEN does not disturb
its own session. Any other OPEN ends the current session and opens a new
one. The board number of the new session is the next value of a 32-bit
counter that restarts at 1 with every local reset and skips 0, the expected
sequence number becomes 0, and the stored reply is discarded.

A late OPEN of an earlier host thus takes the board from the current host,
whose next request is refused with ``SESSION``. This is the price of
accepting an OPEN from a restarted host, which the board cannot tell from a
late one. No request executes twice because of it.

3.4 Board rule
--------------

The board takes one request at a time and decides by its state and the
request's fields, as below. Here ``e`` is the expected sequence number, and
"stored" is the request that was executed last.

=======================================  ================================  ============  =====================
Request                                  Action                            Reply         Counter
=======================================  ================================  ============  =====================
any, in the quiet time or after REBOOT   dropped                           none          ``DROP_QUIET``
malformed                                dropped                           none          ``DROP_MALFORMED``
OPEN with the current host number        none                              OPEN reply
other OPEN                               new session (section 3.3)         OPEN reply    ``SESSIONS_OPENED``
not in the current session               refused                           ``SESSION``   ``REFUSED_SESSION``
sequence ``e``, at most 65535            executed, stored, ``e`` advanced  its reply
sequence ``e - 1``, equal to the stored  none                              stored reply  ``REPLAYS``
sequence ``e - 1``, differing            dropped                           none          ``DROP_CONFLICT``
other sequence                           dropped                           none          ``DROP_SEQUENCE``
=======================================  ================================  ============  =====================

A session ends after request 65535, because sequence numbers do not wrap.
The host must open a new session before then.

The engine takes a request through four steps, with no bypass between them.
Check reads the session state and decides by the table above. Execute
performs the register access. Commit writes the stored reply and the
session state, and hands the reply to the transmitter. Two stalls keep the
steps equal to the table applied to one request after the other. Check waits
while an earlier request is in execute or commit, so it never reads session
state that is about to change. Commit waits while the transmitter sends a
frame, because that frame may be read from the stored reply. One request
waits at check and one more in a queue, and a request that finds both taken
is dropped and counted in ``DROP_BUSY``. A host that waits for each reply
never fills them.

3.5 Quiet time
--------------

After every local reset, power-up and reboot included, the board drops every
request for ``QUIET_CYCLES`` = 2\ :sup:`27` local cycles (1.07 s) and sends
nothing but ARP replies. The quiet time must cover two packet lifetimes in
the network, and the board is specified for networks that deliver or lose
every packet within 0.5 s.

One lifetime removes every packet sent before the reset. The second is
needed because the host can take a reply that the board sent to its OPEN
before the reset, while its own repeat of that OPEN, sent after the reset,
is still in flight. The board counter restarts at 1, so that repeat could reopen
the session that the host holds, with expected sequence 0, after a newer
session had been opened, and a request of that older session would execute.
The host stops repeating the OPEN within one lifetime of the reset, so the
repeat is gone by the end of the second (section 6.3).

3.6 REBOOT
----------

A REBOOT with the right key and the flash idle is executed like any request.
Its reply is stored and sent, and the board drops every later packet. When
the reply has left the transmitter, the board waits 2\ :sup:`17` local cycles
(1.05 ms) so that the frame can leave the PHY and the network switch, then
drives ``programn_out`` low. The device configures from the flash and starts
with its quiet time.

If the reply is lost, the host repeats the REBOOT. A repeat before the
reconfiguration is dropped, one during the quiet time is dropped, and one
after it is refused with ``SESSION``, because the board has no session. The
REBOOT is never executed twice. The host learns that the board rebooted from
``SESSION`` and a small ``UPTIME``.

3.7 Host program
----------------

A host program must follow the rules below, which the models of section 6
assume.

1. Draw a fresh random 32-bit host number, not 0, for every OPEN attempt and
   repeat the identical OPEN until a reply with that number arrives.
2. Number the requests of a session from 0. Send one request at a time and
   repeat the identical packet after a timeout, until a reply arrives whose
   opcode, sequence, host, board and address match.
3. Ignore every other reply.
4. On ``SESSION``, treat the outcome of the outstanding request as unknown
   and open a new session. A REBOOT has then taken effect, or a later OPEN
   took the board (section 3.3). Reads can be repeated, and writes should be
   checked by a read before they are repeated.
5. Open a new session before sequence number 65535 is used up.

Only one host program may use a board at a time.

3.8 Protocol counters
---------------------

The protocol counters are listed in section 4.5. Each dropped or refused
packet is counted once, under the first reason of the table in section 3.4
that applies.

4. Register map
===============

4.1 Conventions
---------------

Registers are 32 bits wide and addressed by word. Bits not named read 0 and
are ignored when written. The access types are given below.

======  ========================================================================
Access  Meaning
======  ========================================================================
RO      read only, a write returns ``ACCESS``
RW      read and write, RMW allowed
W1C     read, a write clears the bits that are set in ``DATA``
WO      write only, the write starts an action, a read returns ``ACCESS``
======  ========================================================================

Counters saturate at the largest value of their width, except the 8-bit
receiver counters, which wrap so that the host reads differences. A counter
of type RW is loaded by a write, and an event in the cycle of the write is
added to the written value. Writing 0 therefore clears a counter without
losing an event. The reset value ``build`` is fixed when the image is built,
``pins`` is read from ``geo_addr``, and ``-`` marks a register that holds no
value.

The domain of a register is the clock domain of the logic that holds it. A
register in the core or a gear domain is refused with ``RESET`` or
``NOCLOCK`` while its domain is in reset or without clock (section 5.1).
Local registers are always available. The crossing domain holds only the
presence counter and has no register.

4.2 Address blocks
------------------

The address blocks are given below. Every address that is not listed, inside
or outside the blocks, returns ``ADDRESS``.

================  ==============================  =======
Addresses         Block                           Section
================  ==============================  =======
0x000 to 0x03F    identity and board              4.3
0x040 to 0x07F    clocks and resets               4.4
0x080 to 0x0FF    protocol and Ethernet           4.5
0x100 to 0x2FF    lane receivers                  4.6
0x300 to 0x33F    trigger path                    4.7
0x340 to 0x37F    latency and outputs             4.8
0x380 to 0x3FF    readout                         4.9
0x400 to 0x4FF    spy buffer control              4.10
0x500 to 0x5FF    image control                   4.11
0x4000 to 0x71FF  spy buffer window               4.10
================  ==============================  =======

4.3 Identity and board
----------------------

The identity registers are given below.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x000   IDENTITY              RO      0x54534631  local   image identifier, ASCII ``TSF1``
0x001   VERSION               RO      build       local   [31:16] major, [15:0] minor release number
0x002   BUILD                 RO      build       local   first 32 bits of the source revision
0x003   SECTOR                RO      pins        local   [4:0] sector number from ``geo_addr``, [31] set when
                                                          it is above 23
0x004   UPTIME                RO      0           local   seconds since the last local reset
0x005   SCRATCH               RW      0           local   no function, for tests of the register path
0x006   LED_CONTROL           RW      0           local   [3:0] LED values, [7:4] override enable per LED
======  ====================  ======  ==========  ======  ==================================================

Without override the LEDs show: ``led[0]`` the crossing clock present,
``led[1]`` the trigger clocks running, ``led[2]`` a count error flag set,
``led[3]`` a session open.

4.4 Clocks and resets
---------------------

The clock and reset registers are given below. The counters are 16 bits
wide and are cleared only by the local PLL losing lock.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x040   RESET_HOLD            RW      0           local   hold in reset while set: [0] core, [1] gear left,
                                                          [2] gear right
0x041   RESET_STATUS          RO      0x7         local   in reset as seen by the register bus: [0] core,
                                                          [1] gear left, [2] gear right, [3] eth_rx
0x042   ETH_RESET             WO      -           local   [0] written 1: reset eth_rx and the MAC for 1024
                                                          local cycles, once the reply has been sent
0x043   CLOCK_STATUS          RO      0           local   [0] crossing clock present, [1] crossing PLL
                                                          locked, [2] trigger clocks running, [6:4] count
                                                          error flags of the right, left and core counts,
                                                          [11:8] recovery state (0 lost to 11 running)
0x044   CLOCK_EVENTS          W1C     0           local   [0] crossing clock lost since the last clear
0x045   CLOCK_LOSSES          RO      0           local   losses of the crossing clock
0x046   LOCK_FAILURES         RO      0           local   crossing PLL lock timeouts
0x047   LATE_RECOVERIES       RO      0           local   recoveries that ended after ``RELOCK_WAIT``
0x048   PHASE_RETRIES_RIGHT   RO      0           local   right gear phase check retries
0x049   PHASE_RETRIES_LEFT    RO      0           local   left gear phase check retries
0x04A   PHASE_MIXED_LEFT      RO      0           local   left probe verdicts with mixed samples
0x04B   RELOCK_WAIT           RW      0xFA0       local   [15:0] crossings from the clock's return to the
                                                          earliest count load (4000), reset to the
                                                          image's ``RELOCK_WAIT`` in other builds
0x04C   FREQ_CROSSING         RO      0           local   crossing clock cycles in the last gate
0x04D   FREQ_CORE             RO      0           local   core clock cycles in the last gate
0x04E   FREQ_GEAR_LEFT        RO      0           local   left gear clock cycles in the last gate
0x04F   FREQ_GEAR_RIGHT       RO      0           local   right gear clock cycles in the last gate
======  ====================  ======  ==========  ======  ==================================================

The clock monitor counts each clock through a Gray-coded counter in its own
domain over a gate of 2\ :sup:`17` local cycles (1.048576 ms), and updates
the four frequency registers together at the end of every gate. At nominal
frequencies they read 41943 (40 MHz), 83886 (80 MHz) and 146800 (140 MHz),
within one count. A clock that stops reads 0 after the next gate.
``RESET_HOLD`` adds to the other reset sources, so clearing a bit does not
release a domain that the clock sequence still holds.

4.5 Protocol and Ethernet
-------------------------

The protocol and Ethernet registers are given below. The counters are 32
bits wide.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x080   SESSION_HOST          RO      0           local   host number of the current session
0x081   SESSION_BOARD         RO      0           local   board number of the current session
0x082   SESSION_EXPECT        RO      0           local   [16:0] expected sequence number
0x083   DROP_MALFORMED        RW      0           local   malformed packets and IPv4 or UDP checksum errors
0x084   DROP_QUIET            RW      0           local   requests dropped in the quiet time or after REBOOT
0x085   DROP_BUSY             RW      0           local   requests dropped with the queue full
0x086   REFUSED_SESSION       RW      0           local   requests answered with ``SESSION``
0x087   DROP_SEQUENCE         RW      0           local   requests dropped for their sequence number
0x088   DROP_CONFLICT         RW      0           local   repeats that differ from the stored request
0x089   REPLAYS               RW      0           local   repeats answered with the stored reply
0x08A   SESSIONS_OPENED       RW      0           local   sessions opened
0x08B   RX_FCS_ERRORS         RW      0           local   frames with a bad FCS
0x08C   RX_OTHER              RW      0           local   frames for another address, port or protocol
0x08D   RX_OVERFLOWS          RW      0           local   frames lost for a full receive FIFO
0x08E   ARP_REPLIES           RW      0           local   ARP replies sent
0x090   BOARD_MAC_HIGH        RO      0x254       local   [15:0] first two bytes of the MAC address
0x091   BOARD_MAC_LOW         RO      pins        local   last four bytes of the MAC address
0x092   BOARD_IP              RO      pins        local   IPv4 address
0x093   BOARD_PORT            RO      0xC350      local   [15:0] UDP port (50000)
======  ====================  ======  ==========  ======  ==================================================

A reply to a request that reads the protocol registers shows the state
before that request was executed.

4.6 Lane receivers
------------------

Each of the 25 receivers has a block of 16 words at ``0x100 + 0x10 * n``,
with input lanes ``n`` = 0 to 23 and the fast-command receiver at ``n`` = 24.
The registers of a block are given below. Lanes 0 to 11 are in the left gear
domain, lanes 12 to 23 and the fast-command receiver in the right one.

======  ====================  ======  ==========  ======  ==================================================
Offset  Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
+0x0    LANE_STATUS           RO      0           gear    [0] locked, [1] training
+0x1    LANE_DELAY            RO      0           gear    [6:0] delay tap chosen by the last training
+0x2    LANE_ALIGN            RO      0           gear    [1:0] bit of the ``IDDRX2F`` word that holds the
                                                          first bit of the line word (bit-slip position)
+0x3    LANE_LOCK_LOSSES      RO      0           gear    [7:0] losses of lock, each followed by training
+0x4    LANE_PARITY           RO      0           gear    [7:0] words with odd parity
+0x5    LANE_FRAMING          RO      0           gear    [7:0] wrong frames
+0x6    LANE_BAD_ADDRESS      RO      0           core    [15:0] hit words with an address beyond the lane's
                                                          wires, input lanes only
+0x8    FCMD_BC0_MISMATCH     RO      0           gear    [7:0] ``BC0`` outside crossing 0 of the orbit,
                                                          fast-command receiver only
+0x9    FCMD_RESYNC           RO      0           gear    [7:0] ``RESYNC`` commands, fast-command receiver only
+0xA    FCMD_TRAIN            RO      0           gear    [7:0] ``TRAIN`` commands, fast-command receiver only
======  ====================  ======  ==========  ======  ==================================================

The receiver counters count only while their lane is locked. A gear reset
of its side clears them. The fast-command receiver belongs to the clock
infrastructure. Its registers are refused with ``RESET`` while the right gear
domain is in reset, and its counters survive that reset, so only a clock
outage clears them.
``LANE_BAD_ADDRESS`` is cleared by a core reset.

4.7 Trigger path
----------------

The trigger path counters are given below. They are 32 bits wide, count the
drops of sections 6 to 8 of the specification summed over valid passes, and a
core reset clears them.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x300   PASSES                RW      0           core    valid passes
0x301   INVALID_PASSES        RW      0           core    invalid passes
0x302   SEGMENTS_MAX          RW      0           core    most accepted segments in one pass
0x303   SEGMENT_HISTOGRAM_0   RW      0           core    passes with 0 to 3 accepted segments
0x304   SEGMENT_HISTOGRAM_1   RW      0           core    passes with 4 to 7
0x305   SEGMENT_HISTOGRAM_2   RW      0           core    passes with 8 to 11
0x306   SEGMENT_HISTOGRAM_3   RW      0           core    passes with 12 to 15
0x307   SEGMENT_HISTOGRAM_4   RW      0           core    passes with 16 to 19
0x308   SEGMENT_HISTOGRAM_5   RW      0           core    passes with 20 to 23
0x309   SEGMENT_HISTOGRAM_6   RW      0           core    passes with 24 to 27
0x30A   SEGMENT_HISTOGRAM_7   RW      0           core    passes with 28 to 32
0x30B   DROP_SELECTION        RW      0           core    ``selection`` drops (segments beyond 16 of a
                                                          superlayer)
0x30C   DROP_BUS              RW      0           core    ``bus`` drops (segments beyond 32 of a pass)
0x30D   DROP_QUEUE_FULL       RW      0           core    word votes dropped for a full queue
0x30E   DROP_WINDOW_END       RW      0           core    word votes dropped at the end of the vote window
0x30F   DROP_LIST_FULL        RW      0           core    list overflows
0x310   DROP_PEAK_OVERFLOW    RW      0           core    peaks beyond 16
0x311   MERGE_DUPLICATES      RW      0           core    ``duplicates``
0x312   MERGE_REPEATS         RW      0           core    ``repeats``
0x313   MERGE_NOT_OWNED       RW      0           core    ``not owned``
0x314   DROP_FRAME_OVERFLOW   RW      0           core    ``frame overflow``
0x315   CANDIDATES_SENT       RW      0           core    candidates sent on the trigger lanes
======  ====================  ======  ==========  ======  ==================================================

4.8 Latency and outputs
-----------------------

The latency and output registers are given below.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x340   OUTPUT_LATENCY        RO      0x24        core    ``OUTPUT_LATENCY`` in crossings (36)
0x341   EB_OFFSET             RO      0x4         core    ``EB_OFFSET`` in crossings (4)
0x342   FRAME_WRITE           RO      0x23        core    ``FRAME_WRITE`` in crossings (35)
0x344   LATENCY_LEFT_MIN      RO      0xFFFF      gear    [15:0] least measured latency, left lanes
0x345   LATENCY_LEFT_MAX      RO      0           gear    [15:0] largest measured latency, left lanes
0x346   LATENCY_RIGHT_MIN     RO      0xFFFF      gear    [15:0] least measured latency, right lanes
0x347   LATENCY_RIGHT_MAX     RO      0           gear    [15:0] largest measured latency, right lanes
0x348   OUTPUT_ENABLE         RW      0x3         local   [0] trigger lanes, [1] readout lanes send
0x349   OUTPUT_STATUS         RO      0           local   [0] trigger lanes sending frames, [1] readout
                                                          lanes sending
======  ====================  ======  ==========  ======  ==================================================

The measured latency of a side is the number of gear cycles from the gear
cycle in which the last of the side's input lanes passes the word check of
crossing ``8w + 7`` to the gear cycle in which the side's trigger transmitters
load the first word of pass ``w``'s frame. It is taken for every valid pass,
and a gear reset of the side restarts the minimum and maximum. Equal minimum
and maximum over a run show a constant latency. A lane group whose lanes
arrive earlier reads larger values, because the output crossing is fixed.

A lane whose enable bit is clear sends idle line words without framing, as
during a gear reset, from the next window boundary. ``OUTPUT_ENABLE`` is in
the local domain, so a clock outage does not change it and the outputs resume
by themselves after recovery.

4.9 Readout
-----------

The readout registers are given below. The counters are those of section
9.11 of the specification, 32 bits wide, and only a local reset clears them.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x380   L1A_ACCEPTS           RW      0           local   ``accepts``, the Level-1 accept count
0x381   EVENTS                RW      0           local   ``events``
0x382   L1A_OVERFLOWS         RW      0           local   ``overflows``
0x383   RULE_VIOLATIONS       RW      0           local   ``rule_violations``
0x384   TAG_MISMATCHES        RW      0           local   ``tag_mismatches``
0x385   PHASE_ERRORS          RW      0           local   ``phase_errors``
0x386   INVALID_EVENTS        RW      0           local   ``invalid``
0x387   TRUNCATIONS           RW      0           local   ``truncations``
0x388   DERAND_MAX_EVENTS     RW      0           local   ``max_events``, most events held
0x389   DERAND_MAX_ROWS       RW      0           local   ``max_rows``, most rows held
0x38A   DERAND_OCCUPANCY      RO      0           core    [3:0] events held, [26:16] rows held, sampled in the
                                                          crossing of the read
======  ====================  ======  ==========  ======  ==================================================

4.10 Spy buffer
---------------

The spy buffer keeps 512 crossings of the 12-bit words that the core reads
from the elastic buffers of all 25 receivers, so it shows what the trigger
path saw. It is written in the core domain and read in the local domain. Its
control registers are given below.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x400   SPY_CONTROL           RW      0           local   [1:0] trigger: 0 at once, 1 ``L1A``, 2 ``BC0``,
                                                          3 a parity or framing error on any lane;
                                                          [12:4] crossings kept before the trigger
0x401   SPY_COMMAND           WO      -           local   [0] arm, [1] disarm
0x402   SPY_STATUS            RO      0           local   [0] armed, [1] capturing, [2] done
0x403   SPY_TRIGGER_CROSSING  RO      0           local   [11:0] board crossing of the trigger
0x404   SPY_START             RO      0           local   [8:0] row of the oldest kept crossing
======  ====================  ======  ==========  ======  ==================================================

Arming starts writing one row per crossing into a ring of 512 rows. The
trigger condition is looked for once the requested number of crossings
before it has been written, and the capture stops when the ring holds that
number before the trigger and the rest after it, trigger crossing included.
``SPY_STATUS`` then shows done, and ``SPY_START`` gives the row of the oldest
crossing. Word ``0x4000 + 512 * lane + row`` of the window holds that lane's
word in bits [11:0] and its lock flag in bit 12, for the 25 lanes in the
order of section 4.6. A core reset during a capture ends it without done.

For an ``L1A`` or ``BC0`` trigger, ``SPY_TRIGGER_CROSSING`` gives the crossing
of the command word. For a lane error it gives the crossing in which the
error reaches the core, and the row that holds the faulty word lies zero to
two rows after the trigger row, by the lane's skew against the fast-command
lane.

4.11 Image control
------------------

The flash holds the golden image from address 0, which starts the update
image at ``0x400000`` through the multiboot header, and the device falls
back to the golden image when the update image fails. The image control
registers are given below.

======  ====================  ======  ==========  ======  ==================================================
Addr    Name                  Access  Reset       Domain  Meaning
======  ====================  ======  ==========  ======  ==================================================
0x500   IMAGE_STATUS          RO      build       local   [0] this is the golden image
0x501   FLASH_CONTROL         RW      0           local   [0] release write protection (``flash_wpn`` high)
0x502   FLASH_COMMAND         WO      -           local   [8:0] bytes to transfer from the buffer (1 to 260),
                                                          the write starts the transfer
0x503   FLASH_STATUS          RO      0           local   [0] busy, [1] the last command was refused
======  ====================  ======  ==========  ======  ==================================================

The buffer at ``0x540`` to ``0x580`` (65 words, RW, local) holds the bytes of
one SPI transfer, first byte in bits [31:24] of ``0x540``: the command, three
address bytes and up to 256 data bytes. A transfer sends the given number of
bytes with ``flash_csn`` low and writes the bytes received in their place.
After a page program or an erase command, image control reads the flash
status register until its write-in-progress bit clears, and
``FLASH_STATUS[0]`` stays set until then. A program or erase command
(``0x02``, ``0x20``, ``0x52``, ``0xD8``) whose address is below ``0x400000``,
a chip erase (``0x60``, ``0xC7``) and a status register write (``0x01``) are
refused with ``ARGUMENT`` and set ``FLASH_STATUS[1]``, so the golden image
cannot be overwritten. A write to the buffer or to ``FLASH_COMMAND`` while
``FLASH_STATUS[0]`` is set is answered with ``BUSY``. There is no reboot
register, so only the REBOOT opcode reconfigures the device.

5. Rules where requests meet
============================

5.1 Register access and domain reset
------------------------------------

Every register access completes within 64 local cycles (512 ns) of the
cycle in which execute starts it, with ``OK``, ``RESET`` or ``NOCLOCK``. The
rules below decide between them.

* An access to a domain whose clock the monitor reports absent, or whose
  PLL is not locked, is answered with ``NOCLOCK`` at once.
* An access to a domain that ``RESET_STATUS`` shows in reset is answered
  with ``RESET`` at once. ``RESET_STATUS`` is set in the local cycle in which
  the reset controller asserts the reset and cleared 8 local cycles after
  it releases it, which covers the three-stage release synchronizer of the
  slowest domain (core, 37.5 ns).
* An access issued in the first local cycle after ``RESET_STATUS`` clears is
  performed normally. The domain's register port accepts a transfer in the
  first cycle of its own clock after its reset is released, and never while
  its reset is asserted.
* A clock loss or a reset during an access ends it with ``NOCLOCK`` or
  ``RESET`` as soon as the monitor or ``RESET_STATUS`` shows it. A write
  that reached the domain before may have taken effect, and the reset then
  clears it (a clock loss holds the domain in reset).
* An access that has no answer after 64 cycles ends with ``NOCLOCK``. With
  the monitor's loss time of 16 local cycles this is only a backstop. A
  1-bit tag on every transfer makes the control unit ignore a late answer.

5.2 Two requests
----------------

Two requests never execute together, because the engine executes one at a
time (section 3.4) and a host sends one at a time. A second request that
arrives while one is executed waits and is then decided by the table of
section 3.4 with the state left by the first, so a repeat of the first gets
the stored reply. A third is dropped and counted in ``DROP_BUSY``.

5.3 Counters
------------

Counters of type RO cannot be written. A write to a counter of type RW in the
cycle in which it counts an event loads the written value plus that event
(section 4.1), so no event is lost and none is counted twice. A W1C bit that
is set by its event and cleared by a write in the same cycle stays set.

5.4 Spy buffer
--------------

Arming while the spy buffer is armed or capturing returns ``BUSY`` and
changes nothing, so a capture in progress is never cut. Disarm is always
accepted and ends the capture without done. A read of the spy window while
the buffer is armed or capturing returns ``BUSY``, because its rows are being
overwritten.

5.5 Reboot and flash programming
--------------------------------

A REBOOT while ``FLASH_STATUS[0]`` is set is executed with ``BUSY`` and does
not reboot, so a program or erase in progress is never cut by a
reconfiguration. The host repeats it with a new sequence number once the
flash is idle. A flash transfer cannot start after a REBOOT, because the
board drops every packet from then on.

5.6 Trigger path resources
--------------------------

The vote-bank and readout rules are given in the specification (title
"Track Segment Finder: Specification").

6. Protocol verification
========================

6.1 Models
----------

Two Murphi models check the protocol and are run with rumur by ``make
model``, outside CI. A third model, ``formal/murphi/regproto_original.m``,
keeps the sequence-only rule that the session rule replaced (title "Track
Segment Finder Sector Board Image: Architecture", section 5) to show its
faults.

``formal/murphi/regproto.m`` holds a host, the board rule of section 3.4 and
a channel that loses, duplicates and reorders packets in a fixed number of
slots, with a board reset, a host restart and a REBOOT. Session numbers and
the host's operations are scalarsets, and a number that nothing refers to any
more returns to the pool, which stands for the 32-bit numbers and the random
host number. The first board number after a reset may be any value, which
covers the restarting counter. A message that a state does not expect is an
error. The model checks the properties below.

* At most once: no operation executes twice.
* Freshness: no request executes after the board has opened a session other
  than its own, and none sent before a board reset executes.
* Order: no request executes after the host has issued a later one.
* Reply matching: every reply that the host takes carries the operation of
  its outstanding request, and an ``OK`` reply only for an executed one.
* Progress, as the invariant "host retry is answered": while the board is
  neither quiet nor rebooting, a repeat of the host's outstanding request
  would be executed, answered from the stored reply of that same request, or
  refused with ``SESSION``, never dropped. Quiet time and reboot end by
  themselves, so a host that keeps repeating gets an answer.
* Progress, as the rumur liveness property "request completes": from every
  reachable state a state can be reached in which the host has its reply.
  This is the possibility form, not a guarantee under fair loss.
* No deadlock, in rumur's stuttering sense.

``formal/murphi/regengine.m`` models the engine of section 3.4 cycle by
cycle, with the receive queue, check, execute and commit registers, the
session state, the stored reply, the transient reply of OPEN and
``SESSION``, and the transmitter, and with only the two stalls stated there.
Each cycle takes a packet or none, an acknowledge, a reset answer or none
from the register port, and the end of a frame or not. A reference copy of
the session state is updated by the table of section 3.4 at every check. The
model checks that every check decides as the reference, that every reply
sent equals the reference reply, that an access ends within its timeout, and
that the engine can always drain. Constants switch each stall off, and each
switch must produce a counterexample.

6.2 Results
-----------

The runs of ``make model`` are given below. They come from one run of 4 min
23 s on a shared machine with a load average of about 35 on 15 threads, so
the times vary with the load.

==========================  =================================  ==========================  ==========  =======
Run                         Sizes                              Result                      States      Time
==========================  =================================  ==========================  ==========  =======
``regproto``                3 slots, liveness off              pass                        1,029,680   143 s
``regproto_live``           2 slots                            pass                        32,743      3 s
``regengine``               queue 1, timeout 1                 pass                        287,133     48 s
``regproto_quiet1``         quiet time of one lifetime         fails, freshness            12,407      3 s
``regengine_nocheckstall``  check stall off                    fails, check differs        1,452       0 s
``regengine_notxstall``     commit stall off                   fails, reply differs        122,573     8 s
``original_restart``        host restart only                  fails, retry not answered   24          0 s
``original_reboot``         REBOOT only                        fails, executed twice       50          0 s
``original_reset``          board reset only                   fails, sent before reset    16          0 s
``original_wrap``           no fault                           fails, executed twice       177         0 s
==========================  =================================  ==========================  ==========  =======

The message models use 2 sequence numbers per session, 6 host, board and
operation numbers, one host restart, one board reset and one REBOOT. The
original rule uses 3 sequence numbers, which wrap. The engine model uses 2
sessions and 2 sequence numbers. ``make model`` fails when a passing run
fails or a failing run does not report its property, and ``make
model-original`` runs the original rule with every fault and fails.

6.3 Counterexamples
-------------------

The original rule fails in the four ways below. Each trace is a directed
test in ``model/tests/test_regproto.py``, which passes with the session rule
and fails with the original one.

* Host restart. The board has executed request 0, the host restarts and
  sends its new request 0, and the board answers it from the stored reply of
  the old one. With more requests executed, the new host's requests are
  dropped until a board reset.
* Lost REBOOT reply. The board reboots, the host repeats the REBOOT, and the
  board executes it again as the first request after its reset.
* Board reset. A request in flight during a reset executes afterwards as the
  first request, although its first copy had executed.
* Wrap. A delayed copy of request 0 arrives when the sequence has wrapped to
  0 again and executes a second time.

Two decisions came from the checker. The freshness property first marked
every request stale at a board reset, and the checker showed a request sent
after the reset, in a session to which the restarted counter gave the same
number, executing once and correctly. The property now follows the session in
which a request was sent. The second decision is the quiet time of two
lifetimes (section 3.5). With one lifetime, the checker found a trace of 14
steps. A host takes a reply sent before a board reset, its OPEN repeated after
the reset reopens that session once a restarted host has opened another, and
the first host's request executes in a session that had been ended.

The engine model without the check stall shows a second OPEN of the same
host checked before the first is committed, which opens a new session
instead of answering from the current one. Without the commit stall, the
stored reply is overwritten while the transmitter sends the previous reply
from it.

6.4 What the models leave out
-----------------------------

The message model has one host, whose requests are register accesses or a
REBOOT, and their data is represented only by the identity of the operation.
The execution status is not modeled, because an error status uses up the
sequence number in the same way as ``OK``. Packet lifetime is modeled by two
steps of the quiet time, each of which removes the packets older than it, so
the 0.5 s bound is an assumption, not a result. The random host number is
assumed never to repeat a number still in use. ``SEQS`` = 2 stands for the
65536 numbers of a session. The liveness proof takes several minutes at three
slots, so it runs at two. The engine model abstracts the register port to one
answer per cycle and the 64-cycle timeout to one cycle, uses fields rather
than data to tell replies apart, and has no counters.
