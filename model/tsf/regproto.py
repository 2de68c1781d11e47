# ----------------------------------------------------------------------
# regproto.py  Register transport, board side, and register map
# ----------------------------------------------------------------------
import random
import struct
from dataclasses import dataclass, field
from enum import IntEnum

# ----------------------------------------------------------------------
# Packet format
# ----------------------------------------------------------------------
VERSION        = 1
PACKET_BYTES   = 24
REPLY_FLAG     = 0x80
UDP_PORT       = 50000
REBOOT_KEY     = 0x52424F54
SEQUENCE_LIMIT = 0xFFFF
QUIET_CYCLES   = 1 << 27
IDENTITY       = 0x54534631

# version, opcode, sequence, host, board, address, data, last word
LAYOUT = struct.Struct(">BBHIIIII")


class Opcode(IntEnum):
    OPEN   = 0x01
    READ   = 0x02
    WRITE  = 0x03
    RMW    = 0x04
    REBOOT = 0x05


class Status(IntEnum):
    OK       = 0
    SESSION  = 1
    OPCODE   = 2
    ADDRESS  = 3
    ACCESS   = 4
    RESET    = 5
    NOCLOCK  = 6
    BUSY     = 7
    ARGUMENT = 8


class Phase(IntEnum):
    QUIET  = 0
    CLOSED = 1
    OPEN   = 2
    REBOOT = 3


@dataclass(frozen=True)
class Request:
    opcode: int
    sequence: int = 0
    host: int = 0
    board: int = 0
    address: int = 0
    data: int = 0
    mask: int = 0

    def pack(self):
        return LAYOUT.pack(VERSION, self.opcode, self.sequence, self.host, self.board,
                           self.address, self.data, self.mask)

    @classmethod
    def unpack(cls, payload):
        """Decode a request, or None for a malformed packet."""
        if len(payload) != PACKET_BYTES:
            return None
        version, opcode, sequence, host, board, address, data, mask = LAYOUT.unpack(payload)
        if version != VERSION or opcode & REPLY_FLAG:
            return None
        return cls(opcode, sequence, host, board, address, data, mask)


@dataclass(frozen=True)
class Reply:
    opcode: int
    sequence: int
    host: int
    board: int
    address: int
    data: int
    status: int

    def pack(self):
        return LAYOUT.pack(VERSION, self.opcode | REPLY_FLAG, self.sequence, self.host,
                           self.board, self.address, self.data, self.status << 24)

    @classmethod
    def unpack(cls, payload):
        if len(payload) != PACKET_BYTES:
            return None
        version, opcode, sequence, host, board, address, data, last = LAYOUT.unpack(payload)
        if version != VERSION or not opcode & REPLY_FLAG:
            return None
        return cls(opcode & ~REPLY_FLAG, sequence, host, board, address, data, last >> 24)

    def answers(self, request):
        return (self.opcode, self.sequence, self.host, self.board, self.address) == \
               (request.opcode, request.sequence, request.host, request.board, request.address)


def answer(request, status, data=0, board=None):
    return Reply(request.opcode, request.sequence, request.host,
                 request.board if board is None else board, request.address, data, status)


# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------
DOMAINS = ("local", "core", "gear left", "gear right")
LANES   = 25
FCMD    = 24


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: object
    domain: str


def _block(base, domain, rows):
    return [Register(base + offset, name, access, reset, domain)
            for offset, name, access, reset in rows]


COUNTER = 0

IDENTITY_BLOCK = _block(0x000, "local", [
    (0x0, "IDENTITY",        "RO", IDENTITY),
    (0x1, "VERSION",         "RO", "build"),
    (0x2, "BUILD",           "RO", "build"),
    (0x3, "SECTOR",          "RO", "pins"),
    (0x4, "UPTIME",          "RO", 0),
    (0x5, "SCRATCH",         "RW", 0),
    (0x6, "LED_CONTROL",     "RW", 0),
])

CLOCK_BLOCK = _block(0x040, "local", [
    (0x0, "RESET_HOLD",          "RW",  0),
    (0x1, "RESET_STATUS",        "RO",  0x7),
    (0x2, "ETH_RESET",           "WO",  "-"),
    (0x3, "CLOCK_STATUS",        "RO",  0),
    (0x4, "CLOCK_EVENTS",        "W1C", 0),
    (0x5, "CLOCK_LOSSES",        "RO",  0),
    (0x6, "LOCK_FAILURES",       "RO",  0),
    (0x7, "LATE_RECOVERIES",     "RO",  0),
    (0x8, "PHASE_RETRIES_RIGHT", "RO",  0),
    (0x9, "PHASE_RETRIES_LEFT",  "RO",  0),
    (0xA, "PHASE_MIXED_LEFT",    "RO",  0),
    (0xB, "RELOCK_WAIT",         "RW",  4000),
    (0xC, "FREQ_CROSSING",       "RO",  0),
    (0xD, "FREQ_CORE",           "RO",  0),
    (0xE, "FREQ_GEAR_LEFT",      "RO",  0),
    (0xF, "FREQ_GEAR_RIGHT",     "RO",  0),
])

PROTOCOL_BLOCK = _block(0x080, "local", [
    (0x0, "SESSION_HOST",    "RO", 0),
    (0x1, "SESSION_BOARD",   "RO", 0),
    (0x2, "SESSION_EXPECT",  "RO", 0),
    (0x3, "DROP_MALFORMED",  "RW", COUNTER),
    (0x4, "DROP_QUIET",      "RW", COUNTER),
    (0x5, "DROP_BUSY",       "RW", COUNTER),
    (0x6, "REFUSED_SESSION", "RW", COUNTER),
    (0x7, "DROP_SEQUENCE",   "RW", COUNTER),
    (0x8, "DROP_CONFLICT",   "RW", COUNTER),
    (0x9, "REPLAYS",         "RW", COUNTER),
    (0xA, "SESSIONS_OPENED", "RW", COUNTER),
    (0xB, "RX_FCS_ERRORS",   "RW", COUNTER),
    (0xC, "RX_OTHER",        "RW", COUNTER),
    (0xD, "RX_OVERFLOWS",    "RW", COUNTER),
    (0xE, "ARP_REPLIES",     "RW", COUNTER),
    (0x10, "BOARD_MAC_HIGH", "RO", 0x0254),
    (0x11, "BOARD_MAC_LOW",  "RO", "pins"),
    (0x12, "BOARD_IP",       "RO", "pins"),
    (0x13, "BOARD_PORT",     "RO", UDP_PORT),
])

LANE_BASE   = 0x100
LANE_STRIDE = 0x10
LANE_OFFSETS = [
    (0x0, "LANE_STATUS",      "RO", 0),
    (0x1, "LANE_DELAY",       "RO", 0),
    (0x2, "LANE_ALIGN",       "RO", 0),
    (0x3, "LANE_LOCK_LOSSES", "RO", 0),
    (0x4, "LANE_PARITY",      "RO", 0),
    (0x5, "LANE_FRAMING",     "RO", 0),
]
LANE_BAD_ADDRESS = (0x6, "LANE_BAD_ADDRESS", "RO", 0)
FCMD_OFFSETS = [
    (0x8, "FCMD_BC0_MISMATCH", "RO", 0),
    (0x9, "FCMD_RESYNC",       "RO", 0),
    (0xA, "FCMD_TRAIN",        "RO", 0),
]


def lane_domain(lane):
    return "gear left" if lane < 12 else "gear right"


def lane_block(lane):
    base = LANE_BASE + LANE_STRIDE * lane
    rows = _block(base, lane_domain(lane), LANE_OFFSETS)
    if lane == FCMD:
        rows += _block(base, "gear right", FCMD_OFFSETS)
    else:
        rows += _block(base, "core", [LANE_BAD_ADDRESS])
    return [Register(r.address, f"{r.name}[{lane}]", r.access, r.reset, r.domain) for r in rows]


TRIGGER_BLOCK = _block(0x300, "core", [
    (0x0, "PASSES",              "RW", COUNTER),
    (0x1, "INVALID_PASSES",      "RW", COUNTER),
    (0x2, "SEGMENTS_MAX",        "RW", COUNTER),
] + [(0x3 + k, f"SEGMENT_HISTOGRAM_{k}", "RW", COUNTER) for k in range(8)] + [
    (0xB, "DROP_SELECTION",      "RW", COUNTER),
    (0xC, "DROP_BUS",            "RW", COUNTER),
    (0xD, "DROP_QUEUE_FULL",     "RW", COUNTER),
    (0xE, "DROP_WINDOW_END",     "RW", COUNTER),
    (0xF, "DROP_LIST_FULL",      "RW", COUNTER),
    (0x10, "DROP_PEAK_OVERFLOW", "RW", COUNTER),
    (0x11, "MERGE_DUPLICATES",   "RW", COUNTER),
    (0x12, "MERGE_REPEATS",      "RW", COUNTER),
    (0x13, "MERGE_NOT_OWNED",    "RW", COUNTER),
    (0x14, "DROP_FRAME_OVERFLOW", "RW", COUNTER),
    (0x15, "CANDIDATES_SENT",    "RW", COUNTER),
])

LATENCY_BLOCK = (
    _block(0x340, "core", [
        (0x0, "OUTPUT_LATENCY", "RO", 36),
        (0x1, "EB_OFFSET",      "RO", 4),
        (0x2, "FRAME_WRITE",    "RO", 35),
    ])
    + _block(0x340, "gear left", [
        (0x4, "LATENCY_LEFT_MIN",  "RO", 0xFFFF),
        (0x5, "LATENCY_LEFT_MAX",  "RO", 0),
    ])
    + _block(0x340, "gear right", [
        (0x6, "LATENCY_RIGHT_MIN", "RO", 0xFFFF),
        (0x7, "LATENCY_RIGHT_MAX", "RO", 0),
    ])
    + _block(0x340, "local", [
        (0x8, "OUTPUT_ENABLE", "RW", 0x3),
        (0x9, "OUTPUT_STATUS", "RO", 0),
    ])
)

READOUT_BLOCK = (
    _block(0x380, "local", [
        (0x0, "L1A_ACCEPTS",     "RW", COUNTER),
        (0x1, "EVENTS",          "RW", COUNTER),
        (0x2, "L1A_OVERFLOWS",   "RW", COUNTER),
        (0x3, "RULE_VIOLATIONS", "RW", COUNTER),
        (0x4, "TAG_MISMATCHES",  "RW", COUNTER),
        (0x5, "PHASE_ERRORS",    "RW", COUNTER),
        (0x6, "INVALID_EVENTS",  "RW", COUNTER),
        (0x7, "TRUNCATIONS",     "RW", COUNTER),
        (0x8, "DERAND_MAX_EVENTS", "RW", COUNTER),
        (0x9, "DERAND_MAX_ROWS", "RW", COUNTER),
    ])
    + _block(0x380, "core", [
        (0xA, "DERAND_OCCUPANCY", "RO", 0),
    ])
)

SPY_BLOCK = _block(0x400, "local", [
    (0x0, "SPY_CONTROL",          "RW", 0),
    (0x1, "SPY_COMMAND",          "WO", "-"),
    (0x2, "SPY_STATUS",           "RO", 0),
    (0x3, "SPY_TRIGGER_CROSSING", "RO", 0),
    (0x4, "SPY_START",            "RO", 0),
])
SPY_WINDOW      = 0x4000
SPY_ROWS        = 512
FLASH_BUFFER    = 0x540
FLASH_WORDS     = 65

IMAGE_BLOCK = _block(0x500, "local", [
    (0x0, "IMAGE_STATUS",  "RO", "build"),
    (0x1, "FLASH_CONTROL", "RW", 0),
    (0x2, "FLASH_COMMAND", "WO", "-"),
    (0x3, "FLASH_STATUS",  "RO", 0),
])


def register_map():
    """Every register, spy and flash windows excluded, by word address."""
    registers = IDENTITY_BLOCK + CLOCK_BLOCK + PROTOCOL_BLOCK
    for lane in range(LANES):
        registers += lane_block(lane)
    registers += TRIGGER_BLOCK + LATENCY_BLOCK + READOUT_BLOCK + SPY_BLOCK + IMAGE_BLOCK
    return {register.address: register for register in registers}


# ----------------------------------------------------------------------
# Register file behind the protocol
# ----------------------------------------------------------------------
class RegisterFile:
    """Access rules of the register map, with values the testbench sets.

    domain_state maps a domain to "running", "reset" or "noclock". A
    clock that is absent takes precedence over a reset.
    """

    def __init__(self):
        self.map = register_map()
        self.values = {address: (reg.reset if isinstance(reg.reset, int) else 0)
                       for address, reg in self.map.items()}
        self.domain_state = {domain: "running" for domain in DOMAINS}
        self.flash_busy = False
        self.spy_busy = False
        self.writes = []

    def gate(self, register):
        state = self.domain_state[register.domain]
        if state == "noclock":
            return Status.NOCLOCK
        if state == "reset":
            return Status.RESET
        return None

    def access(self, opcode, address, data, mask):
        """Perform READ, WRITE or RMW, return (status, data)."""
        if SPY_WINDOW <= address < SPY_WINDOW + LANES * SPY_ROWS:
            if opcode != Opcode.READ:
                return Status.ACCESS, 0
            return (Status.BUSY, 0) if self.spy_busy else (Status.OK, 0)
        if FLASH_BUFFER <= address < FLASH_BUFFER + FLASH_WORDS:
            register = Register(address, "FLASH_BUFFER", "RW", 0, "local")
            self.values.setdefault(address, 0)
        else:
            register = self.map.get(address)
        if register is None:
            return Status.ADDRESS, 0
        refused = self.gate(register)
        if refused is not None:
            return refused, 0

        old = self.values[address]
        access = register.access
        if self.flash_busy and opcode != Opcode.READ and register.name in ("FLASH_BUFFER", "FLASH_COMMAND"):
            return Status.BUSY, 0
        if opcode == Opcode.READ:
            if access == "WO":
                return Status.ACCESS, 0
            return Status.OK, old
        if opcode == Opcode.WRITE:
            if access == "RO":
                return Status.ACCESS, 0
            if register.name == "SPY_COMMAND" and data & 1 and self.spy_busy:
                return Status.BUSY, 0
            if access == "W1C":
                self.values[address] = old & ~data
            elif access == "RW":
                self.values[address] = data
            self.writes.append((address, data))
            return Status.OK, 0
        if opcode == Opcode.RMW:
            if access != "RW":
                return Status.ACCESS, 0
            self.values[address] = (old & ~mask) | (data & mask)
            self.writes.append((address, self.values[address]))
            return Status.OK, old
        return Status.OPCODE, 0

    def reboot(self, data):
        if data != REBOOT_KEY:
            return Status.ARGUMENT
        if self.flash_busy:
            return Status.BUSY
        return Status.OK


# ----------------------------------------------------------------------
# Board side of the protocol
# ----------------------------------------------------------------------
COUNTERS = ("malformed", "quiet", "busy", "session", "sequence", "conflict", "replay", "opened")


@dataclass
class Board:
    """Board side of the transport, one packet at a time.

    rule "session" is the protocol of the interface document. rule
    "original" is the sequence-only rule that it replaced, kept to show
    the faults that the sessions remove.
    """
    rule: str = "session"
    registers: RegisterFile = field(default_factory=RegisterFile)
    phase: Phase = Phase.QUIET
    quiet_left: int = QUIET_CYCLES
    host: int = 0
    board: int = 0
    expect: int = 0
    stored_request: Request = None
    stored_reply: bytes = None
    next_board: int = 1
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))
    executed: list = field(default_factory=list)
    reboots: int = 0

    def __post_init__(self):
        if self.rule not in ("session", "original"):
            raise ValueError(f"unknown rule {self.rule}")
        self.reset()

    # resets and time
    def reset(self):
        """Local reset, power-up or the end of a reboot."""
        self.host = self.board = self.expect = 0
        self.stored_request = self.stored_reply = None
        self.next_board = 1
        self.counters = dict.fromkeys(COUNTERS, 0)
        if self.rule == "original":
            self.phase, self.quiet_left = Phase.OPEN, 0
        else:
            self.phase, self.quiet_left = Phase.QUIET, QUIET_CYCLES

    def advance(self, cycles):
        """Let local clock cycles pass."""
        if self.phase == Phase.QUIET:
            self.quiet_left -= cycles
            if self.quiet_left <= 0:
                self.phase, self.quiet_left = Phase.CLOSED, 0

    def end_quiet(self):
        self.advance(self.quiet_left)

    def complete_reboot(self):
        """The reply to REBOOT has left, the image reconfigures."""
        if self.phase != Phase.REBOOT:
            raise RuntimeError("no reboot pending")
        self.reboots += 1
        self.reset()

    # packets
    def receive(self, payload):
        """Take one UDP payload, return the reply payload or None."""
        if self.phase in (Phase.QUIET, Phase.REBOOT):
            self.counters["quiet"] += 1
            return None
        request = Request.unpack(payload)
        if request is None:
            self.counters["malformed"] += 1
            return None
        if self.rule == "original":
            return self.receive_original(request)

        if request.opcode == Opcode.OPEN:
            return self.open(request)
        if self.phase != Phase.OPEN or (request.host, request.board) != (self.host, self.board):
            self.counters["session"] += 1
            return answer(request, Status.SESSION).pack()
        if request.sequence == self.expect and self.expect <= SEQUENCE_LIMIT:
            return self.execute(request)
        if request.sequence + 1 == self.expect:
            if request != self.stored_request:
                self.counters["conflict"] += 1
                return None
            self.counters["replay"] += 1
            return self.stored_reply
        self.counters["sequence"] += 1
        return None

    def open(self, request):
        if request.host == 0:
            self.counters["malformed"] += 1
            return None
        if self.phase == Phase.OPEN and request.host == self.host:
            return answer(request, Status.OK, IDENTITY, board=self.board).pack()
        self.phase = Phase.OPEN
        self.host, self.board = request.host, self.next_board
        self.next_board = self.next_board % 0xFFFFFFFF + 1
        self.expect = 0
        self.stored_request = self.stored_reply = None
        self.counters["opened"] += 1
        return answer(request, Status.OK, IDENTITY, board=self.board).pack()

    def execute(self, request):
        status, data = self.perform(request)
        self.executed.append(request)
        self.stored_request = request
        self.stored_reply = answer(request, status, data).pack()
        self.expect = request.sequence + 1
        if request.opcode == Opcode.REBOOT and status == Status.OK:
            self.phase = Phase.REBOOT
        return self.stored_reply

    def perform(self, request):
        if request.opcode == Opcode.REBOOT:
            return self.registers.reboot(request.data), 0
        if request.opcode in (Opcode.READ, Opcode.WRITE, Opcode.RMW):
            return self.registers.access(request.opcode, request.address, request.data, request.mask)
        return Status.OPCODE, 0

    def receive_original(self, request):
        last = (self.expect - 1) & 0xFFFF
        if self.stored_reply is None or request.sequence == self.expect:
            reply = self.execute(request)
            self.expect = (request.sequence + 1) & 0xFFFF
            return reply
        if request.sequence == last:
            self.counters["replay"] += 1
            return self.stored_reply
        self.counters["sequence"] += 1
        return None


# ----------------------------------------------------------------------
# Host side, as the interface document asks of a host program
# ----------------------------------------------------------------------
class Host:
    """One host program instance. A restart is a new Host."""

    def __init__(self, seed=None, rule="session"):
        self.random = random.Random(seed)
        self.rule = rule
        self.host = 0
        self.board = 0
        self.sequence = 0
        self.outstanding = None
        self.opened = rule == "original"
        self.reply = None

    def open(self):
        self.host = self.random.randrange(1, 1 << 32)
        self.opened = False
        self.outstanding = Request(Opcode.OPEN, host=self.host)
        return self.outstanding.pack()

    def send(self, opcode, address=0, data=0, mask=0):
        if not self.opened or self.outstanding is not None:
            raise RuntimeError("no open session, or a request is outstanding")
        self.outstanding = Request(opcode, self.sequence, self.host, self.board, address, data, mask)
        return self.outstanding.pack()

    def repeat(self):
        return self.outstanding.pack()

    def take(self, payload):
        """Classify a received reply: ignored, opened, done or lost."""
        reply = Reply.unpack(payload) if payload is not None else None
        request = self.outstanding
        if reply is None or request is None:
            return "ignored"
        if self.rule == "original":
            if (reply.opcode, reply.sequence) != (request.opcode, request.sequence):
                return "ignored"
        elif request.opcode == Opcode.OPEN:
            if reply.opcode != Opcode.OPEN or reply.host != self.host:
                return "ignored"
            self.board, self.sequence, self.opened = reply.board, 0, True
            self.outstanding, self.reply = None, reply
            return "opened"
        elif not reply.answers(request):
            return "ignored"
        self.outstanding, self.reply = None, reply
        if reply.status == Status.SESSION:
            self.opened = False
            return "lost"
        self.sequence = (self.sequence + 1) & 0xFFFF
        return "done"
