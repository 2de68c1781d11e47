#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_checks.py  Run the CI checks and count the results
# ----------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------
# Checks: name, required tools, command, time limit in seconds
# ----------------------------------------------------------------------
CHECKS = [
    ("pins",          ["python3"],                  "make -s pins-check",       300),
    ("model",         ["python3"],                  "make -s model-test",      1800),
    ("lint",          ["verilator", "yosys"],       "make -s lint",             600),
    ("sync",          ["yosys"],                    "make -s sync-check",       600),
    ("link",          ["verilator"],                "make -s link-test",       1200),
    ("clocking",      ["iverilog"],                 "make -s clocking-units-test", 1200),
    ("hit-window",    ["verilator", "iverilog"],    "make -s hit-test",        1200),
    ("fit",           ["verilator"],                "make -s fit-test",        1200),
    ("hough",         ["verilator"],                "make -s hough-test",      1200),
    ("merge",         ["verilator"],                "make -s merge-test",      1200),
    ("readout",       ["verilator"],                "make -s readout-test",    1200),
    ("control",       ["verilator"],                "make -s control-test",    1200),
    ("top-self-test", ["verilator"],                "make -s top-self-test",   3600),
    ("four-state",    ["iverilog"],                 "make -s top-four-state",   900),
    ("top-cases",     ["verilator"],                "make -s top-cases",       3600),
    ("synth",         ["yosys"],                    "make -s synth",           4200),
    ("pack",          ["nextpnr-ecp5"],             "make -s pack-check",      1200),
    ("release-checks", ["python3"],                 "make -s release-self-tests", 600),
    ("faults",        ["python3"],                  "make -s faults",          3000),
]
SEQUENCES = {"pack": "synth", "top-cases": "top-self-test"}
FIRST     = ["synth", "top-self-test", "faults"]
KNOWN_MISSES = os.path.join(ROOT, "tests", "known_misses.txt")


def read_known_misses():
    """Return {check: reason} of the listed misses; a malformed line is an error."""
    misses = {}
    with open(KNOWN_MISSES) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"{KNOWN_MISSES}:{number}: a listed miss needs a reason")
            misses[name] = reason.strip()
    return misses


def run_check(name, tools, command, limit, log_dir):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    log_path = os.path.join(log_dir, f"{name}.log")
    if missing:
        return False, f"missing tool: {', '.join(missing)}", log_path

    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return False, f"time-out after {limit} s", log_path
    elapsed = time.time() - start
    if result.returncode != 0:
        return False, f"exit {result.returncode} after {elapsed:.0f} s", log_path
    return True, f"{elapsed:.0f} s", log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of checks to run")
    parser.add_argument("--log-dir", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    selected = [check for check in CHECKS if not args.only or check[0] in args.only]
    unknown = set(args.only or []) - {check[0] for check in CHECKS}
    if unknown:
        print(f"unknown check: {', '.join(sorted(unknown))}")
        return 2

    misses = read_known_misses()
    unknown_misses = set(misses) - {check[0] for check in CHECKS}
    if unknown_misses:
        print(f"listed miss of no check: {', '.join(sorted(unknown_misses))}")
        return 2

    # Checks that share a build folder run in one sequence, and every other
    # check runs beside them.
    groups = []
    for check in selected:
        follows = SEQUENCES.get(check[0])
        if follows and groups and groups[-1][-1][0] == follows:
            groups[-1].append(check)
        else:
            groups.append([check])

    # The longest groups start first, so that they never wait for a worker.
    groups.sort(key=lambda group: FIRST.index(group[0][0]) if group[0][0] in FIRST else len(FIRST))

    def run_group(group):
        return [(check[0], run_check(*check, args.log_dir)) for check in group]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = dict(item for result in pool.map(run_group, groups) for item in result)

    passed = failed = unlisted = 0
    for name, _, _, _ in selected:
        ok, detail, log_path = outcomes[name]
        if ok:
            passed += 1
            note = "  (listed as a miss, now passes: take it off the list)" if name in misses else ""
            print(f"PASS  {name:<14} {detail}{note}", flush=True)
            continue
        failed += 1
        listed = name in misses
        unlisted += 0 if listed else 1
        print(f"FAIL  {name:<14} {detail}" + (f"  (known miss: {misses[name]})" if listed else ""),
              flush=True)
        with open(log_path, errors="replace") as log:
            tail = log.readlines()[-40:]
        sys.stdout.write("".join("    | " + line for line in tail))
    print(f"{passed} passed, {failed} failed")
    return 0 if unlisted == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
