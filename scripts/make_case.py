#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_case.py  Write testbench cases into tests/cases
# ----------------------------------------------------------------------
import argparse
import dataclasses
import json
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tsf.board import (OUTPUT_LATENCY, OUTPUT_PATH, READOUT_COUNTER_ADDRESS, READOUT_COUNTERS,
                       RELOCK_WAIT_ADDRESS, SPAN_FIRST, Board, BoardParameters, ClockReturn, ClockStop,
                       DomainReset, RegisterAccess)
from tsf.frontend import LINE_LANES, FramingCorruption, LineWords, ParityFlip, Silence, Stimulus, l1a_crossing
from tsf.geometry import LANES, ORBIT_CROSSINGS, WINDOW_CROSSINGS
from tsf.readout import L1_LATENCY, MAX_ROWS, READOUT_DELAY, Readout
from tsf.stimfile import (COMMAND_NAMES, COUNTER_NAMES, ExpectFile, ExpectedWindow, StimFile,
                          lock_intervals, write_expect, write_stim)

GENERATOR = "scripts/make_case.py"
MAX_BYTES = 2 * 1024 * 1024

# Bring-up: the clock is present from crossing 0 of the file, RELOCK_WAIT
# crossings before an orbit boundary, so the count loads on the BC0 of
# crossing ORBIT_CROSSINGS and the first valid pass is window 896.
FIRST_VALID_CROSSING = 2 * ORBIT_CROSSINGS

# The clocking testbench through the real command receiver recovers in up
# to 1643 crossings, so the cases wait 3000.
RELOCK_WAIT = 3000

# Register bus of the top-level bench. The board's quiet time of 2^27 local
# cycles is far longer than a case, so the bench model is built with a
# shorter one, written into expected.txt for the bench to compare. A request
# frame and its gap take 28.8 crossings on the line, and execute starts 54
# crossings after the first nibble, because the receive FIFO holds a frame
# until its FCS is checked. The ETH_RESET write resets eth_rx 49 crossings
# after execute, once its reply has left. Frames are kept BUS_SPACING apart.
# ETH_RESET holds eth_rx for 1024 local cycles (327.68 crossings), and its
# release synchronizer and the first receive cycle after it take about 30 ns
# more, so eth_rx first runs 329 crossings after the reset starts.
QUIET_CYCLES    = 8192
LOCAL_NS        = 8
CROSSING_NS     = 25
BUS_SPACING     = 36
EXECUTE_LEAD    = 54
ETH_RESET_LEAD  = 103
ETH_CROSSINGS   = 329
GEAR_READ_LIMIT = 48
OPEN_CROSSINGS  = 120

# A readout counter reaches the local domain a few local cycles after its
# accept is handled, EB_OFFSET and the command pipeline after the L1A word,
# so a read of it keeps this many crossings from every L1A word.
COUNTER_SETTLE = 64

# Burst tracks take truth ids above those that the generator gives.
BURST_FIRST_ID = 1_000_000


# ----------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------
def base_case(name, seed, relock_wait=RELOCK_WAIT, occupancy_scale=1.0, windows=40):
    start = ORBIT_CROSSINGS - relock_wait
    return dict(name=name, seed=seed, start=start, stop=FIRST_VALID_CROSSING + WINDOW_CROSSINGS * windows,
                relock_wait=relock_wait, occupancy_scale=occupancy_scale,
                traffic=[FIRST_VALID_CROSSING - 40, FIRST_VALID_CROSSING + WINDOW_CROSSINGS * windows - 48],
                l1a_first=FIRST_VALID_CROSSING // WINDOW_CROSSINGS + 3, l1a_every=40, errors=[], events=[],
                train_crossings=[], local_ppm=0)


def tb_smoke():
    case = base_case("tb_smoke", 101, windows=448)
    case["local_ppm"] = 20
    return case


def tb_occupancy10():
    return base_case("tb_occupancy10", 102, occupancy_scale=10.0, windows=300)


def tb_parity_retrain():
    case = base_case("tb_parity_retrain", 103, occupancy_scale=10.0, windows=260)
    rng = random.Random(case["seed"])
    first = FIRST_VALID_CROSSING // WINDOW_CROSSINGS
    for window in range(first + 2, first + 250, 7):
        case["errors"].append(ParityFlip(rng.randrange(LANES), WINDOW_CROSSINGS * window + rng.randrange(8),
                                         rng.randrange(14)))
    case["errors"].append(FramingCorruption(5, first + 20, 3))
    case["errors"].append(Silence(17, WINDOW_CROSSINGS * (first + 30) + 3, WINDOW_CROSSINGS * (first + 31)))
    return case


def tb_core_reset():
    case = base_case("tb_core_reset", 104, occupancy_scale=10.0, windows=170)
    case["l1a_every"] = 20
    assert_at = FIRST_VALID_CROSSING + WINDOW_CROSSINGS * 70 + 3
    release_at = assert_at + 3 * BUS_SPACING + 4
    case["events"] = [DomainReset("core", assert_at, release_at), RegisterAccess("core", assert_at + BUS_SPACING),
                      RegisterAccess("local", assert_at + 2 * BUS_SPACING),
                      RegisterAccess("core", release_at + BUS_SPACING)]
    return case


def tb_clock_loss():
    case = base_case("tb_clock_loss", 105, windows=2 * 448 + 100)
    stop_at = FIRST_VALID_CROSSING + WINDOW_CROSSINGS * 60 + 5
    return_at = 3 * ORBIT_CROSSINGS - case["relock_wait"] - 52
    case["events"] = [ClockStop(stop_at), ClockReturn(return_at),
                      RegisterAccess("local", stop_at + 7), RegisterAccess("core", stop_at + 7 + BUS_SPACING),
                      RegisterAccess("core", 3 * ORBIT_CROSSINGS + 48)]
    case["local_ppm"] = -35
    return case


def tb_domain_resets():
    case = base_case("tb_domain_resets", 106, occupancy_scale=10.0, windows=150)
    case["l1a_every"] = 20
    case["errors"] = [ParityFlip(3, FIRST_VALID_CROSSING + 8 * 5 + 2, 7),
                      ParityFlip(3, FIRST_VALID_CROSSING + 8 * 134 + 6, 1)]
    # No register resets the local domain, so the case has no local reset.
    # An access follows each reset as soon as the bus allows, and the one
    # after the eth_rx reset comes in its first receive cycle. Gear reset
    # edges stay 100 crossings away from the training intervals of
    # crossings 7168, 7680 and 8192.
    first = FIRST_VALID_CROSSING
    eth_at = first + 8 * 60 + 2
    case["events"] = [DomainReset("gear_left", first + 8 * 12 + 5, first + 8 * 22 + 3),
                      RegisterAccess("gear_left", first + 8 * 17 + 1),
                      RegisterAccess("gear_left", first + 8 * 22 + 3 + BUS_SPACING),
                      DomainReset("gear_right", first + 8 * 32 + 6, first + 8 * 38 + 2),
                      RegisterAccess("gear_right", first + 8 * 38 + 2 + BUS_SPACING),
                      DomainReset("eth_rx", eth_at, eth_at + ETH_CROSSINGS),
                      RegisterAccess("eth_rx", eth_at + 100),
                      RegisterAccess("eth_rx", eth_at + ETH_CROSSINGS)]
    return case


def tb_peak_overflow():
    # Bursts of 14 tracks give passes with 17, 16 and 15 peaks, and bursts
    # of three tracks give the passes before the last two a few peaks. The
    # counts are those of the model, which write_case confirms.
    case = base_case("tb_peak_overflow", 107, occupancy_scale=12.0, windows=90)
    case["bursts"] = [dict(window=904, seed=1825, tracks=14, crossings=16, peaks=17),
                      dict(window=913, seed=914, tracks=3, crossings=8),
                      dict(window=914, seed=1825, tracks=14, crossings=16, peaks=16),
                      dict(window=923, seed=924, tracks=3, crossings=8),
                      dict(window=924, seed=1609, tracks=14, crossings=16, peaks=15)]
    case["l1a_first"], case["l1a_every"] = 904, 10
    return case


def early_l1a_case(name, seed, power_up_offset, recovery_offset):
    """L1As from the first crossing the core reads after a count load, at
    power-up and after a clock recovery, and readout counter reads."""
    case = base_case(name, seed)
    second_l1a = 120
    crossings = []
    reads = []
    for load, offset in ((ORBIT_CROSSINGS, power_up_offset), (2 * ORBIT_CROSSINGS, recovery_offset)):
        crossings += [load + offset, load + offset + second_l1a]
        reads += [load + offset + second_l1a + COUNTER_SETTLE + BUS_SPACING * k for k in range(3)]
    counters = [READOUT_COUNTER_ADDRESS + READOUT_COUNTERS.index(counter)
                for counter in ("accepts", "events", "invalid")]

    # The clock stops once the events of the power-up load have left the
    # pins, and the next load is that of crossing 7168.
    stop_at, return_at = ORBIT_CROSSINGS + 317, ORBIT_CROSSINGS + 517
    case.update(stop=2 * ORBIT_CROSSINGS + 352, traffic=None, l1a_first=None, l1a_every=None,
                l1a_crossings=crossings)
    case["events"] = [ClockStop(stop_at), ClockReturn(return_at)]
    case["events"] += [RegisterAccess("local", crossing, address) for crossing, address in zip(reads, counters * 2)]
    return case


def tb_early_l1a_5():
    return early_l1a_case("tb_early_l1a_5", 108, 5, 8)


def tb_early_l1a_8():
    return early_l1a_case("tb_early_l1a_8", 109, 8, 5)


def tb_relock_wait():
    # The written wait moves the load after the clock loss from the BC0 of
    # crossing 7168, which the image's wait would take, to that of 10752.
    case = base_case("tb_relock_wait", 110)
    written = 6584
    stop_at, return_at = ORBIT_CROSSINGS + 117, ORBIT_CROSSINGS + 217
    case.update(stop=3 * ORBIT_CROSSINGS + WINDOW_CROSSINGS * 40, traffic=None, l1a_first=None, l1a_every=None)
    case["events"] = [RegisterAccess("local", ORBIT_CROSSINGS - 144, RELOCK_WAIT_ADDRESS),
                      RegisterAccess("local", ORBIT_CROSSINGS + 16, RELOCK_WAIT_ADDRESS, written),
                      RegisterAccess("local", ORBIT_CROSSINGS + 16 + BUS_SPACING, RELOCK_WAIT_ADDRESS),
                      ClockStop(stop_at), ClockReturn(return_at)]
    return case


CASES = {function.__name__: function for function in
         (tb_smoke, tb_occupancy10, tb_parity_retrain, tb_core_reset, tb_clock_loss, tb_domain_resets,
          tb_peak_overflow, tb_early_l1a_5, tb_early_l1a_8, tb_relock_wait)}


# ----------------------------------------------------------------------
# Register bus rules
# ----------------------------------------------------------------------
def check_bus(case):
    """Refuse register events that the bench cannot make over the bus."""
    name, start = case["name"], case["start"]
    quiet_end = start + -(-QUIET_CYCLES * LOCAL_NS // CROSSING_NS) + OPEN_CROSSINGS
    resets = [event for event in case["events"] if isinstance(event, DomainReset)]
    outages = []
    for event in case["events"]:
        if isinstance(event, ClockStop):
            outages.append([event.crossing, case["stop"]])
        elif isinstance(event, ClockReturn) and outages:
            outages[-1][1] = event.crossing

    def in_reset(domain, crossing):
        return any(reset.domain == domain and reset.assert_crossing <= crossing < reset.release_crossing
                   for reset in resets)

    # From the clock's return to the count load the reply depends on the
    # progress of the recovery, and so does the effect of a RELOCK_WAIT
    # write from a clock stop or from power-up to the load. Power-up is a
    # return of the clock in the first crossing of the case.
    outages.insert(0, [start, start])
    writes = sorted((event.crossing, event.data & 0xFFFF) for event in case["events"]
                    if isinstance(event, RegisterAccess) and event.address == RELOCK_WAIT_ADDRESS
                    and event.data is not None)

    def wait_at(crossing):
        return ([case["relock_wait"]] + [value for at, value in writes if at < crossing])[-1]

    loads = [-(-(last + wait_at(last)) // ORBIT_CROSSINGS) * ORBIT_CROSSINGS for _, last in outages]
    for at, _ in writes:
        if at <= loads[0] or any(first <= at <= load for (first, _), load in zip(outages, loads)):
            raise SystemExit(f"{name}: the RELOCK_WAIT write in {at} comes between a clock stop or power-up "
                             f"and its count load")

    # readout counters only once every L1A before the read has reached them
    commands = [l1a_crossing(window, L1_LATENCY) for window in l1a_windows(case)]
    commands += case.get("l1a_crossings", [])
    for event in case["events"]:
        if isinstance(event, RegisterAccess) and event.address is not None and event.data is None and \
                READOUT_COUNTER_ADDRESS <= event.address < READOUT_COUNTER_ADDRESS + len(READOUT_COUNTERS):
            if any(0 <= event.crossing - command < COUNTER_SETTLE for command in commands):
                raise SystemExit(f"{name}: the readout counter read in {event.crossing} comes less than "
                                 f"{COUNTER_SETTLE} crossings after an L1A")

    # line time of each request, from its first nibble
    frames = []
    for reset in resets:
        if reset.domain == "local":
            raise SystemExit(f"{name}: no register resets the local domain")
        if reset.domain == "eth_rx":
            if reset.release_crossing - reset.assert_crossing != ETH_CROSSINGS:
                raise SystemExit(f"{name}: an eth_rx reset lasts {ETH_CROSSINGS} crossings")
            frames.append((reset.assert_crossing - ETH_RESET_LEAD, f"eth_rx reset in {reset.assert_crossing}"))
        else:
            frames += [(reset.assert_crossing - EXECUTE_LEAD, f"{reset.domain} reset in {reset.assert_crossing}"),
                       (reset.release_crossing - EXECUTE_LEAD, f"{reset.domain} release in {reset.release_crossing}")]
    for event in case["events"]:
        if not isinstance(event, RegisterAccess):
            continue
        x = event.crossing
        if event.domain == "eth_rx":
            frames.append((x, f"eth_rx access in {x}"))
        else:
            frames.append((x - EXECUTE_LEAD, f"{event.domain} access in {x}"))
            if in_reset("eth_rx", x - EXECUTE_LEAD) or in_reset("eth_rx", x):
                raise SystemExit(f"{name}: the access in {x} meets the eth_rx reset")
        if event.domain != "local" and any(last <= x < load for (_, last), load in zip(outages, loads)):
            raise SystemExit(f"{name}: the outcome of the access in {x} depends on the recovery")
        if event.domain.startswith("gear") and not in_reset(event.domain, x) and \
                not any(reset.domain == event.domain and 0 <= x - reset.release_crossing <= GEAR_READ_LIMIT
                        for reset in resets):
            raise SystemExit(f"{name}: a gear access must follow a reset of its side within "
                             f"{GEAR_READ_LIMIT} crossings, where the parity count is known")
    frames.sort()
    if frames and frames[0][0] < quiet_end:
        raise SystemExit(f"{name}: the {frames[0][1]} comes before the session can be opened in {quiet_end}")
    for (before, what), (after, then) in zip(frames, frames[1:]):
        if after - before < BUS_SPACING:
            raise SystemExit(f"{name}: the {then} follows the {what} by {after - before} crossings "
                             f"on the line, less than {BUS_SPACING}")
    for event in case["events"]:
        if isinstance(event, RegisterAccess) and event.domain != "eth_rx":
            for reset in resets:
                if reset.domain == "eth_rx" and reset.assert_crossing - ETH_RESET_LEAD <= event.crossing \
                        < reset.release_crossing:
                    raise SystemExit(f"{name}: the access in {event.crossing} meets the eth_rx reset")


# ----------------------------------------------------------------------
# Building
# ----------------------------------------------------------------------
def shifted_hits(case):
    from tsf.generator import generate, hits_of_tracks, track_burst

    if case["traffic"] is None:
        return []
    first, last = case["traffic"]
    tracks, hits = generate(case["seed"], last - first, case["occupancy_scale"])
    hits = [dataclasses.replace(hit, true_crossing=hit.true_crossing + first) for hit in hits
            if 0 <= hit.true_crossing < last - first]
    for index, burst in enumerate(case.get("bursts", ())):
        span_first = WINDOW_CROSSINGS * burst["window"] + SPAN_FIRST
        tracks = track_burst(burst["seed"], span_first, burst["crossings"], burst["tracks"],
                             BURST_FIRST_ID + 100 * index)
        hits += hits_of_tracks(tracks)[0]
    return hits


def l1a_windows(case):
    """Accepts every l1a_every windows whose whole event leaves before the end."""
    if case["l1a_every"] is None:
        return []
    windows = range(case["l1a_first"], case["traffic"][1] // WINDOW_CROSSINGS, case["l1a_every"])
    tail = L1_LATENCY + READOUT_DELAY + MAX_ROWS + OUTPUT_LATENCY + 2 * WINDOW_CROSSINGS
    return [window for window in windows if WINDOW_CROSSINGS * (window + 1) + tail < case["stop"]]


def physical(case):
    rng = random.Random(case["seed"] + 7)
    skew = [rng.randrange(7) for _ in range(LINE_LANES)]
    wander = [(rng.randrange(50, 300), rng.randrange(20000, 200000)) for _ in range(LINE_LANES)]
    return skew, wander


def build(case):
    hits = shifted_hits(case)
    stimulus = Stimulus(case["start"], case["stop"], hits, l1a_windows=l1a_windows(case),
                        train_crossings=case["train_crossings"], l1_latency=L1_LATENCY,
                        errors=case["errors"], l1a_crossings=case.get("l1a_crossings", []))
    words = LineWords(stimulus)
    skew, wander = physical(case)
    stim = StimFile(case["name"], case["seed"], case["start"], case["stop"], case["relock_wait"],
                    case["local_ppm"], skew, wander, case["events"],
                    [words.crossing_words(crossing) for crossing in range(case["start"], case["stop"])])
    return stimulus, words, stim


def expected(case, words):
    from tsf.trigger import TriggerPath

    parameters = BoardParameters(relock_wait=case["relock_wait"])

    # A frame leaves the pins 1.4 to 2.4 crossings after its slot ends,
    # depending on the skew of the command lane, so a stop in the crossing
    # OUTPUT_PATH after a slot may or may not cut it.
    for event in case["events"]:
        if isinstance(event, ClockStop) and \
                (event.crossing - OUTPUT_PATH - parameters.output_latency) % WINDOW_CROSSINGS == 0:
            raise SystemExit(f"{case['name']}: the clock stop in crossing {event.crossing} falls "
                             f"{OUTPUT_PATH} crossings after a frame slot, where the frame may or may not "
                             f"leave the pins whole")
    try:
        result = Board(parameters, TriggerPath, Readout).run(words, case["events"])
    except ValueError as error:
        raise SystemExit(f"{case['name']}: {error}")
    if result.swept_errors:
        lane, window = result.swept_errors[0]
        raise SystemExit(f"{case['name']}: lane {lane} has an error in window {window}, during its delay "
                         f"sweep, where the RTL's lock cannot be predicted ({len(result.swept_errors)} such frames)")
    constants = parameters.constants()
    windows = [ExpectedWindow(output.window, output.valid, output.trigger_sent, output.frame,
                              output.readout_sent if output.readout is not None else None, output.readout)
               for output in result.outputs]
    counters = {lane: [getattr(counter, name) for name in COUNTER_NAMES] + [bad]
                for lane, (counter, bad) in enumerate(zip(result.lane_counters + [result.fcmd_counters],
                                                          result.bad_address + [0]))}
    commands = [getattr(result.command_counters, name) for name in COMMAND_NAMES]
    accesses = [(event.crossing, event.domain, ok, value) for event, ok, value in result.accesses]
    return ExpectFile(case["name"], constants, windows, accesses, counters, commands,
                      lock_intervals(result.lock)), result


def timing():
    parameters = BoardParameters()
    return dict(eb_offset=parameters.eb_offset, frame_write=parameters.frame_write,
                output_latency=parameters.output_latency)


def describe(case, stimulus, words):
    def plain(item):
        fields = {key: value for key, value in dataclasses.asdict(item).items() if value is not None}
        return dict(type=type(item).__name__, **fields)

    description = dict(name=case["name"], seed=case["seed"], generator=GENERATOR,
                       crossings=[case["start"], case["stop"]], relock_wait=case["relock_wait"],
                       occupancy_scale=case["occupancy_scale"], traffic=case["traffic"], l1_latency=L1_LATENCY,
                       l1a_first=case["l1a_first"], l1a_every=case["l1a_every"],
                       timing=timing(), l1a_windows=stimulus.l1a_windows)
    if case.get("l1a_crossings"):
        description["l1a_crossings"] = case["l1a_crossings"]
    if case.get("bursts"):
        description["bursts"] = case["bursts"]
    description.update(train_crossings=case["train_crossings"], local_ppm=case["local_ppm"],
                       events=[plain(event) for event in case["events"]],
                       errors=[plain(error) for error in case["errors"]], hits=len(stimulus.hits),
                       front_end_drops=len(words.dropped))
    return description


def burst_peaks(case, result):
    """Peaks of the plane in each burst's pass and the passes either side.

    The peaks of a pass are the MAX_PEAKS that leave it and those counted
    as peak overflow. A burst whose pass has another count than the one its
    case names is refused.
    """
    bursts = []
    for burst in case.get("bursts", ()):
        peaks = {}
        for window in range(burst["window"] - 1, burst["window"] + 2):
            outcome = result.passes[window].result
            if not result.passes[window].valid:
                raise SystemExit(f"{case['name']}: pass {window} of a burst is not valid")
            peaks[str(window)] = len(outcome.peaks) + outcome.counters["peak_overflow"]
        if "peaks" in burst and peaks[str(burst["window"])] != burst["peaks"]:
            raise SystemExit(f"{case['name']}: the plane of pass {burst['window']} holds "
                             f"{peaks[str(burst['window'])]} peaks, the case asks for {burst['peaks']}")
        outcome = result.passes[burst["window"]].result
        following = result.passes[burst["window"] + 1].result
        bursts.append(dict(burst, plane_peaks=peaks, candidates=len(outcome.candidates),
                           peak_overflow=outcome.counters["peak_overflow"],
                           next_pass_repeats=following.counters["repeats"]))
    return bursts


def write_case(name, out_dir, stimulus_only):
    case = CASES[name]()
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    stimulus, words, stim = build(case)
    write_stim(os.path.join(folder, "stim.txt"), stim, GENERATOR)

    description = describe(case, stimulus, words)
    expect_path = os.path.join(folder, "expected.txt")
    if stimulus_only:
        description["expected"] = None
        if os.path.exists(expect_path):
            os.remove(expect_path)
    else:
        check_bus(case)
        expect, result = expected(case, words)
        expect.constants["QUIET_CYCLES"] = QUIET_CYCLES
        write_expect(expect_path, expect, GENERATOR)
        description["expected"] = "expected.txt"
        description["count_loads"] = result.count_loads
        description["valid_windows"] = len(result.valid_windows())
        if case.get("bursts"):
            description["bursts"] = burst_peaks(case, result)

    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")

    for file_name in os.listdir(folder):
        size = os.path.getsize(os.path.join(folder, file_name))
        if size > MAX_BYTES:
            raise SystemExit(f"{name}/{file_name} is {size} bytes, over {MAX_BYTES}")
    print(f"{name:20s} crossings {case['start']}..{case['stop']}  hits {len(stimulus.hits)}  "
          f"drops {len(words.dropped)}  expected {'no' if stimulus_only else 'yes'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--stimulus-only", action="store_true",
                        help="write stim.txt and case.json without expected.txt")
    args = parser.parse_args()

    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")
    for name in args.names:
        write_case(name, args.out, args.stimulus_only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
