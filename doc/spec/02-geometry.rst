2. Sector geometry
==================

The chamber has five axial superlayers of five layers each in a solenoid field
of 1.0 T. Layers 0, 2 and 4 of a superlayer have their wires at the cell
centres, and layers 1 and 3 are staggered by half a cell. Each sector owns a
whole number of cells per layer, and the front ends duplicate the cells at each
sector edge so that a board sees every track whose phi0 it needs.

2.1 Superlayers
---------------

The superlayers are given below. The radius is that of the middle layer
(layer 2), and layer ``l`` lies at that radius plus ``(l - 2) * 10`` mm.

====  =======  ======  ======  ==========  ==========  =====  ============
SL    Radius   Cells   Owned   Duplicated  Pitch       Lanes  Wires/lane
      (mm)     /layer  /layer  per edge    (degrees)
====  =======  ======  ======  ==========  ==========  =====  ============
0     250      48      30      9           0.5         0-3    60
1     350      48      30      9           0.5         4-7    60
2     450      64      40      12          0.375       8-12   64
3     550      64      40      12          0.375       13-17  64
4     650      72      48      12          0.3125      18-23  60
====  =======  ======  ======  ==========  ==========  =====  ============

That is 296 cells per layer set and 1,480 wires, 296 of them middle-layer
cells. Twenty-four sectors of 30, 30, 40, 40 and 48 owned cells close the ring.

2.2 Wire positions and lanes
----------------------------

Phi is measured in the sector's own frame, zero at the sector centre and
increasing counter-clockwise. Cell ``j`` (0 to ``N-1``) of layer ``l`` in a
superlayer of ``N`` cells and pitch ``p`` has its wire at

    ``phi = (j - (N - 1) / 2 + s_l) * p``, with ``s_l = 0`` for layers 0, 2, 4 and ``1/2`` for layers 1, 3.

Wire ``k = l * N + j`` of superlayer ``SL`` goes to lane
``first_lane(SL) + k / W`` at address ``k mod W`` (``W`` is the wires per lane
of the table). Addresses at or above ``W`` are never sent, and a received hit
with such an address is discarded and counted.

2.3 Drift
---------

The x-t relation is linear. The maximum drift time is 200 ns (16 half
crossings) in every superlayer, across half a cell, so a hit ``t`` ns after
the collision lies ``t / 200`` of a half cell from its wire. A hit arrives in
the crossing ``t0 + floor(t / 25 ns)`` of its collision ``t0``, at most seven
crossings later, and its fine bit is set when it falls in the second half of
that crossing.

2.4 Covered tracks
------------------

Curvature is ``kappa = q * 0.3 * B / pT`` in 1/m. The covered range is
``|kappa| <= 0.16 /m``, that is pT of at least 1.875 GeV at 1.0 T. A track of
phi0 ``phi0`` crosses radius ``r`` at ``phi0 - asin(kappa * r / 2)``, at most
2.98 degrees away at the outer superlayer. Every covered track whose phi0 lies
within the owned 15 degrees plus 0.625 degrees (four Hough bins) on each side
crosses the wires of all five superlayers, so two neighbouring boards see the
same hits for every track near their common edge.
