#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fit_variants.py  Physics runs with the fit searches sized for hardware
# ----------------------------------------------------------------------
import argparse
import itertools
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import physics_run  # noqa: E402
from tsf import fit as engine_fit  # noqa: E402
from tsf import segments  # noqa: E402
from tsf.geometry import LAYERS, SUPERLAYERS  # noqa: E402
from tsf.segments import Segment, phi_of  # noqa: E402
from tsf.tables import (FIT_MASKS, HOURGLASS, MAX_DRIFT, SLOPE_LIMIT, T0_HYPOTHESES, WIRE_OFFSET,  # noqa: E402
                        X_LIMIT)

COLLISION_TIMES = 3


# ----------------------------------------------------------------------
# Strip tuples
# ----------------------------------------------------------------------
# A strip is the half cell between two wire columns, and the strip of a
# layer fixes its cell and side. The tuples of a superlayer are those of
# every line with |X| <= 40 and a slope within the limit, on a 1/16 grid.
def strip_wire(layer, strip):
    low = 32 * strip
    return low if (strip % 2 == 0) == (layer % 2 == 0) else low + 32


def strip_side(layer, strip):
    return (1 if strip % 2 == 0 else -1) * (1 if layer % 2 == 0 else -1)


def strip_tuples(slope):
    found = set()
    for intercept in range(-16 * X_LIMIT, 16 * X_LIMIT + 1):
        for step in range(-16 * slope, 16 * slope + 1):
            found.add(tuple((intercept + step * (layer - 2)) // 512 for layer in range(LAYERS)))
    return sorted(found)


TUPLES = [strip_tuples(SLOPE_LIMIT[sl]) for sl in range(len(SUPERLAYERS))]


def crossings(strips):
    return sum(1 for low, high in zip(strips, strips[1:]) if low != high)


# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------
def time_at(first, second, k):
    if first is not None and 0 <= first - k <= MAX_DRIFT:
        return first
    if second is not None and 0 <= second - k <= MAX_DRIFT:
        return second
    return None


def evaluate(strips, cells, k, sl, chosen=None):
    """Best mask of one strip tuple at one collision time, as section 6.3 ranks them.

    Without chosen times each cell takes its time as section 6.3 does, else the
    chosen time when its drift lies in range.
    """
    positions = []
    for layer in range(LAYERS):
        if chosen is None:
            time = None if cells[layer] is None else time_at(*cells[layer], k)
        else:
            time = chosen[layer] if chosen[layer] is not None and 0 <= chosen[layer] - k <= MAX_DRIFT else None
        positions.append(None if time is None else
                         strip_wire(layer, strips[layer]) + strip_side(layer, strips[layer]) * (2 * (time - k) + 1))
    best = None
    for mask in FIT_MASKS:
        if any(positions[layer] is None for layer in mask.layers):
            continue
        cost = 0
        for check, limit in zip(mask.checks, mask.limits):
            value = sum(a * positions[layer] for layer, a in enumerate(check) if a)
            if abs(value) > limit:
                break
            cost += abs(value)
        else:
            first, last = mask.layers[0], mask.layers[-1]
            if abs(positions[last] - positions[first]) > SLOPE_LIMIT[sl] * (last - first):
                continue
            x_numerator = sum(mask.x_weights[layer] * positions[layer] for layer in mask.layers)
            if abs(x_numerator) > X_LIMIT * mask.x_denominator:
                continue
            key = (-len(mask.layers), cost)
            if best is None or key < best[0]:
                best = (key, mask, x_numerator, k, cost)
    return best


def ranked_tuples(snapshot, sl, cell):
    hit = {}
    for layer in range(LAYERS):
        for offset, wire in zip(HOURGLASS[layer], WIRE_OFFSET[layer]):
            entry = snapshot.times[sl][layer].get(cell + offset)
            if entry is not None and 0 <= cell + offset < SUPERLAYERS[sl].cells:
                hit[(layer, wire)] = tuple(entry)

    ranked = []
    for number, strips in enumerate(TUPLES[sl]):
        cells = [hit.get((layer, strip_wire(layer, strips[layer]))) for layer in range(LAYERS)]
        hits = sum(1 for entry in cells if entry is not None)
        if hits >= 3:
            ranked.append(((-hits, crossings(strips), number), strips, cells))
    return [(strips, cells) for _, strips, cells in sorted(ranked)]


def budget_fit(snapshot, sl, cell, score):
    """Strip tuple from the hit pattern, collision time from adjacent layers, three times tried."""
    ranked = ranked_tuples(snapshot, sl, cell)
    if not ranked:
        return Segment(sl, cell, score)
    strips, cells = ranked[0]

    # Adjacent staggered layers sum to about 2k + 15 whatever the sides.
    times = [None if entry is None else (entry[0] if entry[0] is not None else entry[1]) for entry in cells]
    sums = [times[layer] + times[layer + 1] for layer in range(LAYERS - 1)
            if times[layer] is not None and times[layer + 1] is not None]
    if not sums:
        return Segment(sl, cell, score)
    total, count = sum(sums), len(sums)
    tried = sorted(T0_HYPOTHESES, key=lambda k: (abs(4 * k * count - 2 * total + 30 * count), -k))[:COLLISION_TIMES]

    best = None
    for k in tried:
        found = evaluate(strips, cells, k, sl)
        if found is not None and (best is None or found[0] < best[0]):
            best = found
    if best is None:
        return Segment(sl, cell, score)
    _, mask, x_numerator, k, cost = best
    return Segment(sl, cell, score, phi_of(sl, cell, mask, x_numerator), k, mask.bits, cost, True)


def tuple_fit(snapshot, sl, cell, score, tuples=2):
    """Best tuples of the hit pattern, every time of every cell, every collision time."""
    best = None
    for strips, cells in ranked_tuples(snapshot, sl, cell)[:tuples]:
        choices = [[time for time in entry if time is not None] if entry is not None else [None] for entry in cells]
        for chosen in itertools.product(*choices):
            for k in T0_HYPOTHESES:
                found = evaluate(strips, cells, k, sl, chosen)
                if found is not None and (best is None or found[0] < best[0]):
                    best = found
    if best is None:
        return Segment(sl, cell, score)
    _, mask, x_numerator, k, cost = best
    return Segment(sl, cell, score, phi_of(sl, cell, mask, x_numerator), k, mask.bits, cost, True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="physics run with another fit search")
    parser.add_argument("variant", choices=("budget", "tuples", "engine"))
    parser.add_argument("--tuples", type=int, default=2)
    args, rest = parser.parse_known_args(argv)
    if args.variant == "engine":
        segments.fit = engine_fit.fit
    elif args.variant == "budget":
        segments.fit = budget_fit
    else:
        segments.fit = lambda snapshot, sl, cell, score: tuple_fit(snapshot, sl, cell, score, args.tuples)
    if "--out" not in rest:
        rest += ["--out", os.path.join(ROOT, "build", "fit", f"physics-{args.variant}")]
    return physics_run.main(rest)


if __name__ == "__main__":
    sys.exit(main())
