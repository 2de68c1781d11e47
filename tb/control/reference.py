# ----------------------------------------------------------------------
# reference.py  Bench view of the register file behind the protocol
# ----------------------------------------------------------------------
import copy
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.regproto import (FLASH_BUFFER, FLASH_WORDS, LANES, SPY_ROWS, SPY_WINDOW,  # noqa: E402,F401
                          REBOOT_KEY, Board, Host, Opcode, Phase, RegisterFile, Reply, Request,
                          Status)

SECTOR        = 5
VERSION_VALUE = 0x00010002
BUILD_VALUE   = 0xC0FFEE01
GOLDEN        = 1

# Addresses whose read data the bench cannot know in advance
VOLATILE = {0x004, 0x04C, 0x04D, 0x04E, 0x04F, 0x403, 0x404}

# Named bits of the local RW registers; the other bits read 0
NAMED_BITS = {0x006: 0xFF, 0x040: 0x7, 0x04B: 0xFFFF, 0x348: 0x3, 0x400: 0x1FF3, 0x501: 0x1}

PROTOCOL_COUNTERS = {0x083: "malformed", 0x084: "quiet", 0x085: "busy", 0x086: "session",
                     0x087: "sequence", 0x088: "conflict", 0x089: "replay", 0x08A: "opened",
                     0x08B: "fcs", 0x08C: "other", 0x08D: "overflow", 0x08E: "arp"}

# Status inputs that the bench drives into the unit
CLOCK_INPUTS = {0x043: 0x7 | (0b010 << 4) | (11 << 8), 0x045: 3, 0x046: 1, 0x047: 0, 0x048: 2,
                0x049: 4, 0x04A: 5, 0x349: 1}

DOMAIN_NAMES = {"core": "core", "left": "gear left", "right": "gear right"}
DOMAIN_BITS  = {"core": 0, "gear left": 1, "gear right": 2}

REFUSED_PROGRAM = (0x02, 0x20, 0x52, 0xD8)
REFUSED_ALWAYS  = (0x60, 0xC7, 0x01)


def remote_pattern(address, domain):
    """Value of a read-only domain register in the bench's register files."""
    return (0x10000000 * (DOMAIN_BITS[domain] + 1)) | (address * 0x101)


class BenchRegisters(RegisterFile):
    """Register file of the regproto model with the bench's inputs and rules.

    The regproto file keeps every written bit and knows no flash command
    check, spy state or protocol counters. This view adds what the control
    unit does on those points and what the bench drives into it.
    """

    def __init__(self):
        super().__init__()
        self.board = None
        self.extra = dict.fromkeys(("fcs", "other", "overflow", "arp"), 0)
        self.hold = 0
        self.bench_reset = set()
        self.clock_lost = False
        self.flash_refused = False
        self.spy_state = 0
        self.remote_initial = {}
        for address, register in self.map.items():
            if register.domain != "local":
                value = remote_pattern(address, register.domain) if register.access == "RO" else 0
                self.remote_initial[address] = value
                self.values[address] = value
        self.local_reset()

    # ------------------------------------------------------------------
    # Resets and domain states
    # ------------------------------------------------------------------
    def local_reset(self):
        for address, register in self.map.items():
            if register.domain == "local":
                self.values[address] = register.reset if isinstance(register.reset, int) else 0
        for word in range(FLASH_WORDS):
            self.values[FLASH_BUFFER + word] = 0
        self.values.update({0x001: VERSION_VALUE, 0x002: BUILD_VALUE, 0x003: SECTOR,
                            0x091: 0x53460000 | SECTOR, 0x092: 0x0A000040 + SECTOR, 0x500: GOLDEN})
        self.values.update(CLOCK_INPUTS)
        self.hold = 0
        self.extra = dict.fromkeys(self.extra, 0)
        self.flash_busy = self.spy_busy = self.flash_refused = False
        self.spy_state = 0
        self.update_domains()

    def update_domains(self):
        for name, bit in DOMAIN_BITS.items():
            before = self.domain_state[name]
            if self.clock_lost:
                state = "noclock"
            elif name in self.bench_reset or self.hold >> bit & 1:
                state = "reset"
            else:
                state = "running"
            self.domain_state[name] = state
            if state != "running" and before == "running":
                for address, register in self.map.items():
                    if register.domain == name:
                        self.values[address] = self.remote_initial[address]
        in_reset = [self.domain_state[name] != "running" for name in DOMAIN_BITS]
        self.values[0x041] = sum(bit << index for index, bit in enumerate(in_reset))
        running = 0 if self.clock_lost else 1
        self.values[0x043] = (CLOCK_INPUTS[0x043] if running else (0b010 << 4))

    def set_domain(self, name, state):
        name = DOMAIN_NAMES[name]
        self.bench_reset.discard(name)
        if state == "reset":
            self.bench_reset.add(name)
        self.update_domains()

    def lose_clock(self, lost):
        if lost and not self.clock_lost:
            self.values[0x044] = 1
        self.clock_lost = lost
        self.update_domains()

    # ------------------------------------------------------------------
    # Access
    # ------------------------------------------------------------------
    def sync_protocol(self):
        board = self.board
        self.values[0x080] = board.host
        self.values[0x081] = board.board
        self.values[0x082] = board.expect
        for address, name in PROTOCOL_COUNTERS.items():
            counts = board.counters if name in board.counters else self.extra
            self.values[address] = counts[name] & 0xFFFFFFFF
        self.values[0x402] = self.spy_state
        self.values[0x503] = int(self.flash_busy) | int(self.flash_refused) << 1

    def access(self, opcode, address, data, mask):
        self.sync_protocol()
        if (opcode == Opcode.WRITE and address == 0x502 and not self.flash_busy
                and self.refused_command(data)):
            self.flash_refused = True
            return Status.ARGUMENT, 0
        status, value = super().access(opcode, address, data, mask)
        if status != Status.OK or opcode == Opcode.READ:
            return status, value
        if address in NAMED_BITS:
            self.values[address] &= NAMED_BITS[address]
        if address in PROTOCOL_COUNTERS:
            name = PROTOCOL_COUNTERS[address]
            counts = self.board.counters if name in self.board.counters else self.extra
            counts[name] = self.values[address]
        if address == 0x040:
            self.hold = self.values[0x040]
            self.update_domains()
        if address == 0x401:
            if data & 1:
                self.spy_busy, self.spy_state = True, 1
            elif data & 2:
                self.spy_busy, self.spy_state = False, 0
        if address == 0x502:
            self.flash_busy, self.flash_refused = True, False
        return status, value

    def refused_command(self, data):
        count = data & 0x1FF
        word = self.values[FLASH_BUFFER]
        command, where = word >> 24, word & 0xFFFFFF
        return (count == 0 or count > 260 or command in REFUSED_ALWAYS
                or (command in REFUSED_PROGRAM and where < 0x400000))

    # ------------------------------------------------------------------
    # Completion of actions that take bench time
    # ------------------------------------------------------------------
    def spy_done(self):
        self.spy_busy, self.spy_state = False, 4

    def spy_cut(self):
        self.spy_busy, self.spy_state = False, 0

    def flash_done(self, answers):
        """The transfer ended; answers are the bytes that the flash returned."""
        for index, value in enumerate(answers):
            address = FLASH_BUFFER + index // 4
            shift = 24 - 8 * (index % 4)
            self.values[address] = (self.values[address] & ~(0xFF << shift)) | (value << shift)
        self.flash_busy = False

    def buffer_bytes(self, count):
        return [(self.values[FLASH_BUFFER + index // 4] >> (24 - 8 * (index % 4))) & 0xFF
                for index in range(min(count, 4 * FLASH_WORDS))]


def new_board():
    board = Board()
    registers = BenchRegisters()
    board.registers = registers
    registers.board = board
    return board


def spy_word(crossing, lane):
    word = (crossing * 7 + lane * 13) & 0xFFF
    lock = int((crossing + lane) % 5 != 0)
    return lock << 12 | word


def spy_address(lane, row):
    return SPY_WINDOW + SPY_ROWS * lane + row


def is_volatile(opcode, address):
    return opcode == Opcode.READ and (address in VOLATILE
                                      or SPY_WINDOW <= address < SPY_WINDOW + LANES * SPY_ROWS)


def fork(board):
    return copy.deepcopy(board)
