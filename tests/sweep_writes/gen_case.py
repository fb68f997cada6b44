# ============================================================
# gen_case.py
# Case with port-B writes between credit reads
# ============================================================

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import clu_model as model
import gen_cases
from clu_model import Cell
from gen_cases import Case, write_case

NAME = "sweep_writes"
SEED = 4242

# Event 1 starts this many idle cycles after the last beat of event 0, so
# that its loading covers event 0's credit sweep.
SWEEP_GAP = 380


def rows_of_lane_one(rng):
    """Four cells in every own bin of rows 2 and 3 in every slice, the bins
    that lane 1 sweeps, with a shower so that every slice has seeds."""
    cells = []
    for slice_number in range(model.PARTITIONS):
        centre_x = 96 * slice_number + 48
        for column in range(6 * slice_number, 6 * slice_number + 6):
            for row in (2, 3):
                for slot in range(model.SLOTS):
                    x = 16 * column + rng.randint(0, 15)
                    y = 64 * row + rng.randint(0, 63)
                    energy = max(4000 - 40 * abs(x - centre_x) - 8 * abs(y - 192), 0) + rng.randint(1, 90)
                    cells.append(Cell(min(energy, 4095), x, y))
    return cells


def inner_cells(rng, slice_number):
    """Four cells in every bin of local columns 2 to 5, so that no cell
    makes a halo copy and every beat of two of them writes both channels
    of one partition."""
    cells = []
    for column in range(6 * slice_number + 1, 6 * slice_number + 5):
        for row in range(model.ROWS):
            for slot in range(model.SLOTS):
                cells.append(Cell(rng.randint(1, 4095), 16 * column + rng.randint(0, 15),
                                  64 * row + rng.randint(0, 63)))
    rng.shuffle(cells)
    return cells


def build():
    rng = random.Random(SEED)
    case = Case(NAME)
    case.add_cells(rows_of_lane_one(rng))

    # Beats alternate between slices 1 and 3, both records in one slice,
    # so each of those partitions writes both channels every second cycle.
    first = inner_cells(rng, 1)
    second = inner_cells(rng, 3)
    cells = []
    for index in range(0, len(first), 2):
        cells += first[index:index + 2] + second[index:index + 2]
    case.add_cells(cells, gap=SWEEP_GAP)

    case.add_cells(rows_of_lane_one(rng), gap=20)
    return case


if __name__ == "__main__":
    gen_cases.GENERATOR = "tests/sweep_writes/gen_case.py"
    case = build()
    results = write_case(case)
    for result in results:
        print(f"event {result.event_number}: {len(result.cells)} cells, {len(result.clusters)} clusters, "
              f"{result.dropped_full} dropped for a full bin")
