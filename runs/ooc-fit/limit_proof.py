#!/usr/bin/env python3
# ----------------------------------------------------------------------
# limit_proof.py  Exhaustive proof of the engine's threshold X limit
# ----------------------------------------------------------------------
import argparse
import itertools
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tsf.tables import FIT_MASKS, RECIP_SHIFT, X_LIMIT  # noqa: E402

ENGINE    = os.path.join(ROOT, "rtl", "fit", "fit_engine.sv")
LAYERS    = 5
LOW, HIGH = -64, 63
TRIPLES   = [mask for mask in FIT_MASKS if len(mask.layers) == 3]
TERM_LINE = re.compile(r"^\s*(\d+):\s+terms\s*=\s*\{(.*)\};")
LITERAL   = re.compile(r"^(-?)8'(s?)d(\d+)$")


# ----------------------------------------------------------------------
# Limit table of the RTL
# ----------------------------------------------------------------------
def read_terms(path):
    """Per mask (reference, check, factor, check, factor) from the limit_term function."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("function automatic int limit_term")
    end = text.find("endfunction", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL no limit_term function in {path}")
    terms = {}
    for line in text[start:end].splitlines():
        match = TERM_LINE.match(line)
        if not match:
            continue
        values = []
        for item in match.group(2).split(","):
            literal = LITERAL.match(item.strip())
            if not literal:
                raise SystemExit(f"FAIL unparsed limit term: {line.strip()}")
            values.append(-int(literal.group(3)) if literal.group(1) else int(literal.group(3)))
        if len(values) != 5:
            raise SystemExit(f"FAIL limit term without five fields: {line.strip()}")
        terms[int(match.group(1))] = tuple(values)
    if sorted(terms) != list(range(len(FIT_MASKS))):
        raise SystemExit(f"FAIL limit_term lists masks {sorted(terms)}")
    return terms


def check_value(check, y):
    return sum(coefficient * value for coefficient, value in zip(check.checks[0], y))


def reference(code, y):
    """Z in 1/64 cell: 2 y2 + 1, y1 + y3 + 1 or y0 + y4 + 1."""
    return (2 * y[2] + 1, y[1] + y[3] + 1, y[0] + y[4] + 1)[code]


def bound_of(terms):
    """Largest |E| that the passing checks allow, as the RTL derives it."""
    return sum(abs(factor) * (TRIPLES[check - 6].limits[0] // 2)
               for check, factor in (terms[1:3], terms[3:5]) if factor)


def rtl_limit(z, e, length, bound):
    """The engine's X limit from the Z thresholds and the place of E."""
    upper = (z <= X_LIMIT - 2 or (z == X_LIMIT - 1 and (bound <= length or e <= length))
             or (z == X_LIMIT and e <= 0) or (z == X_LIMIT + 1 and bound >= length and e <= -length))
    lower = (z >= 2 - X_LIMIT or (z == 1 - X_LIMIT and (bound <= length or e >= -length))
             or (z == -X_LIMIT and e >= 0) or (z == -1 - X_LIMIT and bound >= length and e >= length))
    return upper and lower


def rtl_x256(z, e, reciprocal):
    return 4 * z + ((e * reciprocal + (1 << (RECIP_SHIFT - 1))) >> RECIP_SHIFT)


# ----------------------------------------------------------------------
# Enumeration
# ----------------------------------------------------------------------
def positions(mask, checks):
    """Every y in LOW..HIGH on the mask's layers whose three-layer checks all pass.

    Two anchor layers run over the whole range. Every other layer forms a
    triple with them, and that check alone bounds it to a few values, so no
    passing position is left out.
    """
    layers = mask.layers
    first, second = layers[0], layers[-1]
    others = [layer for layer in layers if layer not in (first, second)]
    bounding = [next(check for check in checks if set(check.layers) == {first, second, layer})
                for layer in others]
    for y_first in range(LOW, HIGH + 1):
        for y_second in range(LOW, HIGH + 1):
            ranges = []
            for layer, check in zip(others, bounding):
                gamma = check.checks[0][layer]
                rest = check.checks[0][first] * y_first + check.checks[0][second] * y_second
                limit = check.limits[0] // 2
                ends = sorted(((-limit - rest) / gamma, (limit - rest) / gamma))
                low = max(LOW, -int(-ends[0] // 1))
                high = min(HIGH, int(ends[1] // 1))
                ranges.append(range(low, high + 1))
            for values in itertools.product(*ranges):
                y = [0] * LAYERS
                y[first], y[second] = y_first, y_second
                for layer, value in zip(others, values):
                    y[layer] = value
                if all(abs(check_value(check, y)) <= check.limits[0] // 2 for check in checks):
                    yield y


def prove(mask, terms, claim):
    code = terms[0]
    length = mask.x_denominator
    bound = bound_of(terms)
    if claim is not None:
        bound = int(claim * length)
    checks = [check for check in TRIPLES if set(check.layers) <= set(mask.layers)]
    for check, factor in (terms[1:3], terms[3:5]):
        if factor and TRIPLES[check - 6] not in checks:
            return [f"mask {mask.index}: check {check} is not one of its triples"], 0, 0
    if 2 * length <= bound:
        return [f"mask {mask.index}: bound {bound} not below 2 L = {2 * length}"], 0, 0

    faults = []
    kinds = {}
    count = 0
    largest = 0

    def fault(kind, text):
        kinds[kind] = kinds.get(kind, 0) + 1
        if kinds[kind] <= 2:
            faults.append(text)

    for y in positions(mask, checks):
        count += 1
        x = [2 * value + 1 for value in y]
        numerator = sum(weight * value for weight, value in zip(mask.x_weights, x))
        z = reference(code, y)
        e = sum(factor * check_value(TRIPLES[check - 6], y)
                for check, factor in (terms[1:3], terms[3:5]) if factor)
        largest = max(largest, abs(e))
        if numerator != length * z + e:
            fault("identity", f"mask {mask.index} y {y}: Xn {numerator} differs from L Z + E = {length * z + e}")
        if abs(e) > bound:
            fault("bound", f"mask {mask.index} y {y}: |E| = {abs(e)} above the bound {bound}")
        model = abs(numerator) <= X_LIMIT * length
        if rtl_limit(z, e, length, bound) != model:
            fault("limit", f"mask {mask.index} y {y}: threshold limit {not model}, model {model}")
        x256 = (numerator * mask.reciprocal + (1 << (RECIP_SHIFT - 1))) >> RECIP_SHIFT
        if model and rtl_x256(z, e, mask.reciprocal) != x256:
            fault("x256", f"mask {mask.index} y {y}: X256 {rtl_x256(z, e, mask.reciprocal)}, model {x256}")
    if kinds:
        faults.append(f"mask {mask.index}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return faults, count, largest


def main(argv=None):
    parser = argparse.ArgumentParser(description="prove the threshold X limit and X256 form of the fit engine")
    parser.add_argument("--engine", default=ENGINE)
    parser.add_argument("--claim", type=float, help="use |E| < CLAIM L instead of the RTL's bound; "
                                                    "1.0 is wrong and must fail")
    args = parser.parse_args(argv)

    terms = read_terms(args.engine)
    failed = False
    for mask in FIT_MASKS:
        faults, count, largest = prove(mask, terms[mask.index], args.claim)
        bound = bound_of(terms[mask.index]) if args.claim is None else int(args.claim * mask.x_denominator)
        print(f"mask {mask.index:2d} layers {''.join(map(str, mask.layers)):5s} L {mask.x_denominator:2d} "
              f"reference {terms[mask.index][0]} positions {count:9d} largest |E| {largest:2d} bound {bound:2d}")
        if count == 0 and not faults:
            faults = [f"mask {mask.index}: no position enumerated"]
        for fault in faults:
            print(f"FAULT {fault}")
        failed = failed or bool(faults)
    if failed:
        print("FAIL the threshold form differs from the model")
        return 1
    print("PASS threshold X limit and X256 equal the model on every passing position")
    return 0


if __name__ == "__main__":
    sys.exit(main())
