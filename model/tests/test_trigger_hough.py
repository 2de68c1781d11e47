# ----------------------------------------------------------------------
# test_trigger_hough.py  Vote banks, queues, lists, lazy clear and peaks
# ----------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf import hough
from tsf.hough import (MAX_PEAKS, VOTE_QUEUE, Bank, HoughPlane, VoteCounters, centroid, find_peaks,
                       vote_bins, word_votes)

# One-row plane with zero offsets: a segment of phi f votes at v = f + 512.
FLAT = tuple((0,) for _ in range(5))


def phi_for_bin(b):
    """Phi whose two bins are b and b + 1: v = 8b + 4 + 512 - 512."""
    return 8 * b + 4 - 512


def flat_plane():
    return HoughPlane(rows=1, offsets=FLAT)


# ----------------------------------------------------------------------
# Vote geometry
# ----------------------------------------------------------------------
def test_vote_covers_two_bins_by_hand():
    # v = 100 + 512 + 0 = 612, b = (612 - 4) >> 3 = 76
    assert vote_bins(100, 0, 0, FLAT) == [76, 77]
    # v = 3: b = -1, only bin 0 lies in the plane
    assert vote_bins(-509, 0, 0, FLAT) == [0]
    assert vote_bins(phi_for_bin(127), 0, 0, FLAT) == [127]
    # word 12 holds bins 72 to 77, so 77 and 78 straddle two words
    assert word_votes([76, 77]) == [(12, [76, 77])]
    assert word_votes([77, 78]) == [(12, [77]), (13, [78])]


def test_word_split_at_a_word_boundary():
    assert word_votes([5, 6]) == [(0, [5]), (1, [6])]
    assert word_votes([6, 7]) == [(1, [6, 7])]


# ----------------------------------------------------------------------
# Queue, drops and window end
# ----------------------------------------------------------------------
def test_more_word_votes_than_a_bank_can_take():
    # 32 segments on the same word of bank A (word 2, bins 16 and 17): two arrive
    # every cycle and one is performed. Cycles 0 to 2 fill the queue to 3, from
    # cycle 3 on one of the two is dropped (13 queue-full drops), 16 are performed
    # and 3 remain at the end of cycle 15 (window end).
    plane = flat_plane()
    segments = [(sl % 5, phi_for_bin(16)) for sl in range(32)]
    counters = plane.vote(0, segments)
    assert counters.word_votes == 32
    assert (counters.performed, counters.queue_full, counters.window_end) == (16, 13, 3)
    assert plane.cell_mask(0, 0, 16) == 0b11111


def test_queue_depth_bounds_the_drops():
    bank = Bank()
    counters = VoteCounters()
    for number in range(VOTE_QUEUE + 2):
        bank.offer((2, [16], 0), counters)
    assert len(bank.queue) == VOTE_QUEUE and counters.queue_full == 2


def test_votes_on_two_banks_do_not_interfere():
    plane = flat_plane()
    # even words (bank A) and odd words (bank B) alternate in the slots
    segments = [(0, phi_for_bin(16)), (1, phi_for_bin(20))] * 16
    counters = plane.vote(0, segments)
    assert (counters.queue_full, counters.window_end, counters.performed) == (0, 0, 32)


# ----------------------------------------------------------------------
# Forwarding and lazy clear
# ----------------------------------------------------------------------
class StaleBank(Bank):
    """A bank without forwarding: a read sees the word as it was two cycles back."""

    def __init__(self, threshold=hough.THRESHOLD):
        super().__init__(threshold)
        self.history = []

    def perform(self, buffer, counters):
        before = list(self.words[buffer]), list(self.valid[buffer])
        self.history.append(before)
        if self.queue and len(self.history) >= 2:
            stale_words, stale_valid = self.history[-2]
            word = self.queue[0][0]
            self.words[buffer][word] = stale_words[word]
            self.valid[buffer][word] = stale_valid[word]
        super().perform(buffer, counters)


def test_same_word_in_consecutive_cycles_is_forwarded():
    plane = flat_plane()
    # slot 0 of cycle 0 (SL0) and slot 0 of cycle 1 (SL1) on word 2; slot 1 votes elsewhere
    segments = [(0, phi_for_bin(16)), (2, phi_for_bin(20)), (1, phi_for_bin(16)), (3, phi_for_bin(32))]
    plane.vote(0, segments)
    assert plane.cell_mask(0, 0, 16) == 0b00011


def test_a_bank_without_forwarding_loses_the_first_vote():
    plane = flat_plane()
    plane.banks[0][0] = StaleBank()
    segments = [(0, phi_for_bin(16)), (2, phi_for_bin(20)), (1, phi_for_bin(16)), (3, phi_for_bin(32))]
    plane.vote(0, segments)
    assert plane.cell_mask(0, 0, 16) == 0b00010


def last_and_first_cycle(plane):
    # pass 6: 30 votes on bank B words, then SL0 on word 2 (bank A) in cycle 15
    far = [(sl % 5, phi_for_bin(7 + 12 * (number % 4))) for number, sl in enumerate(range(30))]
    pass_six = far + [(0, phi_for_bin(16))]
    assert len(pass_six) == 31
    plane.vote(6, pass_six)
    # pass 7: SL3 on word 2 in cycle 0
    plane.vote(7, [(3, phi_for_bin(16))])


def test_last_cycle_vote_and_next_pass_first_cycle_use_different_buffers():
    plane = flat_plane()
    last_and_first_cycle(plane)
    assert plane.cell_mask(6, 0, 16) == 0b00001
    assert plane.cell_mask(7, 0, 16) == 0b01000


def test_one_buffer_without_clear_would_mix_the_passes():
    class NoClear(Bank):
        def clear(self, buffer):
            self.queue = []

    class OneBuffer(HoughPlane):
        def buffer_of(self, pass_number):
            return 0

    plane = OneBuffer(rows=1, offsets=FLAT)
    plane.banks[0] = [NoClear(), NoClear()]
    last_and_first_cycle(plane)
    assert plane.cell_mask(7, 0, 16) == 0b01001


def test_lists_of_a_pass_survive_the_next_pass():
    plane = flat_plane()
    plane.vote(4, [(sl, phi_for_bin(30)) for sl in range(4)])
    plane.vote(5, [(sl, phi_for_bin(60)) for sl in range(5)])
    assert plane.listed(4) == {(0, 30): 0b01111}
    assert plane.listed(5) == {(0, 60): 0b11111}
    plane.vote(6, [])
    assert plane.listed(6) == {} and plane.listed(5)


# ----------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------
def test_list_full_and_later_votes():
    # One bank, one word vote performed per cycle. Two pairs of bins in two
    # words reach four superlayers in turn. The first vote that reaches
    # four lists bin 2 and drops bin 3; the second pair drops once per vote.
    bank = Bank()
    counters = VoteCounters()

    def vote(word, bins, sl):
        bank.offer((word, bins, sl), counters)
        bank.perform(0, counters)

    for sl in range(4):
        for word, bins in [(0, [2, 3]), (2, [16, 17])]:
            vote(word, bins, sl)
    assert bank.lists[0] == [[2, 0b01111]]
    assert counters.list_full == 2
    # a fifth superlayer updates the listed bin and still drops its neighbour
    vote(0, [2, 3], 4)
    assert bank.lists[0] == [[2, 0b11111]] and counters.list_full == 3
    # a vote on the listed bin alone drops nothing
    vote(0, [2], 1)
    assert counters.list_full == 3


def test_a_deeper_list_would_keep_the_second_pair(monkeypatch):
    monkeypatch.setattr(hough, "LIST_DEPTH", 2)
    bank = Bank()
    counters = VoteCounters()
    for sl in range(4):
        for word, bins in [(0, [2, 3]), (2, [16, 17])]:
            bank.offer((word, bins, sl), counters)
            bank.perform(0, counters)
    assert [entry[0] for entry in bank.lists[0]] == [2, 16]


def test_listing_through_the_plane():
    plane = flat_plane()
    plane.vote(0, [(sl, phi_for_bin(30)) for sl in range(3)])
    assert plane.listed(0) == {}
    plane.vote(2, [(sl, phi_for_bin(30)) for sl in range(4)])
    assert plane.listed(2) == {(0, 30): 0b01111}


# ----------------------------------------------------------------------
# Peaks
# ----------------------------------------------------------------------
def test_peak_tie_break_lower_row_then_lower_bin():
    listed = {(5, 40): 0b01111, (6, 41): 0b10111, (5, 41): 0b11011}
    peaks, overflow = find_peaks(listed)
    assert [(peak.row, peak.bin) for peak in peaks] == [(5, 40)] and overflow == 0


def test_a_reversed_tie_break_picks_another_cell():
    listed = {(5, 40): 0b01111, (6, 41): 0b10111}
    original = hough.beats
    try:
        hough.beats = lambda x, cx, y, cy: cx > cy if cx != cy else x > y
        peaks, _ = find_peaks(listed)
    finally:
        hough.beats = original
    assert [(peak.row, peak.bin) for peak in peaks] == [(6, 41)]


def test_higher_count_beats_and_far_cells_are_separate_peaks():
    listed = {(5, 40): 0b01111, (6, 41): 0b11111, (20, 90): 0b11110}
    peaks, _ = find_peaks(listed)
    assert [(peak.row, peak.bin, peak.count) for peak in peaks] == [(6, 41, 5), (20, 90, 4)]


def test_centroid_by_hand():
    # Peak (10, 50) count 5. Column sums L (bin 49) = 4, C (bin 50) = 5 + 4 = 9,
    # R (bin 51) = 4 + 4 = 8. Row sums D (row 9) = 4 + 4 = 8, M = 5 + 4 = 9, U (row 11) = 4.
    # phi0 = 400 + 4 + (8 * 4) // 21 = 405, kappa = 84 + (8 * -4) // 21 = 82
    counts = {(10, 50): 5, (10, 51): 4, (9, 49): 4, (9, 50): 4, (11, 51): 4}
    peak = centroid((10, 50), 0b11111, counts)
    assert (peak.phi0, peak.kappa) == (405, 82)
    assert peak.word() == (405 << 18) | (82 << 10) | (0b11111 << 5) | 10


def test_centroid_rounds_toward_minus_infinity():
    # (8 * (1 - 4)) // 9 = -3, where truncation toward zero would give -2
    counts = {(3, 8): 4, (3, 7): 4, (3, 9): 1}
    peak = centroid((3, 8), 0b01111, counts)
    assert peak.phi0 == 64 + 4 + (8 * (1 - 4)) // 9 == 65
    assert int(8 * (1 - 4) / 9) == -2


def test_kappa_is_clamped():
    assert centroid((31, 60), 0b11111, {(31, 60): 5}).kappa == 252
    peak = centroid((0, 60), 0b11111, {(0, 60): 5, (1, 60): 5, (1, 61): 5})
    assert 0 <= peak.kappa <= 255


def test_peaks_leave_by_count_then_row_then_bin():
    listed = {(2, 10): 0b01111, (2, 40): 0b11111, (7, 5): 0b11111, (7, 90): 0b10111, (1, 60): 0b11110}
    peaks, _ = find_peaks(listed)
    assert [(peak.row, peak.bin) for peak in peaks] == [(2, 40), (7, 5), (1, 60), (2, 10), (7, 90)]


def test_peak_overflow():
    listed = {(row, 8 * number): 0b11110 for number in range(9) for row in (2, 20)}
    listed[(25, 100)] = 0b11111
    peaks, overflow = find_peaks(listed)
    assert len(peaks) == MAX_PEAKS and overflow == 19 - MAX_PEAKS
    # the count-5 peak leads, row 2 holds nine peaks, row 20 the next six (bins 0 to 40)
    assert [(peak.row, peak.bin) for peak in peaks][0] == (25, 100)
    assert [(peak.row, peak.bin) for peak in peaks][-1] == (20, 40)
