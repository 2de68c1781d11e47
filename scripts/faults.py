#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py  Draw planted faults and check that CI catches them
# ----------------------------------------------------------------------
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "faults", "faults.csv")
EQUIVALENT = os.path.join(ROOT, "faults", "equivalent.csv")
FIELDS = ["id", "file", "line", "operator", "occurrence", "check"]

# ----------------------------------------------------------------------
# Operators: name, pattern, replacement
# ----------------------------------------------------------------------
OPERATORS = {
    "equal-to-unequal":  (r"==",                     "!="),
    "unequal-to-equal":  (r"!=",                     "=="),
    "less-to-less-equal": (r"(?<![<=])<(?![<=])",     "<="),
    "plus-to-minus":     (r"(?<=\w|\))\s*\+\s*(?=\w|\()", " - "),
    "and-to-or":         (r"&&",                     "||"),
    "constant-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "invert-bit":        (r"1'b([01])",              None),
    "frequency-half":    (r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHz", None),
    "io-standard":       (r"IO_TYPE=LVDS\b",         "IO_TYPE=LVCMOS25"),
}


def replace_nth(line, operator, occurrence):
    pattern, replacement = OPERATORS[operator]
    matches = list(re.finditer(pattern, line))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if operator == "constant-plus-one":
        new = str(int(match.group(1)) + 1)
    elif operator == "invert-bit":
        new = "1'b" + ("0" if match.group(1) == "1" else "1")
    elif operator == "frequency-half":
        new = f'FREQUENCY PORT "{match.group(1)}" {float(match.group(2)) / 2:g} MHz'
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def read_equivalent():
    """Rows shown to be equivalent, by id, each with its argument."""
    if not os.path.exists(EQUIVALENT):
        return {}
    with open(EQUIVALENT, newline="") as handle:
        return {row["id"]: row["reason"] for row in csv.DictReader(handle)}


def is_code_line(line):
    stripped = line.strip()
    return bool(stripped) and not stripped.startswith(("//", "#", "*", "/*"))


# ----------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------
def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    with open(os.path.join(ROOT, args.file)) as handle:
        lines = handle.read().splitlines()

    candidates = []
    for number, line in enumerate(lines):
        if not is_code_line(line):
            continue
        for operator in args.operators:
            count = len(re.findall(OPERATORS[operator][0], line))
            candidates += [(line.strip(), operator, index) for index in range(count)]
    if len(candidates) < args.count:
        sys.exit(f"{args.file}: only {len(candidates)} places for {args.operators}")

    taken = {(row["file"], row["line"], row["operator"], row["occurrence"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    while added < args.count:
        line, operator, occurrence = rng.choice(candidates)
        key = (args.file, line, operator, str(occurrence))
        if key in taken:
            continue
        taken.add(key)
        rows.append(dict(id=f"F{next_id:02d}", file=args.file, line=line, operator=operator,
                         occurrence=occurrence, check=args.check))
        next_id += 1
        added += 1

    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    return 0


# ----------------------------------------------------------------------
# Apply and run
# ----------------------------------------------------------------------
def plant(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times, expected once: {row['line']!r}"
    index = hits[0]
    mutated = replace_nth(lines[index], row["operator"], int(row["occurrence"]))
    if mutated is None or mutated == lines[index]:
        return f"operator {row['operator']} does not apply"
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    for name in filter(None, files):
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def table_problems(rows, equivalent):
    """Reasons why the table cannot stand as the planted-fault set."""
    problems = []
    ids = {row["id"] for row in rows}
    for name, reason in equivalent.items():
        if name not in ids:
            problems.append(f"equivalent fault {name} is not in the table")
        if not (reason or "").strip():
            problems.append(f"equivalent fault {name} has no argument")
    live = [row for row in rows if row["id"] not in equivalent]
    if len(live) < 3:
        problems.append(f"fault table holds {len(live)} faults that are not equivalent, at least 3 are needed")
    if not any(row["file"].startswith(("constraints/", "pins/", "flow/")) for row in live):
        problems.append("no fault in constraints or flow settings")
    return problems


def verdict(caught, equivalent, judged=True):
    """(counts as a miss, word) for one fault run; judged is False when the check fails without it."""
    if not judged:
        return True, "CANNOT JUDGE, the check fails without the fault"
    if equivalent:
        return caught, "CAUGHT ALTHOUGH LISTED EQUIVALENT" if caught else "equivalent, not caught"
    return not caught, "caught" if caught else "MISSED"


def self_test():
    """Feed the table rules and the verdict bad cases, each of which must fail."""
    rows = [dict(id=f"F0{n}", file=name) for n, name in
            enumerate(["rtl/a.sv", "rtl/b.sv", "rtl/c.sv", "constraints/d.lpf"], 1)]
    cases = [
        ("equivalent id not in the table", table_problems(rows, {"F09": "reason"})),
        ("equivalent row without argument", table_problems(rows, {"F01": " "})),
        ("two faults left after the equivalent", table_problems(rows[:3], {"F01": "reason"})),
        ("constraints fault listed equivalent", table_problems(rows, {"F04": "reason"})),
        ("equivalent fault caught", [1] if verdict(True, True)[0] else []),
        ("fault missed", [1] if verdict(False, False)[0] else []),
        ("check failing without the fault", [1] if verdict(True, False, judged=False)[0] else []),
    ]
    good = not table_problems(rows, {"F01": "reason"}) and not verdict(False, True)[0] \
        and not verdict(True, False)[0]
    failed = [f"{name} was not refused" for name, problems in cases if not problems]
    if not good:
        failed.append("a good table or verdict was refused")
    for text in failed:
        print(f"self-test: {text}")
    return not failed


def run_check(command, tree, limit):
    """Return the exit status of a check in a tree, or None after a time-out."""
    check = subprocess.Popen(command, shell=True, cwd=tree, stdout=subprocess.DEVNULL,
                             stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        return check.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(check.pid, signal.SIGKILL)
        check.wait()
        return None


def run(args):
    if not self_test():
        return 1
    rows = read_table()
    equivalent = read_equivalent()
    problems = table_problems(rows, equivalent)
    for problem in problems:
        print(problem)
    if problems:
        return 1
    rows = [row for row in rows if not args.only or row["id"] in args.only]

    # A check that fails without any fault cannot show that it catches one.
    baseline = {}
    for command in sorted({row["check"] for row in rows}):
        with tempfile.TemporaryDirectory(prefix="baseline-", dir=args.work) as tree:
            copy_tree(tree)
            baseline[command] = run_check(command, tree, args.limit) == 0
        print(f"without faults `{command}` {'passes' if baseline[command] else 'FAILS'}", flush=True)

    missed = 0
    for row in rows:
        if not baseline[row["check"]]:
            miss, word = verdict(True, row["id"] in equivalent, judged=False)
            print(f"{row['id']} {word}  {row['operator']} in {row['file']} by `{row['check']}`",
                  flush=True)
            missed += miss
            continue
        with tempfile.TemporaryDirectory(prefix="fault-", dir=args.work) as tree:
            copy_tree(tree)
            problem = plant(tree, row)
            if problem:
                print(f"{row['id']} CANNOT RUN  {problem}")
                missed += 1
                continue
            # A check that hangs on the fault fails, so a time-out counts as caught.
            code = run_check(row["check"], tree, args.limit)
            caught = code != 0
            how = f" (exit {code})" if code is not None else f" (time-out after {args.limit} s)"
            miss, word = verdict(caught, row["id"] in equivalent)
            print(f"{row['id']} {word}{how}  {row['operator']} in "
                  f"{row['file']} by `{row['check']}`", flush=True)
            missed += miss
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--operators", nargs="+", required=True, choices=sorted(OPERATORS))
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    running = sub.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--limit", type=int, default=600)
    running.add_argument("--work", default="/tmp")
    sub.add_parser("self-test")
    args = parser.parse_args()
    if args.command == "self-test":
        return 0 if self_test() else 1
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
