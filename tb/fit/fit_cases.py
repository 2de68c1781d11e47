# ----------------------------------------------------------------------
# fit_cases.py  Fit unit passes, offers and expected vote bus
# ----------------------------------------------------------------------
"""Cases of the fit unit bench and the outputs the unit must give.

Snapshots come from the model's generator and hit windows, or are built
by hand. Finders, reduction, selection, acceptance and vote order are
those of model/tsf/segments.py, and every started offer is fitted by the
engine reference (model/tsf/fit.py). This file adds what the model
leaves to the RTL: the cycle of every offer (section 6.2), the
hourglass words on the ports, the engine starts over the offers that the
unit takes, the reset rule (section 6.6) and the bus cycle of every vote
position (section 6.4).
"""
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.generator import generate  # noqa: E402
from tsf.geometry import SUPERLAYERS  # noqa: E402
from tsf.hitwindow import Snapshot, take_snapshot  # noqa: E402
from tsf.fit import fit  # noqa: E402
from tsf.segments import (VOTE_SLOTS, engine_starts, find, offer_schedule, process, reduce,  # noqa: E402
                          select, vote_order)
from tsf.tables import EDGE_ZONE  # noqa: E402

# ----------------------------------------------------------------------
# Schedule, in core cycles from W0 of a pass
# ----------------------------------------------------------------------
PASS_CYCLES   = 16
FIRST_OFFER   = 3
SWEEP_CYCLES  = 12
LAST_START    = 12
CELLS_PER_ROW = 8
OFFERS_PER_SL = 16
COLLECT_FROM  = 4
VOTE_START    = 22
EDGE_PHI      = 384
HALF_SPAN     = 16
RESET_PASSES  = 2
TAIL_CYCLES   = VOTE_START + PASS_CYCLES + 2

# hourglass cells in port bit order: (layer, offset from the finder cell)
HOURGLASS = ((0, -1), (0, 0), (0, 1), (1, -1), (1, 0), (2, 0),
             (3, -1), (3, 0), (4, -1), (4, 0), (4, 1))


@dataclass(frozen=True)
class Offer:
    sl: int
    slot: int
    cell: int
    first_hit: int
    second_hit: int
    first_time: int
    second_time: int

    def fields(self):
        return (1, self.cell, self.first_hit, self.second_hit, self.first_time, self.second_time)


@dataclass
class PassPlan:
    window: int
    snapshot: object
    offers: dict = field(default_factory=dict)
    segments: dict = field(default_factory=dict)
    selection: int = 0
    model_votes: list = field(default_factory=list)
    model_bus: int = 0
    model_start_drops: int = 0


@dataclass
class Case:
    name: str
    passes: list
    resets: set
    seed: int
    offers_in_reset: bool = False
    cycles: int = 0

    def __post_init__(self):
        self.cycles = PASS_CYCLES * len(self.passes) + TAIL_CYCLES


# ----------------------------------------------------------------------
# Offers of a pass
# ----------------------------------------------------------------------
def sweep(kept, sl):
    """(sweep cycle, slot, cell) of every offer of one superlayer.

    Rows of eight cells take one cycle each. A row with kept cells left
    after its offers holds the sweep while hold cycles are left and at most
    13 cells were offered before the cycle, and the last cycle stops at 16.
    """
    rows = SUPERLAYERS[sl].cells // CELLS_PER_ROW
    holds = SWEEP_CYCLES - rows
    offers = []
    offered = 0
    position = 0
    for row in range(rows):
        pending = sorted(cell for cell in kept if cell // CELLS_PER_ROW == row)
        while True:
            before = offered
            taken = pending[:max(0, min(2, OFFERS_PER_SL - offered))]
            for slot, cell in enumerate(taken):
                offers.append((position, slot, cell))
            offered += len(taken)
            pending = pending[2:]
            if pending and before <= OFFERS_PER_SL - 3 and holds > 0:
                holds -= 1
                position += 1
                continue
            break
        position += 1
    assert position <= SWEEP_CYCLES
    return offers


def hourglass(snapshot, sl, cell, rng):
    """Hit bits and packed times of an offer; absent times carry noise."""
    first_hit = second_hit = first_time = second_time = 0
    for bit, (layer, offset) in enumerate(HOURGLASS):
        neighbour = cell + offset
        entry = None
        if 0 <= neighbour < SUPERLAYERS[sl].cells:
            entry = snapshot.times[sl][layer].get(neighbour)
        first, second = entry if entry is not None else (None, None)
        if first is not None:
            first_hit |= 1 << bit
            first_time |= first << (4 * bit)
        else:
            first_time |= rng.randrange(16) << (4 * bit)
        if second is not None:
            second_hit |= 1 << bit
            second_time |= (second - HALF_SPAN) << (4 * bit)
        else:
            second_time |= rng.randrange(16) << (4 * bit)
    return first_hit, second_hit, first_time, second_time


def plan_pass(snapshot, rng):
    """Offers by sweep cycle and the model's fit of every offered cell."""
    plan = PassPlan(snapshot.window, snapshot)
    stage = process(snapshot)
    for sl in range(len(SUPERLAYERS)):
        fired = find(snapshot, sl)
        kept = reduce(fired)
        offers = sweep(kept, sl)
        cells = [cell for _, _, cell in offers]
        if cells != select(kept, sl):
            raise ValueError(f"window {snapshot.window} superlayer {sl}: sweep offers {cells}, "
                             f"model selects {select(kept, sl)}")
        plan.selection += len(kept) - len(cells)
        for position, slot, cell in offers:
            offer = Offer(sl, slot, cell, *hourglass(snapshot, sl, cell, rng))
            plan.offers.setdefault(position, []).append(offer)
            plan.segments[(sl, cell)] = fit(snapshot, sl, cell, fired[cell])
        started = starts([(FIRST_OFFER + position, cell) for position, _, cell in offers])
        if started != engine_starts(offer_schedule(kept, sl)):
            raise ValueError(f"window {snapshot.window} superlayer {sl}: starts {started}, "
                             f"model starts {engine_starts(offer_schedule(kept, sl))}")
    taken = [(FIRST_OFFER + position, offer) for position in sorted(plan.offers) for offer in plan.offers[position]]
    plan.model_votes, plan.model_bus, plan.model_start_drops = taken_result(plan, taken)
    if (plan.model_votes, plan.model_bus) != ([(segment.sl, segment.phi) for segment in stage.accepted],
                                              stage.bus_drops):
        raise ValueError(f"window {snapshot.window}: votes differ from the model chain")
    if (plan.selection + plan.model_start_drops, plan.model_start_drops) != (stage.selection_drops,
                                                                          stage.start_drops):
        raise ValueError(f"window {snapshot.window}: selection or start drops differ from the model chain")
    return plan


def starts(taken):
    """Offers of one superlayer that its engine starts, from (cycle from W0, offer) in offer order.

    Offer n starts in s(n) = max(c(n), s(n - 1) + 1), and the first offer
    whose start falls after W0 + 12 is dropped with every later one.
    """
    started = []
    free = 0
    for cycle, offer in taken:
        start = max(cycle, free)
        if start > LAST_START:
            break
        started.append(offer)
        free = start + 1
    return started


def taken_result(plan, taken):
    """Vote positions, bus count and start drops of a pass from the offers the unit took."""
    segments = []
    dropped = 0
    for sl in range(len(SUPERLAYERS)):
        mine = [(cycle, offer) for cycle, offer in taken if offer.sl == sl]
        started = starts(mine)
        dropped += len(mine) - len(started)
        segments += [plan.segments[(sl, offer.cell)] for offer in started]
    ordered = vote_order([segment for segment in segments if segment.accepted])
    votes = [(segment.sl, segment.phi) for segment in ordered[:VOTE_SLOTS]]
    return votes, max(0, len(ordered) - VOTE_SLOTS), dropped


# ----------------------------------------------------------------------
# Stimulus and expected outputs
# ----------------------------------------------------------------------
def offer_rows(case):
    """Per cycle: rst, cycle, and the offer of every [SL][slot], or None."""
    rows = []
    for number in range(case.cycles):
        reset = number in case.resets
        index, within = divmod(number, PASS_CYCLES)
        offers = [[None, None] for _ in SUPERLAYERS]
        plan = case.passes[index] if index < len(case.passes) else None
        if plan is not None and (case.offers_in_reset or not reset):
            for offer in plan.offers.get(within - FIRST_OFFER, []):
                offers[offer.sl][offer.slot] = offer
        rows.append((int(reset), within, offers))
    return rows


def write_stimulus(case, rows, path):
    rng = random.Random(case.seed ^ 0x5A5A)
    lines = []
    for reset, within, offers in rows:
        fields = [f"{reset:x}", f"{within:x}"]
        for sl in range(len(SUPERLAYERS)):
            for slot in range(2):
                offer = offers[sl][slot]
                if offer is None:
                    values = (0, rng.randrange(128), rng.randrange(1 << 11), rng.randrange(1 << 11),
                              rng.randrange(1 << 44), rng.randrange(1 << 44))
                else:
                    values = offer.fields()
                fields += [f"{value:x}" for value in values]
        lines.append(" ".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")


def pass_results(case, rows):
    """Per pass: (votes, accepted, bus, start drops) from the offers the unit takes.

    A cycle with rst asserted takes no offer.
    """
    results = []
    for index, plan in enumerate(case.passes):
        if plan is None:
            results.append(([], 0, 0, 0))
            continue
        taken = []
        for within in range(PASS_CYCLES):
            number = index * PASS_CYCLES + within
            if number in case.resets:
                continue
            taken += [(within, offer) for pair in rows[number][2] for offer in pair if offer is not None]
        votes, bus, dropped = taken_result(plan, taken)
        results.append((votes, len(votes), bus, dropped))
    return results


def expected_outputs(case, rows):
    """Per bench cycle: (vote0, vote1, accepted, bus, start drops), a vote being (sl, phi) or None.

    Cycle 0 comes before the first clock edge and is left out (None).
    """
    results = pass_results(case, rows)
    resets = sorted(case.resets)
    expected = [None]
    for number in range(1, case.cycles + 1):
        index, position = divmod(number - VOTE_START, PASS_CYCLES)
        votes, accepted, bus, dropped = results[index] if 0 <= index < len(results) else ([], 0, 0, 0)
        start = index * PASS_CYCLES + COLLECT_FROM
        if any(start <= reset < number for reset in resets):
            votes, accepted, bus, dropped = [], 0, 0, 0
        slots = [votes[2 * position + slot] if 2 * position + slot < len(votes) else None for slot in range(2)]
        expected.append((slots[0], slots[1], accepted, bus, dropped))
    return expected


# ----------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------
def generated_snapshots(seed, passes, occupancy):
    """Snapshots of consecutive passes of the model's generator."""
    first = 3
    _, hits = generate(seed, (first + passes + 1) * 8, occupancy_scale=occupancy)
    return [take_snapshot(window, hits) for window in range(first, first + passes)]


def empty_snapshot(window):
    return Snapshot(window)


def start_cap_snapshot(window):
    """Superlayer 4 keeps cells 58, 62 to 65 and 69, the short pass of section 6.6.

    Every layer is hit on those cells, so their finders score 11 and every
    neighbour that fires scores 8 and is reduced away. Rows 7 and 8 both
    hold the sweep, the offers come in W0 + 10 to 13, and cell 69 would
    start in W0 + 15.
    """
    snapshot = Snapshot(window)
    for cell in (58, 62, 63, 64, 65, 69):
        for layer in range(5):
            snapshot.add(4, layer, cell, 6 + (cell + layer) % 5)
    return snapshot


def segment_hits(sl, cell, intercept, slope, collision):
    """Wire hits of a straight line through a finder's hourglass.

    intercept and slope are in 1/64 cell at layer 2 and per layer, and the
    collision time in half crossings from the span start. Each layer takes
    its nearest hourglass wire, and its drift gives the time.
    """
    hits = []
    for layer in range(5):
        position = intercept + slope * (layer - 2)
        offsets = [offset for layer_of, offset in HOURGLASS if layer_of == layer]
        wires = [(2 * offset + (layer & 1)) * 32 for offset in offsets]
        distance, offset = min((abs(position - wire), offset) for wire, offset in zip(wires, offsets))
        drift = max(0, (distance - 1) // 2)
        neighbour = cell + offset
        if not 0 <= neighbour < SUPERLAYERS[sl].cells or drift > 15:
            return None
        hits.append((layer, neighbour, collision + drift))
    return hits


def add_hits(snapshot, sl, hits):
    for layer, cell, tau in hits:
        snapshot.add(sl, layer, cell, tau)


def phi_range(sl, phi):
    """Cells and intercepts (1/64 cell) whose segment phi could be phi."""
    geometry = SUPERLAYERS[sl]
    owned = geometry.owned
    low = -(-(2 * owned * phi - owned) // 6)
    high = ((phi + 1) * 2 * owned - owned - 1) // 6
    for position in range(low, high + 1):
        for cell in range(geometry.cells):
            x256 = position - 256 * cell + 128 * (geometry.cells - 1)
            if abs(x256) <= 140:
                yield cell, x256


# The last cells of superlayer 2 reach its outer bound, PHI 614, on the
# counter-clockwise side, beyond the reach estimate below.
OUTER_TARGETS = ((2, 614),)


def edge_targets():
    """(sl, phi) at and beside both bounds of every edge zone, where a segment can reach."""
    targets = []
    for sl, zone in enumerate(EDGE_ZONE):
        geometry = SUPERLAYERS[sl]
        reach = (6 * (128 * (geometry.cells - 1) + 100)) // (2 * geometry.owned)
        for magnitude in (EDGE_PHI - zone - 1, EDGE_PHI - zone, EDGE_PHI + zone, EDGE_PHI + zone + 1):
            if magnitude <= reach:
                targets += [(sl, magnitude), (sl, -magnitude)]
    return targets + list(OUTER_TARGETS)


def find_segment(sl, phi, rng, tries=4000):
    """Hits of one segment that the model fits and accepts at exactly phi."""
    places = list(phi_range(sl, phi))
    if not places:
        return None
    for _ in range(tries):
        cell, x256 = rng.choice(places)
        intercept = (4 * x256 + rng.randrange(-2, 3)) // 16
        slope = rng.randrange(-4, 5)
        collision = 2 * rng.randrange(0, 8)
        hits = segment_hits(sl, cell, intercept, slope, collision)
        if hits is None:
            continue
        snapshot = Snapshot(0)
        add_hits(snapshot, sl, hits)
        plan = plan_pass(snapshot, rng)
        if (sl, phi) in plan.model_votes:
            return cell, hits
    return None


def edge_snapshots(seed):
    """Passes of segments at the edge-zone bounds, one each side per superlayer and pass.

    Returns the snapshots and the targets that no segment could be found for.
    """
    rng = random.Random(seed)
    found = {}
    missing = []
    for sl, phi in edge_targets():
        segment = find_segment(sl, phi, rng)
        if segment is None:
            missing.append((sl, phi))
        else:
            found[(sl, phi)] = segment
    snapshots = []
    positives = {sl: [key for key in found if key[0] == sl and key[1] > 0] for sl in range(len(SUPERLAYERS))}
    negatives = {sl: [key for key in found if key[0] == sl and key[1] < 0] for sl in range(len(SUPERLAYERS))}
    depth = max(max(len(keys) for keys in positives.values()), max(len(keys) for keys in negatives.values()))
    for number in range(depth):
        snapshot = Snapshot(number)
        for sl in range(len(SUPERLAYERS)):
            for group in (positives[sl], negatives[sl]):
                if number < len(group):
                    add_hits(snapshot, sl, found[group[number]][1])
        snapshots.append(snapshot)
    return snapshots, missing


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
def with_reset(snapshots, seed, resets=(), offers_in_reset=False, name=""):
    rng = random.Random(seed)
    passes = [None] * RESET_PASSES + [plan_pass(snapshot, rng) for snapshot in snapshots]
    initial = set(range(RESET_PASSES * PASS_CYCLES + FIRST_OFFER))
    return Case(name, passes, initial | set(resets), seed, offers_in_reset)


def occupancy_case():
    return with_reset(generated_snapshots(11, 96, 10.0), 11, name="occupancy")


def crowded_case():
    crowded = generated_snapshots(12, 24, 150.0)
    snapshots = crowded[:12]
    for snapshot in crowded[12:]:
        snapshots += [snapshot, empty_snapshot(snapshot.window), start_cap_snapshot(snapshot.window)]
    return with_reset(snapshots, 12, name="crowded")


def edge_case():
    snapshots, missing = edge_snapshots(13)
    if missing:
        raise ValueError(f"no segment found at {missing}")
    return with_reset(snapshots, 13, name="edge_bounds")


def pass_start(index):
    return (RESET_PASSES + index) * PASS_CYCLES


def reset_case():
    """Resets at every phase of a pass, with traffic at ten times and seventy times occupancy.

    Pass 3k takes a one-cycle reset in cycle W0 + k for k = 0 to 15, then come
    resets of three cycles in the vote window, of two passes, and a reset
    that ends in W0 + 2 of a pass that offers in W0 + 3.
    """
    normal = generated_snapshots(14, 60, 10.0)
    crowded = generated_snapshots(15, 20, 90.0)
    snapshots = []
    for index in range(60):
        snapshots.append(crowded[index // 3] if index % 3 == 1 else normal[index])
    resets = set()
    for phase in range(PASS_CYCLES):
        resets.add(pass_start(3 * phase) + phase)
    extra = len(snapshots)
    snapshots += crowded[16:20] + normal[:4]
    resets |= {pass_start(extra) + VOTE_START + 3 + step for step in range(3)}
    resets |= set(range(pass_start(extra + 3) + 5, pass_start(extra + 5) + 5))
    offering = next(snapshot for snapshot in crowded if any(
        cell < CELLS_PER_ROW for sl in range(5) for cell in select(reduce(find(snapshot, sl)), sl)))
    snapshots += [offering, offering]
    first = pass_start(len(snapshots) - 1)
    resets |= set(range(first - 6, first + FIRST_OFFER))
    return with_reset(snapshots, 14, resets, name="resets")


def offer_in_reset_case():
    """Offers driven in a reset cycle in W0 + 3, which no port may take.

    A lone accepted segment of superlayer 0 (PHI -499, row 0) is offered
    in a reset cycle, then again in the first cycle after a reset, then two
    crowded passes take the same reset in W0 + 3. Each is followed by two
    empty passes, so the next reset leaves its vote window alone.
    """
    found = find_segment(0, -499, random.Random(16))
    if found is None or found[0] >= CELLS_PER_ROW:
        raise ValueError("no lone segment in row 0")
    lone = Snapshot(0)
    add_hits(lone, 0, found[1])
    crowded = [snapshot for snapshot in generated_snapshots(15, 20, 70.0) if any(
        cell < CELLS_PER_ROW for sl in range(5) for cell in select(reduce(find(snapshot, sl)), sl))][:2]
    snapshots = []
    for snapshot in [lone, lone] + crowded:
        snapshots += [snapshot, empty_snapshot(snapshot.window), empty_snapshot(snapshot.window)]
    resets = {pass_start(0) + FIRST_OFFER, pass_start(3) + FIRST_OFFER - 1,
              pass_start(6) + FIRST_OFFER, pass_start(9) + FIRST_OFFER}
    return with_reset(snapshots, 16, resets, offers_in_reset=True, name="offer_in_reset")


CASES = {
    "occupancy":      occupancy_case,
    "crowded":        crowded_case,
    "edge_bounds":    edge_case,
    "resets":         reset_case,
    "offer_in_reset": offer_in_reset_case,
}


# ----------------------------------------------------------------------
# Coverage of the cases
# ----------------------------------------------------------------------
def coverage(cases):
    """Counts of the situations the cases must contain."""
    counts = dict(full_bus=0, bus_drops=0, selection_drops=0, start_drops=0, start_cap_by_time=0,
                  no_offer=0, offers_none_voted=0,
                  edge_votes=0, other_votes=0, holds=0, kill_collect=0, kill_vote=0, offer_after_reset=0,
                  edge_bound_in=0, edge_bound_out=0)
    bounds = {(sl, sign * magnitude): magnitude in (EDGE_PHI - zone, EDGE_PHI + zone)
              for sl, zone in enumerate(EDGE_ZONE)
              for magnitude in (EDGE_PHI - zone - 1, EDGE_PHI - zone, EDGE_PHI + zone, EDGE_PHI + zone + 1)
              for sign in (1, -1)}
    for case in cases:
        resets = case.resets
        for index, plan in enumerate(case.passes):
            if plan is None:
                continue
            start = index * PASS_CYCLES
            counts["full_bus"] += len(plan.model_votes) == VOTE_SLOTS
            counts["bus_drops"] += plan.model_bus > 0
            counts["selection_drops"] += plan.selection > 0
            counts["start_drops"] += plan.model_start_drops > 0
            for sl in range(len(SUPERLAYERS)):
                mine = [(FIRST_OFFER + position, offer) for position in sorted(plan.offers)
                        for offer in plan.offers[position] if offer.sl == sl]
                counts["start_cap_by_time"] += len(starts(mine)) < min(len(mine), LAST_START - FIRST_OFFER + 1)
            counts["no_offer"] += not plan.offers
            counts["offers_none_voted"] += bool(plan.offers) and not plan.model_votes
            rows_at = {(position, offer.sl, offer.cell // CELLS_PER_ROW)
                       for position, offers in plan.offers.items() for offer in offers}
            counts["holds"] += any((position + 1, sl, row) in rows_at for position, sl, row in rows_at)
            for sl, phi in plan.model_votes:
                edge = abs(abs(phi) - EDGE_PHI) <= EDGE_ZONE[sl]
                counts["edge_votes" if edge else "other_votes"] += 1
                if (sl, phi) in bounds:
                    counts["edge_bound_in" if bounds[(sl, phi)] else "edge_bound_out"] += 1
            if any(start + COLLECT_FROM <= reset < start + VOTE_START for reset in resets):
                counts["kill_collect"] += 1
            if any(start + VOTE_START <= reset < start + VOTE_START + PASS_CYCLES - 1 for reset in resets):
                counts["kill_vote"] += 1
            if (start + FIRST_OFFER - 1 in resets and start + FIRST_OFFER not in resets
                    and 0 in plan.offers):
                counts["offer_after_reset"] += 1
    return counts


COVERAGE_MINIMUM = dict(full_bus=4, bus_drops=4, selection_drops=4, start_drops=4, start_cap_by_time=2,
                        no_offer=4, offers_none_voted=2,
                        edge_votes=20, other_votes=100, holds=4, kill_collect=4, kill_vote=4,
                        offer_after_reset=2, edge_bound_in=8, edge_bound_out=8)
