# ----------------------------------------------------------------------
# generator.py  Tracks, noise and dead layers through the sector
# ----------------------------------------------------------------------
import math
import random
from dataclasses import dataclass

from .geometry import (FIELD_TESLA, KAPPA_MAX, LAYERS, ROWS, SUPERLAYERS, WINDOW_CROSSINGS,
                       row_kappa, wire_to_lane)

# ----------------------------------------------------------------------
# Assumptions of the physics run
# ----------------------------------------------------------------------
MEAN_OCCUPANCY   = 0.05
NOISE_SHARE      = 0.90
HIT_EFFICIENCY   = 0.98
KAPPA_SPECTRUM   = 0.64
SECTOR_DEG       = 15.0
MAX_DRIFT_NS     = 200.0
CROSSING_NS      = 25.0
LEAD_CROSSINGS   = 2 * WINDOW_CROSSINGS

LAYER_SPAN_DEG = sum(geometry.cells * geometry.pitch_deg for geometry in SUPERLAYERS) * LAYERS
HALF_SPAN_DEG  = max(geometry.cells * geometry.pitch_deg for geometry in SUPERLAYERS) / 2
OUTER_RADIUS_M = max(geometry.layer_radius_mm(LAYERS - 1) for geometry in SUPERLAYERS) / 1000
BEND_MARGIN_DEG = math.degrees(math.asin(KAPPA_SPECTRUM * OUTER_RADIUS_M / 2)) + 0.5


@dataclass(frozen=True)
class Track:
    id: int
    t0: int
    phi0_deg: float
    kappa: float
    charge: int
    pt: float
    in_covered_range: bool


@dataclass(frozen=True)
class Event:
    crossing: int
    tracks: tuple


@dataclass(frozen=True)
class Hit:
    lane: int
    address: int
    true_crossing: int
    fine: int
    truth_id: int


# ----------------------------------------------------------------------
# Track geometry
# ----------------------------------------------------------------------
def covered(phi0_deg, kappa):
    return abs(kappa) <= KAPPA_MAX and -SECTOR_DEG / 2 <= phi0_deg < SECTOR_DEG / 2


def make_track(track_id, t0, phi0_deg, kappa):
    charge = 1 if kappa >= 0 else -1
    pt = 0.3 * FIELD_TESLA / abs(kappa) if kappa else math.inf
    return Track(track_id, t0, phi0_deg, kappa, charge, pt, covered(phi0_deg, kappa))


def phi_at_radius_deg(phi0_deg, kappa, radius_mm):
    argument = kappa * radius_mm / 2000.0
    if abs(argument) >= 1.0:
        return None
    return phi0_deg - math.degrees(math.asin(argument))


def crossing_of(geometry, layer, phi_deg):
    """Return (global cell, drift distance in cells) of a track at phi (sector 0 frame).

    Global cell g of a layer lies at (g - (owned - 1) / 2 + s) * pitch, so cell j of
    the board of sector s is global cell g = s * owned + j - duplicated.
    """
    stagger = 0.5 if layer in (1, 3) else 0.0
    position = phi_deg / geometry.pitch_deg + (geometry.owned - 1) / 2 - stagger
    cell = math.floor(position + 0.5)
    return cell, abs(position - cell)


def drift_time(distance):
    """Return (crossings after t0, fine bit) for a drift distance in cells."""
    time_ns = min(distance * 2 * MAX_DRIFT_NS, MAX_DRIFT_NS - 1e-6)
    return int(time_ns // CROSSING_NS), int(time_ns // (CROSSING_NS / 2)) & 1


def local_cell(geometry, global_cell, sector):
    cell = global_cell - sector * geometry.owned + geometry.duplicated
    return cell if 0 <= cell < geometry.cells else None


# ----------------------------------------------------------------------
# Physical hits (global cells) and their board copies
# ----------------------------------------------------------------------
def track_wire_hits(track, efficiency=1.0, rng=None, dead=frozenset()):
    """Yield (sl, layer, global cell, crossing, fine) for every layer the track fires."""
    for geometry in SUPERLAYERS:
        for layer in range(LAYERS):
            phi = phi_at_radius_deg(track.phi0_deg, track.kappa, geometry.layer_radius_mm(layer))
            if phi is None:
                continue
            if rng is not None and rng.random() >= efficiency:
                continue
            if (geometry.index, layer) in dead:
                continue
            cell, distance = crossing_of(geometry, layer, phi)
            delay, fine = drift_time(distance)
            yield geometry.index, layer, cell, track.t0 + delay, fine


def board_hits(wire_hits, sector):
    hits = []
    for sl, layer, cell, crossing, fine, truth in wire_hits:
        geometry = SUPERLAYERS[sl]
        local = local_cell(geometry, cell, sector)
        if local is None:
            continue
        lane, address = wire_to_lane(sl, layer, local)
        hits.append(Hit(lane, address, crossing, fine, truth))
    hits.sort(key=lambda hit: (hit.true_crossing, hit.fine, hit.lane, hit.address, hit.truth_id))
    return hits


def track_burst(seed, first_crossing, crossings, count, first_id=0):
    """Clean tracks on curvature rows two apart, phi0 uniform over the sector.

    The first row is drawn so that every row lies in the plane, and each t0
    is drawn from first_crossing to first_crossing + crossings - 1.
    """
    rng = random.Random(seed)
    low = rng.randrange(ROWS - 2 * (count - 1))
    return [make_track(first_id + index, first_crossing + rng.randrange(crossings),
                       rng.uniform(-SECTOR_DEG / 2, SECTOR_DEG / 2), row_kappa(low + 2 * index))
            for index in range(count)]


def hits_of_tracks(tracks, sectors=(0,), dead=frozenset()):
    """Full-efficiency hits of given tracks, without noise, per sector."""
    wire_hits = [(*wire, track.id) for track in tracks for wire in track_wire_hits(track, dead=dead)]
    return {sector: board_hits(wire_hits, sector) for sector in sectors}


# ----------------------------------------------------------------------
# Random draws
# ----------------------------------------------------------------------
def poisson(rng, mean):
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def track_rate_per_degree(occupancy_scale, noise_share, hit_efficiency):
    track_hits = MEAN_OCCUPANCY * occupancy_scale * 24 * (1.0 - noise_share)
    return track_hits / (LAYER_SPAN_DEG * hit_efficiency)


def noise_rate_per_wire(geometry, occupancy_scale, noise_share, hit_efficiency):
    """Noise that fills every lane of the superlayer up to the mean occupancy."""
    lane_rate = MEAN_OCCUPANCY * occupancy_scale * geometry.lanes
    track_rate = (track_rate_per_degree(occupancy_scale, noise_share, hit_efficiency)
                  * geometry.cells * geometry.pitch_deg * LAYERS * hit_efficiency)
    return (lane_rate - track_rate) / (geometry.cells * LAYERS)


# ----------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------
def generate_sectors(seed, crossings, sectors=(0,), occupancy_scale=10.0, dead_superlayers=(),
                     dead_layers=(), noise_share=NOISE_SHARE, hit_efficiency=HIT_EFFICIENCY,
                     kappa_spectrum=KAPPA_SPECTRUM):
    """Return (events, {sector: hits}) for crossings 0 to crossings - 1.

    Tracks start LEAD_CROSSINGS before crossing 0 so that the first snapshot is full.
    """
    rng = random.Random(seed)
    dead = {(sl, layer) for sl in dead_superlayers for layer in range(LAYERS)}
    dead |= {tuple(item) for item in dead_layers}

    # track phi0 range, sector 0 frame
    low_deg = min(sectors) * SECTOR_DEG - HALF_SPAN_DEG - BEND_MARGIN_DEG
    high_deg = max(sectors) * SECTOR_DEG + HALF_SPAN_DEG + BEND_MARGIN_DEG
    per_crossing = track_rate_per_degree(occupancy_scale, noise_share, hit_efficiency) * (high_deg - low_deg)

    events = []
    wire_hits = []
    next_id = 0
    for crossing in range(-LEAD_CROSSINGS, crossings):
        tracks = []
        for _ in range(poisson(rng, per_crossing)):
            phi0 = low_deg + (high_deg - low_deg) * rng.random()
            kappa = kappa_spectrum * (2.0 * rng.random() - 1.0)
            track = make_track(next_id, crossing, phi0, kappa)
            next_id += 1
            tracks.append(track)
            for wire in track_wire_hits(track, hit_efficiency, rng, dead):
                wire_hits.append((*wire, track.id))
        events.append(Event(crossing, tuple(tracks)))

    # noise, uniform over the wires and crossings the boards see
    total = crossings + LEAD_CROSSINGS
    for geometry in SUPERLAYERS:
        rate = noise_rate_per_wire(geometry, occupancy_scale, noise_share, hit_efficiency)
        first = min(sectors) * geometry.owned - geometry.duplicated
        last = max(sectors) * geometry.owned - geometry.duplicated + geometry.cells
        for layer in range(LAYERS):
            if (geometry.index, layer) in dead:
                continue
            wires = last - first
            for _ in range(poisson_large(rng, rate * wires * total)):
                cell = first + int(rng.random() * wires)
                crossing = -LEAD_CROSSINGS + int(rng.random() * total)
                fine = int(rng.random() * 2)
                wire_hits.append((geometry.index, layer, cell, crossing, fine, -1))

    return events, {sector: board_hits(wire_hits, sector) for sector in sectors}


def poisson_large(rng, mean):
    """Poisson draw for a large mean, summed from unit-mean parts."""
    count = 0
    while mean > 20.0:
        count += poisson(rng, 20.0)
        mean -= 20.0
    return count + poisson(rng, mean)


def generate(seed, crossings, occupancy_scale=10.0, dead_superlayers=(), dead_layers=(), **options):
    """Return (events, hits) of one board (sector 0)."""
    events, hits = generate_sectors(seed, crossings, (0,), occupancy_scale, dead_superlayers,
                                    dead_layers, **options)
    return events, hits[0]
