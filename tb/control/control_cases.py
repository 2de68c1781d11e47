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


CASES = {
    "normal": case_normal,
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
