#!/usr/bin/env python3
# ----------------------------------------------------------------------
# engine_check.py  Fit engine RTL against the tuple fit reference
# ----------------------------------------------------------------------
import argparse
import os
import random
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from tsf import fit, segments  # noqa: E402
from tsf.geometry import LAYERS, SUPERLAYERS, WINDOW_CROSSINGS  # noqa: E402
from tsf.tables import HOURGLASS, WIRE_OFFSET  # noqa: E402

LATENCY = 7
CELLS   = 11
PACKAGE = "rtl/generated/tsf_tables_pkg.sv"
ENGINE  = "rtl/fit/fit_engine.sv"
BENCH   = "runs/ooc-fit/engine_bench.sv"
PORTS   = ("clk", "segment_valid", "segment_cell", "segment_first_hit", "segment_second_hit",
           "segment_first_time", "segment_second_time", "result_valid", "result_fitted", "result_t0",
           "result_phi", "result_cell")


# ----------------------------------------------------------------------
# Offers
# ----------------------------------------------------------------------
def pack(sl, cell, first_hit, second_hit, first_time, second_time):
    return (sl, cell, tuple(first_hit), tuple(second_hit), tuple(first_time), tuple(second_time))


def physics_offers(seed, windows):
    """Hourglasses of every kept finder cell in generated windows at ten times occupancy."""
    import physics_run
    from tsf.generator import generate_sectors
    from tsf.hitwindow import take_snapshot

    _, by_sector = generate_sectors(seed, windows * WINDOW_CROSSINGS, (0,))
    ordered, keys = physics_run.index_hits(by_sector[0])
    offers = []
    for window in range(physics_run.WARMUP, windows):
        snapshot = take_snapshot(window, physics_run.span_hits(ordered, keys, window))
        for sl in range(len(SUPERLAYERS)):
            for cell in segments.reduce(segments.find(snapshot, sl)):
                offers.append(pack(sl, cell, *fit.hourglass_words(snapshot, sl, cell)))
    return offers


def line_offer(rng, sl):
    """A straight track through the hourglass at a random collision time, with noise."""
    cells = SUPERLAYERS[sl].cells
    cell = rng.choice([0, cells - 1] + [rng.randrange(cells) for _ in range(6)])
    intercept = rng.randrange(-48, 49)
    slope = rng.randrange(-14, 15)
    k = rng.randrange(-6, 21)
    times = [None] * CELLS
    index = 0
    for layer in range(LAYERS):
        x = intercept + slope * (layer - 2)
        nearest = min(range(len(HOURGLASS[layer])), key=lambda item: abs(x - WIRE_OFFSET[layer][item]))
        if rng.random() < 0.9 and 0 <= cell + HOURGLASS[layer][nearest] < cells:
            drift = abs(x - WIRE_OFFSET[layer][nearest]) // 2 + rng.choice((0, 0, 0, 1, -1))
            if 0 <= k + drift <= 31:
                times[index + nearest] = k + drift
        index += len(HOURGLASS[layer])

    first_hit, second_hit, first_time, second_time = [], [], [], []
    index = 0
    density = rng.choice((0.0, 0.1, 0.3, 0.6))
    for layer in range(LAYERS):
        for offset in HOURGLASS[layer]:
            inside = 0 <= cell + offset < cells
            first = second = None
            if times[index] is not None:
                first, second = (times[index], None) if times[index] < 16 else (None, times[index])
            if inside and first is None and rng.random() < density:
                first = rng.randrange(16)
            if inside and second is None and rng.random() < density / 2:
                second = 16 + rng.randrange(16)
            first_hit.append(first is not None)
            second_hit.append(second is not None)
            first_time.append(rng.randrange(16) if first is None else first)
            second_time.append(rng.randrange(16) if second is None else second - 16)
            index += 1
    return pack(sl, cell, first_hit, second_hit, first_time, second_time)


def expected(offer):
    sl, cell, first_hit, second_hit, first_time, second_time = offer
    result = fit.engine(sl, cell, list(first_hit), list(second_hit), list(first_time), list(second_time))
    if not result.fitted:
        return (cell, 0, 0, 0)
    return (cell, 1, result.t0, result.phi)


def offer_fields(offer):
    if offer is None:
        return "0 0 0 0 0 0"
    _, cell, first_hit, second_hit, first_time, second_time = offer
    bits = lambda flags: sum(1 << bit for bit, flag in enumerate(flags) if flag)
    nibbles = lambda values: sum(value << (4 * bit) for bit, value in enumerate(values))
    return (f"1 {cell:x} {bits(first_hit):x} {bits(second_hit):x} "
            f"{nibbles(first_time):x} {nibbles(second_time):x}")


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
def synthesize(build_dir):
    """Yosys netlists of the five engines (read_slang, generic synth) behind one wrapper.

    The netlists show what the frontend and the optimisation passes made of
    the RTL, which the RTL simulation alone cannot.
    """
    if shutil.which("yosys") is None:
        raise SystemExit("FAIL yosys not found")
    folder = os.path.join(build_dir, "netlist")
    os.makedirs(folder, exist_ok=True)
    runs = []
    for sl in range(len(SUPERLAYERS)):
        script = (f"read_slang {os.path.join(ROOT, PACKAGE)} {os.path.join(ROOT, ENGINE)} --top fit_engine -G SL={sl}; "
                  f"synth -flatten -top fit_engine; rename fit_engine fit_engine_sl{sl}; "
                  f"write_verilog -noattr {os.path.join(folder, f'fit_engine_sl{sl}.v')}")
        runs.append(subprocess.Popen(["yosys", "-q", "-l", os.path.join(folder, f"synth_sl{sl}.log"), "-p", script],
                                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
        if len(runs) == 3 or sl == len(SUPERLAYERS) - 1:
            for run in runs:
                output, _ = run.communicate()
                if run.returncode != 0:
                    sys.stdout.write(output[-2000:])
                    raise SystemExit("FAIL yosys synthesis of an engine")
            runs = []
    connections = ", ".join(f".{port}({port})" for port in PORTS)
    choices = "\n".join(f"  {'if' if sl == 0 else 'else if'} (SL == {sl}) begin : sl{sl}\n"
                         f"    fit_engine_sl{sl} engine ({connections});\n  end"
                         for sl in range(len(SUPERLAYERS)))
    wrapper = os.path.join(folder, "fit_engine.sv")
    with open(wrapper, "w") as handle:
        handle.write("module fit_engine #(parameter int SL = 0, parameter int LATENCY = 7) (\n"
                     "  input logic clk, input logic segment_valid, input logic [6:0] segment_cell,\n"
                     "  input logic [10:0] segment_first_hit, input logic [10:0] segment_second_hit,\n"
                     "  input logic [10:0][3:0] segment_first_time, input logic [10:0][3:0] segment_second_time,\n"
                     "  output logic result_valid, output logic result_fitted, output logic [5:0] result_t0,\n"
                     "  output logic [12:0] result_phi, output logic [6:0] result_cell);\n"
                     f"{choices}\nendmodule\n")
    return [wrapper] + [os.path.join(folder, f"fit_engine_sl{sl}.v") for sl in range(len(SUPERLAYERS))]


def build(build_dir, engines):
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL verilator not found")
    sources = [os.path.join(ROOT, PACKAGE), *engines, os.path.join(ROOT, BENCH)]
    command = ["verilator", "--binary", "-j", "3", "-Wno-fatal", "--top-module", "engine_bench", "-O2",
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "engine_bench", *sources]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        sys.stdout.write(run.stdout + run.stderr)
        raise SystemExit("FAIL verilator build")
    return os.path.join(build_dir, "obj", "engine_bench")


def simulate(binary, build_dir, streams):
    cycles = max(len(stream) for stream in streams)
    path = os.path.join(build_dir, "offers.txt")
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write(" ".join(offer_fields(stream[cycle] if cycle < len(stream) else None)
                                  for stream in streams) + "\n")
    run = subprocess.run([binary, f"+offers={path}"], capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or "DONE" not in run.stdout:
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise SystemExit("FAIL simulation did not finish")
    results = [dict() for _ in streams]
    for line in run.stdout.splitlines():
        if line.startswith("ERROR"):
            raise SystemExit(f"FAIL bench: {line}")
        if line.startswith("RESULT"):
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"FAIL unparsed line: {line}")
            cycle, sl, cell, fitted, t0, phi = (int(field) for field in fields[1:])
            results[sl][cycle] = (cell, fitted, t0, phi)
    return results


def compare(streams, wanted, results):
    misses = []
    for sl, stream in enumerate(streams):
        seen = dict(results[sl])
        for cycle, offer in enumerate(stream):
            if offer is None:
                continue
            got = seen.pop(cycle + LATENCY, None)
            if got != wanted[sl][cycle]:
                misses.append((sl, cycle, offer, wanted[sl][cycle], got))
        for cycle in seen:
            misses.append((sl, cycle - LATENCY, None, None, seen[cycle]))
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the fit engine RTL against the model")
    parser.add_argument("--random", type=int, default=5000, help="line offers per superlayer")
    parser.add_argument("--windows", type=int, default=300, help="generated windows for physics offers")
    parser.add_argument("--seed", type=int, default=7201)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine", "check"))
    parser.add_argument("--corrupt", action="store_true", help="alter one expected result; the check must fail")
    parser.add_argument("--netlist", action="store_true", help="simulate the Yosys netlists instead of the RTL")
    args = parser.parse_args(argv)

    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    streams = [[] for _ in SUPERLAYERS]
    if args.windows > 0:
        for offer in physics_offers(args.seed, args.windows):
            streams[offer[0]].append(offer)
    for sl in range(len(SUPERLAYERS)):
        streams[sl] += [line_offer(rng, sl) for _ in range(args.random)]
        rng.shuffle(streams[sl])
        for gap in range(len(streams[sl]) // 50):
            streams[sl].insert(rng.randrange(len(streams[sl])), None)
    wanted = [[None if offer is None else expected(offer) for offer in stream] for stream in streams]
    if args.corrupt:
        sl, cycle = next((sl, cycle) for sl, stream in enumerate(wanted)
                         for cycle, item in enumerate(stream) if item is not None and item[1])
        cell, fitted, t0, phi = wanted[sl][cycle]
        wanted[sl][cycle] = (cell, fitted, t0, phi + 1)

    engines = synthesize(args.build) if args.netlist else [os.path.join(ROOT, ENGINE)]
    binary = build(args.build, engines)
    results = simulate(binary, args.build, streams)
    misses = compare(streams, wanted, results)

    for sl, stream in enumerate(streams):
        offers = sum(1 for offer in stream if offer is not None)
        fitted = sum(1 for item in wanted[sl] if item is not None and item[1])
        print(f"superlayer {sl}: {offers} offers, {fitted} fitted by the model")
    for sl, cycle, offer, want, got in misses[:20]:
        print(f"MISS sl {sl} cycle {cycle} offer {offer} model {want} rtl {got}")
    total = sum(1 for stream in streams for offer in stream if offer is not None)
    if misses:
        print(f"FAIL {len(misses)} of {total} offers differ")
        return 1
    print(f"PASS {total} offers match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
