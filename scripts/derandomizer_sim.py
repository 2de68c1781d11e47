#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derandomizer_sim.py  Derandomizer sizing under the assumed trigger rules
# ----------------------------------------------------------------------
import argparse
import bisect
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from tsf import readout as ro
from tsf.geometry import LANES, ORBIT_WINDOWS
from tsf.link import LinkHit
from tsf.readout import Readout, decode_events

ACCEPT_PROBABILITY = 8 / 400
SPAN_MEAN          = 0.5 * 16 * LANES
FIRST_WINDOW       = 8


# ----------------------------------------------------------------------
# Trigger rules and queue arithmetic
# ----------------------------------------------------------------------
def allowed(history, crossing):
    return all(len(history) < count or crossing - history[-count] >= span
               for count, span in ro.TRIGGER_RULES)


def l1a_crossing(window):
    return 8 * window + 8 + ro.L1_LATENCY


def greedy_windows(count):
    history, windows, window = [], [], FIRST_WINDOW
    while len(windows) < count:
        if allowed(history, l1a_crossing(window)):
            history.append(l1a_crossing(window))
            windows.append(window)
        window += 1
    return windows


def queue(crossings, sizes):
    """Event start and end, builder lag, and the most events and rows held, as the model counts them."""
    last_end, build_end = None, None
    schedule, build_lag, build_start_lag = [], 0, 0
    for crossing, rows in zip(crossings, sizes):
        start = crossing + ro.READOUT_DELAY if last_end is None else max(crossing + ro.READOUT_DELAY,
                                                                          last_end + 2)
        last_end = start + rows - 1
        schedule.append((crossing, start, last_end, rows))

        build_start = crossing + 1 if build_end is None else max(crossing + 1, build_end)
        build_end = build_start + ro.BUILD_CROSSINGS
        build_lag = max(build_lag, build_end - crossing)
        build_start_lag = max(build_start_lag, build_start - crossing)

    changes = []
    for crossing, start, end, rows in schedule:
        changes += [(crossing, 1, rows), (end + 1, -1, -rows)]
    changes.sort(key=lambda change: (change[0], change[1]))
    events = held_rows = max_events = max_rows = 0
    for _, delta, rows in changes:
        events += delta
        held_rows += rows
        max_events = max(max_events, events)
        max_rows = max(max_rows, held_rows)
    wait = max(start - crossing for crossing, start, _, _ in schedule)
    return dict(schedule=schedule, max_events=max_events, max_rows=max_rows,
                build_lag=build_lag, build_start_lag=build_start_lag, wait=wait)


# ----------------------------------------------------------------------
# Traffic for the model runs
# ----------------------------------------------------------------------
def poisson_small(rng, mean):
    limit, count, product = math.exp(-mean), 0, rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def poisson_table(mean):
    cumulative, total = [], 0.0
    for count in range(int(mean + 20 * math.sqrt(mean)) + 1):
        total += math.exp(count * math.log(mean) - mean - math.lgamma(count + 1))
        cumulative.append(total)
    return cumulative


def queued_window(rng, queues, window, occupancy=0.5):
    hits = []
    for crossing in range(8 * window, 8 * window + 8):
        for lane in range(LANES):
            lane_queue = queues[lane]
            for _ in range(poisson_small(rng, occupancy)):
                lane_queue.append((rng.randrange(60), rng.randrange(2), crossing))
            while lane_queue and crossing - lane_queue[0][2] > 15:
                lane_queue.pop(0)
            if lane_queue:
                address, fine, true_crossing = lane_queue.pop(0)
                hits.append(LinkHit(lane, address, true_crossing, fine, crossing))
    return hits


def saturated_window(window):
    return [LinkHit(lane, (crossing + lane) % 60, crossing, crossing & 1, crossing)
            for crossing in range(8 * window, 8 * window + 8) for lane in range(LANES)]


def full_candidates(window):
    return [(window * 16 + index) & 0xFFFFFF for index in range(ro.MAX_CANDIDATES)]


def run_model(windows_to_run, l1a_windows, window_hits, tag_error=None):
    readout = Readout()
    l1as = {l1a_crossing(window): (window % ORBIT_WINDOWS) & 0x7F for window in l1a_windows}
    payloads, all_hits = [], []
    for crossing in range(8 * windows_to_run):
        tag = l1as.get(crossing)
        payloads.append(readout.step(crossing, l1a=int(tag is not None), tag=tag or 0))
        if crossing % 8 == 7:
            hits = window_hits(crossing // 8)
            all_hits += hits
            readout.window(crossing // 8, full_candidates(crossing // 8), hits)
    return readout, decode_events(payloads), all_hits


def expected_hits(all_hits, window):
    first = 8 * window - 24
    chosen = sorted((hit for hit in all_hits if first <= hit.true_crossing < first + 16),
                    key=lambda hit: (hit.receive_crossing, hit.lane))
    return [(hit.lane, hit.address, hit.true_crossing - first, hit.fine) for hit in chosen]


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def worst_case(failures):
    windows = greedy_windows(40)
    crossings = [l1a_crossing(window) for window in windows]
    analytic = queue(crossings, [ro.MAX_ROWS] * len(windows))

    last = analytic["schedule"][-1][2]
    readout, events, _ = run_model(last // 8 + 2, windows, saturated_window)
    counters = readout.counters
    starts = [start for _, start, _, _ in analytic["schedule"]]
    if [event.start for event in events] != starts:
        failures.append("worst case: model event starts differ from the queue arithmetic")
    if counters.max_events != analytic["max_events"] or counters.max_rows != analytic["max_rows"]:
        failures.append("worst case: model occupancy differs from the queue arithmetic")
    if counters.overflows or counters.rule_violations or len(events) != len(windows):
        failures.append("worst case: events lost or flagged")
    if analytic["max_events"] > ro.DERANDOMIZER_EVENTS:
        failures.append("worst case: derandomizer overflow")
    if analytic["build_lag"] > ro.READOUT_DELAY:
        failures.append("worst case: builder still busy when the header is due")

    print("Worst case: greedy accepts under the rules, every event at the maximum size")
    print(f"  accepts                       {len(windows)}")
    print(f"  first accepted windows        {windows[:8]}")
    print(f"  most events held              {counters.max_events} of {ro.DERANDOMIZER_EVENTS}")
    print(f"  most rows held                {counters.max_rows} of {ro.DERANDOMIZER_EVENTS * ro.MAX_ROWS}")
    print(f"  longest wait to header        {analytic['wait']} crossings")
    print(f"  builder lag (end, start)      {analytic['build_lag']}, {analytic['build_start_lag']} crossings")
    print(f"  model events                  {len(events)}, overflows {counters.overflows}, "
          f"truncations {counters.truncations}")
    return analytic


def adversarial(failures, worst, seeds):
    largest = dict(max_events=0, max_rows=0, build_lag=0, build_start_lag=0)
    for seed in seeds:
        rng = random.Random(seed)
        probability = (0.25, 0.5, 0.75, 1.0)[seed % 4]
        history, window = [], FIRST_WINDOW
        while len(history) < 400:
            crossing = l1a_crossing(window)
            if allowed(history, crossing) and rng.random() < probability:
                history.append(crossing)
            window += 1
        result = queue(history, [ro.MAX_ROWS] * len(history))
        for key in largest:
            largest[key] = max(largest[key], result[key])
    for key in largest:
        if largest[key] > worst[key]:
            failures.append(f"adversarial: {key} {largest[key]} exceeds the greedy case {worst[key]}")
    print(f"Random sequences under the rules, maximum-size events, seeds {seeds.start} to {seeds.stop - 1}")
    print(f"  most events held              {largest['max_events']}")
    print(f"  most rows held                {largest['max_rows']}")
    print(f"  builder lag (end, start)      {largest['build_lag']}, {largest['build_start_lag']} crossings")


def long_run(failures, windows, seed):
    rng = random.Random(seed)
    table = poisson_table(SPAN_MEAN / 2)
    per_window = {}

    def window_hits(window):
        if window not in per_window:
            per_window[window] = bisect.bisect_left(table, rng.random())
        return per_window[window]

    history, sizes, offered, truncated, found_total = [], [], 0, 0, 0
    window = FIRST_WINDOW
    log_miss = math.log(1 - ACCEPT_PROBABILITY)
    while True:
        window += 1 + int(math.log(1 - rng.random()) / log_miss)
        if window >= windows:
            break
        offered += 1
        crossing = l1a_crossing(window)
        if not allowed(history, crossing):
            continue
        history.append(crossing)
        found = window_hits(window - 3) + window_hits(window - 2)
        found_total += found
        truncated += found > ro.MAX_HITS
        sizes.append(ro.event_rows(ro.MAX_CANDIDATES, min(found, ro.MAX_HITS)))
        for old in [key for key in per_window if key < window - 3]:
            del per_window[old]

    result = queue(history, sizes)
    busy = sum(sizes) + len(sizes)
    if result["max_events"] > ro.DERANDOMIZER_EVENTS or truncated:
        failures.append("long run: derandomizer overflow or truncation")
    print(f"Long run at ten times mean occupancy, seed {seed}, {windows} windows ({8 * windows} crossings)")
    print(f"  accepts offered, kept         {offered}, {len(history)}")
    print(f"  vetoed by the rules           {100 * (offered - len(history)) / offered:.2f} %")
    print(f"  mean hits per span            {found_total / len(history):.1f}")
    print(f"  mean event rows               {sum(sizes) / len(sizes):.1f}, largest {max(sizes)}")
    print(f"  lane occupancy                {100 * busy / (8 * windows):.1f} %")
    print(f"  most events held              {result['max_events']}")
    print(f"  most rows held                {result['max_rows']}")
    print(f"  longest wait to header        {result['wait']} crossings")
    print(f"  truncated events              {truncated}")


def model_run(failures, windows, seed):
    rng = random.Random(seed)
    queues = [[] for _ in range(LANES)]
    history, accepted = [], []
    for window in range(FIRST_WINDOW, windows - 60):
        crossing = l1a_crossing(window)
        if rng.random() < ACCEPT_PROBABILITY and allowed(history, crossing):
            history.append(crossing)
            accepted.append(window)

    readout, events, all_hits = run_model(windows, accepted, lambda window: queued_window(rng, queues, window))
    wrong = 0
    for event, window in zip(events, accepted):
        expected = expected_hits(all_hits, window)
        if (event.window != window % ORBIT_WINDOWS or event.flags or event.found != len(expected)
                or event.hits != expected or event.candidates != full_candidates(window)):
            wrong += 1
    if len(events) != len(accepted) or wrong or readout.counters.overflows:
        failures.append(f"model run: {len(accepted)} accepts, {len(events)} events, {wrong} wrong")
    sizes = [event.found for event in events]
    print(f"Model run at ten times mean occupancy, seed {seed}, {windows} windows")
    print(f"  events decoded and compared   {len(events)} of {len(accepted)}, {wrong} differ")
    print(f"  hits per span                 mean {sum(sizes) / len(sizes):.1f}, "
          f"range {min(sizes)} to {max(sizes)}")
    print(f"  most events held              {readout.counters.max_events}")


def main():
    parser = argparse.ArgumentParser(description="Derandomizer sizing under the assumed trigger rules")
    parser.add_argument("--windows", type=int, default=25_000_000, help="windows in the long run")
    parser.add_argument("--model-windows", type=int, default=15_000, help="windows in the model run")
    parser.add_argument("--seeds", type=int, default=400, help="random rule-compliant sequences")
    parser.add_argument("--derandomizer-events", type=int, default=ro.DERANDOMIZER_EVENTS,
                        help="derandomizer slots to try instead of the specified ones")
    arguments = parser.parse_args()
    ro.DERANDOMIZER_EVENTS = arguments.derandomizer_events

    failures = []
    worst = worst_case(failures)
    adversarial(failures, worst, range(1, arguments.seeds + 1))
    long_run(failures, arguments.windows, seed=2026)
    model_run(failures, arguments.model_windows, seed=7)

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
