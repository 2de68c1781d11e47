11. Clocks, resets and clock loss
=================================

11.1 Domains
------------

The clock domains are given below.

=============  =========  ===============================================  =====================================
Domain         Frequency  Source                                           Logic
=============  =========  ===============================================  =====================================
core           80 MHz     crossing PLL (lower left), 40 MHz reference      hit windows to output framing
edge           280 MHz    crossing PLL through ECLKSYNCB, per bank         IDDRX2F and ODDRX2F only
gear           140 MHz    CLKDIVF of the edge clock, per side              gearboxes, alignment, buffer writes
local          125 MHz    local PLL (upper right), 25 MHz oscillator       register bus, counters, monitor
eth_rx         125 MHz    PHY receive clock                                RGMII receive
crossing       40 MHz     input pin                                        presence counter
=============  =========  ===============================================  =====================================

11.2 Domain resets
------------------

Each domain has its own reset, released synchronously to its clock. The
observable effect of a reset of one domain alone is fixed below, and the
model follows it.

* Core reset. The trigger path from the elastic buffer read port to the
  output buffer write port is cleared. Hits that become visible while the
  core is in reset are lost. After release, pass ``w`` is valid when every hit
  of its span became visible after the release, and passes before it send
  frames without candidates and with the invalid flag set (section 8). The
  merge unit has no previous pass for the first valid pass.
* Gear reset of one side. The receivers of that side train again by the rule
  of section 4.1, and that side's output lanes send no frames (constant idle
  line words without framing) until the reset ends, then resume at the next
  window with the same latency.
* Local reset. The register bus and its counters restart. The trigger path
  is not affected.
* eth_rx reset. Received frames are discarded until it ends.

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset or without clock completes with an error status
in bounded time (interface document).

11.3 Clock loss and recovery
----------------------------

When the crossing clock stops, the presence counter stalls, the clock monitor
flags the loss and counts it, the core, edge and gear domains are held in
reset, and the register bus keeps running on the local oscillator. All output
lanes stop.

When the clock returns, the board waits ``RELOCK_WAIT`` crossings (a
register, longer than the PLL lock time) counted by the presence counter. It
then releases the crossing PLL, runs the ECLKSYNCB and CLKDIVF sequence and
the gear phase check, and trains the fast-command lane. The board's crossing
count is loaded on the first BC0 that arrives at least ``RELOCK_WAIT``
crossings after the clock returned. The input lanes train in the first
training interval after that BC0, and the first valid window after recovery is
the first window of the next orbit. Passes before it are handled as after a
core reset. Because every latency is set by fixed offsets from the crossing
count, the board resumes at the same latency without reconfiguration.
