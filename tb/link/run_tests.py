#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Build and run the link testbench and its planted faults
# ----------------------------------------------------------------------
"""Run tb_link with no fault, then once per planted fault.

The clean run must pass every check. Each fault run must fail, and the
check that the fault is aimed at must report failures, so that no check
passes by never looking.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "link-rtl" / "sim"

SOURCES = [
    "tb/prims/DELAYF.sv",
    "tb/prims/IDDRX2F.sv",
    "tb/prims/ODDRX2F.sv",
    "rtl/link/elastic_buffer.sv",
    "rtl/link/lane_rx.sv",
    "rtl/link/fcmd_rx.sv",
    "rtl/link/lane_tx.sv",
    "tb/link/tb_link.sv",
]

# fault -> the check it must trip
CASES = {
    "none": None,
    "stuck_move": "training",
    "window_shift": "lock",
    "payload": "words",
    "no_window_check": "stale",
    "counter": "counters",
    "bc0_late": "fcmd_bc0",
    "train_late": "fcmd_train",
    "tx_slot": "tx_timing",
}

CHECK_LINE = re.compile(r"^CHECK (\S+)\s+(\d+) passed\s+(\d+) failed")
TIME_LIMIT = 1500


def build():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-Wno-sensitivity-entire-vector", "-s", "tb_link",
               "-o", str(BUILD / "tb_link.vvp")] + [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("error: testbench did not build")


def run(fault):
    log = BUILD / f"tb_link_{fault}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(BUILD / "tb_link.vvp"), f"+fault={fault}"],
                                capture_output=True, text=True, timeout=TIME_LIMIT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return fault, False, "timed out", ""
    log.write_text(output)

    checks = {}
    for line in output.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    verdicts = [line for line in output.splitlines() if line.startswith("RESULT ")]
    if len(verdicts) != 1 or not checks:
        return fault, False, "no result line", str(log)

    passed = verdicts[0] == "RESULT PASS"
    target = CASES[fault]
    if target is None:
        return fault, passed, "all checks pass" if passed else "checks failed", str(log)
    if target not in checks:
        return fault, False, f"check {target} missing", str(log)
    tripped = checks[target][1] > 0
    ok = tripped and not passed
    detail = f"{target} failed {checks[target][1]} times" if tripped else f"{target} did not fail"
    return fault, ok, detail, str(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", nargs="*", help="cases to run (default: all)")
    arguments = parser.parse_args()
    faults = arguments.faults or list(CASES)
    unknown = [fault for fault in faults if fault not in CASES]
    if unknown:
        sys.exit(f"error: unknown case {', '.join(unknown)}")

    build()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(faults)) as pool:
        results = list(pool.map(run, faults))

    passed = failed = 0
    for fault, ok, detail, log in results:
        print(f"{'PASS' if ok else 'FAIL'}  {fault:16s} {detail}  {log}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
