# ----------------------------------------------------------------------
# frontend.py  Front-end queues, lane words and injected errors
# ----------------------------------------------------------------------
from array import array
from collections import deque
from dataclasses import dataclass, field

from .geometry import FCMD_LANE, LANES, ORBIT_CROSSINGS, ORBIT_WINDOWS, WINDOW_CROSSINGS
from .words import IDLE_PAYLOAD, fcmd_payload, frame_bit, hit_payload, line_word

MAX_AGE    = 15
LINE_LANES = LANES + 1


@dataclass(frozen=True)
class SentHit:
    lane: int
    address: int
    true_crossing: int
    fine: int
    send_crossing: int
    truth_id: int = -1

    @property
    def age(self):
        return self.send_crossing - self.true_crossing


def hit_order(hit):
    return hit.true_crossing, hit.fine, hit.address, getattr(hit, "truth_id", -1)


# ----------------------------------------------------------------------
# Per-lane queue
# ----------------------------------------------------------------------
class LaneQueue:
    """One lane: oldest hit first, one per crossing, dropped past MAX_AGE."""

    def __init__(self):
        self.waiting = deque()
        self.dropped = []

    def step(self, crossing, arrivals=()):
        self.waiting.extend(arrivals)

        while self.waiting and crossing - self.waiting[0].true_crossing > MAX_AGE:
            self.dropped.append(self.waiting.popleft())

        if self.waiting:
            return self.waiting.popleft()
        return None


def queue_hits(hits, start, stop):
    """Send hits of true crossing start..stop-1 through the lane queues.

    Returns (sent, dropped, unsent): sent maps (lane, crossing) to a SentHit,
    unsent lists the hits still queued at stop.
    """
    by_crossing = {}
    for hit in sorted(hits, key=hit_order):
        if start <= hit.true_crossing < stop:
            by_crossing.setdefault((hit.lane, hit.true_crossing), []).append(hit)

    queues = [LaneQueue() for _ in range(LANES)]
    sent = {}
    for crossing in range(start, stop):
        for lane, queue in enumerate(queues):
            hit = queue.step(crossing, by_crossing.get((lane, crossing), ()))
            if hit is not None:
                sent[lane, crossing] = SentHit(hit.lane, hit.address, hit.true_crossing, hit.fine,
                                               crossing, getattr(hit, "truth_id", -1))

    dropped = [hit for queue in queues for hit in queue.dropped]
    unsent = [hit for queue in queues for hit in queue.waiting]
    return sent, dropped, unsent


# ----------------------------------------------------------------------
# Fast commands
# ----------------------------------------------------------------------
def l1a_crossing(window, l1_latency):
    return (window + 1) * WINDOW_CROSSINGS + l1_latency


def fcmd_payloads(start, stop, l1a_windows=(), resync_crossings=(), train_crossings=(),
                  l1_latency=0, l1a_crossings=()):
    """Non-idle fast-command payloads of crossings start..stop-1.

    An L1A of l1a_crossings may fall in any crossing and carries the TAG of
    the window that its crossing accepts.
    """
    commands = {}

    def merge(crossing, **bits):
        if start <= crossing < stop:
            commands.setdefault(crossing, {}).update(bits)

    for crossing in range(-(-start // ORBIT_CROSSINGS) * ORBIT_CROSSINGS, stop, ORBIT_CROSSINGS):
        merge(crossing, bc0=1)
    for window in l1a_windows:
        merge(l1a_crossing(window, l1_latency), l1a=1, tag=(window % ORBIT_WINDOWS) & 0x7F)
    for crossing in l1a_crossings:
        window = (crossing - l1_latency) // WINDOW_CROSSINGS - 1
        merge(crossing, l1a=1, tag=(window % ORBIT_WINDOWS) & 0x7F)
    for crossing in resync_crossings:
        merge(crossing, resync=1)
    for crossing in train_crossings:
        merge(crossing, train=1)

    return {crossing: fcmd_payload(**bits) for crossing, bits in commands.items()}


# ----------------------------------------------------------------------
# Injected lane errors
# ----------------------------------------------------------------------
@dataclass(frozen=True)
class ParityFlip:
    lane: int
    crossing: int
    bit: int


@dataclass(frozen=True)
class FramingCorruption:
    """Framing bits of a lane wrong for a run of windows, parity kept good."""
    lane: int
    first_window: int
    windows: int
    kind: str = "marker"


@dataclass(frozen=True)
class Silence:
    """A lane sends constant zero on crossings first..last-1."""
    lane: int
    first_crossing: int
    last_crossing: int


def default_word(crossing, lane=0):
    window, position = divmod(crossing, WINDOW_CROSSINGS)
    return line_word(frame_bit(window, position), IDLE_PAYLOAD)


def corrupt_frame_bit(kind, window, position):
    good = frame_bit(window, position)
    if kind == "marker":
        return 1 if position == 4 else good
    if kind == "number":
        return good ^ 1 if position == 7 else good
    raise ValueError(f"unknown framing corruption {kind}")


# ----------------------------------------------------------------------
# Line words of a run
# ----------------------------------------------------------------------
@dataclass
class Stimulus:
    start: int
    stop: int
    hits: list = field(default_factory=list)
    l1a_windows: list = field(default_factory=list)
    resync_crossings: list = field(default_factory=list)
    train_crossings: list = field(default_factory=list)
    l1_latency: int = 0
    errors: list = field(default_factory=list)
    l1a_crossings: list = field(default_factory=list)


class LineWords:
    """The 25 line words of every crossing of a run, errors applied."""

    def __init__(self, stimulus):
        self.start = stimulus.start
        self.stop = stimulus.stop
        self.sent, self.dropped, self.unsent = queue_hits(stimulus.hits, self.start, self.stop)

        count = self.stop - self.start
        self.lanes = [array("H", (default_word(crossing) for crossing in range(self.start, self.stop)))
                      for _ in range(LINE_LANES)]

        for (lane, crossing), hit in self.sent.items():
            window, position = divmod(crossing, WINDOW_CROSSINGS)
            self.lanes[lane][crossing - self.start] = line_word(
                frame_bit(window, position), hit_payload(hit.age, hit.fine, hit.address))

        fcmd = fcmd_payloads(self.start, self.stop, stimulus.l1a_windows, stimulus.resync_crossings,
                             stimulus.train_crossings, stimulus.l1_latency, stimulus.l1a_crossings)
        for crossing, payload in fcmd.items():
            window, position = divmod(crossing, WINDOW_CROSSINGS)
            self.lanes[FCMD_LANE][crossing - self.start] = line_word(frame_bit(window, position), payload)

        # framing first, so that a parity flip on a corrupted frame still shows
        ordered = sorted(stimulus.errors, key=lambda error: not isinstance(error, FramingCorruption))
        for error in ordered:
            self.apply(error, count)

    def apply(self, error, count):
        words = self.lanes[error.lane]
        if isinstance(error, ParityFlip):
            if 0 <= error.crossing - self.start < count:
                words[error.crossing - self.start] ^= 1 << error.bit
        elif isinstance(error, FramingCorruption):
            first = error.first_window * WINDOW_CROSSINGS
            for crossing in range(max(first, self.start),
                                  min(first + error.windows * WINDOW_CROSSINGS, self.stop)):
                window, position = divmod(crossing, WINDOW_CROSSINGS)
                payload = (words[crossing - self.start] >> 1) & 0xFFF
                words[crossing - self.start] = line_word(
                    corrupt_frame_bit(error.kind, window, position), payload)
        elif isinstance(error, Silence):
            for crossing in range(max(error.first_crossing, self.start), min(error.last_crossing, self.stop)):
                words[crossing - self.start] = 0
        else:
            raise TypeError(f"unknown lane error {error!r}")

    def word(self, lane, crossing):
        return self.lanes[lane][crossing - self.start]

    def crossing_words(self, crossing):
        return [self.lanes[lane][crossing - self.start] for lane in range(LINE_LANES)]
