# ----------------------------------------------------------------------
# hough_cases.py  Hough bench cases and their model expectations
# ----------------------------------------------------------------------
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.geometry import BINS, ROWS  # noqa: E402
from tsf.hough import (BINS_PER_WORD, MASK_BITS, THRESHOLD, VOTE_CYCLES,  # noqa: E402
                       Bank, HoughPlane, find_peaks, popcount)
from tsf.tables import OFFSET  # noqa: E402

SLOTS        = 2
VOTE_SLOTS   = SLOTS * VOTE_CYCLES
PHI_BITS     = 13
START_RESET  = 4
LEAD_CYCLES  = 3
FLUSH_PASSES = 2
TAIL_CYCLES  = 120

# bins of both covered cells below bin 0 in every row
OUTSIDE = -(1 << (PHI_BITS - 1))
FILLER  = (0, OUTSIDE)


def phi_for(sl, row, low_bin, shift=3):
    """Phi whose vote in row covers low_bin and low_bin + 1; shift 0 to 7 keeps the bins."""
    return 8 * low_bin + 4 + shift - 512 - OFFSET[sl][row]


def bank_of(word):
    return word & 1


# ----------------------------------------------------------------------
# Model run with a trace of every performed word vote
# ----------------------------------------------------------------------
@dataclass
class WordVote:
    row: int
    bank: int
    cycle: int
    word: int
    bins: tuple
    sl: int
    before: dict
    after: dict
    appended: list
    updated: list
    dropped: list


class TracedBank(Bank):
    def __init__(self, row, bank, trace):
        super().__init__()
        self.row, self.bank, self.trace = row, bank, trace
        self.cycle = 0

    def clear(self, buffer):
        super().clear(buffer)
        self.cycle = 0

    def perform(self, buffer, counters):
        if self.queue:
            word, bins, sl = self.queue[0]
            content = self.words[buffer][word] if self.valid[buffer][word] else 0
            listed = {b: mask for b, mask in self.lists[buffer]}
            drops = counters.list_full
            super().perform(buffer, counters)
            after_content = self.words[buffer][word]
            after_listed = {b: mask for b, mask in self.lists[buffer]}

            def mask_of(value, b):
                return (value >> (MASK_BITS * (b - BINS_PER_WORD * word))) & 0x1F

            before = {b: mask_of(content, b) for b in bins}
            after = {b: mask_of(after_content, b) for b in bins}
            self.trace.append(WordVote(
                self.row, self.bank, self.cycle, word, tuple(bins), sl, before, after,
                [b for b in bins if b not in listed and b in after_listed],
                [b for b in bins if b in listed and after_listed[b] != listed[b]],
                [b for b in bins if popcount(after[b]) >= THRESHOLD and b not in after_listed]
                if counters.list_full > drops else []))
        self.cycle += 1


@dataclass
class PassResult:
    words: list
    queue_full: int
    window_end: int
    list_full: int
    overflow: int
    peaks: list = field(default_factory=list)
    listed: dict = field(default_factory=dict)
    trace: list = field(default_factory=list)
    unlisted_near_peaks: list = field(default_factory=list)

    def counters(self):
        return dict(queue_full=self.queue_full, window_end=self.window_end,
                    list_full=self.list_full, peak_overflow=self.overflow)


def neighbours(cell):
    row, b = cell
    return [(row + d_row, b + d_bin) for d_row in (-1, 0, 1) for d_bin in (-1, 0, 1)
            if (d_row, d_bin) != (0, 0)]


def run_model(pass_segments):
    """Vote and search every pass on one plane, as the unit does between resets."""
    plane = HoughPlane()
    trace = []
    plane.banks = [[TracedBank(row, bank, trace) for bank in (0, 1)] for row in range(ROWS)]
    results = []
    for number, segments in enumerate(pass_segments):
        trace.clear()
        counters = plane.vote(number, segments)
        listed = plane.listed(number)
        peaks, overflow = find_peaks(listed)
        unlisted = []
        for peak in peaks:
            for row, b in neighbours((peak.row, peak.bin)):
                if (row, b) not in listed and 0 <= row < ROWS and 0 <= b < BINS \
                        and plane.cell_mask(number, row, b):
                    unlisted.append(((peak.row, peak.bin), (row, b)))
        results.append(PassResult([peak.word() for peak in peaks], counters.queue_full,
                                  counters.window_end, counters.list_full, overflow, peaks,
                                  listed, list(trace), unlisted))
    return results


# ----------------------------------------------------------------------
# Stimulus timeline
# ----------------------------------------------------------------------
@dataclass
class Pass:
    start: int
    segments: list


@dataclass
class Epoch:
    first_cycle: int
    end_cycle: int
    passes: list
    results: list
    closed_by_reset: bool


@dataclass
class Case:
    name: str
    rows: list
    passes: list
    resets: list
    epochs: list = field(default_factory=list)
    requirements: list = field(default_factory=list)
    cuts_peaks: bool = False

    def in_reset(self, cycle):
        return any(first <= cycle < first + length for first, length in self.resets)

    def stimulus_text(self):
        lines = [str(len(self.rows))]
        for reset, start, slots in self.rows:
            fields = [reset, start]
            for slot in slots:
                if slot is None:
                    fields += [0, 0, 0]
                else:
                    sl, phi = slot
                    fields += [1, sl, phi & ((1 << PHI_BITS) - 1)]
            lines.append(" ".join(f"{value:x}" for value in fields))
        return "\n".join(lines) + "\n"


class Timeline:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.passes = []
        self.resets = [(0, START_RESET)]
        self.idle(START_RESET + LEAD_CYCLES)

    def idle(self, cycles):
        self.rows += [[0, 0, (None, None)] for _ in range(cycles)]

    def vote_pass(self, segments):
        if len(segments) > VOTE_SLOTS:
            raise ValueError(f"{self.name}: {len(segments)} segments in one pass")
        start = len(self.rows)
        self.passes.append(Pass(start, list(segments)))
        for cycle in range(VOTE_CYCLES):
            pair = segments[SLOTS * cycle:SLOTS * cycle + SLOTS]
            slots = tuple(pair[slot] if slot < len(pair) else None for slot in range(SLOTS))
            self.rows.append([0, int(cycle == 0), slots])

    def silent_pass(self):
        """A window start with an empty bus."""
        self.vote_pass([])

    def reset(self, first, length):
        """Assert the core reset over cycles already laid out; traffic stays on the ports."""
        self.resets.append((first, length))

    def finish(self):
        for _ in range(FLUSH_PASSES):
            self.silent_pass()
        self.idle(TAIL_CYCLES)
        case = Case(self.name, [], self.passes, sorted(self.resets))
        for first, length in case.resets:
            if first + length > len(self.rows):
                raise ValueError(f"{self.name}: reset beyond the stimulus")
        case.rows = [(int(case.in_reset(cycle)), start, slots)
                     for cycle, (_, start, slots) in enumerate(self.rows)]
        build_epochs(case)
        return case


def build_epochs(case):
    """Split the passes at every reset. A pass whose start or window meets a reset is lost."""
    boundaries = [first for first, _ in case.resets[1:]] + [len(case.rows)]
    first_cycle = case.resets[0][0] + case.resets[0][1]
    for number, end in enumerate(boundaries):
        kept = [item for item in case.passes if first_cycle <= item.start
                and item.start + VOTE_CYCLES <= end]
        case.epochs.append(Epoch(first_cycle, end, kept, run_model([item.segments for item in kept]),
                                 number + 1 < len(boundaries)))
        if number + 1 < len(case.resets):
            first_cycle = case.resets[number + 1][0] + case.resets[number + 1][1]


def all_results(case):
    return [result for epoch in case.epochs for result in epoch.results]


def require(case, label, condition):
    case.requirements.append((label, bool(condition)))


# ----------------------------------------------------------------------
# Segment sources
# ----------------------------------------------------------------------
def track(rng, row, fine, jitter=3, keep=0.85):
    return [(sl, fine - 512 - OFFSET[sl][row] + rng.randint(-jitter, jitter))
            for sl in range(5) if rng.random() < keep]


def realistic_pass(rng, count):
    segments = []
    while len(segments) < count:
        if rng.random() < 0.6:
            segments += track(rng, rng.randrange(ROWS), rng.randint(8 * 8, 8 * 120))
        else:
            segments.append((rng.randrange(5), rng.randint(-700, 700)))
    return sorted(segments[:count])


def dense_pass(rng, width):
    centre = rng.randint(-300, 300)
    return [(rng.randrange(5), centre + rng.randint(-width, width)) for _ in range(VOTE_SLOTS)]


def busy_track_pass(rng):
    segments = []
    centre = rng.randint(8 * 30, 8 * 98)
    while len(segments) < VOTE_SLOTS:
        segments += track(rng, rng.randrange(ROWS), centre + rng.randint(-60, 60), keep=0.95)
    segments = segments[:VOTE_SLOTS]
    rng.shuffle(segments)
    return segments


def crowded_pass(rng):
    """One bank of one row gets a word vote per cycle that fills its list; slot 1 carries noise."""
    row = rng.randrange(ROWS)
    words = sorted(rng.sample(range(2, 17, 2), 4))
    pairs = [BINS_PER_WORD * word + rng.randrange(BINS_PER_WORD - 1) for word in words]
    listing = [(sl, phi_for(sl, row, low, rng.randrange(8))) for sl in range(4) for low in pairs]
    noise = []
    while len(noise) < VOTE_CYCLES:
        sl, phi = rng.randrange(5), rng.randint(-700, 700)
        low = (phi + 512 + OFFSET[sl][row] - 4) >> 3
        if all(bank_of(b // BINS_PER_WORD) == 1 for b in (low, low + 1)):
            noise.append((sl, phi))
    return [segment for pair in zip(listing, noise) for segment in pair]


def overflow_pass(rng, tries=20000):
    """A dense pass that leaves more than MAX_PEAKS peaks, found by trial."""
    for _ in range(tries):
        segments = dense_pass(rng, rng.choice([40, 80]))
        if run_model([segments])[0].overflow:
            return segments
    raise RuntimeError("no dense pass with a peak overflow found")


def long_stream_pass(rng, least, tries=3000):
    """A dense pass with at least least peaks, found by trial."""
    for _ in range(tries):
        segments = dense_pass(rng, 40)
        if len(run_model([segments])[0].words) >= least:
            return segments
    raise RuntimeError(f"no dense pass with {least} peaks found")


def neighbour_tracks_pass(rng):
    """Two to five tracks within three rows and two bins of each other."""
    row, fine = rng.randrange(1, ROWS - 2), rng.randint(8 * 20, 8 * 108)
    segments = []
    for _ in range(rng.randint(2, 5)):
        segments += track(rng, row + rng.randint(0, 2), fine + rng.randint(-16, 16), jitter=6)
    return segments[:VOTE_SLOTS]


def placed(slots):
    """Segments from {index: segment} in bus order, fillers in the gaps."""
    return [slots.get(index, FILLER) for index in range(max(slots) + 1)]


def one_per_cycle(votes):
    """Slot 0 of consecutive cycles, slot 1 left outside the plane."""
    return placed({2 * cycle: vote for cycle, vote in enumerate(votes)})


# ----------------------------------------------------------------------
# Trace queries
# ----------------------------------------------------------------------
def votes_on(result, row, word):
    return [vote for vote in result.trace if vote.row == row and vote.word == word]


def cycles_on(result, row, word):
    return [vote.cycle for vote in votes_on(result, row, word)]


def peak_cells(result):
    return {(peak.row, peak.bin) for peak in result.peaks}


def lost_by_tie(result):
    """Listed cells beaten only by neighbours of equal count: [(cell, beaters)]."""
    counts = {cell: popcount(mask) for cell, mask in result.listed.items()}
    found = []
    for cell, count in counts.items():
        beaters = [other for other in neighbours(cell) if other in counts and (
            counts[other] > count or (counts[other] == count and other < cell))]
        if beaters and all(counts[other] == count for other in beaters):
            found.append((cell, beaters))
    return found


def centroid_terms(peak, listed):
    counts = {cell: popcount(mask) for cell, mask in listed.items()}
    columns = [sum(counts.get((peak.row + d_row, peak.bin + d_bin), 0) for d_row in (-1, 0, 1))
               for d_bin in (-1, 0, 1)]
    lines = [sum(counts.get((peak.row + d_row, peak.bin + d_bin), 0) for d_bin in (-1, 0, 1))
             for d_row in (-1, 0, 1)]
    return columns, lines


def floor_differs(numerator, total):
    return numerator < 0 and numerator % total != 0


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
def case_random_load():
    rng = random.Random(0x4801)
    timeline = Timeline("random_load")
    for _ in range(40):
        timeline.vote_pass(realistic_pass(rng, rng.randint(3, 30)))
    case = timeline.finish()
    results = all_results(case)
    require(case, "peaks in most passes", sum(bool(result.words) for result in results) >= 25)
    return case


def case_random_overload():
    rng = random.Random(0x4802)
    timeline = Timeline("random_overload")
    for number in range(30):
        if number % 5 == 4:
            timeline.vote_pass(crowded_pass(rng))
        elif number % 10 == 7:
            timeline.vote_pass(overflow_pass(rng))
        elif number % 3 == 2:
            timeline.vote_pass(busy_track_pass(rng))
        else:
            timeline.vote_pass(dense_pass(rng, rng.choice([24, 40, 80, 160])))
    case = timeline.finish()
    results = all_results(case)
    for name in ("queue_full", "window_end", "list_full", "peak_overflow"):
        require(case, f"{name} drops", sum(result.counters()[name] for result in results) > 0)
    return case


def case_bank_overflow():
    row, low = 16, 30
    word = low // BINS_PER_WORD
    timeline = Timeline("bank_overflow")
    # 32 word votes on one word in every row
    timeline.vote_pass([(0, phi_for(0, row, low))] * VOTE_SLOTS)
    # five superlayers on one word of row 16
    timeline.vote_pass([(number % 5, phi_for(number % 5, row, low)) for number in range(VOTE_SLOTS)])
    # exactly 16, one per cycle
    timeline.vote_pass(one_per_cycle([(number % 5, phi_for(number % 5, row, low))
                                      for number in range(VOTE_CYCLES)]))
    # 17: both slots in cycle 0, then one per cycle
    seventeen = {0: (0, phi_for(0, row, low)), 1: (1, phi_for(1, row, low))}
    seventeen.update({2 * cycle: (cycle % 5, phi_for(cycle % 5, row, low)) for cycle in range(1, 16)})
    timeline.vote_pass(placed(seventeen))
    # both slots for three cycles fill the queue to three, no drop
    timeline.vote_pass([(sl, phi_for(sl, row, low)) for sl in (0, 1, 2, 3, 4, 0)])
    case = timeline.finish()
    results = case.epochs[0].results
    require(case, "queue full in the 32-vote pass", results[0].queue_full > 0)
    require(case, "window end in the 32-vote pass", results[0].window_end > 0)
    require(case, "16 performed on the word", all(len(votes_on(results[n], row, word)) == 16
                                                  for n in (0, 1, 2, 3)))
    require(case, "last cycle performed", 15 in cycles_on(results[3], row, word))
    require(case, "six votes, no drop", len(votes_on(results[4], row, word)) == 6)
    return case


def case_lazy_clear():
    row, low = 12, 40
    word = low // BINS_PER_WORD

    def target(sl):
        return (sl, phi_for(sl, row, low))

    timeline = Timeline("lazy_clear")
    timeline.vote_pass(placed({0: target(0), 1: target(1), 2: target(2), 30: target(3), 31: FILLER}))
    timeline.vote_pass([target(4), target(0), target(1), target(2)])
    timeline.vote_pass([target(4)])
    timeline.vote_pass(placed({0: target(3), 31: target(4)}))
    case = timeline.finish()
    results = case.epochs[0].results
    last = [vote for vote in votes_on(results[0], row, word) if vote.cycle == VOTE_CYCLES - 1]
    require(case, "listing in the last cycle", last and last[0].appended)
    require(case, "same word in cycle 0 of the next pass", cycles_on(results[1], row, word)[:1] == [0])
    require(case, "cycle 0 on the buffer of two passes back", cycles_on(results[2], row, word) == [0])
    require(case, "next pass lists its own masks", (row, low) in results[1].listed
            and results[1].listed[(row, low)] == 0b10111)
    require(case, "cleared buffer lists nothing", (row, low) not in results[2].listed)
    return case


def case_forwarding():
    row = 20
    low_w, low_x, low_y = 58, 68, 80
    word = low_w // BINS_PER_WORD

    def at(sl, low):
        return (sl, phi_for(sl, row, low))

    timeline = Timeline("forwarding")
    timeline.vote_pass([at(0, low_w), at(1, low_w), at(2, low_w), at(3, low_w)])
    timeline.vote_pass(one_per_cycle([at(0, low_w), at(4, low_x), at(1, low_w), at(4, low_x),
                                      at(2, low_w), at(4, low_x), at(3, low_w)]))
    timeline.vote_pass(one_per_cycle([at(0, low_w), at(4, low_x), at(4, low_y), at(1, low_w),
                                      at(4, low_x), at(4, low_y), at(2, low_w), at(4, low_x),
                                      at(4, low_y), at(3, low_w)]))
    # two bin pairs of one word in turn: each write must keep the other pair
    timeline.vote_pass(one_per_cycle([at(sl, low) for sl in range(4) for low in (56, 58)]
                                     + [at(4, 58)]))
    timeline.vote_pass([at(0, low_w), at(1, low_w), at(2, low_w), at(3, low_w), at(4, low_w)])
    case = timeline.finish()
    results = case.epochs[0].results
    require(case, "consecutive cycles", cycles_on(results[0], row, word) == [0, 1, 2, 3])
    require(case, "every second cycle", cycles_on(results[1], row, word) == [0, 2, 4, 6])
    require(case, "every third cycle", cycles_on(results[2], row, word) == [0, 3, 6, 9])
    require(case, "listed through forwarding", all((row, low_w) in results[n].listed for n in (0, 1, 2)))
    require(case, "first pair kept through the other pair's writes",
            results[3].listed.get((row, 56)) == 0b01111
            and any(vote.bins == (58, 59) and vote.after[58] == 0b11111 for vote in results[3].trace))
    require(case, "five superlayers", results[4].listed.get((row, low_w)) == 0b11111)
    return case


def case_straddle():
    row, size = 5, BINS_PER_WORD
    seam = 7 * size - 1

    def at(sl, low, shift=3):
        return (sl, phi_for(sl, row, low, shift))

    timeline = Timeline("straddle")
    timeline.vote_pass([at(sl, seam) for sl in range(4)])
    timeline.vote_pass([at(0, size - 1), at(1, size - 1), at(2, size), at(3, size), at(0, 2 * size - 1),
                        at(1, 2 * size - 1), at(2, 2 * size), at(3, 2 * size), at(4, 2 * size - 1)])
    timeline.vote_pass([at(sl, 125) for sl in range(5)])
    case = timeline.finish()
    results = case.epochs[0].results
    halves = [vote for vote in results[0].trace if vote.row == row and len(vote.bins) == 1]
    require(case, "one word vote to each bank", {(vote.bank, vote.bins) for vote in halves}
            == {(bank_of(seam // size), (seam,)), (bank_of(seam // size + 1), (seam + 1,))})
    require(case, "both halves listed", {(row, seam), (row, seam + 1)} <= set(results[0].listed))
    require(case, "straddle and whole-word votes on one word",
            any(len(vote.bins) == 2 for vote in votes_on(results[1], row, 1))
            and any(len(vote.bins) == 1 for vote in votes_on(results[1], row, 1)))
    require(case, "top words", {(row, 125), (row, 126)} <= set(results[2].listed))
    return case


def case_plane_edges():
    timeline = Timeline("plane_edges")

    def at(sl, row, low, shift=3):
        return (sl, phi_for(sl, row, low, shift))

    timeline.vote_pass([at(sl, 0, 0) for sl in range(4)])
    timeline.vote_pass([at(sl, 7, -1) for sl in range(5)])
    timeline.vote_pass([at(sl, 31, 127, 0) for sl in (1, 2, 3, 4)] + [at(0, 31, 127, 4)])
    timeline.vote_pass([at(sl, 0, 126) for sl in range(4)] + [at(sl, 31, 0, 0) for sl in range(5)])
    extremes = [(0, OUTSIDE), (4, (1 << (PHI_BITS - 1)) - 1), (1, OUTSIDE + 1), (3, (1 << (PHI_BITS - 1)) - 2)]
    timeline.vote_pass(extremes + [at(sl, 9, -2, 7) for sl in range(5)] + [at(sl, 9, 128, 0) for sl in range(5)])
    case = timeline.finish()
    results = case.epochs[0].results
    cells = set().union(*(peak_cells(result) for result in results))
    require(case, "peak at bin 0", any(b == 0 for _, b in cells))
    require(case, "peak at bin 127", any(b == BINS - 1 for _, b in cells))
    require(case, "peaks in rows 0 and 31", {0, ROWS - 1} <= {row for row, _ in cells})
    require(case, "single-bin vote at bin 0", any(vote.bins == (0,) for vote in results[1].trace))
    require(case, "single-bin vote at bin 127", any(vote.bins == (BINS - 1,) for vote in results[2].trace))
    require(case, "corner peaks", {(0, 126), (ROWS - 1, 0), (ROWS - 1, BINS - 1)} <= cells)
    return case


def case_list_full():
    row, base = 10, 2 * BINS_PER_WORD

    def at(sl, position):
        return (sl, phi_for(sl, row, base + position))

    timeline = Timeline("list_full")
    # one word vote reaches two bins: the lower is listed, the upper dropped
    timeline.vote_pass(one_per_cycle([at(sl, pair) for pair in (0, 2) for sl in range(4)]))
    # the listed bin updated, other bins reached later
    timeline.vote_pass(one_per_cycle([at(sl, 0) for sl in range(4)] + [at(4, 0)]
                                     + [at(sl, 4) for sl in range(4)] + [at(4, 1)]))
    # both slots busy on the listed word at first
    timeline.vote_pass([at(0, 0), at(1, 0), at(2, 0), at(3, 0), at(4, 0)] + [FILLER] * 3
                       + [at(4, 1), FILLER])
    case = timeline.finish()
    results = case.epochs[0].results
    first = [vote for vote in results[0].trace if vote.row == row]
    second = [vote for vote in results[1].trace if vote.row == row]
    third = [vote for vote in results[2].trace if vote.row == row]
    require(case, "one bin listed and one dropped by one word vote",
            any(vote.appended and vote.dropped for vote in first))
    require(case, "list full", any(vote.dropped and not vote.appended for vote in first + second))
    require(case, "listed bin updated", any(vote.updated for vote in second))
    require(case, "listed bin updated while the other bin is dropped",
            any(vote.updated and vote.dropped for vote in second + third))
    return case


def case_peaks():
    rng = random.Random(0x4803)
    wanted = {
        "tie across rows": lambda result: any(any(other[0] != cell[0] for other in beaters)
                                              for cell, beaters in lost_by_tie(result)),
        "tie in a row": lambda result: any(all(other[0] == cell[0] for other in beaters)
                                           for cell, beaters in lost_by_tie(result)),
        "neighbours across rows": lambda result: any(
            lines[0] or lines[2] for lines in (centroid_terms(peak, result.listed)[1]
                                               for peak in result.peaks)),
        "unlisted neighbours": lambda result: bool(result.unlisted_near_peaks),
        "floored phi0 offset": lambda result: any(
            floor_differs(8 * (columns[2] - columns[0]), sum(columns))
            for columns, _ in (centroid_terms(peak, result.listed) for peak in result.peaks)),
        "floored kappa offset": lambda result: any(
            floor_differs(8 * (lines[2] - lines[0]), sum(lines))
            for _, lines in (centroid_terms(peak, result.listed) for peak in result.peaks)),
        "peak overflow": lambda result: result.overflow > 0,
    }

    # each condition is searched with its own source, in a fixed order
    sources = {"peak overflow": lambda rng: dense_pass(rng, rng.choice([40, 80]))}
    chosen, found = [], set()
    for name in wanted:
        source = sources.get(name, neighbour_tracks_pass)
        for _ in range(20000):
            if name in found:
                break
            segments = source(rng)
            result = run_model([segments])[0]
            new = {other for other, test in wanted.items() if other not in found and test(result)}
            if name in new:
                chosen.append(segments)
                found |= new
    timeline = Timeline("peaks")
    for segments in chosen:
        timeline.vote_pass(segments)
    case = timeline.finish()
    results = case.epochs[0].results
    for name, test in wanted.items():
        require(case, name, any(test(result) for result in results))
    return case


def case_reset_mid_vote():
    rng = random.Random(0x4804)
    timeline = Timeline("reset_mid_vote")
    for _ in range(7):
        timeline.vote_pass(realistic_pass(rng, rng.randint(20, 30)))
    cut = timeline.passes[6].start
    timeline.reset(cut + 6, VOTE_CYCLES - 6)
    first_after = [(sl, phi_for(sl, 14, 60)) for sl in range(5)] + realistic_pass(rng, 20)
    timeline.vote_pass(first_after)
    for _ in range(4):
        timeline.vote_pass(realistic_pass(rng, rng.randint(10, 30)))
    case = timeline.finish()
    after = case.epochs[-1]
    require(case, "first pass starts in the first cycle after the reset",
            after.passes[0].start == cut + VOTE_CYCLES and after.first_cycle == after.passes[0].start)
    require(case, "votes in that cycle", bool(after.passes[0].segments))
    require(case, "first pass after the reset has peaks", bool(after.results[0].words))
    require(case, "votes presented in reset", len(timeline.passes[6].segments) > 12)
    return case


def case_reset_mid_peaks():
    rng = random.Random(0x4805)
    timeline = Timeline("reset_mid_peaks")
    for number in range(6):
        timeline.vote_pass(long_stream_pass(rng, 14) if number == 4 else dense_pass(rng, 40))
    # The stream of pass 4 starts 7 cycles before the reset, so at least 14
    # peaks keep it busy into the reset. The window start of pass 6 falls in
    # the last reset cycle and must be ignored.
    cut = timeline.passes[5].start + VOTE_CYCLES
    timeline.silent_pass()
    timeline.reset(cut - 2, 3)
    for _ in range(4):
        timeline.vote_pass(dense_pass(rng, 80))
    case = timeline.finish()
    require(case, "start in the last reset cycle", case.in_reset(timeline.passes[6].start)
            and not case.in_reset(timeline.passes[6].start + 1))
    require(case, "peaks before the reset", sum(len(result.words) for result in case.epochs[0].results[:4]) > 20)
    case.cuts_peaks = True
    return case


def case_peak_burst():
    """Passes of 16 peaks or more with nearly every bank listed, back to back."""
    rng = random.Random(0x4806)
    timeline = Timeline("peak_burst")
    found = 0
    for _ in range(3000):
        segments = dense_pass(rng, rng.choice([40, 80]))
        result = run_model([segments])[0]
        if len(result.words) == 16 and len(result.listed) >= 48:
            timeline.vote_pass(segments)
            found += 1
            if found == 4:
                break
    timeline.vote_pass([])
    case = timeline.finish()
    results = case.epochs[0].results
    require(case, "four passes of 16 peaks", sum(len(result.words) == 16 for result in results) == 4)
    require(case, "peak overflow", any(result.overflow for result in results))
    require(case, "48 banks or more listed", all(len(result.listed) >= 48 for result in results[:4]))
    require(case, "empty pass after a full one", not results[4].words)
    return case


CASES = {
    "random_load":     case_random_load,
    "random_overload": case_random_overload,
    "bank_overflow":   case_bank_overflow,
    "lazy_clear":      case_lazy_clear,
    "forwarding":      case_forwarding,
    "straddle":        case_straddle,
    "plane_edges":     case_plane_edges,
    "list_full":       case_list_full,
    "peaks":           case_peaks,
    "reset_mid_vote":  case_reset_mid_vote,
    "reset_mid_peaks": case_reset_mid_peaks,
    "peak_burst":      case_peak_burst,
}
