#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Merge unit bench: lint, cases and failing inputs
# ----------------------------------------------------------------------
"""Lint the merge RTL, run every bench case against the model, then the
failing inputs.

A case passes when every lane write, candidate write, report and stream
error matches the expected list word for word and cycle for cycle, every
lane write lies inside the transmitter's window and before FRAME_WRITE,
every stream that ends at its frame's first write has its frame written
within the eight cycles that follow, no lane write is made while the core
count is not valid and no candidate, report or stream error while the
unit is in reset, and, in the four-state runs under Icarus, no control
output is unknown after the bench's first reset. Each failing input
must be caught by the check it is aimed at. A case that cannot run counts
as a failure.
"""
import argparse
import concurrent.futures
import copy
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import merge_cases  # noqa: E402

ROOT  = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "merge"

RTL = [
    "rtl/trigger/merge_pkg.sv",
    "rtl/trigger/merge_check.sv",
    "rtl/trigger/merge_arrival.sv",
    "rtl/trigger/merge_select.sv",
    "rtl/trigger/trigger_frame.sv",
    "rtl/trigger/merge_unit.sv",
]
BENCH      = "tb/merge/tb_merge.sv"
CHECKS     = ("writes", "candidates", "reports", "errors", "window", "deadline", "reset", "unknown")
ICARUS_CASES = ("smoke", "worst_timing", "core_reset")
TIME_LIMIT = 300
EVENT      = re.compile(r"^([WCREU]) (.*)$")


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
def lint(sources, top):
    command = ["verilator", "--lint-only", "-Wall", "--top-module", top] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def elaborate():
    """Synthesis reads the RTL with slang, which is stricter than Verilator on order."""
    if shutil.which("yosys") is None:
        return False, "yosys not found"
    sources = " ".join(str(ROOT / source) for source in RTL)
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top merge_unit"],
                            capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def build_bench(frame_write, output_latency):
    folder = BUILD / "sim" / f"fw{frame_write}"
    # A stale precompiled header from an earlier build breaks the C++ step.
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "tb_merge", f"-GFRAME_WRITE={frame_write}",
                f"-GOUTPUT_LATENCY={output_latency}", "--Mdir", str(folder / "obj"), "-o", "tb_merge"]
               + [str(ROOT / source) for source in RTL + [BENCH]])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        return None
    return folder / "obj" / "tb_merge"


def build_icarus():
    """Four-state build of the same bench."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.stderr.write("iverilog or vvp not found\n")
        return None
    folder = BUILD / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    command = (["iverilog", "-g2012", "-s", "tb_merge", "-o", str(folder / "tb_merge")]
               + [str(ROOT / source) for source in RTL + [BENCH]])
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line and "sorry: constant selects" not in line]
    if result.returncode != 0:
        sys.stderr.write("\n".join(errors[-40:]) + "\n")
        return None
    return folder / "tb_merge"


# ----------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------
def parse_event(kind, text):
    fields = text.split()
    if kind == "W":
        return ("W", int(fields[0]), int(fields[1], 16), *[int(word, 16) for word in fields[2:10]])
    if kind == "C":
        return ("C", int(fields[0]), int(fields[1], 16), int(fields[2]), int(fields[3], 16))
    if kind == "R":
        return ("R", int(fields[0]), int(fields[1], 16), *[int(value) for value in fields[2:7]])
    return (kind, int(fields[0]))


def run_bench(binary, stimulus, cycles, extra=()):
    """Return (events by kind, constants, log); events is None when the run broke."""
    command = [str(binary), f"+stimulus={stimulus}", *extra]
    if binary.parent.name == "icarus":
        command = ["vvp", "-n"] + command
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, None, "time-out"
    log = result.stdout + result.stderr
    events = dict(W=[], C=[], R=[], E=[], U=[])
    constants = None
    finished = False
    for line in log.splitlines():
        match = EVENT.match(line)
        if match:
            events[match.group(1)].append(parse_event(match.group(1), match.group(2)))
        elif line.startswith("CONST "):
            fields = line.split()
            constants = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif line == f"DONE {cycles}":
            finished = True
    if result.returncode != 0 or not finished or constants is None:
        return None, None, log
    return events, constants, log


def first_difference(got, want):
    for index, (left, right) in enumerate(zip(got, want)):
        if left != right:
            return f"item {index}: got {left}, expected {right}"
    if len(got) != len(want):
        return f"{len(got)} items, expected {len(want)}"
    return None


def window_faults(case, writes):
    """Lane writes outside the transmitter's window or after FRAME_WRITE."""
    faults = []
    for event in writes:
        cycle, address = event[1], event[2]
        here = case.first_crossing + cycle // 2
        ahead = (address - here) % 64
        position = (address - case.output_latency) % 8
        if not 2 <= ahead <= 14:
            faults.append(f"cycle {cycle}: crossing {address:#04x} written {ahead} crossings ahead")
        elif ahead - position - case.output_latency + case.frame_write - 1 < 0:
            faults.append(f"cycle {cycle}: crossing {address:#04x} written after FRAME_WRITE")
    return faults


def deadline_faults(case, rows, streams, writes):
    """Streams ending at their slot whose frame is not written in the eight cycles after the end.

    Frames whose slot is cut by a reset or a count gap are left to the
    word comparison.
    """
    faults = []
    for stream in streams:
        window, end = stream["item"].window, stream["end"]
        if end != merge_cases.slot_cycle(case, window):
            continue
        if any(row[0] or not row[1] for row in rows[end - 2:end + merge_cases.FRAME_CYCLES]):
            continue
        frame = {(8 * (window + 1) + case.output_latency + crossing) % 64 for crossing in range(8)}
        cycles = [event[1] for event in writes if event[2] in frame and end - 16 < event[1] < end + 24]
        if len(cycles) != 8 or min(cycles) < end or max(cycles) > end + merge_cases.FRAME_CYCLES - 1:
            faults.append(f"window {window}: stream ends in cycle {end}, frame written in cycles {sorted(cycles)}")
    return faults


def reset_faults(rows, events):
    """Outputs in cycles without a count, and readout outputs while the unit is held.

    Lane writes go on through a reset, because every slot of a core reset
    carries the frame of an invalid pass.
    """
    uncounted = {cycle for cycle, row in enumerate(rows) if not row[1]}
    held = {cycle for cycle, row in enumerate(rows) if row[0]} | uncounted
    faults = [f"W in cycle {event[1]}" for event in events["W"] if event[1] in uncounted]
    return faults + [f"{event[0]} in cycle {event[1]}" for kind in "CRE" for event in events[kind]
                     if event[1] in held]


def judge(case, rows, streams, expected, events, constants):
    """Return {check: failure text or None}."""
    verdict = {}
    if constants != dict(FRAME_WRITE=case.frame_write, OUTPUT_LATENCY=case.output_latency):
        return {check: f"bench constants {constants}" for check in CHECKS}
    verdict["writes"] = first_difference(events["W"], expected["W"])
    verdict["candidates"] = first_difference(events["C"], expected["C"])
    verdict["reports"] = first_difference(events["R"], expected["R"])
    verdict["errors"] = first_difference(events["E"], expected["E"])
    faults = window_faults(case, events["W"])
    verdict["window"] = faults[0] if faults else None
    verdict["unknown"] = first_difference(events["U"], [])
    faults = deadline_faults(case, rows, streams, events["W"])
    verdict["deadline"] = faults[0] if faults else None
    faults = reset_faults(rows, events)
    verdict["reset"] = faults[0] if faults else None
    return verdict


def run_case(binary, case, folder, expected=None, extra=()):
    """Build a case's files, run it and return (verdict, events); verdict None when it broke."""
    folder.mkdir(parents=True, exist_ok=True)
    rows, streams = merge_cases.build_stimulus(case)
    merge_cases.write_stimulus(rows, folder / "stimulus.txt")
    if expected is None:
        expected, _ = merge_cases.expected_events(case, rows, streams)
    events, constants, log = run_bench(binary, folder / "stimulus.txt", len(rows), extra)
    (folder / "run.log").write_text(log)
    if events is None:
        return None, None
    return judge(case, rows, streams, expected, events, constants), events


def summary(expected):
    frames = len(expected["W"]) // 8
    return f"{frames} frames, {len(expected['C'])} candidates, {len(expected['R'])} reports"


# ----------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------
def flip_word(expected, output_latency):
    changed = copy.deepcopy(expected)
    for index, event in enumerate(changed["W"]):
        if event[3 + 0] & 0x2 and event[2] % 8 == output_latency % 8:
            words = list(event)
            words[3] ^= 0x2
            changed["W"][index] = tuple(words)
            return changed
    raise RuntimeError("no candidate word to corrupt")


def flip_candidate(expected):
    changed = copy.deepcopy(expected)
    event = list(changed["C"][0])
    event[4] ^= 1 << 14
    changed["C"][0] = tuple(event)
    return changed


def shift_report(expected):
    changed = copy.deepcopy(expected)
    event = list(changed["R"][0])
    event[1] += 1
    changed["R"][0] = tuple(event)
    return changed


def add_error(expected):
    changed = copy.deepcopy(expected)
    changed["E"].append(("E", changed["W"][0][1]))
    return changed


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", nargs="*", default=list(merge_cases.CASES))
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    for tool in ("verilator", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")
    passed = failed = 0

    def report(ok, name, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {text}")

    # lint, and a module that lint must reject
    clean, log = lint([ROOT / source for source in RTL], "merge_unit")
    if not clean:
        sys.stderr.write(log)
    bad = BUILD / "lint_bad.sv"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text("module lint_bad (input logic a, input logic b, output logic c);\n"
                   "  assign c = a;\nendmodule\n")
    rejected = not lint([bad], "lint_bad")[0]
    report(clean and rejected, "lint", f"merge RTL {'clean' if clean else 'has warnings'}, "
                                       f"unused input {'rejected' if rejected else 'missed'}")
    elaborated, log = elaborate()
    if not elaborated:
        sys.stderr.write(log)
    report(elaborated, "elaboration", "read_slang " + ("clean" if elaborated else "failed"))

    # cases and their benches
    cases = {name: merge_cases.CASES[name]() for name in arguments.cases}
    variants = sorted({(case.frame_write, case.output_latency) for case in cases.values()} | {(35, 36)})
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(variants)) as pool:
        binaries = dict(zip(variants, pool.map(lambda variant: build_bench(*variant), variants)))
    if any(binary is None for binary in binaries.values()):
        report(False, "build", "a bench did not build")
        print(f"{passed} passed, {failed + len(cases)} failed")
        return 1

    def run(name):
        case = cases[name]
        try:
            rows, streams = merge_cases.build_stimulus(case)
            expected, _ = merge_cases.expected_events(case, rows, streams)
        except (AssertionError, KeyError, ValueError) as problem:
            return name, None, None, f"case not built: {problem}"
        verdict, events = run_case(binaries[(case.frame_write, case.output_latency)], case,
                                   BUILD / "cases" / name, expected)
        return name, expected, verdict, events

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, expected, verdict, events in pool.map(run, cases):
            outcomes[name] = (expected, events if expected is not None else None)
            if expected is None:
                report(False, name, events)
                continue
            if verdict is None:
                report(False, name, "run broke, see " + str(BUILD / "cases" / name / "run.log"))
                continue
            failing = {check: text for check, text in verdict.items() if text}
            if failing:
                check, text = next(iter(failing.items()))
                report(False, name, f"failing: {', '.join(failing)} ({check}: {text})")
            else:
                report(True, name, summary(expected))

    # each edge track reported once over the two boards
    if {"dr07_board_a", "dr07_board_b"} <= set(outcomes) and all(outcomes[name][1] for name in
                                                                  ("dr07_board_a", "dr07_board_b")):
        counts = {}
        for name in ("dr07_board_a", "dr07_board_b"):
            for event in outcomes[name][1]["C"]:
                track = 1 if event[2] in (31, 32) else 2 if event[2] in (34, 35) else 0
                counts[(track, name)] = counts.get((track, name), 0) + 1
        once = all(counts.get((track, "dr07_board_a"), 0) + counts.get((track, "dr07_board_b"), 0) == 1
                   for track in (1, 2))
        owners = counts.get((1, "dr07_board_a"), 0) == 1 and counts.get((2, "dr07_board_b"), 0) == 1
        report(once and owners, "dr07_two_boards", f"reports per track and board {sorted(counts.items())}")

    # four-state runs
    icarus = build_icarus()
    for name in ICARUS_CASES:
        if icarus is None:
            report(False, f"icarus_{name}", "Icarus bench did not build")
            continue
        verdict, _ = run_case(icarus, merge_cases.CASES[name](), BUILD / "icarus" / name)
        failing = [check for check, text in (verdict or {}).items() if text]
        report(verdict is not None and not failing, f"icarus_{name}",
               "four-state run " + ("broke" if verdict is None else f"failing: {failing}" if failing else "clean"))

    # failing inputs: every check must catch the one aimed at it
    smoke = merge_cases.CASES["smoke"]()
    rows, streams = merge_cases.build_stimulus(smoke)
    expected, _ = merge_cases.expected_events(smoke, rows, streams)
    binary = binaries[(35, 36)]
    negative = [
        ("self_test_word", flip_word(expected, smoke.output_latency), "writes"),
        ("self_test_candidate", flip_candidate(expected), "candidates"),
        ("self_test_report", shift_report(expected), "reports"),
        ("self_test_error", add_error(expected), "errors"),
    ]
    for name, changed, aimed in negative:
        verdict, _ = run_case(binary, smoke, BUILD / "faults" / name, changed)
        caught = verdict is not None and bool(verdict.get(aimed))
        others = verdict is not None and not any(text for check, text in verdict.items() if check != aimed)
        report(caught and others, name, f"{aimed} check {'failed as it must' if caught else 'passed a bad list'}")

    if icarus is not None:
        verdict, _ = run_case(icarus, smoke, BUILD / "faults" / "self_test_unknown", expected, ("+unknown_at=100",))
        caught = verdict is not None and bool(verdict.get("unknown"))
        others = verdict is not None and not any(text for check, text in verdict.items() if check != "unknown")
        report(caught and others, "self_test_unknown",
               f"unknown check {'failed as it must' if caught else 'passed a planted unknown'}")
    else:
        report(False, "self_test_unknown", "Icarus bench did not build")

    late = copy.deepcopy(smoke)
    late.frame_write = 34
    late.output_latency = 37
    faults = window_faults(late, expected["W"])
    shifted = [("W", event[1] - 30, *event[2:]) for event in expected["W"]]
    faults_early = window_faults(smoke, shifted)
    report(bool(faults) and bool(faults_early) and not window_faults(smoke, expected["W"]), "self_test_window",
           f"late frame: {len(faults)} faults, early writes: {len(faults_early)} faults")

    worst = merge_cases.CASES["worst_timing"]()
    worst_rows, worst_streams = merge_cases.build_stimulus(worst)
    worst_expected, _ = merge_cases.expected_events(worst, worst_rows, worst_streams)
    delayed = [("W", event[1] + 1, *event[2:]) for event in worst_expected["W"]]
    report(bool(deadline_faults(worst, worst_rows, worst_streams, delayed))
           and not deadline_faults(worst, worst_rows, worst_streams, worst_expected["W"]),
           "self_test_deadline", "frames written a cycle late are reported")

    uncounted = [list(row) for row in rows]
    uncounted[expected["W"][0][1]][1] = 0
    held = [list(row) for row in rows]
    held[expected["R"][0][1]][0] = 1
    report(bool(reset_faults(uncounted, dict(W=expected["W"], C=[], R=[], E=[])))
           and bool(reset_faults(held, dict(W=[], C=[], R=expected["R"], E=[])))
           and not reset_faults(rows, expected),
           "self_test_reset", "a lane write without a count and a report in a reset cycle are reported")

    broken = BUILD / "faults" / "short_stimulus"
    broken.mkdir(parents=True, exist_ok=True)
    merge_cases.write_stimulus(rows, broken / "stimulus.txt")
    lines = (broken / "stimulus.txt").read_text().splitlines()
    (broken / "stimulus.txt").write_text("\n".join(lines[:-5]) + "\n")
    events, _, _ = run_bench(binary, broken / "stimulus.txt", len(rows))
    report(events is None, "self_test_short_stimulus", "a cut stimulus file breaks the run")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
