#!/usr/bin/env python3
# ----------------------------------------------------------------------
# coverage.py  Line coverage of the RTL by the top-level cases
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "top")
sys.path.insert(0, BENCH)

import run_top  # noqa: E402

TARGET = 90.0
BUILD_TIMEOUT = 3600


# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# The command is that of run_top.build with line coverage and the writer
# bound into tb_top added.
def build(build_dir, wait, quiet=None):
    model_dir = os.path.join(build_dir, f"model_{wait}" if quiet is None else f"model_{wait}_{quiet}")
    with open(os.path.join(ROOT, "rtl", "files.f")) as listing:
        sources = [os.path.join(ROOT, line.strip()) for line in listing if line.strip()]
    prims = sorted(os.path.join(ROOT, "tb", "prims", name) for name in os.listdir(os.path.join(ROOT, "tb", "prims")))
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-O3", "-j", "4", "--coverage-line",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--timescale", "1ps/1fs", "--top-module", "tb_top", f"-GRELOCK_WAIT={wait}",
               *([f"-GQUIET_CYCLES={quiet}"] if quiet is not None else []),
               "-CFLAGS", "-O2 -std=c++17", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1", "-Mdir", model_dir,
               *sources, *prims, os.path.join(BENCH, "tb_top.sv"), os.path.join(BENCH, "coverage_dump.sv"),
               os.path.join(BENCH, "tb_top.cpp"), os.path.join(BENCH, "case_files.cpp"),
               os.path.join(BENCH, "coverage_dump.cpp")]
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
# Coverage data
# ----------------------------------------------------------------------
# A record is C '<key fields>' <count>, the fields separated by \x01 and
# each key from its value by \x02.
RECORD = re.compile(r"^C '([^']*)' (\d+)$")


def read_points(path):
    points = []
    with open(path, errors="replace") as data:
        for number, line in enumerate(data, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = RECORD.match(line)
            if match is None:
                raise ValueError(f"{path} line {number}: not a coverage record")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if "f" not in fields or "l" not in fields:
                raise ValueError(f"{path} line {number}: record without file or line")
            points.append((fields["f"], int(fields["l"]), int(match.group(2))))
    return points


def per_file(points):
    """Hit and total source lines per RTL file. A line is covered when any of its points was hit."""
    lines = {}
    rtl = os.path.join(ROOT, "rtl") + os.sep
    for path, line, count in points:
        full = path if os.path.isabs(path) else os.path.join(ROOT, path)
        if not full.startswith(rtl):
            continue
        key = os.path.relpath(full, ROOT)
        lines.setdefault(key, {})
        lines[key][line] = lines[key].get(line, False) or count > 0
    return {name: (sum(hit.values()), len(hit)) for name, hit in lines.items()}


def listed_rtl():
    with open(os.path.join(ROOT, "rtl", "files.f")) as listing:
        return [line.strip() for line in listing if line.strip().startswith("rtl/")]


def judge(files, report):
    """Table and verdict. Verilator puts line points on procedural code
    only, so a file of packages, instances and assignments has none and is
    listed without counting."""
    ok = True
    hit = sum(count for count, _ in files.values())
    total = sum(total for _, total in files.values())
    report.append(f"{'File':<44} {'Lines hit':>9} {'Lines':>7} {'Cover':>7}")
    for name in sorted(files):
        count, lines = files[name]
        report.append(f"{name:<44} {count:>9} {lines:>7} {100.0 * count / lines:>6.1f}%")
    for name in listed_rtl():
        if name not in files:
            report.append(f"{name:<44} {'-':>9} {'-':>7}  no line point")
    share = 100.0 * hit / total if total else 0.0
    report.append(f"{'total':<44} {hit:>9} {total:>7} {share:>6.1f}%")
    if total == 0 or share < TARGET:
        ok = False
    report.append(f"{'PASS' if ok else 'FAIL'}  RTL line coverage {share:.1f} % against {TARGET:.0f} %")
    return ok


def merge(dat_files, merged):
    result = subprocess.run(["verilator_coverage", "-write", merged, *dat_files], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(merged):
        raise RuntimeError(f"verilator_coverage failed: {result.stderr.strip()[:400]}")


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def run_cases(args, build_dir):
    data_dir = os.path.join(build_dir, "data")
    shutil.rmtree(data_dir, ignore_errors=True)
    os.makedirs(data_dir)
    os.environ["TSF_COVERAGE_DIR"] = data_dir

    models = {}
    for case in args.cases:
        models.setdefault((run_top.relock_wait(case), run_top.quiet_cycles(case)), []).append(case)
    with ThreadPoolExecutor(max_workers=len(models)) as pool:
        builds = dict(zip(models, pool.map(lambda key: build(build_dir, *key), models)))

    ok = True
    jobs = []
    for key, cases in models.items():
        binary, error = builds[key]
        if binary is None:
            print(f"FAIL  model {key}: {error}")
            ok = False
        jobs += [(case, binary) for case in cases if binary]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(case, pool.submit(run_top.run, binary, case, args.options,
                                      os.path.join(build_dir, f"{os.path.basename(case)}.log"), args.timeout))
                   for case, binary in jobs]
        for case, future in futures:
            verdicts, passed, error, elapsed = future.result()
            if passed is None:
                print(f"FAIL  {case:<18} {elapsed:5.0f} s  {error}, no coverage counted")
                ok = False
            else:
                print(f"ran   {case:<18} {elapsed:5.0f} s  case {'PASS' if passed else 'FAIL'}")

    dat_files = sorted(os.path.join(data_dir, name) for name in os.listdir(data_dir))
    if len(dat_files) != len(jobs):
        print(f"FAIL  {len(dat_files)} coverage files for {len(jobs)} runs")
        return False
    merged = os.path.join(build_dir, "coverage.dat")
    merge(dat_files, merged)
    report = []
    ok = judge(per_file(read_points(merged)), report) and ok
    text = "\n".join(report)
    print(text)
    with open(os.path.join(build_dir, "coverage.txt"), "w") as out:
        out.write(text + "\n")
    return ok


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# Synthetic data files written here must give the verdicts listed.
def self_test(build_dir):
    folder = os.path.join(build_dir, "self_test")
    os.makedirs(folder, exist_ok=True)
    names = listed_rtl()

    def record(name, line, count):
        return f"C '\x01f\x02{os.path.join(ROOT, name)}\x01l\x02{line}\x01page\x02v_line/x\x01o\x02block' {count}\n"

    def write(name, lines):
        path = os.path.join(folder, name)
        with open(path, "w") as out:
            out.write("# SystemC::Coverage-3\n")
            out.writelines(lines)
        return path

    full = write("full.dat", [record(name, line, 1) for name in names for line in range(1, 11)])
    low = write("low.dat", [record(name, line, int(line <= 8)) for name in names for line in range(1, 11)])
    empty = write("empty.dat", [])
    broken = write("broken.dat", [record(names[0], 1, 1), "C 'no closing quote 3\n"])

    passed = failed = 0
    for label, path, wanted in [("all lines hit", full, True), ("80 % of lines", low, False),
                                ("no point at all", empty, False), ("unparsed line", broken, False)]:
        try:
            verdict = judge(per_file(read_points(path)), [])
        except (OSError, ValueError) as error:
            verdict = False
            label += f" ({error})"
        good = verdict == wanted
        print(f"{'PASS' if good else 'FAIL'}  self-test {label}: verdict {'PASS' if verdict else 'FAIL'}")
        passed += good
        failed += not good

    merged = os.path.join(folder, "merged.dat")
    try:
        merge([full, low], merged)
        files = per_file(read_points(merged))
        good = all(files.get(name) == (10, 10) for name in names)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"      merge: {error}")
        good = False
    print(f"{'PASS' if good else 'FAIL'}  self-test merge keeps every hit line")
    passed += good
    failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=run_top.CASES)
    parser.add_argument("--self-test", action="store_true", help="show that the verdict can fail")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=float, default=run_top.CASE_TIMEOUT)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "release", "coverage"))
    parser.add_argument("--option", dest="options", action="append", default=[],
                        help="passed to every case run, e.g. --option=--preroll --option=0")
    args = parser.parse_args()

    for tool in ("verilator", "verilator_coverage"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} not found")
            print("0 passed, 1 failed")
            return 1
    os.makedirs(args.build_dir, exist_ok=True)
    if args.self_test:
        return 0 if self_test(args.build_dir) else 1
    try:
        ok = run_cases(args, args.build_dir)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  coverage: {error}")
        ok = False
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
