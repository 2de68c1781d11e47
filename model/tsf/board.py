# ----------------------------------------------------------------------
# board.py  Whole-board model from line words to output frames
# ----------------------------------------------------------------------
from collections import defaultdict
from dataclasses import dataclass, field

from .geometry import FCMD_LANE, HOLD_CROSSINGS, LANES, ORBIT_CROSSINGS, WINDOW_CROSSINGS
from .link import CommandReceiver, InputReceiver, address_ok, is_bc0_word
from .readout import L1_LATENCY

# ----------------------------------------------------------------------
# Timing constants, in crossings
# ----------------------------------------------------------------------
# Section 10 of the specification sets the first three, and tsf_top takes
# EB_OFFSET and RELOCK_WAIT, the power-up value of the register, as
# parameters of the same values.
EB_OFFSET      = 4
FRAME_WRITE    = 35
OUTPUT_LATENCY = 36
RELOCK_WAIT    = 4000

# The core count starts CORE_START crossings after the count load (section
# 11.5), and a frame reaches the output pins up to OUTPUT_PATH crossings
# after its slot ends (section 10.1).
CORE_START  = 9
OUTPUT_PATH = 2

DOMAINS = ("core", "gear_left", "gear_right", "local", "eth_rx")
SIDES   = ("gear_left", "gear_right")

TRIGGER_LANES = 8
READOUT_LANES = 4

# sides of the pin and bank plan
INPUT_SIDE   = ["gear_left"] * 12 + ["gear_right"] * 12
TRIGGER_SIDE = ["gear_left"] * 4 + ["gear_right"] * 4
READOUT_SIDE = ["gear_left"] * 2 + ["gear_right"] * 2

# span of pass w, relative to 8w
SPAN_FIRST = -HOLD_CROSSINGS - WINDOW_CROSSINGS
SPAN_LAST  = -WINDOW_CROSSINGS


# ----------------------------------------------------------------------
# Events, in crossings of the board's crossing clock
# ----------------------------------------------------------------------
@dataclass(frozen=True)
class ClockStop:
    crossing: int


@dataclass(frozen=True)
class ClockReturn:
    crossing: int


@dataclass(frozen=True)
class DomainReset:
    domain: str
    assert_crossing: int
    release_crossing: int


@dataclass(frozen=True)
class RegisterAccess:
    """One register access. Without an address the testbench picks a
    register of the domain whose value it knows. With one it reads that
    register, or writes data to it."""
    domain: str
    crossing: int
    address: int = None
    data: int = None


# ----------------------------------------------------------------------
# Registers the model answers, interface document section 4
# ----------------------------------------------------------------------
IDENTITY_ADDRESS        = 0x000
IDENTITY_VALUE          = 0x54534631
RELOCK_WAIT_ADDRESS     = 0x04B
READOUT_COUNTER_ADDRESS = 0x380
READOUT_COUNTERS        = ("accepts", "events", "overflows", "rule_violations", "tag_mismatches",
                           "phase_errors", "invalid", "truncations")


def register_domain(address):
    """Domain of a register the model answers, or None."""
    if address in (IDENTITY_ADDRESS, RELOCK_WAIT_ADDRESS) or \
            READOUT_COUNTER_ADDRESS <= address < READOUT_COUNTER_ADDRESS + len(READOUT_COUNTERS):
        return "local"
    return None


@dataclass(frozen=True)
class BoardParameters:
    """Timing constants of the board model, in crossings.

    eb_offset is the elastic buffer read offset, frame_write the crossing
    after the end of window w in which pass w's frame is complete in the
    output buffer, output_latency the first crossing of that frame at the
    output pins, both counted from the end of window w. Only relock_wait is
    a register; the others default to the constants above.
    """
    relock_wait: int = RELOCK_WAIT
    eb_offset: int = EB_OFFSET
    l1_latency: int = L1_LATENCY
    frame_write: int = FRAME_WRITE
    output_latency: int = OUTPUT_LATENCY

    def trigger_start(self):
        """Crossings from a count load to the first framed trigger slot."""
        return self.output_latency - 8 * ((self.frame_write - 4 - CORE_START) // 8)

    def readout_start(self):
        """Crossings from a count load to the first framed readout slot."""
        return self.output_latency + 8

    def constants(self):
        """Constants as named in the expected-output file."""
        return {"OUTPUT_LATENCY": self.output_latency, "FRAME_WRITE": self.frame_write,
                "EB_OFFSET": self.eb_offset, "L1_LATENCY": self.l1_latency,
                "RELOCK_WAIT": self.relock_wait}


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
@dataclass
class PassRecord:
    window: int
    valid: bool
    ran: bool
    hits: list
    result: object


@dataclass
class OutputWindow:
    window: int
    valid: bool
    trigger_sent: list
    frame: list
    readout_sent: list
    readout: object


@dataclass
class BoardResult:
    start: int
    stop: int
    passes: dict = field(default_factory=dict)
    outputs: list = field(default_factory=list)
    delivered: list = field(default_factory=list)
    lock: dict = field(default_factory=lambda: defaultdict(set))
    commands: list = field(default_factory=list)
    count_loads: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    lost_in_reset: int = 0
    swept_errors: list = field(default_factory=list)
    lane_counters: list = field(default_factory=list)
    fcmd_counters: object = None
    command_counters: object = None
    readout_counters: object = None
    bad_address: list = field(default_factory=lambda: [0] * LANES)

    def valid_windows(self):
        return sorted(window for window, record in self.passes.items() if record.valid)


# ----------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------
class Board:
    def __init__(self, parameters, trigger_factory, readout_factory=None):
        self.parameters = parameters
        self.trigger_factory = trigger_factory
        self.readout_factory = readout_factory

    # timeline
    def in_reset(self, domain, crossing):
        return any(reset.domain == domain and reset.assert_crossing <= crossing < reset.release_crossing
                   for reset in self.resets)

    def reset_overlaps(self, domain, first, last):
        return any(reset.domain == domain and reset.assert_crossing < last and reset.release_crossing > first
                   for reset in self.resets)

    def clock_present(self, crossing):
        present = True
        for event in self.clock_events:
            if event.crossing > crossing:
                break
            present = isinstance(event, ClockReturn)
        return present

    def clock_stops_within(self, first, last):
        return any(first <= stop < last for stop in self.stops)

    def run(self, words, events=()):
        """Run the board over the crossings of a LineWords object."""
        start, stop = words.start, words.stop
        parameters = self.parameters
        offset = parameters.eb_offset
        self.resets = [event for event in events if isinstance(event, DomainReset)]
        self.clock_events = sorted((event for event in events if isinstance(event, (ClockStop, ClockReturn))),
                                   key=lambda event: event.crossing)
        self.stops = [event.crossing for event in self.clock_events if isinstance(event, ClockStop)]
        returns = {event.crossing for event in self.clock_events if isinstance(event, ClockReturn)} | {start}
        accesses = defaultdict(list)
        for event in events:
            if isinstance(event, RegisterAccess):
                accesses[event.crossing].append(event)

        # The core reads the words of crossing x in crossing x + EB_OFFSET, so
        # a core reset or a clock stop at crossing A clears what was read before.
        core_clears = {reset.assert_crossing - offset for reset in self.resets if reset.domain == "core"}
        core_clears |= {stop_crossing - offset for stop_crossing in self.stops}

        # Dead intervals of the core, [first, last). An outage stays open
        # until its count load is known.
        self.dead = [[reset.assert_crossing, reset.release_crossing] for reset in self.resets
                     if reset.domain == "core"]
        outages = [[start, None]] + [[stop_crossing, None] for stop_crossing in self.stops]
        self.dead.extend(outages)

        result = BoardResult(start, stop)
        inputs = [InputReceiver(lane) for lane in range(LANES)]
        fcmd = CommandReceiver(parameters.l1_latency)
        trigger = self.trigger_factory()
        readout = self.readout_factory() if self.readout_factory else None

        returned_at = start
        loaded_at = None
        relock_wait = parameters.relock_wait
        store = defaultdict(list)
        window_hits = []
        rows = {}

        for crossing in range(start, stop):
            window, position = divmod(crossing, WINDOW_CROSSINGS)
            present = self.clock_present(crossing)

            # clock loss and return
            if crossing in self.stops:
                loaded_at = None
            if crossing in returns and present:
                returned_at = crossing

            # count load on the first good BC0 after RELOCK_WAIT
            word = words.word(FCMD_LANE, crossing)
            if (loaded_at is None and present and crossing - returned_at >= relock_wait
                    and crossing % ORBIT_CROSSINGS == 0 and is_bc0_word(word)):
                loaded_at = crossing
                for outage in outages:
                    if outage[0] <= crossing and outage[1] is None:
                        outage[1] = crossing + ORBIT_CROSSINGS + SPAN_FIRST + offset
                result.count_loads.append(crossing)
                fcmd.force_lock()

            running = loaded_at is not None and present
            side_running = {side: running and not self.in_reset(side, crossing) for side in SIDES}
            read_at = crossing + offset
            core_reads = (running and read_at >= loaded_at + CORE_START and not self.in_reset("core", read_at)
                          and not self.clock_stops_within(crossing, read_at + 1))

            if crossing in core_clears:
                store.clear()
                trigger = self.trigger_factory()
                result.bad_address = [0] * LANES

            # Input lane counters live in the gear domain of their side. The
            # fast-command receiver belongs to the clock infrastructure of the
            # right side, so only a clock outage clears its counters.
            for receiver in inputs:
                if not present or self.in_reset(INPUT_SIDE[receiver.lane], crossing):
                    receiver.clear_counters()
            if not present:
                fcmd.clear_counters()

            # input lanes
            for receiver in inputs:
                lane = receiver.lane
                side = INPUT_SIDE[lane]
                if not side_running[side] or crossing == loaded_at:
                    receiver.halt()
                    continue
                hit = receiver.receive(crossing, words.word(lane, crossing))
                if receiver.delivering:
                    result.lock[lane].add(window)
                if hit is None:
                    continue

                # a gear reset clears the lock flags of entries not yet read
                if not core_reads or self.reset_overlaps(side, crossing, read_at + 1):
                    result.lost_in_reset += 1
                    continue
                # the hit windows count bad addresses, and they are held
                # dead until the first valid pass after a count load
                if not address_ok(hit):
                    if not self.core_dead(read_at):
                        result.bad_address[lane] += 1
                    continue
                result.delivered.append(hit)
                store[hit.true_crossing].append(hit)
                window_hits.append(hit)

            # fast-command lane, kept through a gear reset of its side
            command = None
            if running:
                command = fcmd.receive(crossing, word)
                if command is not None:
                    result.commands.append(command)
                    if command.train:
                        for receiver in inputs:
                            receiver.request_retrain(window)
            else:
                fcmd.halt()

            # readout row of this crossing, held in reset while the core does not read
            if readout is not None:
                if core_reads:
                    accept = command is not None and command.l1a_window >= 0
                    rows[crossing] = readout.step(crossing, int(accept), command.tag if accept else 0)
                else:
                    rows[crossing] = readout.step(crossing, reset=True)

            for event in accesses.get(crossing, ()):
                ok = self.domain_running(event.domain, crossing, present)
                value = None
                if event.address is not None:
                    if register_domain(event.address) != event.domain:
                        raise ValueError(f"access in crossing {event.crossing}: the model does not answer "
                                         f"register {event.address:#05x} of the {event.domain} domain")
                    if event.data is not None and event.address != RELOCK_WAIT_ADDRESS:
                        raise ValueError(f"access in crossing {event.crossing}: the model writes only "
                                         f"RELOCK_WAIT")
                    value = 0
                    if ok and event.data is None:
                        value = self.register_value(event.address, relock_wait, readout)
                    elif ok:
                        relock_wait = event.data & 0xFFFF
                result.accesses.append((event, ok, value))

            # pass at the end of the window, run by the core EB_OFFSET later
            if position == WINDOW_CROSSINGS - 1:
                ran = core_reads
                valid = ran and self.pass_valid(window)
                span = range(WINDOW_CROSSINGS * window + SPAN_FIRST, WINDOW_CROSSINGS * window + SPAN_LAST)
                hits = [hit for true in span for hit in store.get(true, ())] if valid else []
                hits.sort(key=lambda hit: (hit.true_crossing, hit.lane, hit.address, hit.fine))
                outcome = trigger.run_pass(window, hits, valid)
                result.passes[window] = PassRecord(window, valid, ran, hits, outcome)
                if readout is not None and core_reads:
                    candidates = [candidate.word() for candidate in outcome.candidates]
                    readout.window(window, candidates, window_hits, valid)
                window_hits = []

                for true in [true for true in store if true < crossing + 1 + SPAN_FIRST]:
                    del store[true]

        result.swept_errors = sorted((receiver.lane, window) for receiver in inputs + [fcmd]
                                     for window in receiver.swept_errors)
        result.lane_counters = [receiver.counters for receiver in inputs]
        result.fcmd_counters = fcmd.counters
        result.command_counters = fcmd.commands
        result.outputs = self.output_windows(result, rows if readout is not None else None, stop)
        result.readout_counters = readout.counters if readout is not None else None
        return result

    @staticmethod
    def register_value(address, relock_wait, readout):
        if address == IDENTITY_ADDRESS:
            return IDENTITY_VALUE
        if address == RELOCK_WAIT_ADDRESS:
            return relock_wait
        if readout is None:
            raise ValueError("a readout counter is read from a board without readout")
        return getattr(readout.counters, READOUT_COUNTERS[address - READOUT_COUNTER_ADDRESS])

    def core_dead(self, crossing):
        return any(first <= crossing and (last is None or crossing < last) for first, last in self.dead)

    def pass_valid(self, window):
        """Pass w is valid when no dead interval meets the reads of its span or its frame write."""
        first = WINDOW_CROSSINGS * window + SPAN_FIRST + self.parameters.eb_offset
        last = WINDOW_CROSSINGS * (window + 1) + self.parameters.frame_write
        for dead_first, dead_last in self.dead:
            if dead_first < last and (dead_last is None or dead_last > first):
                return False
        return True

    # A core or gear access succeeds with the clock present and the domain
    # out of reset, before the count load too. The case writer keeps such
    # accesses out of the recovery, whose length the model does not know.
    def domain_running(self, domain, crossing, present):
        if domain in ("local", "eth_rx"):
            return not self.in_reset(domain, crossing)
        return present and not self.in_reset(domain, crossing)

    # output lanes
    def side_sends(self, side, first, last, loads, start):
        """True when a side frames every crossing of [first, last).

        The clock must run until the frame has left the pins, and the first
        slot after a count load lies start crossings after it.
        """
        if not self.clock_present(first) or self.clock_stops_within(first, last + OUTPUT_PATH):
            return False
        loaded = [load for load in loads if load + start <= first]
        if not loaded or self.clock_stops_within(loaded[-1], first):
            return False
        return not self.reset_overlaps(side, first, last)

    def output_windows(self, result, rows, stop):
        """Frames of every slot that ends before stop.

        The readout row of crossing x leaves in crossing x + OUTPUT_LATENCY,
        so the slot of pass w carries the rows of window w + 1.
        """
        outputs = []
        for window, record in sorted(result.passes.items()):
            first = WINDOW_CROSSINGS * (window + 1) + self.parameters.output_latency
            last = first + WINDOW_CROSSINGS
            if last > stop:
                continue
            trigger = {side: self.side_sends(side, first, last, result.count_loads,
                                             self.parameters.trigger_start()) for side in SIDES}
            readout = {side: self.side_sends(side, first, last, result.count_loads,
                                             self.parameters.readout_start()) for side in SIDES}
            frame = [list(lane) for lane in record.result.frame]
            payloads = None
            if rows is not None:
                crossings = range(WINDOW_CROSSINGS * (window + 1), WINDOW_CROSSINGS * (window + 2))
                payloads = [[rows[crossing][lane] for crossing in crossings] for lane in range(READOUT_LANES)]
            outputs.append(OutputWindow(window, record.valid, [trigger[side] for side in TRIGGER_SIDE], frame,
                                        [readout[side] for side in READOUT_SIDE], payloads))
        return outputs
