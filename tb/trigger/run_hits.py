#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_hits.py  Hit window and segment testbench runner
# ----------------------------------------------------------------------
"""Generate lane traffic, run tb_hit_segments in Verilator, compare.

Each case writes a stimulus file, runs the testbench and compares every
offered segment, drop count and pass validity with reference.py. The case
"fault" feeds the testbench one hit fewer than the reference sees, so the
comparison must fail; the runner fails when it does not.
"""
import argparse
import pathlib
import random
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reference as ref  # noqa: E402

ROOT  = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "hitwindow" / "sim"

SOURCES = [
    "rtl/trigger/hit_geometry.sv",
    "rtl/trigger/hit_lane.sv",
    "rtl/trigger/hit_window.sv",
    "rtl/trigger/segment_finder.sv",
    "rtl/trigger/segment_select.sv",
    "rtl/trigger/hit_segments.sv",
    "tb/trigger/tb_hit_segments.sv",
]

ORBIT     = 3584
MAX_AGE   = 15
OFFER_CYCLE = 3
ICARUS_CYCLES = 1100


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------
class Traffic:
    """True hits of a run, sent through per-lane queues."""

    def __init__(self, seed, start, windows):
        self.random = random.Random(seed)
        self.start = start
        self.stop = start + windows * ref.WINDOW
        self.arrivals = {}

    def add(self, lane, address, true_crossing, fine):
        if self.start <= true_crossing < self.stop:
            self.arrivals.setdefault((lane, true_crossing), []).append((address, fine))

    def add_cell(self, sl, layer, cell, true_crossing, fine):
        if not 0 <= cell < ref.CELLS[sl]:
            return
        wire = layer * ref.CELLS[sl] + cell
        self.add(ref.FIRST_LANE[sl] + wire // ref.WIRES[sl], wire % ref.WIRES[sl], true_crossing, fine)

    def noise(self, rate, bad_rate=0.0):
        for lane in range(ref.LANES):
            size = ref.WIRES[ref.lane_superlayer(lane)]
            for crossing in range(self.start, self.stop):
                if self.random.random() < rate:
                    address = self.random.randrange(size)
                    if size < 64 and self.random.random() < bad_rate:
                        address = self.random.randrange(size, 64)
                    self.add(lane, address, crossing, self.random.randrange(2))

    def segment(self, sl, cell, collision, repeat=0.0):
        """Hits of a track through the hourglass of a middle cell."""
        for layer, offsets in enumerate(((-1, 0, 1), (-1, 0), (0,), (-1, 0), (-1, 0, 1))):
            if self.random.random() < 0.1:
                continue
            chosen = cell + self.random.choice(offsets)
            drift = self.random.randrange(16)
            self.add_cell(sl, layer, chosen, collision + drift // 2, drift % 2)
            if self.random.random() < repeat:
                again = collision + self.random.randrange(-3, 12)
                self.add_cell(sl, layer, chosen, again, self.random.randrange(2))

    def wall(self, sl, first, last, collision):
        """Every cell of every layer hit, so that neighbouring finders tie."""
        for layer in range(5):
            for cell in range(first, last + 1):
                self.add_cell(sl, layer, cell, collision + self.random.randrange(3), 0)

    def send(self, oldest_first):
        """Line contents per (lane, crossing): (address, age, fine)."""
        sent = {}
        for lane in range(ref.LANES):
            waiting = []
            for crossing in range(self.start, self.stop + MAX_AGE + 1):
                waiting.extend((crossing, address, fine)
                               for address, fine in self.arrivals.get((lane, crossing), ()))
                waiting = [hit for hit in waiting if crossing - hit[0] <= MAX_AGE]
                if not waiting:
                    continue
                pick = 0 if oldest_first[lane] else self.random.randrange(len(waiting))
                true, address, fine = waiting.pop(pick)
                sent[lane, crossing] = (address, crossing - true, fine)
        return sent


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
def make_case(name, seed):
    """Return (cycles, sent): control per core cycle and line hits."""
    rnd = random.Random(seed)
    windows = 60
    start = ORBIT - 20 * ref.WINDOW
    traffic = Traffic(seed, start, windows)
    traffic.noise(0.5 if name != "sparse" else 0.05, bad_rate=0.02)
    for window in range(windows):
        collision = start + window * ref.WINDOW
        if name == "drops" and window % 7 == 3:
            # one superlayer full of tracks, more than it can offer
            sl = 2 + window % 3
            for cell in range(1, ref.CELLS[sl] - 1, 3):
                traffic.segment(sl, cell, collision + rnd.randrange(8))
        if name == "walls" and window % 5 == 2:
            # rows full of tied finders at the top of one superlayer use up the hold cycles
            sl = (window // 5) % 5
            first = ref.CELLS[sl] - 8 * (2 + window % 3)
            traffic.wall(sl, first, min(ref.CELLS[sl] - 1, first + 9 + window % 13), collision)
        for _ in range(rnd.randrange(6)):
            sl = rnd.randrange(5)
            traffic.segment(sl, rnd.randrange(ref.CELLS[sl]), collision + rnd.randrange(8), repeat=0.3)
    oldest_first = [name != "order" and rnd.random() < 0.8 for _ in range(ref.LANES)]
    sent = traffic.send(oldest_first)

    # control: reset for a while, then run; some cases stop in between
    cycles = []
    stops = {
        "reset": [(start + 23 * 8 + 3, 3), (start + 41 * 8, 1)],
        "count": [(start + 30 * 8 + 5, 9)],
    }.get(name, [])
    for crossing in range(start - 4 * ref.WINDOW, start + windows * ref.WINDOW + MAX_AGE + 1):
        halted = crossing < start - 2 * ref.WINDOW + 3
        reset_now = halted
        count_ok = True
        for first, length in stops:
            if first <= crossing < first + length:
                if name == "count":
                    count_ok = False
                else:
                    reset_now = True
        for phase in (0, 1):
            cycles.append((reset_now, count_ok, crossing, phase))
    return cycles, sent


def write_stimulus(path, cycles, sent, skip=None):
    accepted = []
    with open(path, "w") as out:
        for reset, count_ok, crossing, phase in cycles:
            word = (int(reset) << 302) | (int(count_ok) << 301) | (phase << 300) | ((crossing % ORBIT) << 288)
            for lane in range(ref.LANES):
                hit = sent.get((lane, crossing))
                if hit is None or (lane, crossing) == skip:
                    continue
                address, age, fine = hit
                word |= ((1 << 11) | (age << 7) | (fine << 6) | address) << (lane * 12)
            out.write(f"{word:076x}\n")
            if phase == 0 and not reset and count_ok:
                for lane in range(ref.LANES):
                    hit = sent.get((lane, crossing))
                    if hit and ref.lane_wire(lane, hit[0]) is not None:
                        accepted.append(ref.Hit(lane, hit[0], crossing - hit[1], hit[2]))
    return accepted


# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------
class Tally:
    def __init__(self):
        self.checks = {}
        self.notes = []

    def check(self, name, ok, note):
        passed, failed = self.checks.get(name, (0, 0))
        self.checks[name] = (passed + ok, failed + (not ok))
        if not ok and len(self.notes) < 20:
            self.notes.append(f"{name}: {note}")


def compare(log_path, cycles, accepted, sent, tally):
    running = [(not reset and count_ok, crossing, phase) for reset, count_ok, crossing, phase in cycles]
    expected = ref.expected_passes([(count_ok, not reset and count_ok, crossing, phase)
                                    for reset, count_ok, crossing, phase in cycles], accepted)
    lines = log_path.read_text().splitlines()
    tally.check("log", bool(lines) and lines[-1] == "END", "log incomplete")

    seen = {}
    dropped = {}
    bad = 0
    unknown = 0
    for line in lines[:-1]:
        fields = line.split()
        index = int(fields[1])
        if index >= len(cycles):
            continue
        _, _, crossing, phase = cycles[index]
        position = (crossing % ref.WINDOW) * 2 + phase
        window = crossing // ref.WINDOW - (1 if position >= OFFER_CYCLE else 2)
        if fields[0] == "S":
            sl, engine, cell = int(fields[2]), int(fields[3]), int(fields[4])
            first_hits, second_hits = int(fields[5], 16), int(fields[6], 16)
            first_times, second_times = int(fields[7], 16), int(fields[8], 16)
            hits = first_hits | second_hits
            hit_layers = {layer for k, (layer, _) in enumerate(ref.HOURGLASS) if (hits >> k) & 1}
            want_layers = sum(1 << layer for layer in hit_layers)
            tally.check("layers", int(fields[9], 16) == want_layers, f"cycle {index}: layers {fields[9]}")
            seen.setdefault(window, []).append(((index, engine), ref.Segment(
                sl, cell,
                tuple((first_hits >> k) & 1 for k in range(11)),
                tuple((second_hits >> k) & 1 for k in range(11)),
                tuple((first_times >> (4 * k)) & 15 for k in range(11)),
                tuple((second_times >> (4 * k)) & 15 for k in range(11)))))
        elif fields[0] == "D":
            dropped[window, int(fields[2])] = int(fields[3])
        elif fields[0] == "B":
            bad += 1
        elif fields[0] == "X":
            unknown += 1

    sent_bad = sum(1 for (lane, crossing), hit in sent.items()
                   if ref.lane_wire(lane, hit[0]) is None
                   and any(c == crossing and p == 0 and not r and ok for r, ok, c, p in cycles))
    tally.check("bad_address", bad == sent_bad, f"{bad} flagged, {sent_bad} sent")
    tally.check("known_outputs", unknown == 0, f"{unknown} unknown control outputs")

    # a pass whose selection window meets a stop is cut short
    interrupted = set()
    for ok, crossing, phase in running:
        if not ok:
            window = crossing // ref.WINDOW
            position = (crossing % ref.WINDOW) * 2 + phase
            interrupted |= {window - 1, window} if position >= 14 else {window - 1}
    last = running[-1][1] // ref.WINDOW
    interrupted |= {window for window in expected if window + 1 >= last}
    for window, result in sorted(expected.items()):
        got = seen.get(window, [])
        if result.valid and window in interrupted:
            continue
        if not result.valid:
            tally.check("invalid_pass", not got, f"pass {window} invalid but offered {len(got)}")
            continue
        by_sl = {}
        for rank, segment in got:
            by_sl.setdefault(segment.sl, []).append((rank, segment))
        for sl in range(5):
            want = [segment.key() for segment in result.segments if segment.sl == sl]
            have = sorted(by_sl.get(sl, []), key=lambda item: item[0])
            cells = [segment.cell for _, segment in have]
            tally.check("offer_order", cells == sorted(cells) and len(set(cells)) == len(cells),
                        f"pass {window} sl {sl} cells {cells}")
            ok = [segment.key() for _, segment in have] == want
            tally.check("segments", ok, f"pass {window} sl {sl}: want {len(want)} got {len(have)}"
                        + ("" if ok else f" first want {want[:1]} got {[s.key() for _, s in have[:1]]}"))
            tally.check("dropped", dropped.get((window, sl)) == result.dropped[sl],
                        f"pass {window} sl {sl} dropped {dropped.get((window, sl))} want {result.dropped[sl]}")
    return sum(1 for result in expected.values() if result.valid), \
        sum(len(result.segments) for result in expected.values() if result.valid)


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
def build(jobs):
    if shutil.which("verilator") is None:
        sys.exit("error: verilator not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_hit_segments", "--Mdir", str(BUILD / "obj"),
               "-o", "tb_hit_segments"] + [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("error: testbench did not build")


def withheld_hit(cycles, sent, accepted):
    """A sent hit that is the only one on a wire of an offered segment."""
    control = [(count_ok, not reset and count_ok, crossing, phase) for reset, count_ok, crossing, phase in cycles]
    for window, result in sorted(ref.expected_passes(control, accepted).items()):
        start = ref.WINDOW * window - 24
        for segment in result.segments:
            hits = [first | second for first, second in zip(segment.first_hits, segment.second_hits)]
            for (layer, offset), hit in zip(ref.HOURGLASS, hits):
                if not hit:
                    continue
                place = (segment.sl, layer, segment.cell + offset)
                on_wire = [h for h in accepted if ref.lane_wire(h.lane, h.address) == place
                           and start <= h.true_crossing < start + 16]
                if len(on_wire) != 1:
                    continue
                target = on_wire[0]
                for (lane, crossing), (address, age, fine) in sent.items():
                    if (lane, address, crossing - age, fine) == (target.lane, target.address,
                                                                 target.true_crossing, target.fine):
                        return lane, crossing
    raise RuntimeError("no hit to withhold")


def build_icarus():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"error: {tool} not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-s", "tb_hit_segments", "-o", str(BUILD / "tb_hit_segments.vvp")] \
        + [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("error: Icarus testbench did not build")


def run_case(name, seed, fault=False, icarus=False, limit=None):
    cycles, sent = make_case(name, seed)
    if limit:
        cycles = cycles[:limit]
    tag = f"{name}{'_fault' if fault else ''}{'_icarus' if icarus else ''}"
    stimulus = BUILD / f"{tag}.hex"
    log = BUILD / f"{tag}.log"
    accepted = write_stimulus(stimulus, cycles, sent)
    if fault:
        write_stimulus(stimulus, cycles, sent, skip=withheld_hit(cycles, sent, accepted))
    program = ["vvp", "-n", str(BUILD / "tb_hit_segments.vvp")] if icarus else [str(BUILD / "obj" / "tb_hit_segments")]
    result = subprocess.run(program + [f"+stimulus={stimulus}", f"+log={log}", f"+cycles={len(cycles)}"],
                            capture_output=True, text=True, timeout=1200)
    tally = Tally()
    tally.check("simulation", result.returncode == 0, result.stderr[-300:])
    passes, segments = compare(log, cycles, accepted, sent, tally) if log.exists() else (0, 0)
    return tally, passes, segments


def mutated_logs(log_path, cycles, accepted, sent):
    """Each check against a log corrupted so that it alone must fail."""
    lines = log_path.read_text().splitlines()
    segments = [i for i, line in enumerate(lines) if line.startswith("S ")]
    drops = [i for i, line in enumerate(lines) if line.startswith("D ")]
    running = [(not reset and count_ok, crossing, phase) for reset, count_ok, crossing, phase in cycles]
    invalid_cycle = next(i for i, (ok, crossing, phase) in enumerate(running)
                         if ok and i > 40 and (crossing % ref.WINDOW) * 2 + phase == 6)

    def swapped(lines):
        a, b = next((a, b) for a, b in zip(segments, segments[1:])
                    if lines[a].split()[2] == lines[b].split()[2])
        fields_a, fields_b = lines[a].split(), lines[b].split()
        fields_a[4], fields_b[4] = fields_b[4], fields_a[4]
        out = list(lines)
        out[a], out[b] = " ".join(fields_a), " ".join(fields_b)
        return out

    def more_drops(lines):
        middle = drops[len(drops) // 2]
        fields = lines[middle].split()
        fields[3] = str(int(fields[3]) + 1)
        return lines[:middle] + [" ".join(fields)] + lines[middle + 1:]

    return {
        "segments": lines[:segments[3]] + lines[segments[3] + 1:],
        "offer_order": swapped(lines),
        "dropped": more_drops(lines),
        "bad_address": lines[:-1] + ["B 100 3", "END"],
        "invalid_pass": lines[:-1] + [f"S {invalid_cycle} 0 0 5 000 000 0 0 00", "END"],
        "known_outputs": lines[:-1] + ["X 100 segment_valid 0 0", "END"],
        "layers": [line[:-2] + ("00" if not line.endswith("00") else "01") if i == segments[5] else line
                   for i, line in enumerate(lines)],
        "log": lines[:-1],
    }


def self_test(seed):
    """Feed the comparison corrupted logs; every check must report a failure."""
    cycles, sent = make_case("reset", seed)
    accepted = write_stimulus(BUILD / "self_test.hex", cycles, sent)
    log = BUILD / "reset.log"
    if not log.exists():
        return {"log": False}
    caught = {}
    for check, lines in mutated_logs(log, cycles, accepted, sent).items():
        bad = BUILD / f"self_test_{check}.log"
        bad.write_text("\n".join(lines) + "\n")
        tally = Tally()
        compare(bad, cycles, accepted, sent, tally)
        caught[check] = tally.checks.get(check, (0, 0))[1] > 0

    # a testbench run without its arguments must end in failure
    result = subprocess.run([str(BUILD / "obj" / "tb_hit_segments")], capture_output=True, text=True,
                            timeout=60)
    caught["simulation"] = result.returncode != 0
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="*", default=["noise", "sparse", "drops", "walls", "order", "reset", "count"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()

    if not args.no_build:
        build(args.jobs)
        build_icarus()

    failures = 0
    for name in args.cases:
        tally, passes, segments = run_case(name, args.seed)
        for check, (passed, failed) in sorted(tally.checks.items()):
            print(f"CHECK {name}.{check:<14} {passed} passed {failed} failed")
        for note in tally.notes:
            print(f"  {note}")
        bad = sum(failed for _, failed in tally.checks.values())
        print(f"CASE {name}: {passes} valid passes, {segments} segments, {'FAIL' if bad else 'ok'}")
        failures += bool(bad)

    tally, _, _ = run_case("noise", args.seed, fault=True)
    caught = tally.checks.get("segments", (0, 0))[1] > 0
    print(f"CASE fault: withheld hit {'caught' if caught else 'NOT caught'}")
    failures += not caught

    # four-state run: a reset from the first cycle and one in mid-traffic
    tally, passes, segments = run_case("reset", args.seed, icarus=True, limit=ICARUS_CYCLES)
    for check, (passed, failed) in sorted(tally.checks.items()):
        print(f"CHECK icarus.{check:<14} {passed} passed {failed} failed")
    for note in tally.notes:
        print(f"  {note}")
    bad = sum(failed for _, failed in tally.checks.values())
    print(f"CASE icarus: {passes} valid passes, {segments} segments, {'FAIL' if bad else 'ok'}")
    failures += bool(bad)

    caught = self_test(args.seed)
    for check, ok in sorted(caught.items()):
        print(f"CHECK self_test.{check:<14} {'caught' if ok else 'NOT caught'}")
    failures += not all(caught.values())

    total = len(args.cases) + 3
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
