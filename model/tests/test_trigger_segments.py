# ----------------------------------------------------------------------
# test_trigger_segments.py  Finders, reduction, fit and acceptance
# ----------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf import fit as tuple_fit
from tsf import segments
from tsf.hitwindow import Snapshot
from tsf.segments import Segment, find, fit, phi_of, process, reduce, search_fit
from tsf.tables import FIT_MASKS

# Hand-worked track: superlayer 0, finder cell 24, straight and radial, 11/64 cell
# counter-clockwise of the finder wire, collision at k half crossings of the span.
# Layers 0, 2, 4 lie 11/64 cell from their wires: 5.5 half crossings, stored as 5.
# Layers 1, 3 lie 21/64 cell from theirs (at +32/64): 10.5, stored as 10.
# Every position is then 11/64 cell, the checks are zero, X = 55/5 = 11/64 cell,
# X256 = 44, position from the sector centre 256 * 24 - 128 * 47 + 44 = 172,
# phi = (6 * 172 + 30) // 60 = 17 fine units (0.33 degrees).
HAND_PHI = 17


def hand_snapshot(t0, extra=()):
    snapshot = Snapshot(20)
    for layer in range(5):
        snapshot.add(0, layer, 24, t0 + (5 if layer % 2 == 0 else 10))
    for wire in extra:
        snapshot.add(*wire)
    return snapshot


# ----------------------------------------------------------------------
# Finder and reduction
# ----------------------------------------------------------------------
def test_finder_needs_four_layers_and_scores_layer_two():
    snapshot = Snapshot(20)
    for layer, cell in ((0, 9), (1, 10), (3, 9)):
        snapshot.add(2, layer, cell, 4)
    assert find(snapshot, 2) == {}
    snapshot.add(2, 4, 11, 4)
    fired = find(snapshot, 2)
    assert fired[10] == 8
    snapshot.add(2, 2, 10, 4)
    assert find(snapshot, 2)[10] == 11


def test_reduction_keeps_ties_and_drops_weaker_neighbours():
    assert reduce({10: 11, 11: 11}) == [10, 11]
    assert reduce({10: 9, 11: 11, 12: 8}) == [11]
    assert reduce({10: 11, 11: 10, 12: 11}) == [10, 12]


def test_reduction_rule_of_lower_neighbour_ties_would_drop_a_track():
    def lower_wins_ties(fired):
        return [cell for cell in sorted(fired)
                if not (fired.get(cell - 1, -1) >= fired[cell] or fired.get(cell + 1, -1) > fired[cell])]

    # a track in cell 11 and a noise-completed neighbour in cell 10, both scoring 11
    assert lower_wins_ties({10: 11, 11: 11}) == [10]
    assert reduce({10: 11, 11: 11}) == [10, 11]


# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------
def test_fit_by_hand():
    segment = fit(hand_snapshot(4), 0, 24, 11)
    assert segment == Segment(0, 24, 11, HAND_PHI, 4, 0b11111, 0, True)
    assert segment.word() == (0 << 13) | HAND_PHI


def test_phi_by_hand_and_across_a_sector():
    full = FIT_MASKS[0]
    assert phi_of(0, 24, full, 55) == HAND_PHI
    # the same wire is cell 24 + 30 on the board of the sector below: exactly 768 fine units more
    assert phi_of(0, 54, full, 55) == HAND_PHI + 768
    for x_numerator in range(-160, 161, 7):
        assert phi_of(4, 60, full, x_numerator) - phi_of(4, 12, full, x_numerator) == 768


def test_chain_fits_with_the_tuple_fit():
    # noise ahead of the track on layer 1's wire: the tuple fit takes the
    # early time and fits a wrong line, which the search would avoid
    snapshot = hand_snapshot(10, [(0, 1, 24, 3)])
    assert fit(snapshot, 0, 24, 11) == tuple_fit.fit(snapshot, 0, 24, 11)
    assert fit(snapshot, 0, 24, 11) != search_fit(snapshot, 0, 24, 11)
    assert process(snapshot).segments == [tuple_fit.fit(snapshot, 0, 24, 11)]


def test_fit_prefers_the_other_cell_of_a_layer():
    # a second hit cell in layer 0 that does not fit the line is ignored
    segment = fit(hand_snapshot(4, [(0, 0, 25, 12)]), 0, 24, 11)
    assert (segment.phi, segment.mask) == (HAND_PHI, 0b11111)
    assert segment == search_fit(hand_snapshot(4, [(0, 0, 25, 12)]), 0, 24, 11)


def test_tuple_fit_needs_a_usable_check():
    # layers 0, 2 and 4 on one wire at one time: the only check of the three
    # layers has a side sum of zero, so no collision time is found
    snapshot = Snapshot(20)
    for layer in (0, 2, 4):
        snapshot.add(0, layer, 24, 9)
    assert not fit(snapshot, 0, 24, 8).fitted
    assert search_fit(snapshot, 0, 24, 8).fitted


# ----------------------------------------------------------------------
# Search of the earlier model
# ----------------------------------------------------------------------
def test_search_uses_the_window_time_that_fits():
    # layers 1 and 3 arrive in the second window; noise hit layer 1's wire earlier
    snapshot = hand_snapshot(10, [(0, 1, 24, 3)])
    assert search_fit(snapshot, 0, 24, 11) == Segment(0, 24, 11, HAND_PHI, 10, 0b11111, 0, True)


def test_search_with_earliest_time_only_loses_the_layer(monkeypatch):
    original = segments._positions

    def earliest_only(entries, t0):
        return original([(wire, first if first is not None else second, None)
                         for wire, first, second in entries], t0)

    monkeypatch.setattr(segments, "_positions", earliest_only)
    segment = search_fit(hand_snapshot(10, [(0, 1, 24, 3)]), 0, 24, 11)
    assert segment.mask != 0b11111


def test_search_drops_a_contaminated_layer():
    # Noise on layer 3's wire ahead of the track in the same window. Layers 0, 2, 3, 4
    # then also form a line at collision time 0 (all at 19/64 cell), as good as the
    # track's own at 4 without layer 3; the later collision time wins the tie.
    segment = search_fit(hand_snapshot(4, [(0, 3, 24, 6)]), 0, 24, 11)
    assert (segment.phi, segment.t0, segment.mask) == (HAND_PHI, 4, 0b10111)


def test_earliest_collision_first_would_take_the_noise(monkeypatch):
    monkeypatch.setattr(segments, "T0_HYPOTHESES", tuple(sorted(segments.T0_HYPOTHESES)))
    segment = search_fit(hand_snapshot(4, [(0, 3, 24, 6)]), 0, 24, 11)
    assert (segment.t0, segment.mask) == (0, 0b11101)


def test_search_needs_three_layers():
    snapshot = Snapshot(20)
    snapshot.add(0, 0, 24, 9)
    snapshot.add(0, 4, 24, 9)
    assert not search_fit(snapshot, 0, 24, 8).fitted
    snapshot.add(0, 2, 24, 9)
    assert search_fit(snapshot, 0, 24, 8).fitted


# ----------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------
def test_acceptance_window():
    accepted = {t0: fit(hand_snapshot(t0), 0, 24, 11).accepted for t0 in (-4, -2, 0, 14, 16)}
    assert accepted == {-4: False, -2: True, 0: True, 14: True, 16: False}


def test_acceptance_rejects_a_track_of_the_next_pass():
    segment = fit(hand_snapshot(16), 0, 24, 11)
    assert segment.fitted and segment.t0 == 16 and not segment.accepted
