# ----------------------------------------------------------------------
# test_board.py  Board timeline: bring-up, resets and clock loss
# ----------------------------------------------------------------------
import math
import random
import re
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import tsf.board as board
from tsf.board import (Board, BoardParameters, ClockReturn, ClockStop, DomainReset, RegisterAccess,
                       SPAN_FIRST, SPAN_LAST)
from tsf.frontend import FramingCorruption, LineWords, ParityFlip, Silence, Stimulus
from tsf.generator import generate
from tsf.geometry import LANES, ORBIT_CROSSINGS, ORBIT_WINDOWS
from tsf.link import WIRES_PER_LANE
from tsf.readout import FLAG_INVALID, L1_LATENCY, Readout, decode_events
from tsf.trigger import TriggerPath

PARAMETERS = BoardParameters(relock_wait=16)
ORBIT = ORBIT_CROSSINGS


@dataclass(frozen=True)
class Hit:
    lane: int
    address: int
    true_crossing: int
    fine: int
    truth_id: int = -1


@dataclass(frozen=True)
class CountingCandidate:
    value: int

    def word(self):
        return self.value


class CountingPass:
    def __init__(self, window, hits, valid):
        self.window = window
        self.hits = hits
        self.candidates = [CountingCandidate((window << 8 | len(hits)) & 0xFFFFFF)] if valid else []
        self.frame = [[(valid << 11) | (len(hits) & 0x7FF)] * 8 for _ in range(8)]


class CountingTrigger:
    """Stand-in trigger path: the frame carries the valid flag and hit count."""

    def run_pass(self, window, hits, valid):
        return CountingPass(window, hits, valid)


def poisson(rng, mean):
    count, chance, total, draw = 0, math.exp(-mean), math.exp(-mean), rng.random()
    while draw > total:
        count += 1
        chance *= mean / count
        total += chance
    return count


def random_hits(seed, first, last, rate=0.5, lanes=range(LANES)):
    rng = random.Random(seed)
    hits = []
    for crossing in range(first, last):
        for lane in lanes:
            for _ in range(poisson(rng, rate)):
                hits.append(Hit(lane, rng.randrange(WIRES_PER_LANE[lane]), crossing, rng.randrange(2),
                                len(hits)))
    return hits


def run_board(hits, start, stop, events=(), errors=(), train=(), parameters=PARAMETERS, l1a=(), readout=None,
              resync=()):
    stimulus = Stimulus(start, stop, hits, l1a_windows=list(l1a), train_crossings=list(train),
                        resync_crossings=list(resync), l1_latency=parameters.l1_latency, errors=list(errors))
    words = LineWords(stimulus)
    assert not words.dropped
    return Board(parameters, CountingTrigger, readout).run(words, events), words


def span_hits(hits, window, lanes=range(LANES)):
    first, last = 8 * window + SPAN_FIRST, 8 * window + SPAN_LAST
    return sorted((hit.lane, hit.address, hit.true_crossing, hit.fine) for hit in hits
                  if first <= hit.true_crossing < last and hit.lane in lanes)


def check_passes_complete(result, hits, windows, lanes=range(LANES)):
    for window in windows:
        record = result.passes[window]
        assert record.valid, window
        got = sorted((hit.lane, hit.address, hit.true_crossing, hit.fine) for hit in record.hits
                     if hit.lane in lanes)
        assert got == span_hits(hits, window, lanes), window


# bring-up: clock present from START, count loaded on the BC0 of the next orbit
START = ORBIT - PARAMETERS.relock_wait
FIRST_VALID = 2 * ORBIT_WINDOWS


# ----------------------------------------------------------------------
# Bring-up and steady running
# ----------------------------------------------------------------------
def test_bring_up_and_complete_passes():
    stop = 2 * ORBIT + 8 * 60
    hits = random_hits(1, 2 * ORBIT - 40, stop - 20)
    result, words = run_board(hits, START, stop)

    assert result.count_loads == [ORBIT]
    assert result.valid_windows()[0] == FIRST_VALID
    assert result.valid_windows() == list(range(FIRST_VALID, stop // 8))
    for lane in range(LANES):
        assert min(result.lock[lane]) == ORBIT_WINDOWS + 128
    check_passes_complete(result, hits, range(FIRST_VALID, stop // 8 - 1))

    for output in result.outputs:
        slot = 8 * (output.window + 1) + PARAMETERS.output_latency
        assert output.trigger_sent == [slot >= ORBIT + PARAMETERS.trigger_start()] * 8
        assert output.readout_sent == [slot >= ORBIT + PARAMETERS.readout_start()] * 4
        assert output.valid == (output.window >= FIRST_VALID)


def test_first_slots_after_count_load():
    # the core count starts 9 crossings after the load, so the first trigger
    # frame written whole is that of pass b/8 - 3, and readout rows wait in
    # the ring of readout_lanes for three more windows
    assert PARAMETERS.trigger_start() == 20
    assert PARAMETERS.readout_start() == 44
    result, _ = run_board([], ORBIT - 400, ORBIT + 8 * 12, parameters=BoardParameters(relock_wait=400))
    sent = {output.window: (output.trigger_sent[0], output.readout_sent[0]) for output in result.outputs}
    first = ORBIT // 8
    assert [sent[window] for window in range(first - 5, first + 2)] == \
           [(False, False)] * 2 + [(True, False)] * 3 + [(True, True)] * 2


def test_completeness_check_fails_on_missing_hit():
    stop = 2 * ORBIT + 8 * 20
    hits = random_hits(2, 2 * ORBIT - 40, stop - 20)
    result, _ = run_board(hits, START, stop)
    result.passes[FIRST_VALID + 3].hits.pop()
    with pytest.raises(AssertionError):
        check_passes_complete(result, hits, range(FIRST_VALID, stop // 8 - 1))


def test_bring_up_waits_for_relock_wait():
    # the BC0 RELOCK_WAIT - 1 crossings after power-up is too early
    start = ORBIT - PARAMETERS.relock_wait + 1
    result, _ = run_board([], start, 2 * ORBIT + 8)
    assert result.count_loads == [2 * ORBIT]


def test_bad_bc0_delays_count_load():
    result, _ = run_board([], START, 2 * ORBIT + 8, errors=[ParityFlip(24, ORBIT, 3)])
    assert result.count_loads == [2 * ORBIT]


# ----------------------------------------------------------------------
# Clock loss
# ----------------------------------------------------------------------
def clock_loss_timeline(stop_at, return_at, relock_wait):
    load = -(-(return_at + relock_wait) // ORBIT) * ORBIT
    return load, load // 8 + 128, load // 8 + ORBIT_WINDOWS


CLOCK_PARAMETERS = BoardParameters(relock_wait=40)


def clock_loss_run():
    stop_at, return_at = 2 * ORBIT + 8 * 20 + 3, 3 * ORBIT - 50
    stop = 4 * ORBIT + 8 * 30
    hits = random_hits(3, 2 * ORBIT, stop - 20)
    events = [ClockStop(stop_at), ClockReturn(return_at)]
    result, _ = run_board(hits, ORBIT - 40, stop, events, parameters=CLOCK_PARAMETERS)
    return result, hits, stop_at, return_at, stop


def check_clock_loss(result, hits, stop_at, return_at, stop):
    parameters = CLOCK_PARAMETERS
    load, lock_window, first_valid = clock_loss_timeline(stop_at, return_at, parameters.relock_wait)
    assert result.count_loads == [ORBIT, load]
    for lane in range(LANES):
        after = [window for window in result.lock[lane] if window > stop_at // 8]
        assert min(after) == lock_window
        assert max(window for window in result.lock[lane] if window < lock_window) == stop_at // 8

    valid = result.valid_windows()
    last_before = max(window for window in valid if window < stop_at // 8)
    assert 8 * (last_before + 1) + parameters.frame_write <= stop_at
    assert 8 * (last_before + 2) + parameters.frame_write > stop_at
    assert min(window for window in valid if window > stop_at // 8) == first_valid
    check_passes_complete(result, hits, range(first_valid, stop // 8 - 1))

    for output in result.outputs:
        slot = 8 * (output.window + 1) + parameters.output_latency
        before = ORBIT + parameters.trigger_start() <= slot and slot + 8 + board.OUTPUT_PATH <= stop_at
        assert all(output.trigger_sent) == (before or slot >= load + parameters.trigger_start()), output.window
        assert all(output.readout_sent) == (before and ORBIT + parameters.readout_start() <= slot
                                            or slot >= load + parameters.readout_start()), output.window


def test_clock_loss_and_recovery():
    result, hits, stop_at, return_at, stop = clock_loss_run()
    assert clock_loss_timeline(stop_at, return_at, CLOCK_PARAMETERS.relock_wait)[0] == 3 * ORBIT
    check_clock_loss(result, hits, stop_at, return_at, stop)


@pytest.mark.parametrize("after, sent", [(1, False), (2, True)])
def test_clock_stop_after_slot(after, sent):
    # a frame leaves the pins up to OUTPUT_PATH crossings after its slot
    window = ORBIT_WINDOWS + 60
    slot_end = 8 * (window + 1) + PARAMETERS.output_latency + 8
    events = [ClockStop(slot_end + after), ClockReturn(slot_end + 40)]
    result, _ = run_board([], START, slot_end + 100, events)
    outputs = {output.window: output for output in result.outputs}
    assert outputs[window].trigger_sent == [sent] * 8
    assert outputs[window].readout_sent == [sent] * 4
    assert all(outputs[window - 1].trigger_sent)


def test_clock_loss_check_fails_on_late_return():
    result, hits, stop_at, return_at, stop = clock_loss_run()
    with pytest.raises(AssertionError):
        check_clock_loss(result, hits, stop_at, return_at + 20, stop)


# ----------------------------------------------------------------------
# Domain resets
# ----------------------------------------------------------------------
def first_valid_after_core_reset(release, offset=PARAMETERS.eb_offset):
    return -(-(release - SPAN_FIRST - offset) // 8)


def test_core_reset_mid_window():
    stop = 2 * ORBIT + 8 * 80
    hits = random_hits(4, 2 * ORBIT - 40, stop - 20)
    assert_at, release_at = 2 * ORBIT + 8 * 30 + 3, 2 * ORBIT + 8 * 30 + 6
    events = [DomainReset("core", assert_at, release_at), RegisterAccess("core", release_at),
              RegisterAccess("core", release_at - 1)]
    result, _ = run_board(hits, START, stop, events)

    valid = result.valid_windows()
    gap = [window for window in range(FIRST_VALID, stop // 8) if window not in valid]
    first_after = first_valid_after_core_reset(release_at)
    assert first_after == release_at // 8 + 4
    assert gap == list(range(gap[0], first_after))
    assert 8 * (gap[0] + 1) + PARAMETERS.frame_write > assert_at
    assert 8 * gap[0] + PARAMETERS.frame_write <= assert_at
    check_passes_complete(result, hits, [window for window in range(FIRST_VALID, stop // 8 - 1)
                                         if window not in gap])
    assert [(event.crossing, ok, value) for event, ok, value in result.accesses] == [(release_at - 1, False, None),
                                                                                      (release_at, True, None)]


def test_gear_reset_of_one_side():
    stop = 2 * ORBIT + 8 * 200
    hits = random_hits(5, 2 * ORBIT - 40, stop - 20)
    assert_at, release_at = 2 * ORBIT + 8 * 10 + 5, 2 * ORBIT + 8 * 12 + 1
    result, _ = run_board(hits, START, stop, [DomainReset("gear_left", assert_at, release_at)])

    retrain = -(-(release_at // 8) // 64) * 64
    for lane in range(12):
        assert not [window for window in result.lock[lane] if assert_at // 8 < window < retrain + 64]
        assert retrain + 64 in result.lock[lane]
    for lane in range(12, LANES):
        assert set(range(FIRST_VALID, stop // 8)) <= result.lock[lane]

    # right-side lanes keep every hit, left-side lanes deliver up to EB_OFFSET before the reset
    check_passes_complete(result, hits, range(FIRST_VALID, stop // 8 - 1), range(12, LANES))
    left = [hit for hit in result.delivered if hit.lane < 12 and hit.true_crossing >= 2 * ORBIT]
    assert max(hit.receive_crossing for hit in left if hit.receive_crossing < assert_at) \
        < assert_at - PARAMETERS.eb_offset

    for output in result.outputs:
        slot = 8 * (output.window + 1) + PARAMETERS.output_latency
        overlaps = slot < release_at and slot + 8 > assert_at
        if output.window >= FIRST_VALID:
            assert output.trigger_sent == [not overlaps] * 4 + [True] * 4
            assert output.readout_sent == [not overlaps] * 2 + [True] * 2


def check_l1as(result, accepted):
    assert [command.l1a_window for command in result.commands if command.l1a_window >= 0] == accepted


def test_command_lane_survives_right_gear_reset():
    stop = 2 * ORBIT + 8 * 200
    assert_at, release_at = 2 * ORBIT + 8 * 44, 2 * ORBIT + 8 * 47 + 6
    accepted = [FIRST_VALID + 24, FIRST_VALID + 26, FIRST_VALID + 60]
    l1a_crossings = [8 * (window + 1) + L1_LATENCY for window in accepted]
    assert assert_at <= l1a_crossings[0] < l1a_crossings[1] < release_at
    errors = [ParityFlip(24, 2 * ORBIT + 8 * 10 + 3, 5)]
    result, _ = run_board([], START, stop, [DomainReset("gear_right", assert_at, release_at)], errors=errors,
                          l1a=accepted)

    check_l1as(result, accepted)
    assert result.fcmd_counters.parity == 1
    retrain = -(-(release_at // 8) // 64) * 64
    for lane in range(12, LANES):
        assert not [window for window in result.lock[lane] if assert_at // 8 < window < retrain + 64]


def test_command_check_fails_on_lost_l1a():
    stop = 2 * ORBIT + 8 * 200
    accepted = [FIRST_VALID + 24, FIRST_VALID + 26, FIRST_VALID + 60]
    result, _ = run_board([], START, stop, [DomainReset("gear_right", 2 * ORBIT + 8 * 44,
                                                        2 * ORBIT + 8 * 47 + 6)], l1a=accepted)
    result.commands = [command for command in result.commands if command.l1a_window != accepted[1]]
    with pytest.raises(AssertionError):
        check_l1as(result, accepted)


def test_resync_is_only_counted():
    stop = 2 * ORBIT + 8 * 120
    hits = random_hits(10, 2 * ORBIT - 40, stop - 20)
    accepted = [FIRST_VALID + 5, FIRST_VALID + 70]
    plain, _ = run_board(hits, START, stop, l1a=accepted, readout=Readout)
    resync = [2 * ORBIT + 8 * 20 + 3, 2 * ORBIT + 8 * 71 + 6]
    counted, _ = run_board(hits, START, stop, l1a=accepted, readout=Readout, resync=resync)

    assert counted.command_counters.resync == 2 and plain.command_counters.resync == 0
    assert [(output.window, output.valid, output.trigger_sent, output.frame, output.readout)
            for output in counted.outputs] == \
           [(output.window, output.valid, output.trigger_sent, output.frame, output.readout)
            for output in plain.outputs]
    assert counted.lock == plain.lock


# ----------------------------------------------------------------------
# Timing constants
# ----------------------------------------------------------------------
ROOT = Path(__file__).resolve().parents[2]


def spec_constants(text):
    """Constants of the table in section 10.1."""
    found = {}
    for line in text.splitlines():
        match = re.match(r"^``(EB_OFFSET|FRAME_WRITE|OUTPUT_LATENCY)``\s+(\d+)\s", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def rtl_parameters(text):
    return {name: int(value) for name, value in
            re.findall(r"parameter\s+int\s+(EB_OFFSET|RELOCK_WAIT)\s*=\s*(\d+)", text)}


def check_constants(spec_text, rtl_text):
    spec = spec_constants(spec_text)
    rtl = rtl_parameters(rtl_text)
    assert spec == {"EB_OFFSET": board.EB_OFFSET, "FRAME_WRITE": board.FRAME_WRITE,
                    "OUTPUT_LATENCY": board.OUTPUT_LATENCY}
    assert rtl == {"EB_OFFSET": board.EB_OFFSET, "RELOCK_WAIT": board.RELOCK_WAIT}
    defaults = BoardParameters()
    assert (defaults.eb_offset, defaults.frame_write, defaults.output_latency, defaults.relock_wait) == \
           (board.EB_OFFSET, board.FRAME_WRITE, board.OUTPUT_LATENCY, board.RELOCK_WAIT)


SPEC_LATENCY = ROOT / "doc" / "spec" / "10-latency.rst"
TOP = ROOT / "rtl" / "top" / "tsf_top.sv"


def relock_run(written, write_at):
    stop_at, return_at = 2 * ORBIT + 8 * 20 + 3, 2 * ORBIT + 8 * 30
    events = [RegisterAccess("local", write_at - 10, board.RELOCK_WAIT_ADDRESS),
              RegisterAccess("local", write_at, board.RELOCK_WAIT_ADDRESS, written),
              RegisterAccess("local", write_at + 10, board.RELOCK_WAIT_ADDRESS),
              ClockStop(stop_at), ClockReturn(return_at)]
    result, _ = run_board([], ORBIT - 40, 4 * ORBIT + 16, events, parameters=CLOCK_PARAMETERS)
    return result, return_at


def check_relock_wait(result, return_at, written):
    load = -(-(return_at + written) // ORBIT) * ORBIT
    assert result.count_loads[-1] == load
    assert [value for _, _, value in result.accesses] == [CLOCK_PARAMETERS.relock_wait, 0, written]


def test_relock_wait_write_sets_the_next_wait():
    written = ORBIT + 100
    result, return_at = relock_run(written, 2 * ORBIT)
    assert -(-(return_at + CLOCK_PARAMETERS.relock_wait) // ORBIT) * ORBIT == 3 * ORBIT
    check_relock_wait(result, return_at, written)
    assert result.count_loads == [ORBIT, 4 * ORBIT]


def test_relock_wait_check_fails_on_old_wait():
    result, return_at = relock_run(CLOCK_PARAMETERS.relock_wait, 2 * ORBIT)
    with pytest.raises(AssertionError):
        check_relock_wait(result, return_at, ORBIT + 100)


def test_register_reads_of_the_readout_counters():
    accepted = [ORBIT_WINDOWS + 30, ORBIT_WINDOWS + 50]
    reads = [8 * (ORBIT_WINDOWS + 80), 8 * (ORBIT_WINDOWS + 80) + 1]
    events = [RegisterAccess("local", crossing, address) for crossing, address in
              zip(reads, (board.READOUT_COUNTER_ADDRESS, board.READOUT_COUNTER_ADDRESS + 6))]
    result, _ = run_board([], START, 8 * (ORBIT_WINDOWS + 90), events, l1a=accepted, readout=Readout)
    assert [(ok, value) for _, ok, value in result.accesses] == [(True, 2), (True, 2)]
    with pytest.raises(ValueError, match="does not answer register 0x340"):
        run_board([], START, ORBIT + 8, [RegisterAccess("core", ORBIT + 1, 0x340)], readout=Readout)


def test_timing_constants_match_spec_and_rtl():
    check_constants(SPEC_LATENCY.read_text(), TOP.read_text())


@pytest.mark.parametrize("edit", [
    ("spec", "``FRAME_WRITE``     35", "``FRAME_WRITE``     28"),
    ("spec", "``EB_OFFSET``       4 ", "``EB_OFF``          4 "),
    ("rtl", "EB_OFFSET       = 4", "EB_OFFSET       = 5"),
])
def test_constant_check_fails_on_mismatch(edit):
    where, old, new = edit
    spec, rtl = SPEC_LATENCY.read_text(), TOP.read_text()
    if where == "spec":
        assert old in spec
        spec = spec.replace(old, new)
    else:
        assert old in rtl
        rtl = rtl.replace(old, new)
    with pytest.raises(AssertionError):
        check_constants(spec, rtl)


def test_counters_restart_with_their_domain():
    # lane 2 relocks at window 1024 after the left gear reset
    stop = 2 * ORBIT + 8 * 140
    errors = [ParityFlip(2, 2 * ORBIT + 8 * 5 + 1, 4), ParityFlip(2, 2 * ORBIT + 8 * 130 + 1, 4),
              ParityFlip(14, 2 * ORBIT + 8 * 21 + 3, 9), ParityFlip(14, 2 * ORBIT + 8 * 10 + 3, 9)]
    events = [DomainReset("gear_left", 2 * ORBIT + 8 * 15, 2 * ORBIT + 8 * 15 + 3),
              DomainReset("local", 2 * ORBIT + 8 * 16, 2 * ORBIT + 8 * 16 + 3),
              DomainReset("core", 2 * ORBIT + 8 * 30 + 1, 2 * ORBIT + 8 * 30 + 2)]
    result, _ = run_board([], START, stop, events, errors=errors)
    assert min(window for window in result.lock[2] if window > FIRST_VALID + 15) == 1024
    assert [lane.parity for lane in result.lane_counters] == [0, 0, 1] + [0] * 11 + [2] + [0] * 9


def test_bad_address_counted_by_the_core():
    stop = 2 * ORBIT + 8 * 60
    hits = [Hit(0, 61, 2 * ORBIT + 8 * 2, 0), Hit(0, 62, 2 * ORBIT + 8 * 40, 0), Hit(20, 1, 2 * ORBIT + 8 * 41, 1)]
    result, _ = run_board(hits, START, stop, [DomainReset("core", 2 * ORBIT + 8 * 30, 2 * ORBIT + 8 * 30 + 2)])
    assert result.bad_address == [1] + [0] * (LANES - 1)
    assert [(hit.lane, hit.address) for hit in result.delivered] == [(20, 1)]


def test_bad_address_not_counted_in_the_hold():
    # lanes lock 128 windows after the load, long before the first valid pass
    early = ORBIT + 8 * 200
    hits = [Hit(0, 61, early, 0), Hit(0, 62, 2 * ORBIT + 8 * 2, 0)]
    result, _ = run_board(hits, START, 2 * ORBIT + 8 * 10)
    assert min(result.lock[0]) <= early // 8
    assert result.bad_address == [1] + [0] * (LANES - 1)


# ----------------------------------------------------------------------
# Retraining and stale words (DR-04)
# ----------------------------------------------------------------------
def test_long_retrain_never_replays_stale_words():
    stop = 2 * ORBIT + 8 * 300
    hits = random_hits(6, 2 * ORBIT - 40, stop - 20)
    errors = [Silence(3, 2 * ORBIT + 8 * 20, 2 * ORBIT + 8 * 22), FramingCorruption(7, 2 * ORBIT_WINDOWS + 40, 2)]
    result, words = run_board(hits, START, stop, errors=errors,
                              train=[2 * ORBIT + 8 * 150 + 2])

    for lane in (3, 7):
        locked = result.lock[lane]
        assert [window for window in locked if window >= FIRST_VALID][:1] == [FIRST_VALID]
        lost = [window for window in range(FIRST_VALID, stop // 8) if window not in locked]
        assert lost[0] in (FIRST_VALID + 22, FIRST_VALID + 42)
        assert len(lost) > 64
        for hit in result.delivered:
            if hit.lane == lane:
                assert hit.receive_crossing // 8 in locked
    for lane in range(LANES):
        assert not [window for window in result.lock[lane] if 1088 <= window < 1152]
        assert 1087 in result.lock[lane] and 1152 in result.lock[lane]
    assert result.lane_counters[7].lock_losses == 1
    assert result.lane_counters[3].lock_losses == 1


def test_stale_check_fails_on_replayed_word():
    stop = 2 * ORBIT + 8 * 40
    result, _ = run_board(random_hits(7, 2 * ORBIT - 40, stop - 20), START, stop)
    stale = result.delivered[0]
    locked = result.lock[stale.lane]
    locked.discard(stale.receive_crossing // 8)
    with pytest.raises(AssertionError):
        for hit in result.delivered:
            assert hit.receive_crossing // 8 in result.lock[hit.lane]


# ----------------------------------------------------------------------
# Readout through the board
# ----------------------------------------------------------------------
def readout_events(result):
    rows = []
    first = None
    for output in result.outputs:
        if not all(output.readout_sent):
            continue
        if first is None:
            first = 8 * (output.window + 1)
        assert 8 * (output.window + 1) == first + len(rows)
        rows += list(zip(*output.readout))
    return decode_events(rows, first)


def check_events(events, hits, accepted):
    assert [event.window for event in events] == [window % 448 for window in accepted]
    for event, window in zip(events, accepted):
        if event.flags & FLAG_INVALID:
            assert not event.hits
            continue
        assert event.candidates == [(window << 8 | len(span_hits(hits, window))) & 0xFFFFFF]
        first = 8 * window + SPAN_FIRST
        assert sorted((lane, address, first + offset, fine) for lane, address, offset, fine in event.hits) == \
               span_hits(hits, window)


def test_readout_events_carry_span_hits():
    stop = 2 * ORBIT + 8 * 160
    hits = random_hits(8, 2 * ORBIT - 40, stop - 20)
    assert_at, release_at = 2 * ORBIT + 8 * 60 + 2, 2 * ORBIT + 8 * 60 + 7
    accepted = [FIRST_VALID + 3, FIRST_VALID + 63, FIRST_VALID + 64, FIRST_VALID + 100]
    result, _ = run_board(hits, START, stop, [DomainReset("core", assert_at, release_at)], l1a=accepted,
                          readout=Readout)
    events = readout_events(result)
    check_events(events, hits, accepted)
    assert first_valid_after_core_reset(release_at) == FIRST_VALID + 64
    assert [bool(event.flags & FLAG_INVALID) for event in events] == [False, True, False, False]


def test_readout_answers_accepts_from_core_count_start():
    # the core reads from crossing b + 9, the word of crossing b + 5, and an
    # accept from then on gets an event of an invalid pass until the first
    # valid pass
    stop = ORBIT + 8 * 60
    load_window = ORBIT // 8
    accepted = [load_window - 21, load_window - 20, load_window + 10]
    result, _ = run_board([], START, stop, l1a=accepted, readout=Readout)
    events = readout_events(result)
    assert [event.window for event in events] == [window % 448 for window in accepted[1:]]
    assert all(event.flags & FLAG_INVALID for event in events)


def early_l1a_run(offsets, first_load=ORBIT):
    # clock loss after the power-up load, so the next load is on the BC0 of
    # crossing 3 * ORBIT
    stop_at, return_at = first_load + 300, 3 * ORBIT - 60
    second_load = 3 * ORBIT
    crossings = [first_load + offset for offset in offsets] + [second_load + offset for offset in offsets]
    stimulus = Stimulus(first_load - 40, second_load + 400, [], l1_latency=L1_LATENCY, l1a_crossings=crossings)
    events = [ClockStop(stop_at), ClockReturn(return_at)]
    result = Board(CLOCK_PARAMETERS, CountingTrigger, Readout).run(LineWords(stimulus), events)
    return result, crossings


def readout_events_by_load(result):
    events = []
    for load, next_load in zip(result.count_loads, result.count_loads[1:] + [None]):
        part = replace(result, outputs=[output for output in result.outputs
                                        if load <= 8 * output.window and (next_load is None or
                                                                          8 * output.window < next_load)])
        events += readout_events(part)
    return events


def check_early_events(result, crossings):
    events = readout_events_by_load(result)
    answered = [crossing for crossing in crossings if crossing % ORBIT >= 5]
    assert [event.start for event in events] == [crossing + 128 for crossing in answered]
    assert all(event.flags & FLAG_INVALID for event in events)
    assert result.readout_counters.accepts == result.readout_counters.invalid == len(answered)


def test_readout_answers_accepts_from_first_read_after_load():
    # after a load in crossing b the core reads the word of b + 5 first, at
    # power-up and after a clock recovery
    result, crossings = early_l1a_run([4, 5, 16])
    assert result.count_loads == [ORBIT, 3 * ORBIT]
    check_early_events(result, crossings)
    assert [event.l1a_count for event in readout_events_by_load(result)] == [0, 1, 0, 1]


def test_early_accept_check_fails_on_lost_accept():
    result, crossings = early_l1a_run([5, 16])
    with pytest.raises(AssertionError):
        check_early_events(result, [crossing + 1 for crossing in crossings])


def test_readout_check_fails_on_wrong_span():
    stop = 2 * ORBIT + 8 * 100
    hits = random_hits(9, 2 * ORBIT - 40, stop - 20)
    result, _ = run_board(hits, START, stop, l1a=[FIRST_VALID + 10], readout=Readout)
    events = readout_events(result)
    with pytest.raises(AssertionError):
        check_events(events, hits, [FIRST_VALID + 11])


# ----------------------------------------------------------------------
# Trigger path through the board
# ----------------------------------------------------------------------
def generated_hits(seed, first, crossings):
    tracks, hits = generate(seed, crossings, 10.0)
    return [replace(hit, true_crossing=hit.true_crossing + first) for hit in hits
            if 0 <= hit.true_crossing < crossings]


def check_frames_match_direct_run(result, hits):
    direct = TriggerPath()
    for window, record in sorted(result.passes.items()):
        span = [hit for hit in hits if 8 * window + SPAN_FIRST <= hit.true_crossing < 8 * window + SPAN_LAST]
        expected = direct.run_pass(window, span if record.valid else [], record.valid)
        assert record.result.frame == expected.frame, window


def test_trigger_frames_match_direct_run():
    stop = 2 * ORBIT + 8 * 90
    hits = generated_hits(21, 2 * ORBIT - 40, 8 * 80)
    events = [DomainReset("core", 2 * ORBIT + 8 * 40 + 5, 2 * ORBIT + 8 * 41 + 1)]
    result = Board(PARAMETERS, TriggerPath).run(LineWords(Stimulus(START, stop, hits)), events)
    assert sum(len(record.result.candidates) for record in result.passes.values()) > 0
    check_frames_match_direct_run(result, hits)
    invalid = [window for window, record in result.passes.items() if window >= FIRST_VALID and not record.valid]
    assert invalid and all(result.passes[window].result.frame[0][4] >> 11 for window in invalid)


def test_frame_check_fails_on_lost_hit():
    stop = 2 * ORBIT + 8 * 40
    hits = generated_hits(22, 2 * ORBIT - 40, 8 * 30)
    result = Board(PARAMETERS, TriggerPath).run(LineWords(Stimulus(START, stop, hits)), [])
    found = [window for window, record in result.passes.items() if record.result.candidates]
    first = 8 * found[0] + SPAN_FIRST
    lost = [hit for hit in hits if not first <= hit.true_crossing < first + 16]
    with pytest.raises(AssertionError):
        check_frames_match_direct_run(result, lost)
