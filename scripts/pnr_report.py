#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pnr_report.py  Clock closure of the release seeds
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clocks that clock flip-flops or RAM. The edge clocks drive only DDR cells
# and the oscillator only the local PLL, so nextpnr gives them no figure.
CLOCKS = {
    "core":      "core_clock",
    "gear left": "gear_clock_left",
    "gear right": "gear_clock_right",
    "local":     "local_clock",
    "eth_rx":    "rgmii_rxc",
    "crossing":  "xclk_in",
}
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--allow-fabric-eclk"]
FMAX_LINE = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
AGREEMENT_MHZ = 0.01


def clock_name(net):
    """Domain of a nextpnr clock net, such as $glbnet$gear_clock_left."""
    bare = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for name, stem in CLOCKS.items():
        if bare == stem:
            return name
    return None


# ----------------------------------------------------------------------
# One seed
# ----------------------------------------------------------------------
def read_seed(folder):
    """Figures and problems of one run. A seed passes only with no problem."""
    result = {"clocks": {}, "problems": [], "notes": [], "reported": False}
    problems = result["problems"]
    if not os.path.isdir(folder):
        problems.append("not run, no folder")
        return result

    command_path = os.path.join(folder, "command.txt")
    try:
        with open(command_path) as handle:
            command = handle.read().split()
        if not command or "nextpnr-ecp5" not in os.path.basename(command[0]):
            problems.append("command.txt does not hold a nextpnr-ecp5 command")
        for option in FORBIDDEN:
            if option in command:
                problems.append(f"command line holds {option}")
    except OSError as error:
        problems.append(f"no command record: {error}")

    # log, last figure of each clock, which is the one after routing
    log_figures = {}
    try:
        with open(os.path.join(folder, "nextpnr.log"), errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        problems.append(f"no log: {error}")
        log = []
    for line in log:
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if match is None:
                problems.append(f"unparsed log line: {line.strip()[:120]}")
                continue
            log_figures[match.group(2)] = (float(match.group(3)), float(match.group(5)), match.group(4))
        elif line.startswith("ERROR:"):
            problems.append(f"log: {line.strip()[:160]}")
    if log and not any(line.startswith("Info: Routing complete") or "Router2 time" in line or
                       line.startswith("Info: Program finished normally") for line in log):
        problems.append("log shows no completed route")

    # report JSON
    report_figures = {}
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        for net, figures in report["fmax"].items():
            report_figures[net] = (float(figures["achieved"]), float(figures["constraint"]))
        result["utilization"] = report.get("utilization", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"report JSON not read: {error}")

    # both sources must agree net by net
    for net in sorted(set(log_figures) | set(report_figures)):
        name = clock_name(net)
        if net not in log_figures or net not in report_figures:
            problems.append(f"{net} in {'the report only' if net in report_figures else 'the log only'}")
            continue
        achieved, target = report_figures[net]
        log_achieved, log_target, log_verdict = log_figures[net]
        if abs(achieved - log_achieved) > AGREEMENT_MHZ or abs(target - log_target) > AGREEMENT_MHZ:
            problems.append(f"{net}: report {achieved:.2f}/{target:.2f} MHz, log {log_achieved:.2f}/{log_target:.2f}")
        verdict = "PASS" if achieved >= target else "FAIL"
        if verdict != log_verdict:
            problems.append(f"{net}: log says {log_verdict}, figures say {verdict}")
        if name is None:
            result["notes"].append(f"clock {net} is not a known domain")
            name = net
        result["clocks"][name] = (achieved, target, verdict)

    result["reported"] = bool(log) and bool(report_figures)
    if result["reported"]:
        for name in CLOCKS:
            if name not in result["clocks"]:
                problems.append(f"clock {name} not reported")
    return result


def seed_passes(result):
    return not result["problems"] and all(verdict == "PASS" for _, _, verdict in result["clocks"].values())


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def report(folder, seeds, committed, out):
    results = {seed: read_seed(os.path.join(folder, f"seed{seed}")) for seed in seeds}
    lines = []
    lines.append("Clock closure, achieved against target frequency (MHz)")
    header = f"{'Clock':<12}" + "".join(f"{'seed ' + str(seed) + (' (committed)' if seed == committed else ''):>26}"
                                      for seed in seeds)
    lines.append(header)
    names = list(CLOCKS) + sorted({name for result in results.values() for name in result["clocks"]} - set(CLOCKS))
    for name in names:
        row = f"{name:<12}"
        for seed in seeds:
            figures = results[seed]["clocks"].get(name)
            cell = f"{figures[0]:.2f} / {figures[1]:.2f} {figures[2]}" if figures else "missing"
            row += f"{cell:>26}"
        lines.append(row)
    lines.append(f"{'hold':<12}" + "".join(f"{'unchecked':>26}" for _ in seeds))
    lines.append("")
    lines.append("Hold is not checked: nextpnr-ecp5 reports no hold slack, so no seed is passed on hold.")
    lines.append("")

    verdicts = {}
    for seed in seeds:
        result = results[seed]
        verdicts[seed] = seed_passes(result)
        failing = [name for name, (_, _, verdict) in result["clocks"].items() if verdict != "PASS"]
        detail = "; ".join(result["problems"] + [f"{name} below target" for name in failing])
        lines.append(f"{'PASS' if verdicts[seed] else 'FAIL'}  seed {seed}{'  ' + detail if detail else ''}")
        for note in result["notes"]:
            lines.append(f"      note: {note}")

    others = [seed for seed in seeds if seed != committed]
    unreported = [seed for seed in seeds if not results[seed]["reported"]]
    ok = (committed in verdicts and verdicts[committed] and any(verdicts[seed] for seed in others)
          and not unreported)
    if unreported:
        lines.append(f"FAIL  not reported: seed {', '.join(str(seed) for seed in unreported)}")
    if committed not in verdicts:
        lines.append(f"FAIL  committed seed {committed} was not run")
    lines.append(f"{'PASS' if ok else 'FAIL'}  setup met on the committed seed {committed}: "
                 f"{'yes' if verdicts.get(committed) else 'no'}, on others: "
                 f"{', '.join(str(seed) for seed in others if verdicts[seed]) or 'none'}")
    lines.append("UNCHECKED  hold on every seed")
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")
    return ok


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------
# Seed folders written here from one good run, each spoilt in one way, must
# give the verdicts listed.
def write_seed(folder, figures, command_extra="", log_extra="", drop_from_report=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(f"nextpnr-ecp5 --85k --seed 1 --report report.json --detailed-timing-report {command_extra}\n")
    log = ["Info: Routing complete."]
    fmax = {}
    for net, (achieved, target) in figures.items():
        verdict = "PASS" if achieved >= target else "FAIL"
        log.append(f"{'Info' if verdict == 'PASS' else 'ERROR'}: Max frequency for clock '{net}': "
                   f"{achieved:.2f} MHz ({verdict} at {target:.2f} MHz)")
        if net != drop_from_report:
            fmax[net] = {"achieved": achieved, "constraint": target}
    if log_extra:
        log.append(log_extra)
    log.append("Info: Program finished normally.")
    with open(os.path.join(folder, "nextpnr.log"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"fmax": fmax, "utilization": {}}, handle)


def self_test(folder):
    good = {"$glbnet$core_clock": (90.0, 80.0), "$glbnet$gear_clock_left": (150.0, 140.02),
            "$glbnet$gear_clock_right": (151.0, 140.02), "$glbnet$local_clock": (130.0, 125.0),
            "$glbnet$rgmii_rxc$TRELLIS_IO_IN": (180.0, 125.0), "$glbnet$xclk_in$TRELLIS_IO_IN": (600.0, 40.0)}
    slow = dict(good)
    slow["$glbnet$gear_clock_left"] = (129.57, 140.02)
    no_core = {net: figures for net, figures in good.items() if "core" not in net}

    variants = [
        ("all four met", {1: good, 2: good, 3: good, 4: good}, {}, True),
        ("one other met", {1: good, 2: slow, 3: slow, 4: good}, {}, True),
        ("committed slow", {1: slow, 2: good, 3: good, 4: good}, {}, False),
        ("others all slow", {1: good, 2: slow, 3: slow, 4: slow}, {}, False),
        ("clock missing", {1: no_core, 2: good, 3: good, 4: good}, {}, False),
        ("unparsed line", {1: good, 2: good, 3: good, 4: good},
         {"log_extra": "Info: Max frequency for clock 'x': n/a"}, False),
        ("report lacks clock", {1: good, 2: good, 3: good, 4: good},
         {"drop_from_report": "$glbnet$local_clock"}, False),
        ("allow-fail option", {1: good, 2: good, 3: good, 4: good},
         {"command_extra": "--timing-allow-fail"}, False),
    ]
    passed = failed = 0
    for label, runs, spoil, wanted in variants:
        base = os.path.join(folder, label.replace(" ", "_"))
        shutil.rmtree(base, ignore_errors=True)
        for seed, figures in runs.items():
            write_seed(os.path.join(base, f"seed{seed}"), figures, **(spoil if seed == 1 else {}))
        sys.stdout = open(os.devnull, "w")
        try:
            verdict = report(base, [1, 2, 3, 4], 1, None)
        finally:
            sys.stdout.close()
            sys.stdout = sys.__stdout__
        right = verdict == wanted
        print(f"{'PASS' if right else 'FAIL'}  self-test {label}: verdict {'PASS' if verdict else 'FAIL'}")
        passed += right
        failed += not right

    missing = os.path.join(folder, "missing_seed")
    shutil.rmtree(missing, ignore_errors=True)
    for seed in (1, 2, 3):
        write_seed(os.path.join(missing, f"seed{seed}"), good)
    sys.stdout = open(os.devnull, "w")
    try:
        verdict = report(missing, [1, 2, 3, 4], 1, None)
    finally:
        sys.stdout.close()
        sys.stdout = sys.__stdout__
    right = verdict is False
    print(f"{'PASS' if right else 'FAIL'}  self-test seed 4 not run: verdict {'PASS' if verdict else 'FAIL'}")
    passed += right
    failed += not right
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "build", "release"),
                        help="holds seed<N>/ with command.txt, nextpnr.log and report.json")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--committed", type=int, default=1)
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        folder = os.path.join(ROOT, "build", "release", "pnr_self_test")
        os.makedirs(folder, exist_ok=True)
        return 0 if self_test(folder) else 1
    return 0 if report(args.folder, args.seeds, args.committed, args.out) else 1


if __name__ == "__main__":
    sys.exit(main())
