#!/usr/bin/env python3
# ----------------------------------------------------------------------
# queue_figures.py  Front-end queue delays at ten times occupancy
# ----------------------------------------------------------------------
import argparse
import bisect
import math
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from tsf.frontend import MAX_AGE, LaneQueue

THRESHOLDS = (3, 7, 15)


class Arrival:
    __slots__ = ("true_crossing",)

    def __init__(self, crossing):
        self.true_crossing = crossing


def poisson_table(mean):
    table = []
    total = 0.0
    for count in range(40):
        total += math.exp(-mean) * mean ** count / math.factorial(count)
        table.append(total)
    return table


# ----------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------
def model_run(seed, lanes, crossings, mean):
    rng = random.Random(seed)
    table = poisson_table(mean)
    ages = [0] * (MAX_AGE + 1)
    hits = dropped = 0
    for _ in range(lanes):
        queue = LaneQueue()
        for crossing in range(crossings):
            count = bisect.bisect_right(table, rng.random())
            hits += count
            sent = queue.step(crossing, [Arrival(crossing) for _ in range(count)])
            if sent is not None:
                ages[crossing - sent.true_crossing] += 1
        dropped += len(queue.dropped)
    return hits, ages, dropped


# ----------------------------------------------------------------------
# Exact discrete-time chain
# ----------------------------------------------------------------------
def exact_tail(mean, size=200):
    """P(age > n) for a random hit, from the stationary backlog of the queue."""
    arrivals = [math.exp(-mean) * mean ** count / math.factorial(count) for count in range(40)]
    backlog = [1.0] + [0.0] * (size - 1)
    for _ in range(5000):
        following = [0.0] * size
        for level, weight in enumerate(backlog):
            if weight < 1e-300:
                continue
            for count, chance in enumerate(arrivals):
                following[min(max(level + count - 1, 0), size - 1)] += weight * chance
        backlog = following

    # hits ahead in the same crossing: uniform position among Poisson others
    ahead = [0.0] * 40
    for others, chance in enumerate(arrivals):
        for position in range(others + 1):
            ahead[position] += chance / (others + 1)

    age = [0.0] * (size + 40)
    for level, weight in enumerate(backlog):
        for position, chance in enumerate(ahead):
            age[level + position] += weight * chance
    return {threshold: sum(age[threshold + 1:]) for threshold in THRESHOLDS}


# ----------------------------------------------------------------------
# Long run: vectorized backlog, excursions past MAX_AGE replayed in the model
# ----------------------------------------------------------------------
def replay(counts, first, peak):
    """Model queue with drops from an empty queue at first until it empties after peak."""
    queue = LaneQueue()
    position = first
    while position < len(counts):
        queue.step(position, [Arrival(position) for _ in range(int(counts[position]))])
        position += 1
        if position > peak and not queue.waiting:
            return len(queue.dropped), position
    raise RuntimeError("excursion runs past the end of the chunk")


def long_run_lane(task):
    import numpy

    seed, lane, crossings, mean, chunk = task
    generator = numpy.random.default_rng([seed, lane])
    keep = 4096
    tail_counts = numpy.zeros(0, dtype=numpy.int64)
    tail_before = numpy.zeros(0, dtype=numpy.int64)
    backlog_in = 0
    hits = dropped = done = 0
    over = [0] * len(THRESHOLDS)
    for base in range(0, crossings, chunk):
        counts = generator.poisson(mean, min(chunk, crossings - base)).astype(numpy.int64)
        hits += int(counts.sum())

        # backlog left after each crossing, and the one its hits find
        steps = numpy.cumsum(counts - 1)
        backlog = steps - numpy.minimum(numpy.minimum.accumulate(steps), -backlog_in)
        before = numpy.concatenate(([backlog_in], backlog[:-1]))
        for index, threshold in enumerate(THRESHOLDS):
            free = numpy.maximum(threshold + 1 - before, 0)
            over[index] += int(numpy.maximum(counts - free, 0).sum())

        # Both queues agree from any crossing that finds the queue empty, so
        # each excursion past MAX_AGE is replayed in the model from there.
        joined_counts = numpy.concatenate((tail_counts, counts))
        joined_before = numpy.concatenate((tail_before, before))
        offset = base - len(tail_counts)
        for peak in numpy.nonzero(joined_before + joined_counts - 1 > MAX_AGE)[0]:
            if peak + offset < max(done, base):
                continue
            empty = numpy.nonzero(joined_before[:peak + 1] == 0)[0]
            if not len(empty):
                raise RuntimeError("no empty queue before an excursion")
            first = max(int(empty[-1]), done - offset)
            lost, end = replay(joined_counts, first, int(peak))
            dropped += lost
            done = end + offset

        tail_counts = counts[-keep:]
        tail_before = before[-keep:]
        backlog_in = int(backlog[-1])
    return hits, over, dropped


def long_run(seed, lanes, crossings, mean, workers):
    tasks = [(seed, lane, crossings, mean, 1 << 22) for lane in range(lanes)]
    with Pool(workers) as pool:
        results = pool.map(long_run_lane, tasks)
    hits = sum(result[0] for result in results)
    over = [sum(result[1][index] for result in results) for index in range(len(THRESHOLDS))]
    dropped = sum(result[2] for result in results)
    return hits, over, dropped


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mean", type=float, default=0.5)
    parser.add_argument("--lanes", type=int, default=24)
    parser.add_argument("--crossings", type=int, default=1 << 20)
    parser.add_argument("--long-lanes", type=int, default=0)
    parser.add_argument("--long-crossings", type=int, default=1 << 30)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    exact = exact_tail(args.mean)
    hits, ages, dropped = model_run(args.seed, args.lanes, args.crossings, args.mean)
    print(f"model run   seed {args.seed}, {args.lanes} lanes x {args.crossings} crossings, "
          f"mean {args.mean}, {hits} hits")
    sent = sum(ages)
    for threshold in THRESHOLDS:
        waited = sum(ages[threshold + 1:]) + (dropped if threshold == MAX_AGE else 0)
        print(f"  age > {threshold:2d}   {waited:9d}   {waited / hits:.3e}   exact {exact[threshold]:.3e}")
    print(f"  dropped    {dropped:9d}   sent {sent}")

    if args.long_lanes:
        hits, over, dropped = long_run(args.seed, args.long_lanes, args.long_crossings, args.mean,
                                       args.workers)
        print(f"long run    seed {args.seed}, {args.long_lanes} lanes x {args.long_crossings} crossings, "
              f"{hits} hits")
        for threshold, count in zip(THRESHOLDS, over):
            print(f"  age > {threshold:2d}   {count:12d}   {count / hits:.3e}   exact {exact[threshold]:.3e}")
        print(f"  dropped    {dropped:12d}   {dropped / hits:.3e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
