# ----------------------------------------------------------------------
# link.py  Lane receivers, lock rule and fast-command decoding
# ----------------------------------------------------------------------
from dataclasses import dataclass

from .geometry import (FCMD_LANE, LANES, ORBIT_CROSSINGS, QUEUE_RANGE, SUPERLAYERS,
                       WINDOW_CROSSINGS, lane_superlayer)
from .words import frame_bit, split_fcmd_payload, split_hit_payload, split_line_word

TRAINING_WINDOWS    = 64
SWEEP_WINDOWS       = 56
CLEAN_FRAMES        = 2
WRONG_FRAMES        = 2
TRAIN_DELAY_WINDOWS = 2

OFF      = "off"
WAITING  = "waiting"
TRAINING = "training"
LOCKED   = "locked"


@dataclass(frozen=True)
class LinkHit:
    lane: int
    address: int
    true_crossing: int
    fine: int
    receive_crossing: int

    @property
    def visible_crossing(self):
        return self.true_crossing + QUEUE_RANGE


@dataclass
class LaneCounters:
    parity: int = 0
    framing: int = 0
    lock_losses: int = 0


# ----------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------
class Receiver:
    """Lock state and delivered payloads of one lane, one word per crossing.

    Counters run only while the lane is locked, because the delay sweep of a
    training lane sees errors that depend on the analog delay taps. The
    sweep and the frame search take the first SWEEP_WINDOWS windows of an
    interval, and a frame of a training lane in them that is not clean is
    listed in swept_errors: the lock decision of the RTL then depends on the
    taps, and a testbench stimulus must have none.
    """

    def __init__(self, lane):
        self.lane = lane
        self.state = OFF
        self.counters = LaneCounters()
        self.interval_last = None
        self.clean_run = 0
        self.wrong_run = 0
        self.spoiled = False
        self.retrain_at = None
        self.frame_clean = False
        self.frame_wrong = False
        self.delivering = False
        self.swept_errors = []

    def halt(self):
        self.state = OFF
        self.retrain_at = None
        self.delivering = False

    def clear_counters(self):
        self.counters = LaneCounters()

    def request_retrain(self, window):
        """TRAIN received in window w: train from the first interval start at or after w + 2."""
        start = -(-(window + TRAIN_DELAY_WINDOWS) // TRAINING_WINDOWS) * TRAINING_WINDOWS
        if self.retrain_at is None or start < self.retrain_at:
            self.retrain_at = start

    def force_lock(self):
        self.state = LOCKED
        self.wrong_run = 0

    # per-window steps
    def begin_window(self, window):
        self.frame_clean = True
        self.frame_wrong = False
        if window % TRAINING_WINDOWS:
            return
        retrain = self.retrain_at is not None and window >= self.retrain_at
        if self.state == WAITING or retrain:
            self.state = TRAINING
            self.interval_last = window + TRAINING_WINDOWS - 1
            self.clean_run = 0
            self.spoiled = False
            self.retrain_at = None

    def end_window(self, window):
        if self.state == LOCKED:
            if self.frame_wrong:
                self.counters.framing += 1
                self.wrong_run += 1
            else:
                self.wrong_run = 0
            if self.wrong_run >= WRONG_FRAMES:
                self.state = WAITING
                self.counters.lock_losses += 1

        elif self.state == TRAINING:
            self.clean_run = self.clean_run + 1 if self.frame_clean else 0
            if window % TRAINING_WINDOWS < SWEEP_WINDOWS:
                if not self.frame_clean:
                    self.swept_errors.append(window)
            elif self.frame_wrong:
                self.spoiled = True
            if window == self.interval_last:
                if self.clean_run >= CLEAN_FRAMES and not self.spoiled:
                    self.state = LOCKED
                    self.wrong_run = 0
                else:
                    self.interval_last += TRAINING_WINDOWS
                    self.spoiled = False

    def run(self, crossing, word):
        """Return the payload delivered to the core, or None."""
        window, position = divmod(crossing, WINDOW_CROSSINGS)
        if self.state == OFF:
            self.state = WAITING
            self.frame_clean = False
        if position == 0:
            self.begin_window(window)

        framing, payload, parity_ok = split_line_word(word)
        locked = self.delivering = self.state == LOCKED
        if not parity_ok:
            self.frame_clean = False
            if locked:
                self.counters.parity += 1
        elif framing != frame_bit(window, position):
            self.frame_clean = False
            self.frame_wrong = True

        if position == WINDOW_CROSSINGS - 1:
            self.end_window(window)

        return payload if locked and parity_ok else None


# ----------------------------------------------------------------------
# Input lane
# ----------------------------------------------------------------------
WIRES_PER_LANE = [SUPERLAYERS[lane_superlayer(lane)].wires_per_lane for lane in range(LANES)]


def address_ok(hit):
    return hit.address < WIRES_PER_LANE[hit.lane]


class InputReceiver(Receiver):
    def receive(self, crossing, word):
        """Return the LinkHit delivered in this crossing, or None."""
        payload = self.run(crossing, word)
        if payload is None:
            return None
        fields = split_hit_payload(payload)
        if fields is None:
            return None
        age, fine, address = fields
        return LinkHit(self.lane, address, crossing - age, fine, crossing)


# ----------------------------------------------------------------------
# Fast-command lane
# ----------------------------------------------------------------------
@dataclass
class CommandCounters:
    bc0_mismatch: int = 0
    resync: int = 0
    train: int = 0


@dataclass(frozen=True)
class Command:
    crossing: int
    bc0: int
    l1a_window: int
    tag: int
    resync: int
    train: int


def accepted_window(crossing, l1_latency):
    return (crossing - l1_latency) // WINDOW_CROSSINGS - 1


class CommandReceiver(Receiver):
    def __init__(self, l1_latency):
        super().__init__(FCMD_LANE)
        self.l1_latency = l1_latency
        self.commands = CommandCounters()

    def clear_counters(self):
        super().clear_counters()
        self.commands = CommandCounters()

    def receive(self, crossing, word):
        """Return the Command decoded in this crossing, or None."""
        payload = self.run(crossing, word)
        if payload is None:
            return None
        fields = split_fcmd_payload(payload)
        if not (fields["bc0"] or fields["l1a"] or fields["resync"] or fields["train"]):
            return None

        if fields["bc0"] and crossing % ORBIT_CROSSINGS:
            self.commands.bc0_mismatch += 1
        window = accepted_window(crossing, self.l1_latency) if fields["l1a"] else -1
        self.commands.resync += fields["resync"]
        self.commands.train += fields["train"]
        return Command(crossing, fields["bc0"], window, fields["tag"], fields["resync"], fields["train"])


# ----------------------------------------------------------------------
# Elastic buffer entries
# ----------------------------------------------------------------------
EB_ENTRIES = 2 * WINDOW_CROSSINGS


class ElasticBuffer:
    """Entries of one lane as the core reads them at a fixed offset.

    The lock flags are flip-flops cleared by the gear reset. Without that, an
    entry left from a window eight windows back carries the same 3-bit window
    number and would be read as a hit while the lane is held in reset.
    """

    def __init__(self, clear_on_reset=True, check_window=True):
        self.payload = [0] * EB_ENTRIES
        self.window = [0] * EB_ENTRIES
        self.lock = [False] * EB_ENTRIES
        self.clear_on_reset = clear_on_reset
        self.check_window = check_window

    @staticmethod
    def address(crossing):
        window, position = divmod(crossing, WINDOW_CROSSINGS)
        return (window & 1) * WINDOW_CROSSINGS + position

    def reset(self):
        if self.clear_on_reset:
            self.lock = [False] * EB_ENTRIES

    def write(self, crossing, payload, locked):
        entry = self.address(crossing)
        self.payload[entry] = payload
        self.window[entry] = (crossing // WINDOW_CROSSINGS) & 7
        self.lock[entry] = locked

    def read(self, crossing):
        entry = self.address(crossing)
        if not self.lock[entry]:
            return None
        if self.check_window and self.window[entry] != (crossing // WINDOW_CROSSINGS) & 7:
            return None
        return self.payload[entry]


def is_bc0_word(word):
    _, payload, parity_ok = split_line_word(word)
    return parity_ok and split_fcmd_payload(payload)["bc0"] == 1
