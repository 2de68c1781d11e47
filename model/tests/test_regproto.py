# ----------------------------------------------------------------------
# test_regproto.py  Register transport rule and register map
# ----------------------------------------------------------------------
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"

from tsf.regproto import (FCMD, IDENTITY, LANE_BASE, LANE_STRIDE, PACKET_BYTES, QUIET_CYCLES,
                          REBOOT_KEY, SEQUENCE_LIMIT, Board, Host, Opcode, Phase, Reply, Request,
                          Status, register_map)

SCRATCH       = 0x005
IDENTITY_REG  = 0x000
RESET_STATUS  = 0x041
CLOCK_EVENTS  = 0x044
PASSES        = 0x300
SPY_COMMAND   = 0x401
FLASH_COMMAND = 0x502
FLASH_BUFFER  = 0x540
LANE_PARITY   = LANE_BASE + 0x4


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
def running_board(rule="session"):
    board = Board(rule)
    board.end_quiet()
    return board


def connect(board, host):
    if host.rule == "original":
        return
    assert host.take(board.receive(host.open())) == "opened", "OPEN not answered"


def exchange(board, host, opcode, address=0, data=0, mask=0):
    reply = board.receive(host.send(opcode, address, data, mask))
    assert reply is not None, "request not answered"
    assert host.take(reply) == "done", "reply does not answer the request"
    return host.reply


def executions(board, request):
    return sum(1 for done in board.executed if done == request)


# ----------------------------------------------------------------------
# Counterexamples, each written for either rule
# ----------------------------------------------------------------------
def scenario_host_restart(rule):
    board = running_board(rule)
    first = Host(1, rule)
    connect(board, first)
    for value in (11, 12, 13):
        exchange(board, first, Opcode.WRITE, SCRATCH, value)

    second = Host(2, rule)
    connect(board, second)
    packet = second.send(Opcode.WRITE, SCRATCH, 99)
    reply = board.receive(packet)
    assert reply is not None, "request of the restarted host dropped"
    assert second.take(reply) == "done"
    assert board.registers.values[SCRATCH] == 99
    assert executions(board, Request.unpack(packet)) == 1


def scenario_lost_reboot_reply(rule):
    board = running_board(rule)
    host = Host(3, rule)
    connect(board, host)
    exchange(board, host, Opcode.WRITE, SCRATCH, 1)
    assert board.receive(host.send(Opcode.REBOOT, data=REBOOT_KEY)) is not None
    board.complete_reboot()

    for _ in range(3):
        reply = board.receive(host.repeat())
        if board.phase == Phase.REBOOT:
            board.complete_reboot()
    board.end_quiet()
    reply = board.receive(host.repeat())
    if board.phase == Phase.REBOOT:
        board.complete_reboot()
    assert board.reboots == 1, "REBOOT executed again"
    assert host.take(reply) == "lost"

    connect(board, host)
    assert exchange(board, host, Opcode.READ, IDENTITY_REG).data == IDENTITY


def scenario_old_session_duplicate(rule):
    board = running_board(rule)
    first = Host(4, rule)
    connect(board, first)
    delayed = first.send(Opcode.WRITE, SCRATCH, 1)
    assert first.take(board.receive(delayed)) == "done"
    exchange(board, first, Opcode.WRITE, SCRATCH, 2)

    second = Host(5, rule)
    connect(board, second)
    exchange(board, second, Opcode.WRITE, SCRATCH, 3)
    reply = board.receive(delayed)
    assert board.registers.values[SCRATCH] == 3, "delayed request of an older session executed"
    assert reply is None or Reply.unpack(reply).status == Status.SESSION
    assert second.take(reply) == "ignored"
    exchange(board, second, Opcode.READ, SCRATCH)


def scenario_reset_with_stale_packets(rule):
    board = running_board(rule)
    host = Host(6, rule)
    connect(board, host)
    stale = host.send(Opcode.WRITE, SCRATCH, 5)
    assert board.receive(stale) is not None

    board.reset()
    assert board.receive(stale) is None, "request sent before the reset answered"
    assert executions(board, Request.unpack(stale)) == 1, "request sent before the reset executed"
    board.end_quiet()
    assert host.take(board.receive(host.repeat())) == "lost"
    assert executions(board, Request.unpack(stale)) == 1


def scenario_first_request_after_reset(rule):
    board = running_board(rule)
    host = Host(7, rule)
    connect(board, host)
    for value in range(5):
        exchange(board, host, Opcode.WRITE, SCRATCH, value)
    late = host.send(Opcode.WRITE, SCRATCH, 77)

    board.reset()
    board.end_quiet()
    reply = board.receive(late)
    assert executions(board, Request.unpack(late)) == 0, "first request after a reset executed"
    assert Reply.unpack(reply).status == Status.SESSION


COUNTEREXAMPLES = [scenario_host_restart, scenario_lost_reboot_reply, scenario_old_session_duplicate,
                   scenario_reset_with_stale_packets, scenario_first_request_after_reset]


@pytest.mark.parametrize("scenario", COUNTEREXAMPLES, ids=lambda scenario: scenario.__name__)
def test_session_rule(scenario):
    scenario("session")


@pytest.mark.parametrize("scenario", COUNTEREXAMPLES, ids=lambda scenario: scenario.__name__)
def test_original_rule_fails(scenario):
    with pytest.raises(AssertionError):
        scenario("original")


# ----------------------------------------------------------------------
# OPEN
# ----------------------------------------------------------------------
def test_delayed_duplicate_open_keeps_the_session():
    board = running_board()
    host = Host(10)
    packet = host.open()
    assert host.take(board.receive(packet)) == "opened"
    session = (board.host, board.board)
    exchange(board, host, Opcode.WRITE, SCRATCH, 1)
    exchange(board, host, Opcode.WRITE, SCRATCH, 2)

    reply = Reply.unpack(board.receive(packet))
    assert (reply.status, reply.board) == (Status.OK, session[1])
    assert (board.host, board.board, board.expect) == (*session, 2)
    assert host.take(reply.pack()) == "ignored"
    assert exchange(board, host, Opcode.READ, SCRATCH).data == 2
    assert board.counters["opened"] == 1


def test_delayed_open_of_an_older_host_takes_the_board():
    board = running_board()
    old = Host(11)
    stale_open = old.open()
    assert old.take(board.receive(stale_open)) == "opened"

    host = Host(12)
    connect(board, host)
    exchange(board, host, Opcode.WRITE, SCRATCH, 1)
    board.receive(stale_open)
    packet = host.send(Opcode.WRITE, SCRATCH, 2)
    assert host.take(board.receive(packet)) == "lost"
    assert executions(board, Request.unpack(packet)) == 0

    connect(board, host)
    exchange(board, host, Opcode.WRITE, SCRATCH, 2)
    assert board.registers.values[SCRATCH] == 2
    assert board.counters["opened"] == 4


def test_open_reply_of_an_earlier_attempt_is_ignored():
    board = running_board()
    host = Host(13)
    first = board.receive(host.open())
    assert host.take(board.receive(host.open())) == "opened"
    assert host.take(first) == "ignored"


def test_open_with_host_session_zero_is_malformed():
    board = running_board()
    assert board.receive(Request(Opcode.OPEN).pack()) is None
    assert board.counters["malformed"] == 1


# ----------------------------------------------------------------------
# Quiet time
# ----------------------------------------------------------------------
def test_quiet_time_after_reset():
    board = Board()
    host = Host(20)
    assert board.receive(host.open()) is None
    board.advance(QUIET_CYCLES - 1)
    assert board.receive(host.repeat()) is None
    board.advance(1)
    assert host.take(board.receive(host.repeat())) == "opened"
    assert board.counters["quiet"] == 2
    assert board.board == 1


def test_open_repeated_in_the_first_lifetime_is_dropped():
    # Murphi trace of the quiet time of one lifetime: the host takes the
    # reply sent before the reset, while a repeat of its OPEN sent after
    # the reset is still in flight. The board restarts its session
    # counter, so that OPEN would open the session the host already
    # holds, and a request of that session would execute after a newer
    # session was opened.
    board = running_board()
    host = Host(21)
    packet = host.open()
    old_reply = board.receive(packet)
    assert Reply.unpack(old_reply).board == 1

    board.reset()
    repeat = host.repeat()
    assert host.take(old_reply) == "opened"
    request = host.send(Opcode.WRITE, SCRATCH, 7)
    assert board.receive(repeat) is None
    board.end_quiet()

    restarted = Host(22)
    connect(board, restarted)
    assert board.board == 1
    assert host.take(board.receive(request)) == "lost"
    assert executions(board, Request.unpack(request)) == 0


# ----------------------------------------------------------------------
# Requests and replies
# ----------------------------------------------------------------------
def test_read_write_rmw():
    board = running_board()
    host = Host(30)
    connect(board, host)
    assert exchange(board, host, Opcode.READ, IDENTITY_REG).data == IDENTITY
    assert exchange(board, host, Opcode.WRITE, SCRATCH, 0x12345678).status == Status.OK
    reply = exchange(board, host, Opcode.RMW, SCRATCH, 0x0000AB00, 0x0000FF00)
    assert (reply.status, reply.data) == (Status.OK, 0x12345678)
    assert exchange(board, host, Opcode.READ, SCRATCH).data == 0x1234AB78
    assert board.expect == 4


def test_errors_consume_the_sequence_number():
    board = running_board()
    host = Host(31)
    connect(board, host)
    cases = [(Opcode.WRITE, IDENTITY_REG, Status.ACCESS),
             (Opcode.READ, SPY_COMMAND, Status.ACCESS),
             (Opcode.RMW, CLOCK_EVENTS, Status.ACCESS),
             (Opcode.READ, 0x7FFF, Status.ADDRESS),
             (0x3F, SCRATCH, Status.OPCODE),
             (Opcode.REBOOT, 0, Status.ARGUMENT)]
    for number, (opcode, address, status) in enumerate(cases):
        assert exchange(board, host, opcode, address).status == status
        assert board.expect == number + 1
    assert board.phase == Phase.OPEN


def test_domain_in_reset_or_without_clock():
    board = running_board()
    host = Host(32)
    connect(board, host)
    board.registers.domain_state["core"] = "reset"
    assert exchange(board, host, Opcode.READ, PASSES).status == Status.RESET
    assert exchange(board, host, Opcode.READ, RESET_STATUS).status == Status.OK
    board.registers.domain_state["gear left"] = "noclock"
    assert exchange(board, host, Opcode.READ, LANE_PARITY).status == Status.NOCLOCK
    board.registers.domain_state["core"] = "running"
    assert exchange(board, host, Opcode.READ, PASSES).status == Status.OK


def test_repeat_gets_the_stored_reply():
    board = running_board()
    host = Host(33)
    connect(board, host)
    packet = host.send(Opcode.RMW, SCRATCH, 5, 0xF)
    first = board.receive(packet)
    assert board.receive(packet) == first
    assert board.receive(packet) == first
    assert executions(board, Request.unpack(packet)) == 1
    assert board.counters["replay"] == 2
    assert board.registers.values[SCRATCH] == 5


def test_repeat_with_other_content_is_dropped():
    board = running_board()
    host = Host(34)
    connect(board, host)
    exchange(board, host, Opcode.WRITE, SCRATCH, 1)
    forged = Request(Opcode.WRITE, 0, host.host, host.board, SCRATCH, 2)
    assert board.receive(forged.pack()) is None
    assert board.counters["conflict"] == 1
    assert board.registers.values[SCRATCH] == 1


def test_old_sequence_numbers_are_dropped():
    board = running_board()
    host = Host(35)
    connect(board, host)
    packets = []
    for value in range(3):
        packets.append(host.send(Opcode.WRITE, SCRATCH, value))
        host.take(board.receive(packets[-1]))
    assert board.receive(packets[0]) is None
    ahead = Request(Opcode.WRITE, 9, host.host, host.board, SCRATCH, 9)
    assert board.receive(ahead.pack()) is None
    assert board.counters["sequence"] == 2
    assert board.registers.values[SCRATCH] == 2


def test_session_ends_at_the_sequence_limit():
    board = running_board()
    host = Host(36)
    connect(board, host)
    board.expect = host.sequence = SEQUENCE_LIMIT
    exchange(board, host, Opcode.WRITE, SCRATCH, 1)
    assert board.expect == SEQUENCE_LIMIT + 1
    wrapped = Request(Opcode.WRITE, 0, host.host, host.board, SCRATCH, 2)
    assert board.receive(wrapped.pack()) is None
    assert board.counters["sequence"] == 1
    connect(board, host)
    exchange(board, host, Opcode.WRITE, SCRATCH, 2)


def test_malformed_packets():
    board = running_board()
    good = Request(Opcode.OPEN, host=5).pack()
    for payload in (good[:-1], good + b"\0", b"\x02" + good[1:], Reply(1, 0, 5, 0, 0, 0, 0).pack()):
        assert board.receive(payload) is None
    assert board.counters["malformed"] == 4


def test_reboot_refused_while_the_flash_is_busy():
    board = running_board()
    host = Host(37)
    connect(board, host)
    board.registers.flash_busy = True
    assert exchange(board, host, Opcode.REBOOT, data=REBOOT_KEY).status == Status.BUSY
    assert exchange(board, host, Opcode.WRITE, FLASH_COMMAND, 4).status == Status.BUSY
    assert exchange(board, host, Opcode.READ, FLASH_BUFFER).status == Status.OK
    assert board.phase == Phase.OPEN
    board.registers.flash_busy = False
    assert exchange(board, host, Opcode.REBOOT, data=REBOOT_KEY).status == Status.OK
    assert board.phase == Phase.REBOOT
    assert board.receive(host.open()) is None


def test_spy_arm_while_capturing():
    board = running_board()
    host = Host(38)
    connect(board, host)
    board.registers.spy_busy = True
    assert exchange(board, host, Opcode.WRITE, SPY_COMMAND, 1).status == Status.BUSY
    assert exchange(board, host, Opcode.WRITE, SPY_COMMAND, 2).status == Status.OK
    assert exchange(board, host, Opcode.READ, 0x4000).status == Status.BUSY


def test_packet_layout():
    request = Request(Opcode.RMW, 0x0102, 0x03040506, 0x0708090A, 0x0B0C0D0E, 0x0F101112, 0x13141516)
    assert request.pack() == bytes(range(1, 2)) + bytes([4]) + bytes(range(1, 0x17))
    assert len(request.pack()) == PACKET_BYTES
    reply = Reply(Opcode.READ, 1, 2, 3, 4, 5, Status.BUSY).pack()
    assert reply[1] == 0x82 and reply[20:] == bytes([7, 0, 0, 0])


def test_unknown_rule():
    with pytest.raises(ValueError):
        Board("sequence")


# ----------------------------------------------------------------------
# Register map against the interface document
# ----------------------------------------------------------------------
ROW = re.compile(r"^(0x[0-9A-F]+|\+0x[0-9A-F]+)\s+(\S+)\s+(RO|RW|WO|W1C)\s+(\S+)\s+(local|core|gear)\b")


def document_rows(text):
    rows = []
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            rows.append(match.groups())
    return rows


def reset_text(register):
    if isinstance(register.reset, int):
        return "0" if register.reset == 0 else f"0x{register.reset:X}"
    return register.reset


def map_mismatches(text):
    """Differences between the document's register tables and the map."""
    registers = register_map()
    rows = document_rows(text)
    if len(rows) < 60:
        return ["register tables not found"]
    mismatches, listed = [], set()
    for address, name, access, reset, domain in rows:
        if address.startswith("+"):
            offset = int(address[1:], 16)
            lanes = [FCMD] if name.startswith("FCMD") else range(25)
            if name == "LANE_BAD_ADDRESS":
                lanes = range(24)
            targets = [(LANE_BASE + LANE_STRIDE * lane + offset, f"{name}[{lane}]") for lane in lanes]
        else:
            targets = [(int(address, 16), name)]
        for where, expected_name in targets:
            register = registers.get(where)
            if register is None:
                mismatches.append(f"{address} {name}: not in the map")
                continue
            found = (expected_name, access, reset)
            wanted = (register.name, register.access, reset_text(register))
            if found != wanted or not register.domain.startswith(domain):
                mismatches.append(f"{address} {name}: document {found} {domain}, map {wanted} "
                                  f"{register.domain}")
            listed.add(where)
    mismatches += [f"0x{where:03X} {registers[where].name}: not in the document"
                   for where in sorted(set(registers) - listed)]
    return mismatches


def test_register_map_matches_the_document():
    assert map_mismatches(INTERFACE.read_text()) == []


def test_map_check_fails_on_a_changed_document():
    text = INTERFACE.read_text()
    row = next(line for line in text.splitlines() if line.startswith("0x005 "))
    assert map_mismatches(text.replace(row, row.replace("RW", "RO", 1)))
    assert map_mismatches(text.replace(row + "\n", ""))
    assert map_mismatches("") == ["register tables not found"]
