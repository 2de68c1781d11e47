# ----------------------------------------------------------------------
# test_readout.py  Readout events, derandomizer and trigger rules
# ----------------------------------------------------------------------
import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
SIMULATION = Path(__file__).resolve().parents[2] / "scripts" / "derandomizer_sim.py"

from tsf import readout as ro
from tsf.geometry import LANES, ORBIT_WINDOWS
from tsf.link import LinkHit
from tsf.readout import Readout, decode_events


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------
def poisson(rng, mean):
    limit, count, product = math.exp(-mean), 0, rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def queued_traffic(seed, crossings, occupancy=0.5, extra=()):
    """Hits sent oldest first through a queue per lane, as the front ends do."""
    rng = random.Random(seed)
    queues = [[] for _ in range(LANES)]
    arrivals = {}
    for lane, address, fine, true_crossing in extra:
        arrivals.setdefault(true_crossing, []).append((lane, address, fine))
    delivered = []
    for crossing in range(crossings):
        for lane in range(LANES):
            for _ in range(poisson(rng, occupancy)):
                queues[lane].append((rng.randrange(60), rng.randrange(2), crossing))
        for lane, address, fine in arrivals.get(crossing, []):
            queues[lane].append((address, fine, crossing))
        for lane in range(LANES):
            queue = queues[lane]
            while queue and crossing - queue[0][2] > 15:
                queue.pop(0)
            if queue:
                address, fine, true_crossing = queue.pop(0)
                delivered.append(LinkHit(lane, address, true_crossing, fine, crossing))
    return delivered


def saturated_traffic(crossings):
    return [LinkHit(lane, (crossing + lane) % 60, crossing, crossing & 1, crossing)
            for crossing in range(crossings) for lane in range(LANES)]


def candidates_of(window, count=None):
    count = window % 5 if count is None else count
    return [(window * 97 + index * 13) & 0xFFFFFF for index in range(count)]


def tag_of(window):
    return (window % ORBIT_WINDOWS) & 0x7F


def l1a_crossing(window):
    return 8 * window + 8 + ro.L1_LATENCY


def run(readout, hits, crossings, l1as, candidates=candidates_of, resets=(), invalid=()):
    """Step the readout like the board does; l1as maps crossing to tag."""
    by_window = {}
    for hit in hits:
        by_window.setdefault(hit.receive_crossing // 8, []).append(hit)
    payloads = []
    for crossing in range(crossings):
        in_reset = crossing in resets
        tag = l1as.get(crossing)
        payloads.append(readout.step(crossing, l1a=int(tag is not None), tag=tag or 0, reset=in_reset))
        if crossing % 8 == 7 and not in_reset:
            window = crossing // 8
            readout.window(window, candidates(window), by_window.get(window, []),
                           valid=window not in invalid)
    return payloads


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def expected_hits(hits, window):
    first = 8 * window - 24
    chosen = sorted((hit for hit in hits if first <= hit.true_crossing < first + 16),
                    key=lambda hit: (hit.receive_crossing, hit.lane))
    return [(hit.lane, hit.address, hit.true_crossing - first, hit.fine) for hit in chosen]


def check_event(event, window, candidates, hits, flags=0, l1a_count=None):
    assert event.window == window % ORBIT_WINDOWS, f"window {event.window}, expected {window}"
    assert event.flags == flags, f"flags {event.flags:#x}, expected {flags:#x}"
    assert event.candidates == candidates, "candidates differ"
    assert event.found == len(hits), f"found {event.found}, expected {len(hits)}"
    assert event.hits == hits[:ro.MAX_HITS], "hits differ"
    if l1a_count is not None:
        assert event.l1a_count == l1a_count, f"L1A count {event.l1a_count}, expected {l1a_count}"


def check_track_in_event(event, track_hits, window):
    first = 8 * window - 24
    sent = set(event.hits)
    missing = [hit for hit in track_hits
               if (hit[0], hit[1], hit[3] - first, hit[2]) not in sent]
    assert not missing, f"track hits missing from the event: {missing}"


def check_order(events):
    counts = [event.l1a_count for event in events]
    assert counts == sorted(counts), f"events out of order: {counts}"
    for earlier, later in zip(events, events[1:]):
        assert later.start > earlier.start, "events overlap"


def check_no_loss(readout, accepts):
    counters = readout.counters
    assert counters.accepts == accepts, f"{counters.accepts} accepts, expected {accepts}"
    assert counters.overflows == 0, f"{counters.overflows} accepts dropped"
    assert counters.rule_violations == 0, f"{counters.rule_violations} rule violations"
    assert counters.max_events <= ro.DERANDOMIZER_EVENTS


def greedy_windows(first, count):
    accepted, window = [], first
    while len(accepted) < count:
        crossing = l1a_crossing(window)
        if all(len(accepted) < n or crossing - l1a_crossing(accepted[-n]) >= m
               for n, m in ro.TRIGGER_RULES):
            accepted.append(window)
        window += 1
    return accepted


# ----------------------------------------------------------------------
# Event content
# ----------------------------------------------------------------------
def test_event_content():
    window = 12
    hits = queued_traffic(1, 8 * 40)
    crossing = l1a_crossing(window)
    readout = Readout()
    payloads = run(readout, hits, crossing + ro.READOUT_DELAY + 120, {crossing: tag_of(window)})

    events = decode_events(payloads)
    assert len(events) == 1
    event = events[0]
    assert event.start == crossing + ro.READOUT_DELAY
    assert all(row == ro.IDLE_ROW for row in payloads[:event.start])
    expected = expected_hits(hits, window)
    assert 150 < len(expected) < 250
    check_event(event, window, candidates_of(window), expected, l1a_count=0)
    assert readout.counters.events == 1


def test_event_check_fails_on_wrong_content():
    window = 12
    hits = queued_traffic(1, 8 * 40)
    crossing = l1a_crossing(window)
    event = decode_events(run(Readout(), hits, crossing + 300, {crossing: tag_of(window)}))[0]
    expected = expected_hits(hits, window)
    with pytest.raises(AssertionError):
        check_event(event, window, candidates_of(window), expected[1:])
    with pytest.raises(AssertionError):
        check_event(event, window, candidates_of(window + 1), expected)


def test_empty_event():
    window = 10
    crossing = l1a_crossing(window)
    payloads = run(Readout(), [], crossing + 200, {crossing: tag_of(window)},
                   candidates=lambda window: [])
    event = decode_events(payloads)[0]
    check_event(event, window, [], [])
    assert sum(row != ro.IDLE_ROW for row in payloads) == 3


def test_decoder_rejects_corrupt_stream():
    window = 12
    crossing = l1a_crossing(window)
    payloads = run(Readout(), queued_traffic(2, 8 * 40), crossing + 300, {crossing: tag_of(window)})
    start = crossing + ro.READOUT_DELAY
    decode_events(payloads)

    flipped = list(payloads)
    row = list(flipped[start + 10])
    row[2] ^= 0x010
    flipped[start + 10] = tuple(row)
    with pytest.raises(ValueError, match="check word"):
        decode_events(flipped)

    with pytest.raises(ValueError, match="no header"):
        decode_events(payloads[start + 1:])
    with pytest.raises(ValueError, match="cut short"):
        decode_events(payloads[:start + 20])


def test_check_word_is_ccitt_false():
    def reference(data):
        crc = 0xFFFF
        for byte in data:
            crc ^= byte << 8
            for _ in range(8):
                crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
        return crc

    assert reference(b"123456789") == 0x29B1
    rows = [0x123456789ABC, 0xFEDCBA987654]
    assert ro.crc16(rows) == reference(b"".join(row.to_bytes(6, "big") for row in rows))
    assert ro.crc16(rows) != reference(b"".join(row.to_bytes(6, "big") for row in rows[::-1]))


# ----------------------------------------------------------------------
# DR-08: the whole snapshot span is read out
# ----------------------------------------------------------------------
def track(first_crossing, lanes=(1, 5, 9, 14, 19), spread=7):
    return [(lane, 7 + index, index & 1, first_crossing + (index * spread) // (len(lanes) - 1))
            for index, lane in enumerate(lanes)]


def dr08_run(readout_class):
    window = 15
    early = track(8 * window - 24)
    late = track(8 * window - 16)
    hits = queued_traffic(3, 8 * 40, extra=early + late)
    crossing = l1a_crossing(window)
    payloads = run(readout_class(), hits, crossing + 400, {crossing: tag_of(window)})
    return window, early, late, hits, decode_events(payloads)[0]


def test_dr08_track_two_windows_back():
    window, early, late, hits, event = dr08_run(Readout)
    assert any(hit.receive_crossing >= 8 * (window - 1) for hit in hits
               if (hit.lane, hit.address, hit.fine, hit.true_crossing) in early + late)
    check_track_in_event(event, early, window)
    check_track_in_event(event, late, window)
    check_event(event, window, candidates_of(window), expected_hits(hits, window))


def test_dr08_check_fails_without_span():
    class WindowOnly(Readout):
        span_start = 0

    window, early, late, hits, event = dr08_run(WindowOnly)
    with pytest.raises(AssertionError, match="missing"):
        check_track_in_event(event, late, window)


# ----------------------------------------------------------------------
# Queueing and trigger rules
# ----------------------------------------------------------------------
def test_back_to_back_accepts():
    windows = (20, 21)
    hits = queued_traffic(4, 8 * 40)
    l1as = {l1a_crossing(window): tag_of(window) for window in windows}
    readout = Readout()
    payloads = run(readout, hits, l1a_crossing(21) + 400, l1as)

    events = decode_events(payloads)
    assert len(events) == 2
    check_order(events)
    first, second = events
    assert first.start == l1a_crossing(20) + ro.READOUT_DELAY
    rows = ro.event_rows(len(first.candidates), len(first.hits))
    assert second.start == first.start + rows + 1
    for event, window, count in zip(events, windows, (0, 1)):
        check_event(event, window, candidates_of(window), expected_hits(hits, window), l1a_count=count)
    check_no_loss(readout, 2)
    assert readout.counters.max_events == 2


def test_order_check_fails_on_swapped_events():
    hits = queued_traffic(4, 8 * 40)
    l1as = {l1a_crossing(window): tag_of(window) for window in (20, 21)}
    events = decode_events(run(Readout(), hits, l1a_crossing(21) + 400, l1as))
    with pytest.raises(AssertionError, match="out of order"):
        check_order(events[::-1])


def burst(windows, extra_crossings=()):
    last = max(l1a_crossing(windows[-1]), *extra_crossings, 0)
    crossings = last + ro.READOUT_DELAY + 130 * (len(windows) + len(extra_crossings)) + 8
    hits = saturated_traffic(crossings)
    l1as = {l1a_crossing(window): tag_of(window) for window in windows}
    for crossing in extra_crossings:
        l1as[crossing] = tag_of((crossing - ro.L1_LATENCY) // 8 - 1)
    readout = Readout()
    payloads = run(readout, hits, crossings, l1as, candidates=lambda window: candidates_of(window, 16))
    return readout, decode_events(payloads)


def test_maximum_burst_without_overflow():
    windows = greedy_windows(8, 16)
    assert windows[:3] == [8, 9, 12]
    readout, events = burst(windows)

    check_no_loss(readout, len(windows))
    assert readout.counters.max_events == 6
    assert readout.counters.truncations == len(windows)
    assert len(events) == len(windows)
    check_order(events)
    assert [event.l1a_count for event in events] == list(range(len(windows)))
    for event, window in zip(events, windows):
        assert event.window == window
        assert len(event.hits) == ro.MAX_HITS
        assert ro.event_rows(len(event.candidates), len(event.hits)) == ro.MAX_ROWS


def test_rule_violation_is_flagged():
    windows = greedy_windows(8, 6)
    intruder = l1a_crossing(windows[1] + 1)
    readout, events = burst(windows, extra_crossings=(intruder,))
    with pytest.raises(AssertionError, match="rule"):
        check_no_loss(readout, len(windows) + 1)

    flagged = [event for event in events if event.flags & ro.FLAG_RULE]
    assert len(flagged) == 1
    assert flagged[0].window == windows[1] + 1
    assert flagged[0].hits == [] and flagged[0].candidates == []
    assert readout.counters.rule_violations == 1


def test_overflow_drops_and_counts():
    crossings = [l1a_crossing(10) + 8 * index for index in range(24)]
    crossings.append(crossings[-1] + 8 * 100)
    readout = Readout()
    hits = saturated_traffic(crossings[-1] + 8)
    payloads = run(readout, hits, crossings[-1] + 8 * 50,
                   {crossing: tag_of((crossing - ro.L1_LATENCY) // 8 - 1) for crossing in crossings})
    with pytest.raises(AssertionError, match="dropped"):
        check_no_loss(readout, len(crossings))

    events = decode_events(payloads)
    counters = readout.counters
    assert counters.max_events == ro.DERANDOMIZER_EVENTS
    assert counters.overflows == 16
    assert [event.l1a_count for event in events] == list(range(8)) + [24]


# ----------------------------------------------------------------------
# Special cases
# ----------------------------------------------------------------------
def test_tag_mismatch():
    window = 14
    hits = queued_traffic(5, 8 * 40)
    crossing = l1a_crossing(window)
    readout = Readout()
    events = decode_events(run(readout, hits, crossing + 400, {crossing: tag_of(window) ^ 0x01}))
    event = events[0]
    check_event(event, window, candidates_of(window), expected_hits(hits, window), flags=ro.FLAG_TAG)
    assert event.tag == tag_of(window) ^ 0x01
    assert readout.counters.tag_mismatches == 1
    with pytest.raises(AssertionError, match="flags"):
        check_event(event, window, candidates_of(window), expected_hits(hits, window))


def test_window_number_wraps_with_the_orbit():
    window = ORBIT_WINDOWS + 2
    hits = queued_traffic(9, 8 * (window + 4), occupancy=0.05)
    crossing = l1a_crossing(window)
    readout = Readout()
    event = decode_events(run(readout, hits, crossing + 300, {crossing: 2}))[0]
    assert event.window == 2
    check_event(event, window, candidates_of(window), expected_hits(hits, window))
    assert readout.counters.tag_mismatches == 0


def test_misplaced_accept():
    window = 14
    hits = queued_traffic(5, 8 * 40)
    crossing = l1a_crossing(window) + 3
    readout = Readout()
    event = decode_events(run(readout, hits, crossing + 400, {crossing: tag_of(window)}))[0]
    check_event(event, window, candidates_of(window), expected_hits(hits, window), flags=ro.FLAG_PHASE)
    assert readout.counters.phase_errors == 1


def test_truncation_beyond_design_tail():
    window = 12
    crossing = l1a_crossing(window)
    hits = saturated_traffic(8 * 40)
    readout = Readout()
    event = decode_events(run(readout, hits, crossing + 400, {crossing: tag_of(window)}))[0]
    expected = expected_hits(hits, window)
    assert len(expected) == 16 * LANES
    check_event(event, window, candidates_of(window), expected, flags=ro.FLAG_TRUNCATED)
    assert len(event.hits) == ro.MAX_HITS
    assert readout.counters.truncations == 1
    with pytest.raises(AssertionError, match="flags"):
        check_event(event, window, candidates_of(window), expected)


def test_no_truncation_at_design_tail():
    window = 12
    crossing = l1a_crossing(window)
    first = 8 * window - 24
    hits = [hit for hit in saturated_traffic(8 * 40)
            if not (first <= hit.true_crossing < first + 16 and hit.lane * 16 + hit.true_crossing - first < 33)]
    readout = Readout()
    event = decode_events(run(readout, hits, crossing + 400, {crossing: tag_of(window)}))[0]
    check_event(event, window, candidates_of(window), expected_hits(hits, window))
    assert len(event.hits) == ro.MAX_HITS and readout.counters.truncations == 0


def test_accept_after_core_reset():
    resets = range(100, 180)
    release = resets[-1] + 1
    first_valid = -(-(release + 24) // 8)
    windows = (first_valid - 1, first_valid)
    hits = queued_traffic(6, 8 * 60)
    l1as = {l1a_crossing(window): tag_of(window) for window in windows}
    l1as[150] = 3
    readout = Readout()
    events = decode_events(run(readout, hits, l1a_crossing(first_valid) + 400, l1as, resets=resets))

    assert readout.counters.accepts == 2
    assert len(events) == 2
    check_event(events[0], windows[0], [], [], flags=ro.FLAG_INVALID, l1a_count=0)
    check_event(events[1], windows[1], candidates_of(windows[1]), expected_hits(hits, windows[1]),
                l1a_count=1)
    assert readout.counters.invalid == 1


def test_accept_of_invalid_pass():
    window = 14
    crossing = l1a_crossing(window)
    readout = Readout()
    event = decode_events(run(readout, queued_traffic(7, 8 * 40), crossing + 400,
                              {crossing: tag_of(window)}, invalid={window}))[0]
    check_event(event, window, [], [], flags=ro.FLAG_INVALID)


def test_reset_abandons_event_in_progress():
    window = 12
    crossing = l1a_crossing(window)
    start = crossing + ro.READOUT_DELAY
    readout = Readout()
    payloads = run(readout, queued_traffic(8, 8 * 60), start + 300, {crossing: tag_of(window)},
                   resets=range(start + 5, start + 40))
    assert all(row == ro.IDLE_ROW for row in payloads[start + 5:])
    with pytest.raises(ValueError):
        decode_events(payloads)


# ----------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------
def test_sizing():
    assert ro.sizing_problems() == []
    assert ro.event_rows(ro.MAX_CANDIDATES, ro.MAX_HITS) == ro.MAX_ROWS
    assert ro.sizing_problems(latency_depth=256)
    assert ro.sizing_problems(candidate_passes=32)
    assert ro.sizing_problems(max_hits=ro.MAX_HITS + 1)
    assert ro.sizing_problems(l1_latency=164)


def simulate(*options):
    command = [sys.executable, str(SIMULATION), "--windows", "100000", "--model-windows", "600",
               "--seeds", "8", *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_sizing_simulation():
    result = simulate()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "most events held              6 of 8" in result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_sizing_simulation_fails_with_too_few_slots():
    result = simulate("--derandomizer-events", "5")
    assert result.returncode == 1
    assert "FAIL worst case: derandomizer overflow" in result.stdout
