#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_maxima.py  Maxima handshake bench: seeds and faults
# ----------------------------------------------------------------------
"""Run the maxima handshake bench from random flip-flop states, then its faults.

Every seed starts each flip-flop of the handshake at a random value and
must pass all five checks of tb_maxima. Each fault must make the check it
is aimed at fail on a seed whose run passes that check without the fault;
with no such seed the fault run decides nothing and counts as a failure.
A run that breaks counts as a failure.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT  = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "readout-maxima"

MODULE = "rtl/readout/maxima_handshake.sv"
RTL    = ["rtl/clocking/bit_sync.sv"]
BENCH  = "tb/readout/tb_maxima.sv"
CHECKS = ("zero", "upper", "lower", "write", "clear")
CHECK_LINE = re.compile(r"^CHECK (\S+)\s+(\d+)\s+passed\s+(\d+)\s+failed")
BUILD_LIMIT = 600
TIME_LIMIT  = 300

# fault -> check it must make fail; None: the run must break
FAULTS = {
    "zero_window":    "zero",
    "reference_low":  "upper",
    "reference_high": "lower",
    "write_mask":     "write",
    "standin_clear":  "clear",
    "early_end":      None,
}


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
def build(module):
    folder = BUILD / "obj"
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ps/1ps", "--build-jobs", "4",
                "--top-module", "tb_maxima", "--Mdir", str(folder), "-o", "tb_maxima"]
               + [str(ROOT / source) for source in RTL] + [str(module), str(ROOT / BENCH)])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        sys.exit(f"error: bench build timed out after {BUILD_LIMIT} s")
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("error: bench did not build")
    return folder / "tb_maxima"


def run(binary, seed, fault=None):
    """Return (checks, log); checks maps check -> (passed, failed), None if the run broke."""
    command = [str(binary), f"+seed={seed}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    if fault:
        command.append(f"+fault={fault}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    log = result.stdout + result.stderr
    name = f"seed{seed}" + (f"_{fault}" if fault else "")
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    (BUILD / "logs" / f"{name}.log").write_text(log)
    checks = {}
    for line in log.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if result.returncode != 0 or set(checks) != set(CHECKS) or "tb_maxima seed" not in log:
        return None, log
    return checks, log


def first_lines(log, count=4):
    return [line for line in log.splitlines() if re.match(r"^(ZERO|UPPER|LOWER|WRITE|CLEAR) ", line)][:count]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", default=str(ROOT / MODULE),
                        help="maxima_handshake source to bench (default: the repository's)")
    parser.add_argument("--seeds", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("error: verilator not found")
    module = pathlib.Path(arguments.module).resolve()
    if not module.is_file():
        sys.exit(f"error: {module} not found")
    print(f"module: {module}")
    binary = build(module)
    failures = []

    # seeds
    seeds = list(range(1, arguments.seeds + 1))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(seeds, pool.map(lambda seed: run(binary, seed), seeds)))
    for seed in seeds:
        checks, log = results[seed]
        if checks is None:
            failures.append(f"seed {seed}: the bench did not complete")
            print(f"seed {seed:<3d} BROKEN")
            continue
        failed = [check for check, (_, count) in checks.items() if count]
        summary = " ".join(f"{check} {passed}/{count}" for check, (passed, count) in checks.items())
        print(f"seed {seed:<3d} {'FAIL' if failed else 'pass'}  {summary}")
        for line in first_lines(log):
            print(f"         {line}")
        if failed:
            failures.append(f"seed {seed}: checks failed: {', '.join(failed)}")

    # faults, each on the first seed that passes its check
    plans = []
    for fault, target in FAULTS.items():
        clean = [seed for seed in seeds if results[seed][0] is not None
                 and (target is None or results[seed][0][target][1] == 0)]
        if not clean:
            failures.append(f"{fault}: undecided, no seed passes {target} without the fault")
            print(f"{fault:15s} UNDECIDED (no seed passes {target} without the fault)")
            continue
        plans.append((fault, target, clean[0]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda plan: run(binary, plan[2], plan[0]), plans))
    for (fault, target, seed), (checks, _) in zip(plans, outcomes):
        if target is None:
            ok = checks is None
            print(f"{fault:15s} seed {seed:<3d} {'breaks as it must' if ok else 'PASSED ON A BROKEN RUN'}")
        else:
            ok = checks is not None and checks[target][1] > 0
            print(f"{fault:15s} seed {seed:<3d} {'fails as it must' if ok else 'NOT CAUGHT'} ({target})")
        if not ok:
            failures.append(f"{fault}: not caught")

    if failures:
        print("\n".join(["FAILED:"] + failures))
        sys.exit(1)
    print(f"maxima: {len(seeds)} seeds passed, {len(plans)} faults caught")


if __name__ == "__main__":
    main()
