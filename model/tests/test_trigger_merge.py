# ----------------------------------------------------------------------
# test_trigger_merge.py  Duplicates, ownership, sort and output frame
# ----------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.hough import Peak
from tsf.merge import (KAPPA_CORRECTION, MAX_CANDIDATES, OWNED_HIGH, OWNED_LOW, PHI0_CORRECTION,
                       Candidate, Merger, owned)
from tsf.trigger import STATUS_CROSSING, TriggerPath, build_frame, empty_counters
from tsf.words import IDLE_PAYLOAD, frame_bit, split_line_word

SECTOR_FINE = 768


def peak(phi0, kappa, mask=0b11111, row=None):
    row = kappa // 8 if row is None else row
    return Peak(row, phi0 // 8, mask, phi0, kappa)


def shifted(item, fine):
    return Peak(item.row, item.bin + fine // 8, item.mask, item.phi0 + fine, item.kappa)


# ----------------------------------------------------------------------
# Duplicates within a pass
# ----------------------------------------------------------------------
def test_duplicates_within_a_pass_keep_the_strongest():
    merger = Merger()
    result = merger.step([peak(500, 100, 0b01111), peak(510, 110, 0b11111), peak(600, 100)])
    # equal counts: the lower row (kappa 100, row 12) is taken first
    assert [(candidate.centroid_phi0, candidate.mask) for candidate in result.first] == [(600, 0b11111), (510, 0b11111)]
    assert result.duplicates == 1


def test_weaker_ghost_on_the_ridge_is_removed():
    merger = Merger()
    result = merger.step([peak(480, 120, 0b01111), peak(500, 140, 0b11111)])
    assert len(result.first) == 1 and result.duplicates == 1
    assert result.first[0].centroid_phi0 == 500
    # the same offset across the ridge is another track
    result = Merger().step([peak(520, 120, 0b01111), peak(500, 140, 0b11111)])
    assert len(result.first) == 2


def test_equal_peaks_on_the_ridge_keep_the_first_point():
    # rows 15 and 17: the lower row is kept with its own centroid
    result = Merger().step([peak(500, 140), peak(478, 120)])
    assert [(candidate.centroid_phi0, candidate.kappa) for candidate in result.first] == \
        [(478, 120 + KAPPA_CORRECTION)]
    assert result.duplicates == 1


def test_separate_tracks_are_kept():
    result = Merger().step([peak(500, 100), peak(517, 100), peak(500, 125)])
    assert len(result.first) == 3


def test_previous_track_is_seen_while_its_entry_is_free():
    # the previous pass's track from peak m shares an entry with peak 15 - m
    spread = [peak(140 + 46 * number, 10 + 15 * number) for number in range(16)]
    merger = Merger()
    merger.step(spread)
    result = merger.step(spread)
    assert result.repeats == 8 and len(result.first) == 8
    assert [candidate.centroid_phi0 for candidate in result.first] == [item.phi0 for item in spread[8:]]
    merger.clear()
    merger.step(spread[:4])
    assert merger.step(spread).repeats == 4


# ----------------------------------------------------------------------
# Repeats and ownership at first appearance (DR-07)
# ----------------------------------------------------------------------
def board_reports(passes, sector_shift, merge_first=True):
    """Candidates a board reports over consecutive passes of one track."""
    merger = Merger()
    reported = []
    for number, peaks in enumerate(passes):
        local = [shifted(item, -sector_shift) for item in peaks]
        if merge_first:
            reported += [(number, candidate) for candidate in merger.step(local).candidates]
        else:
            reported += [(number, item) for item in local if owned(item.phi0)]
    return reported


def test_edge_track_seen_in_two_passes_is_reported_once():
    # Pass N: centroid 895, owned by board A (128 <= 895 < 896). Pass N + 1: the
    # same track at 897, which lies in board B's interval (897 - 768 = 129).
    passes = [[peak(895, 140)], [peak(897, 141)]]
    board_a = board_reports(passes, 0)
    board_b = board_reports(passes, SECTOR_FINE)
    assert [number for number, _ in board_a] == [0] and board_b == []


def test_ownership_before_merge_reports_the_edge_track_twice():
    passes = [[peak(895, 140)], [peak(897, 141)]]
    board_a = board_reports(passes, 0, merge_first=False)
    board_b = board_reports(passes, SECTOR_FINE, merge_first=False)
    assert len(board_a) + len(board_b) == 2


def test_repeat_against_unowned_peaks_of_the_previous_pass():
    # first seen at 126 (not owned), then at 129: a repeat, so never reported here
    merger = Merger()
    first = merger.step([peak(126, 140)])
    assert first.candidates == [] and first.not_owned == 1
    second = merger.step([peak(129, 141)])
    assert second.candidates == [] and second.repeats == 1


def test_invalid_pass_clears_the_history():
    path = TriggerPath()
    path.merger.step([peak(500, 140)])
    result = path.run_pass(30, [], valid=False)
    assert not result.valid and path.merger.previous == []
    assert path.merger.step([peak(501, 141)]).repeats == 0


def test_owned_interval_is_half_open():
    assert (OWNED_LOW, OWNED_HIGH) == (128, 896)
    assert owned(128) and owned(895) and not owned(896) and not owned(127)


# ----------------------------------------------------------------------
# Sort and candidate word
# ----------------------------------------------------------------------
def test_sort_by_pt_then_phi0():
    result = Merger().step([peak(300, 60), peak(700, 130), peak(200, 126), peak(400, 130),
                            peak(600, 200)])
    # corrected curvatures 137, 141, 141, 71 and 211: distances 9, 13, 13, 57 and 83 from 128
    order = [(candidate.centroid_phi0, candidate.kappa - KAPPA_CORRECTION) for candidate in result.candidates]
    assert order == [(200, 126), (400, 130), (700, 130), (300, 60), (600, 200)]


def test_candidate_word_and_correction():
    candidate = Merger().step([peak(500, 100, 0b10111)]).candidates[0]
    assert (candidate.phi0, candidate.kappa) == (500 + PHI0_CORRECTION, 100 + KAPPA_CORRECTION)
    assert candidate.word() == ((500 + PHI0_CORRECTION) << 14) | ((100 + KAPPA_CORRECTION) << 6) | (0b10111 << 1) | 1
    edge = Merger().step([peak(1020, 250)]).first[0]
    assert (edge.phi0, edge.kappa) == (1023, 255)


def test_at_most_sixteen_candidates():
    peaks = [peak(150 + 40 * number, 30 + 10 * (number % 8)) for number in range(18)]
    result = Merger().step(peaks)
    assert len(result.candidates) == MAX_CANDIDATES and result.overflow == 2


# ----------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------
def test_frame_layout():
    candidates = [Candidate(200 + number, 128, 0b11111, 16, 200 + number) for number in range(10)]
    counters = empty_counters()
    counters.update(accepted=7, selection=1, queue_full=3, peak_overflow=2, duplicates=1, repeats=1)
    frame = build_frame(candidates, counters, False)
    assert len(frame) == 8 and all(len(lane) == 8 for lane in frame)
    # candidate 0 on lane 0 crossings 0 and 1, candidate 9 on lane 1 crossings 2 and 3
    assert (frame[0][0] << 12) | frame[0][1] == candidates[0].word()
    assert (frame[1][2] << 12) | frame[1][3] == candidates[9].word()
    assert frame[2][2] == frame[2][3] == IDLE_PAYLOAD
    assert frame[0][STATUS_CROSSING] == 10
    assert frame[1][STATUS_CROSSING] == 7 and frame[2][STATUS_CROSSING] == 1
    assert frame[4][STATUS_CROSSING] == 3
    assert frame[7][STATUS_CROSSING] == (2 << 6) | 2
    assert all(frame[lane][crossing] == IDLE_PAYLOAD for lane in range(8) for crossing in (5, 6, 7))


def test_empty_and_invalid_frames():
    empty = build_frame([], empty_counters(), False)
    assert empty[0][STATUS_CROSSING] == 0
    assert all(empty[lane][crossing] == IDLE_PAYLOAD for lane in range(8) for crossing in range(4))
    result = TriggerPath().run_pass(12, [], valid=False)
    assert result.frame[0][STATUS_CROSSING] == 1 << 11
    words = result.line_words()
    assert [split_line_word(words[3][crossing])[0] for crossing in range(8)] == \
        [frame_bit(12, crossing) for crossing in range(8)]
    assert all(split_line_word(word)[2] for lane in words for word in lane)


def test_valid_empty_pass_sends_a_frame():
    result = TriggerPath().run_pass(40, [], valid=True)
    assert result.valid and result.candidates == [] and result.frame[0][STATUS_CROSSING] == 0


def test_lane_by_lane_filling_would_move_the_second_candidate():
    candidates = [Candidate(300, 128, 0b11111, 16, 300), Candidate(310, 128, 0b11111, 16, 310)]
    frame = build_frame(candidates, empty_counters(), False)
    assert (frame[1][0] << 12) | frame[1][1] == candidates[1].word()
    assert frame[0][2] == IDLE_PAYLOAD
