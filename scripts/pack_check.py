#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pack_check.py  Device utilisation check after nextpnr packing
# ----------------------------------------------------------------------
import argparse
import re
import sys

# Cell types that must be reported for the check to count
REQUIRED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_IO", "DP16KD", "MULT18X18D",
            "EHXPLLL", "IOLOGIC"]

LINE = re.compile(r"^Info:\s+([A-Za-z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def parse(text):
    """Return ([(cell, used, available)], problems) of the device utilisation block."""
    lines = text.splitlines()
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        return [], ["no device utilisation section in the log"]

    rows, problems = [], []
    for line in lines[start + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = LINE.match(line.replace("\t", " "))
        if not match:
            problems.append(f"unparsed utilisation line: {line.strip()}")
            continue
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))

    seen = {row[0] for row in rows}
    problems += [f"no utilisation line for {cell}" for cell in REQUIRED if cell not in seen]
    return rows, problems


def judge(text, status):
    rows, problems = parse(text)
    if status != 0:
        problems.append(f"nextpnr exit status {status}")
    if "Program finished normally" not in text:
        problems.append("nextpnr did not finish normally")
    for cell, used, available in rows:
        if used > available:
            problems.append(f"{cell} uses {used} of {available} ({100 * used / available:.0f} %)")
    return rows, problems


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
GOOD = """Info: Device utilisation:
Info: \t          TRELLIS_IO:      70/    365    19%
Info: \t              DP16KD:     111/    208    53%
Info: \t          MULT18X18D:       9/    156     5%
Info: \t             EHXPLLL:       2/      4    50%
Info: \t             IOLOGIC:      37/    224    16%
Info: \t          TRELLIS_FF:   48031/  83640    57%
Info: \t        TRELLIS_COMB:   70000/  83640    83%
Info: \t        TRELLIS_RAMW:    1783/  10455    17%

Info: Program finished normally.
"""


def self_test():
    cases = [
        ("fitting design", GOOD, 0, True),
        ("logic over the device", GOOD.replace("70000/", "143739/"), 0, False),
        ("missing section", GOOD.replace("Device utilisation", "Utilisation"), 0, False),
        ("missing cell line", GOOD.replace("DP16KD", "DP16KX"), 0, False),
        ("unparsed line", GOOD.replace("    53%", "  n/a"), 0, False),
        ("nextpnr failed", GOOD, 1, False),
        ("run cut short", GOOD.replace("Program finished normally.", ""), 0, False),
    ]
    failed = 0
    for name, text, status, expect_pass in cases:
        _, problems = judge(text, status)
        ok = (not problems) == expect_pass
        failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'}  self-test {name}: {'; '.join(problems) or 'fits'}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?", help="nextpnr log of a --pack-only run")
    parser.add_argument("--status", type=int, default=0, help="exit status of that run")
    parser.add_argument("--summary", help="file to write the utilisation table to")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.log:
        parser.error("a log is needed")

    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  pack: {error}")
        return 1

    rows, problems = judge(text, args.status)
    table = "".join(f"{cell:<14} {used:>7} of {available:>6}  {100 * used / available:5.1f} %\n"
                    for cell, used, available in rows if available)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(table)
    sys.stdout.write(table)
    for problem in problems:
        print(f"FAIL  pack: {problem}")
    if problems:
        return 1
    print("PASS  pack: every cell type fits the LFE5U-85F")
    return 0


if __name__ == "__main__":
    sys.exit(main())
