# ----------------------------------------------------------------------
# readout.py  Level-1 readout: latency buffer, derandomizer, events
# ----------------------------------------------------------------------
from collections import deque
from dataclasses import dataclass, field

from .geometry import LANES, ORBIT_WINDOWS, WINDOW_CROSSINGS, HOLD_CROSSINGS
from .words import IDLE_PAYLOAD

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------
L1_LATENCY          = 160
READOUT_DELAY       = 128
READOUT_LANES       = 4
SPAN_START          = -24
DELIVERY_CROSSINGS  = 32
LATENCY_DEPTH       = 512
CANDIDATE_PASSES    = 64
MAX_CANDIDATES      = 16
MAX_HITS            = 351
MAX_ROWS            = 128
DERANDOMIZER_EVENTS = 8
BUILD_CROSSINGS     = 48
COUNT_BITS          = 24

# (at most N accepts, in any M consecutive crossings)
TRIGGER_RULES = ((1, 8), (2, 32), (3, 112), (4, 280), (8, 1040))

HEADER_MARK  = 0xE
TRAILER_MARK = 0xD

FLAG_TRUNCATED = 0x01
FLAG_TAG       = 0x02
FLAG_PHASE     = 0x04
FLAG_RULE      = 0x08
FLAG_INVALID   = 0x10

HIT_FILLER       = 0xFFFF
CANDIDATE_FILLER = 0xFFFFFF
IDLE_ROW         = (IDLE_PAYLOAD,) * READOUT_LANES


@dataclass
class Counters:
    accepts: int = 0
    events: int = 0
    overflows: int = 0
    rule_violations: int = 0
    tag_mismatches: int = 0
    phase_errors: int = 0
    invalid: int = 0
    truncations: int = 0
    max_events: int = 0
    max_rows: int = 0


@dataclass
class ScheduledEvent:
    l1a_crossing: int
    start: int
    rows: list

    @property
    def end(self):
        return self.start + len(self.rows) - 1


@dataclass
class DecodedEvent:
    start: int
    flags: int
    l1a_count: int
    window: int
    tag: int
    found: int
    candidates: list = field(default_factory=list)
    hits: list = field(default_factory=list)


# ----------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------
def event_rows(candidates, hits):
    return 2 + (candidates + 1) // 2 + (hits + 2) // 3 + 1


def sizing_problems(l1_latency=L1_LATENCY, readout_delay=READOUT_DELAY,
                    latency_depth=LATENCY_DEPTH, candidate_passes=CANDIDATE_PASSES,
                    max_candidates=MAX_CANDIDATES, max_hits=MAX_HITS, max_rows=MAX_ROWS,
                    build_crossings=BUILD_CROSSINGS):
    problems = []
    if l1_latency % WINDOW_CROSSINGS:
        problems.append("L1 latency is not a whole number of windows")
    if build_crossings > readout_delay:
        problems.append("one build does not fit in the readout delay")

    oldest_row = l1_latency + WINDOW_CROSSINGS - SPAN_START
    if oldest_row + readout_delay >= latency_depth:
        problems.append("latency buffer overwritten before the build reads it")

    # pass p is read at most 8p + 8 + L1_LATENCY + READOUT_DELAY and its entry is
    # rewritten by pass p + candidate_passes, never earlier than the end of that window
    if l1_latency + readout_delay >= candidate_passes * WINDOW_CROSSINGS:
        problems.append("candidate ring overwritten before the build reads it")

    if event_rows(max_candidates, max_hits) > max_rows:
        problems.append("maximum event exceeds its derandomizer slot")
    return problems


_problems = sizing_problems()
if _problems:
    raise RuntimeError("readout sizing: " + "; ".join(_problems))


# ----------------------------------------------------------------------
# Row formats
# ----------------------------------------------------------------------
def split_row(row):
    return tuple((row >> (12 * (READOUT_LANES - 1 - lane))) & 0xFFF for lane in range(READOUT_LANES))


def join_row(payloads):
    row = 0
    for payload in payloads:
        row = (row << 12) | (payload & 0xFFF)
    return row


def crc16(rows):
    crc = 0xFFFF
    for row in rows:
        for bit in range(47, -1, -1):
            feedback = ((crc >> 15) ^ (row >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def hit_word(lane, address, crossing, fine):
    return (lane << 11) | (address << 5) | (crossing << 1) | fine


def format_event(flags, l1a_count, window, tag, candidates, hits, found):
    rows = []
    count = l1a_count & ((1 << COUNT_BITS) - 1)
    rows.append((HEADER_MARK << 44) | (flags << 36) | (count << 12) | (window % ORBIT_WINDOWS))
    total = event_rows(len(candidates), len(hits))
    rows.append((tag << 41) | (len(candidates) << 36) | (len(hits) << 24) | (found << 12) | total)

    for index in range(0, len(candidates), 2):
        pair = list(candidates[index:index + 2]) + [CANDIDATE_FILLER]
        rows.append((pair[0] << 24) | pair[1])

    for index in range(0, len(hits), 3):
        triple = list(hits[index:index + 3]) + [HIT_FILLER] * 2
        rows.append((triple[0] << 32) | (triple[1] << 16) | triple[2])

    rows.append((TRAILER_MARK << 44) | ((count & 0xFF) << 36) | crc16(rows))
    assert len(rows) == total
    return rows


# ----------------------------------------------------------------------
# Readout unit
# ----------------------------------------------------------------------
class Readout:
    """Fed the LinkHits delivered in each window and the pass's candidates.

    Candidates are taken as opaque 24-bit words, because their layout belongs
    to the merge unit.
    """

    span_start = SPAN_START

    def __init__(self):
        self.counters = Counters()
        self._clear()

    def _clear(self):
        self.latency_rows = [None] * LATENCY_DEPTH
        self.candidate_ring = [None] * CANDIDATE_PASSES
        self.pending = deque()
        self.history = deque(maxlen=max(count for count, _ in TRIGGER_RULES))
        self.l1a_count = 0
        self.last_end = None
        self.release = None
        self.next_crossing = None

    def clear_counters(self):
        self.counters = Counters()

    # ------------------------------------------------------------------
    # Inputs per window
    # ------------------------------------------------------------------
    def window(self, window, candidates, hits, valid=True):
        candidates = list(candidates)
        if len(candidates) > MAX_CANDIDATES:
            raise ValueError(f"{len(candidates)} candidates in pass {window}")
        if any(not 0 <= word < (1 << 24) for word in candidates):
            raise ValueError("candidate word wider than 24 bits")

        first = window * WINDOW_CROSSINGS
        rows = {crossing: [IDLE_PAYLOAD] * LANES for crossing in range(first, first + WINDOW_CROSSINGS)}
        for hit in hits:
            lane, delivered = hit.lane, hit.receive_crossing
            age = delivered - hit.true_crossing
            if delivered not in rows:
                raise ValueError(f"hit delivered in crossing {delivered}, outside window {window}")
            if not (0 <= lane < LANES and 0 <= hit.address < 64 and hit.fine in (0, 1) and 0 <= age < 16):
                raise ValueError(f"bad hit {hit}")
            if rows[delivered][lane] != IDLE_PAYLOAD:
                raise ValueError(f"two hits on lane {lane} in crossing {delivered}")
            rows[delivered][lane] = (1 << 11) | (age << 7) | (hit.fine << 6) | hit.address

        for crossing, payloads in rows.items():
            self.latency_rows[crossing % LATENCY_DEPTH] = (crossing, tuple(payloads))
        self.candidate_ring[window % CANDIDATE_PASSES] = (window, tuple(candidates), bool(valid))

    # ------------------------------------------------------------------
    # Event building
    # ------------------------------------------------------------------
    def span_rows(self, window):
        first = WINDOW_CROSSINGS * window + self.span_start
        return range(first, first + DELIVERY_CROSSINGS)

    def span_hits(self, window):
        span_first = WINDOW_CROSSINGS * window + self.span_start
        found = []
        for crossing in self.span_rows(window):
            entry = self.latency_rows[crossing % LATENCY_DEPTH]
            if entry is None or entry[0] != crossing:
                raise RuntimeError(f"latency buffer has no row for crossing {crossing}")
            for lane, payload in enumerate(entry[1]):
                if not (payload >> 11) & 1:
                    continue
                offset = crossing - ((payload >> 7) & 0xF) - span_first
                if 0 <= offset < HOLD_CROSSINGS:
                    found.append(hit_word(lane, payload & 0x3F, offset, (payload >> 6) & 1))
        return found

    def _pass_entry(self, window):
        entry = self.candidate_ring[window % CANDIDATE_PASSES]
        if entry is None or entry[0] != window:
            raise RuntimeError(f"no candidates stored for pass {window}")
        return entry

    def _breaks_rule(self, crossing):
        for count, crossings in TRIGGER_RULES:
            if len(self.history) >= count and crossing - self.history[-count] < crossings:
                return True
        return False

    def _accept(self, crossing, tag):
        counters = self.counters
        counters.accepts += 1
        l1a_count = self.l1a_count
        self.l1a_count = (l1a_count + 1) % (1 << COUNT_BITS)

        if len(self.pending) >= DERANDOMIZER_EVENTS:
            counters.overflows += 1
            return

        flags = 0
        since = crossing - L1_LATENCY
        window = since // WINDOW_CROSSINGS - 1
        if since % WINDOW_CROSSINGS:
            flags |= FLAG_PHASE
            counters.phase_errors += 1
        if tag != (window % ORBIT_WINDOWS) & 0x7F:
            flags |= FLAG_TAG
            counters.tag_mismatches += 1

        candidates, hits, found = [], [], 0
        if self._breaks_rule(crossing):
            flags |= FLAG_RULE
            counters.rule_violations += 1
        else:
            self.history.append(crossing)
            if WINDOW_CROSSINGS * window + SPAN_START < self.release or not self._pass_entry(window)[2]:
                flags |= FLAG_INVALID
                counters.invalid += 1
            else:
                candidates = list(self._pass_entry(window)[1])
                hits = self.span_hits(window)
                found = len(hits)
                if found > MAX_HITS:
                    hits = hits[:MAX_HITS]
                    flags |= FLAG_TRUNCATED
                    counters.truncations += 1

        rows = format_event(flags, l1a_count, window, tag, candidates, hits, found)
        start = crossing + READOUT_DELAY
        if self.last_end is not None:
            start = max(start, self.last_end + 2)
        event = ScheduledEvent(crossing, start, rows)
        self.pending.append(event)
        self.last_end = event.end
        counters.events += 1

    # ------------------------------------------------------------------
    # Per crossing
    # ------------------------------------------------------------------
    def step(self, crossing, l1a=0, tag=0, reset=False):
        if reset:
            self._clear()
            return IDLE_ROW
        if self.next_crossing is not None and crossing != self.next_crossing:
            raise ValueError(f"crossing {crossing} follows {self.next_crossing - 1}")
        self.next_crossing = crossing + 1
        if self.release is None:
            self.release = crossing

        while self.pending and self.pending[0].end < crossing:
            self.pending.popleft()
        if l1a:
            self._accept(crossing, tag & 0x7F)

        counters = self.counters
        counters.max_events = max(counters.max_events, len(self.pending))
        counters.max_rows = max(counters.max_rows, sum(len(event.rows) for event in self.pending))

        if self.pending and self.pending[0].start <= crossing:
            head = self.pending[0]
            return split_row(head.rows[crossing - head.start])
        return IDLE_ROW


# ----------------------------------------------------------------------
# Event decoder
# ----------------------------------------------------------------------
def decode_events(payload_rows, first_crossing=0):
    """Parse readout payloads (one 4-tuple per crossing); a malformed stream raises ValueError."""
    rows = [join_row(payloads) for payloads in payload_rows]
    idle = join_row(IDLE_ROW)
    events = []
    index = 0
    while index < len(rows):
        if rows[index] == idle:
            index += 1
            continue
        crossing = first_crossing + index
        header = rows[index]
        if header >> 44 != HEADER_MARK or (header >> 9) & 0x7:
            raise ValueError(f"crossing {crossing}: no header where an event starts")
        if index + 1 >= len(rows):
            raise ValueError(f"crossing {crossing}: event cut after its header")
        counts = rows[index + 1]
        candidate_count = (counts >> 36) & 0x1F
        hit_count = (counts >> 24) & 0xFFF
        total = counts & 0xFFF
        if total != event_rows(candidate_count, hit_count):
            raise ValueError(f"crossing {crossing}: row count {total} does not match the counts")
        if index + total > len(rows):
            raise ValueError(f"crossing {crossing}: event cut short")

        body = rows[index:index + total]
        trailer = body[-1]
        if trailer >> 44 != TRAILER_MARK or (trailer >> 16) & 0xFFFFF:
            raise ValueError(f"crossing {crossing}: bad trailer")
        if (trailer >> 36) & 0xFF != (header >> 12) & 0xFF:
            raise ValueError(f"crossing {crossing}: trailer count differs from header")
        if trailer & 0xFFFF != crc16(body[:-1]):
            raise ValueError(f"crossing {crossing}: check word mismatch")

        event = DecodedEvent(start=crossing, flags=(header >> 36) & 0xFF,
                             l1a_count=(header >> 12) & 0xFFFFFF, window=header & 0x1FF,
                             tag=(counts >> 41) & 0x7F, found=(counts >> 12) & 0xFFF)
        candidate_rows = (candidate_count + 1) // 2
        for row in body[2:2 + candidate_rows]:
            event.candidates += [row >> 24, row & 0xFFFFFF]
        if len(event.candidates) > candidate_count:
            if event.candidates.pop() != CANDIDATE_FILLER:
                raise ValueError(f"crossing {crossing}: bad candidate filler")
        for row in body[2 + candidate_rows:-1]:
            for shift in (32, 16, 0):
                event.hits.append((row >> shift) & 0xFFFF)
        while len(event.hits) > hit_count:
            if event.hits.pop() != HIT_FILLER:
                raise ValueError(f"crossing {crossing}: bad hit filler")
        event.hits = [(word >> 11, (word >> 5) & 0x3F, (word >> 1) & 0xF, word & 1) for word in event.hits]
        events.append(event)

        index += total
        if index < len(rows) and rows[index] != idle:
            raise ValueError(f"crossing {first_crossing + index}: no idle crossing after an event")
    return events
