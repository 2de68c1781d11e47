#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_netlist_case.py  Write the netlist smoke case
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_case  # noqa: E402
from tsf.geometry import ORBIT_CROSSINGS, WINDOW_CROSSINGS  # noqa: E402
from tsf.stimfile import write_expect, write_stim  # noqa: E402

GENERATOR = "tb/netlist/make_netlist_case.py"
NAME = "tb_netlist_smoke"
WINDOWS = 60


def rtl_default(name):
    """Default of a tsf_top parameter, which is the value the netlist holds."""
    with open(os.path.join(ROOT, "rtl", "top", "tsf_top.sv")) as handle:
        match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", handle.read())
    if match is None:
        raise SystemExit(f"rtl/top/tsf_top.sv: no default for {name}")
    return int(match.group(1))


# The synthesized image keeps RELOCK_WAIT at its default, which is longer
# than the first orbit, so the clock starts that many crossings before the
# second orbit boundary and the first valid pass is window 896 + 448.
def netlist_case(relock_wait):
    boundary = 2 * ORBIT_CROSSINGS
    first_valid = boundary + ORBIT_CROSSINGS
    case = make_case.tb_smoke()
    case.update(name=NAME, start=boundary - relock_wait, relock_wait=relock_wait,
                stop=first_valid + WINDOW_CROSSINGS * WINDOWS,
                traffic=[first_valid - 40, first_valid + WINDOW_CROSSINGS * WINDOWS - 48],
                l1a_first=first_valid // WINDOW_CROSSINGS + 3, l1a_every=10)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    relock_wait = rtl_default("RELOCK_WAIT")
    case = netlist_case(relock_wait)
    folder = os.path.join(args.out, NAME)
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
    print(f"{NAME}: crossings {case['start']}..{case['stop']}, RELOCK_WAIT {relock_wait}, hits {len(stimulus.hits)}, "
          f"count loads {result.count_loads}, valid windows {len(result.valid_windows())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
