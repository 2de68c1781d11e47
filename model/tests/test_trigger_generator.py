# ----------------------------------------------------------------------
# test_trigger_generator.py  Track, noise and dead-layer generator
# ----------------------------------------------------------------------
import math
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.generator import (MEAN_OCCUPANCY, crossing_of, drift_time, generate, generate_sectors,
                           hits_of_tracks, make_track, track_burst)
from tsf.geometry import LANES, ROWS, SUPERLAYERS, lane_to_wire, row_kappa, wire_to_lane


# ----------------------------------------------------------------------
# Drift and crossing
# ----------------------------------------------------------------------
def test_drift_time_by_hand():
    # 0.15 cell is 60 ns: crossing t0 + 2, first half of it (50 to 62.5 ns)
    assert drift_time(0.15) == (2, 0)
    # 0.1 cell is 40 ns: crossing t0 + 1, second half (37.5 to 50 ns)
    assert drift_time(0.10) == (1, 1)
    # just under half a cell stays in crossing t0 + 7
    assert drift_time(0.5) == (7, 1)
    assert drift_time(0.0) == (0, 0)


def test_drift_time_rejects_a_shifted_rule():
    def shifted(distance):
        time_ns = distance * 400
        return int(time_ns // 25) + 1, int(time_ns // 12.5) & 1

    assert shifted(0.15) != drift_time(0.15)


def test_radial_track_hits_by_hand():
    # phi0 on the wire of middle-layer cell 30 of superlayer 0 (sector 0), kappa 0
    geometry = SUPERLAYERS[0]
    phi0 = (30 - (geometry.cells - 1) / 2) * geometry.pitch_deg
    track = make_track(5, 100, phi0, 0.0)
    hits = hits_of_tracks([track])[0]
    by_wire = {lane_to_wire(hit.lane, hit.address): hit for hit in hits}
    # layer 2 sits on the wire: no drift
    assert (by_wire[(0, 2, 30)].true_crossing, by_wire[(0, 2, 30)].fine) == (100, 0)
    # layers 1 and 3 lie on a cell boundary, half a cell from the wire of cell 30:
    # 200 ns, kept inside crossing t0 + 7
    assert (by_wire[(0, 1, 30)].true_crossing, by_wire[(0, 1, 30)].fine) == (107, 1)
    assert len(hits) == 25
    assert all(hit.truth_id == 5 for hit in hits)


def test_crossing_of_stagger():
    geometry = SUPERLAYERS[2]
    cell, distance = crossing_of(geometry, 1, 0.0)
    # layer 1 wires sit half a cell counter-clockwise, so phi 0 lies on the wire boundary
    assert math.isclose(distance, 0.5) or math.isclose(distance, 0.0)
    cell, distance = crossing_of(geometry, 0, geometry.pitch_deg * 0.25)
    assert math.isclose(distance, 0.25)


# ----------------------------------------------------------------------
# Occupancy, noise and dead layers
# ----------------------------------------------------------------------
def test_mean_occupancy_per_lane():
    crossings = 4000
    _, hits = generate(11, crossings)
    inside = [hit for hit in hits if 0 <= hit.true_crossing < crossings]
    per_lane = Counter(hit.lane for hit in inside)
    mean = len(inside) / LANES / crossings
    assert abs(mean - 10 * MEAN_OCCUPANCY) < 0.02
    for lane in range(LANES):
        assert abs(per_lane[lane] / crossings - 10 * MEAN_OCCUPANCY) < 0.05
    noise = sum(1 for hit in inside if hit.truth_id < 0) / len(inside)
    assert 0.85 < noise < 0.95


def test_dead_superlayer_and_layer_have_no_hits():
    _, hits = generate(12, 800, dead_superlayers=(3,), dead_layers=((1, 4),))
    wires = [lane_to_wire(hit.lane, hit.address) for hit in hits]
    assert all(sl != 3 for sl, _, _ in wires)
    assert all((sl, layer) != (1, 4) for sl, layer, _ in wires)
    assert any(sl == 1 and layer == 3 for sl, layer, _ in wires)


def test_generate_is_deterministic():
    assert generate(13, 400)[1] == generate(13, 400)[1]
    assert generate(13, 400)[1] != generate(14, 400)[1]


def test_track_truth_fields():
    events, _ = generate(15, 800)
    tracks = [track for event in events for track in event.tracks]
    assert tracks
    for track in tracks:
        assert track.charge == (1 if track.kappa >= 0 else -1)
        assert math.isclose(track.pt, 0.3 / abs(track.kappa))
        assert track.in_covered_range == (abs(track.kappa) <= 0.16 and -7.5 <= track.phi0_deg < 7.5)


def check_burst(tracks, first_crossing, crossings):
    rows = [round((track.kappa * ROWS / 0.16 + ROWS - 1) / 2) for track in tracks]
    assert all(math.isclose(track.kappa, row_kappa(row)) for track, row in zip(tracks, rows))
    assert rows == list(range(rows[0], rows[0] + 2 * len(tracks), 2)) and 0 <= rows[0] and rows[-1] < ROWS
    assert all(first_crossing <= track.t0 < first_crossing + crossings for track in tracks)
    assert all(track.in_covered_range for track in tracks)


def test_track_burst_rows_two_apart_in_the_sector():
    tracks = track_burst(1825, 7208, 16, 14, 1000)
    check_burst(tracks, 7208, 16)
    assert [track.id for track in tracks] == list(range(1000, 1014))
    assert len({track.t0 for track in tracks}) > 4
    assert track_burst(1825, 7208, 16, 14) == track_burst(1825, 7208, 16, 14)
    assert hits_of_tracks(tracks)[0]


def test_burst_check_fails_on_late_track():
    tracks = track_burst(7, 800, 8, 3)
    with pytest.raises(AssertionError):
        check_burst(tracks, 800, min(track.t0 for track in tracks) - 800 + 1)


def test_duplicated_edge_wires_match_between_sectors():
    _, by_sector = generate_sectors(16, 800, (0, 1))
    geometry = SUPERLAYERS[4]

    def global_wires(sector):
        wires = set()
        for hit in by_sector[sector]:
            sl, layer, cell = lane_to_wire(hit.lane, hit.address)
            global_cell = cell + sector * SUPERLAYERS[sl].owned - SUPERLAYERS[sl].duplicated
            wires.add((sl, layer, global_cell, hit.true_crossing, hit.fine, hit.truth_id))
        return wires

    shared = range(geometry.owned - geometry.duplicated, geometry.owned + geometry.duplicated)
    first = {wire for wire in global_wires(0) if wire[0] == 4 and wire[2] in shared}
    second = {wire for wire in global_wires(1) if wire[0] == 4 and wire[2] in shared}
    assert first and first == second


def test_lane_mapping_round_trip():
    for geometry in SUPERLAYERS:
        for layer in range(5):
            for cell in (0, geometry.cells - 1):
                assert lane_to_wire(*wire_to_lane(geometry.index, layer, cell)) == (geometry.index, layer, cell)
