#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slice.py  Simulate a generated fit slice against the model
# ----------------------------------------------------------------------
import argparse
import itertools
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from exact_slice import layer_positions, slice_text  # noqa: E402
from tsf import segments  # noqa: E402
from tsf.tables import FIT_MASKS, SLOPE_LIMIT, WIRE_OFFSET, X_LIMIT  # noqa: E402

CELL_WIRE = [wire for layer in range(5) for wire in WIRE_OFFSET[layer]]


# ----------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------
def best_hypothesis(masks, lists, slope):
    """Lowest (-layers, cost, index) over the valid hypotheses, as the slice orders them."""
    best = None
    index = 0
    for mask in masks:
        for combo in itertools.product(*(lists[layer] for layer in mask.layers)):
            number, index = index, index + 1
            if any(value is None for value in combo):
                continue
            position = dict(zip(mask.layers, combo))
            cost = 0
            for check, limit in zip(mask.checks, mask.limits):
                value = sum(a * position[layer] for layer, a in enumerate(check) if a)
                if abs(value) > limit:
                    break
                cost += abs(value)
            else:
                first, last = mask.layers[0], mask.layers[-1]
                if abs(position[last] - position[first]) > slope * (last - first):
                    continue
                x_numerator = sum(mask.x_weights[layer] * position[layer] for layer in mask.layers)
                if abs(x_numerator) > X_LIMIT * mask.x_denominator:
                    continue
                key = (-len(mask.layers), cost, number)
                if best is None or key < best[0]:
                    best = (key, x_numerator)
    if best is None:
        return (0, 0, 0, 0, 0)
    (layers, cost, number), x_numerator = best
    return (1, -layers - 3, cost, number, x_numerator)


def model_result(masks, lists, slope):
    """The model's own search of one collision time, for the same inputs."""
    present = [[value for value in lists[layer] if value is not None] for layer in range(5)]
    for count in (5, 4, 3):
        best = None
        for mask in masks:
            if len(mask.layers) != count or not all(present[layer] for layer in mask.layers):
                continue
            found = segments._search_mask(mask, present, slope)
            if found is not None and (best is None or found[0] < best[0]):
                best = found
        if best is not None:
            return best[0], best[2]
    return None


# ----------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------
def full_vector(rng):
    x, slope = rng.uniform(-40, 40), rng.uniform(-12, 12)
    present, drift = [0] * 11, [0] * 11
    for cell, wire in enumerate(CELL_WIRE):
        layer = next(layer for layer in range(5) if cell < sum(len(WIRE_OFFSET[l]) for l in range(layer + 1)))
        track = x + slope * (layer - 2)
        if abs(track - wire) < 32 and rng.random() < 0.9:
            present[cell], drift[cell] = 1, min(15, int(abs(track - wire) // 2))
            if rng.random() < 0.1:
                drift[cell] = rng.randrange(16)
        elif rng.random() < 0.3:
            present[cell], drift[cell] = 1, rng.randrange(16)
    lists = []
    for layer in range(5):
        values = []
        for cell, sign in layer_positions(layer):
            offset = 2 * drift[cell] + 1
            values.append(CELL_WIRE[cell] + sign * offset if present[cell] else None)
        lists.append(values)
    word = sum(bit << cell for cell, bit in enumerate(present))
    word |= sum(value << (11 + 4 * cell) for cell, value in enumerate(drift))
    return word, lists


def lane_vector(rng):
    x, slope = rng.uniform(-40, 40), rng.uniform(-12, 12)
    present, position = [0] * 5, [0] * 5
    for layer in range(5):
        present[layer] = int(rng.random() < 0.85)
        position[layer] = round(x + slope * (layer - 2)) + rng.choice((0, 0, 1, -1, 2, -2))
        if rng.random() < 0.1:
            position[layer] = rng.randrange(-95, 96)
    lists = [[position[layer] if present[layer] else None] for layer in range(5)]
    word = sum(bit << layer for layer, bit in enumerate(present))
    word |= sum((value & 0x1FF) << (11 + 9 * layer) for layer, value in enumerate(position))
    return word, lists


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
def testbench(name, lane, count):
    data = "position_in" if lane else "drift_in"
    width = 56 if lane else 55
    return f"""module tb;
  logic clk = 1'b0;
  logic [10:0] present_in;
  logic [{width - 12}:0] {data}_bits;
  logic found;
  logic [1:0] count;
  logic [4:0] cost;
  logic [11:0] index;
  logic signed [12:0] x_numerator;
  logic [63:0] vectors [{count}];

  {name} dut (.clk(clk), .present_in(present_in), .{data}({data}_bits), .found(found), .count(count),
              .cost(cost), .index(index), .x_numerator(x_numerator));

  initial begin
    $readmemh("vectors.hex", vectors);
    for (int i = 0; i < {count}; i++) begin
      {{{data}_bits, present_in}} = vectors[i][{width - 1}:0];
      #1 clk = 1'b1; #1 clk = 1'b0;
      #1 clk = 1'b1; #1 clk = 1'b0;
      $display("%0d %0d %0d %0d %0d", found, count, cost, index, x_numerator);
    end
    $finish;
  end
endmodule
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="simulate a generated fit slice against the model")
    parser.add_argument("--masks", default="five", choices=("all", "five"))
    parser.add_argument("--lane", action="store_true")
    parser.add_argument("--sl", type=int, default=4)
    parser.add_argument("--vectors", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="alter one expected result (must fail)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fit", "slice-check"))
    args = parser.parse_args(argv)

    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    masks = FIT_MASKS if (args.masks == "all" or args.lane) else FIT_MASKS[:1]
    slope = SLOPE_LIMIT[args.sl]
    name = "fit_lane_slice" if args.lane else "fit_exact_slice"
    text, _ = slice_text(masks, slope, args.lane)
    with open(os.path.join(args.build, "slice.sv"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.build, "tb.sv"), "w") as handle:
        handle.write(testbench(name, args.lane, args.vectors))

    rng = random.Random(args.seed)
    words, expected = [], []
    for _ in range(args.vectors):
        word, lists = (lane_vector if args.lane else full_vector)(rng)
        result = best_hypothesis(masks, lists, slope)
        model = model_result(masks, lists, slope)
        if (model is None) != (result[0] == 0) or (model and (model[0], model[1]) != (result[2], result[4])):
            print(f"reference disagrees with the model: {result} against {model}")
            return 1
        words.append(word)
        expected.append(result)
    if args.corrupt:
        found, count, cost, number, x_numerator = expected[0]
        expected[0] = (found, count, cost + 1, number, x_numerator)
    with open(os.path.join(args.build, "vectors.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in words)

    compiled = os.path.join(args.build, "slice.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", compiled, os.path.join(args.build, "slice.sv"),
                    os.path.join(args.build, "tb.sv")], check=True)
    run = subprocess.run(["vvp", "-n", compiled], cwd=args.build, capture_output=True, text=True, check=True)
    lines = [line.split() for line in run.stdout.splitlines() if line and line[0].isdigit()]
    if len(lines) != args.vectors:
        print(f"simulation printed {len(lines)} results for {args.vectors} vectors")
        return 1
    failed = 0
    for number, (line, want) in enumerate(zip(lines, expected)):
        got = tuple(int(value) for value in line)
        if got[0] == 0 and want[0] == 0:
            continue
        if got != want:
            failed += 1
            if failed <= 5:
                print(f"vector {number}: slice {got}, model {want}")
    found = sum(1 for want in expected if want[0])
    print(f"{args.vectors - failed} passed, {failed} failed ({found} vectors with a valid hypothesis)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
