#!/usr/bin/env python3
# ----------------------------------------------------------------------
# segment_study.py  Fit forms scored on stored segments
# ----------------------------------------------------------------------
import argparse
import importlib
import os
import pickle
import sys
from collections import Counter, defaultdict
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, HERE)

import physics_run  # noqa: E402
from tsf import fit, segments  # noqa: E402
from tsf.generator import generate_sectors  # noqa: E402
from tsf.geometry import SUPERLAYERS, WINDOW_CROSSINGS  # noqa: E402
from tsf.hitwindow import span_start, take_snapshot  # noqa: E402
from tsf.tables import HOURGLASS  # noqa: E402

SEGMENT_NEAR = physics_run.SEGMENT_NEAR


# ----------------------------------------------------------------------
# Stored segments
# ----------------------------------------------------------------------
def hourglass(snapshot, sl, cell):
    """Eleven (first, second) time pairs in hourglass order, None for an empty cell."""
    cells = []
    for layer in range(5):
        for offset in HOURGLASS[layer]:
            neighbour = cell + offset
            entry = snapshot.times[sl][layer].get(neighbour) if 0 <= neighbour < SUPERLAYERS[sl].cells else None
            cells.append(None if entry is None else tuple(entry))
    return tuple(cells)


def collect(job):
    seed, windows, dead = job
    events, by_sector = generate_sectors(seed, windows * WINDOW_CROSSINGS, (0,), dead_superlayers=dead)
    ordered, keys = physics_run.index_hits(by_sector[0])
    tracks_by_window = defaultdict(list)
    for event in events:
        for track in event.tracks:
            tracks_by_window[physics_run.own_window(track)].append(track)

    passes = []
    for window in range(physics_run.WARMUP, windows):
        snapshot = take_snapshot(window, physics_run.span_hits(ordered, keys, window))
        stored = []
        for sl in range(len(SUPERLAYERS)):
            fired = segments.find(snapshot, sl)
            for cell in segments.reduce(fired)[:segments.SEGMENTS_PER_SL]:
                model = segments.fit(snapshot, sl, cell, fired[cell])
                stored.append((sl, cell, fired[cell], hourglass(snapshot, sl, cell),
                               (model.fitted, model.t0, model.phi)))
        truth = []
        for track in tracks_by_window[window]:
            if not track.in_covered_range:
                continue
            lines = {}
            for sl in range(len(SUPERLAYERS)):
                if sl in dead:
                    continue
                phi = physics_run.segment_phi(track, sl)
                cell = physics_run.middle_cell(track, sl)
                if phi is not None and cell is not None:
                    lines[sl] = (phi, cell, 2 * (track.t0 - span_start(window)))
            truth.append(lines)
        passes.append((stored, truth))
    return dict(seed=seed, dead=dead, windows=windows, passes=passes)


# ----------------------------------------------------------------------
# Scoring
# ----------------------------------------------------------------------
def score(data, fit):
    """Track segments found, their failures, and accepted segments per pass."""
    counts = Counter()
    for stored, truth in data["passes"]:
        results = [(sl, cell, fit(sl, cell, glass)) for sl, cell, _, glass, _ in stored]
        for sl, cell, (fitted, t0, phi) in results:
            if fitted and -2 <= t0 <= 14:
                counts["accepted"] += 1
        for lines in truth:
            for sl, (phi_true, middle, k_true) in lines.items():
                near = [result for rsl, rcell, result in results if rsl == sl and abs(rcell - middle) <= 1]
                counts["segments"] += 1
                if not near:
                    counts["no segment"] += 1
                    continue
                fitted = [result for result in near if result[0]]
                if not fitted:
                    counts["no fit"] += 1
                    continue
                close = [result for result in fitted if abs(result[2] - phi_true) <= SEGMENT_NEAR]
                if not close:
                    counts["phi off"] += 1
                    continue
                if not any(-2 <= result[1] <= 14 for result in close):
                    counts["t0 out"] += 1
                    continue
                counts["ok"] += 1
                counts["t0 exact"] += any(result[1] == k_true for result in close)
    counts["passes"] = len(data["passes"])
    return counts


_STORED = []


def _load(store):
    sys.path.insert(0, os.getcwd())
    with open(store, "rb") as handle:
        _STORED.extend(pickle.load(handle))


def _score_job(job):
    number, form = job
    data = _STORED[number]
    if form == "model":
        stored_result = {id(segment[3]): segment[4] for stored, _ in data["passes"] for segment in stored}
        return score(data, lambda sl, cell, glass: stored_result[id(glass)])
    if form == "engine":
        return score(data, engine_form)
    module, function = form.split(":")
    return score(data, getattr(importlib.import_module(module), function))


def engine_form(sl, cell, glass):
    """The tuple fit of model/tsf/fit.py on one stored hourglass."""
    first_hit = [entry is not None and entry[0] is not None for entry in glass]
    second_hit = [entry is not None and entry[1] is not None for entry in glass]
    first_time = [entry[0] if hit else 0 for entry, hit in zip(glass, first_hit)]
    second_time = [entry[1] - 16 if hit else 0 for entry, hit in zip(glass, second_hit)]
    result = fit.engine(sl, cell, first_hit, second_hit, first_time, second_time)
    return result.fitted, result.t0, result.phi


def report(name, counts, out=sys.stdout):
    total = counts["segments"]
    out.write(f"{name:<24} segments {total:6d}  ok {100 * counts['ok'] / total:6.2f} %  "
              f"no fit {100 * counts['no fit'] / total:5.2f}  phi off {100 * counts['phi off'] / total:5.2f}  "
              f"t0 out {100 * counts['t0 out'] / total:5.2f}  t0 exact {100 * counts['t0 exact'] / total:6.2f}  "
              f"accepted/pass {counts['accepted'] / counts['passes']:5.2f}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="score fit forms on stored segments")
    parser.add_argument("--collect", action="store_true")
    parser.add_argument("--windows", type=int, default=20000)
    parser.add_argument("--store", default=os.path.join(ROOT, "build", "fit", "study.pickle"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("forms", nargs="*", help="engine, or module:function of a fit(sl, cell, hourglass) form")
    args = parser.parse_args(argv)

    if args.collect:
        jobs = [(7110, args.windows, (0,)), (7112, args.windows, (2,)), (7101, args.windows, ())]
        with Pool(args.jobs) as pool:
            stored = pool.map(collect, jobs)
        os.makedirs(os.path.dirname(args.store), exist_ok=True)
        with open(args.store, "wb") as handle:
            pickle.dump(stored, handle)

    with open(args.store, "rb") as handle:
        stored = pickle.load(handle)
    work = [(number, form) for form in ["model"] + args.forms for number in range(len(stored))]
    with Pool(args.jobs, initializer=_load, initargs=(args.store,)) as pool:
        results = pool.map(_score_job, work)
    for number, data in enumerate(stored):
        print(f"seed {data['seed']}, dead {data['dead']}, {data['windows']} windows")
        for (index, form), counts in zip(work, results):
            if index == number:
                report(form, counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
