# ----------------------------------------------------------------------
# reference.py  Expected passes of the hit window and segment units
# ----------------------------------------------------------------------
"""Hit windows, finders and selection as the testbench expects them.

This follows sections 5 and 6 of the specification with the pass validity
rule of the RTL (five whole windows of running store, see the run record).
It replaces nothing in model/tsf: once that model has its hit window and
segment stages, the bench compares against it as well.
"""
from dataclasses import dataclass, field

CELLS      = (48, 48, 64, 64, 72)
WIRES      = (60, 60, 64, 64, 60)
FIRST_LANE = (0, 4, 8, 13, 18)
SL_LANES   = (4, 4, 5, 5, 6)
LANES      = 24
WINDOW     = 8
CYCLES     = 16
OFFERED    = 16
CLEAN_WINDOWS = 5

# cells of the hourglass: (layer, offset from the middle cell)
HOURGLASS = ((0, -1), (0, 0), (0, 1), (1, -1), (1, 0), (2, 0),
             (3, -1), (3, 0), (4, -1), (4, 0), (4, 1))


def lane_superlayer(lane):
    return max(sl for sl in range(5) if FIRST_LANE[sl] <= lane)


def lane_wire(lane, address):
    """(superlayer, layer, cell) of a lane address, or None."""
    sl = lane_superlayer(lane)
    if address >= WIRES[sl]:
        return None
    wire = (lane - FIRST_LANE[sl]) * WIRES[sl] + address
    return sl, wire // CELLS[sl], wire % CELLS[sl]


@dataclass(frozen=True)
class Hit:
    lane: int
    address: int
    true_crossing: int
    fine: int


@dataclass
class Segment:
    sl: int
    cell: int
    hits: tuple
    taus: tuple

    def key(self):
        return (self.sl, self.cell, self.hits,
                tuple(tau if hit else None for hit, tau in zip(self.hits, self.taus)))


@dataclass
class PassResult:
    window: int
    valid: bool
    segments: list = field(default_factory=list)
    dropped: list = field(default_factory=lambda: [0] * 5)


def score(layers):
    count = sum(layers)
    return 2 * count + layers[2] if count >= 4 else 0


def run_pass(window, hits):
    """Segments offered for pass `window` from the accepted hits."""
    start = WINDOW * window - 24
    tau = {}
    for hit in hits:
        if start <= hit.true_crossing < start + 16:
            place = lane_wire(hit.lane, hit.address)
            value = 2 * (hit.true_crossing - start) + hit.fine
            tau[place] = min(tau.get(place, 99), value)

    result = PassResult(window, True)
    for sl in range(5):
        n = CELLS[sl]
        scores = [0] * (n + 2)
        for c in range(n):
            layers = [0] * 5
            for layer, offset in HOURGLASS:
                if (sl, layer, c + offset) in tau:
                    layers[layer] = 1
            scores[c + 1] = score(layers)
        kept = [c for c in range(n)
                if scores[c + 1] and scores[c] < scores[c + 1] and scores[c + 2] <= scores[c + 1]]
        result.dropped[sl] = max(0, len(kept) - OFFERED)
        for c in kept[:OFFERED]:
            cells = [(sl, layer, c + offset) for layer, offset in HOURGLASS]
            result.segments.append(Segment(sl, c, tuple(int(cell in tau) for cell in cells),
                                           tuple(tau.get(cell, 0) for cell in cells)))
    return result


def expected_passes(cycles, accepted):
    """Passes ended in a stimulus.

    cycles lists (running, crossing, phase) per core cycle, accepted the hits
    the store took. Returns {window: PassResult} for every pass whose window
    ended while the store was running.
    """
    passes = {}
    clean = 0
    whole = False
    for running, crossing, phase in cycles:
        position = (crossing % WINDOW) * 2 + phase
        if not running:
            clean, whole = 0, False
            continue
        if position == 0:
            whole = True
        if position == CYCLES - 1:
            clean = min(clean + 1, CLEAN_WINDOWS) if whole else 0
            window = crossing // WINDOW
            if clean == CLEAN_WINDOWS:
                passes[window] = run_pass(window, accepted)
            else:
                passes[window] = PassResult(window, False)
    return passes
