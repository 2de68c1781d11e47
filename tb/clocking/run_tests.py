#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_tests.py  Build and run the clocking testbenches
# ----------------------------------------------------------------------
"""Run every clocking testbench on the design and with its planted fault.

A run on the design must end with its pass line and no failure. A fault
run must fail, and its log must hold a line of the check aimed at it that
the run on the design did not print, when both are run.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "clocking-rtl"

BENCH = ["tb/clocking/clocking_bench.sv", "tb/clocking/fcmd_source.sv", "tb/clocking/fcmd_receiver.sv"]
PRIMS = ["tb/prims/EHXPLLL.sv", "tb/prims/ECLKSYNCB.sv", "tb/prims/CLKDIVF.sv", "tb/prims/ECLKBRIDGECS.sv"]
LINK_PRIMS = ["tb/prims/DELAYF.sv", "tb/prims/IDDRX2F.sv", "tb/prims/ODDRX2F.sv"]

# bench -> needs the link RTL
BENCHES = {
    "tb_frame_phase": False,
    "tb_side_count": False,
    "tb_fcmd_relock": True,
    "tb_count_load": True,
    "tb_bc0_check": True,
}

# run name -> (bench, plusarg, pattern that a fault run must print)
RUNS = {
    "frame_phase": ("tb_frame_phase", None, None),
    "frame_phase_unfixed": ("tb_frame_phase", "unfixed", r"FAIL  lock \d+: right frame start moved"),
    "side_count": ("tb_side_count", None, None),
    "side_count_unfixed": ("tb_side_count", "unfixed", r"FAIL  lock \d+: left against right moved"),
    "side_count_core_count_reset": ("tb_side_count", "core_count_reset",
                                    r"FAIL  core count kept running through a core reset"),
    "fcmd_relock": ("tb_fcmd_relock", None, None),
    "fcmd_relock_unfixed": ("tb_fcmd_relock", "unfixed", r"FAIL  lock \d+: output frame start moved"),
    "fcmd_relock_gear_ddr_reset": ("tb_fcmd_relock", "gear_ddr_reset",
                                   r"FAIL  DDR resets released with the edge clock stopped"),
    "count_load": ("tb_count_load", None, None),
    "count_load_stale_entries": ("tb_count_load", "stale_entries",
                                 r"FAIL  lock \d+: no word from before the count load read"),
    "count_load_idle_reads": ("tb_count_load", "idle_reads",
                              r"FAIL  lock \d+: every word from crossing b\+5 on read in its crossing"),
    "bc0_check": ("tb_bc0_check", None, None),
    "bc0_check_flag_stuck": ("tb_bc0_check", "flag_stuck",
                             r"FAIL  BC0 in crossing 3 of a window sets the right count error flag"),
    "bc0_check_flag_set": ("tb_bc0_check", "flag_set",
                           r"FAIL  no count error over an orbit before the misplaced BC0"),
}

TIME_LIMIT = 1500


def rtl_sources(folder):
    files = (ROOT / "rtl" / "files.f").read_text().split()
    return [name for name in files if name.startswith(f"rtl/{folder}/")]


def build(bench, with_link):
    sources = [f"tb/clocking/{bench}.sv"] + BENCH + PRIMS + rtl_sources("clocking")
    if with_link:
        sources += LINK_PRIMS + rtl_sources("link")
    command = ["iverilog", "-g2012", "-Wno-sensitivity-entire-vector", "-s", bench,
               "-o", str(BUILD / f"{bench}.vvp")] + [str(ROOT / source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"error: {bench} did not build")


def run(name):
    """Return (name, exit status or None, output, log)."""
    bench, plusarg, _ = RUNS[name]
    log = BUILD / f"{name}.log"
    command = ["vvp", "-n", str(BUILD / f"{bench}.vvp")] + ([f"+{plusarg}"] if plusarg else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return name, None, "", str(log)
    output = result.stdout + result.stderr
    log.write_text(output)
    return name, result.returncode, output, str(log)


def judge(name, status, output, log, clean_outputs):
    bench, _, pattern = RUNS[name]
    if status is None:
        return name, False, "timed out", log
    summary = re.search(rf"^{bench}: (\d+) passed, (\d+) failed$", output, re.M)
    if summary is None:
        return name, False, "no result line", log
    failed = int(summary.group(2))
    if pattern is None:
        ok = status == 0 and failed == 0
        return name, ok, f"{summary.group(1)} checks passed, {failed} failed", log
    clean = set(clean_outputs.get(bench, "").splitlines())
    lines = [line for line in output.splitlines() if re.search(pattern, line)]
    new = [line for line in lines if line not in clean]
    ok = status != 0 and failed > 0 and bool(new)
    if ok:
        detail = "fails as planted"
    elif lines:
        detail = "planted fault not caught: the run on the design fails the same way"
    else:
        detail = "planted fault not caught"
    return name, ok, detail, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to do (default: all)")
    parser.add_argument("--jobs", type=int, default=0, help="runs at a time (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        sys.exit(f"error: unknown run {', '.join(unknown)}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")

    BUILD.mkdir(parents=True, exist_ok=True)
    for bench in sorted({RUNS[name][0] for name in names}):
        build(bench, BENCHES[bench])
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs or len(names)) as pool:
        runs = list(pool.map(run, names))
    clean_outputs = {RUNS[name][0]: output for name, _, output, _ in runs if RUNS[name][1] is None}
    results = [judge(*one, clean_outputs) for one in runs]

    passed = failed = 0
    for name, ok, detail, log in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}  {log}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
