# ----------------------------------------------------------------------
# merge_cases.py  Peak streams and expected merge unit outputs
# ----------------------------------------------------------------------
"""Cases for the merge unit bench and the outputs it must give.

Each case is a list of passes, one per window, with the peak stream of the
pass, its pass flags and counters, and the cycle at which the stream ends.
The expected frames, candidates and reports come from model/tsf/merge.py
and model/tsf/trigger.py. The cycles at which they leave the unit follow
from FRAME_WRITE and the schedule stated in merge_unit.sv, and resets and
count gaps are applied by the rules the unit documents.
"""
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.hough import Peak  # noqa: E402
from tsf.merge import Merger  # noqa: E402
from tsf.trigger import build_frame, empty_counters  # noqa: E402
from tsf.words import frame_bit, line_word  # noqa: E402

ORBIT_CROSSINGS = 3584
MAX_PEAKS       = 16
COUNT_NAMES     = ("accepted", "selection", "bus", "queue_full", "window_end", "list_full", "peak_overflow")
WRITE_ORDER     = (5, 6, 7, 0, 1, 2, 3, 4)
REPORT_ORDER    = (0, 1, 8, 9, 2, 3, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15)

# schedule of merge_unit, in core cycles
TAKE_TO_FRAME   = 23
FRAME_TO_WRITE  = 2
TAKE_TO_FINISH  = 26
TAKE_TO_REPORT  = 27
TAKE_TO_WORDS   = 28
DONE_DELAY      = 3
END_EARLIEST    = -19
END_LATEST      = -4


@dataclass
class Pass:
    window: int
    peaks: list = field(default_factory=list)
    valid: bool = True
    sent: bool = True
    counts: tuple = (0,) * 7
    end: int = END_LATEST
    gaps: list = None
    first: int = None


@dataclass
class Case:
    name: str
    passes: list
    first_crossing: int = 0
    cycles: int = 0
    resets: list = field(default_factory=list)
    count_gaps: list = field(default_factory=list)
    frame_write: int = 32
    output_latency: int = 36
    warm: bool = False


def take_at(frame_write):
    return 2 * frame_write - 8 - 25


def take_cycle(case, window):
    return 16 * (window + 1) + take_at(case.frame_write) - 2 * case.first_crossing


# ----------------------------------------------------------------------
# Peaks
# ----------------------------------------------------------------------
def mask_of(rng, count):
    if count == 5:
        return 0b11111
    return 0b11111 & ~(1 << rng.randrange(5))


def make_peak(phi0, kappa, mask):
    phi0 = min(max(phi0, 0), 1023)
    kappa = min(max(kappa, 0), 255)
    row = min(max((kappa - 4) // 8, 0), 31)
    b = min(max((phi0 - 4) // 8, 0), 127)
    return Peak(row, b, mask, phi0, kappa)


def stream_order(peaks):
    """Peaks as the Hough unit sends them: row, then bin, one per cell."""
    cells = {}
    for peak in peaks:
        cells.setdefault((peak.row, peak.bin), peak)
    return [cells[cell] for cell in sorted(cells)]


def track_peaks(rng, phi0, kappa):
    """Peaks of one track: the main one, and often a neighbour or a ridge ghost."""
    count = 5 if rng.random() < 0.7 else 4
    peaks = [make_peak(phi0, kappa, mask_of(rng, count))]
    roll = rng.random()
    if roll < 0.25:
        peaks.append(make_peak(phi0 + rng.randint(-16, 16), kappa + rng.randint(-24, 24), mask_of(rng, count)))
    elif roll < 0.45:
        step = rng.choice((-1, 1)) * rng.randint(8, 48)
        peaks.append(make_peak(phi0 + step + rng.randint(-16, 16), kappa + step, mask_of(rng, 4)))
    elif roll < 0.55:
        peaks.append(make_peak(phi0 + rng.choice((-1, 1)) * rng.randint(17, 30), kappa + rng.randint(-30, 30),
                               mask_of(rng, rng.choice((4, 5)))))
    return peaks


def random_counts(rng):
    counts = [rng.randint(0, 32), rng.randint(0, 3), rng.randint(0, 2), rng.randint(0, 6),
              rng.randint(0, 3), rng.randint(0, 2), rng.randint(0, 2)]
    if rng.random() < 0.05:
        counts[rng.randrange(7)] = rng.choice((63, 64, 100, 4095))
    return tuple(counts)


def random_passes(rng, first_window, windows, tracks_low, tracks_high, noise, carry=0.6):
    """Passes of synthetic tracks; a share of them is seen again in the next pass."""
    passes = []
    alive = []
    for window in range(first_window, first_window + windows):
        tracks = [(phi + rng.randint(-3, 3), kappa + rng.randint(-3, 3)) for phi, kappa in alive
                  if rng.random() < carry]
        while len(tracks) < rng.randint(tracks_low, tracks_high):
            tracks.append((rng.randint(40, 990), rng.randint(8, 248)))
        peaks = []
        for phi, kappa in tracks:
            peaks += track_peaks(rng, phi, kappa)
        for _ in range(noise):
            peaks.append(make_peak(rng.randint(0, 1023), rng.randint(0, 255), mask_of(rng, 4)))
        peaks = stream_order(peaks)[:MAX_PEAKS]
        alive = tracks
        passes.append(Pass(window, peaks, counts=random_counts(rng), end=rng.randint(END_EARLIEST, END_LATEST)))
    return passes


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
def peak(phi0, kappa, mask=0b11111):
    return make_peak(phi0, kappa, mask)


def case_smoke():
    passes = [
        Pass(10, stream_order([peak(500, 100, 0b01111), peak(510, 110), peak(600, 100)])),
        Pass(11, stream_order([peak(480, 120, 0b01111), peak(700, 140)])),
        Pass(12, stream_order([peak(500, 140), peak(478, 120)])),
        Pass(13, stream_order([peak(500, 100), peak(517, 100), peak(500, 125)])),
        Pass(14, stream_order([peak(300, 60), peak(700, 130), peak(200, 126), peak(400, 130), peak(600, 200)])),
        Pass(15, stream_order([peak(1020, 250), peak(130, 3), peak(880, 20, 0b10111)])),
        Pass(16, []),
        Pass(17, stream_order([peak(520, 120, 0b01111), peak(500, 140)]), counts=(7, 1, 0, 3, 0, 0, 2)),
    ]
    return Case("smoke", passes, first_crossing=64)


def case_realistic(seed=11, windows=300):
    rng = random.Random(seed)
    return Case("realistic", random_passes(rng, 20, windows, 1, 4, 1), first_crossing=152)


def case_high_load(seed=12, windows=300):
    rng = random.Random(seed)
    passes = random_passes(rng, 20, windows, 7, 10, 6, carry=0.8)
    for item in passes:
        item.end = END_LATEST
        item.gaps = [1] * len(item.peaks)
    return Case("high_load", passes, first_crossing=152)


def edge_passes(shift):
    """Two tracks at the edge of boards A (shift 0) and B (shift 768), in A's frame.

    The first is seen at 895 (owned by A) and then at 897 (owned by B), the
    second at 897 and then at 895. Each must be reported once, by the board
    that owns its first appearance.
    """
    return [Pass(30, []), Pass(31, [peak(895 - shift, 140)]), Pass(32, [peak(897 - shift, 141)]),
            Pass(33, []), Pass(34, [peak(897 - shift, 60)]), Pass(35, [peak(895 - shift, 61)]),
            Pass(36, [])]


def case_edge_a():
    return Case("dr07_board_a", edge_passes(0), first_crossing=224)


def case_edge_b():
    return Case("dr07_board_b", edge_passes(768), first_crossing=224)


def case_ties():
    passes = [
        # equal distance from 128 on both sides, equal PHI0: lower KAPPA first
        Pass(40, stream_order([peak(400, 154), peak(400, 80), peak(600, 180, 0b11110), peak(600, 54)])),
        # equal distance and KAPPA side, PHI0 decides
        Pass(41, stream_order([peak(700, 160), peak(300, 160), peak(500, 160, 0b11101)])),
        # corrected values clamped to 1023 and 255: same key, strength order decides
        Pass(42, stream_order([peak(1018, 250, 0b11110), peak(1016, 212), peak(860, 245), peak(840, 246, 0b01111)])),
        # equal-count neighbours averaged, strongest kept first
        Pass(43, stream_order([peak(500, 100), peak(515, 100), peak(485, 101), peak(500, 124, 0b11011)])),
        # a count-5 peak arriving after count-4 peaks it covers
        Pass(44, stream_order([peak(300, 20, 0b01111), peak(316, 44, 0b10111), peak(310, 60),
                               peak(320, 80, 0b11011), peak(700, 90)])),
        # a box pair and a ridge pair with one centroid: complete ties, sent in
        # strength order (same count, then count 5 against count 4)
        Pass(45, stream_order([peak(487, 106, 0b01111), peak(507, 108, 0b11101), peak(494, 132, 0b11101),
                               peak(513, 135, 0b01111)])),
        Pass(46, []),
        Pass(47, stream_order([peak(483, 104, 0b10111), peak(508, 109), peak(493, 132),
                               peak(518, 136, 0b10111)])),
    ]
    return Case("ties", passes, first_crossing=312)


def case_max_candidates():
    spread = [peak(140 + 46 * number, 10 + 15 * number) for number in range(16)]
    fours = [peak(150 + 46 * number, 12 + 15 * number, 0b11110) for number in range(16)]
    pairs = []
    for number in range(8):
        pairs += [peak(160 + 90 * number, 20 + 28 * number), peak(172 + 90 * number, 30 + 28 * number)]
    passes = [Pass(50, stream_order(spread)), Pass(51, stream_order(spread)), Pass(52, []),
              Pass(53, stream_order(fours)), Pass(54, []), Pass(55, stream_order(pairs)),
              Pass(56, [])]
    for item in passes:
        item.end = END_LATEST
        item.gaps = [1] * len(item.peaks)
    return Case("max_candidates", passes, first_crossing=392)


def case_empty_invalid():
    rng = random.Random(21)
    passes = random_passes(rng, 60, 24, 2, 4, 1)
    passes[3].peaks = []
    passes[5].valid = False
    passes[6].valid = False
    passes[8].sent = False
    passes[9].sent = False
    passes[12].peaks = []
    passes[12].valid = False
    return Case("empty_invalid", passes, first_crossing=472)


def case_stream_errors():
    rng = random.Random(22)
    passes = random_passes(rng, 60, 16, 2, 4, 1)
    passes[3].end = END_EARLIEST
    passes[4].peaks = [peak(100 + 50 * number, 30 + 10 * number) for number in range(17)]
    passes[4].end = END_LATEST
    passes[4].gaps = [1] * 17
    # two streams end in the interval of window 68: the second one is taken
    passes[8].end = END_EARLIEST
    passes.insert(9, Pass(68, stream_order([peak(333, 77)]), end=END_EARLIEST + 8, gaps=[1]))
    return Case("stream_errors", passes, first_crossing=472)


def case_core_reset():
    rng = random.Random(31)
    passes = random_passes(rng, 80, 40, 2, 5, 1)
    case = Case("core_reset", passes, first_crossing=632)
    # mid-stream of window 86, inside the take to finish span of window 92,
    # inside the frame writes of window 98, and one cycle long in window 104
    stream_end = take_cycle(case, 86) + passes[6].end
    case.resets = [(stream_end - 5, stream_end + 1),
                   (take_cycle(case, 92) + 10, take_cycle(case, 92) + 14),
                   (take_cycle(case, 98) + TAKE_TO_FRAME + 4, take_cycle(case, 98) + TAKE_TO_FRAME + 6),
                   (take_cycle(case, 104) + 3, take_cycle(case, 104) + 4)]
    # a stream whose first peak comes in the first cycle after the reset ends
    first = case.resets[0][1]
    passes[7].first = first
    passes[7].end = max(passes[7].end, first - take_cycle(case, 87) + len(passes[7].peaks))
    # the count stops for two windows
    gap = take_cycle(case, 110) + 30
    case.count_gaps = [(gap, gap + 32)]
    return case


def case_orbit():
    rng = random.Random(41)
    first = ORBIT_CROSSINGS - 8 * 30
    return Case("orbit_wrap", random_passes(rng, first // 8 + 4, 50, 2, 5, 1), first_crossing=first)


def case_physics(seed=7120, windows=300):
    """Peak streams of the model chain on generated tracks and noise."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import physics_run
    from tsf.generator import generate_sectors
    from tsf.geometry import WINDOW_CROSSINGS
    from tsf.trigger import TriggerPath

    events, by_sector = generate_sectors(seed, windows * WINDOW_CROSSINGS, (0,), noise_share=0.3)
    ordered, keys = physics_run.index_hits(by_sector[0])
    path = TriggerPath()
    passes = []
    frames = {}
    rng = random.Random(seed)
    for window in range(3, windows):
        result = path.run_pass(window, physics_run.span_hits(ordered, keys, window))
        counts = tuple(min(result.counters[name], 0xFFF) for name in COUNT_NAMES)
        passes.append(Pass(window, list(result.peaks), counts=counts, end=rng.randint(END_EARLIEST, END_LATEST)))
        frames[window] = result.frame
    case = Case("physics", passes, first_crossing=0)
    case.model_frames = frames
    return case


def case_frame_write_40():
    case = case_realistic(seed=13, windows=120)
    case.name = "frame_write_40"
    case.frame_write = 40
    case.output_latency = 44
    return case


CASES = {
    "smoke": case_smoke,
    "realistic": case_realistic,
    "high_load": case_high_load,
    "dr07_board_a": case_edge_a,
    "dr07_board_b": case_edge_b,
    "ties": case_ties,
    "max_candidates": case_max_candidates,
    "empty_invalid": case_empty_invalid,
    "stream_errors": case_stream_errors,
    "core_reset": case_core_reset,
    "orbit_wrap": case_orbit,
    "physics": case_physics,
    "frame_write_40": case_frame_write_40,
}


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------
def stream_cycles(case, item, previous_end):
    """Cycles of the peaks and of the stream end of one pass.

    A stream end is moved later when its peaks would not fit after the
    previous end, which keeps it within its interval.
    """
    count = len(item.peaks)
    end = take_cycle(case, item.window) + item.end
    if item.first is None:
        end = max(end, previous_end + count)
    if item.first is not None:
        return [item.first + number for number in range(count)], end
    if item.gaps is not None:
        return [end - (count - 1 - number) for number in range(count)], end
    rng = random.Random(item.window * 7919 + count)
    span = list(range(max(end - 13, previous_end + 1), end + 1))
    return sorted(rng.sample(span, count)), end


def build_stimulus(case):
    """Per-cycle input rows and the stream record used by the reference.

    The first stream after the bench's reset is closed as invalid by the
    unit, so an empty stream is sent in the window before the first pass.
    """
    if not case.warm:
        case.passes.insert(0, Pass(min(item.window for item in case.passes) - 1))
        case.warm = True
    last_take = max(take_cycle(case, item.window) for item in case.passes)
    cycles = last_take + 80
    case.cycles = cycles
    rows = [[0] * 15 for _ in range(cycles)]
    streams = []
    for cycle, row in enumerate(rows):
        absolute = 2 * case.first_crossing + cycle
        row[1] = 1
        row[2] = (absolute // 2) % ORBIT_CROSSINGS
        row[3] = absolute % 2
    for first, last in case.resets:
        for cycle in range(max(first, 0), min(last, cycles)):
            rows[cycle][0] = 1
    for first, last in case.count_gaps:
        for cycle in range(max(first, 0), min(last, cycles)):
            rows[cycle][1] = 0
    for cycle in range(4):
        rows[cycle][0] = 1
    previous_end = -1
    for item in case.passes:
        if not item.sent:
            continue
        peak_cycles, end = stream_cycles(case, item, previous_end)
        previous_end = end
        assert all(0 <= cycle < cycles for cycle in peak_cycles + [end]), f"{case.name}: window {item.window} off the run"
        for cycle, entry in zip(peak_cycles, item.peaks):
            assert rows[cycle][4] == 0, f"{case.name}: two peaks in cycle {cycle}"
            rows[cycle][4] = 1
            rows[cycle][5] = entry.word()
        assert rows[end][6] == 0, f"{case.name}: two stream ends in cycle {end}"
        rows[end][6] = 1
        rows[end][7] = int(item.valid)
        rows[end][8:15] = list(item.counts)
        streams.append(dict(item=item, peaks=peak_cycles, end=end))
    streams.sort(key=lambda stream: stream["end"])
    for earlier, later in zip(streams, streams[1:]):
        assert max(later["peaks"], default=later["end"]) <= later["end"]
        assert min(later["peaks"], default=later["end"] + 1) > earlier["end"], \
            f"{case.name}: peaks of window {later['item'].window} before the previous stream end"
    return rows, streams


def write_stimulus(rows, path):
    lines = [str(len(rows))]
    lines += [" ".join(f"{value:x}" for value in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------
def frame_words(window, frame):
    """Line words of a frame, [crossing][lane]."""
    return [[line_word(frame_bit(window, crossing), frame[lane][crossing]) for lane in range(8)]
            for crossing in range(8)]


def invalid_frame():
    return build_frame([], empty_counters(), True)


def expected_events(case, rows, streams):
    """Lane writes, candidate writes, reports and stream errors the unit must give."""
    cycles = len(rows)
    running = [rows[cycle][0] == 0 and rows[cycle][1] == 1 for cycle in range(cycles)]
    stops = [cycle for cycle in range(cycles) if not running[cycle]]

    def run(first, last):
        if first < 0 or last >= cycles:
            return False
        return not any(first <= stop <= last for stop in stops)

    # stream ends reach the unit's waiting register DONE_DELAY cycles later
    dones = {}
    previous_end = None
    for stream in streams:
        item, end = stream["item"], stream["end"]
        clean = previous_end is not None and run(previous_end, end + 1)
        previous_end = end
        if not run(end, end + DONE_DELAY):
            continue
        overflow = len(item.peaks) > MAX_PEAKS
        dones[end + DONE_DELAY] = dict(item=item, valid=item.valid and clean and not overflow,
                                       overflow=overflow)

    # every window whose take or frame falls in the run
    takes = {}
    window = case.first_crossing // 8 - 8
    while take_cycle(case, window) < cycles:
        if take_cycle(case, window) + TAKE_TO_FRAME + 8 >= 0:
            takes[take_cycle(case, window)] = window
        window += 1

    errors = []
    taken = {}
    waiting = None
    for cycle in range(cycles):
        if not running[cycle]:
            waiting = None
            continue
        take_now = cycle in takes
        if take_now:
            taken[takes[cycle]] = (cycle, waiting)
        done = dones.get(cycle)
        if done is not None:
            if done["overflow"] or (waiting is not None and not take_now):
                if cycle + 1 < cycles and running[cycle + 1]:
                    errors.append(("E", cycle + 1))
            waiting = done
        elif take_now:
            waiting = None

    writes, candidates, reports = [], [], []
    merger = Merger()
    finished = {}
    for window in sorted(taken):
        cycle, stream = taken[window]
        if not run(cycle - 16, cycle + TAKE_TO_FINISH):
            merger.clear()
        if not run(cycle, cycle + TAKE_TO_FINISH):
            continue
        valid = stream is not None and stream["valid"]
        if not valid:
            merger.clear()
            finished[window] = (False, invalid_frame(), [], (0, 0, 0))
            continue
        item = stream["item"]
        result = merger.step(item.peaks)
        counters = empty_counters()
        counters.update(zip(COUNT_NAMES, item.counts))
        counters.update(duplicates=result.duplicates, repeats=result.repeats)
        frame = build_frame(result.candidates, counters, False)
        finished[window] = (True, frame, result.candidates, (result.duplicates, result.repeats, result.not_owned))
        if hasattr(case, "model_frames"):
            assert frame == case.model_frames[window], f"{case.name}: reference and model frames differ in {window}"

    for window, (cycle, _) in sorted(taken.items()):
        if window not in finished:
            continue
        valid, frame, chosen, counts = finished[window]
        report_cycle = cycle + TAKE_TO_REPORT
        if run(cycle, report_cycle):
            reports.append(("R", report_cycle, window % 64, int(valid), len(chosen) if valid else 0, *counts))
        for step, index in enumerate(REPORT_ORDER):
            if index >= len(chosen):
                continue
            candidate = chosen[index]
            write_cycle = cycle + TAKE_TO_WORDS + step
            if run(cycle, write_cycle):
                candidates.append(("C", write_cycle, window % 64, index, candidate.word()))

    for window in sorted(set(takes.values())):
        start = take_cycle(case, window) + TAKE_TO_FRAME
        if start < 0 or not run(start, start):
            continue
        frame = finished[window][1] if window in finished else invalid_frame()
        words = frame_words(window, frame)
        for step, crossing in enumerate(WRITE_ORDER):
            write_cycle = start + FRAME_TO_WRITE + step
            if not run(start, write_cycle):
                break
            address = (8 * (window + 1) + case.output_latency + crossing) % 64
            writes.append(("W", write_cycle, address, *words[crossing]))

    return dict(W=writes, C=candidates, R=reports, E=errors), finished
