# ----------------------------------------------------------------------
# test_stimfile.py  Stimulus and expected-output file round trips
# ----------------------------------------------------------------------
import importlib.util
import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tsf.board import ClockReturn, ClockStop, DomainReset, RegisterAccess
from tsf.frontend import LINE_LANES, LineWords, ParityFlip, Silence, Stimulus
from tsf.stimfile import (ExpectFile, ExpectedWindow, FormatError, StimFile, lock_intervals, read_expect,
                          read_stim, write_expect, write_stim)


class Hit:
    def __init__(self, lane, address, true_crossing, fine):
        self.lane, self.address, self.true_crossing, self.fine = lane, address, true_crossing, fine


def sample_stim():
    rng = random.Random(3)
    start, stop = 3500, 3800
    hits = [Hit(rng.randrange(24), rng.randrange(60), rng.randrange(start, stop - 30), rng.randrange(2))
            for _ in range(150)]
    words = LineWords(Stimulus(start, stop, hits, l1a_windows=[440], l1_latency=16,
                               errors=[ParityFlip(4, 3600, 2), Silence(9, 3700, 3720)]))
    events = [ClockStop(3610), ClockReturn(3650), DomainReset("core", 3655, 3661),
              DomainReset("gear_left", 3655, 3700), RegisterAccess("core", 3661), RegisterAccess("local", 3799),
              RegisterAccess("local", 3702, 0x04B), RegisterAccess("local", 3740, 0x04B, 0x19B8)]
    return StimFile("sample", 3, start, stop, 16, -40, [rng.randrange(14) for _ in range(LINE_LANES)],
                    [(rng.randrange(200), 1000 + rng.randrange(5000)) for _ in range(LINE_LANES)], events,
                    [words.crossing_words(crossing) for crossing in range(start, stop)])


def same_stim(first, second):
    assert (first.case, first.seed, first.start, first.stop, first.relock_wait, first.local_ppm) == \
           (second.case, second.seed, second.start, second.stop, second.relock_wait, second.local_ppm)
    assert first.skew == second.skew and first.wander == second.wander
    assert sorted(map(repr, first.events)) == sorted(map(repr, second.events))
    assert first.words == second.words


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------
@pytest.mark.parametrize("compact", (True, False))
def test_stim_round_trip(tmp_path, compact):
    stim = sample_stim()
    path = tmp_path / "stim.txt"
    write_stim(path, stim, "test_stimfile.py", compact)
    same_stim(stim, read_stim(path))


def test_stim_compact_form_is_small(tmp_path):
    stim = sample_stim()
    write_stim(tmp_path / "compact.txt", stim, "test", True)
    write_stim(tmp_path / "full.txt", stim, "test", False)
    assert (tmp_path / "compact.txt").stat().st_size < (tmp_path / "full.txt").stat().st_size / 3
    text = (tmp_path / "compact.txt").read_text().splitlines()
    assert text[0] == "TSF-STIM 1"
    assert "E 3655 RESET_ASSERT core" in text and "E 3700 RESET_RELEASE gear_left" in text
    assert "E 3702 READ local 004b" in text and "E 3740 WRITE local 004b 000019b8" in text


def test_stim_check_fails_on_changed_word(tmp_path):
    stim = sample_stim()
    path = tmp_path / "stim.txt"
    write_stim(path, stim, "test")
    read = read_stim(path)
    read.words[10][3] ^= 1
    with pytest.raises(AssertionError):
        same_stim(stim, read)


@pytest.mark.parametrize("edit", [
    lambda lines: lines[:-1],
    lambda lines: [lines[0].replace("1", "2")] + lines[1:],
    lambda lines: [line for line in lines if not line.startswith("E 3700")],
    lambda lines: [line.replace("D 3600 ", "D 3600 9 ") if line.startswith("D 3600 ") else line
                   for line in lines],
    lambda lines: [line for line in lines if not line.startswith("D 3601")],
    lambda lines: [line for line in lines if not line.startswith("SEED")],
    lambda lines: [line.replace("ACCESS core", "ACCESS fabric") for line in lines],
    lambda lines: [line.replace("READ local 004b", "READ local 4b") for line in lines],
    lambda lines: [line.replace("000019b8", "19b8") for line in lines],
    lambda lines: [line.replace("WRITE local 004b 000019b8", "WRITE local 004b") for line in lines],
    lambda lines: lines[:-1] + ["X 1 2", lines[-1]],
])
def test_stim_reader_rejects_damaged_files(tmp_path, edit):
    stim = sample_stim()
    path = tmp_path / "stim.txt"
    write_stim(path, stim, "test")
    lines = path.read_text().splitlines()
    assert edit(lines) != lines
    path.write_text("\n".join(edit(lines)) + "\n")
    with pytest.raises(FormatError):
        read_stim(path)


def test_stim_writer_rejects_event_outside_run(tmp_path):
    stim = sample_stim()
    stim.events.append(ClockStop(stim.stop + 5))
    with pytest.raises(FormatError):
        write_stim(tmp_path / "stim.txt", stim, "test")


# ----------------------------------------------------------------------
# Expected output
# ----------------------------------------------------------------------
def sample_expect():
    rng = random.Random(4)
    windows = []
    for window in range(900, 905):
        frame = [[rng.randrange(4096) for _ in range(8)] for _ in range(8)]
        readout = [[rng.randrange(4096) for _ in range(8)] for _ in range(4)] if window != 902 else None
        windows.append(ExpectedWindow(window, window > 901, [window != 903] * 4 + [True] * 4, frame,
                                      [True, True, window != 903, True] if readout else None, readout))
    return ExpectFile("sample", {"OUTPUT_LATENCY": 36, "EB_OFFSET": 4}, windows,
                      [(7300, "core", True, None), (7290, "core", False, None), (7400, "local", True, 0xBB8),
                       (7436, "local", True, 0)],
                      {lane: [lane, 2 * lane, 0, lane % 3] for lane in range(25)}, [1, 0, 2],
                      lock_intervals({0: {1, 2, 3, 7, 8}, 5: {4}}))


def test_expect_round_trip(tmp_path):
    expect = sample_expect()
    path = tmp_path / "expected.txt"
    write_expect(path, expect, "test_stimfile.py")
    assert read_expect(path) == expect
    assert expect.locks == [(0, 1, 3), (0, 7, 8), (5, 4, 4)]


def test_expect_check_fails_on_changed_payload(tmp_path):
    expect = sample_expect()
    path = tmp_path / "expected.txt"
    write_expect(path, expect, "test")
    text = path.read_text().replace("T 901 0 ", "T 901 1 ")
    path.write_text(text)
    assert read_expect(path) != expect


@pytest.mark.parametrize("edit", [
    lambda lines: lines[:-1],
    lambda lines: [line.rsplit(" ", 1)[0] if line.startswith("T 900") else line for line in lines],
    lambda lines: [line for line in lines if not line.startswith("T 904")],
    lambda lines: [line.replace(" OK", " MAYBE") for line in lines],
    lambda lines: [line.replace("A 7400 local OK 00000bb8", "A 7400 local OK bb8") for line in lines],
    lambda lines: [line.replace("A 7400 local OK 00000bb8", "A 7400 local OK 00000bb8 0") for line in lines],
    lambda lines: [line for line in lines if line != "BEGIN"],
])
def test_expect_reader_rejects_damaged_files(tmp_path, edit):
    path = tmp_path / "expected.txt"
    write_expect(path, sample_expect(), "test")
    lines = path.read_text().splitlines()
    assert edit(lines) != lines
    path.write_text("\n".join(edit(lines)) + "\n")
    with pytest.raises(FormatError):
        read_expect(path)


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------
ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / "tests" / "cases"


def load_make_case():
    spec = importlib.util.spec_from_file_location("make_case", ROOT / "scripts" / "make_case.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


CASE_FILES = ("stim.txt", "expected.txt", "case.json")


def check_case_files(committed, fresh, name, limit):
    for file_name in CASE_FILES:
        data = (committed / name / file_name).read_bytes()
        assert data == (fresh / name / file_name).read_bytes(), f"{name}/{file_name}"
        assert len(data) < limit


def test_committed_cases_are_current(tmp_path):
    make_case = load_make_case()
    for name in make_case.CASES:
        make_case.write_case(name, str(tmp_path), False)
        check_case_files(CASES_DIR, tmp_path, name, make_case.MAX_BYTES)

        stim = read_stim(CASES_DIR / name / "stim.txt")
        expect = read_expect(CASES_DIR / name / "expected.txt")
        description = json.loads((CASES_DIR / name / "case.json").read_text())
        assert [stim.start, stim.stop] == description["crossings"]
        assert expect.constants["EB_OFFSET"] == description["timing"]["eb_offset"]
        assert expect.constants["L1_LATENCY"] == description["l1_latency"]


def test_case_writer_refuses_error_during_sweep(tmp_path, monkeypatch):
    make_case = load_make_case()
    sweep_window = 512 + 20
    case = make_case.base_case("tb_swept", 7, windows=10)
    case["errors"] = [ParityFlip(3, 8 * sweep_window + 2, 5)]
    monkeypatch.setitem(make_case.CASES, "tb_swept", lambda: case)
    with pytest.raises(SystemExit, match="lane 3 has an error in window 532"):
        make_case.write_case("tb_swept", str(tmp_path), False)

    case["errors"] = [ParityFlip(3, 8 * (sweep_window + 300) + 2, 5)]
    make_case.write_case("tb_swept", str(tmp_path), False)


def test_case_writer_refuses_stop_after_slot(tmp_path, monkeypatch):
    make_case = load_make_case()
    case = make_case.base_case("tb_cut", 8, windows=20)
    slot_end = 8 * 891 + make_case.OUTPUT_LATENCY + 8
    case["events"] = [ClockStop(slot_end + 2), ClockReturn(slot_end + 50)]
    monkeypatch.setitem(make_case.CASES, "tb_cut", lambda: case)
    with pytest.raises(SystemExit, match=f"clock stop in crossing {slot_end + 2}"):
        make_case.write_case("tb_cut", str(tmp_path), False)

    case["events"] = [ClockStop(slot_end + 3), ClockReturn(slot_end + 50)]
    make_case.write_case("tb_cut", str(tmp_path), False)


def test_case_check_fails_on_stale_file(tmp_path):
    make_case = load_make_case()
    make_case.write_case("tb_core_reset", str(tmp_path / "fresh"), False)
    stale = tmp_path / "stale" / "tb_core_reset"
    stale.mkdir(parents=True)
    for file_name in CASE_FILES:
        data = (tmp_path / "fresh" / "tb_core_reset" / file_name).read_bytes()
        (stale / file_name).write_bytes(data.replace(b"E 7731 RESET_ASSERT core", b"E 7732 RESET_ASSERT core"))
    with pytest.raises(AssertionError):
        check_case_files(tmp_path / "stale", tmp_path / "fresh", "tb_core_reset", make_case.MAX_BYTES)


def test_case_writer_refuses_relock_wait_write_during_recovery(tmp_path, monkeypatch):
    make_case = load_make_case()
    case = make_case.tb_relock_wait()
    stop_at, return_at = [event.crossing for event in case["events"] if isinstance(event, (ClockStop, ClockReturn))]
    late = RegisterAccess("local", return_at + 400, make_case.RELOCK_WAIT_ADDRESS, 5000)
    case["events"].append(late)
    monkeypatch.setitem(make_case.CASES, "tb_relock_wait", lambda: case)
    with pytest.raises(SystemExit, match=f"RELOCK_WAIT write in {return_at + 400}"):
        make_case.write_case("tb_relock_wait", str(tmp_path), False)

    case["events"].remove(late)
    make_case.write_case("tb_relock_wait", str(tmp_path), False)


def test_case_writer_refuses_counter_read_after_l1a(tmp_path, monkeypatch):
    make_case = load_make_case()
    case = make_case.tb_early_l1a_5()
    soon = RegisterAccess("local", case["l1a_crossings"][1] + make_case.COUNTER_SETTLE - 1,
                          make_case.READOUT_COUNTER_ADDRESS)
    case["events"].append(soon)
    monkeypatch.setitem(make_case.CASES, "tb_early_l1a_5", lambda: case)
    with pytest.raises(SystemExit, match=f"counter read in {soon.crossing}"):
        make_case.write_case("tb_early_l1a_5", str(tmp_path), False)


def test_case_writer_refuses_burst_of_other_peak_count(tmp_path, monkeypatch):
    make_case = load_make_case()
    case = make_case.tb_peak_overflow()
    case["bursts"][-1] = dict(case["bursts"][-1], peaks=16)
    monkeypatch.setitem(make_case.CASES, "tb_peak_overflow", lambda: case)
    with pytest.raises(SystemExit, match="pass 924 holds 15 peaks"):
        make_case.write_case("tb_peak_overflow", str(tmp_path), False)
