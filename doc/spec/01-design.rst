1. Design
=========

The sector board image runs on one LFE5U-85F (speed grade 8, CABGA554) and
serves one 15 degree phi sector of the central drift chamber. Hits arrive on 24
input lanes at 560 Mb/s, one 14-bit line word per lane and crossing. They are
aligned to the crossing, held for the maximum drift time plus one window,
matched into segments around every middle-layer cell, fitted, and voted into a
Hough plane of 32 curvature rows by 128 phi0 bins. A pass starts at the end of
every window of eight crossings (200 ns, 16 core cycles). Peaks of the plane
become track candidates, which are merged, sorted by pT and sent on eight
trigger lanes at a latency that is fixed to the crossing. A latency buffer
feeds four readout lanes on each Level-1 accept. A register bus over gigabit
Ethernet runs on a local oscillator, so the board stays reachable when the
crossing clock is lost.

This document fixes every number and rule that the RTL, the bit-exact model
(``model/tsf``) and the testbenches share. The RTL must match the model word
for word at the output pins. The register map and the port list are in the
interface document (title "Track Segment Finder: Interface"), and the pins in
the generated pin and bank plan (title "Pin and Bank Plan").

1.1 Conventions
---------------

Crossings are counted from BC0, the first crossing of the orbit. A window is
eight consecutive crossings starting at a multiple of eight, and window ``w``
covers crossings ``8w`` to ``8w+7``. Times are given in crossings (25 ns), in
half crossings (12.5 ns) or in core cycles (12.5 ns at 80 MHz). Bit fields are
written MSB first, ``[msb:lsb]``. All arithmetic in the trigger path is
two's complement integer arithmetic with the widths given, and every division
rounds toward minus infinity (``>>>`` or floor).

The constants below are used throughout.

==========================  ===========  ===========================================
Constant                    Value        Meaning
==========================  ===========  ===========================================
``ORBIT_CROSSINGS``         3584         crossings per orbit (448 windows)
``WINDOW_CROSSINGS``        8            crossings per window and per pass
``LANES``                   24           input lanes
``QUEUE_RANGE``             16           crossings from true hit time to visibility
``HOLD_CROSSINGS``          16           snapshot span (maximum drift plus one window)
``ROWS``                    32           Hough curvature rows (parameter, 35 later)
``BINS``                    128          Hough phi0 bins
==========================  ===========  ===========================================

The orbit of 3584 crossings is 448 windows, a multiple of eight, so the 3-bit
window numbers carried in the line framing continue without a jump across the
orbit boundary.
