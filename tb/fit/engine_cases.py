# ----------------------------------------------------------------------
# engine_cases.py  Fit engine offers and expected results
# ----------------------------------------------------------------------
"""Offers of the engine bench and the results the model gives for them.

Random hourglasses and the offers of the unit cases are fitted by the
engine reference (model/tsf/fit.py) on the port vectors. Hand-built
hourglasses and their answers are read from tests/cases/fit/hourglasses.txt.
"""
import random
from dataclasses import dataclass
from pathlib import Path

import fit_cases
from fit_cases import HOURGLASS, SUPERLAYERS

from tsf.fit import engine as model_engine  # noqa: E402

HAND_CASES = fit_cases.ROOT / "tests" / "cases" / "fit" / "hourglasses.txt"


@dataclass(frozen=True)
class EngineOffer:
    sl: int
    cell: int
    first_hit: int
    second_hit: int
    first_time: int
    second_time: int
    label: str = ""

    def fields(self):
        return (1, self.cell, self.first_hit, self.second_hit, self.first_time, self.second_time)


@dataclass(frozen=True)
class Result:
    fitted: int
    t0: int
    phi: int
    cell: int

    def text(self):
        if not self.fitted:
            return f"cell {self.cell} not fitted"
        return f"cell {self.cell} t0 {self.t0} phi {self.phi}"


# ----------------------------------------------------------------------
# Model side
# ----------------------------------------------------------------------
def expected_result(offer):
    bits = range(len(HOURGLASS))
    result = model_engine(offer.sl, offer.cell,
                          [bool(offer.first_hit >> bit & 1) for bit in bits],
                          [bool(offer.second_hit >> bit & 1) for bit in bits],
                          [offer.first_time >> (4 * bit) & 0xF for bit in bits],
                          [offer.second_time >> (4 * bit) & 0xF for bit in bits])
    if not result.fitted:
        return Result(0, 0, 0, offer.cell)
    return Result(1, result.t0, result.phi, offer.cell)


# ----------------------------------------------------------------------
# Offers
# ----------------------------------------------------------------------
def legal_bits(sl, cell):
    """Hourglass bits whose cell lies inside the superlayer."""
    cells = SUPERLAYERS[sl].cells
    return sum(1 << bit for bit, (_, offset) in enumerate(HOURGLASS) if 0 <= cell + offset < cells)


def random_offer(rng, sl):
    """An hourglass with random hits and times, track-like or not."""
    cells = SUPERLAYERS[sl].cells
    cell = rng.choice([0, cells - 1] + [rng.randrange(cells) for _ in range(6)])
    legal = legal_bits(sl, cell)
    density = rng.choice((0.3, 0.5, 0.8))
    first_hit = second_hit = first_time = second_time = 0
    if rng.random() < 0.6:
        # a straight line with noise on top
        hits = fit_cases.segment_hits(sl, min(max(cell, 1), cells - 2), rng.randrange(-40, 41),
                                      rng.randrange(-12, 13), 2 * rng.randrange(-2, 10))
        if hits is not None and 1 <= cell < cells - 1:
            for layer, neighbour, tau in hits:
                bit = HOURGLASS.index((layer, neighbour - cell))
                if tau < 0:
                    continue
                if tau < fit_cases.HALF_SPAN:
                    first_hit |= 1 << bit
                    first_time |= tau << (4 * bit)
                elif tau < 2 * fit_cases.HALF_SPAN:
                    second_hit |= 1 << bit
                    second_time |= (tau - fit_cases.HALF_SPAN) << (4 * bit)
    for bit in range(len(HOURGLASS)):
        if not legal >> bit & 1:
            continue
        if not first_hit >> bit & 1 and rng.random() < density:
            first_hit |= 1 << bit
            first_time |= rng.randrange(16) << (4 * bit)
        if not second_hit >> bit & 1 and rng.random() < density / 2:
            second_hit |= 1 << bit
            second_time |= rng.randrange(16) << (4 * bit)
    for bit in range(len(HOURGLASS)):
        if not first_hit >> bit & 1:
            first_time |= rng.randrange(16) << (4 * bit)
        if not second_hit >> bit & 1:
            second_time |= rng.randrange(16) << (4 * bit)
    return EngineOffer(sl, cell, first_hit, second_hit, first_time, second_time, "random")


def random_offers(seed, count):
    rng = random.Random(seed)
    return [random_offer(rng, sl) for _ in range(count) for sl in range(len(SUPERLAYERS))]


def pass_offers(cases):
    """Every offer of the unit cases, as the engine of its superlayer sees it."""
    offers = []
    for case in cases:
        for plan in case.passes:
            if plan is None:
                continue
            for position in sorted(plan.offers):
                for offer in plan.offers[position]:
                    offers.append(EngineOffer(offer.sl, offer.cell, offer.first_hit, offer.second_hit,
                                              offer.first_time, offer.second_time,
                                              f"{case.name} window {plan.window}"))
    return offers


def read_hand_cases(path=HAND_CASES):
    """Hand-built offers and their answers; a malformed line is an error.

    A line holds sl, cell, then per hourglass cell in port order a first and
    a second time (a dash when absent), then the answer: "none" or t0 and phi.
    """
    cases = []
    comments = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("#"):
            text = line.lstrip("# ")
            comments = comments + [text] if text else []
            continue
        label = comments[0] if comments else ""
        comments = []
        if not line:
            continue
        fields = line.split()
        try:
            sl, cell = int(fields[0]), int(fields[1])
            times = fields[2:2 + 2 * len(HOURGLASS)]
            answer = fields[2 + 2 * len(HOURGLASS):]
            if len(times) != 2 * len(HOURGLASS) or answer not in (["none"],) and len(answer) != 2:
                raise ValueError("wrong field count")
            first_hit = second_hit = first_time = second_time = 0
            for bit in range(len(HOURGLASS)):
                first, second = times[2 * bit], times[2 * bit + 1]
                if first != "-":
                    first_hit |= 1 << bit
                    first_time |= int(first) << (4 * bit)
                if second != "-":
                    second_hit |= 1 << bit
                    second_time |= int(second) << (4 * bit)
            if answer == ["none"]:
                expected = Result(0, 0, 0, cell)
            else:
                expected = Result(1, int(answer[0]), int(answer[1]), cell)
        except (ValueError, IndexError) as problem:
            raise ValueError(f"{path}:{number}: {problem}") from None
        cases.append((EngineOffer(sl, cell, first_hit, second_hit, first_time, second_time,
                                  f"{label} ({Path(path).name}:{number})"), expected))
    if not cases:
        raise ValueError(f"{path}: no case")
    return cases


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------
def engine_rows(offers, seed, lead=8):
    """Offers spread over the five engines, mostly back to back, with idle gaps.

    Returns the rows, each a list of five offers or None, and the list of
    (cycle, offer) per superlayer. The first rows are idle, so the engines
    run through their latency on driven inputs before the first offer.
    """
    rng = random.Random(seed)
    queues = {sl: [offer for offer in offers if offer.sl == sl] for sl in range(len(SUPERLAYERS))}
    rows = [[None] * len(SUPERLAYERS) for _ in range(lead)]
    placed = {sl: [] for sl in queues}
    while any(queues.values()):
        row = []
        for sl in range(len(SUPERLAYERS)):
            if queues[sl] and rng.random() < 0.85:
                offer = queues[sl].pop(0)
                placed[sl].append((len(rows), offer))
                row.append(offer)
            else:
                row.append(None)
        rows.append(row)
    rows += [[None] * len(SUPERLAYERS) for _ in range(8)]
    return rows, placed


def write_engine_stimulus(rows, path, seed):
    rng = random.Random(seed)
    lines = []
    for row in rows:
        fields = []
        for offer in row:
            if offer is None:
                values = (0, rng.randrange(128), rng.randrange(1 << 11), rng.randrange(1 << 11),
                          rng.randrange(1 << 44), rng.randrange(1 << 44))
            else:
                values = offer.fields()
            fields += [f"{value:x}" for value in values]
        lines.append(" ".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")
