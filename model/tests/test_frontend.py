# ----------------------------------------------------------------------
# test_frontend.py  Front-end queue, lane words and error injection
# ----------------------------------------------------------------------
import itertools
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.frontend import (MAX_AGE, FramingCorruption, LaneQueue, LineWords, ParityFlip, Silence,
                          Stimulus, default_word, fcmd_payloads, l1a_crossing, queue_hits)
from tsf.geometry import FCMD_LANE, ORBIT_CROSSINGS
from tsf.words import (FRAME_MARKER, IDLE_PAYLOAD, frame_bit, parity_of, split_fcmd_payload,
                       split_hit_payload, split_line_word)


@dataclass(frozen=True)
class Hit:
    lane: int
    address: int
    true_crossing: int
    fine: int
    truth_id: int = -1


# ----------------------------------------------------------------------
# Checkers
# ----------------------------------------------------------------------
def check_queue(hits, sent, dropped):
    """Every hit sent once or dropped, oldest first, one per lane and crossing."""
    seen = {}
    for (lane, crossing), hit in sent.items():
        assert hit.lane == lane and hit.send_crossing == crossing
        assert 0 <= hit.age <= MAX_AGE
        key = (hit.lane, hit.address, hit.true_crossing, hit.fine, hit.truth_id)
        assert key not in seen
        seen[key] = crossing
    for hit in dropped:
        seen[(hit.lane, hit.address, hit.true_crossing, hit.fine, hit.truth_id)] = None
    assert len(seen) == len(hits)

    by_lane = {}
    for (lane, crossing), hit in sorted(sent.items()):
        by_lane.setdefault(lane, []).append(hit)
    for lane_hits in by_lane.values():
        order = [(hit.true_crossing, hit.fine, hit.address) for hit in lane_hits]
        assert order == sorted(order)

    # a hit waits only while an older one is sent
    for (lane, crossing), hit in sent.items():
        for waited in range(hit.true_crossing, crossing):
            assert (lane, waited) in sent


def marker_positions(bits):
    return [index for index in range(len(bits) - 4) if tuple(bits[index:index + 5]) == FRAME_MARKER]


def check_marker_unique(frame_function, window_sequence):
    bits = [frame_function(window, position) for window in window_sequence for position in range(8)]
    assert marker_positions(bits) == [8 * index for index in range(len(window_sequence))
                                      if 8 * index + 4 < len(bits)]


# ----------------------------------------------------------------------
# Queue
# ----------------------------------------------------------------------
def test_queue_sends_oldest_first_with_age():
    hits = [Hit(3, 5, 10, 1), Hit(3, 2, 10, 0), Hit(3, 9, 10, 0), Hit(3, 1, 11, 0), Hit(4, 7, 11, 1)]
    sent, dropped, unsent = queue_hits(hits, 0, 40)
    assert not dropped and not unsent
    lane3 = [(crossing, hit.address, hit.age) for (lane, crossing), hit in sorted(sent.items()) if lane == 3]
    assert lane3 == [(10, 2, 0), (11, 9, 1), (12, 5, 2), (13, 1, 2)]
    assert sent[4, 11].age == 0
    check_queue(hits, sent, dropped)


def test_queue_drops_beyond_fifteen():
    hits = [Hit(0, address, 100, 0) for address in range(20)]
    sent, dropped, unsent = queue_hits(hits, 0, 200)
    assert [hit.age for (_, _), hit in sorted(sent.items())] == list(range(16))
    assert sorted(hit.address for hit in dropped) == [16, 17, 18, 19]
    check_queue(hits, sent, dropped)


def test_queue_random_load():
    rng = random.Random(7)
    hits = [Hit(rng.randrange(24), rng.randrange(60), rng.randrange(2000), rng.randrange(2), index)
            for index in range(24 * 2000 // 2)]
    sent, dropped, unsent = queue_hits(hits, 0, 2100)
    assert not unsent
    check_queue(hits, sent, dropped)


def test_queue_check_fails_on_bad_order():
    hits = [Hit(0, 1, 5, 0), Hit(0, 2, 6, 0)]
    sent, dropped, _ = queue_hits(hits, 0, 20)
    swapped = {(0, 5): sent[0, 6].__class__(0, 2, 6, 0, 5), (0, 6): sent[0, 5].__class__(0, 1, 5, 0, 6)}
    with pytest.raises(AssertionError):
        check_queue(hits, swapped, dropped)


def test_queue_check_fails_on_lost_hit():
    hits = [Hit(0, 1, 5, 0), Hit(0, 2, 5, 0)]
    sent, dropped, _ = queue_hits(hits, 0, 20)
    del sent[0, 6]
    with pytest.raises(AssertionError):
        check_queue(hits, sent, dropped)


def test_lane_queue_step_drops_before_sending():
    queue = LaneQueue()
    queue.step(0, [Hit(0, 0, 0, 0), Hit(0, 1, 0, 0)])
    assert queue.step(16) is None
    assert len(queue.dropped) == 1


# ----------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------
def test_marker_unique_for_every_window_sequence():
    for triple in itertools.product(range(8), repeat=3):
        check_marker_unique(frame_bit, list(triple) + [0])
    check_marker_unique(frame_bit, list(range(0, 70)))


def test_marker_check_fails_on_bad_framing():
    def short_marker(window, position):
        if position < 4:
            return (1, 1, 1, 0)[position]
        return (window >> (7 - position)) & 1
    with pytest.raises(AssertionError):
        check_marker_unique(short_marker, [7, 15, 7])


# ----------------------------------------------------------------------
# Line words
# ----------------------------------------------------------------------
ACCEPTED_WINDOW = ORBIT_CROSSINGS // 8 + 2


def test_line_words_carry_hits_and_fast_commands():
    hits = [Hit(2, 17, ORBIT_CROSSINGS - 3, 1)]
    stimulus = Stimulus(ORBIT_CROSSINGS - 8, ORBIT_CROSSINGS + 64, hits, l1a_windows=[ACCEPTED_WINDOW],
                        train_crossings=[ORBIT_CROSSINGS + 5], l1_latency=16)
    words = LineWords(stimulus)

    framing, payload, good = split_line_word(words.word(2, ORBIT_CROSSINGS - 3))
    assert good and split_hit_payload(payload) == (0, 1, 17)
    assert framing == frame_bit((ORBIT_CROSSINGS - 3) // 8, (ORBIT_CROSSINGS - 3) % 8)

    for crossing in range(stimulus.start, stimulus.stop):
        framing, payload, good = split_line_word(words.word(FCMD_LANE, crossing))
        assert good
        fields = split_fcmd_payload(payload)
        assert fields["bc0"] == (crossing % ORBIT_CROSSINGS == 0)
        assert fields["train"] == (crossing == ORBIT_CROSSINGS + 5)
        if fields["l1a"]:
            assert crossing == l1a_crossing(ACCEPTED_WINDOW, 16)
            assert fields["tag"] == 2
        elif not fields["bc0"] and not fields["train"]:
            assert payload == IDLE_PAYLOAD

    for lane in range(24):
        if lane != 2:
            assert words.word(lane, ORBIT_CROSSINGS + 3) == default_word(ORBIT_CROSSINGS + 3)



def check_l1a_tags(payloads, crossings, l1_latency):
    for crossing in crossings:
        fields = split_fcmd_payload(payloads[crossing])
        window = (crossing - l1_latency) // 8 - 1
        assert fields["l1a"] == 1 and fields["tag"] == window % 448 % 128, crossing


def test_l1a_in_any_crossing_carries_tag_of_accepted_window():
    # an accept in a crossing other than 0 of a window takes the last
    # window that ended at or before c - L1_LATENCY
    crossings = [ORBIT_CROSSINGS + 5, ORBIT_CROSSINGS + 8, 2 * ORBIT_CROSSINGS + 300]
    payloads = fcmd_payloads(ORBIT_CROSSINGS, 2 * ORBIT_CROSSINGS + 400, l1_latency=160, l1a_crossings=crossings)
    check_l1a_tags(payloads, crossings, 160)
    assert split_fcmd_payload(payloads[ORBIT_CROSSINGS])["l1a"] == 0
    assert split_fcmd_payload(payloads[ORBIT_CROSSINGS + 5])["tag"] == 43


def test_l1a_tag_check_fails_on_window_number():
    crossings = [ORBIT_CROSSINGS + 5]
    payloads = fcmd_payloads(ORBIT_CROSSINGS, ORBIT_CROSSINGS + 8, l1_latency=160, l1a_crossings=crossings)
    with pytest.raises(AssertionError):
        check_l1a_tags(payloads, crossings, 152)


def test_fcmd_payloads_bc0_every_orbit():
    payloads = fcmd_payloads(1, 3 * ORBIT_CROSSINGS + 1)
    assert sorted(payloads) == [ORBIT_CROSSINGS, 2 * ORBIT_CROSSINGS, 3 * ORBIT_CROSSINGS]


def test_error_injection():
    stimulus = Stimulus(0, 200, errors=[ParityFlip(5, 17, 13), ParityFlip(6, 18, 0),
                                        FramingCorruption(7, 3, 2), FramingCorruption(8, 4, 1, "number"),
                                        Silence(9, 40, 60)])
    words = LineWords(stimulus)
    assert not split_line_word(words.word(5, 17))[2]
    assert split_line_word(words.word(5, 17))[0] != frame_bit(2, 1)
    assert not split_line_word(words.word(6, 18))[2]

    for crossing in range(24, 40):
        framing, payload, good = split_line_word(words.word(7, crossing))
        assert good and payload == IDLE_PAYLOAD
        assert (framing == frame_bit(crossing // 8, crossing % 8)) == (crossing % 8 != 4)
    assert words.word(7, 40) == default_word(40)
    assert split_line_word(words.word(8, 39))[0] != frame_bit(4, 7)

    assert all(words.word(9, crossing) == 0 for crossing in range(40, 60))
    assert words.word(9, 60) == default_word(60)
    assert parity_of(0) == 0
