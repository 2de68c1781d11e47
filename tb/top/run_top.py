#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_top.py  Build and run the top-level testbench cases
# ----------------------------------------------------------------------
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "top")
CASES = ["tb_smoke", "tb_occupancy10", "tb_parity_retrain", "tb_core_reset", "tb_clock_loss", "tb_domain_resets",
         "tb_peak_overflow", "tb_early_l1a_5", "tb_early_l1a_8", "tb_relock_wait"]
CASE_TIMEOUT = 900
BUILD_TIMEOUT = 1800

# ----------------------------------------------------------------------
# Self-test variants: name, options, the verdict each named check must give,
# and the case when it is not SELF_TEST_CASE
# ----------------------------------------------------------------------
SELF_TESTS = [
    ("loopback",        ["--loopback"],                          {"trigger": "PASS", "readout": "PASS", "latency": "PASS"}),
    ("trigger word",    ["--loopback", "--fault", "trigger-word"], {"trigger": "FAIL", "readout": "PASS"}),
    ("readout word",    ["--loopback", "--fault", "readout-word"], {"readout": "FAIL", "trigger": "PASS"}),
    ("output bit",      ["--loopback", "--fault", "output-bit"],   {"trigger": "FAIL", "readout": "PASS"}),
    ("output phase",    ["--loopback", "--fault", "output-phase"], {"latency": "FAIL", "trigger": "PASS"}),
    ("idle frame",      ["--loopback", "--fault", "idle-frame"],   {"trigger": "FAIL", "readout": "PASS"}),
    ("constant",        ["--loopback", "--fault", "const"],        {"const": "FAIL"}),
    ("unparsed line",   ["--loopback", "--fault", "parse"],        {"parse": "FAIL"}),
    ("early end",       ["--loopback", "--stop-at", "6000"],       {"run": "FAIL", "trigger": "FAIL"}),
    ("receivers",       [],                                        {"lock": "PASS", "delivery": "PASS", "access": "PASS"}),
    ("lock record",     ["--fault", "lock-record"],                {"lock": "FAIL", "delivery": "PASS"}),
    ("counter record",  ["--fault", "counter-record"],             {"counters": "FAIL", "lock": "PASS"}),
    ("input bit",       ["--fault", "input-bit"],                  {"delivery": "FAIL", "counters": "FAIL", "lock": "PASS"}),
    ("reply word",      ["--fault", "reply-word"],                 {"access": "FAIL", "lock": "PASS"}),
    ("reply lost",      ["--fault", "reply-lost"],                 {"access": "FAIL", "lock": "PASS"}),
    ("reset late",      ["--fault", "reset-late"],                 {"events": "FAIL", "access": "PASS"}, "tb_domain_resets"),
    ("read value",      ["--fault", "read-value"],                 {"access": "FAIL", "events": "PASS"}, "tb_relock_wait"),
]
SELF_TEST_CASE = "tb_smoke"

# Hits seen against hits in, for the variants that simulate the RTL
HITS_WANTED = {"receivers": 0, "input bit": 1}
HITS = re.compile(r"^hits in (\d+), hits seen (\d+)$", re.M)

# The access check fails on any reply that differs, so the read value
# variant also needs the reply of the changed read to be reported.
CHANGED_READ = re.compile(r"^note fault: expected data of the (.+ of crossing \d+) changed$", re.M)


def relock_wait(case):
    with open(os.path.join(ROOT, "tests", "cases", case, "stim.txt")) as stim:
        for line in stim:
            if line.startswith("RELOCK_WAIT "):
                return int(line.split()[1])
            if line.strip() == "BEGIN":
                break
    raise ValueError(f"{case}: no RELOCK_WAIT line")


# A case without the constant makes no register access, so it can share a
# model built with any quiet time.
def quiet_cycles(case):
    with open(os.path.join(ROOT, "tests", "cases", case, "expected.txt")) as expected:
        for line in expected:
            if line.startswith("CONST QUIET_CYCLES "):
                return int(line.split()[2])
            if line.strip() == "BEGIN":
                break
    return None


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# The bench sets RELOCK_WAIT, the reset value of its register, as a top
# parameter instead of writing the register, so each value a case asks for
# gets its own model.
# QUIET_CYCLES is set the same way, from the constant of the expected file,
# because the runs are far shorter than the board's quiet time. Verilator
# joins its C++ into one file per build job, some 10 MB each, and these
# took 7 to 30 minutes at -O2. At -O1 the build takes under two minutes and
# the model runs about a third slower.
BUILD_JOBS = int(os.environ.get("TB_TOP_BUILD_JOBS", "8"))


def build(build_dir, wait, quiet=None, jobs=None):
    jobs = jobs or BUILD_JOBS
    model_dir = os.path.join(build_dir, f"model_{wait}" if quiet is None else f"model_{wait}_{quiet}")
    with open(os.path.join(ROOT, "rtl", "files.f")) as listing:
        sources = [os.path.join(ROOT, line.strip()) for line in listing if line.strip()]
    prims = sorted(os.path.join(ROOT, "tb", "prims", name) for name in os.listdir(os.path.join(ROOT, "tb", "prims")))
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-O3", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--timescale", "1ps/1fs", "--top-module", "tb_top", f"-GRELOCK_WAIT={wait}",
               *([f"-GQUIET_CYCLES={quiet}"] if quiet is not None else []),
               "-CFLAGS", "-std=c++17", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-Mdir", model_dir,
               *sources, *prims, os.path.join(BENCH, "tb_top.sv"), os.path.join(BENCH, "tb_top.cpp"),
               os.path.join(BENCH, "case_files.cpp")]
    command += shlex.split(os.environ.get("TB_TOP_VERILATOR_ARGS", ""))
    log_path = os.path.join(build_dir, os.path.basename(model_dir).replace("model", "build") + ".log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            return None, f"build time-out, see {log_path}"
    binary = os.path.join(model_dir, "Vtb_top")
    if result.returncode != 0 or not os.path.exists(binary):
        return None, f"build failed, see {log_path}"
    return binary, ""


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# A case is a folder name under tests/cases or a path. The log goes next to
# the build unless a path is given.
def run(binary, case, options, log_path=None, timeout=CASE_TIMEOUT):
    if log_path is None:
        log_path = os.path.join(os.path.dirname(os.path.dirname(binary)), f"{os.path.basename(case)}.log")
    command = [binary, "--case", os.path.join(ROOT, "tests", "cases", case), *options]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return {}, None, f"time-out after {timeout} s", time.time() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    verdicts = dict(re.findall(r"^check (\S+)\s+(PASS|FAIL|SKIP)", text, re.M))
    final = re.search(r"^case \S+ (PASS|FAIL)$", text, re.M)
    if final is None:
        return verdicts, None, f"no verdict, exit {result.returncode}", time.time() - start
    passed = final.group(1) == "PASS" and result.returncode == 0
    return verdicts, passed, "", time.time() - start


def run_cases(args, build_dir):
    settings = {}
    setup_errors = {}
    for case in args.cases:
        try:
            settings[case] = (relock_wait(case), quiet_cycles(case))
        except (OSError, ValueError) as error:
            setup_errors[case] = str(error)
    waits = {}
    for case, (wait, quiet) in settings.items():
        if quiet is not None:
            waits.setdefault((wait, quiet), []).append(case)
    for case, (wait, quiet) in settings.items():
        if quiet is None:
            key = next((key for key in waits if key[0] == wait), (wait, None))
            waits.setdefault(key, []).append(case)

    with ThreadPoolExecutor(max_workers=len(waits) or 1) as pool:
        builds = dict(zip(waits, pool.map(lambda key: build(build_dir, *key, jobs=args.build_jobs), waits)))

    jobs = []
    for wait, cases in waits.items():
        binary, error = builds[wait]
        for case in cases:
            if binary is None:
                setup_errors[case] = error
            else:
                jobs.append((case, binary))

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {case: pool.submit(run, binary, case, args.options,
                                     os.path.join(build_dir, f"{os.path.basename(case)}.log"), args.timeout)
                   for case, binary in jobs}
        for case in args.cases:
            if case in setup_errors:
                print(f"FAIL  {case:<18} {setup_errors[case]}", flush=True)
                failed += 1
                continue
            verdicts, ok, error, elapsed = futures[case].result()
            failing = [name for name, verdict in verdicts.items() if verdict != "PASS"]
            detail = error or ("failing: " + ", ".join(failing) if failing else "")
            print(f"{'PASS' if ok else 'FAIL'}  {case:<18} {elapsed:5.0f} s  {detail}", flush=True)
            passed += bool(ok)
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# Every check must be seen to fail once. Each variant corrupts one expected
# record or reply, one driven bit or one output bit, drops a reply, aims a
# reset one crossing late or cuts the run short, and the named checks must
# give the verdicts listed. The hit count must show no
# hit lost on the clean run and one on the flipped input bit. The last
# variant gives a run too little time, which must come out as a failure.
def self_test(args, build_dir):
    binary, error = build(build_dir, relock_wait(SELF_TEST_CASE), quiet_cycles(SELF_TEST_CASE), args.build_jobs)
    if binary is None:
        print(f"FAIL  self-test build: {error}")
        print("0 passed, 1 failed")
        return False

    def one(index):
        name, options, wanted, *case = SELF_TESTS[index]
        log_path = os.path.join(build_dir, f"self_test_{index}.log")
        verdicts, _, run_error, _ = run(binary, case[0] if case else SELF_TEST_CASE, options, log_path, args.timeout)
        wrong = [f"{check} {verdicts.get(check, 'missing')}, wanted {verdict}"
                 for check, verdict in wanted.items() if verdicts.get(check) != verdict]
        if name == "read value":
            with open(log_path, errors="replace") as log:
                text = log.read()
            changed = CHANGED_READ.search(text)
            reported = changed and re.search(rf"^    {re.escape(changed.group(1))} .*: reply word 4 is ", text, re.M)
            if not reported:
                wrong.append("no reply fault reported for the changed read")
        if name in HITS_WANTED:
            with open(log_path, errors="replace") as log:
                hits = HITS.search(log.read())
            lost = int(hits.group(1)) - int(hits.group(2)) if hits else None
            if hits is None or int(hits.group(1)) == 0 or lost != HITS_WANTED[name]:
                wrong.append(f"hits {hits.group(0) if hits else 'missing'}, wanted {HITS_WANTED[name]} lost")
        if run_error:
            wrong.insert(0, run_error)
        return name, wrong

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, wrong in pool.map(one, range(len(SELF_TESTS))):
            print(f"{'FAIL' if wrong else 'PASS'}  self-test {name:<14} {'; '.join(wrong)}", flush=True)
            passed += not wrong
            failed += bool(wrong)

    _, ok, run_error, _ = run(binary, SELF_TEST_CASE, [], os.path.join(build_dir, "self_test_timeout.log"), 0.5)
    caught = ok is None and run_error.startswith("time-out")
    print(f"{'PASS' if caught else 'FAIL'}  self-test {'time-out':<14} {run_error or 'run finished in 0.5 s'}")
    passed += caught
    failed += not caught
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--self-test", action="store_true", help="show that every check can fail")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=float, default=CASE_TIMEOUT)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "tb-top"))
    parser.add_argument("--build-jobs", type=int, default=BUILD_JOBS, help="Verilator build jobs of each model")
    parser.add_argument("--option", dest="options", action="append", default=[],
                        help="passed to every case run, e.g. --option=--preroll --option=0")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL  verilator not found")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.build_dir, exist_ok=True)
    ok = self_test(args, args.build_dir) if args.self_test else run_cases(args, args.build_dir)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
