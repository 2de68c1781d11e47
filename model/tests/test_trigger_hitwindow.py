# ----------------------------------------------------------------------
# test_trigger_hitwindow.py  Snapshot span and per-window earliest times
# ----------------------------------------------------------------------
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.geometry import wire_to_lane
from tsf.hitwindow import span_start, take_snapshot
from tsf.trigger import TriggerPath

WINDOW = 20
START = span_start(WINDOW)


@dataclass(frozen=True)
class Hit:
    lane: int
    address: int
    true_crossing: int
    fine: int


def hit_on(sl, layer, cell, crossing, fine=0):
    lane, address = wire_to_lane(sl, layer, cell)
    return Hit(lane, address, crossing, fine)


def times(snapshot, sl=1, layer=2, cell=20):
    return snapshot.times[sl][layer].get(cell)


def test_span_is_sixteen_crossings_ending_a_window_before_the_pass():
    assert START == 8 * WINDOW - 24
    inside = [hit_on(1, 2, 20, START), hit_on(1, 2, 21, START + 15, 1)]
    outside = [hit_on(1, 2, 22, START - 1), hit_on(1, 2, 23, START + 16)]
    snapshot = take_snapshot(WINDOW, inside + outside)
    assert times(snapshot, cell=20) == [0, None]
    assert times(snapshot, cell=21) == [None, 31]
    assert times(snapshot, cell=22) is None and times(snapshot, cell=23) is None


def test_two_and_three_hits_on_one_wire():
    # two hits in the first window: the earlier one counts
    two = [hit_on(1, 2, 20, START + 5, 1), hit_on(1, 2, 20, START + 2)]
    assert times(take_snapshot(WINDOW, two)) == [4, None]
    # a third hit in the second window is kept as that window's time
    three = two + [hit_on(1, 2, 20, START + 9, 1)]
    snapshot = take_snapshot(WINDOW, three)
    assert times(snapshot) == [4, 19]
    assert snapshot.earliest(1, 2, 20) == 4
    assert snapshot.hit(1, 2, 20)


def test_hit_arriving_while_the_pass_is_fitted_changes_nothing():
    span = [hit_on(1, 2, 20, START + 12)]
    late = [hit_on(1, 2, 20, START + 16), hit_on(1, 2, 20, START + 20, 1)]
    assert times(take_snapshot(WINDOW, span + late)) == times(take_snapshot(WINDOW, span)) == [None, 24]

    path = TriggerPath()
    with_late = path.run_pass(WINDOW, span + late)
    path = TriggerPath()
    without = path.run_pass(WINDOW, span)
    assert with_late.snapshot.times == without.snapshot.times
    # the late hits belong to the next pass's span
    assert times(take_snapshot(WINDOW + 1, span + late)) == [8, 16]


def test_a_latest_time_rule_would_differ():
    hits = [hit_on(1, 2, 20, START + 5, 1), hit_on(1, 2, 20, START + 2)]

    def latest(entries):
        return max(2 * (hit.true_crossing - START) + hit.fine for hit in entries)

    assert latest(hits) != take_snapshot(WINDOW, hits).earliest(1, 2, 20)


def test_bad_address_is_ignored():
    lane, _ = wire_to_lane(4, 0, 0)
    snapshot = take_snapshot(WINDOW, [Hit(lane, 63, START + 3, 0)])
    assert not any(snapshot.wires())
