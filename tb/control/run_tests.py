#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Control unit bench against the register protocol model
# ----------------------------------------------------------------------
"""Drive RGMII frames into the control unit and compare every reply with
the board side of model/tsf/regproto.py.

Each case is a command file for tb_control. The driver builds the frames,
keeps a regproto Board beside them to predict every reply, runs the bench
and checks its log. With --self-test every check is fed a corrupted
result and must fail.
"""
import argparse
import concurrent.futures
import copy
import os
import re
import shutil
import struct
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import frames  # noqa: E402
import reference  # noqa: E402
from reference import SECTOR, fork, is_volatile, new_board, spy_address, spy_word  # noqa: E402
from reference import Host, Opcode, Phase, Reply, Request, Status  # noqa: E402,F401

ROOT  = HERE.parents[1]
BUILD = ROOT / "build" / "control" / "bench"

RTL = [
    "rtl/clocking/bit_sync.sv",
    "rtl/clocking/reset_sync.sv",
    "rtl/control/control_pkg.sv",
    "rtl/control/gray_count.sv",
    "rtl/control/clock_meter.sv",
    "rtl/control/counter_bank.sv",
    "rtl/control/rgmii_rx.sv",
    "rtl/control/rgmii_tx.sv",
    "rtl/control/rx_frame_fifo.sv",
    "rtl/control/udp_rx.sv",
    "rtl/control/udp_tx.sv",
    "rtl/control/request_engine.sv",
    "rtl/control/register_port_master.sv",
    "rtl/control/register_port_target.sv",
    "rtl/control/register_bank.sv",
    "rtl/control/spy_buffer.sv",
    "rtl/control/flash_control.sv",
    "rtl/control/control_unit.sv",
]
BENCH = [
    "tb/prims/IDDRX1F.sv",
    "tb/prims/ODDRX1F.sv",
    "tb/prims/USRMCLK.sv",
    "tb/control/flash_model.sv",
    "tb/control/tb_control.sv",
]
ICARUS_PRIMS = ["tb/prims/IDDRX1F.sv", "tb/prims/ODDRX1F.sv", "tb/prims/USRMCLK.sv"]
ICARUS_BAD   = "tests/cases/control/icarus_pattern.sv"
BUILD_TIME = 900
RUN_TIME   = 600

# bench parameters (tb_control defaults)
QUIET_CYCLES = 3000
GATE_CYCLES  = 4096
ACCESS_LIMIT = 64
REPLY_WAIT   = 700
ORBIT        = 3584

GENERIC_CHECKS = ("run", "frames", "replies", "access")


# ----------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------
@dataclass
class Expected:
    payload: bytes
    volatile: bool = False


@dataclass
class Send:
    identifier: int
    expected: list
    label: str = ""
    request: object = None


class Scenario:
    """Command file, frames and expected replies of one case."""

    def __init__(self, name):
        self.name = name
        self.commands = []
        self.frames = bytearray()
        self.sends = []
        self.board = new_board()
        self.registers = self.board.registers
        self.deferred = {}
        self.flash_expected = []

    # bench commands
    def wait(self, cycles):
        self.commands.append(f"wait {cycles}")

    def command(self, text):
        self.commands.append(text)

    def frame(self, data, expected, wait=REPLY_WAIT, bad_symbol=False, label="", request=None):
        identifier = len(self.sends)
        offset = len(self.frames)
        self.frames += data
        self.commands.append(f"{'send_bad' if bad_symbol else 'send'} {identifier} {offset} {len(data)}")
        if wait:
            self.wait(wait)
        self.sends.append(Send(identifier, expected, label, request))
        return identifier

    # requests through the reference board
    def request(self, payload, wait=REPLY_WAIT, label="", **options):
        reply = self.board.receive(payload)
        request = Request.unpack(payload)
        volatile = request is not None and request.opcode != Opcode.OPEN and is_volatile(
            request.opcode, request.address)
        expected = [Expected(reply, volatile)] if reply is not None else []
        self.frame(frames.request_frame(SECTOR, payload, **options), expected, wait, label=label,
                   request=request)
        return reply

    def transport_error(self, payload, wait=REPLY_WAIT, label="", **options):
        """A datagram for the board whose IPv4 or UDP layer is bad."""
        counters = self.board.counters
        counters["quiet" if self.board.phase in (Phase.QUIET, Phase.REBOOT) else "malformed"] += 1
        self.frame(frames.request_frame(SECTOR, payload, **options), [], wait, label=label)

    def other_frame(self, data, label=""):
        self.registers.extra["other"] += 1
        self.frame(data, [], label=label)

    def arp(self, target_ip=None, label="arp"):
        if target_ip is None or target_ip == frames.board_ip(SECTOR):
            self.registers.extra["arp"] += 1
            self.frame(frames.arp_request(SECTOR), ["arp"], label=label)
        else:
            self.other_frame(frames.arp_request(SECTOR, target_ip), label=label)

    def connect(self, host):
        reply = self.request(host.open(), label="open")
        assert reply is not None and host.take(reply) == "opened", "OPEN not answered"

    def exchange(self, host, opcode, address=0, data=0, mask=0, label=""):
        reply = self.request(host.send(opcode, address, data, mask), label=label)
        assert reply is not None, "request not answered"
        assert host.take(reply) == "done", "reply does not answer the request"
        return Reply.unpack(reply)

    # time
    def end_quiet(self):
        self.wait(QUIET_CYCLES + 200)
        self.board.end_quiet()

    def local_reset(self):
        self.command("local_reset")
        self.board.reset()
        self.registers.local_reset()

    def files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "commands.txt").write_text("\n".join(self.commands) + "\n")
        (folder / "frames.hex").write_text("".join(f"{value:02x}\n" for value in self.frames) or "00\n")
        words = [0] * (3 * 4096)
        for address, register in self.registers.map.items():
            if register.domain != "local":
                slot = reference.DOMAIN_BITS[register.domain]
                words[4096 * slot + (address & 0xFFF)] = self.registers.remote_initial[address]
        (folder / "remote.hex").write_text("".join(f"{word:08x}\n" for word in words))


# ----------------------------------------------------------------------
# Bench log
# ----------------------------------------------------------------------
@dataclass
class Result:
    lines: list
    transmitted: list = field(default_factory=list)
    sent: dict = field(default_factory=dict)
    accesses: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    races: list = field(default_factory=list)
    flash: list = field(default_factory=list)
    reboots: list = field(default_factory=list)
    l1a: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    ended: bool = False


def parse(lines):
    result = Result(lines)
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        key = parts[0]
        if key == "TX":
            result.transmitted.append((int(parts[1]), bytes.fromhex(parts[2]) if len(parts) > 2 else b""))
        elif key == "SENT":
            result.sent[int(parts[1])] = int(parts[2])
        elif key == "ACCESS":
            result.accesses.append((int(parts[1]), int(parts[2]), int(parts[3])))
        elif key == "CLEAR":
            result.clears.append((int(parts[1]), int(parts[2])))
        elif key == "RELEASE":
            result.releases.append((int(parts[1]), int(parts[2])))
        elif key == "RACE":
            result.races.append((int(parts[1]), int(parts[2])))
        elif key == "FLASH" and len(parts) > 1:
            result.flash.append(parts[1])
        elif key == "REBOOT":
            result.reboots.append(int(parts[1]))
        elif key == "L1A":
            result.l1a.append(int(parts[1]))
        elif key in ("ERROR", "TXERROR") or line.startswith("%Error") or "Assertion" in line:
            result.errors.append(line)
        elif key == "END":
            result.ended = True
    return result


def replies_by_send(scenario, result):
    """Frames sent by the board, grouped by the request after which they started."""
    groups = {send.identifier: [] for send in scenario.sends}
    marks = sorted((cycle, identifier) for identifier, cycle in result.sent.items())
    for start, frame in result.transmitted:
        owner = None
        for cycle, identifier in marks:
            if cycle < start:
                owner = identifier
        if owner is not None:
            groups[owner].append(frame)
    return groups


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_run(scenario, result):
    errors = list(result.errors)
    if not result.ended:
        errors.append("bench did not reach its end")
    missing = [send.identifier for send in scenario.sends if send.identifier not in result.sent]
    if missing:
        errors.append(f"sends never made: {missing[:5]}")
    return errors


def check_frames(scenario, result):
    errors = []
    for start, frame in result.transmitted:
        kind, _, problems = frames.check_frame(frame, SECTOR)
        errors += [f"frame at {start}: {problem}" for problem in problems]
    return errors


def decode(frame):
    kind, content, _ = frames.check_frame(frame, SECTOR)
    return kind, content


def same_reply(expected, payload):
    if not expected.volatile:
        return payload == expected.payload
    return len(payload) == 24 and payload[:16] == expected.payload[:16] and payload[20:] == expected.payload[20:]


def check_replies(scenario, result):
    errors = []
    groups = replies_by_send(scenario, result)
    for send in scenario.sends:
        if send.expected is None:
            continue
        received = [decode(frame) for frame in groups[send.identifier]]
        wanted = send.expected
        if len(received) != len(wanted):
            errors.append(f"send {send.identifier} {send.label}: {len(received)} frames, expected {len(wanted)}"
                          + (f" ({received[0][1].hex()})" if received else ""))
            continue
        for (kind, content), expected in zip(received, wanted):
            if expected == "arp":
                if kind != "arp":
                    errors.append(f"send {send.identifier} {send.label}: {kind} frame instead of ARP")
            elif kind != "udp" or not same_reply(expected, content):
                errors.append(f"send {send.identifier} {send.label}: reply {content.hex()}, "
                              f"expected {expected.payload.hex()}")
    return errors


def check_access(scenario, result):
    errors = []
    for start, done, status in result.accesses:
        if done - start > ACCESS_LIMIT:
            errors.append(f"access from {start} took {done - start} cycles, status {status}")
    return errors


GENERIC = {"run": check_run, "frames": check_frames, "replies": check_replies, "access": check_access}


def evaluate(scenario, result):
    outcome = {}
    for name, check in GENERIC.items():
        outcome[name] = check(scenario, result)
    for name, (check, _) in scenario.deferred.items():
        try:
            outcome[name] = check(scenario, result)
        except Exception as error:  # a deferred check that cannot read its result fails
            outcome[name] = [f"check broke: {error!r}"]
    return outcome


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
def lint():
    if shutil.which("verilator") is None:
        return ["verilator not found"]
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    command = (["verilator", "--lint-only", "-Wall", "--top-module", "control_unit",
                str(HERE / "lint.vlt"), f"{cells}/ecp5/cells_bb.v"] + [str(ROOT / source) for source in RTL])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return [line for line in (result.stdout + result.stderr).splitlines() if "%" in line][:10]
    return []


def elaborate():
    if shutil.which("yosys") is None:
        return ["yosys not found"]
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    sources = " ".join([f"{cells}/ecp5/cells_bb.v"] + [str(ROOT / source) for source in RTL])
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top control_unit"],
                            capture_output=True, text=True)
    return [] if result.returncode == 0 else (result.stdout + result.stderr).splitlines()[:10]


def icarus(sources, top):
    """Elaborate with Icarus, which the four-state run of the top level uses."""
    if shutil.which("iverilog") is None:
        return ["iverilog not found"]
    BUILD.mkdir(parents=True, exist_ok=True)
    command = (["iverilog", "-g2012", "-s", top, "-o", str(BUILD / f"{top}_icarus.vvp")]
               + [str(ROOT / source) for source in sources])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIME)
    except subprocess.TimeoutExpired:
        return [f"iverilog took over {BUILD_TIME} s"]
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
        return errors or [f"iverilog exit {result.returncode}"]
    return []


def build_bench():
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not found")
    folder = BUILD / "obj"
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-j", str(os.cpu_count() or 2), "--top-module", "tb_control",
                "--Mdir", str(folder), "-o", "tb_control"]
               + [str(ROOT / source) for source in RTL + BENCH])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIME)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"bench build took over {BUILD_TIME} s")
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError("bench build failed, see build/control/bench/build.log")
    return folder / "tb_control"


def run_case(binary, scenario):
    folder = BUILD / "cases" / scenario.name
    scenario.files(folder)
    try:
        run = subprocess.run([str(binary)], cwd=folder, capture_output=True, text=True, timeout=RUN_TIME)
    except subprocess.TimeoutExpired:
        return Result(["ERROR time-out"], errors=[f"time-out after {RUN_TIME} s"])
    text = run.stdout + run.stderr
    (folder / "bench.log").write_text(text)
    result = parse(text.splitlines())
    if run.returncode != 0:
        result.errors.append(f"bench exit {run.returncode}")
    return result


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    import control_cases

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", nargs="*", help="names of cases to run")
    parser.add_argument("--self-test", action="store_true", help="also feed every check a bad result")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 2))
    arguments = parser.parse_args()

    passed = failed = 0

    def report(name, ok, detail=""):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f"  {detail}" if detail else ""), flush=True)

    problems = lint()
    report("lint control_unit", not problems, "; ".join(problems[:3]))
    problems = elaborate()
    report("slang elaboration", not problems, "; ".join(problems[:3]))
    problems = icarus(RTL + ICARUS_PRIMS, "control_unit")
    report("icarus elaboration", not problems, "; ".join(problems[:3]))
    if arguments.self_test:
        problems = icarus([ICARUS_BAD], "icarus_pattern")
        report("self-test icarus elaboration", bool(problems),
               f"{len(problems)} errors on {ICARUS_BAD}" if problems else f"{ICARUS_BAD} elaborated")

    try:
        binary = build_bench()
    except RuntimeError as error:
        report("bench build", False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    builders = control_cases.CASES
    unknown = set(arguments.cases or []) - set(builders)
    if unknown:
        report("case selection", False, f"unknown cases {sorted(unknown)}")
    selected = [name for name in builders if not arguments.cases or name in arguments.cases]
    scenarios = [builders[name]() for name in selected]

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda scenario: run_case(binary, scenario), scenarios))

    for scenario, result in zip(scenarios, results):
        outcome = evaluate(scenario, result)
        bad = {name: errors for name, errors in outcome.items() if errors}
        detail = ", ".join(f"{name} {len(errors)}" for name, errors in bad.items())
        report(f"case {scenario.name}", not bad,
               f"checks {'+'.join(outcome)}" if not bad else f"{detail}: {next(iter(bad.values()))[0]}")

    if arguments.self_test:
        for name, ok, detail in control_cases.self_test(scenarios, results):
            report(f"self-test {name}", ok, detail)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
