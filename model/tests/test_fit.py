# ----------------------------------------------------------------------
# test_fit.py  Tuple fit of the fit engines
# ----------------------------------------------------------------------
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf import fit as fit_module
from tsf.fit import Result, engine, fit, hourglass_words
from tsf.hitwindow import Snapshot
from tsf.segments import Segment
from tsf.tables import fit_tuple_rom, fit_tuples, tuple_layers

# Hand-worked track of superlayer 0, finder cell 24: 11/64 cell counter-clockwise
# of the finder wire, straight and radial. Layers 0, 2, 4 lie 11/64 cell from
# their wires (drift 5 half crossings), layers 1 and 3 lie 21/64 cell from
# theirs (drift 10). Every position is 11/64 cell, X = 11, and
# PHI = (6 * (256 * 24 - 128 * 47 + 44) + 30) // 60 = 17.
HAND_PHI  = 17
HAND_CELL = 24


def hand_snapshot(k, extra=()):
    snapshot = Snapshot(20)
    for layer in range(5):
        snapshot.add(0, layer, HAND_CELL, k + (5 if layer % 2 == 0 else 10))
    for wire in extra:
        snapshot.add(*wire)
    return snapshot


def hand_mismatches(k=4):
    """Differences of the engine from the hand-worked track."""
    expected = Result(True, k, HAND_PHI, 0b11111)
    found = engine(0, HAND_CELL, *hourglass_words(hand_snapshot(k), 0, HAND_CELL))
    return [] if found == expected else [(expected, found)]


# ----------------------------------------------------------------------
# Tuple table and ROM
# ----------------------------------------------------------------------
def test_hand_track_tuple_is_first_and_has_five_layers():
    # cells c of layers 0, 2, 4 and c of layers 1, 3: hourglass cells 1, 4, 5, 7, 9
    pattern = (1 << 1) | (1 << 4) | (1 << 5) | (1 << 7) | (1 << 9)
    first, second = fit_tuple_rom(0)[pattern]
    assert first >= 0
    layers = tuple_layers(fit_tuples(0)[first])
    assert [index for index, _, _ in layers] == [1, 4, 5, 7, 9]
    assert [side for _, side, _ in layers] == [1, -1, 1, -1, 1]
    assert second >= 0 and second != first


def test_rom_is_empty_below_three_layers():
    assert fit_tuple_rom(0)[0] == (-1, -1)
    assert fit_tuple_rom(4)[(1 << 1) | (1 << 5)] == (-1, -1)


def test_tuple_counts():
    assert [len(fit_tuples(sl)) for sl in range(5)] == [28, 28, 32, 32, 42]


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
@pytest.mark.parametrize("k", range(-4, 20, 2))
def test_hand_track_at_every_collision_time(k):
    assert hand_mismatches(k) == []


def test_segment_contract():
    assert fit(hand_snapshot(6), 0, HAND_CELL, 11) == Segment(0, HAND_CELL, 11, HAND_PHI, 6, 0b11111, 0, True)
    assert fit(Snapshot(20), 0, HAND_CELL, 9) == Segment(0, HAND_CELL, 9)


def test_next_sector_gives_phi_one_sector_higher():
    # superlayer 0 owns 30 cells, so cell 10 of one board is cell 40 of the board below
    phi = {}
    for cell in (10, 40):
        snapshot = Snapshot(20)
        for layer in range(5):
            snapshot.add(0, layer, cell, 4 + (5 if layer % 2 == 0 else 10))
        phi[cell] = fit(snapshot, 0, cell, 11).phi
    assert phi[40] - phi[10] == 768


@pytest.mark.xfail(strict=True, reason="known miss: the first passing check of the priority list takes "
                   "the noise time and fits k = 0 with four layers")
def test_noise_before_the_collision_leaves_the_second_window_in_use():
    # k = 8: layer 1 drifts to 18, in the second window; a noise hit at 3 in
    # the first window of the same cell lies before the collision
    snapshot = hand_snapshot(8, extra=[(0, 1, HAND_CELL, 3)])
    segment = fit(snapshot, 0, HAND_CELL, 11)
    assert (segment.fitted, segment.t0, segment.phi, segment.mask) == (True, 8, HAND_PHI, 0b11111)


def test_missing_layer_fits_four():
    snapshot = Snapshot(20)
    for layer in (0, 1, 3, 4):
        snapshot.add(0, layer, HAND_CELL, 4 + (5 if layer % 2 == 0 else 10))
    segment = fit(snapshot, 0, HAND_CELL, 8)
    assert (segment.fitted, segment.t0, segment.mask) == (True, 4, 0b11011)
    assert abs(segment.phi - HAND_PHI) <= 1


def test_corrupted_rom_is_caught(monkeypatch):
    assert hand_mismatches() == []
    pattern = (1 << 1) | (1 << 4) | (1 << 5) | (1 << 7) | (1 << 9)
    rom = list(fit_tuple_rom(0))
    rom[pattern] = (rom[pattern][1], -1)
    monkeypatch.setattr(fit_module, "fit_tuple_rom", lambda sl: tuple(rom))
    assert hand_mismatches() != []


def test_corrupted_result_is_caught(monkeypatch):
    monkeypatch.setattr(fit_module, "phi_of", lambda sl, cell, mask, x: HAND_PHI + 1)
    assert hand_mismatches() != []
