#!/usr/bin/env python3
"""Hutt-BD wrap-window sweep"""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hutt_model as model

WINDOWS = (24, 32, 48, 64)
LENGTHS = range(model.MIN_LENGTH, model.MAX_LENGTH + 1)


def ranges(values):
    values = sorted(values)
    if not values:
        return "none"
    parts = []
    first = last = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == last + 1:
            last = value
            continue
        parts.append(f"{first}" if first == last else f"{first}-{last}")
        if value is not None:
            first = last = value
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=20, help="candidates per length and level")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    start = time.time()

    # draw one payload and RNTI per length and trial
    cases = {length: [(model.random_payload(length, rng), rng.randrange(1 << 16))
                      for _ in range(arguments.trials)]
             for length in LENGTHS}

    # decode every case at every window
    failures = {}
    for wrap in WINDOWS:
        for level in model.LEVELS:
            failing = set()
            for length in LENGTHS:
                rows = [model.dci_llrs(payload, rnti, level, magnitude=10) for payload, rnti in cases[length]]
                results = model.decode_batch(rows, length, wrap)
                for (payload, rnti), result in zip(cases[length], results):
                    if result["residue"] != rnti or result["payload"] != payload:
                        failing.add(length)
            failures[(wrap, level)] = failing
            print(f"W={wrap:2d} L={level}: {len(failing):3d} lengths fail, {time.time() - start:5.1f} s",
                  flush=True)

    # print failing payload lengths
    print()
    print("Failing payload lengths A (D = A + 16)")
    for wrap in WINDOWS:
        for level in model.LEVELS:
            failing = failures[(wrap, level)]
            print(f"  W={wrap:2d} L={level}: A {ranges(failing)}")

    # check the known level-1 result at W = 24
    expected = {length for length in LENGTHS if length + 16 >= 68}
    observed = failures[(24, 1)]
    if observed == expected:
        print("W=24 L=1 fails exactly from D=68 (A=52) on: reproduced")
    else:
        first = min(observed) + 16 if observed else None
        print(f"W=24 L=1 does not fail exactly from D=68 on: first failing D is {first}, "
              f"missing {ranges(expected - observed)}, extra {ranges(observed - expected)}")


if __name__ == "__main__":
    main()
