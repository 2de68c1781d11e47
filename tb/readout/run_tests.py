#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Readout unit bench: lint, cases and failing inputs
# ----------------------------------------------------------------------
"""Lint the readout RTL, run every bench case, then the failing inputs.

Each case must pass all seven checks of tb_readout. Each failing input must
make the bench fail, and the check it is aimed at must report failures,
so that no check passes by never looking. A case that cannot run counts
as a failure.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import readout_cases  # noqa: E402

ROOT  = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "readout-rtl"

RTL = [
    "rtl/trigger/hit_geometry.sv",
    "rtl/readout/readout_pkg.sv",
    "rtl/readout/latency_buffer.sv",
    "rtl/readout/candidate_ring.sv",
    "rtl/readout/derandomizer.sv",
    "rtl/readout/event_builder.sv",
    "rtl/readout/readout_lanes.sv",
    "rtl/readout/readout_unit.sv",
]
BENCH = "tb/readout/tb_readout.sv"
CHECKS = ("constants", "rows", "lanes", "late", "build", "counters", "known")
CHECK_LINE = re.compile(r"^CHECK (\S+)\s+(\d+)\s+passed\s+(\d+)\s+failed")
TIME_LIMIT = 900

# header delay of the bench build that must miss its headers
SHORT_DELAY = 24


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
def lint(sources, top):
    command = (["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", top,
                str(ROOT / "tb/readout/lint.vlt")] + [str(source) for source in sources])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def elaborate():
    """Synthesis reads the RTL with slang, which is stricter than Verilator on order."""
    if shutil.which("yosys") is None:
        return False, "yosys not found"
    sources = " ".join(str(ROOT / source) for source in RTL)
    result = subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top readout_unit"],
                            capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def build_bench(name, header_delay):
    folder = BUILD / "sim" / name
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "tb_readout", f"-GHEADER_DELAY={header_delay}",
                "--Mdir", str(folder / "obj"), "-o", "tb_readout"]
               + [str(ROOT / source) for source in RTL + [BENCH]])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"error: bench {name} did not build")
    return folder / "obj" / "tb_readout"


def build_icarus():
    """The four-state build of the same bench, for the unknown-output check."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")
    folder = BUILD / "sim" / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    command = (["iverilog", "-g2012", "-s", "tb_readout", "-o", str(folder / "tb_readout.vvp")]
               + [str(ROOT / source) for source in RTL + [BENCH]])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("error: Icarus bench did not build")
    return ["vvp", "-n", str(folder / "tb_readout.vvp")]


def run_case(binary, folder, extra=()):
    """Return (checks, log); checks maps check -> (passed, failed), None if the run broke."""
    command = list(binary) if isinstance(binary, list) else [str(binary)]
    try:
        result = subprocess.run(command + [f"+case={folder}"] + list(extra),
                                capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    log = result.stdout + result.stderr
    checks = {}
    for line in log.splitlines():
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if result.returncode != 0 or set(checks) != set(CHECKS):
        return None, log
    return checks, log


# ----------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------
def corrupt_row(source, target):
    """Copy a case and flip one bit of the first expected hit row."""
    shutil.copytree(source, target, dirs_exist_ok=True)
    lines = (source / "rows.hex").read_text().splitlines()
    for index, line in enumerate(lines):
        value = int(line, 16)
        if value >> 48 & 1 and (value & ((1 << 48) - 1)) != 0x2AA2AA2AA2AA and value >> 44 & 0xF not in (0xD, 0xE):
            lines[index] = f"{value ^ (1 << 20):013x}"
            break
    else:
        raise RuntimeError("no hit row to corrupt")
    (target / "rows.hex").write_text("\n".join(lines) + "\n")


def corrupt_case_line(source, target, key, change):
    shutil.copytree(source, target, dirs_exist_ok=True)
    lines = (source / "case.txt").read_text().splitlines()
    lines = [change(line) if line.startswith(key) else line for line in lines]
    (target / "case.txt").write_text("\n".join(lines) + "\n")


def bump_accepts(line):
    fields = line.split()
    fields[1] = str(int(fields[1]) + 1)
    return " ".join(fields)


def unknown_tag(source, target):
    """Copy a case and make the low tag bits of its first L1A unknown."""
    shutil.copytree(source, target, dirs_exist_ok=True)
    lines = (source / "stimulus.hex").read_text().splitlines()
    digit = len(lines[0]) - 1 - 288 // 4
    accepts = [index for index, line in enumerate(lines) if int(line, 16) >> 295 & 1]
    if not accepts:
        raise RuntimeError("no L1A to corrupt")
    for index in accepts[:2]:
        lines[index] = lines[index][:digit] + "x" + lines[index][digit + 1:]
    (target / "stimulus.hex").write_text("\n".join(lines) + "\n")


def truncate_stimulus(source, target):
    shutil.copytree(source, target, dirs_exist_ok=True)
    lines = (source / "stimulus.hex").read_text().splitlines()
    (target / "stimulus.hex").write_text("\n".join(lines[:-5]) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", nargs="*", default=list(readout_cases.CASES))
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("error: verilator not found")
    failures = []

    # lint, and a module that lint must reject
    clean, log = lint([ROOT / source for source in RTL], "readout_unit")
    if not clean:
        sys.stderr.write(log)
        failures.append("lint: readout RTL has warnings")
    bad = BUILD / "lint_bad.sv"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text("module lint_bad (input logic a, input logic b, output logic c);\n"
                   "  assign c = a;\nendmodule\n")
    rejected, _ = lint([bad], "lint_bad")
    if rejected:
        failures.append("lint: an unused input passed the lint")
    print(f"lint: {'clean' if clean else 'warnings'}, unused input {'rejected' if not rejected else 'missed'}")
    elaborated, log = elaborate()
    if not elaborated:
        sys.stderr.write(log)
        failures.append("elaboration: read_slang rejects the readout RTL")
    print(f"elaboration: {'clean' if elaborated else 'failed'}")

    # cases
    cases = BUILD / "cases"
    for name in arguments.cases:
        readout_cases.build_case(name, cases / name)
    readout_cases.build_case("burst", cases / "burst_short_delay", header_delay=SHORT_DELAY)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        normal_build = pool.submit(build_bench, "normal", readout_cases.ro.READOUT_DELAY)
        short_build = pool.submit(build_bench, "short_delay", SHORT_DELAY)
        icarus_build = pool.submit(build_icarus)
        normal, short, icarus = normal_build.result(), short_build.result(), icarus_build.result()

    faults = BUILD / "faults"
    traffic = cases / ("traffic" if "traffic" in arguments.cases else arguments.cases[0])
    corrupt_row(traffic, faults / "bad_row")
    corrupt_case_line(traffic, faults / "bad_counter", "COUNTERS", bump_accepts)
    corrupt_case_line(traffic, faults / "bad_constant", "CONST READOUT_DELAY",
                      lambda line: "CONST READOUT_DELAY 127")
    truncate_stimulus(traffic, faults / "short_stimulus")
    four_state = cases / ("reset" if "reset" in arguments.cases else arguments.cases[0])
    unknown_tag(four_state, faults / "unknown_tag")
    slow = cases / "slow_build" if "slow_build" in arguments.cases else traffic

    # (label, binary, folder, plusargs, check that must fail; None: the run must break)
    runs = [(name, normal, cases / name, [], None) for name in arguments.cases]
    runs.append((f"{four_state.name}_icarus", icarus, four_state, [], None))
    negative = [
        ("bad_row", normal, faults / "bad_row", [], "rows"),
        ("bad_counter", normal, faults / "bad_counter", [], "counters"),
        ("bad_constant", normal, faults / "bad_constant", [], "constants"),
        ("output_latency", normal, traffic, ["+output_latency=37"], "lanes"),
        ("build_limit", normal, slow, ["+build_limit=40"], "build"),
        ("short_delay", short, cases / "burst_short_delay", [], "late"),
        ("unknown_tag", icarus, faults / "unknown_tag", [], "known"),
        ("short_stimulus", normal, faults / "short_stimulus", [], "broken"),
        ("missing_case", normal, faults / "missing", [], "broken"),
    ]

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_case(run[1], run[2], run[3]), runs + negative))

    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    for (label, _, _, _, target), (checks, log) in zip(runs + negative, results):
        (BUILD / "logs" / f"{label}.log").write_text(log)
        if target is None:
            if checks is None:
                failures.append(f"{label}: the bench did not complete")
                print(f"{label:16s} BROKEN")
                continue
            failed = [check for check, (_, count) in checks.items() if count]
            summary = " ".join(f"{check} {passed}/{count}" for check, (passed, count) in checks.items())
            case_line = next((line for line in log.splitlines() if line.startswith("CASE")), "")
            print(f"{label:16s} {'FAIL' if failed else 'pass'}  {summary}")
            print(f"{'':16s} {case_line}")
            if failed:
                failures.append(f"{label}: checks failed: {', '.join(failed)}")
        elif target == "broken":
            ok = checks is None
            print(f"{label:16s} {'fails as it must' if ok else 'PASSED ON A BROKEN INPUT'}")
            if not ok:
                failures.append(f"{label}: the bench ran on a broken input")
        else:
            ok = checks is not None and checks[target][1] > 0
            print(f"{label:16s} {'fails as it must' if ok else 'NOT CAUGHT'} ({target})")
            if not ok:
                failures.append(f"{label}: check {target} did not fail")

    if failures:
        print("\n".join(["FAILED:"] + failures))
        sys.exit(1)
    print(f"readout: {len(runs)} cases passed, {len(negative)} failing inputs caught")


if __name__ == "__main__":
    main()
