# ----------------------------------------------------------------------
# hitwindow.py  Per-wire window times and pass snapshots
# ----------------------------------------------------------------------
from .geometry import HOLD_CROSSINGS, LAYERS, SUPERLAYERS, WINDOW_CROSSINGS, lane_to_wire

HALF_SPAN = 2 * WINDOW_CROSSINGS


def span_start(window):
    return WINDOW_CROSSINGS * window - 3 * WINDOW_CROSSINGS


class Snapshot:
    """Hit wires of one pass and, per wire, the earliest time of each window of the span.

    times[sl][layer] maps a cell to [first, second], each a time in half crossings
    from the span start (first 0 to 15, second 16 to 31) or None.
    """

    __slots__ = ("window", "start", "times")

    def __init__(self, window):
        self.window = window
        self.start = span_start(window)
        self.times = [[{} for _ in range(LAYERS)] for _ in SUPERLAYERS]

    def add(self, sl, layer, cell, tau):
        entry = self.times[sl][layer].setdefault(cell, [None, None])
        half = 0 if tau < HALF_SPAN else 1
        if entry[half] is None or tau < entry[half]:
            entry[half] = tau

    def hit(self, sl, layer, cell):
        return cell in self.times[sl][layer]

    def earliest(self, sl, layer, cell):
        entry = self.times[sl][layer].get(cell)
        if entry is None:
            return None
        return entry[0] if entry[0] is not None else entry[1]

    def wires(self):
        for sl, layers in enumerate(self.times):
            for layer, cells in enumerate(layers):
                for cell in sorted(cells):
                    yield sl, layer, cell


def take_snapshot(window, hits):
    """Snapshot of pass `window` from delivered hits; hits outside the span are ignored."""
    snapshot = Snapshot(window)
    start = snapshot.start
    for hit in hits:
        offset = hit.true_crossing - start
        if not 0 <= offset < HOLD_CROSSINGS:
            continue
        wire = lane_to_wire(hit.lane, hit.address)
        if wire is None:
            continue
        snapshot.add(*wire, 2 * offset + hit.fine)
    return snapshot
