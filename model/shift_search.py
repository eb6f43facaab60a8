"""Seeded search for the shift table: greedy columns without 4-cycles, fewest 6-cycles over the seeds."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import itertools
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import crd_model as model

SEEDS = range(60)


def build(seed):
    """Draw columns at random, layers 0 to 2 then layer 3 at zero, and reject any that closes a 4-cycle."""
    rng = random.Random(seed)
    columns = []
    while len(columns) < model.COLUMNS:
        candidate = [rng.randrange(model.LANES) for _ in range(model.LAYERS - 1)] + [0]
        clash = any((candidate[a] - candidate[b]) % model.LANES == (column[a] - column[b]) % model.LANES
                    for a, b in itertools.combinations(range(model.LAYERS), 2)
                    for column in columns)
        if not clash:
            columns.append(candidate)
    return np.array(columns, dtype=np.int64).T


def six_cycles(shift):
    """Closed walks l1, j1, l2, j2, l3, j3 over distinct layers and distinct columns.

    This counts every 6-cycle of the base graph six times (start layer and direction), and every
    base-graph cycle lifts to 64 cycles of the code.
    """
    columns = model.COLUMNS
    distinct = np.ones((columns, columns, columns), bool)
    j = np.arange(columns)
    distinct &= j[:, None, None] != j[None, :, None]
    distinct &= j[:, None, None] != j[None, None, :]
    distinct &= j[None, :, None] != j[None, None, :]
    total = 0
    for l1, l2, l3 in itertools.permutations(range(model.LAYERS), 3):
        first = shift[l1] - shift[l2]
        second = shift[l2] - shift[l3]
        third = shift[l3] - shift[l1]
        closed = (first[:, None, None] + second[None, :, None] + third[None, None, :]) % model.LANES == 0
        total += int((closed & distinct).sum())
    return total


def search(seeds=SEEDS):
    scores = [(six_cycles(build(seed)), seed) for seed in seeds]
    best_count, best_seed = min(scores)
    return best_seed, best_count, build(best_seed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail unless the search gives the model's table")
    arguments = parser.parse_args()

    seed, count, table = search()
    model.check_no_four_cycles(table)
    print(f"seed {seed}: {count} 6-cycles")
    for layer, row in enumerate(table):
        print(f"  layer {layer}: " + " ".join(str(int(s)) for s in row))
    if arguments.check and not np.array_equal(table, model.SHIFT):
        sys.exit("search result differs from the shift table of the model")


if __name__ == "__main__":
    main()
