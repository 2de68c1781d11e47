#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Hough unit bench against the bit-exact model
# ----------------------------------------------------------------------
import argparse
import concurrent.futures
import copy
import os
import pathlib
import shutil
import subprocess
import sys
from dataclasses import dataclass

HERE  = pathlib.Path(__file__).resolve().parent
ROOT  = HERE.parents[1]
BUILD = ROOT / "build" / "hough-tb"

RTL = [
    "rtl/generated/tsf_tables_pkg.sv",
    "rtl/hough/hough_ebr.sv",
    "rtl/hough/hough_vote_map.sv",
    "rtl/hough/hough_bank.sv",
    "rtl/hough/hough_row.sv",
    "rtl/hough/hough_peaks.sv",
    "rtl/hough/hough_unit.sv",
]
BENCH      = "tb/hough/tb_hough.sv"
BUILD_TIME = 900
RUN_TIME   = 300
COUNTERS   = ("queue_full", "window_end", "list_full", "peak_overflow")
CHECKS     = ("boundaries", "words", "order", "latency") + COUNTERS + ("reset", "exercise")
# window cycle 0 to peak_last, in port cycles
LAST_LIMIT = 31


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
def build_bench():
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not found")
    folder = BUILD / "obj"
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(os.cpu_count() or 2),
                "--top-module", "tb_hough", "--Mdir", str(folder), "-o", "tb_hough"]
               + [str(ROOT / source) for source in RTL + [BENCH]])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIME)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"bench build took over {BUILD_TIME} s")
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError("bench build failed, see build/hough-tb/build.log")
    return folder / "tb_hough"


@dataclass
class Event:
    cycle: int
    reset: int
    valid: int
    word: int
    valid1: int
    word1: int
    last: int
    counters: dict


def run_bench(binary, stimulus, seed):
    """Return (events, None) or (None, reason) when the run did not complete."""
    command = [str(binary), f"+stimulus={stimulus}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIME)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {RUN_TIME} s"
    log = result.stdout + result.stderr
    if result.returncode != 0:
        return None, f"bench exit {result.returncode}: {log.strip().splitlines()[-1:] or ''}"
    events, done = [], None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 12:
            numbers = [int(value, 16 if index in (3, 5) or index > 6 else 10)
                       for index, value in enumerate(fields[1:])]
            events.append(Event(*numbers[:7], dict(zip(COUNTERS, numbers[7:]))))
        elif fields[:1] == ["DONE"] and len(fields) == 2:
            done = int(fields[1])
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            return None, f"unparsed bench line: {line}"
    expected_cycles = int(pathlib.Path(stimulus).read_text().split(None, 1)[0])
    if done != expected_cycles:
        return None, f"bench ended after {done} of {expected_cycles} cycles"
    return events, None


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
@dataclass
class Group:
    words: list
    counters: dict
    first: int
    cycle: int


@dataclass
class Outcome:
    tally: dict
    notes: list
    latencies: list
    lost: int = 0
    cut_group: bool = False

    def record(self, check, ok, note):
        self.tally[check][0 if ok else 1] += 1
        if not ok and len(self.notes) < 200:
            self.notes.append(f"{check}: {note}")

    def failed(self):
        return sum(failed for _, failed in self.tally.values())


def compare(case, events):
    outcome = Outcome({check: [0, 0] for check in CHECKS}, [], [])
    for label, ok in case.requirements:
        outcome.record("exercise", ok, f"case does not exercise: {label}")
    if not case.requirements:
        outcome.record("exercise", False, "case states no requirement")

    for event in events:
        if event.reset:
            outcome.record("reset", not (event.valid or event.valid1 or event.last),
                           f"cycle {event.cycle}: peak port asserted in reset")

    for epoch in case.epochs:
        groups, current, first = [], [], None
        for event in events:
            if event.reset or not epoch.first_cycle <= event.cycle < epoch.end_cycle:
                continue
            first = event.cycle if first is None else first
            if event.valid:
                current.append(event.word)
            if event.valid1:
                current.append(event.word1)
            outcome.record("order", event.valid or not event.valid1,
                           f"cycle {event.cycle}: slot 1 without slot 0")
            if event.last:
                groups.append(Group(current, event.counters, first, event.cycle))
                current, first = [], None
        expected = epoch.results
        where = f"epoch from cycle {epoch.first_cycle}"
        if epoch.closed_by_reset:
            # The passes still in the unit when the reset comes are lost, so
            # only the order of what left before it is checked.
            lost = len(expected) - len(groups)
            prefix = not current or (lost > 0 and current == expected[len(groups)].words[:len(current)])
            outcome.record("boundaries", lost >= 0 and prefix,
                           f"{where}: {len(groups)} passes of {len(expected)} before the reset, "
                           f"{len(current)} peaks left open")
            outcome.record("exercise", bool(groups), f"{where}: no pass left before the reset")
            outcome.lost += max(lost, 0)
            outcome.cut_group |= bool(current) and prefix
        else:
            outcome.record("boundaries", len(groups) == len(expected) and not current,
                           f"{where}: {len(groups)} passes closed, {len(expected)} expected, "
                           f"{len(current)} peaks after the last")

        for index, (group, result) in enumerate(zip(groups, expected)):
            name = f"{where}, pass {index}"
            outcome.record("boundaries", len(group.words) == len(result.words),
                           f"{name}: {len(group.words)} peaks, {len(result.words)} expected")
            same = sorted(group.words) == sorted(result.words)
            outcome.record("words", same, f"{name}: got {hex_words(group.words)}, "
                                          f"expected {hex_words(result.words)}")
            if same:
                outcome.record("order", group.words == result.words,
                               f"{name}: got {hex_words(group.words)}, expected {hex_words(result.words)}")
            for counter in COUNTERS:
                want = result.counters()[counter]
                outcome.record(counter, group.counters[counter] == want,
                               f"{name}: {group.counters[counter]}, expected {want}")
            start = epoch.passes[index].start
            # line n is printed after the edge that ends port cycle n
            last = group.cycle + 1 - start
            outcome.record("latency", last <= LAST_LIMIT,
                           f"{name}: peak_last {last} cycles after window cycle 0")
            outcome.latencies.append((group.first + 1 - start, last))
    return outcome


def hex_words(words):
    return "[" + " ".join(f"{word:07x}" for word in words) + "]"


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
def write_case(case):
    folder = BUILD / "cases" / case.name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    stimulus.write_text(case.stimulus_text())
    return stimulus


def summary(case, outcome):
    results = [result for epoch in case.epochs for result in epoch.results]
    drops = "/".join(str(sum(result.counters()[name] for result in results)) for name in COUNTERS)
    if outcome.latencies:
        first = min(first for first, _ in outcome.latencies)
        close = [close for _, close in outcome.latencies]
        timing = f"out {first}-{max(close)}, last {min(close)}-{max(close)}"
    else:
        timing = "no pass closed"
    return (f"{len(results):3d} passes {sum(len(result.words) for result in results):4d} peaks  "
            f"drops {drops:<17s} lost {outcome.lost}  {timing}")


def run_cases(binary, cases, jobs):
    def one(item):
        index, case = item
        return run_bench(binary, write_case(case), 1 + index)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(one, enumerate(cases)))
    outcomes = []
    for case, (events, broken) in zip(cases, runs):
        if events is None:
            outcomes.append(None)
            continue
        outcome = compare(case, events)
        if case.cuts_peaks:
            outcome.record("exercise", outcome.cut_group, "the reset cut no peak output")
        outcomes.append(outcome)
    return runs, outcomes


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
def every_pass(case):
    return [result for epoch in case.epochs for result in epoch.results]


def corrupt_counter(name):
    def change(case, events):
        for result in every_pass(case):
            setattr(result, {"peak_overflow": "overflow"}.get(name, name), result.counters()[name] + 1)
    return change


def corrupt_word(case, events):
    for result in every_pass(case):
        if result.words:
            result.words[0] ^= 1 << 18


def corrupt_order(case, events):
    for result in every_pass(case):
        if len(set(result.words)) > 1:
            result.words[0], result.words[-1] = result.words[-1], result.words[0]


def corrupt_boundary(case, events):
    for epoch in case.epochs:
        for before, after in zip(epoch.results[0::2], epoch.results[1::2]):
            if before.words:
                after.words.insert(0, before.words.pop())


def corrupt_latency(case, events):
    for event in events:
        if event.last:
            event.cycle += LAST_LIMIT


def corrupt_reset(case, events):
    for event in events:
        if event.reset:
            event.valid1 = 1


def corrupt_requirement(case, events):
    case.requirements.append(("a condition the case never meets", False))


# Each fault must add failures of its check to those of the clean comparison.
SELF_TESTS = [
    ("words",         corrupt_word),
    ("order",         corrupt_order),
    ("boundaries",    corrupt_boundary),
    ("latency",       corrupt_latency),
    ("queue_full",    corrupt_counter("queue_full")),
    ("window_end",    corrupt_counter("window_end")),
    ("list_full",     corrupt_counter("list_full")),
    ("peak_overflow", corrupt_counter("peak_overflow")),
    ("reset",         corrupt_reset),
    ("exercise",      corrupt_requirement),
]


def self_test(binary, cases, runs):
    """Yield (label, ok, note) for each planted fault."""
    completed = [(case, events) for case, (events, _) in zip(cases, runs) if events is not None]
    completed.sort(key=lambda item: item[0].name != "random_overload")
    for check, change in SELF_TESTS:
        if not completed:
            yield f"self-test {check}", False, "no completed run to corrupt"
            continue
        added = 0
        for case, events in completed:
            clean = compare(case, events).tally[check][1]
            case, events = copy.deepcopy(case), copy.deepcopy(events)
            change(case, events)
            added = compare(case, events).tally[check][1] - clean
            if added > 0:
                break
        yield f"self-test {check}", added > 0, f"{added} added failures in {case.name}"

    # broken runs
    folder = BUILD / "self-test"
    folder.mkdir(parents=True, exist_ok=True)
    source = BUILD / "cases" / cases[0].name / "stimulus.txt"
    short = folder / "short.txt"
    short.write_text("".join(source.read_text().splitlines(True)[:-10]))
    for label, stimulus in (("truncated stimulus", short), ("missing stimulus", folder / "missing.txt")):
        events, broken = run_bench(binary, stimulus, 1)
        yield f"self-test {label}", events is None, broken or "the run completed"

    # a model that cannot be imported
    probe = ("import runpy, sys; sys.modules['tsf'] = None; sys.argv = [sys.argv[0], '--list']; "
             f"runpy.run_path({str(HERE / 'run_tests.py')!r}, run_name='__main__')")
    result = subprocess.run([sys.executable, "-c", probe], capture_output=True, text=True)
    yield "self-test model import", result.returncode != 0, f"exit {result.returncode}"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hough unit bench against the model")
    parser.add_argument("--cases", nargs="*", help="names of cases to run")
    parser.add_argument("--self-test", action="store_true", help="run only the self-test")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    arguments = parser.parse_args()

    try:
        import hough_cases
    except Exception as error:
        print(f"model import: FAIL ({error!r})")
        print("0 passed, 1 failed")
        return 1
    names = arguments.cases or list(hough_cases.CASES)
    unknown = set(names) - set(hough_cases.CASES)
    if unknown:
        sys.exit(f"error: unknown case {', '.join(sorted(unknown))}")
    if arguments.list:
        print("\n".join(names))
        return 0
    if arguments.self_test and not arguments.cases:
        names = ["random_overload", "reset_mid_vote"]

    passed = failed = 0
    try:
        cases = [hough_cases.CASES[name]() for name in names]
        binary = build_bench()
    except Exception as error:
        print(f"build: FAIL ({error})")
        print("0 passed, 1 failed")
        return 1

    runs, outcomes = run_cases(binary, cases, arguments.jobs)
    for case, (events, broken), outcome in zip(cases, runs, outcomes):
        if arguments.self_test:
            ok = outcome is not None
            if not ok:
                print(f"{case.name:16s} FAIL  {broken}")
                failed += 1
            continue
        if outcome is None:
            print(f"{case.name:16s} FAIL  run did not complete: {broken}")
            failed += 1
            continue
        ok = outcome.failed() == 0
        passed, failed = passed + ok, failed + (not ok)
        print(f"{case.name:16s} {'pass' if ok else 'FAIL'}  {summary(case, outcome)}")
        if not ok:
            counts = " ".join(f"{check} {bad}" for check, (_, bad) in outcome.tally.items() if bad)
            print(f"{'':16s}   failed checks: {counts}")
            for note in outcome.notes[:6]:
                print(f"{'':16s}   {note}")

    for label, ok, note in self_test(binary, cases, runs):
        passed, failed = passed + ok, failed + (not ok)
        print(f"{label:32s} {'fails as it must' if ok else 'NOT CAUGHT'}  ({note})")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.path.insert(0, str(HERE))
    sys.exit(main())
