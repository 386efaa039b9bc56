#!/usr/bin/env python3
"""Hutt-BD threshold study"""

import argparse
import multiprocessing
import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hutt_model as model

MARGIN = 8
MISSED_LIMIT = 0.01
BATCH = 500


def decode_rows(rows, length):
    results = []
    for first in range(0, len(rows), BATCH):
        results += model.decode_batch(np.array(rows[first:first + BATCH]), length)
    return results


def study_cell(job):
    size_index, level, counts, seed = job
    random_count, real_count, neighbour_count = counts
    rng = random.Random(seed)
    length = model.WORKLOAD_LENGTHS[size_index]
    span = 72 * level

    # random input, uniform -31..31
    rows = [model.random_llrs(span, rng) for _ in range(random_count)]
    noise = [result["metric"] for result in decode_rows(rows, length)]

    # real DCI at magnitude 10 with 3 of every 72 signs wrong
    rows = []
    sent = []
    for _ in range(real_count):
        payload = model.random_payload(length, rng)
        rnti = rng.randrange(1 << 16)
        rows.append(model.dci_llrs(payload, rnti, level, magnitude=10, flips=rng.sample(range(span), 3 * level)))
        sent.append((payload, rnti))
    real = []
    missed = 0
    for result, (payload, rnti) in zip(decode_rows(rows, length), sent):
        if result["residue"] == rnti and result["payload"] == payload:
            real.append(result["metric"])
        else:
            missed += 1

    # boosted neighbours, every other workload size at magnitude 31
    rows = []
    for other in model.WORKLOAD_LENGTHS:
        if other != length:
            rows += [model.dci_llrs(model.random_payload(other, rng), rng.randrange(1 << 16), level, magnitude=31)
                     for _ in range(neighbour_count)]
    neighbour = [result["metric"] for result in decode_rows(rows, length)]

    return size_index, level, noise, real, missed, neighbour


def choose(noise, real, missed, neighbour):
    # switch a level off where the code cannot correct the errors or no threshold separates
    false_max = max(max(noise), max(neighbour))
    real_min = min(real) if real else 0
    if missed > MISSED_LIMIT * (missed + len(real)):
        return false_max, real_min, model.THRESHOLD_OFF, model.THRESHOLD_OFF
    if real_min - MARGIN > false_max:
        return false_max, real_min, real_min - MARGIN, real_min - MARGIN
    return false_max, real_min, model.THRESHOLD_OFF, min(model.THRESHOLD_OFF, false_max + MARGIN)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=10000, help="random candidates per size and level")
    parser.add_argument("--real", type=int, default=1000, help="real candidates per size and level")
    parser.add_argument("--neighbour", type=int, default=1000, help="candidates per neighbour size and level")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    counts = (arguments.random, arguments.real, arguments.neighbour)
    jobs = [(s, level, counts, arguments.seed * 1000 + 10 * s + level)
            for s in range(len(model.WORKLOAD_LENGTHS)) for level in model.LEVELS]
    start = time.time()

    # run every size and level
    cells = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for size_index, level, noise, real, missed, neighbour in pool.imap_unordered(study_cell, jobs):
            cells[(size_index, level)] = (noise, real, missed, neighbour)
            print(f"size {size_index} L={level}: random max {max(noise)}, neighbour max {max(neighbour)}, "
                  f"real min {min(real) if real else '-'} with {missed} missed, {time.time() - start:.0f} s",
                  flush=True)

    # print the table and the thresholds
    print()
    print(f"{'size':>4} {'A':>3} {'D':>3} {'L':>2} {'random p99.9':>12} {'random max':>10} "
          f"{'neighbour max':>13} {'real min':>8} {'missed':>6} {'threshold':>9} {'clean only':>10} "
          f"{'real passed':>11}")
    table = []
    for s, length in enumerate(model.WORKLOAD_LENGTHS):
        row = []
        for level in model.LEVELS:
            noise, real, missed, neighbour = cells[(s, level)]
            false_max, real_min, threshold, fallback = choose(noise, real, missed, neighbour)
            passed = sum(1 for metric in real if metric > fallback)
            row.append(threshold)
            print(f"{s:4d} {length:3d} {length + 16:3d} {level:2d} {np.percentile(noise, 99.9):12.0f} "
                  f"{max(noise):10d} {max(neighbour):13d} {real_min if real else '-':>8} {missed:6d} "
                  f"{threshold:9d} {fallback:10d} {passed:5d}/{len(real) + missed:<5d}")
        table.append(row)
    print()
    print("thresholds:", table)
    print(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
