# ----------------------------------------------------------------------
# fit.py  Tuple fit of the fit engines, bit-exact reference
# ----------------------------------------------------------------------
from dataclasses import dataclass

from .geometry import LAYERS, SUPERLAYERS
from .segments import Segment, phi_of
from .tables import (FIT_MASKS, FIT_PRIORITY, FIT_SHIFT_B, HOURGLASS, MAX_DRIFT, SLOPE_LIMIT, X_LIMIT,
                     fit_tuple_rom, fit_tuples, tuple_layers)

HOURGLASS_CELLS = 11
K_LOW           = -4
K_HIGH          = 18
MASK_BY_LAYERS  = {mask.layers: mask for mask in FIT_MASKS}
PRIORITY_MASKS  = tuple(MASK_BY_LAYERS[layers] for layers in FIT_PRIORITY)
TRIPLES         = tuple(mask for mask in FIT_MASKS if len(mask.layers) == 3)


@dataclass(frozen=True)
class Result:
    fitted: bool
    t0: int = 0
    phi: int = 0
    mask: int = 0


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
def engine(sl, cell, first_hit, second_hit, first_time, second_time):
    """Fit of one segment from its hourglass words; each argument lists the 11 cells."""
    present = [first_hit[h] or second_hit[h] for h in range(HOURGLASS_CELLS)]
    early = [first_time[h] if first_hit[h] else 16 + second_time[h] for h in range(HOURGLASS_CELLS)]
    pattern = sum(1 << h for h in range(HOURGLASS_CELLS) if present[h])

    # best of the pattern's tuples: most layers, then the first
    best = None
    for number in fit_tuple_rom(sl)[pattern]:
        if number < 0:
            continue
        found = _tuple_fit(sl, tuple_layers(fit_tuples(sl)[number]), present, early,
                           first_hit, second_hit, first_time, second_time)
        if found is not None and (best is None or len(found[0].layers) > len(best[0].layers)):
            best = found
    if best is None:
        return Result(False)
    mask, k, x_numerator = best
    return Result(True, k, phi_of(sl, cell, mask, x_numerator), mask.bits)


def _tuple_fit(sl, layers, present, early, first_hit, second_hit, first_time, second_time):
    """(mask, k, x numerator) of one strip tuple, or None."""
    hit = [index is not None and present[index] for index, _, _ in layers]
    time = [early[index] if hit[layer] else 0 for layer, (index, _, _) in enumerate(layers)]
    start = [wire + side * (2 * time[layer] + 1) if hit[layer] else 0
             for layer, (_, side, wire) in enumerate(layers)]

    # collision time from the first three-layer check that gives one
    k = None
    for mask in PRIORITY_MASKS:
        if not all(hit[layer] for layer in mask.layers):
            continue
        check = mask.checks[0]
        slope = sum(check[layer] * layers[layer][1] for layer in mask.layers)
        if abs(slope) not in FIT_SHIFT_B:
            continue
        value = sum(check[layer] * start[layer] for layer in mask.layers)
        value = value if slope > 0 else -value
        step = 4 * abs(slope)
        half = (value + step // 2) // step
        if abs(value - step * half) > mask.limits[0] or not K_LOW <= 2 * half <= K_HIGH:
            continue
        if all(0 <= time[layer] - 2 * half <= MAX_DRIFT for layer in mask.layers):
            k = 2 * half
            break
    if k is None:
        return None

    # positions at k, each cell on the window time in range
    position = [None] * LAYERS
    for layer, (index, side, wire) in enumerate(layers):
        if not hit[layer]:
            continue
        if first_hit[index] and 0 <= first_time[index] - k <= MAX_DRIFT:
            chosen = first_time[index]
        elif second_hit[index] and 0 <= 16 + second_time[index] - k <= MAX_DRIFT:
            chosen = 16 + second_time[index]
        else:
            continue
        position[layer] = wire + side * (2 * (chosen - k) + 1)

    passing = set()
    for mask in TRIPLES:
        if all(position[layer] is not None for layer in mask.layers):
            if abs(sum(mask.checks[0][layer] * position[layer] for layer in mask.layers)) <= mask.limits[0]:
                passing.add(mask.layers)

    # first mask in scan order whose triples pass and whose line is within the limits
    for mask in FIT_MASKS:
        if not all(position[layer] is not None for layer in mask.layers):
            continue
        if not all(triple in passing for triple in _triples(mask.layers)):
            continue
        first, last = mask.layers[0], mask.layers[-1]
        if abs(position[last] - position[first]) > SLOPE_LIMIT[sl] * (last - first):
            continue
        x_numerator = sum(mask.x_weights[layer] * position[layer] for layer in mask.layers)
        if abs(x_numerator) <= X_LIMIT * mask.x_denominator:
            return mask, k, x_numerator
    return None


def _triples(layers):
    return [(a, b, c) for i, a in enumerate(layers) for j, b in enumerate(layers[i + 1:], i + 1)
            for c in layers[j + 1:]]


# ----------------------------------------------------------------------
# Segment interface
# ----------------------------------------------------------------------
def hourglass_words(snapshot, sl, cell):
    """The engine's four input vectors of one finder cell, hourglass order."""
    first_hit, second_hit, first_time, second_time = [], [], [], []
    cells = SUPERLAYERS[sl].cells
    for layer in range(LAYERS):
        for offset in HOURGLASS[layer]:
            neighbour = cell + offset
            entry = snapshot.times[sl][layer].get(neighbour) if 0 <= neighbour < cells else None
            first = None if entry is None else entry[0]
            second = None if entry is None else entry[1]
            first_hit.append(first is not None)
            second_hit.append(second is not None)
            first_time.append(0 if first is None else first)
            second_time.append(0 if second is None else second - 16)
    return first_hit, second_hit, first_time, second_time


def fit(snapshot, sl, cell, score):
    result = engine(sl, cell, *hourglass_words(snapshot, sl, cell))
    if not result.fitted:
        return Segment(sl, cell, score)
    return Segment(sl, cell, score, result.phi, result.t0, result.mask, 0, True)
