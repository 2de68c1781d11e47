#!/usr/bin/env python3
# ----------------------------------------------------------------------
# readout_cases.py  Readout bench cases from the readout model
# ----------------------------------------------------------------------
"""Write the stimulus and expected rows of each readout bench case.

Every case is a stream of crossings: the word each elastic buffer delivers,
the decoded L1A and tag, the core reset and the candidates of each pass.
The stream drives Readout of model/tsf/readout.py exactly as the board
model does, and the RTL bench replays it cycle by cycle. Files go to
build/readout-rtl/cases/<name>/:

  stimulus.hex  one line per core cycle (layout in STIMULUS_FIELDS)
  rows.hex      one line per crossing: marker, row present, 48-bit row
  case.txt      constants, sizes and the counters at the end of the run
"""
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf import readout as ro                                      # noqa: E402
from tsf.geometry import LANES, ORBIT_CROSSINGS, ORBIT_WINDOWS      # noqa: E402
from tsf.link import WIRES_PER_LANE, LinkHit                        # noqa: E402

OUTPUT_LATENCY = 36
EB_OFFSET      = 4
MAX_AGE        = 15
IDLE_PAYLOAD   = 0x2AA

# (name, width) from bit 0 up; the marker bit proves the line was read
STIMULUS_FIELDS = (("lanes", 288), ("tag", 7), ("l1a", 1), ("crossing", 12), ("phase", 1),
                   ("count_valid", 1), ("reset", 1), ("candidate_write", 1),
                   ("candidate_pass", 6), ("candidate_index", 4), ("candidate_word", 24),
                   ("pass_write", 1), ("pass_window", 5), ("pass_valid", 1),
                   ("pass_candidates", 5), ("counter_clear", 1), ("marker", 1))
STIMULUS_BITS = sum(width for _, width in STIMULUS_FIELDS)

COUNTER_NAMES = ("accepts", "events", "overflows", "rule_violations", "tag_mismatches",
                 "phase_errors", "invalid", "truncations", "max_events", "max_rows")

# candidates of pass w are handed over during window w + PASS_DELAY
PASS_DELAY = 3


# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------
class Stream:
    """Crossings first to stop-1; the count is valid from `counted` on."""

    def __init__(self, name, seed, first, crossings, counted=4):
        self.name = name
        self.random = random.Random(seed)
        self.first = first
        self.stop = first + crossings
        self.counted = first + counted
        self.words = {}                 # (crossing, lane) -> (address, age, fine)
        self.l1as = {}                  # crossing -> tag
        self.resets = set()
        self.passes = {}                # window -> (candidates, valid)
        self.clear_counters = {first + counted}

    # traffic
    def queued(self, occupancy, start=None, stop=None, saturate=False):
        """Front-end queues, oldest first, hits older than MAX_AGE dropped."""
        start = self.counted if start is None else start
        stop = self.stop if stop is None else stop
        queues = [[] for _ in range(LANES)]
        for crossing in range(start, stop):
            for lane in range(LANES):
                arrivals = 2 if saturate else poisson(self.random, occupancy)
                for _ in range(arrivals):
                    queues[lane].append((self.random.randrange(64), self.random.randrange(2), crossing))
                queue = [hit for hit in queues[lane] if crossing - hit[2] <= MAX_AGE]
                if queue and (lane, crossing) not in self.words:
                    address, fine, true_crossing = queue.pop(0)
                    self.words[crossing, lane] = (address, crossing - true_crossing, fine)
                queues[lane] = queue

    def crafted_span(self, window, row_hits, address_seed=0):
        """Row i of the span of `window` gets row_hits[i] span hits on lanes 0 up."""
        span_first = 8 * window - 24
        for row, count in enumerate(row_hits):
            crossing = span_first + row
            age = min(row, MAX_AGE)
            for lane in range(count):
                address = (address_seed + 7 * row + 3 * lane) % WIRES_PER_LANE[lane]
                self.words[crossing, lane] = (address, age, (row + lane) & 1)

    # commands
    def accept(self, window, offset=0, tag=None):
        crossing = 8 * window + 8 + ro.L1_LATENCY + offset
        self.l1as[crossing] = ((window % ORBIT_WINDOWS) & 0x7F) if tag is None else tag
        return crossing

    def reset(self, first, last):
        self.resets.update(range(first, last))

    def random_passes(self, full=False, invalid_share=0.1):
        for window in range(self.first // 8 - 4, self.stop // 8 + 1):
            count = 16 if full else self.random.choice((0, 0, 1, 2, 3, 5, 8, 13, 15, 16))
            words = [self.random.randrange(1 << 24) for _ in range(count)]
            self.passes[window] = (words, self.random.random() >= invalid_share)

    # model
    def run_model(self):
        readout = ro.Readout()
        window_hits = []
        rows = {}
        for crossing in range(self.counted, self.stop):
            in_reset = crossing in self.resets
            if in_reset:
                rows[crossing] = readout.step(crossing, reset=True)
            else:
                tag = self.l1as.get(crossing)
                rows[crossing] = readout.step(crossing, l1a=int(tag is not None), tag=tag or 0)
                for lane in range(LANES):
                    word = self.words.get((crossing, lane))
                    if word is not None and word[0] < WIRES_PER_LANE[lane]:
                        address, age, fine = word
                        window_hits.append(LinkHit(lane, address, crossing - age, fine, crossing))
            if crossing % 8 == 7:
                if not in_reset:
                    window = crossing // 8
                    candidates, valid = self.passes.get(window, ([], False))
                    readout.window(window, candidates, window_hits, valid)
                window_hits = []
        return rows, readout.counters

    # files
    def write(self, folder, rows, counters, header_delay=ro.READOUT_DELAY):
        folder.mkdir(parents=True, exist_ok=True)
        # one candidate per cycle, and the pass record in the last cycle of the window
        words, records = {}, {}
        for window, (candidates, valid) in self.passes.items():
            start = 8 * (window + PASS_DELAY)
            for index, word in enumerate(candidates):
                words[2 * start + index] = (window, index, word)
            records[2 * start + 15] = (window, valid, len(candidates))

        with open(folder / "stimulus.hex", "w") as stimulus:
            for crossing in range(self.first, self.stop):
                lanes = 0
                for lane in range(LANES):
                    word = self.words.get((crossing, lane))
                    payload = IDLE_PAYLOAD if word is None else \
                        (1 << 11) | (word[1] << 7) | (word[2] << 6) | word[0]
                    lanes |= payload << (12 * lane)
                tag = self.l1as.get(crossing)
                for phase in (0, 1):
                    fields = dict(lanes=lanes, tag=tag or 0, l1a=int(tag is not None),
                                  crossing=crossing % ORBIT_CROSSINGS, phase=phase,
                                  count_valid=int(crossing >= self.counted),
                                  reset=int(crossing in self.resets or crossing < self.counted),
                                  counter_clear=int(crossing in self.clear_counters), marker=1)
                    word = words.get(2 * crossing + phase)
                    if word:
                        fields.update(candidate_write=1, candidate_pass=word[0] % 64,
                                      candidate_index=word[1], candidate_word=word[2])
                    record = records.get(2 * crossing + phase)
                    if record:
                        fields.update(pass_write=1, pass_window=record[0] % 32,
                                      pass_valid=int(record[1]), pass_candidates=record[2])
                    stimulus.write(f"{pack(fields):0{STIMULUS_BITS // 4}x}\n")

        with open(folder / "rows.hex", "w") as expected:
            for crossing in range(self.first, self.stop):
                row = rows.get(crossing)
                value = (1 << 51) if row is None else (1 << 51) | (1 << 48) | ro.join_row(row)
                expected.write(f"{value:013x}\n")

        with open(folder / "case.txt", "w") as case:
            case.write(f"CASE {self.name}\n")
            case.write(f"CONST L1_LATENCY {ro.L1_LATENCY}\n")
            case.write(f"CONST READOUT_DELAY {header_delay}\n")
            case.write(f"CONST OUTPUT_LATENCY {OUTPUT_LATENCY}\n")
            case.write(f"CONST EB_OFFSET {EB_OFFSET}\n")
            case.write(f"CYCLES {2 * (self.stop - self.first)}\n")
            case.write(f"FIRST {self.first}\n")
            case.write("COUNTERS " + " ".join(str(getattr(counters, name)) for name in COUNTER_NAMES) + "\n")
            case.write("END\n")


def pack(fields):
    value, shift = 0, 0
    for name, width in STIMULUS_FIELDS:
        field = fields.get(name, 0)
        assert 0 <= field < (1 << width), f"{name} = {field} does not fit {width} bits"
        value |= field << shift
        shift += width
    return value


def poisson(rng, mean):
    limit, count, product = math.exp(-mean), 0, rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def greedy_windows(first, count):
    accepted, window = [], first
    while len(accepted) < count:
        crossing = 8 * window + 8 + ro.L1_LATENCY
        if all(len(accepted) < depth or crossing - (8 * accepted[-depth] + 8 + ro.L1_LATENCY) >= span
               for depth, span in ro.TRIGGER_RULES):
            accepted.append(window)
        window += 1
    return accepted


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
# Every case runs across an orbit boundary, so crossing, window and tag
# numbers wrap inside it.
ORBIT_EDGE = 2 * ORBIT_CROSSINGS


def case_traffic(name="traffic", seed=11):
    """Ten times the mean occupancy, accepts of every kind well apart."""
    stream = Stream(name, seed, ORBIT_EDGE - 3000, 7000)
    stream.queued(0.5)
    stream.random_passes()
    window = stream.counted // 8 + 30
    kinds = ["plain", "plain", "misplaced", "tag", "plain", "misplaced_tag"]
    index = 0
    while 8 * window + 8 + ro.L1_LATENCY < stream.stop - 300:
        kind = kinds[index % len(kinds)]
        offset = stream.random.randrange(1, 8) if "misplaced" in kind else 0
        tag = stream.random.randrange(128) if "tag" in kind else None
        stream.accept(window, offset, tag)
        window += stream.random.randrange(18, 30)
        index += 1
    return stream


def case_burst(name="burst", seed=12):
    """Saturated lanes, full passes and greedy accepts: largest events, most held."""
    stream = Stream(name, seed, ORBIT_EDGE - 2000, 6500)
    stream.queued(1.0, saturate=True)
    stream.random_passes(full=True, invalid_share=0.0)
    for window in greedy_windows(stream.counted // 8 + 30, 40):
        if 8 * window + 8 + ro.L1_LATENCY < stream.stop - 400:
            stream.accept(window)
    return stream


def case_rules(name="rules", seed=13):
    """Rule breaks, a full derandomizer, misplaced and mistagged accepts."""
    stream = Stream(name, seed, ORBIT_EDGE - 2500, 6000)
    stream.queued(0.5)
    stream.random_passes()
    base = stream.counted // 8 + 30
    # one accept per crossing: T1 breaks and then overflows
    for offset in range(24):
        stream.accept(base, offset)
    # accepts every window: T2, then T3 breaks
    for step in range(8):
        stream.accept(base + 60 + step)
    # bursts that break T4 and T5
    window = base + 120
    for _ in range(12):
        stream.accept(window)
        stream.accept(window + 4)
        stream.accept(window + 18, tag=5)
        window += 40
    stream.accept(window + 10, offset=3, tag=0)
    return stream


def case_reset(name="reset", seed=14):
    """Core reset alone in mid-traffic, and an accept in the first crossing after it."""
    stream = Stream(name, seed, ORBIT_EDGE - 2200, 5200)
    stream.queued(0.5)
    stream.random_passes(invalid_share=0.0)
    base = stream.counted // 8 + 30
    for window in range(base, base + 120, 10):
        stream.accept(window)
    # an event is on the lanes and the next one is being built at the reset
    reset_at = 8 * (base + 40) + 8 + ro.L1_LATENCY + 140
    release = reset_at + 9
    stream.l1as[reset_at - 12] = 0
    stream.reset(reset_at, release)
    stream.l1as[release] = 0
    # spans that start before the release are empty, later ones are full again
    first_after = (release + ro.L1_LATENCY) // 8
    for window in range(first_after, first_after + 60, 3):
        stream.accept(window)
    stream.accept(first_after + 70, offset=5)
    # a second reset that cuts an event in the middle of its build
    late_window = first_after + 80
    second = stream.accept(late_window) + 3
    stream.reset(second, second + 2)
    stream.accept(late_window + 60)
    return stream


def case_slow_build(name="slow_build", seed=15):
    """Spans shaped for the longest build, each accepted alone."""
    stream = Stream(name, seed, ORBIT_EDGE - 1800, 5600)
    stream.random_passes(full=True, invalid_share=0.0)
    # the first shape takes the most cycles of all rows of at most 24 hits
    shapes = [
        [0] * 12 + [7] + [19] * 18,
        [0] * 12 + [7] + [19] * 18,
        [0] * 12 + [6] + [19] * 18,
        [0] * 12 + [19] * 18 + [13],
        [0] * 4 + [13] * 27,
        [7] * 31,
        [24] * 15 + [0] * 16,
        [0] * 12 + [19] * 18 + [13],
        [1, 2, 3, 4, 5, 6, 7] * 4 + [24, 24, 24],
        [20] * 18 + [0] * 13,
        [0] * 30 + [24],
    ]
    counts = [16, 13, 14, 16, 13, 15, 16, 1, 0, 12, 16]
    window = stream.counted // 8 + 40
    for shape, count in zip(shapes, counts):
        stream.crafted_span(window, shape, address_seed=window)
        words = [stream.random.randrange(1 << 24) for _ in range(count)]
        stream.passes[window] = (words, True)
        stream.accept(window)
        window += 60
    return stream


CASES = {
    "traffic": case_traffic,
    "burst": case_burst,
    "rules": case_rules,
    "reset": case_reset,
    "slow_build": case_slow_build,
}


def build_case(name, folder, header_delay=ro.READOUT_DELAY):
    """Run the model and write the case; header_delay overrides READOUT_DELAY."""
    saved = ro.READOUT_DELAY
    ro.READOUT_DELAY = header_delay
    try:
        stream = CASES[name]()
        rows, counters = stream.run_model()
    finally:
        ro.READOUT_DELAY = saved
    stream.write(folder, rows, counters, header_delay)
    return counters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "readout-rtl" / "cases")
    arguments = parser.parse_args()
    for name in arguments.cases:
        counters = build_case(name, arguments.out / name)
        print(f"{name}: " + ", ".join(f"{key} {getattr(counters, key)}" for key in COUNTER_NAMES))


if __name__ == "__main__":
    main()
