#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Fit unit and engine benches against the model
# ----------------------------------------------------------------------
"""Run the fit unit and fit engine benches against the model, then the
failing inputs.

A unit case passes when both vote slots of every cycle and the three pass
counts match the expected values, a slot's superlayer and phi being
compared whenever the slot is valid. An engine case passes when every
offer gives exactly one result, LATENCY cycles after it, whose fields
match the engine reference, with zero time and phi when not fitted. A
case that cannot run counts as a failure.
"""
import argparse
import concurrent.futures
import copy
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fit_cases  # noqa: E402
import engine_cases  # noqa: E402

ROOT  = fit_cases.ROOT
BUILD = ROOT / "build" / "fitbench"

PACKAGES     = ["rtl/generated/tsf_tables_pkg.sv", "rtl/trigger/hit_geometry.sv"]
UNIT_BENCH   = "tb/fit/tb_fit_unit.sv"
ENGINE_BENCH = "tb/fit/tb_fit_engine.sv"
BUILD_LIMIT  = 900
RUN_LIMIT    = 300
LATENCY      = 7
SLOT_LINE    = re.compile(r"^S (\d+)" + r" ([0-9a-fA-Fx]+)" * 9 + r"$")
RESULT_LINE  = re.compile(r"^R (\d+) (\d) ([0-9a-fA-Fx]+) ([0-9a-fA-Fx]+) ([0-9a-fA-Fx]+) ([0-9a-fA-Fx]+)$")


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
def rtl_sources(engine=None):
    """Packages, then every file of rtl/fit; another engine file may stand in for fit_engine.sv."""
    fit = sorted((ROOT / "rtl" / "fit").glob("*.sv"))
    if engine is not None:
        fit = [path for path in fit if path.name != "fit_engine.sv"] + [Path(engine).resolve()]
    return [ROOT / path for path in PACKAGES] + fit


def build_bench(bench, top, sources):
    folder = BUILD / "sim" / top
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-assign", "unique", "--x-initial", "unique", "--top-module", top,
                "--Mdir", str(folder / "obj"), "-o", top]
               + [str(source) for source in sources] + [str(ROOT / bench)])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"build of {top} timed out after {BUILD_LIMIT} s"
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"build of {top} failed, see {folder / 'build.log'}"
    return folder / "obj" / top, ""


def run_binary(binary, stimulus, seed):
    """Return (lines, None) of a finished run, or (None, reason)."""
    try:
        result = subprocess.run([str(binary), f"+stimulus={stimulus}", "+verilator+rand+reset+2",
                                 f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {RUN_LIMIT} s"
    (Path(stimulus).parent / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        return None, f"exit {result.returncode}"
    if any(line.startswith("ERROR") for line in lines):
        return None, next(line for line in lines if line.startswith("ERROR"))
    return lines, None


# ----------------------------------------------------------------------
# Unit cases
# ----------------------------------------------------------------------
def parse_slots(lines, cycles):
    """Per cycle (v0, sl0, phi0, v1, sl1, phi1, accepted, bus, start drops), or a reason the run is unusable."""
    observed = {}
    done = None
    for line in lines:
        match = SLOT_LINE.match(line)
        if match:
            try:
                values = [int(field, 16) for field in match.groups()[1:]]
            except ValueError:
                return None, f"unknown value in '{line}'"
            observed[int(match.group(1))] = values
        elif line.startswith("DONE "):
            done = int(line.split()[1])
        elif line.startswith("S "):
            return None, f"unparsed line '{line}'"
    if done != cycles:
        return None, f"bench stopped after {done} of {cycles} cycles"
    if sorted(observed) != list(range(cycles + 1)):
        return None, "slot lines missing"
    return observed, None


def vote_text(vote):
    return "empty" if vote is None else f"SL {vote[0]} PHI {vote[1]} (word {(vote[0] << 13) | (vote[1] & 0x1FFF):04x})"


def judge_unit(case, expected, observed):
    """Return {check: first failure or None} for the slots and the counts."""
    failures = {"slots": [], "counts": []}
    for number in range(1, case.cycles + 1):
        want = expected[number]
        got = observed[number]
        index, position = divmod(number - fit_cases.VOTE_START, fit_cases.PASS_CYCLES)
        where = f"cycle {number} (pass {index - fit_cases.RESET_PASSES}, W0 + {fit_cases.VOTE_START + position})"
        for slot in range(2):
            valid, superlayer, phi = got[3 * slot:3 * slot + 3]
            vote = want[slot]
            actual = (superlayer, signed(phi, 13)) if valid else None
            if (vote is None) != (not valid) or (vote is not None and actual != vote):
                failures["slots"].append(f"{where} slot {slot}: expected {vote_text(vote)}, got {vote_text(actual)}")
        if tuple(got[6:9]) != tuple(want[2:5]):
            failures["counts"].append(f"{where}: expected accepted, bus and start drops {want[2:5]}, "
                                      f"got {tuple(got[6:9])}")
    return failures


def run_unit_case(binary, case, folder, expected=None, rows=None):
    """Return (failures, None) or (None, reason the run is unusable)."""
    folder.mkdir(parents=True, exist_ok=True)
    rows = rows if rows is not None else fit_cases.offer_rows(case)
    if expected is None:
        expected = fit_cases.expected_outputs(case, rows)
    stimulus = folder / "stimulus.txt"
    fit_cases.write_stimulus(case, rows, stimulus)
    lines, reason = run_binary(binary, stimulus, case.seed % 1000 + 1)
    if lines is None:
        return None, reason
    observed, reason = parse_slots(lines, case.cycles)
    if observed is None:
        return None, reason
    return judge_unit(case, expected, observed), None


def unit_summary(case):
    plans = [plan for plan in case.passes if plan is not None]
    offers = sum(len(offers) for plan in plans for offers in plan.offers.values())
    votes = sum(len(plan.model_votes) for plan in plans)
    return f"{len(plans)} passes, {offers} offers, {votes} votes, {len(case.resets)} reset cycles"


# ----------------------------------------------------------------------
# Engine cases
# ----------------------------------------------------------------------
def parse_results(lines, cycles):
    """Results per superlayer; those before cycle LATENCY come from the state at start-up and are left out."""
    results = {}
    done = None
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            try:
                fitted, t0, phi, cell = (int(field, 16) for field in match.groups()[2:])
            except ValueError:
                return None, f"unknown value in '{line}'"
            if int(match.group(1)) >= LATENCY:
                results.setdefault(int(match.group(2)), []).append(
                    (int(match.group(1)), engine_cases.Result(fitted, signed(t0, 6), signed(phi, 13), cell)))
        elif line.startswith("DONE "):
            done = int(line.split()[1])
        elif line.startswith("R "):
            return None, f"unparsed line '{line}'"
    if done != cycles:
        return None, f"bench stopped after {done} of {cycles} cycles"
    return results, None


def judge_engine(placed, expected, results):
    """Return {check: failures} for the latency and the result fields."""
    failures = {"latency": [], "results": []}
    for sl, offers in placed.items():
        got = results.get(sl, [])
        if not offers:
            continue
        if not got:
            failures["latency"].append(f"SL {sl}: no result for {len(offers)} offers")
            continue
        if [cycle for cycle, _ in got] != [cycle + LATENCY for cycle, _ in offers]:
            delays = sorted({result_cycle - offer_cycle for (offer_cycle, _), (result_cycle, _) in zip(offers, got)})
            first = next((index for index, ((offer_cycle, _), (result_cycle, _)) in enumerate(zip(offers, got))
                          if result_cycle != offer_cycle + LATENCY), len(got))
            failures["latency"].append(
                f"SL {sl}: {len(got)} results for {len(offers)} offers, delays {delays[:6]} cycles "
                f"where LATENCY is {LATENCY}; first offer {first} in cycle {offers[min(first, len(offers) - 1)][0]}")
        for (cycle, offer), (_, result) in zip(offers, got):
            want = expected[(sl, cycle)]
            same = result == want
            if not same:
                failures["results"].append(
                    f"SL {sl} cycle {cycle} {offer.label}: offer {describe(offer)}; "
                    f"expected {want.text()}, got {result.text()}")
    return failures


def describe(offer):
    cells = []
    for bit, (layer, offset) in enumerate(fit_cases.HOURGLASS):
        first = offer.first_time >> (4 * bit) & 0xF if offer.first_hit >> bit & 1 else "-"
        second = offer.second_time >> (4 * bit) & 0xF if offer.second_hit >> bit & 1 else "-"
        if first != "-" or second != "-":
            cells.append(f"L{layer}{offset:+d}:{first}/{second}")
    return f"cell {offer.cell} " + " ".join(cells)


def run_engine_case(binary, offers, folder, seed, answers=None):
    """Return (failures, None) or (None, reason); answers maps offers to expected results."""
    folder.mkdir(parents=True, exist_ok=True)
    rows, placed = engine_cases.engine_rows(offers, seed)
    stimulus = folder / "stimulus.txt"
    engine_cases.write_engine_stimulus(rows, stimulus, seed)
    expected = {}
    for sl, items in placed.items():
        for cycle, offer in items:
            expected[(sl, cycle)] = answers[offer] if answers is not None else engine_cases.expected_result(offer)
    lines, reason = run_binary(binary, stimulus, seed % 1000 + 1)
    if lines is None:
        return None, reason
    results, reason = parse_results(lines, len(rows))
    if results is None:
        return None, reason
    return judge_engine(placed, expected, results), None


# ----------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------
def spoil_slot(expected):
    changed = list(expected)
    number = next(number for number, want in enumerate(changed) if want and want[0] is not None)
    vote = changed[number][0]
    changed[number] = ((vote[0], vote[1] ^ 1),) + changed[number][1:]
    return changed


def spoil_count(expected):
    changed = list(expected)
    number = next(number for number, want in enumerate(changed) if want and want[2] > 0)
    changed[number] = changed[number][:2] + (changed[number][2] + 1,) + changed[number][3:]
    return changed


def spoil_position(expected):
    """Every vote one cycle late."""
    changed = [None]
    for number in range(1, len(expected)):
        before = expected[number - 1]
        slots = (before[0], before[1]) if before is not None else (None, None)
        changed.append(slots + expected[number][2:])
    return changed


def spoil_bus(expected):
    changed = list(expected)
    number = next(number for number, want in enumerate(changed) if want and want[3] > 0)
    changed[number] = changed[number][:3] + (0,) + changed[number][4:]
    return changed


def spoil_start_drops(expected):
    changed = list(expected)
    number = next(number for number, want in enumerate(changed) if want and want[4] > 0)
    changed[number] = changed[number][:4] + (changed[number][4] - 1,)
    return changed


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", nargs="*", default=list(fit_cases.CASES))
    parser.add_argument("--engine", help="engine source to build in place of rtl/fit/fit_engine.sv")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    passed = failed = 0

    def report(ok, name, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {text}", flush=True)

    def finish():
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    if shutil.which("verilator") is None:
        report(False, "tools", "verilator not found")
        return finish()
    engine = arguments.engine or ROOT / "rtl" / "fit" / "fit_engine.sv"
    if not Path(engine).is_file():
        report(False, "sources", f"{Path(engine).relative_to(ROOT)} missing, so no bench can be built")
        return finish()

    # cases and coverage
    cases = {}
    for name in arguments.cases:
        try:
            cases[name] = fit_cases.CASES[name]()
        except (AssertionError, ValueError, StopIteration) as problem:
            report(False, name, f"case not built: {problem}")
    counts = fit_cases.coverage(cases.values())
    short = {key: value for key, value in counts.items() if value < fit_cases.COVERAGE_MINIMUM[key]}
    report(not short and set(cases) == set(fit_cases.CASES), "coverage",
           f"short of {short}" if short else ", ".join(f"{key} {value}" for key, value in counts.items()))

    # benches
    sources = rtl_sources(arguments.engine)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        unit_job = pool.submit(build_bench, UNIT_BENCH, "tb_fit_unit", sources)
        engine_job = pool.submit(build_bench, ENGINE_BENCH, "tb_fit_engine", sources)
        unit_binary, unit_problem = unit_job.result()
        engine_binary, engine_problem = engine_job.result()
    report(unit_binary is not None, "build unit bench", unit_problem or "built")
    report(engine_binary is not None, "build engine bench", engine_problem or "built")

    # unit cases
    def run_unit(name):
        return name, run_unit_case(unit_binary, cases[name], BUILD / "cases" / name)

    if unit_binary is not None:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for name, (failures, reason) in pool.map(run_unit, cases):
                if failures is None:
                    report(False, name, f"run broke: {reason}")
                    continue
                failing = {check: items for check, items in failures.items() if items}
                if failing:
                    text = "; ".join(f"{check}: {len(items)} cycles, first {items[0]}"
                                     for check, items in failing.items())
                    report(False, name, text)
                else:
                    report(True, name, unit_summary(cases[name]))
    else:
        for name in cases:
            report(False, name, "no unit bench")

    # engine cases
    engine_sets = []
    try:
        hand = engine_cases.read_hand_cases()
        engine_sets.append(("engine_hand", [offer for offer, _ in hand], dict(hand), 21))
    except (OSError, ValueError) as problem:
        report(False, "engine_hand", f"cases not read: {problem}")
    engine_sets.append(("engine_random", engine_cases.random_offers(22, 400), None, 22))
    engine_sets.append(("engine_passes", engine_cases.pass_offers(cases.values()), None, 23))
    for name, offers, answers, seed in engine_sets:
        if engine_binary is None:
            report(False, name, "no engine bench")
            continue
        failures, reason = run_engine_case(engine_binary, offers, BUILD / "cases" / name, seed, answers)
        if failures is None:
            report(False, name, f"run broke: {reason}")
            continue
        failing = {check: items for check, items in failures.items() if items}
        if failing:
            report(False, name, "; ".join(f"{check}: {len(items)}, first {items[0]}"
                                          for check, items in failing.items()))
        else:
            report(True, name, f"{len(offers)} offers")

    # failing inputs
    smoke = cases.get("crowded")
    if smoke is None or unit_binary is None:
        report(False, "self_test", "needs the crowded case and the unit bench")
        return finish()
    rows = fit_cases.offer_rows(smoke)
    expected = fit_cases.expected_outputs(smoke, rows)
    for name, changed, aimed in (("self_test_slot", spoil_slot(expected), "slots"),
                                 ("self_test_count", spoil_count(expected), "counts"),
                                 ("self_test_bus_count", spoil_bus(expected), "counts"),
                                 ("self_test_start_count", spoil_start_drops(expected), "counts"),
                                 ("self_test_position", spoil_position(expected), "slots")):
        failures, reason = run_unit_case(unit_binary, smoke, BUILD / "faults" / name, changed, rows)
        caught = failures is not None and bool(failures[aimed])
        report(caught, name, f"{aimed} check {'failed as it must' if caught else 'passed a spoilt list'}")

    cut = BUILD / "faults" / "self_test_short_stimulus"
    cut.mkdir(parents=True, exist_ok=True)
    fit_cases.write_stimulus(smoke, rows, cut / "stimulus.txt")
    text = (cut / "stimulus.txt").read_text().splitlines()
    (cut / "stimulus.txt").write_text("\n".join(text[:-3] + [text[-3][:40]]) + "\n")
    lines, reason = run_binary(unit_binary, cut / "stimulus.txt", 1)
    broken = lines is None or parse_slots(lines, smoke.cycles)[0] is None
    report(broken, "self_test_short_stimulus", "a cut stimulus file breaks the run" if broken else "cut file passed")

    short = fit_cases.coverage([smoke])
    thin = any(short[key] < fit_cases.COVERAGE_MINIMUM[key] for key in short)
    report(thin, "self_test_coverage", "the crowded case alone is short of the coverage" if thin
           else "one case met every minimum")

    saved = fit_cases.SWEEP_CYCLES
    fit_cases.SWEEP_CYCLES = saved - 1
    try:
        fit_cases.plan_pass(fit_cases.generated_snapshots(12, 1, 70.0)[0], random.Random(1))
        wrong_sweep = False
    except (AssertionError, ValueError):
        wrong_sweep = True
    finally:
        fit_cases.SWEEP_CYCLES = saved
    report(wrong_sweep, "self_test_sweep", "a sweep with one hold cycle less is refused" if wrong_sweep
           else "a wrong sweep was accepted")

    if engine_binary is not None:
        offers = engine_cases.random_offers(24, 20)
        answers = {offer: engine_cases.expected_result(offer) for offer in offers}
        spoilt = copy.copy(answers)
        fitted = next(offer for offer in offers if answers[offer].fitted)
        want = answers[fitted]
        spoilt[fitted] = engine_cases.Result(want.fitted, want.t0, want.phi + 1, want.cell)
        failures, _ = run_engine_case(engine_binary, offers, BUILD / "faults" / "self_test_engine_phi", 24, spoilt)
        caught = failures is not None and bool(failures["results"])
        report(caught, "self_test_engine_phi", "results check failed as it must" if caught
               else "passed a spoilt phi")
        placed = {0: [(5, offers[0])]}
        late = judge_engine(placed, {(0, 5): answers[offers[0]]}, {0: [(5 + LATENCY + 1, answers[offers[0]])]})
        extra = judge_engine(placed, {(0, 5): answers[offers[0]]},
                             {0: [(5 + LATENCY, answers[offers[0]]), (7 + LATENCY, answers[offers[0]])]})
        unfitted = engine_cases.Result(0, 0, 0, offers[0].cell)
        loose = judge_engine(placed, {(0, 5): unfitted},
                             {0: [(5 + LATENCY, engine_cases.Result(0, 0, 12, offers[0].cell))]})
        report(bool(loose["results"]), "self_test_engine_unfitted", "a phi beside a clear fitted bit is reported"
               if loose["results"] else "passed a phi beside a clear fitted bit")
        caught = bool(late["latency"]) and bool(extra["latency"])
        report(caught, "self_test_engine_latency", "a late and an extra result are reported" if caught
               else "latency check passed a bad list")
    else:
        report(False, "self_test_engine", "no engine bench")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
