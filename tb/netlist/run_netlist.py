#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_netlist.py  Smoke test of the synthesized netlist
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb", "netlist"))

from make_netlist_case import NAME, rtl_default  # noqa: E402

# The wrapper has no internal probes, so lock, delivery and the counters
# cannot be judged. Everything seen at the pins must pass.
JUDGED = ["parse", "const", "trigger", "readout", "latency", "run"]
BUILD_TIMEOUT = 5400
RUN_TIMEOUT = 5400


def step(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout} s, see {log_path}"
    return "" if result.returncode == 0 else f"exit {result.returncode}, see {log_path}"


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
def build(netlist_json, build_dir):
    verilog = os.path.join(build_dir, "tsf_top_netlist.v")
    error = step(["yosys", "-q", "-p", f"read_json {netlist_json}; write_verilog -noattr {verilog}"],
                 os.path.join(build_dir, "write_verilog.log"), 1800)
    if error:
        return None, f"write_verilog: {error}"

    # Yosys's own models of the logic cells, used where they lie. Their
    # DP16KD and MULT18X18D are black boxes, so the models in this folder
    # stand in.
    cells = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
                         .stdout.strip(), "ecp5")
    prims = sorted(os.path.join(ROOT, "tb", "prims", name) for name in os.listdir(os.path.join(ROOT, "tb", "prims")))
    model_dir = os.path.join(build_dir, "model")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "-DNO_INCLUDES",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               "-Wno-SPECIFYIGN", "--timescale", "1ps/1fs", "--top-module", "tb_top",
               f"-GRELOCK_WAIT={rtl_default('RELOCK_WAIT')}", f"-GEB_OFFSET={rtl_default('EB_OFFSET')}",
               "-CFLAGS", "-O1 -std=c++17", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1", "-Mdir", model_dir,
               verilog, os.path.join(cells, "common_sim.vh"), os.path.join(cells, "ccu2c_sim.vh"),
               os.path.join(ROOT, "tb", "netlist", "DP16KD.sv"),
               os.path.join(ROOT, "tb", "netlist", "MULT18X18D.sv"), *prims,
               os.path.join(ROOT, "tb", "netlist", "tb_netlist.sv"),
               os.path.join(ROOT, "tb", "top", "tb_top.cpp"), os.path.join(ROOT, "tb", "top", "case_files.cpp")]
    error = step(command, os.path.join(build_dir, "build.log"), BUILD_TIMEOUT)
    binary = os.path.join(model_dir, "Vtb_top")
    if error or not os.path.exists(binary):
        return None, f"verilator: {error or 'no binary'}"
    return binary, ""


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
def judge(log_path):
    """Verdict of one run from the bench's check lines."""
    try:
        with open(log_path, errors="replace") as log:
            text = log.read()
    except OSError as error:
        return False, [f"no log: {error}"], {}
    verdicts = dict(re.findall(r"^check (\S+)\s+(PASS|FAIL|SKIP)", text, re.M))
    summaries = dict(re.findall(r"^check (\S+)\s+(?:PASS|FAIL|SKIP)\s+(.*)$", text, re.M))
    problems = [f"{name} {verdicts.get(name, 'missing')}" for name in JUDGED if verdicts.get(name) != "PASS"]
    if re.search(r"^case \S+ (PASS|FAIL)$", text, re.M) is None:
        problems.append("no case verdict, the run did not finish")
    return not problems, problems, summaries


def run_case(binary, case_dir, log_path, options, timeout):
    command = [binary, "--case", case_dir, "--preroll", "0", *options]
    error = step(command, log_path, timeout)
    ok, problems, summaries = judge(log_path)
    if error.startswith("time-out"):
        problems.insert(0, error)
        ok = False
    return ok, problems, summaries


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# A stream written from the expected records (--loopback) must pass and a
# run cut short must fail. Copies of the loopback log with one check line
# spoilt, and a missing netlist, must fail as well.
def self_test(binary, case_dir, build_dir):
    passed = failed = 0

    def verdict(label, ok, wanted, problems):
        right = ok == wanted
        print(f"{'PASS' if right else 'FAIL'}  self-test {label:<16} verdict {'PASS' if ok else 'FAIL'}"
              f"{'  ' + '; '.join(problems) if problems else ''}")
        return right

    loopback_log = os.path.join(build_dir, "self_test_loopback.log")
    for label, options, log_path, wanted in [
            ("loopback", ["--loopback"], loopback_log, True),
            ("early end", ["--loopback", "--stop-at", "9000"], os.path.join(build_dir, "self_test_early.log"), False)]:
        ok, problems, _ = run_case(binary, case_dir, log_path, options, 600)
        right = verdict(label, ok, wanted, problems)
        passed += right
        failed += not right

    try:
        with open(loopback_log, errors="replace") as log:
            clean = log.read()
    except OSError:
        clean = ""
    spoils = [("trigger failed", lambda text: text.replace("check trigger   PASS", "check trigger   FAIL")),
              ("readout failed", lambda text: text.replace("check readout   PASS", "check readout   FAIL")),
              ("latency missing", lambda text: re.sub(r"^check latency.*\n", "", text, flags=re.M)),
              ("no case verdict", lambda text: re.sub(r"^case .*\n", "", text, flags=re.M))]
    for label, spoil in spoils:
        log_path = os.path.join(build_dir, f"self_test_{label.replace(' ', '_')}.log")
        with open(log_path, "w") as log:
            log.write(spoil(clean))
        ok, problems, _ = judge(log_path)
        right = verdict(label, ok, False, problems) and spoil(clean) != clean
        passed += right
        failed += not right

    missing_dir = os.path.join(build_dir, "missing")
    os.makedirs(missing_dir, exist_ok=True)
    _, error = build(os.path.join(build_dir, "no_such_netlist.json"), missing_dir)
    right = bool(error)
    print(f"{'PASS' if right else 'FAIL'}  self-test missing netlist: {error or 'built'}")
    passed += right
    failed += not right
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "synth", "tsf_top.json"))
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", NAME))
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "release", "netlist"))
    parser.add_argument("--timeout", type=float, default=RUN_TIMEOUT)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} not found")
            print("0 passed, 1 failed")
            return 1
    if not os.path.exists(args.netlist):
        print(f"FAIL  no netlist at {args.netlist}, run make synth first")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.build_dir, exist_ok=True)

    binary, error = build(args.netlist, args.build_dir)
    if binary is None:
        print(f"FAIL  netlist build: {error}")
        print("0 passed, 1 failed")
        return 1

    passed, failed = self_test(binary, args.case, args.build_dir)
    log_path = os.path.join(args.build_dir, f"{NAME}.log")
    ok, problems, summaries = run_case(binary, args.case, log_path, [], args.timeout)
    for name in JUDGED:
        if name in summaries:
            print(f"      {name:<8} {summaries[name]}")
    print(f"{'PASS' if ok else 'FAIL'}  netlist smoke {NAME}{'  ' + '; '.join(problems) if problems else ''}")
    passed += ok
    failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
