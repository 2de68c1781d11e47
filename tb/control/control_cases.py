# ----------------------------------------------------------------------
# control_cases.py  Cases of the control unit bench and their self-test
# ----------------------------------------------------------------------
import copy
import struct

import frames
from reference import (FLASH_BUFFER, REBOOT_KEY, SECTOR, Host, Opcode, Phase, Reply, Request,
                       Status, fork, spy_address, spy_word)
from run_tests import (GATE_CYCLES, ORBIT, QUIET_CYCLES, REPLY_WAIT, Expected, Scenario, decode,
                       evaluate, replies_by_send)

SCRATCH       = 0x005
LED_CONTROL   = 0x006
RESET_HOLD    = 0x040
RESET_STATUS  = 0x041
ETH_RESET     = 0x042
CLOCK_EVENTS  = 0x044
SPY_CONTROL   = 0x400
SPY_COMMAND   = 0x401
SPY_STATUS    = 0x402
SPY_CROSSING  = 0x403
SPY_START     = 0x404
FLASH_CONTROL = 0x501
FLASH_COMMAND = 0x502
FLASH_STATUS  = 0x503
PASSES        = 0x300
LANE_PARITY_3 = 0x134
LANE_STATUS_20 = 0x240
FCMD_TRAIN    = 0x28A
LATENCY_RIGHT = 0x346
READOUT_FIRST = 0x380


def request(opcode, sequence, host, board, address=0, data=0, mask=0):
    return Request(opcode, sequence, host, board, address, data, mask).pack()


def open_session(case, seed):
    host = Host(seed)
    case.connect(host)
    return host


# ----------------------------------------------------------------------
# Normal traffic, errors of every layer and the protocol counters
# ----------------------------------------------------------------------
def case_normal():
    case = Scenario("normal")
    early = Host(100)
    case.request(early.open(), label="open in the quiet time")
    case.arp(label="arp in the quiet time")
    case.end_quiet()

    host = open_session(case, 101)
    for address in (0x000, 0x001, 0x002, 0x003, 0x041, 0x043, 0x045, 0x046, 0x047, 0x048, 0x049,
                    0x04A, 0x04B, 0x080, 0x081, 0x082, 0x090, 0x091, 0x092, 0x093, 0x348, 0x349,
                    0x402, 0x500, 0x501, 0x503, 0x540):
        case.exchange(host, Opcode.READ, address, label=f"read {address:03x}")
    case.exchange(host, Opcode.WRITE, SCRATCH, 0x12345678, label="write scratch")
    case.exchange(host, Opcode.RMW, SCRATCH, 0x0000AB00, 0x0000FF00, label="rmw scratch")
    case.exchange(host, Opcode.READ, SCRATCH, label="read scratch")
    case.exchange(host, Opcode.WRITE, LED_CONTROL, 0xFFFFFFFF, label="write led control")
    case.exchange(host, Opcode.READ, LED_CONTROL, label="read led control")
    case.exchange(host, Opcode.RMW, 0x04B, 0xFFFF1234, 0x0000FFFF, label="rmw relock wait")
    case.exchange(host, Opcode.WRITE, 0x580, 0xCAFEF00D, label="write last flash word")
    case.exchange(host, Opcode.READ, 0x580, label="read last flash word")
    case.exchange(host, Opcode.WRITE, 0x384, 0x55, label="write readout counter")
    case.exchange(host, Opcode.RMW, 0x384, 0xF0, 0xF0, label="rmw readout counter")
    case.exchange(host, Opcode.READ, 0x384, label="read readout counter")

    # errors that use up their sequence number
    for opcode, address, data, label in ((Opcode.WRITE, 0x000, 1, "write RO"),
                                         (Opcode.READ, SPY_COMMAND, 0, "read WO"),
                                         (Opcode.RMW, CLOCK_EVENTS, 0, "rmw W1C"),
                                         (Opcode.READ, 0x7FFF, 0, "no register"),
                                         (Opcode.READ, 0x581, 0, "past the flash buffer"),
                                         (Opcode.READ, 0x10000005, 0, "high address bits"),
                                         (0x3F, SCRATCH, 0, "unknown opcode"),
                                         (Opcode.REBOOT, 0, 0x1234, "wrong key")):
        case.exchange(host, opcode, address, data, label=label)

    # domain registers
    for address in (PASSES, LANE_PARITY_3, LANE_STATUS_20, FCMD_TRAIN, LATENCY_RIGHT, 0x340, 0x38A,
                    0x106, 0x286, 0x28B):
        case.exchange(host, Opcode.READ, address, label=f"read domain {address:03x}")
    case.exchange(host, Opcode.WRITE, PASSES, 0xABCD, label="write core counter")
    case.exchange(host, Opcode.RMW, PASSES, 0x1200, 0xFF00, label="rmw core counter")
    case.exchange(host, Opcode.READ, PASSES, label="read core counter")
    case.exchange(host, Opcode.WRITE, LANE_PARITY_3, 1, label="write gear RO")

    # repeats and numbers out of turn
    packet = host.send(Opcode.WRITE, SCRATCH, 0x777)
    first = case.request(packet, label="write")
    case.request(packet, label="repeat")
    case.request(packet, label="repeat again")
    host.take(first)
    forged = request(Opcode.WRITE, host.sequence - 1, host.host, host.board, SCRATCH, 0x888)
    case.request(forged, label="repeat with other data")
    old = request(Opcode.WRITE, host.sequence - 3, host.host, host.board, SCRATCH, 0x999)
    case.request(old, label="old number")
    ahead = request(Opcode.READ, host.sequence + 5, host.host, host.board, SCRATCH)
    case.request(ahead, label="number ahead")
    other = request(Opcode.READ, host.sequence, host.host ^ 1, host.board, SCRATCH)
    case.request(other, label="other session")
    case.exchange(host, Opcode.READ, SCRATCH, label="read after refusals")

    # malformed payloads
    good = Request(Opcode.READ, host.sequence, host.host, host.board, SCRATCH).pack()
    for payload, label in ((good[:-1], "23 bytes"), (good + b"\0", "25 bytes"),
                           (b"\x02" + good[1:], "version 2"), (good[:1] + b"\x82" + good[2:], "reply bit"),
                           (Request(Opcode.OPEN).pack(), "OPEN of host 0")):
        case.request(payload, label=label)

    # transport errors and other frames
    case.transport_error(good, broken_ip=True, label="IPv4 checksum")
    case.transport_error(good, broken_udp=True, label="UDP checksum")
    case.transport_error(good, flags=0x2000, label="fragment")
    case.transport_error(good, length_delta=2, label="UDP length")
    case.other_frame(frames.request_frame(SECTOR, good, destination_port=50001), label="other port")
    case.other_frame(frames.request_frame(SECTOR, good, mac=bytes.fromhex("020000000099")), label="other MAC")
    case.other_frame(frames.request_frame(SECTOR, good, ip=bytes([10, 0, 0, 99])), label="other IP")
    case.other_frame(frames.request_frame(SECTOR, good, protocol=6), label="TCP")
    case.arp(label="arp")
    case.arp(bytes([10, 0, 0, 98]), label="arp for another address")

    bad = bytearray(frames.request_frame(SECTOR, good))
    bad[-1] ^= 0x40
    case.registers.extra["fcs"] += 1
    case.frame(bytes(bad), [], label="bad FCS")
    case.registers.extra["fcs"] += 1
    case.frame(frames.request_frame(SECTOR, good), [], bad_symbol=True, label="receive error")
    case.registers.extra["overflow"] += 1
    long_frame = frames.ethernet(frames.board_mac(SECTOR), 0x0800, bytes(2100))
    case.frame(long_frame, [], wait=REPLY_WAIT + 2000, label="frame longer than the FIFO")

    # accepted variants: no UDP checksum, IPv4 options, broadcast destination
    payload = host.send(Opcode.READ, SCRATCH)
    host.take(case.request(payload, zero_checksum=True, label="no UDP checksum"))
    payload = host.send(Opcode.READ, SCRATCH)
    host.take(case.request(payload, ip_options=b"\x01\x01\x01\x00", label="IPv4 options"))
    payload = host.send(Opcode.READ, SCRATCH)
    host.take(case.request(payload, mac=frames.BROADCAST, label="broadcast MAC"))

    # every protocol counter, then write and read one back
    for address in range(0x080, 0x08F):
        case.exchange(host, Opcode.READ, address, label=f"read protocol {address:03x}")
    case.exchange(host, Opcode.WRITE, 0x089, 100, label="write replay counter")
    case.exchange(host, Opcode.READ, 0x089, label="read replay counter")
    return case


# ----------------------------------------------------------------------
# Counterexamples of the sequence-only rule and the OPEN rules
# ----------------------------------------------------------------------
def running(name):
    case = Scenario(name)
    case.end_quiet()
    return case


def executions(case, packet):
    return sum(1 for done in case.board.executed if done == Request.unpack(packet))


def case_host_restart():
    case = running("host_restart")
    first = open_session(case, 1)
    for value in (11, 12, 13):
        case.exchange(first, Opcode.WRITE, SCRATCH, value, label=f"first host writes {value}")
    second = open_session(case, 2)
    case.exchange(second, Opcode.WRITE, SCRATCH, 99, label="restarted host writes")
    assert case.exchange(second, Opcode.READ, SCRATCH, label="read").data == 99
    return case


def case_lost_reboot_reply():
    case = running("lost_reboot_reply")
    host = open_session(case, 3)
    case.exchange(host, Opcode.WRITE, SCRATCH, 1, label="write")
    packet = host.send(Opcode.REBOOT, data=REBOOT_KEY)
    assert case.request(packet, wait=140, label="REBOOT, reply lost") is not None
    assert case.request(packet, wait=900, label="repeat before the reconfiguration") is None
    case.board.complete_reboot()
    case.registers.local_reset()
    for attempt in range(3):
        assert case.request(packet, label=f"repeat {attempt} in the quiet time") is None
    case.end_quiet()
    reply = case.request(packet, label="repeat after the quiet time")
    assert host.take(reply) == "lost" and case.board.reboots == 1
    case.connect(host)
    assert case.exchange(host, Opcode.READ, 0x000, label="read identity").status == Status.OK

    def reboots(scenario, result):
        return [] if len(result.reboots) == 1 else [f"{len(result.reboots)} reconfigurations"]

    case.deferred["reboot"] = (reboots, lambda bad: bad.reboots.append(0))
    return case


def case_old_session_duplicate():
    case = running("old_session_duplicate")
    first = open_session(case, 4)
    delayed = first.send(Opcode.WRITE, SCRATCH, 1)
    first.take(case.request(delayed, label="write 1"))
    case.exchange(first, Opcode.WRITE, SCRATCH, 2, label="write 2")
    second = open_session(case, 5)
    case.exchange(second, Opcode.WRITE, SCRATCH, 3, label="second host writes 3")
    reply = case.request(delayed, label="delayed copy of write 1")
    assert Reply.unpack(reply).status == Status.SESSION
    assert case.exchange(second, Opcode.READ, SCRATCH, label="read").data == 3
    return case


def case_reset_with_stale_packets():
    case = running("reset_with_stale_packets")
    host = open_session(case, 6)
    stale = host.send(Opcode.WRITE, SCRATCH, 5)
    assert case.request(stale, label="write") is not None
    case.local_reset()
    assert case.request(stale, label="stale copy in the quiet time") is None
    case.end_quiet()
    assert host.take(case.request(stale, label="stale copy after the quiet time")) == "lost"
    assert executions(case, stale) == 1
    return case


def case_first_request_after_reset():
    case = running("first_request_after_reset")
    host = open_session(case, 7)
    for value in range(5):
        case.exchange(host, Opcode.WRITE, SCRATCH, value, label=f"write {value}")
    late = host.send(Opcode.WRITE, SCRATCH, 77)
    case.local_reset()
    case.end_quiet()
    reply = case.request(late, label="first request after the reset")
    assert Reply.unpack(reply).status == Status.SESSION and executions(case, late) == 0
    return case


def case_open_rules():
    case = running("open_rules")
    host = Host(10)
    packet = host.open()
    assert host.take(case.request(packet, label="open")) == "opened"
    case.exchange(host, Opcode.WRITE, SCRATCH, 1, label="write 1")
    case.exchange(host, Opcode.WRITE, SCRATCH, 2, label="write 2")
    reply = Reply.unpack(case.request(packet, label="late copy of the open"))
    assert reply.status == Status.OK and case.board.expect == 2
    assert case.exchange(host, Opcode.READ, SCRATCH, label="read").data == 2

    old = Host(11)
    stale_open = old.open()
    old.take(case.request(stale_open, label="open of an older host"))
    newer = open_session(case, 12)
    case.exchange(newer, Opcode.WRITE, SCRATCH, 3, label="newer host writes")
    case.request(stale_open, label="late open of the older host")
    packet = newer.send(Opcode.WRITE, SCRATCH, 4)
    assert newer.take(case.request(packet, label="newer host refused")) == "lost"
    case.connect(newer)
    case.exchange(newer, Opcode.WRITE, SCRATCH, 4, label="newer host again")

    # the quiet time of two lifetimes
    host = Host(21)
    packet = host.open()
    old_reply = case.request(packet, label="open before a reset")
    case.local_reset()
    assert case.request(packet, label="repeat in the quiet time") is None
    assert host.take(old_reply) == "opened"
    request_packet = host.send(Opcode.WRITE, SCRATCH, 7)
    case.end_quiet()
    restarted = open_session(case, 22)
    assert case.board.board == 1
    assert host.take(case.request(request_packet, label="request of the older session")) == "lost"
    return case


# ----------------------------------------------------------------------
# Domain resets, clock loss and the register ports
# ----------------------------------------------------------------------
def case_domains():
    case = running("domains")
    host = open_session(case, 40)
    case.exchange(host, Opcode.WRITE, PASSES, 0x55, label="write core")
    case.command("domain core reset")
    case.registers.set_domain("core", "reset")
    case.wait(50)
    for address in (PASSES, RESET_STATUS, LANE_PARITY_3, 0x106):
        case.exchange(host, Opcode.READ, address, label=f"core in reset, read {address:03x}")
    case.exchange(host, Opcode.WRITE, PASSES, 1, label="core in reset, write")
    case.command("domain core run")
    case.registers.set_domain("core", "run")
    case.wait(50)
    case.exchange(host, Opcode.READ, PASSES, label="core back, read")

    for bits, address in ((0x2, LANE_PARITY_3), (0x4, FCMD_TRAIN), (0x1, LATENCY_RIGHT)):
        case.exchange(host, Opcode.WRITE, RESET_HOLD, bits, label=f"hold {bits}")
        case.exchange(host, Opcode.READ, address, label=f"held, read {address:03x}")
        case.exchange(host, Opcode.READ, RESET_STATUS, label="reset status")
    case.exchange(host, Opcode.WRITE, RESET_HOLD, 0, label="release")
    case.wait(50)
    case.exchange(host, Opcode.READ, RESET_STATUS, label="reset status")
    case.exchange(host, Opcode.READ, LANE_PARITY_3, label="released, read")

    case.command("clock lost")
    case.registers.lose_clock(True)
    case.wait(50)
    for address in (PASSES, LANE_STATUS_20, LANE_PARITY_3, RESET_STATUS, 0x043, CLOCK_EVENTS):
        case.exchange(host, Opcode.READ, address, label=f"clock lost, read {address:03x}")
    case.exchange(host, Opcode.WRITE, PASSES, 9, label="clock lost, write")
    case.command("clock back")
    case.registers.lose_clock(False)
    case.wait(50)
    for address in (PASSES, RESET_STATUS, 0x043):
        case.exchange(host, Opcode.READ, address, label=f"clock back, read {address:03x}")
    case.exchange(host, Opcode.WRITE, CLOCK_EVENTS, 1, label="clear clock event")
    case.exchange(host, Opcode.READ, CLOCK_EVENTS, label="read clock event")

    # a clock that stops without the monitor noticing
    case.command("domain core silent")
    case.registers.domain_state["core"] = "noclock"
    case.exchange(host, Opcode.WRITE, PASSES, 0x66, label="silent stop, write")
    case.exchange(host, Opcode.READ, 0x300 + 0x15, label="silent stop, read")
    case.command("domain core run")
    case.registers.domain_state["core"] = "running"
    case.wait(50)
    case.exchange(host, Opcode.READ, PASSES, label="clock resumed, read")
    case.exchange(host, Opcode.WRITE, PASSES, 0x77, label="clock resumed, write")
    case.exchange(host, Opcode.READ, PASSES, label="clock resumed, read back")

    def timeouts(scenario, result):
        long_ones = [done - start for start, done, status in result.accesses if status == Status.NOCLOCK
                     and done - start > 40]
        return [] if len(long_ones) == 2 else [f"{len(long_ones)} accesses ended by the timeout"]

    def no_timeouts(bad):
        bad.accesses = [(start, start + 5, status) for start, done, status in bad.accesses]

    case.deferred["timeout"] = (timeouts, no_timeouts)
    return case


DOMAIN_REGISTER = {"core": PASSES, "left": 0x344 + 0, "right": 0x106 + 0x100}
DOMAIN_WRITABLE = {"core": True, "left": False, "right": False}
DOMAIN_SLOT     = {"core": 0, "left": 1, "right": 2}


def case_race(domain):
    """A reset racing an access, and an access in the first cycle after a reset."""
    case = running(f"race_{domain}")
    host = open_session(case, 50 + DOMAIN_SLOT[domain])
    address = PASSES if domain == "core" else (LANE_PARITY_3 if domain == "left" else LANE_STATUS_20)
    opcode = Opcode.WRITE if domain == "core" else Opcode.READ
    sends = []

    # reset rising while the transfer is in flight
    for delay in (0, 2, 4, 40):
        case.command(f"race {domain} {delay} 40")
        if delay < 40:
            case.registers.set_domain(domain, "reset")
        reply = case.exchange(host, opcode, address, 0x1000 + delay, label=f"reset {delay} cycles into the access")
        assert reply.status == (Status.RESET if delay < 40 else Status.OK)
        case.registers.set_domain(domain, "reset")
        case.registers.set_domain(domain, "run")
        case.wait(100)
        case.exchange(host, Opcode.READ, address, label="read after the race")

    # release timed so that execute starts around the clear of RESET_STATUS
    aligned = []
    for offset in range(60, 81):
        case.command(f"domain {domain} reset")
        case.wait(60)
        case.command(f"align {domain} {offset}")
        packet = host.send(Opcode.READ, address)
        other = fork(case.board)
        other.registers.set_domain(domain, "reset")
        refused = other.receive(packet)
        case.registers.set_domain(domain, "run")
        reply = case.request(packet, label=f"aligned release {offset}")
        host.take(reply)
        send = case.sends[-1]
        send.expected = None
        aligned.append((send.identifier, reply, refused))

    def first_cycle(scenario, result):
        errors, outcomes = [], []
        groups = replies_by_send(scenario, result)
        slot = DOMAIN_SLOT[domain]
        for identifier, reply, refused in aligned:
            sent = result.sent[identifier]
            start = min(begin for begin, _, _ in result.accesses if begin > sent)
            clear = min(cycle for which, cycle in result.clears if which == slot and cycle > sent - 200)
            wanted = reply if start >= clear else refused
            received = [decode(frame)[1] for frame in groups[identifier]]
            if received != [wanted]:
                errors.append(f"access at {start - clear:+d} cycles from the clear: reply "
                              f"{received[0].hex() if received else 'none'}, expected {wanted.hex()}")
            outcomes.append(start - clear)
        if 0 not in outcomes or min(outcomes) >= 0 or max(outcomes) <= 0:
            errors.append(f"offsets from the clear {outcomes} miss the first cycle or one side")

        # The bench's reset controller register adds one cycle, and
        # RESET_STATUS clears 8 cycles after the reset falls.
        for which, release in result.releases:
            clear = min((cycle for other, cycle in result.clears if other == which and cycle > release),
                        default=None)
            if clear != release + 9:
                errors.append(f"RESET_STATUS cleared at {clear}, release at {release}")
        return errors

    def shifted(bad):
        bad.clears = [(which, cycle + 1) for which, cycle in bad.clears]

    case.deferred["first cycle"] = (first_cycle, shifted)

    def race_bound(scenario, result):
        errors = []
        for which, cycle in result.races:
            ended = [done for start, done, status in result.accesses if start <= cycle <= done]
            if ended and ended[0] - cycle > 4:
                errors.append(f"reset at {cycle} ended the access only at {ended[0]}")
        if len(result.races) != 4:
            errors.append(f"{len(result.races)} races ran")
        return errors

    def late(bad):
        bad.accesses = [(start, done + 10 if status == Status.RESET else done, status)
                        for start, done, status in bad.accesses]

    case.deferred["race"] = (race_bound, late)
    return case


# ----------------------------------------------------------------------
# Spy buffer
# ----------------------------------------------------------------------
SPY_READS = [(lane, row) for lane in (0, 7, 12, 24) for row in (0, 1, 255, 256, 511)]


def spy_rows(case, host, label):
    sends = []
    for lane, row in SPY_READS:
        case.exchange(host, Opcode.READ, spy_address(lane, row), label=f"{label} lane {lane} row {row}")
        sends.append((case.sends[-1].identifier, lane, row))
    crossing = case.sends[-len(SPY_READS) - 2].identifier
    start = case.sends[-len(SPY_READS) - 1].identifier
    return crossing, start, sends


def spy_check(before, crossing_send, start_send, sends, l1a_index=None):
    def check(scenario, result):
        groups = replies_by_send(scenario, result)

        def data(identifier):
            return struct.unpack(">I", decode(groups[identifier][0])[1][16:20])[0]

        trigger = data(crossing_send)
        start = data(start_send)
        errors = []
        if l1a_index is not None and trigger != result.l1a[l1a_index]:
            errors.append(f"trigger crossing {trigger}, L1A at {result.l1a[l1a_index]}")
        for identifier, lane, row in sends:
            crossing = (trigger - before + (row - start) % 512) % ORBIT
            if data(identifier) != spy_word(crossing, lane):
                errors.append(f"lane {lane} row {row}: {data(identifier):04x}, "
                              f"expected {spy_word(crossing, lane):04x} of crossing {crossing}")
        return errors
    return check


def corrupt_reply(identifier):
    """A change to a result: flip a bit of the data of the reply to one send."""
    def change(bad):
        sent = bad.sent[identifier]
        index = min(index for index, (start, _) in enumerate(bad.transmitted) if start > sent)
        start, frame = bad.transmitted[index]
        bad.transmitted[index] = (start, frame[:-10] + bytes([frame[-10] ^ 1]) + frame[-9:])
    return change


def case_spy():
    case = running("spy")
    host = open_session(case, 60)

    # trigger at once, 100 crossings before it
    case.exchange(host, Opcode.WRITE, SPY_CONTROL, 100 << 4, label="trigger at once")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 1, label="arm")
    case.wait(2500)
    case.registers.spy_done()
    case.exchange(host, Opcode.READ, SPY_STATUS, label="done")
    case.exchange(host, Opcode.READ, SPY_CROSSING, label="trigger crossing")
    case.exchange(host, Opcode.READ, SPY_START, label="start row")
    crossing, start, sends = spy_rows(case, host, "at once")
    case.deferred["spy at once"] = (spy_check(100, crossing, start, sends), corrupt_reply(sends[0][0]))

    # L1A trigger, 50 crossings before it
    case.command("l1a_ahead 2000")
    case.exchange(host, Opcode.WRITE, SPY_CONTROL, (50 << 4) | 1, label="trigger on L1A")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 1, label="arm")
    case.exchange(host, Opcode.READ, SPY_STATUS, label="armed")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 1, label="arm again")
    case.exchange(host, Opcode.READ, spy_address(3, 3), label="window while armed")
    case.wait(9000)
    case.registers.spy_done()
    case.exchange(host, Opcode.READ, SPY_STATUS, label="done")
    case.exchange(host, Opcode.READ, SPY_CROSSING, label="trigger crossing")
    case.exchange(host, Opcode.READ, SPY_START, label="start row")
    crossing, start, sends = spy_rows(case, host, "L1A")
    case.deferred["spy on L1A"] = (spy_check(50, crossing, start, sends, l1a_index=0),
                                   corrupt_reply(sends[-1][0]))

    # disarm, and a core reset during a capture
    case.command("l1a_ahead 3000")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 1, label="arm")
    case.exchange(host, Opcode.READ, SPY_STATUS, label="armed")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 2, label="disarm")
    case.exchange(host, Opcode.READ, SPY_STATUS, label="disarmed")
    case.exchange(host, Opcode.WRITE, SPY_COMMAND, 1, label="arm")
    case.command("domain core reset")
    case.registers.set_domain("core", "reset")
    case.wait(100)
    case.command("domain core run")
    case.registers.set_domain("core", "run")
    case.registers.spy_cut()
    case.wait(100)
    case.exchange(host, Opcode.READ, SPY_STATUS, label="cut by a core reset")
    case.exchange(host, Opcode.READ, spy_address(0, 0), label="window after the cut")
    return case


# ----------------------------------------------------------------------
# Image control
# ----------------------------------------------------------------------
def flash_transfer(case, host, words, count, answers, label, wait=600):
    for index, word in enumerate(words):
        case.exchange(host, Opcode.WRITE, FLASH_BUFFER + index, word, label=f"{label} word {index}")
    sent = bytes(case.registers.buffer_bytes(count)).hex()
    reply = case.exchange(host, Opcode.WRITE, FLASH_COMMAND, count, label=label)
    if reply.status == Status.OK:
        case.flash_expected.append(sent)
        case.wait(wait)
        case.registers.flash_done(answers)
    return reply


def case_flash():
    case = running("flash")
    host = open_session(case, 70)
    case.exchange(host, Opcode.WRITE, FLASH_CONTROL, 1, label="release write protection")
    flash_transfer(case, host, [0x9F000000], 4, [0x00, 0xEF, 0x40, 0x18], "identification")
    case.exchange(host, Opcode.READ, FLASH_BUFFER, label="identification read back")
    flash_transfer(case, host, [0x06000000], 1, [0x00], "write enable")
    flash_transfer(case, host, [0x02400000, 0x11223344, 0x55667788], 12, [0x00] * 12, "page program",
                   wait=1500)
    case.flash_expected.append(("05", "status poll"))
    case.exchange(host, Opcode.READ, FLASH_STATUS, label="program done")

    for words, count, label in (([0x02100000], 12, "program in the golden image"),
                                ([0x203FF000], 4, "erase in the golden image"),
                                ([0xC7000000], 1, "chip erase"),
                                ([0x01000000], 2, "status register write"),
                                ([0x03400000], 0, "no bytes"),
                                ([0x03400000], 261, "too many bytes")):
        assert flash_transfer(case, host, words, count, [], label).status == Status.ARGUMENT
        case.exchange(host, Opcode.READ, FLASH_STATUS, label=f"refused {label}")

    # a long read, with requests that meet the busy flash
    answers = [0, 0, 0, 0] + [((0x10 + index) & 0xFF) ^ 0x5A for index in range(256)]
    for index, word in enumerate([0x03400010]):
        case.exchange(host, Opcode.WRITE, FLASH_BUFFER + index, word, label="read command")
    sent = bytes(case.registers.buffer_bytes(260)).hex()
    case.exchange(host, Opcode.WRITE, FLASH_COMMAND, 260, label="read 256 bytes")
    case.flash_expected.append(sent)
    case.exchange(host, Opcode.READ, FLASH_STATUS, label="busy")
    case.exchange(host, Opcode.WRITE, FLASH_BUFFER + 1, 5, label="buffer write while busy")
    case.exchange(host, Opcode.WRITE, FLASH_COMMAND, 4, label="command while busy")
    case.exchange(host, Opcode.RMW, FLASH_BUFFER + 2, 5, 0xFF, label="buffer rmw while busy")
    case.exchange(host, Opcode.REBOOT, 0, REBOOT_KEY, label="REBOOT while busy")
    case.wait(9000)
    case.registers.flash_done(answers)
    case.exchange(host, Opcode.READ, FLASH_STATUS, label="read done")
    for word in (0, 1, 2, 33, 64):
        case.exchange(host, Opcode.READ, FLASH_BUFFER + word, label=f"read back word {word}")
    flash_transfer(case, host, [0x05000000], 2, [0x00, 0x00], "status read")
    case.exchange(host, Opcode.READ, FLASH_STATUS, label="refusal flag cleared")

    def transfers(scenario, result):
        errors = []
        if len(result.flash) != len(scenario.flash_expected):
            errors.append(f"{len(result.flash)} flash transfers, expected {len(scenario.flash_expected)}")
        for seen, wanted in zip(result.flash, scenario.flash_expected):
            if isinstance(wanted, tuple):
                if not seen.startswith(wanted[0]):
                    errors.append(f"{wanted[1]}: {seen[:16]}")
            elif seen != wanted:
                errors.append(f"transfer {seen[:24]}, expected {wanted[:24]}")
        return errors

    def changed(bad):
        bad.flash[0] = "00" + bad.flash[0][2:]

    case.deferred["flash"] = (transfers, changed)
    return case


# ----------------------------------------------------------------------
# Clock meter, Ethernet reset and a burst of repeats
# ----------------------------------------------------------------------
def case_meter():
    case = running("meter")
    host = open_session(case, 80)
    case.wait(3 * GATE_CYCLES)
    sends = {}
    for address, period in ((0x04C, 25000), (0x04D, 12500), (0x04E, 7143), (0x04F, 7143)):
        case.exchange(host, Opcode.READ, address, label=f"frequency {address:03x}")
        sends[case.sends[-1].identifier] = GATE_CYCLES * 8000 / period

    def frequencies(scenario, result):
        groups = replies_by_send(scenario, result)
        errors = []
        for identifier, wanted in sends.items():
            value = struct.unpack(">I", decode(groups[identifier][0])[1][16:20])[0]
            if abs(value - wanted) > 2:
                errors.append(f"frequency count {value}, expected {wanted:.1f}")
        return errors

    case.deferred["meter"] = (frequencies, corrupt_reply(next(iter(sends))))
    return case


def case_eth_reset():
    case = running("eth_reset")
    host = open_session(case, 90)
    case.exchange(host, Opcode.WRITE, ETH_RESET, 1, label="Ethernet reset")
    packet = host.send(Opcode.WRITE, SCRATCH, 0x42)
    case.frame(frames.request_frame(SECTOR, packet), [], wait=1500, label="request during the reset")
    reply = case.request(packet, label="repeat after the reset")
    host.take(reply)
    case.exchange(host, Opcode.READ, SCRATCH, label="read")
    case.exchange(host, Opcode.READ, RESET_STATUS, label="reset status")
    case.arp(label="arp after the reset")
    return case


def case_burst():
    case = running("burst")
    host = open_session(case, 95)
    packet = host.send(Opcode.WRITE, SCRATCH, 5)
    stored = case.request(packet, label="write")
    host.take(stored)
    first = len(case.sends)
    repeats = 14
    for index in range(repeats):
        case.frame(frames.request_frame(SECTOR, packet), None, wait=0, label=f"burst {index}")
    case.wait(4000)
    reads = []
    for address in (0x089, 0x085):
        reads.append(host.send(Opcode.READ, address))
        case.frame(frames.request_frame(SECTOR, reads[-1]), None, label=f"read {address:03x}")
        host.sequence += 1
        host.outstanding = None

    def burst(scenario, result):
        groups = replies_by_send(scenario, result)
        replies = [decode(frame)[1] for identifier in range(first, first + repeats)
                   for frame in groups[identifier]]
        errors = [f"burst reply {reply.hex()}" for reply in replies if reply != stored]
        counts = [struct.unpack(">I", decode(groups[first + repeats + index][0])[1][16:20])[0]
                  for index in range(2)]
        if counts != [len(replies), repeats - len(replies)]:
            errors.append(f"REPLAYS and DROP_BUSY {counts}, {len(replies)} replies seen of {repeats}")
        if len(replies) == repeats:
            errors.append("no repeat met a full queue")
        return errors

    def extra_reply(bad):
        start, frame = bad.transmitted[3]
        bad.transmitted.insert(4, (start + 1, frame))

    case.deferred["burst"] = (burst, extra_reply)
    return case


CASES = {
    "normal": case_normal,
    "host_restart": case_host_restart,
    "lost_reboot_reply": case_lost_reboot_reply,
    "old_session_duplicate": case_old_session_duplicate,
    "reset_with_stale_packets": case_reset_with_stale_packets,
    "first_request_after_reset": case_first_request_after_reset,
    "open_rules": case_open_rules,
    "domains": case_domains,
    "race_core": lambda: case_race("core"),
    "race_left": lambda: case_race("left"),
    "race_right": lambda: case_race("right"),
    "spy": case_spy,
    "flash": case_flash,
    "meter": case_meter,
    "eth_reset": case_eth_reset,
    "burst": case_burst,
}


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
def corrupt_result(result, change):
    bad = copy.deepcopy(result)
    change(bad)
    return bad


def self_test(scenarios, results):
    """Feed every check a corrupted result; each must then report an error."""
    pairs = list(zip(scenarios, results))
    base = next(((scenario, result) for scenario, result in pairs
                 if not any(evaluate(scenario, result).values())), None)
    if base is None:
        yield "checks", False, "no case passed, so no result to corrupt"
        return
    scenario, result = base

    def flip_fcs(bad):
        start, frame = bad.transmitted[0]
        bad.transmitted[0] = (start, frame[:-1] + bytes([frame[-1] ^ 1]))

    def slow_access(bad):
        start, done, status = bad.accesses[0]
        bad.accesses[0] = (start, start + 65, status)

    def no_end(bad):
        bad.ended = False

    generic = {"run": no_end, "frames": flip_fcs, "access": slow_access}
    for name, change in generic.items():
        errors = evaluate(scenario, corrupt_result(result, change))[name]
        yield name, bool(errors), f"{len(errors)} errors on a corrupted {scenario.name} result"

    changed = copy.deepcopy(scenario)
    send = next(send for send in changed.sends if send.expected and send.expected[0] != "arp")
    payload = bytearray(send.expected[0].payload)
    payload[5] ^= 1
    send.expected[0] = Expected(bytes(payload))
    errors = evaluate(changed, result)["replies"]
    yield "replies", bool(errors), f"{len(errors)} errors with one expected reply changed"

    for scenario, result in pairs:
        for name, (check, corrupt) in scenario.deferred.items():
            errors = check(scenario, corrupt_result(result, corrupt))
            yield f"{scenario.name} {name}", bool(errors), f"{len(errors)} errors on a corrupted result"
