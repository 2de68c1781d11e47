# ----------------------------------------------------------------------
# reference.py  Expected passes of the hit window and segment units
# ----------------------------------------------------------------------
"""Expected offers per pass, taken from the bit-exact model.

The snapshot, finders, reduction and selection come from model/tsf
(hitwindow.take_snapshot, segments.find, segments.reduce and
segments.select). This file adds only what the model leaves to the RTL:
which passes the store can serve after a stop, and the hourglass words
that reach the fit engines.
"""
import pathlib
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from tsf.geometry import SUPERLAYERS, lane_to_wire  # noqa: E402
from tsf.hitwindow import take_snapshot  # noqa: E402
from tsf.segments import find, reduce, select  # noqa: E402

CELLS      = tuple(geometry.cells for geometry in SUPERLAYERS)
WIRES      = tuple(geometry.wires_per_lane for geometry in SUPERLAYERS)
FIRST_LANE = tuple(geometry.first_lane for geometry in SUPERLAYERS)
LANES      = 24
WINDOW     = 8
CYCLES     = 16
HALF_SPAN  = 16

# cells of the hourglass in output order: (layer, offset from the middle cell)
HOURGLASS = ((0, -1), (0, 0), (0, 1), (1, -1), (1, 0), (2, 0),
             (3, -1), (3, 0), (4, -1), (4, 0), (4, 1))


def lane_superlayer(lane):
    return max(sl for sl in range(5) if FIRST_LANE[sl] <= lane)


def lane_wire(lane, address):
    return lane_to_wire(lane, address)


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
    first_hits: tuple
    second_hits: tuple
    first_times: tuple
    second_times: tuple

    def key(self):
        return (self.sl, self.cell, self.first_hits, self.second_hits,
                tuple(time if hit else None for hit, time in zip(self.first_hits, self.first_times)),
                tuple(time if hit else None for hit, time in zip(self.second_hits, self.second_times)))


@dataclass
class PassResult:
    window: int
    valid: bool
    segments: list = field(default_factory=list)
    dropped: list = field(default_factory=lambda: [0] * 5)


def run_pass(window, hits):
    snapshot = take_snapshot(window, hits)
    result = PassResult(window, True)
    for sl in range(5):
        kept = reduce(find(snapshot, sl))
        offered = select(kept, sl)
        result.dropped[sl] = len(kept) - len(offered)
        for cell in offered:
            times = []
            for layer, offset in HOURGLASS:
                entry = snapshot.times[sl][layer].get(cell + offset) if 0 <= cell + offset < CELLS[sl] else None
                times.append(entry or (None, None))
            result.segments.append(Segment(
                sl, cell,
                tuple(int(first is not None) for first, _ in times),
                tuple(int(second is not None) for _, second in times),
                tuple(first if first is not None else 0 for first, _ in times),
                tuple(second - HALF_SPAN if second is not None else 0 for _, second in times)))
    return result


def expected_passes(cycles, accepted):
    """Passes ended in a stimulus.

    cycles lists (count_valid, running, crossing, phase) per core cycle, with
    running meaning count valid and out of reset; accepted lists the hits the
    store took. Pass w is valid when the count ran through windows w-4 to w
    and the store through windows w-3 to w.
    """
    passes = {}
    count_windows = run_windows = 0
    whole_count = whole_run = False
    for count_ok, running, crossing, phase in cycles:
        position = (crossing % WINDOW) * 2 + phase
        if not count_ok:
            count_windows, whole_count = 0, False
        if not running:
            run_windows, whole_run = 0, False
        if not count_ok:
            continue
        if position == 0:
            whole_count = True
            whole_run = running
        if position == CYCLES - 1:
            count_windows = min(count_windows + 1, 5) if whole_count else 0
            run_windows = min(run_windows + 1, 4) if whole_run and running else 0
            if running:
                window = crossing // WINDOW
                if count_windows == 5 and run_windows == 4:
                    passes[window] = run_pass(window, accepted)
                else:
                    passes[window] = PassResult(window, False)
    return passes
