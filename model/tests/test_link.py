# ----------------------------------------------------------------------
# test_link.py  Lane lock rule, elastic buffer and fast commands
# ----------------------------------------------------------------------
import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import tsf.link as link
from tsf.frontend import FramingCorruption, LineWords, ParityFlip, Silence, Stimulus
from tsf.geometry import ORBIT_CROSSINGS
from tsf.link import CommandReceiver, ElasticBuffer, InputReceiver, Receiver, accepted_window, address_ok
from tsf.words import fcmd_payload, frame_bit, hit_payload, line_word, split_hit_payload


# ----------------------------------------------------------------------
# Word streams
# ----------------------------------------------------------------------
def stream(first, last, errors=(), hits=None):
    """Line words of one lane (lane 0) for crossings first..last-1."""
    words = LineWords(Stimulus(first, last, errors=list(errors)))
    lane = list(words.lanes[0])
    for crossing, payload in (hits or {}).items():
        word = lane[crossing - first]
        if (word >> 1) & 0xFFF == 0x2AA:
            lane[crossing - first] = line_word((word >> 13) & 1, payload)
    return {first + index: word for index, word in enumerate(lane)}


def run(receiver, words, halted=()):
    delivered = {}
    locked = set()
    for crossing in sorted(words):
        if crossing in halted:
            receiver.halt()
            continue
        delivered[crossing] = receiver.run(crossing, words[crossing])
        if receiver.delivering:
            locked.add(crossing // 8)
    return delivered, locked


def frame_status(words, window):
    status = "clean"
    for position in range(8):
        word = words[8 * window + position]
        if bin(word).count("1") & 1:
            status = "parity" if status == "clean" else status
        elif (word >> 13) & 1 != frame_bit(window, position):
            status = "wrong"
    return status


def oracle_locked(words, first_window, last_window):
    """Locked windows by the lock rule, written per training interval."""
    locked = set()
    start = -(-first_window // 64) * 64
    while start + 63 <= last_window:
        ending = [frame_status(words, start + 62), frame_status(words, start + 63)]
        checked = [frame_status(words, window) for window in range(start + 56, start + 64)]
        if ending != ["clean", "clean"] or "wrong" in checked:
            start += 64
            continue
        window = start + 64
        previous_wrong = False
        while window <= last_window:
            locked.add(window)
            wrong = frame_status(words, window) == "wrong"
            if wrong and previous_wrong:
                break
            previous_wrong = wrong
            window += 1
        start = (window // 64 + 1) * 64
    return locked


def check_lock(words, first_window, last_window, receiver=None):
    receiver = receiver or Receiver(0)
    delivered, locked = run(receiver, words)
    assert locked == oracle_locked(words, first_window, last_window)
    for crossing, payload in delivered.items():
        word = words[crossing]
        good = not bin(word).count("1") & 1
        if crossing // 8 in locked and good:
            assert payload == (word >> 1) & 0xFFF
        else:
            assert payload is None
    return receiver


# ----------------------------------------------------------------------
# Lock rule
# ----------------------------------------------------------------------
def test_training_waits_for_interval_start():
    for first, lock_window in ((80, 128), (512, 128), (513, 192)):
        words = stream(first, 8 * 260)
        delivered, locked = run(Receiver(0), words)
        assert min(locked) == lock_window
        assert locked == set(range(lock_window, 260))
        check_lock(words, first // 8 + (first % 8 > 0), 259)


def test_lock_needs_last_two_frames_clean():
    words = stream(0, 8 * 200, [FramingCorruption(0, 62, 1)])
    assert min(run(Receiver(0), words)[1]) == 128
    check_lock(words, 0, 199)

    words = stream(0, 8 * 200, [FramingCorruption(0, 55, 1)])
    assert min(run(Receiver(0), words)[1]) == 64

    words = stream(0, 8 * 200, [ParityFlip(0, 8 * 63 + 2, 5)])
    assert min(run(Receiver(0), words)[1]) == 128
    check_lock(words, 0, 199)


def test_wrong_frame_after_sweep_blocks_lock():
    for windows, lock_window in (((55,), 64), ((56,), 128), ((61,), 128), ((62, 119), 128), ((62, 120), 192)):
        words = stream(0, 8 * 260, [FramingCorruption(0, window, 1) for window in windows])
        assert min(run(Receiver(0), words)[1]) == lock_window, windows
        check_lock(words, 0, 259)

    words = stream(0, 8 * 260, [Silence(0, 8 * 60, 8 * 61)])
    assert frame_status(words, 60) == "wrong"
    assert min(run(Receiver(0), words)[1]) == 128


def test_sweep_window_errors_are_listed():
    errors = [ParityFlip(0, 8 * 10 + 3, 6), FramingCorruption(0, 40, 1), Silence(0, 8 * 100, 8 * 101),
              ParityFlip(0, 8 * 200 + 1, 2), FramingCorruption(0, 60, 1)]
    receiver = Receiver(0)
    delivered, locked = run(receiver, stream(0, 8 * 260, errors))
    assert receiver.swept_errors == [10, 40, 100]
    assert min(locked) == 128


RTL_RECEIVER = Path(__file__).resolve().parents[2] / "rtl" / "link" / "lane_rx.sv"


def rtl_sweep_windows(text):
    found = re.findall(r"localparam\s+logic\s+\[5:0\]\s+SWEEP_WINDOWS\s*=\s*6'd(\d+);", text)
    assert len(found) == 1
    return int(found[0])


def test_sweep_windows_match_rtl():
    assert rtl_sweep_windows(RTL_RECEIVER.read_text()) == link.SWEEP_WINDOWS


def test_sweep_window_check_fails_on_other_value():
    text = RTL_RECEIVER.read_text().replace("SWEEP_WINDOWS = 6'd56", "SWEEP_WINDOWS = 6'd52")
    with pytest.raises(AssertionError):
        assert rtl_sweep_windows(text) == link.SWEEP_WINDOWS


def test_lock_check_fails_without_window_check(monkeypatch):
    words = stream(0, 8 * 200, [FramingCorruption(0, 58, 1)])
    monkeypatch.setattr(link, "SWEEP_WINDOWS", 64)
    with pytest.raises(AssertionError):
        check_lock(words, 0, 199)


def test_two_wrong_frames_lose_lock():
    words = stream(0, 8 * 400, [FramingCorruption(0, 100, 1), FramingCorruption(0, 102, 1),
                                FramingCorruption(0, 150, 2, "number")])
    receiver = check_lock(words, 0, 399)
    delivered, locked = run(Receiver(0), words)
    assert {100, 101, 102, 150, 151} <= locked
    assert 152 not in locked and 255 not in locked
    assert min(window for window in locked if window > 152) == 256
    assert receiver.counters.lock_losses == 1
    assert receiver.counters.framing == 4


def test_parity_errors_keep_lock():
    errors = [ParityFlip(0, 8 * window + window % 8, (window * 5) % 14) for window in range(100, 140)]
    words = stream(0, 8 * 200, errors)
    receiver = check_lock(words, 0, 199)
    delivered, locked = run(Receiver(0), words)
    assert locked == set(range(64, 200))
    assert receiver.counters.parity == 40
    assert receiver.counters.lock_losses == 0
    for window in range(100, 140):
        assert delivered[8 * window + window % 8] is None


def test_lock_matches_oracle_on_random_streams():
    rng = random.Random(11)
    for trial in range(4):
        errors = []
        for window in range(1200):
            draw = rng.random()
            if draw < 0.02:
                errors.append(FramingCorruption(0, window, rng.choice((1, 2, 3)), rng.choice(("marker", "number"))))
            elif draw < 0.06:
                errors.append(ParityFlip(0, 8 * window + rng.randrange(8), rng.randrange(14)))
        words = stream(0, 8 * 1200, errors)
        check_lock(words, 0, 1199)


def test_lock_check_fails_on_single_frame_rule(monkeypatch):
    words = stream(0, 8 * 400, [FramingCorruption(0, 126, 1), FramingCorruption(0, 200, 1)])
    monkeypatch.setattr(link, "WRONG_FRAMES", 1)
    with pytest.raises(AssertionError):
        check_lock(words, 0, 399)


def test_lock_check_fails_on_one_clean_frame(monkeypatch):
    words = stream(0, 8 * 400, [ParityFlip(0, 8 * 62 + 5, 3)])
    monkeypatch.setattr(link, "CLEAN_FRAMES", 1)
    with pytest.raises(AssertionError):
        check_lock(words, 0, 399)


# ----------------------------------------------------------------------
# Elastic buffer (DR-04)
# ----------------------------------------------------------------------
def buffer_reads(words, offset, halted, buffer, write_all=True):
    """Core reads of one lane through the entry-level buffer."""
    receiver = Receiver(0)
    reads = {}
    for crossing in sorted(words):
        if crossing in halted:
            if crossing - 1 not in halted:
                buffer.reset()
            receiver.halt()
        else:
            payload = receiver.run(crossing, words[crossing])
            if receiver.delivering and payload is not None:
                buffer.write(crossing, payload, True)
            elif write_all:
                buffer.write(crossing, 0x2AA, receiver.delivering)
        read = crossing - offset
        if read in words:
            reads[read] = buffer.read(read)
    return reads


def check_no_stale(words, offset, halted, buffer=None, write_all=True):
    buffer = buffer or ElasticBuffer()
    reads = buffer_reads(words, offset, halted, buffer, write_all)
    delivered, _ = run(Receiver(0), words, halted)
    for crossing, value in reads.items():
        expected = delivered.get(crossing)
        if any(crossing + step in halted for step in range(offset + 1)):
            expected = None
        assert (split_hit_payload(value) if value is not None else None) == \
               (split_hit_payload(expected) if expected is not None else None), crossing


def retrain_case():
    rng = random.Random(5)
    hits = {crossing: hit_payload(rng.randrange(16), rng.randrange(2), rng.randrange(60))
            for crossing in range(0, 8 * 700) if rng.random() < 0.5}
    errors = [Silence(0, 8 * 150, 8 * 170), ParityFlip(0, 8 * 300 + 3, 4), ParityFlip(0, 8 * 301 + 1, 13),
              FramingCorruption(0, 400, 3)]
    words = stream(0, 8 * 700, errors, hits)

    halted = set(range(8 * 600 + 3, 8 * 630 + 5))
    return words, halted


def test_buffer_never_replays_stale_entries():
    words, halted = retrain_case()
    for offset in range(1, 9):
        check_no_stale(words, offset, halted)


def test_stale_check_fails_without_window_number():
    words, halted = retrain_case()
    with pytest.raises(AssertionError):
        check_no_stale(words, 4, set(), ElasticBuffer(check_window=False), write_all=False)


def test_stale_check_fails_without_reset_clear():
    words, halted = retrain_case()
    with pytest.raises(AssertionError):
        check_no_stale(words, 4, halted, ElasticBuffer(clear_on_reset=False))


# ----------------------------------------------------------------------
# Input lanes and fast commands
# ----------------------------------------------------------------------
def test_input_receiver_hits_and_bad_address():
    hits = {8 * 70 + 3: hit_payload(5, 1, 17), 8 * 70 + 4: hit_payload(0, 0, 61), 8 * 10: hit_payload(0, 0, 3)}
    words = stream(0, 8 * 80, hits=hits)
    receiver = InputReceiver(0)
    found = [receiver.receive(crossing, words[crossing]) for crossing in sorted(words)]
    found = [hit for hit in found if hit is not None]
    assert [(hit.address, hit.true_crossing, hit.fine, hit.visible_crossing) for hit in found] == \
           [(17, 8 * 70 - 2, 1, 8 * 70 + 14), (61, 8 * 70 + 4, 0, 8 * 70 + 20)]
    assert [address_ok(hit) for hit in found] == [True, False]


def test_fast_commands_decode():
    latency = 24
    first = ORBIT_CROSSINGS - 8 * 10
    words = {}
    for crossing in range(first, first + 8 * 200):
        window, position = divmod(crossing, 8)
        bits = dict(bc0=int(crossing % ORBIT_CROSSINGS == 0))
        if crossing == ORBIT_CROSSINGS + 8 * 3 + latency:
            bits.update(l1a=1, tag=2)
        if crossing == ORBIT_CROSSINGS + 8 * 20 + latency:
            bits.update(l1a=1, tag=0, train=1)
        if crossing == ORBIT_CROSSINGS + 8 * 30 + 1:
            bits.update(bc0=1)
        words[crossing] = line_word(frame_bit(window, position), fcmd_payload(**bits))

    receiver = CommandReceiver(latency)
    receiver.force_lock()
    commands = [receiver.receive(crossing, words[crossing]) for crossing in sorted(words)]
    commands = [command for command in commands if command is not None]
    assert [(command.l1a_window, command.tag) for command in commands if command.l1a_window >= 0] == \
           [(ORBIT_CROSSINGS // 8 + 2, 2), (ORBIT_CROSSINGS // 8 + 19, 0)]
    assert receiver.commands.bc0_mismatch == 1
    assert receiver.commands.train == 1
    assert accepted_window(ORBIT_CROSSINGS + 8 * 3 + latency, latency) == ORBIT_CROSSINGS // 8 + 2


def retrain_windows(train_window):
    words = stream(0, 8 * 600)
    receiver = Receiver(0)
    locked = set()
    for crossing in sorted(words):
        if crossing == 8 * train_window + 2:
            receiver.request_retrain(train_window)
        receiver.run(crossing, words[crossing])
        if receiver.delivering:
            locked.add(crossing // 8)
    return locked


def test_train_command_retrains_two_windows_later():
    assert retrain_windows(140) == set(range(64, 192)) | set(range(256, 600))
    assert retrain_windows(190) == set(range(64, 192)) | set(range(256, 600))
    assert retrain_windows(191) == set(range(64, 256)) | set(range(320, 600))
    assert retrain_windows(192) == set(range(64, 256)) | set(range(320, 600))
