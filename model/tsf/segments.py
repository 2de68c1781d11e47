# ----------------------------------------------------------------------
# segments.py  Segment finders, selection, fit and acceptance
# ----------------------------------------------------------------------
from dataclasses import dataclass

from .geometry import LAYERS, SUPERLAYERS
from .tables import (EDGE_ZONE, FIT_MASKS, HOURGLASS, MAX_DRIFT, RECIP_SHIFT, SLOPE_LIMIT,
                     T0_ACCEPT, T0_HYPOTHESES, WIRE_OFFSET, X_LIMIT)

SEGMENTS_PER_SL = 16
OFFERS_PER_CYCLE = 2
SELECT_CYCLES   = 12
START_CYCLES    = 10
CELLS_PER_ROW   = 8
VOTE_SLOTS      = 32
MIN_LAYERS      = 4
EDGE_PHI        = 384


@dataclass(frozen=True)
class Segment:
    sl: int
    cell: int
    score: int
    phi: int = 0
    t0: int = 0
    mask: int = 0
    cost: int = 0
    fitted: bool = False

    @property
    def accepted(self):
        return self.fitted and T0_ACCEPT[0] <= self.t0 <= T0_ACCEPT[1]

    def word(self):
        return (self.sl << 13) | (self.phi & 0x1FFF)


# ----------------------------------------------------------------------
# Finder and reduction
# ----------------------------------------------------------------------
def find(snapshot, sl):
    """Return {cell: score} of the fired finders of one superlayer."""
    cells = SUPERLAYERS[sl].cells
    layer_cells = snapshot.times[sl]
    fired = {}
    candidates = set()
    for layer in range(LAYERS):
        for cell in layer_cells[layer]:
            for offset in HOURGLASS[layer]:
                candidates.add(cell - offset)
    for cell in sorted(candidates):
        if not 0 <= cell < cells:
            continue
        count = 0
        middle = 0
        for layer in range(LAYERS):
            hit_cells = layer_cells[layer]
            if any(cell + offset in hit_cells for offset in HOURGLASS[layer]):
                count += 1
                if layer == 2:
                    middle = 1
        if count >= MIN_LAYERS:
            fired[cell] = 2 * count + middle
    return fired


def reduce(fired):
    kept = []
    for cell in sorted(fired):
        score = fired[cell]
        if fired.get(cell - 1, -1) > score or fired.get(cell + 1, -1) > score:
            continue
        kept.append(cell)
    return kept


# ----------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------
def offer_schedule(kept, sl):
    """(sweep cycle, cell) of every kept cell offered by a superlayer, in offer order.

    The rows of eight cells are swept in order, one cycle each, and a row offers
    up to two kept cells per cycle, lowest first. A row with more kept cells holds
    the sweep for another cycle while the pass has hold cycles left and at most 13
    cells were offered before that cycle. Every other kept cell of the row is
    dropped. Sweep cycle 0 is W0 + 3.
    """
    rows = SUPERLAYERS[sl].cells // CELLS_PER_ROW
    hold_budget = SELECT_CYCLES - rows
    holds = 0
    offered = []
    for row in range(rows):
        pending = [cell for cell in kept if cell // CELLS_PER_ROW == row]
        while pending:
            rank = len(offered)
            offered.extend((row + holds, cell)
                           for cell in pending[:max(0, min(OFFERS_PER_CYCLE, SEGMENTS_PER_SL - rank))])
            pending = pending[OFFERS_PER_CYCLE:]
            if not (pending and rank < SEGMENTS_PER_SL - OFFERS_PER_CYCLE and holds < hold_budget):
                break
            holds += 1
    return offered


def select(kept, sl):
    """Kept cells offered to the fit engine of a superlayer, in offer order."""
    return [cell for _, cell in offer_schedule(kept, sl)]


def engine_starts(schedule):
    """Offered cells that the superlayer's engine starts within the pass, in offer order.

    The engine starts one offer per cycle, the oldest first, and never later than
    sweep cycle START_CYCLES - 1 (W0 + 12). An offer that would start later is
    dropped, and so is every offer after it.
    """
    started = []
    free = 0
    for cycle, cell in schedule:
        start = max(cycle, free)
        if start >= START_CYCLES:
            break
        started.append(cell)
        free = start + 1
    return started


# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------
def fit(snapshot, sl, cell, score):
    """Tuple fit of one offered cell, as the fit engine computes it."""
    # Imported here because fit.py takes Segment and phi_of from this module.
    from .fit import fit as tuple_fit
    return tuple_fit(snapshot, sl, cell, score)


def phi_of(sl, cell, mask, x_numerator):
    """Segment phi in fine units, sector frame, at the middle-layer radius.

    The position is divided exactly by the owned cells, so the same wire gives
    phi values exactly one sector (768 fine units) apart on neighbouring boards.
    """
    x256 = (x_numerator * mask.reciprocal + (1 << (RECIP_SHIFT - 1))) >> RECIP_SHIFT
    geometry = SUPERLAYERS[sl]
    position = 256 * cell - 128 * (geometry.cells - 1) + x256
    return (6 * position + geometry.owned) // (2 * geometry.owned)


# ----------------------------------------------------------------------
# Exhaustive search of the earlier model
# ----------------------------------------------------------------------
# The chain no longer uses it. It is kept for the fit study of runs/ooc-fit,
# which scores the engine forms against it.
def _candidates(snapshot, sl, cell):
    """Per layer, the hourglass cells present: (wire offset, first time, second time)."""
    layer_cells = snapshot.times[sl]
    cells = SUPERLAYERS[sl].cells
    found = []
    for layer in range(LAYERS):
        entries = []
        for offset, wire in zip(HOURGLASS[layer], WIRE_OFFSET[layer]):
            neighbour = cell + offset
            if 0 <= neighbour < cells:
                times = layer_cells[layer].get(neighbour)
                if times is not None:
                    entries.append((wire, times[0], times[1]))
        found.append(entries)
    return found


def _positions(entries, t0):
    """Positions in 1/64 cell of one layer's cells at collision time t0, scan order."""
    positions = []
    for wire, first, second in entries:
        if first is not None and 0 <= first - t0 <= MAX_DRIFT:
            drift = 2 * (first - t0) + 1
        elif second is not None and 0 <= second - t0 <= MAX_DRIFT:
            drift = 2 * (second - t0) + 1
        else:
            continue
        positions.append(wire + drift)
        positions.append(wire - drift)
    return positions


def _search_source(mask):
    """Nested loops over one position per layer, each check tested at its last layer."""
    size = len(mask.layers)
    names = [f"p{depth}" for depth in range(size)]
    checks = [[] for _ in range(size)]
    for check, limit in zip(mask.checks, mask.limits):
        top = max(depth for depth, layer in enumerate(mask.layers) if check[layer])
        terms = " + ".join(f"({check[layer]}) * {names[depth]}"
                           for depth, layer in enumerate(mask.layers) if check[layer])
        checks[top].append((terms, limit))

    lines = [f"def search({', '.join(f'list{depth}' for depth in range(size))}, slope_bound, x_bound):",
             "    best = None"]
    indent = "    "
    for depth in range(size):
        lines.append(f"{indent}for {names[depth]} in list{depth}:")
        indent += "    "
        cost = "0" if depth == 0 else f"cost{depth - 1}"
        lines.append(f"{indent}cost{depth} = {cost}")
        for number, (terms, limit) in enumerate(checks[depth]):
            lines.append(f"{indent}value = {terms}")
            lines.append(f"{indent}if value > {limit} or value < -{limit}:")
            lines.append(f"{indent}    continue")
            lines.append(f"{indent}cost{depth} += value if value >= 0 else -value")
    last = size - 1
    weights = " + ".join(f"({mask.x_weights[layer]}) * {names[depth]}"
                         for depth, layer in enumerate(mask.layers) if mask.x_weights[layer])
    lines += [
        f"{indent}if best is not None and cost{last} >= best[0]:",
        f"{indent}    continue",
        f"{indent}if abs({names[last]} - {names[0]}) > slope_bound:",
        f"{indent}    continue",
        f"{indent}x_numerator = {weights}",
        f"{indent}if -x_bound <= x_numerator <= x_bound:",
        f"{indent}    best = (cost{last}, ({', '.join(names)},), x_numerator)",
        "    return best",
    ]
    return "\n".join(lines)


def _compile_search(mask):
    scope = {}
    exec(_search_source(mask), scope)
    return scope["search"]


# The mask searches are generated from the fit tables so that every check is
# tested as soon as its layers are chosen, which keeps the model fast enough
# for full physics runs.
SEARCHES = {mask.index: _compile_search(mask) for mask in FIT_MASKS}
MASKS_BY_SIZE = {size: [mask for mask in FIT_MASKS if len(mask.layers) == size] for size in (5, 4, 3)}


def _search_mask(mask, layer_positions, slope_limit):
    """Best (cost, positions, x numerator) of one mask, first in scan order on equal cost."""
    lists = [layer_positions[layer] for layer in mask.layers]
    if not all(lists):
        return None
    return SEARCHES[mask.index](*lists, slope_limit * (mask.layers[-1] - mask.layers[0]),
                                X_LIMIT * mask.x_denominator)


def search_fit(snapshot, sl, cell, score):
    """Best straight line over collision times, masks and cell and side choices.

    Hypotheses are scanned by layer count (five, four, three), collision time, mask
    and positions. The most layers win, then the lowest check cost, then the first
    in scan order. Collision times are scanned latest first: a noise hit ahead of
    the track's hit on a wire can only be used with an earlier collision time, so
    on a tie the hypothesis that leaves it out wins.
    """
    entries = _candidates(snapshot, sl, cell)
    per_t0 = [(t0, [_positions(layer_entries, t0) for layer_entries in entries]) for t0 in T0_HYPOTHESES]
    slope_limit = SLOPE_LIMIT[sl]

    for count in (5, 4, 3):
        best = None
        for t0, layer_positions in per_t0:
            if sum(1 for positions in layer_positions if positions) < count:
                continue
            for mask in MASKS_BY_SIZE[count]:
                found = _search_mask(mask, layer_positions, slope_limit)
                if found is not None and (best is None or found[0] < best[0]):
                    best = (found[0], t0, mask, found[2])
        if best is not None:
            cost, t0, mask, x_numerator = best
            return Segment(sl, cell, score, phi_of(sl, cell, mask, x_numerator), t0, mask.bits, cost, True)
    return Segment(sl, cell, score)


# ----------------------------------------------------------------------
# Vote order
# ----------------------------------------------------------------------
def edge_distance(segment):
    return abs(abs(segment.phi) - EDGE_PHI)


def near_edge(segment):
    return edge_distance(segment) <= EDGE_ZONE[segment.sl]


def vote_order(accepted):
    """Edge segments first, then the others, each group by superlayer, then cell.

    Edge votes are thus the first in every bank queue, where no vote is dropped in
    the first three cycles, and a track's segments stay spread over the cycles.
    """
    ordered = sorted(accepted, key=lambda segment: (segment.sl, segment.cell))
    return ([segment for segment in ordered if near_edge(segment)]
            + [segment for segment in ordered if not near_edge(segment)])


# ----------------------------------------------------------------------
# Pass chain up to the vote bus
# ----------------------------------------------------------------------
@dataclass
class SegmentStage:
    segments: list
    accepted: list
    fired: int = 0
    kept: int = 0
    selection_drops: int = 0
    bus_drops: int = 0
    start_drops: int = 0


def process(snapshot):
    segments = []
    fired_total = kept_total = selection_drops = start_drops = 0
    for sl in range(len(SUPERLAYERS)):
        fired = find(snapshot, sl)
        kept = reduce(fired)
        fired_total += len(fired)
        kept_total += len(kept)
        offered = offer_schedule(kept, sl)
        started = engine_starts(offered)
        selection_drops += len(kept) - len(started)
        start_drops += len(offered) - len(started)
        for cell in started:
            segments.append(fit(snapshot, sl, cell, fired[cell]))
    accepted = vote_order([segment for segment in segments if segment.accepted])
    bus_drops = max(0, len(accepted) - VOTE_SLOTS)
    return SegmentStage(segments, accepted[:VOTE_SLOTS], fired_total, kept_total, selection_drops, bus_drops,
                        start_drops)
