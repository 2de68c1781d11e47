# ----------------------------------------------------------------------
# trigger.py  Per-pass trigger chain and output frame
# ----------------------------------------------------------------------
from dataclasses import dataclass, field

from .hitwindow import take_snapshot
from .hough import THRESHOLD, HoughPlane, find_peaks
from .merge import MAX_CANDIDATES, Merger
from .segments import process
from .words import IDLE_PAYLOAD, frame_bit, line_word

TRIGGER_LANES   = 8
FRAME_CROSSINGS = 8
STATUS_CROSSING = 4
FIELD_MAX       = 0xFFF

STATUS_FIELDS = ("accepted", "selection", "bus", "queue_full", "window_end", "list_full")


@dataclass
class PassResult:
    window: int
    valid: bool
    segments: list = field(default_factory=list)
    accepted: list = field(default_factory=list)
    peaks: list = field(default_factory=list)
    first: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    frame: list = field(default_factory=list)
    snapshot: object = None

    def line_words(self):
        """Frame as 14-bit line words, [lane][crossing], window number in the framing."""
        return [[line_word(frame_bit(self.window, crossing), payload)
                 for crossing, payload in enumerate(lane)] for lane in self.frame]


def empty_counters():
    return dict(fired=0, kept=0, accepted=0, selection=0, bus=0, word_votes=0, queue_full=0,
                window_end=0, list_full=0, peak_overflow=0, duplicates=0, repeats=0,
                not_owned=0, frame_overflow=0)


def build_frame(candidates, counters, invalid):
    frame = [[IDLE_PAYLOAD] * FRAME_CROSSINGS for _ in range(TRIGGER_LANES)]
    for index, candidate in enumerate(candidates[:MAX_CANDIDATES]):
        lane = index % TRIGGER_LANES
        crossing = 2 * (index // TRIGGER_LANES)
        word = candidate.word()
        frame[lane][crossing] = word >> 12
        frame[lane][crossing + 1] = word & 0xFFF

    # status block
    frame[0][STATUS_CROSSING] = (int(invalid) << 11) | len(candidates[:MAX_CANDIDATES])
    for lane, name in enumerate(STATUS_FIELDS, start=1):
        frame[lane][STATUS_CROSSING] = min(counters[name], FIELD_MAX)
    frame[7][STATUS_CROSSING] = (min(counters["peak_overflow"], 0x3F) << 6) | min(
        counters["duplicates"] + counters["repeats"], 0x3F)
    return frame


class TriggerPath:
    def __init__(self, threshold=THRESHOLD):
        self.plane = HoughPlane(threshold=threshold)
        self.merger = Merger()

    def run_pass(self, window, visible_hits, valid=True):
        counters = empty_counters()
        if not valid:
            self.merger.clear()
            return PassResult(window, False, counters=counters, frame=build_frame([], counters, True))

        snapshot = take_snapshot(window, visible_hits)
        stage = process(snapshot)
        counters.update(fired=stage.fired, kept=stage.kept, accepted=len(stage.accepted),
                        selection=stage.selection_drops, bus=stage.bus_drops)

        votes = self.plane.vote(window, [(segment.sl, segment.phi) for segment in stage.accepted])
        counters.update(word_votes=votes.word_votes, queue_full=votes.queue_full,
                        window_end=votes.window_end, list_full=votes.list_full)

        peaks, overflow = find_peaks(self.plane.listed(window))
        counters["peak_overflow"] = overflow

        merged = self.merger.step(peaks)
        counters.update(duplicates=merged.duplicates, repeats=merged.repeats,
                        not_owned=merged.not_owned, frame_overflow=merged.overflow)

        frame = build_frame(merged.candidates, counters, False)
        return PassResult(window, True, stage.segments, stage.accepted, peaks, merged.first,
                          merged.candidates, counters, frame, snapshot)
