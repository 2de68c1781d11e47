#!/usr/bin/env python3
# ----------------------------------------------------------------------
# physics_run.py  Efficiency, fakes and vote-bank figures of the model
# ----------------------------------------------------------------------
import argparse
import bisect
import json
import math
import os
import random
import sys
import time
from collections import Counter, defaultdict
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tsf.frontend import queue_hits
from tsf.generator import (HIT_EFFICIENCY, NOISE_SHARE, SECTOR_DEG, board_hits, crossing_of,
                           generate_sectors, local_cell, make_track, phi_at_radius_deg, track_wire_hits)
from tsf.geometry import FINE_DEG, KAPPA_MAX, SUPERLAYERS, WINDOW_CROSSINGS
from tsf.hitwindow import span_start
from tsf.trigger import TriggerPath

MATCH_PHI     = 24
MATCH_KAPPA   = 32
SEGMENT_NEAR  = 4
WARMUP        = 5
SECTOR_FINE   = round(SECTOR_DEG / FINE_DEG)
EDGE_DEG      = 0.625

SEEDS = {"none": 7101, 0: 7110, 1: 7111, 2: 7112, 3: 7113, 4: 7114,
         "crowded": 7120, "two_board": 7130}


# ----------------------------------------------------------------------
# Truth
# ----------------------------------------------------------------------
def own_window(track):
    return (track.t0 + 3 * WINDOW_CROSSINGS) // WINDOW_CROSSINGS


def true_fine(track, sector=0):
    phi0 = (track.phi0_deg - sector * SECTOR_DEG) / FINE_DEG + 512
    return phi0, 128 + 800 * track.kappa


def matches(candidate, track, sector=0):
    """Candidate within the match window; curvature compared inside the plane's range."""
    phi0, kappa = true_fine(track, sector)
    return (abs(candidate.phi0 - phi0) <= MATCH_PHI
            and abs(candidate.kappa - min(max(kappa, 0), 255)) <= MATCH_KAPPA)


def segment_phi(track, sl, sector=0):
    phi = phi_at_radius_deg(track.phi0_deg, track.kappa, SUPERLAYERS[sl].radius_mm)
    return None if phi is None else (phi - sector * SECTOR_DEG) / FINE_DEG


def middle_cell(track, sl, sector=0):
    geometry = SUPERLAYERS[sl]
    phi = phi_at_radius_deg(track.phi0_deg, track.kappa, geometry.layer_radius_mm(2))
    return local_cell(geometry, crossing_of(geometry, 2, phi)[0], sector)


# ----------------------------------------------------------------------
# Miss causes
# ----------------------------------------------------------------------
def segment_status(track, sl, result):
    phi = segment_phi(track, sl)
    cell = middle_cell(track, sl)
    near = [segment for segment in result.segments if segment.sl == sl
            and cell is not None and abs(segment.cell - cell) <= 1]
    if not near:
        return "no segment"
    fitted = [segment for segment in near if segment.fitted]
    if not fitted:
        return "no fit"
    close = [segment for segment in fitted if abs(segment.phi - phi) <= SEGMENT_NEAR]
    if not close:
        return "phi off by %d" % min(abs(segment.phi - phi) for segment in fitted)
    if not any(segment.accepted for segment in close):
        return "t0 %d" % close[0].t0
    if not any(segment in result.accepted for segment in close):
        return "vote bus full"
    return "ok"


def voted(track, result, dead):
    """Superlayers with an accepted segment of the track in a pass."""
    return sum(1 for sl in range(len(SUPERLAYERS)) if sl not in dead and any(
        segment.sl == sl and abs(segment.phi - segment_phi(track, sl)) <= SEGMENT_NEAR
        for segment in result.accepted))


def miss_cause(track, result, previous, dead, threshold, listed):
    states = {sl: segment_status(track, sl, result) for sl in range(len(SUPERLAYERS)) if sl not in dead}
    good = sum(1 for state in states.values() if state == "ok")
    if good < threshold:
        return "; ".join(f"SL{sl} {state}" for sl, state in states.items() if state != "ok")
    phi0, kappa = true_fine(track)
    row = min(max(round((kappa - 4) / 8), 0), 31)
    column = int(phi0) // 8
    region = [(r, b) for r in range(row - 2, row + 3) for b in range(column - 3, column + 4)]
    if not any(cell in listed for cell in region):
        return "votes dropped, no listed cell"
    near = [peak for peak in result.peaks if abs(peak.phi0 - phi0) <= 3 * MATCH_PHI
            and abs(peak.kappa - kappa) <= 3 * MATCH_KAPPA]
    if not near:
        return "no peak (peak overflow or list)"
    if previous is not None and any(matches(candidate, track) for candidate in previous.first):
        return "reported one pass early"
    return "peak outside window (nearest %+d, %+d)" % min(
        ((round(peak.phi0 - phi0), round(peak.kappa - kappa)) for peak in near),
        key=lambda pair: abs(pair[0]) + abs(pair[1]))


# ----------------------------------------------------------------------
# One configuration
# ----------------------------------------------------------------------
def index_hits(hits):
    ordered = sorted(hits, key=lambda hit: hit.true_crossing)
    return ordered, [hit.true_crossing for hit in ordered]


def span_hits(ordered, keys, window):
    start = span_start(window)
    return ordered[bisect.bisect_left(keys, start):bisect.bisect_left(keys, start + 2 * WINDOW_CROSSINGS)]


def run_config(job):
    name, seed, windows, dead, options = job
    threshold = options.get("threshold", 4)
    noise_share = options.get("noise_share", NOISE_SHARE)
    started = time.time()
    events, by_sector = generate_sectors(seed, windows * WINDOW_CROSSINGS, (0,), dead_superlayers=dead,
                                         noise_share=noise_share)
    ordered, keys = index_hits(by_sector[0])
    tracks_by_window = defaultdict(list)
    for event in events:
        for track in event.tracks:
            tracks_by_window[own_window(track)].append(track)

    listed_of = {}
    path = TriggerPath(threshold)
    totals = Counter()
    per_pass = defaultdict(list)
    found = total = fakes = reported = doubles = voted_twice = 0
    misses = []
    results = {}
    reported_by_window = {}
    for window in range(3, windows + 1):
        if window < windows:
            results[window] = path.run_pass(window, span_hits(ordered, keys, window))
            listed = path.plane.listed(window)
        own = window - 1
        if own < WARMUP or own not in results:
            continue
        result, previous, following = results[own], results.get(own - 1), results.get(own + 1)

        for key in ("fired", "kept", "accepted", "selection", "bus", "word_votes", "queue_full",
                    "window_end", "list_full", "peak_overflow", "duplicates", "repeats", "not_owned"):
            totals[key] += result.counters[key]
        per_pass["segments"].append(len(result.segments))
        per_pass["accepted"].append(len(result.accepted))
        per_pass["peaks"].append(len(result.peaks))

        for track in tracks_by_window[own]:
            if not track.in_covered_range:
                continue
            total += 1
            hits = [candidate for candidate in result.first if matches(candidate, track)]
            if hits:
                found += 1
                doubles += len(hits) > 1
                if following is not None and voted(track, following, dead) >= threshold:
                    voted_twice += 1
                continue
            misses.append(dict(window=own, t0=track.t0, phi0_deg=round(track.phi0_deg, 3),
                               kappa=round(track.kappa, 4), pt=round(track.pt, 2),
                               cause=miss_cause(track, result, previous, dead, threshold, listed_of[own])))

        reported_by_window[own] = result.candidates
        nearby = tracks_by_window[own - 1] + tracks_by_window[own] + tracks_by_window[own + 1]
        for candidate in result.candidates:
            reported += 1
            if not any(matches(candidate, track) for track in nearby):
                fakes += 1
        results.pop(own - 1, None)
        listed_of.pop(own - 1, None)
        if window < windows:
            listed_of[window] = listed

    reported_twice = 0
    for window, tracks in tracks_by_window.items():
        for track in tracks:
            if track.in_covered_range and WARMUP + 1 <= window < windows - 2:
                reports = sum(1 for near in (window - 1, window, window + 1)
                              for candidate in reported_by_window.get(near, ())
                              if matches(candidate, track))
                reported_twice += reports > 1

    def stats(values):
        return dict(mean=round(sum(values) / max(1, len(values)), 2), max=max(values, default=0))

    return dict(name=name, seed=seed, windows=windows, dead=list(dead), threshold=threshold,
                noise_share=noise_share, total=total, found=found,
                efficiency=found / max(1, total), reported=reported, fakes=fakes,
                fake_share=fakes / max(1, reported - fakes), doubles=doubles, voted_twice=voted_twice,
                reported_twice=reported_twice,
                counters=dict(totals), per_pass={key: stats(values) for key, values in per_pass.items()},
                misses=misses, seconds=round(time.time() - started, 1))


# ----------------------------------------------------------------------
# Two boards at a sector edge
# ----------------------------------------------------------------------
def edge_tracks(seed, windows, every):
    """One covered track near the sector 0/1 edge every few windows, t0 anywhere in the window."""
    rng = random.Random(seed)
    tracks = []
    for number, window in enumerate(range(WARMUP + 1, windows - 2, every)):
        phi0 = SECTOR_DEG / 2 + EDGE_DEG * (2 * rng.random() - 1)
        kappa = KAPPA_MAX * (2 * rng.random() - 1)
        t0 = span_start(window) + rng.randrange(WINDOW_CROSSINGS)
        tracks.append(make_track(10_000_000 + number, t0, phi0, kappa))
    return tracks


def shared_times(snapshot, sector):
    """Snapshot times of every wire by global cell, so two boards can be compared."""
    times = {}
    for sl, layer, cell in snapshot.wires():
        geometry = SUPERLAYERS[sl]
        global_cell = cell + sector * geometry.owned - geometry.duplicated
        times[(sl, layer, global_cell)] = tuple(snapshot.times[sl][layer][cell])
    return times


def shared_cells(sl, sector_a=0, sector_b=1):
    geometry = SUPERLAYERS[sl]
    low = sector_b * geometry.owned - geometry.duplicated
    high = sector_a * geometry.owned - geometry.duplicated + geometry.cells
    return range(low, high)


def two_board(job):
    seed, windows, every = job
    started = time.time()
    events, by_sector = generate_sectors(seed, windows * WINDOW_CROSSINGS, (0, 1))
    probes = edge_tracks(seed + 1, windows, every)
    rng = random.Random(seed + 2)
    probe_hits = {0: [], 1: []}
    for track in probes:
        wires = [(*wire, track.id) for wire in track_wire_hits(track, HIT_EFFICIENCY, rng)]
        for sector in (0, 1):
            probe_hits[sector] += board_hits(wires, sector)

    # each board queues its own lanes, so a duplicated wire waits differently on each
    sent = {}
    dropped = 0
    ages = Counter()
    for sector in (0, 1):
        queued, lost, _ = queue_hits(by_sector[sector] + probe_hits[sector], 0, windows * WINDOW_CROSSINGS)
        sent[sector] = index_hits(list(queued.values()))
        dropped += len(lost)
        ages.update(hit.send_crossing - hit.true_crossing for hit in queued.values())

    paths = {0: TriggerPath(), 1: TriggerPath()}
    reports = defaultdict(int)
    probes_by_window = defaultdict(list)
    for track in probes:
        probes_by_window[own_window(track)].append(track)
    snapshot_mismatch = 0
    compared = 0
    for window in range(3, windows):
        results = {sector: paths[sector].run_pass(window, span_hits(*sent[sector], window)) for sector in (0, 1)}
        if window < WARMUP:
            continue
        times = {sector: shared_times(results[sector].snapshot, sector) for sector in (0, 1)}
        for sl in range(len(SUPERLAYERS)):
            for layer in range(5):
                for cell in shared_cells(sl):
                    key = (sl, layer, cell)
                    compared += 1
                    if times[0].get(key) != times[1].get(key):
                        snapshot_mismatch += 1
        # a track may be reported by the pass before or after its own
        for near in (window - 1, window, window + 1):
            for track in probes_by_window[near]:
                for sector in (0, 1):
                    for candidate in results[sector].candidates:
                        if matches(candidate, track, sector):
                            reports[track.id] += 1

    once = sum(1 for track in probes if reports[track.id] == 1)
    twice = sum(1 for track in probes if reports[track.id] > 1)
    never = sum(1 for track in probes if reports[track.id] == 0)
    sent_hits = sum(ages.values())
    return dict(seed=seed, windows=windows, probes=len(probes), once=once, twice=twice, never=never,
                snapshot_wires=compared, snapshot_mismatch=snapshot_mismatch, front_end_drops=dropped,
                sent_hits=sent_hits, age_over_3=sum(n for age, n in ages.items() if age > 3) / sent_hits,
                age_over_7=sum(n for age, n in ages.items() if age > 7) / sent_hits,
                age_max=max(ages), seconds=round(time.time() - started, 1))


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def interval(found, total):
    if total == 0:
        return 0.0
    share = found / total
    return math.sqrt(share * (1 - share) / total)


def print_report(results, board, out):
    out.write("config        seed  tracks  found  efficiency      fakes  fake share  doubles  again  twice  "
              "seg/pass (max)  acc/pass (max)  queue full  window end  list full  peak ovf\n")
    for result in results:
        per_pass = result["per_pass"]
        counters = result["counters"]
        out.write(f"{result['name']:<12}  {result['seed']:4d}  {result['total']:6d}  {result['found']:5d}  "
                  f"{100 * result['efficiency']:6.2f} +- {100 * interval(result['found'], result['total']):4.2f}  "
                  f"{result['fakes']:5d}  {100 * result['fake_share']:9.2f}%  {result['doubles']:7d}  "
                  f"{result['reported_twice']:5d}  {result['voted_twice']:5d}  "
                  f"{per_pass['segments']['mean']:8.2f} ({per_pass['segments']['max']:3d})  "
                  f"{per_pass['accepted']['mean']:8.2f} ({per_pass['accepted']['max']:3d})  "
                  f"{counters['queue_full']:10d}  {counters['window_end']:10d}  {counters['list_full']:9d}  "
                  f"{counters['peak_overflow']:8d}\n")
    if board is not None:
        out.write(f"two boards    seed {board['seed']}  edge tracks {board['probes']}  once {board['once']}  "
                  f"twice {board['twice']}  never {board['never']}  snapshot wires compared "
                  f"{board['snapshot_wires']}  differing {board['snapshot_mismatch']}\n"
                  f"front end     hits {board['sent_hits']}  age over 3 {100 * board['age_over_3']:.3f}%  "
                  f"over 7 {board['age_over_7']:.2e}  largest age {board['age_max']}  "
                  f"drops {board['front_end_drops']}\n")
    for result in results:
        out.write(f"\nmisses, {result['name']} ({len(result['misses'])})\n")
        for miss in result["misses"]:
            out.write(f"  window {miss['window']:6d}  t0 {miss['t0']:7d}  phi0 {miss['phi0_deg']:8.3f} deg  "
                      f"kappa {miss['kappa']:+.4f} /m  pT {miss['pt']:6.2f} GeV  {miss['cause']}\n")


def jobs_for(windows, crowded_windows, options):
    jobs = [("none", SEEDS["none"], windows, (), dict(options))]
    for sl in range(len(SUPERLAYERS)):
        jobs.append((f"SL{sl} dead", SEEDS[sl], windows, (sl,), dict(options)))
    if crowded_windows:
        jobs.append(("crowded SL0", SEEDS["crowded"], crowded_windows, (0,), dict(options, noise_share=0.3)))
    return jobs


def main(argv=None):
    parser = argparse.ArgumentParser(description="physics run of the trigger model")
    parser.add_argument("--windows", type=int, default=40000)
    parser.add_argument("--crowded-windows", type=int, default=8000)
    parser.add_argument("--board-windows", type=int, default=8000)
    parser.add_argument("--board-every", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "trigger", "physics"))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    jobs = jobs_for(args.windows, args.crowded_windows, {})
    with Pool(args.jobs) as pool:
        board_job = pool.apply_async(two_board, ((SEEDS["two_board"], args.board_windows, args.board_every),))
        results = pool.map(run_config, jobs)
        board = board_job.get()

    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(dict(results=results, two_board=board), handle, indent=1)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        print_report(results, board, handle)
    print_report(results, board, sys.stdout)
    print(f"\nelapsed {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
