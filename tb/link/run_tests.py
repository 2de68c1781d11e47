#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Build and run the link testbench and its planted faults
# ----------------------------------------------------------------------
"""Lint the link RTL, run tb_link with no fault, then once per planted fault.

The clean run must pass every check. Each fault run must fail, and the
check that the fault is aimed at must report failures, more of them than in
the clean run when both are run, so that no check passes by never looking.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

import command_model

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "link-rtl" / "sim"
SCENARIO = BUILD / "command_scenario.txt"
REFERENCE = BUILD / "command_model.hex"

SOURCES = [
    "tb/prims/DELAYF.sv",
    "tb/prims/IDDRX2F.sv",
    "tb/prims/ODDRX2F.sv",
    "rtl/link/elastic_buffer.sv",
    "rtl/link/sweep_sequencer.sv",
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
    "no_spoil": "lock",
    "extra_strobe": "delivery",
    "stale_read": "stale",
    "load_word": "load",
    "extra_l1a": "commands",
}

# lint top -> (sources, parameters)
LINT_TOPS = {
    "lane_rx": (["rtl/link/lane_rx.sv", "rtl/link/elastic_buffer.sv"], []),
    "lane_rx_command": (["rtl/link/lane_rx.sv", "rtl/link/elastic_buffer.sv"], ["-GCOMMAND_LANE=1"]),
    "sweep_sequencer": (["rtl/link/sweep_sequencer.sv"], []),
    "fcmd_rx": (["rtl/link/fcmd_rx.sv", "rtl/link/sweep_sequencer.sv", "rtl/link/lane_rx.sv",
                 "rtl/link/elastic_buffer.sv"], []),
    "lane_tx": (["rtl/link/lane_tx.sv"], []),
}

# a module that lint must reject, so that a silent lint cannot pass
LINT_BAD = "tests/cases/link/lint_unused.sv"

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


def reference():
    """Write the model's command-lane reference for the testbench's words."""
    for path in (SCENARIO, REFERENCE):
        path.unlink(missing_ok=True)
    result = subprocess.run(["vvp", "-n", str(BUILD / "tb_link.vvp"), f"+dump_command={SCENARIO}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not SCENARIO.is_file():
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("error: the testbench did not write its command-lane words")
    command_model.write_reference(SCENARIO, REFERENCE)


def lint_one(top, sources, parameters, cells):
    command = (["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", top]
               + parameters + [str(ROOT / "tb/link/lint.vlt"), str(cells)]
               + [str(ROOT / source) for source in sources])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def lint():
    """Return (name, ok, detail, log) for a Verilator -Wall lint of every top."""
    if shutil.which("verilator") is None or shutil.which("yosys-config") is None:
        return "lint", False, "verilator or yosys-config not found", ""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = pathlib.Path(datdir) / "ecp5" / "cells_bb.v"
    if not cells.is_file():
        return "lint", False, f"{cells} not found", ""
    log = BUILD / "lint.log"
    output = ""
    failed = []
    for name, (sources, parameters) in LINT_TOPS.items():
        clean, text = lint_one(name.replace("_command", ""), sources, parameters, cells)
        output += f"== {name}\n" + text
        if not clean:
            failed.append(name)
    bad_clean, text = lint_one("lint_unused", [LINT_BAD], [], cells)
    output += "== lint_unused (must fail)\n" + text
    if bad_clean:
        failed.append("lint_unused passed")
    log.write_text(output)
    detail = "clean, and the bad module is rejected" if not failed else "failed: " + ", ".join(failed)
    return "lint", not failed, detail, str(log)


def run(fault):
    """Return (fault, verdict, {check: (passed, failed)}, log); verdict is None when no result."""
    log = BUILD / f"tb_link_{fault}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(BUILD / "tb_link.vvp"), f"+fault={fault}",
                                 f"+command_model={REFERENCE}"],
                                capture_output=True, text=True, timeout=TIME_LIMIT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return fault, "timed out", {}, ""
    log.write_text(output)

    checks = {}
    for line in output.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    verdicts = [line for line in output.splitlines() if line.startswith("RESULT ")]
    if len(verdicts) != 1 or not checks:
        return fault, "no result line", {}, str(log)
    return fault, verdicts[0], checks, str(log)


def judge(fault, verdict, checks, log, clean):
    """Return (fault, ok, detail, log) of one run, given the clean run's checks or None."""
    if verdict not in ("RESULT PASS", "RESULT FAIL"):
        return fault, False, verdict, log
    passed = verdict == "RESULT PASS"
    target = CASES[fault]
    if target is None:
        failing = [name for name, (_, count) in checks.items() if count]
        return fault, passed, "all checks pass" if passed else "failed: " + ", ".join(failing), log
    if target not in checks:
        return fault, False, f"check {target} missing", log
    baseline = clean.get(target, (0, 0))[1] if clean else 0
    failures = checks[target][1]
    ok = failures > baseline and not passed
    detail = f"{target} failed {failures} times"
    if baseline:
        detail += f", {baseline} in the clean run"
    return fault, ok, detail if failures > baseline else detail + ": not caught", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", nargs="*", help="cases to run (default: all)")
    parser.add_argument("--jobs", type=int, default=0, help="runs at a time (default: all)")
    arguments = parser.parse_args()
    faults = arguments.faults or list(CASES)
    unknown = [fault for fault in faults if fault not in CASES]
    if unknown:
        sys.exit(f"error: unknown case {', '.join(unknown)}")

    build()
    reference()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs or len(faults)) as pool:
        runs = list(pool.map(run, faults))
    clean = next((checks for fault, verdict, checks, _ in runs if fault == "none"), None)
    results = [judge(*one, clean) for one in runs]
    if not arguments.faults:
        results.insert(0, lint())

    passed = failed = 0
    for fault, ok, detail, log in results:
        print(f"{'PASS' if ok else 'FAIL'}  {fault:16s} {detail}  {log}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
