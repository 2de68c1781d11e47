# ----------------------------------------------------------------------
# merge_cases.py  Peak streams and expected merge unit outputs
# ----------------------------------------------------------------------
"""Cases for the merge unit bench and the outputs it must give.

Each case is a list of passes, one per window, with the peak stream of the
pass, its pass flags and counters, and the cycle at which the stream ends.
The expected frames, candidates and reports come from model/tsf/merge.py
and model/tsf/trigger.py. The cycles at which they leave the unit follow
from FRAME_WRITE and the frame slots of section 8.5 of the specification,
and resets, count gaps and stream errors are applied by the same rules.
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
WRITE_ORDER     = (5, 6, 7, 4, 0, 1, 2, 3)

# frame slot of merge_unit, in core cycles from its first write
LOAD_FIRST      = -1
LOAD_LAST       = 1
SLOT_TO_REPORT  = 3
SLOT_TO_WORDS   = 6
FRAME_CYCLES    = 8
END_EARLIEST    = -15
END_LATEST      = 0
FIRST_EARLIEST  = -16


@dataclass
class Pass:
    window: int
    peaks: list = field(default_factory=list)
    valid: bool = True
    sent: bool = True
    counts: tuple = (0,) * 7
    end: int = END_LATEST
    dense: bool = False
    first: int = None
    lone_slot1: bool = False


@dataclass
class Case:
    name: str
    passes: list
    first_crossing: int = 0
    cycles: int = 0
    resets: list = field(default_factory=list)
    count_gaps: list = field(default_factory=list)
    frame_write: int = 35
    output_latency: int = 36
    warm: bool = False


def first_write(frame_write):
    return 2 * frame_write - 8


def slot_cycle(case, window):
    """Bench cycle of the first frame write of a window."""
    return 16 * (window + 1) + first_write(case.frame_write) - 2 * case.first_crossing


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
    """Peaks as the Hough unit sends them: count, highest first, then row and bin, one per cell."""
    cells = {}
    for peak in peaks:
        cells.setdefault((peak.row, peak.bin), peak)
    return sorted(cells.values(), key=lambda peak: (-peak.count, peak.row, peak.bin))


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


def latest(passes):
    """Every stream two peaks a cycle, ending at its frame's first write."""
    for item in passes:
        item.end = END_LATEST
        item.dense = True
    return passes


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
    return Case("high_load", latest(random_passes(rng, 20, windows, 7, 10, 6, carry=0.8)), first_crossing=152)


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
        # equal-count neighbours: the first keeps its own point
        Pass(43, stream_order([peak(500, 100), peak(515, 100), peak(485, 101), peak(500, 124, 0b11011)])),
        # a count-5 peak before count-4 peaks it covers
        Pass(44, stream_order([peak(300, 20, 0b01111), peak(316, 44, 0b10111), peak(310, 60),
                               peak(320, 80, 0b11011), peak(700, 90)])),
        # box and ridge neighbours of equal count, and the same arriving together
        Pass(45, latest([Pass(45, stream_order([peak(487, 106, 0b01111), peak(507, 108, 0b11101),
                                                 peak(494, 132, 0b11101), peak(513, 135, 0b01111)]))])[0].peaks,
             end=END_LATEST, dense=True),
        Pass(46, []),
        Pass(47, stream_order([peak(483, 104, 0b10111), peak(508, 109), peak(493, 132),
                               peak(518, 136, 0b10111)]), end=END_LATEST, dense=True),
    ]
    return Case("ties", passes, first_crossing=312)


def case_max_candidates():
    spread = [peak(140 + 46 * number, 10 + 15 * number) for number in range(16)]
    other = [peak(160 + 46 * number, 40 + 13 * number) for number in range(16)]
    fours = [peak(150 + 46 * number, 12 + 15 * number, 0b11110) for number in range(16)]
    pairs = []
    for number in range(8):
        pairs += [peak(160 + 90 * number, 20 + 28 * number), peak(172 + 90 * number, 30 + 28 * number)]
    passes = [Pass(50, stream_order(spread)), Pass(51, stream_order(spread)), Pass(52, stream_order(other)),
              Pass(53, stream_order(fours)), Pass(54, []), Pass(55, stream_order(pairs)),
              Pass(56, [])]
    return Case("max_candidates", latest(passes), first_crossing=392)


def case_worst_timing():
    """Sixteen tracks, then sixteen other tracks, two peaks a cycle up to the last cycle."""
    first = [peak(136 + 47 * number, 8 + 15 * number) for number in range(16)]
    second = [peak(140 + 47 * number, 245 - 15 * number, 0b11110 if number % 3 else 0b11111)
              for number in range(16)]
    passes = [Pass(58, stream_order(first)), Pass(59, stream_order(second)), Pass(60, stream_order(first))]
    case = Case("worst_timing", latest(passes), first_crossing=456)
    case.latest = {59, 60}
    return case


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
    # seventeen peaks spoil a pass
    passes[4].peaks = [peak(100 + 50 * number, 30 + 10 * number) for number in range(17)]
    passes[4].end = END_LATEST
    passes[4].dense = True
    # a peak in slot 1 alone spoils a pass
    passes[6].lone_slot1 = True
    # two streams end in the interval of window 68: the second one is taken
    passes[8].end = END_EARLIEST
    passes.insert(9, Pass(68, stream_order([peak(333, 77)]), end=END_EARLIEST + 8))
    return Case("stream_errors", passes, first_crossing=472)


def case_core_reset():
    rng = random.Random(31)
    passes = random_passes(rng, 80, 40, 2, 5, 1)
    case = Case("core_reset", passes, first_crossing=632)
    # mid-stream of window 86, between the stream end and the load of
    # window 92, inside the frame writes of window 98, one cycle in window 104
    passes[6].end = -4
    stream_end = slot_cycle(case, 86) + passes[6].end
    passes[12].end = -6
    case.resets = [(stream_end - 1, stream_end + 1),
                   (slot_cycle(case, 92) - 4, slot_cycle(case, 92) - 3),
                   (slot_cycle(case, 98) + 4, slot_cycle(case, 98) + 6),
                   (slot_cycle(case, 104) - 10, slot_cycle(case, 104) - 9)]
    # a stream whose first peak comes in the first cycle after the reset ends
    passes[7].first = case.resets[0][1]
    # the count stops for two windows
    gap = slot_cycle(case, 110) + 10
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
        passes.append(Pass(window, stream_order(result.peaks), counts=counts,
                           end=rng.randint(END_EARLIEST, END_LATEST)))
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
    "worst_timing": case_worst_timing,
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
FIELDS = 17


def stream_cycles(case, item, previous_end):
    """(cycle, slot) of every peak and the cycle of the stream end.

    Peaks come at most two a cycle, slot 0 first, after the previous end
    and not before FIRST_EARLIEST, and the last of them in the end cycle.
    """
    count = len(item.peaks)
    slot = slot_cycle(case, item.window)
    earliest = max(previous_end + 1, slot + FIRST_EARLIEST)
    if item.first is not None:
        earliest = item.first
    end = max(slot + item.end, earliest + (count + 1) // 2 - 1)
    if count == 0:
        return [], end
    if item.dense or item.first is not None:
        if item.first is not None:
            used = list(range(earliest, earliest + (count + 1) // 2))
            end = max(end, used[-1])
        else:
            used = list(range(end - (count + 1) // 2 + 1, end + 1))
        places = [(cycle, slot_number) for cycle in used for slot_number in (0, 1)][:count]
        if item.first is not None and places[-1][0] != end:
            places[-1] = (end, 0)
        return places, end
    rng = random.Random(item.window * 7919 + count)
    span = list(range(earliest, end))
    doubles = rng.randint(max(0, count - 1 - len(span)), count // 2)
    used = sorted(rng.sample(span, count - 1 - doubles))
    per_cycle = [[cycle, 1] for cycle in used] + [[end, 1]]
    for _ in range(doubles):
        choice = rng.choice([entry for entry in per_cycle if entry[1] == 1])
        choice[1] = 2
    places = [(cycle, slot_number) for cycle, number in per_cycle for slot_number in range(number)]
    return places, end


def build_stimulus(case):
    """Per-cycle input rows and the stream record used by the reference.

    The first stream after the bench's reset is closed as invalid by the
    unit, so an empty stream is sent in the window before the first pass.
    """
    if not case.warm:
        case.passes.insert(0, Pass(min(item.window for item in case.passes) - 1))
        case.warm = True
    last_slot = max(slot_cycle(case, item.window) for item in case.passes)
    cycles = last_slot + 40
    case.cycles = cycles
    rows = [[0] * FIELDS for _ in range(cycles)]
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
    # power-up: the unit is held and the core count is not yet valid
    for cycle in range(4):
        rows[cycle][0] = 1
        rows[cycle][1] = 0
    previous_end = -1
    for item in case.passes:
        if not item.sent:
            continue
        places, end = stream_cycles(case, item, previous_end)
        previous_end = end
        assert all(0 <= cycle < cycles for cycle, _ in places) and 0 <= end < cycles, \
            f"{case.name}: window {item.window} off the run"
        for (cycle, slot_number), entry in zip(places, item.peaks):
            column = 4 + 2 * slot_number
            assert rows[cycle][column] == 0, f"{case.name}: two peaks in slot {slot_number} of cycle {cycle}"
            rows[cycle][column] = 1
            rows[cycle][column + 1] = entry.word()
        if item.lone_slot1 and places:
            cycle = places[0][0]
            if rows[cycle][6] == 0:
                rows[cycle][4:6] = [0, 0]
                rows[cycle][6:8] = [1, item.peaks[0].word()]
        assert rows[end][8] == 0, f"{case.name}: two stream ends in cycle {end}"
        rows[end][8] = 1
        rows[end][9] = int(item.valid)
        rows[end][10:17] = list(item.counts)
        streams.append(dict(item=item, places=places, end=end))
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
    """Lane writes, candidate writes, reports and stream errors the unit must give.

    The frame slot control of the unit is followed cycle by cycle; the
    content of each pass comes from the model.
    """
    cycles = len(rows)
    running = [rows[cycle][0] == 0 and rows[cycle][1] == 1 for cycle in range(cycles)]
    counting = [rows[cycle][1] == 1 for cycle in range(cycles)]
    arm_phase = (first_write(case.frame_write) - 2) % 16
    load_phases = {(first_write(case.frame_write) + step) % 16 for step in (-1, 0, 1)}
    forget_phase = first_write(case.frame_write) % 16

    def phase(cycle):
        return (2 * case.first_crossing + cycle) % 16

    def run(first, last):
        if first < 0 or last >= cycles:
            return False
        return all(running[first:last + 1])

    def counted(first, last):
        if first < 0 or last >= cycles:
            return False
        return all(counting[first:last + 1])

    # arrivals, spoiled streams and accepted stream ends
    errors = []
    ends = []
    index = 0
    spoiled = False
    clean = False
    peaks_now = []
    last_end = None
    stream_of_end = {stream["end"]: stream for stream in streams}
    for cycle in range(cycles):
        row = rows[cycle]
        if not running[cycle]:
            index, spoiled, clean, peaks_now = 0, False, False, []
            continue
        valid0, valid1 = row[4], row[6]
        arrive0 = valid0 and index < 16
        arrive1 = valid0 and valid1 and index < 15
        spoil = (valid0 and index >= 16) or (valid1 and not arrive1)
        if spoil:
            errors.append(cycle + 1)
        if arrive0:
            peaks_now.append(cycle)
        if arrive1:
            peaks_now.append(cycle)
        index += int(arrive0) + int(arrive1)
        if row[8]:
            stream = stream_of_end.get(cycle)
            valid = bool(row[9]) and clean and not spoiled and not spoil
            ends.append(dict(end=cycle, stream=stream, valid=valid,
                             first=peaks_now[0] if peaks_now else cycle, previous=last_end))
            last_end = cycle
            index, spoiled, clean, peaks_now = 0, False, True, []
        else:
            spoiled = spoiled or spoil

    # frame slot control
    ended = {record["end"] + 1: record for record in ends}
    loads = {}
    forgets = []
    waiting = filled = False
    for cycle in range(cycles):
        if not running[cycle]:
            waiting = filled = False
            continue
        record = ended.get(cycle) if running[cycle - 1] else None
        window = phase(cycle) in load_phases
        copy = (record is not None or waiting) and window
        arm = phase(cycle) == arm_phase
        if phase(cycle) == forget_phase and not (filled or waiting or record is not None or rows[cycle][8]):
            forgets.append(cycle)
        if record is not None and waiting:
            errors.append(cycle + 1)
        if copy and filled:
            errors.append(cycle + 1)
        if record is not None:
            pending = record
        if copy:
            loads[cycle] = pending
        waiting = (record is not None or waiting) and not window
        filled = not arm and (filled or copy)
    errors = sorted(cycle for cycle in set(errors) if cycle < cycles and running[cycle])

    # the model over the streams in order
    merger = Merger()
    results = {}
    for record in ends:
        previous = -1 if record["previous"] is None else record["previous"]
        if not all(running[previous + 1:record["end"] + 1]):
            merger.clear()
        for cycle in forgets:
            if previous < cycle <= record["first"]:
                merger.clear()
            assert not (merger.previous and record["first"] < cycle <= record["end"]), \
                f"{case.name}: the previous pass is dropped inside the stream ending at {record['end']}"
        if not record["valid"] or record["stream"] is None:
            merger.clear()
            results[record["end"]] = None
            continue
        item = record["stream"]["item"]
        result = merger.step(item.peaks)
        counters = empty_counters()
        counters.update(zip(COUNT_NAMES, item.counts))
        counters.update(duplicates=result.duplicates, repeats=result.repeats)
        results[record["end"]] = (item, result, build_frame(result.candidates, counters, False))

    writes, candidates, reports = [], [], []
    window = case.first_crossing // 8 - 8
    finished = {}
    while slot_cycle(case, window) - 2 < cycles:
        slot = slot_cycle(case, window)
        window += 1
        if slot - 2 < 0 or not counting[slot - 2]:
            continue
        chosen = loaded_at = None
        for cycle in (slot - 1, slot, slot + 1):
            if cycle in loads and run(cycle, slot + 2):
                chosen, loaded_at = loads[cycle], cycle
        outcome = results.get(chosen["end"]) if chosen is not None else None
        if outcome is None:
            frame, chosen_candidates, counts, valid = invalid_frame(), [], (0, 0, 0), False
        else:
            item, result, frame = outcome
            chosen_candidates = result.candidates
            counts = (result.duplicates, result.repeats, result.not_owned)
            valid = True
            if hasattr(case, "model_frames"):
                assert frame == case.model_frames[item.window], \
                    f"{case.name}: reference and model frames differ in {item.window}"
        this = window - 1
        finished[this] = dict(valid=valid, end=chosen["end"] if chosen else None, frame=frame)
        # The slots follow the count through a reset. A hold drops the pass
        # until the status word is formed, and a frame is finished whole
        # after it.
        words = frame_words(this, frame)
        invalid_words = frame_words(this, invalid_frame())
        for step, crossing in enumerate(WRITE_ORDER):
            if not counted(slot - 2, slot + step):
                break
            kept = outcome is not None and run(loaded_at, min(slot + step, slot + SLOT_TO_REPORT) - 1)
            address = (8 * (this + 1) + case.output_latency + crossing) % 64
            writes.append(("W", slot + step, address, *(words if kept else invalid_words)[crossing]))
        if run(slot - 2, slot + SLOT_TO_REPORT):
            reports.append(("R", slot + SLOT_TO_REPORT, this % 64, int(valid), len(chosen_candidates), *counts))
        for number, candidate in enumerate(chosen_candidates):
            cycle = slot + SLOT_TO_WORDS + number
            if run(slot - 2, cycle):
                candidates.append(("C", cycle, this % 64, number, candidate.word()))

    return dict(W=writes, C=candidates, R=reports, E=[("E", cycle) for cycle in errors]), finished
