# ----------------------------------------------------------------------
# test_segments_order.py  Selection, vote order and vote bus
# ----------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.geometry import SUPERLAYERS
from tsf.hitwindow import Snapshot
from tsf.segments import (SEGMENTS_PER_SL, START_CYCLES, VOTE_SLOTS, Segment, engine_starts, offer_schedule,
                          process, select, vote_order)


def full_superlayers(*superlayers):
    """Every cell of every layer hit by one radial track time, so every finder ties."""
    snapshot = Snapshot(20)
    for sl in superlayers:
        for layer in range(5):
            for cell in range(SUPERLAYERS[sl].cells):
                snapshot.add(sl, layer, cell, 4 + (5 if layer % 2 == 0 else 10))
    return snapshot


def accepted(sl, cell, phi):
    return Segment(sl, cell, 11, phi, 4, 31, 0, True)


# ----------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------
def test_crowded_superlayer_uses_up_its_hold_cycles():
    # superlayer 4 has nine rows and three hold cycles: row 0 takes all three,
    # rows 1 to 4 offer their two lowest cells and the cap of 16 ends the pass
    offered = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 17, 24, 25, 32, 33]
    assert select(list(range(72)), 4) == offered
    assert [cycle for cycle, _ in offer_schedule(list(range(72)), 4)] == [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5,
                                                                          6, 6, 7, 7]


def test_crowded_superlayer_fits_its_first_ten_offers():
    # the engine starts one offer per sweep cycle, so the last six offers of
    # the crowded superlayer would start after W0 + 12 and are dropped
    stage = process(full_superlayers(4))
    assert stage.kept == 72
    assert [segment.cell for segment in stage.segments] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 9]
    assert all(segment.sl == 4 for segment in stage.segments)
    assert stage.start_drops == 6
    assert stage.selection_drops == 72 - START_CYCLES


def test_lowest_sixteen_cells_would_not_match_the_selection():
    kept = list(range(72))
    assert select(kept, 4) != kept[:SEGMENTS_PER_SL]


def test_superlayer_zero_holds_through_two_rows():
    # six rows leave six hold cycles, enough for the first two full rows
    assert select(list(range(48)), 0) == list(range(16))


def test_last_offer_of_a_pass_can_be_single():
    # superlayer 2: eight rows, four hold cycles; row 2 runs out of holds and
    # row 4 has room for one more cell only
    kept = [0, 1, 2] + list(range(8, 16)) + [16, 17, 18, 24, 25, 32, 33, 40]
    assert select(kept, 2) == [0, 1, 2] + list(range(8, 16)) + [16, 17, 24, 25, 32]


def test_sparse_rows_offer_every_kept_cell():
    kept = [3, 5, 7, 20, 21, 22, 47]
    assert select(kept, 1) == kept
    assert engine_starts(offer_schedule(kept, 1)) == kept


# ----------------------------------------------------------------------
# Engine starts
# ----------------------------------------------------------------------
def test_late_backlog_drops_an_offer_of_a_short_pass():
    # rows 7 and 8 of superlayer 4 both hold: six offers from sweep cycle 7 to
    # 10 start in cycles 7 to 12, and the starts from cycle 10 are past W0 + 12
    kept = [58, 62, 63, 64, 65, 69]
    assert offer_schedule(kept, 4) == [(7, 58), (7, 62), (8, 63), (9, 64), (9, 65), (10, 69)]
    assert engine_starts(offer_schedule(kept, 4)) == kept[:3]


def test_first_twelve_offers_rule_would_keep_the_late_offer():
    kept = [58, 62, 63, 64, 65, 69]
    assert engine_starts(offer_schedule(kept, 4)) != select(kept, 4)[:START_CYCLES]


def test_engine_starts_fill_gaps_and_stop_at_the_last_cycle():
    assert engine_starts([(0, 1), (5, 2), (5, 3), (6, 4)]) == [1, 2, 3, 4]
    assert engine_starts([(8, 1), (8, 2), (9, 3), (9, 4)]) == [1, 2]
    assert engine_starts([(9, 1), (9, 2)]) == [1]
    assert engine_starts([(10, 1)]) == []
    assert engine_starts([]) == []


# ----------------------------------------------------------------------
# Vote order and bus
# ----------------------------------------------------------------------
def test_vote_order_puts_edge_segments_first_by_superlayer_and_cell():
    # edge zones of superlayers 0 to 3: 185, 208, 230 and 253 fine units from the edge
    inner = accepted(1, 24, 0)
    second_inner = accepted(0, 30, 100)
    low_edge = accepted(3, 2, -370)
    high_edge = accepted(0, 40, 300)
    nearer = accepted(0, 45, 390)
    beyond = accepted(2, 63, 420)
    order = vote_order([inner, nearer, second_inner, low_edge, beyond, high_edge])
    assert order == [high_edge, nearer, beyond, low_edge, second_inner, inner]


def test_vote_order_nearest_edge_first_would_differ():
    high_edge = accepted(0, 40, 300)
    nearer = accepted(0, 45, 390)
    by_distance = sorted([high_edge, nearer], key=lambda segment: abs(abs(segment.phi) - 384))
    assert vote_order([nearer, high_edge]) != by_distance


def test_vote_order_by_cell_alone_would_delay_the_edge():
    inner = accepted(0, 20, 0)
    edge = accepted(4, 70, 380)
    by_cell = sorted([edge, inner], key=lambda segment: (segment.sl, segment.cell))
    assert vote_order([edge, inner]) != by_cell


def test_edge_zone_bounds_are_inclusive():
    # superlayer 0: | |PHI| - 384 | <= 185 covers PHI 199 to 569 and -569 to -199
    inside = [accepted(0, cell, phi) for cell, phi in ((1, -569), (2, -199), (3, 199), (4, 569))]
    outside = [accepted(0, cell, phi) for cell, phi in ((0, -570), (5, -198), (6, 198), (7, 570))]
    assert vote_order(outside + inside) == inside + outside


def test_vote_bus_takes_thirty_two():
    stage = process(full_superlayers(1, 2, 3, 4))
    assert len(stage.accepted) == VOTE_SLOTS
    assert stage.bus_drops == 4 * START_CYCLES - VOTE_SLOTS
    assert stage.accepted == vote_order([segment for segment in stage.segments if segment.accepted])[:VOTE_SLOTS]
