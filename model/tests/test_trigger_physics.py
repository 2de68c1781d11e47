# ----------------------------------------------------------------------
# test_trigger_physics.py  Short physics run and two-board edge test
# ----------------------------------------------------------------------
import dataclasses
import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from tsf.frontend import queue_hits
from tsf.generator import generate_sectors
from tsf.hitwindow import take_snapshot


def load_physics_run():
    spec = importlib.util.spec_from_file_location("physics_run", ROOT / "scripts" / "physics_run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


physics = load_physics_run()


@pytest.fixture(scope="module")
def short_runs():
    jobs = [("none", physics.SEEDS["none"], 1500, (), {}),
            ("SL0 dead", physics.SEEDS[0], 1500, (0,), {}),
            ("SL4 dead", physics.SEEDS[4], 1500, (4,), {})]
    return {job[0]: physics.run_config(job) for job in jobs}


def test_short_run_efficiency_and_fakes(short_runs):
    none = short_runs["none"]
    assert none["total"] > 80
    assert none["efficiency"] >= 0.97
    for result in short_runs.values():
        assert result["fake_share"] < 0.10


# Listed miss: the tuple fit keeps 95.7 to 96.2 % of track segments, and a
# track with one superlayer dead needs all four others, so the full run finds
# 90.85 to 92.28 % against the target of 95 %. The test stays in and must fail.
@pytest.mark.xfail(strict=True, reason="known miss: tuple fit finds 90.85 to 92.28 % with one superlayer dead")
def test_short_run_efficiency_with_one_superlayer_dead(short_runs):
    for name in ("SL0 dead", "SL4 dead"):
        assert short_runs[name]["efficiency"] >= 0.93


def test_short_run_reports_every_miss_with_a_cause(short_runs):
    for result in short_runs.values():
        assert len(result["misses"]) == result["total"] - result["found"]
        assert all(miss["cause"] for miss in result["misses"])


def test_short_run_vote_bank_figures(short_runs):
    none = short_runs["none"]
    assert none["per_pass"]["accepted"]["max"] <= 32
    assert none["counters"]["peak_overflow"] == 0
    assert none["counters"]["word_votes"] > 0


# Listed miss: a bank lists one cell per pass (section 7.5), so a second cell
# that reaches the threshold in the same bank is dropped.
@pytest.mark.xfail(strict=True, reason="known miss: one listed cell per bank drops list entries at ten times occupancy")
def test_short_run_drops_no_list_entry(short_runs):
    assert short_runs["none"]["counters"]["list_full"] == 0


@pytest.fixture(scope="module")
def two_boards():
    return physics.two_board((physics.SEEDS["two_board"], 1500, 3))


def test_two_boards_hold_identical_snapshots(two_boards):
    assert two_boards["probes"] > 400
    assert two_boards["snapshot_mismatch"] == 0 and two_boards["snapshot_wires"] > 0
    assert two_boards["front_end_drops"] == 0
    assert two_boards["once"] >= 0.97 * two_boards["probes"]


# Listed miss: full vote queues drop different votes on the two boards, so a
# few edge tracks are reported by both. The test stays in and must fail.
@pytest.mark.xfail(strict=True, reason="known miss: vote-queue drops differ between neighbouring boards")
def test_two_boards_report_every_edge_track_once(two_boards):
    assert two_boards["twice"] == 0


def shared_snapshot_times(window, by_board, key):
    """Per board, span times of the duplicated wires, taking the crossing from key."""
    result = {}
    for sector, hits in by_board.items():
        moved = [dataclasses.replace(hit, true_crossing=key(hit)) for hit in hits]
        snapshot = take_snapshot(window, moved)
        times = physics.shared_times(snapshot, sector)
        result[sector] = {wire: value for wire, value in times.items()
                          if wire[2] in physics.shared_cells(wire[0])}
    return result


def test_queue_delays_differ_but_snapshots_agree():
    windows = 120
    _, by_sector = generate_sectors(physics.SEEDS["two_board"] + 5, windows * 8, (0, 1))
    sent = {sector: list(queue_hits(by_sector[sector], 0, windows * 8)[0].values()) for sector in (0, 1)}

    def age_of(hit):
        return hit.send_crossing - hit.true_crossing

    # the same physical hit waits differently on the two boards
    ages = {sector: {(hit.true_crossing, hit.fine, hit.truth_id): age_of(hit) for hit in sent[sector]}
            for sector in (0, 1)}
    common = set(ages[0]) & set(ages[1])
    assert any(ages[0][key] != ages[1][key] for key in common)

    for window in range(10, windows - 4, 7):
        by_true = shared_snapshot_times(window, sent, lambda hit: hit.true_crossing)
        assert by_true[0] == by_true[1] and by_true[0]


def test_snapshot_by_arrival_crossing_would_differ():
    windows = 120
    _, by_sector = generate_sectors(physics.SEEDS["two_board"] + 5, windows * 8, (0, 1))
    sent = {sector: list(queue_hits(by_sector[sector], 0, windows * 8)[0].values()) for sector in (0, 1)}
    differ = 0
    for window in range(10, windows - 4, 7):
        by_arrival = shared_snapshot_times(window, sent, lambda hit: hit.send_crossing)
        differ += by_arrival[0] != by_arrival[1]
    assert differ > 0
