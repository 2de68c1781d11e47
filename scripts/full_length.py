#!/usr/bin/env python3
# ----------------------------------------------------------------------
# full_length.py  Long top-level run at ten times occupancy
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

GENERATOR = "scripts/full_length.py"
NAME = "full_length"
SEED = 107
ORBITS = 100
ORBIT_WINDOWS = 448
OCCUPANCY = 10.0
RUN_TIMEOUT = 3 * 3600


# ----------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------
def write_case(folder, orbits):
    import make_case
    from tsf.stimfile import write_expect, write_stim

    case = make_case.base_case(NAME, SEED, occupancy_scale=OCCUPANCY, windows=orbits * ORBIT_WINDOWS)
    os.makedirs(folder, exist_ok=True)
    stimulus, words, stim = make_case.build(case)
    write_stim(os.path.join(folder, "stim.txt"), stim, GENERATOR)
    expect, result = make_case.expected(case, words)
    write_expect(os.path.join(folder, "expected.txt"), expect, GENERATOR)
    description = make_case.describe(case, stimulus, words)
    description.update(generator=GENERATOR, expected="expected.txt", count_loads=result.count_loads,
                       valid_windows=len(result.valid_windows()))
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    return description


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
RECORDS = re.compile(r"(\d+) records: (\d+) matched, (\d+) mismatched, (\d+) without frame, (\d+) not reached")
LATENCY = re.compile(r"(\d+) frames, trigger lane 0 (\d+), (-?[0-9.]+) to (-?[0-9.]+) ns")
DELIVERY = re.compile(r"(\d+) words compared, (\d+) wrong")


def judge(log_text, description):
    """Figures and failures of one run from the bench's check lines."""
    verdicts = dict(re.findall(r"^check (\S+)\s+(PASS|FAIL|SKIP)", log_text, re.M))
    summaries = dict(re.findall(r"^check (\S+)\s+(?:PASS|FAIL|SKIP)\s+(.*)$", log_text, re.M))
    figures = {}
    failures = []

    def parsed(name, pattern):
        match = pattern.search(summaries.get(name, ""))
        if match is None:
            failures.append(f"{name}: no figures in the log")
        return match

    trigger = parsed("trigger", RECORDS)
    if trigger:
        total, matched, mismatched, missing, unreached = map(int, trigger.groups())
        figures["windows"] = total
        figures["windows processed"] = matched + mismatched
        figures["windows matching the model"] = matched
        if matched != total:
            failures.append(f"trigger: {mismatched} mismatched, {missing} without frame, {unreached} not reached "
                            f"of {total}")
    readout = parsed("readout", RECORDS)
    if readout:
        total, matched = int(readout.group(1)), int(readout.group(2))
        figures["readout events matching"] = f"{matched} of {total}"
        if matched != total:
            failures.append(f"readout: {total - matched} of {total} records differ")
    latency = parsed("latency", LATENCY)
    if latency:
        figures["latency frames"] = int(latency.group(1))
        figures["latency"] = f"{latency.group(3)} to {latency.group(4)} ns"
    if verdicts.get("latency") != "PASS":
        failures.append(f"latency {verdicts.get('latency', 'missing')}")
    delivery = parsed("delivery", DELIVERY)
    hits_in = int(description["hits"]) - int(description["front_end_drops"])
    figures["hits in"] = hits_in
    figures["front-end drops"] = int(description["front_end_drops"])
    if int(description["front_end_drops"]):
        failures.append(f"the front end dropped {description['front_end_drops']} hits")
    if delivery:
        figures["words compared"] = int(delivery.group(1))
        figures["words wrong"] = int(delivery.group(2))
    # The bench compares every word the core reads with the stimulus but does
    # not count hits, so hits seen equal hits in only when that comparison
    # and the lock record are clean over every window.
    clean = verdicts.get("delivery") == "PASS" and verdicts.get("lock") == "PASS" and delivery is not None \
        and int(delivery.group(2)) == 0
    figures["hits seen"] = hits_in if clean else "not established"
    for name in ("parse", "lock", "delivery", "run"):
        if verdicts.get(name) != "PASS":
            failures.append(f"{name} {verdicts.get(name, 'missing')}")
    if re.search(r"^case \S+ (PASS|FAIL)$", log_text, re.M) is None:
        failures.append("no case verdict, the run did not finish")
    return figures, failures


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
GOOD_LOG = """check parse     PASS  100 stimulus crossings
check const     PASS  5 constants
check trigger   PASS  40 records: 40 matched, 0 mismatched, 0 without frame, 0 not reached
check readout   PASS  40 records: 40 matched, 0 mismatched, 0 without frame, 0 not reached
check latency   PASS  480 frames, trigger lane 0 40, 938.000 to 938.000 ns
check lock      PASS  24 records over 40 observed windows: 0 mismatched runs, 0 records never observed
check delivery  PASS  7680 words compared, 0 wrong, 0 crossings read twice with different words
check run       PASS  crossings 0 to 400, pre-roll 0
case full_length PASS
"""


def self_test():
    description = {"hits": 100, "front_end_drops": 0}
    variants = [
        ("clean", GOOD_LOG, description, True),
        ("mismatched frame", GOOD_LOG.replace("40 matched, 0 mismatched", "39 matched, 1 mismatched", 1),
         description, False),
        ("latency moved", GOOD_LOG.replace("check latency   PASS", "check latency   FAIL"), description, False),
        ("word wrong", GOOD_LOG.replace("check delivery  PASS  7680 words compared, 0 wrong",
                                        "check delivery  FAIL  7680 words compared, 1 wrong"), description, False),
        ("front-end drop", GOOD_LOG, {"hits": 100, "front_end_drops": 1}, False),
        ("unparsed latency", GOOD_LOG.replace("480 frames", "frames"), description, False),
        ("cut short", GOOD_LOG.replace("case full_length PASS\n", ""), description, False),
    ]
    passed = failed = 0
    for label, text, case, wanted in variants:
        _, failures = judge(text, case)
        ok = not failures
        right = ok == wanted
        print(f"{'PASS' if right else 'FAIL'}  self-test {label:<17} verdict {'PASS' if ok else 'FAIL'}")
        passed += right
        failed += not right
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orbits", type=int, default=ORBITS)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "release", "full_length"))
    parser.add_argument("--timeout", type=float, default=RUN_TIMEOUT)
    parser.add_argument("--binary", help="a bench model already built by run_top.py")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1

    import run_top

    if shutil.which("verilator") is None and not args.binary:
        print("FAIL  verilator not found")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.build_dir, exist_ok=True)
    case_dir = os.path.join(args.build_dir, "case")
    start = time.time()
    description = write_case(case_dir, args.orbits)
    print(f"case: {args.orbits} orbits at {OCCUPANCY:.0f} times occupancy, crossings {description['crossings'][0]} "
          f"to {description['crossings'][1]}, {description['hits']} hits, written in {time.time() - start:.0f} s")

    binary = args.binary
    if binary is None:
        binary, error = run_top.build(args.build_dir, description["relock_wait"])
        if binary is None:
            print(f"FAIL  bench build: {error}")
            print("0 passed, 1 failed")
            return 1

    # The case starts RELOCK_WAIT crossings before the orbit boundary and
    # holds its own bring-up, so the bench adds no pre-roll.
    log_path = os.path.join(args.build_dir, f"{NAME}.log")
    _, passed, error, elapsed = run_top.run(binary, case_dir, ["--preroll", "0"], log_path, args.timeout)
    with open(log_path, errors="replace") as log:
        figures, failures = judge(log.read(), description)
    if error:
        failures.insert(0, error)
    figures["run time"] = f"{elapsed:.0f} s"
    for name, value in figures.items():
        print(f"      {name:<28} {value}")
    ok = not failures
    print(f"{'PASS' if ok else 'FAIL'}  full-length run{'  ' + '; '.join(failures) if failures else ''}")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
