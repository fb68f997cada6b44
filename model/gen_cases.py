# ============================================================
# gen_cases.py
# Bench stimulus and expected cluster records
# ============================================================

import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import clu_model as model
from clu_model import Cell

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR       = "model/gen_cases.py"
MAX_IDLE        = 0xFFFE
X_HIGH          = model.X_LIMIT - 1
Y_HIGH          = 511


# ============================================================
# Cell sources
# ============================================================

def clamp(value, low, high):
    return min(max(value, low), high)


def bin_centre_x(column):
    return 16 * column + 8


def bin_centre_y(row):
    return 64 * row + 32


def shower(rng, centre_x, centre_y, peak, count, spread_x=5.0, spread_y=20.0):
    cells = []
    for _ in range(count):
        x = clamp(round(rng.gauss(centre_x, spread_x)), 0, X_HIGH)
        y = clamp(round(rng.gauss(centre_y, spread_y)), 0, Y_HIGH)
        exponent = ((x - centre_x) / spread_x) ** 2 + ((y - centre_y) / spread_y) ** 2
        energy = round(peak * math.exp(-0.5 * exponent)) + rng.randint(0, 8)
        cells.append(Cell(clamp(energy, 0, 4095), x, y))
    return cells


def noise(rng, count):
    return [Cell(rng.randint(0, 40), rng.randint(0, X_HIGH), rng.randint(0, Y_HIGH))
            for _ in range(count)]


def out_of_range(rng, count):
    return [Cell(rng.randint(0, 4095), rng.randint(model.X_LIMIT, 511), rng.randint(0, Y_HIGH))
            for _ in range(count)]


def random_showers(rng, shower_count):
    cells = []
    for _ in range(shower_count):
        centre_x = rng.uniform(0, X_HIGH)
        centre_y = rng.uniform(0, Y_HIGH)
        peak = rng.randint(300, 4000)
        cells += shower(rng, centre_x, centre_y, peak, rng.randint(15, 80),
                        spread_x=rng.uniform(3.0, 8.0), spread_y=rng.uniform(12.0, 32.0))
    return cells


def shower_event(rng, cell_count, shower_low=2, shower_high=10, range_fraction=0.0):
    cells = random_showers(rng, rng.randint(shower_low, shower_high))[:cell_count]
    outside = round(range_fraction * cell_count)
    cells += out_of_range(rng, outside)
    cells += noise(rng, max(cell_count - len(cells), 0))
    cells = cells[:cell_count]
    rng.shuffle(cells)
    return cells


# ============================================================
# Records and beats
# ============================================================

def event_records(cells, rng=None, bubble_chance=0.0, empty_last_chance=0.0):
    """Records of one event, with optional bubbles (valid = 0, last = 0)
    and an optional empty last record."""
    records = []
    for cell in cells:
        while rng is not None and rng.random() < bubble_chance:
            records.append(model.empty_record())
        records.append(model.cell_record(cell))

    if not records or (rng is not None and rng.random() < empty_last_chance):
        records.append(model.empty_record(last=True))
    else:
        records[-1] |= 1 << 31
    return records


def junk_record(rng):
    return rng.getrandbits(32)


def frame_records(records, filler=0):
    """Beats of one event. The filler is record 1 of a beat whose record 0
    ends the event, and the link ignores it."""
    if len(records) % 2:
        records = records + [filler]
    return [model.pack_beat(records[i], records[i + 1]) for i in range(0, len(records), 2)]


# ============================================================
# Case assembly
# ============================================================

class Case:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.checks = []

    def add_event(self, records, gap=0, inner_gap=None, filler=0):
        for number, beat in enumerate(frame_records(records, filler)):
            idle = gap if number == 0 else (inner_gap() if inner_gap else 0)
            self.lines.append((clamp(idle, 0, MAX_IDLE), beat))

    def add_cells(self, cells, gap=0, filler=0):
        self.add_event(event_records(cells), gap=gap, filler=filler)

    def expect(self, event_number, check):
        self.checks.append((event_number, check))

    def results(self):
        events, partial = model.parse_beats([beat for _, beat in self.lines])
        if partial is not None:
            raise AssertionError(f"{self.name}: the beats end inside an event")
        return [model.model_event(cells, number) for number, cells in enumerate(events)]


def add_random_traffic(case, rng, event_count, size_low, size_high, gap_high,
                       inner_gap_chance, empty_chance=0.0, range_fraction=0.0,
                       bubble_chance=0.0, empty_last_chance=0.0, junk_chance=0.0):
    def inner_gap():
        return rng.randint(1, 8) if rng.random() < inner_gap_chance else 0

    for _ in range(event_count):
        size = 0 if rng.random() < empty_chance else rng.randint(size_low, size_high)
        cells = shower_event(rng, size, range_fraction=range_fraction)
        records = event_records(cells, rng, bubble_chance, empty_last_chance)
        filler = junk_record(rng) if rng.random() < junk_chance else 0
        case.add_event(records, gap=rng.randint(0, gap_high), inner_gap=inner_gap, filler=filler)


# ============================================================
# Beat checks
# ============================================================

def beat_straddles_edge(beat):
    first, second = (model.unpack_record(word) for word in model.unpack_beat(beat))
    if not (first.valid and second.valid) or first.last:
        return False
    first_column = model.bin_column(first.x)
    second_column = model.bin_column(second.x)
    return (second_column == first_column + 1
            and model.slice_of(second_column) == model.slice_of(first_column) + 1)


def beat_in_one_bin(beat):
    first, second = (model.unpack_record(word) for word in model.unpack_beat(beat))
    if not (first.valid and second.valid) or first.last:
        return False
    if max(first.x, second.x) >= model.X_LIMIT:
        return False
    return (model.bin_column(first.x), model.bin_row(first.y)) == \
           (model.bin_column(second.x), model.bin_row(second.y))


# ============================================================
# Smoke
# ============================================================

def smoke_case():
    rng = random.Random(101)
    case = Case("smoke")
    case.add_cells(shower(rng, 40, 100, 2000, 12) + shower(rng, 300, 400, 1500, 10), gap=4)
    case.add_cells(shower(rng, 200, 250, 3000, 15), gap=30)
    cells = shower(rng, 60, 450, 1200, 8) + shower(rng, 170, 60, 2500, 9) + noise(rng, 6)
    rng.shuffle(cells)
    case.add_event(event_records(cells), gap=12, inner_gap=lambda: 2, filler=junk_record(rng))
    return case


# ============================================================
# Workload
# ============================================================

def slice_ordered_cells(rng, slice_counts):
    """Every own bin filled to four slots, the rest of each slice's share
    dropped for full bins, slices in order and columns ascending."""
    cells = []
    for slice_number, count in enumerate(slice_counts):
        first_column = model.SLICE_COLUMNS * slice_number
        showers = []
        for _ in range(rng.randint(1, 3)):
            showers.append((rng.uniform(16 * first_column, 16 * first_column + 95),
                            rng.uniform(0, Y_HIGH), rng.randint(800, 4000)))

        def energy_at(x, y):
            total = rng.randint(0, 30)
            for centre_x, centre_y, peak in showers:
                exponent = ((x - centre_x) / 6.0) ** 2 + ((y - centre_y) / 24.0) ** 2
                total += peak * math.exp(-0.5 * exponent)
            return clamp(round(total), 0, 4095)

        slice_cells = []
        for column in range(first_column, first_column + model.SLICE_COLUMNS):
            for row in range(model.ROWS):
                for _ in range(model.SLOTS):
                    x = 16 * column + rng.randrange(16)
                    y = 64 * row + rng.randrange(64)
                    slice_cells.append(Cell(energy_at(x, y), x, y))

        for _ in range(count - len(slice_cells)):
            centre_x, centre_y, _ = rng.choice(showers)
            x = clamp(round(rng.gauss(centre_x, 8.0)), 16 * first_column, 16 * first_column + 95)
            y = clamp(round(rng.gauss(centre_y, 32.0)), 0, Y_HIGH)
            slice_cells.append(Cell(energy_at(x, y), x, y))

        rng.shuffle(slice_cells)
        slice_cells.sort(key=lambda cell: model.bin_column(cell.x))
        cells += slice_cells
    return cells


def slice_zero_cells():
    """Lone cells that give mode 4 in slice 1 and mode 8 in slice 2, and
    zero-energy cells of slice 0 in rows 0, 1 and 5. The cell of row 5
    is at squared distances from the two modes that agree above bit 2
    and differ in bit 2, and it goes to mode 8."""
    heavy = [Cell(900, 170, 10), Cell(800, 205, 340)]
    near = [Cell(0, 20, 10), Cell(0, 70, 100)]
    probes = [Cell(0, 82, 354)]
    return heavy + near + probes, near, probes


def check_slice_zero(near, probes):
    def check(result):
        assert [mode.index for mode in result.merged] == [4, 8], f"merged modes {result.merged}"
        modes = {mode.index: mode for mode in result.merged}
        stored = [placement for placement in result.placements if placement.outcome == model.STORED]
        for placement in stored:
            if model.slice_of(placement.column) == 0:
                assert placement.cell.energy == 0, f"{placement.cell} has energy"
                assert model.bin_row(placement.cell.y) in (0, 1, 5), f"{placement.cell} in another row"
        for cell in near:
            assert model.nearest_mode(cell, result.merged) == 4, f"{cell} not credited to mode 4"
        for cell in probes:
            first = model.squared_distance(cell, modes[4].x, modes[4].y)
            second = model.squared_distance(cell, modes[8].x, modes[8].y)
            assert first >> 3 == second >> 3 and (first ^ second) & 4, f"{cell} at {first} and {second}"
            assert model.nearest_mode(cell, result.merged) == 8, f"{cell} not credited to mode 8"
    return check


def workload_case():
    rng = random.Random(202)
    case = Case("workload")

    # Slice 0 keeps no mode and holds cells only in some rows, ahead of
    # the full events so that the full-load window stays on event 5.
    cells, near, probes = slice_zero_cells()
    case.add_cells(cells)
    case.expect(0, check_slice_zero(near, probes))

    # Odd slice shares put the last cell of one slice and the first of the
    # next into one beat, both in edge columns. None is a random-order event.
    event_orders = [(255, 257, 255, 257), None, (256, 255, 257, 256), None,
                    (255, 256, 256, 257), None, (257, 255, 256, 256), None, None]
    for slice_counts in event_orders:
        if slice_counts:
            cells = slice_ordered_cells(rng, slice_counts)
        else:
            cells = shower_event(rng, 1024, shower_low=6, shower_high=14)
        case.add_cells(cells)

    straddles = sum(beat_straddles_edge(beat) for _, beat in case.lines)
    assert straddles >= 3, f"workload has {straddles} beats across a slice edge"
    return case


# ============================================================
# Random and back-pressure
# ============================================================

def random_case():
    rng = random.Random(303)
    case = Case("random")
    add_random_traffic(case, rng, 20, 1, 1024, gap_high=120, inner_gap_chance=0.05,
                       empty_chance=0.15, range_fraction=0.02, bubble_chance=0.02,
                       empty_last_chance=0.2, junk_chance=0.5)

    # Empty event carried by record 1 after a bubble
    case.add_event([model.empty_record(), model.empty_record(last=True)], gap=3)
    return case


def backpressure_case():
    rng = random.Random(404)
    case = Case("backpressure")
    add_random_traffic(case, rng, 10, 1, 1024, gap_high=40, inner_gap_chance=0.02,
                       empty_chance=0.1, range_fraction=0.02, bubble_chance=0.01,
                       empty_last_chance=0.1, junk_chance=0.5)
    return case


# ============================================================
# Full bins and out-of-range cells
# ============================================================

def fullbins_case():
    rng = random.Random(505)
    case = Case("fullbins")

    # Five to eight cells a bin, pairs in one beat, out-of-range cells between
    cells = []
    for overfill, (column, row) in zip((5, 6, 7, 8), ((2, 1), (9, 4), (14, 6), (21, 2))):
        for _ in range(overfill):
            x = 16 * column + rng.randrange(16)
            y = 64 * row + rng.randrange(64)
            cells.append(Cell(rng.randint(200, 3000), x, y))
    cells[10:10] = out_of_range(rng, 2)
    cells[20:20] = [Cell(4095, 384, 100), Cell(4095, 511, 511)]
    cells += noise(rng, 20)
    case.add_cells(cells)
    assert sum(beat_in_one_bin(beat) for _, beat in case.lines) >= 4, "too few beats into one bin"

    # Dropped energy ranks the coarse bin, stored energy places the seed
    cells = [Cell(10, 100 + i, 70 + i) for i in range(4)]
    cells += [Cell(4000, 104 + i, 80 + i) for i in range(4)]
    cells += [Cell(50, 120, 90)]
    cells += shower(rng, 168, 200, 1500, 8)
    case.add_cells(cells, gap=5)
    case.expect(1, check_seed_at_lower_bin)

    # Every cell out of range
    case.add_cells(out_of_range(rng, 9), gap=5)

    # Overfilled edge bins, stored in two memories
    cells = [Cell(rng.randint(100, 2000), 96 + rng.randrange(16), 300 + i) for i in range(6)]
    cells += [Cell(rng.randint(100, 2000), 80 + rng.randrange(16), 310 + i) for i in range(6)]
    cells += [Cell(rng.randint(100, 2000), 287 - rng.randrange(16), 40 + i) for i in range(6)]
    case.add_cells(cells, gap=5)

    # Dense event, many drops
    cells = []
    for column, row in ((3, 3), (4, 3), (13, 5), (19, 0)):
        cells += shower(rng, bin_centre_x(column), bin_centre_y(row), 3000, 75)
    cells += out_of_range(rng, 24)
    rng.shuffle(cells)
    case.add_cells(cells, gap=5)

    # Dropped energy takes every lane to zero-energy bins, the stored
    # energetic cell then belongs to no cluster
    cells = []
    for column, row in ((0, 0), (5, 0), (0, 4), (5, 4)):
        cells += [Cell(0, 16 * column + i, 64 * row + i) for i in range(4)]
        cells += [Cell(4000, 16 * column + 8, 64 * row + 8)]
    cells += [Cell(100, 40, 450)]
    case.add_cells(cells, gap=5)
    case.expect(5, check_uncredited_energy)
    return case


def check_seed_at_lower_bin(result):
    coarse = result.histogram[1][0]
    seed = result.seeds[1][0]
    assert coarse.energy_sum == 4 * 10 + 4 * 4000 + 50, coarse
    assert seed.coarse_index == 0, "the overfilled coarse bin must take lane 0"
    assert (seed.x, seed.y) == model.bin_centre(7, 1), f"seed at {seed}"


def check_uncredited_energy(result):
    assert len(result.seeds[0]) == model.LANES and not result.modes, result.modes
    assert (result.end_record.unclustered, result.end_record.uncounted) == (100, 17), \
        result.end_record


# ============================================================
# Edges
# ============================================================

def saturated_slice_showers(rng, slice_number):
    """Four strong showers in distinct coarse bins of rows 0 to 3 of one
    slice, so that the slice has no lane left for any weaker coarse bin."""
    first_column = model.SLICE_COLUMNS * slice_number
    cells = []
    for coarse_column, row in ((0, 0), (2, 0), (0, 2), (2, 2)):
        column = first_column + 2 * coarse_column + 1
        cells += shower(rng, 16 * column, bin_centre_y(row), 3500, 30)
    return cells


EDGE_ROW = 6


def one_sided_edge_cells(rng, edge, from_left):
    boundary = 96 * (edge + 1)
    centre_y = bin_centre_y(EDGE_ROW)
    if from_left:
        cells = shower(rng, boundary + 5, centre_y, 1200, 20, spread_x=3.0)
        cells += [Cell(300, boundary - 7, centre_y), Cell(40, boundary + 18, centre_y + 3),
                  Cell(30, boundary + 21, centre_y - 5)]
        cells += saturated_slice_showers(rng, edge + 1)
    else:
        cells = shower(rng, boundary - 6, centre_y, 1200, 20, spread_x=3.0)
        cells += [Cell(300, boundary + 6, centre_y), Cell(40, boundary - 19, centre_y + 3),
                  Cell(30, boundary - 22, centre_y - 5)]
        cells += saturated_slice_showers(rng, edge)
    rng.shuffle(cells)
    return cells


def check_halo_mode(edge, from_left):
    seeding_slice = edge if from_left else edge + 1
    halo_column = 6 * (edge + 1) if from_left else 6 * (edge + 1) - 1
    beyond_column = halo_column + 1 if from_left else halo_column - 1

    def check(result):
        modes = [lane for lane in result.lanes
                 if lane.partition == seeding_slice and lane.live and lane.x >> 7 == halo_column]
        assert len(modes) == 1, f"no mode of slice {seeding_slice} in column {halo_column}"
        index = seeding_slice * model.LANES + modes[0].lane
        target = result.joined[index]
        beyond_slice = model.slice_of(beyond_column)
        beyond_local = model.local_column(beyond_column, beyond_slice)
        beyond = result.memories[beyond_slice][beyond_local][EDGE_ROW]
        assert beyond, "no cell beyond the halo column"
        assert all(model.nearest_mode(cell, result.merged) == target for cell in beyond), \
            "a cell beyond the halo column went to another mode"
    return check


def edges_case():
    rng = random.Random(606)
    case = Case("edges")

    # One-sided seeds at every slice edge, both directions
    for edge in range(3):
        for from_left in (True, False):
            case.expect(2 * edge + int(not from_left), check_halo_mode(edge, from_left))
            case.add_cells(one_sided_edge_cells(rng, edge, from_left), gap=8)

    # Showers across each slice edge, seeded from both sides
    cells = []
    for boundary, centre_y in ((96, 100), (192, 300), (288, 450)):
        cells += shower(rng, boundary, centre_y, 2500, 30, spread_x=6.0)
    rng.shuffle(cells)
    case.add_cells(cells, gap=8)
    case.expect(6, check_cross_partition_merge)

    # Sector edges and corners
    cells = []
    for centre_x, centre_y in ((1, 250), (382, 250), (150, 1), (250, 510), (0, 0), (383, 511),
                               (383, 0), (0, 511)):
        cells += shower(rng, centre_x, centre_y, 2000, 14)
    rng.shuffle(cells)
    case.add_cells(cells, gap=8)

    # Back-to-back pairs, the second event opening in the first's coarse bins
    for pair, (gap, first_slice) in enumerate(REUSE_PAIRS):
        heavy, opening, rivals = reuse_pair_cells(rng, pair, first_slice)
        case.add_cells(heavy, gap=REUSE_SETTLE)
        case.add_cells(opening + rivals, gap=gap)
        case.expect(9 + 2 * pair, check_reuse_seeds(heavy, opening))
    return case


# Idle cycles before each pair and, per pair, the idle cycles between its
# events and the slice of the second event's first beat
REUSE_SETTLE = 1000
REUSE_PAIRS  = ((0, 0), (1, 0), (2, 0), (3, 1), (4, 2), (0, 1), (1, 3), (2, 2))


def coarse_cell(rng, slice_number, index, energy):
    column = model.SLICE_COLUMNS * slice_number + 2 * (index % 3) + rng.randrange(2)
    row = 2 * (index // 3) + rng.randrange(2)
    return Cell(energy, 16 * column + rng.randrange(16), 64 * row + rng.randrange(64))


def reuse_pair_cells(rng, pair, first_slice):
    """A first event with one heavy coarse bin per slice, and a second
    whose first four beats put two weak cells each into those bins, one
    slice a beat, followed by four rival coarse bins per slice that
    outweigh the weak cells but not the heavy bin."""
    heavy_index = [(5 * pair + 7 * slice_number) % model.COARSE_BINS
                   for slice_number in range(model.PARTITIONS)]

    heavy = []
    for slice_number, index in enumerate(heavy_index):
        heavy += [coarse_cell(rng, slice_number, index, rng.randint(2500, 3500)) for _ in range(6)]
    rng.shuffle(heavy)

    # The opening beats change slice, because a beat in the coarse bin of
    # either of the two beats before it is forwarded and never reads the bank.
    opening = []
    for step in range(model.PARTITIONS):
        slice_number = (first_slice + step) % model.PARTITIONS
        opening += [coarse_cell(rng, slice_number, heavy_index[slice_number], rng.randint(1, 9))
                    for _ in range(2)]

    rivals = []
    for slice_number, index in enumerate(heavy_index):
        for offset in (2, 4, 6, 9):
            rival = (index + offset) % model.COARSE_BINS
            rivals.append(coarse_cell(rng, slice_number, rival, rng.randint(300, 900)))
    rng.shuffle(rivals)
    return heavy, opening, rivals


def check_reuse_seeds(heavy, opening):
    """Every slice seeds its four rivals, and would seed the opening
    coarse bin instead if it kept the first event's sum."""
    previous = model.model_event(heavy).histogram

    def check(result):
        for slice_number, coarse_bins in enumerate(result.histogram):
            index = next(index for index, coarse in enumerate(previous[slice_number])
                         if coarse.energy_sum)
            own = coarse_bins[index].energy_sum
            rivals = sorted((coarse.energy_sum for number, coarse in enumerate(coarse_bins)
                             if coarse.stored and number != index), reverse=True)
            seeded = [seed.coarse_index for seed in result.seeds[slice_number]]
            assert len(rivals) >= model.LANES, f"slice {slice_number} has {len(rivals)} rivals"
            assert own < rivals[model.LANES - 1] < own + previous[slice_number][index].energy_sum, \
                f"slice {slice_number}: sum {own} against rivals {rivals}"
            assert index not in seeded, f"slice {slice_number} seeds coarse bin {index}"
        first_beats = [model.coarse_index(model.bin_column(cell.x), model.bin_row(cell.y))
                       for cell in opening]
        assert len(set(first_beats)) == model.PARTITIONS and \
            all(first_beats[2 * step] == first_beats[2 * step + 1]
                for step in range(model.PARTITIONS)), f"opening beats in {first_beats}"
    return check


def check_cross_partition_merge(result):
    assert any(index // model.LANES != target // model.LANES
               for index, target in result.joined.items()), "no merge across partitions"


# ============================================================
# Modes
# ============================================================

def modes_case():
    rng = random.Random(707)
    case = Case("modes")

    # Showers two bins apart around one centre, across three slices
    cells = []
    for column, row, peak in ((8, 3, 3500), (6, 3, 2500), (10, 3, 2800), (8, 1, 2000),
                              (8, 5, 2200), (4, 3, 1800), (12, 3, 3000)):
        cells += shower(rng, bin_centre_x(column), bin_centre_y(row), peak, 20)
    rng.shuffle(cells)
    case.add_cells(cells)

    # Grid two bins apart over the whole sector, more showers than lanes
    cells = []
    for column in range(1, 24, 2):
        for row in (1, 3, 5):
            cells += shower(rng, bin_centre_x(column), bin_centre_y(row),
                            rng.randint(500, 4000), 6)
    rng.shuffle(cells)
    case.add_cells(cells, gap=10)

    # Far-apart showers
    cells = []
    for centre_x, centre_y in ((20, 40), (70, 470), (130, 60), (170, 450), (220, 30),
                               (270, 480), (310, 200), (370, 20)):
        cells += shower(rng, centre_x, centre_y, rng.randint(1000, 3500), 18)
    rng.shuffle(cells)
    case.add_cells(cells, gap=10)

    # Equal distance in y, the tie going to the mode of the other coarse bin
    cells = [Cell(1000, 40, 288), Cell(500, 40, 352), Cell(3000, 40, 416)]
    case.add_cells(cells, gap=10)
    case.expect(3, check_tie(Cell(500, 40, 352), expected_index=0, rival_index=1))

    # Equal distance in x, a zero-energy cell between two slices
    cells = [Cell(900, 40, 160), Cell(0, 72, 160), Cell(1100, 104, 160)]
    case.add_cells(cells, gap=10)
    case.expect(4, check_tie(Cell(0, 72, 160), expected_index=0, rival_index=4))

    # One mode from four coarse bins, cells 1, 1.5 and 3 bins away
    probes = [Cell(120, 48, 128), Cell(150, 56, 128), Cell(200, 80, 128),
              Cell(90, 32, 192), Cell(110, 32, 224), Cell(130, 32, 320)]
    cells = shower(rng, 32, 128, 3000, 40, spread_x=5.0, spread_y=20.0) + probes
    case.add_cells(cells, gap=10)
    case.expect(5, check_single_mode(probes))

    # Modes at x = 15 and x = 63, the cell at x = 32 nearer the first
    cells = [Cell(1500, 15, 288), Cell(300, 32, 288), Cell(2000, 63, 288)]
    case.add_cells(cells, gap=10)
    case.expect(6, check_nearest_over_all_modes)

    # Ties between the two groups of eight modes, in every row pair of slice 2
    for event, rows in ((7, (0, 7)), (8, (2, 5))):
        cells, ties = cross_group_tie_cells(rows)
        case.add_cells(cells, gap=10)
        case.expect(event, check_cross_group_ties(ties))
    return case


def cross_group_tie_cells(rows):
    """Lone cells that give a mode of slice 1 and a mode of slice 2 in
    each of two rows, 28 counts apart, with zero-energy cells of slice 2
    between them. Two heavier cells in column 17 take lanes 0 and 1, so
    that the slice-2 modes of the ties are modes 10 and 11."""
    heavy_rows = (2, 5) if rows == (0, 7) else (0, 7)
    cells = [Cell(900, 282, bin_centre_y(heavy_rows[0])), Cell(800, 282, bin_centre_y(heavy_rows[1]))]
    ties = []
    for row, near_energy, far_energy in ((rows[0], 600, 300), (rows[1], 500, 250)):
        y = 64 * row + 30
        cells += [Cell(near_energy, 186, y), Cell(far_energy, 214, y)]
        ties += [Cell(0, 200, y), Cell(0, 200, y + 30)]
        cells += [Cell(0, 199, y), Cell(0, 201, y)]
    return cells + ties, ties


def check_cross_group_ties(ties):
    def check(result):
        indices = {mode.index for mode in result.merged}
        assert {4, 5, 10, 11} <= indices, f"merged modes {sorted(indices)}"
        for cell in ties:
            ranked = sorted((model.squared_distance(cell, mode.x, mode.y), mode.index)
                            for mode in result.merged)
            (first_distance, first), (second_distance, second) = ranked[:2]
            assert first_distance == second_distance, f"no tie at {cell}: {ranked[:2]}"
            assert first < 8 <= second, f"tie at {cell} within one group: {ranked[:2]}"
            assert model.nearest_mode(cell, result.merged) == first, f"tie at {cell} to the wrong mode"
    return check


def check_tie(cell, expected_index, rival_index):
    def check(result):
        modes = {mode.index: mode for mode in result.merged}
        expected = modes[expected_index]
        rival = modes[rival_index]
        assert (model.squared_distance(cell, expected.x, expected.y)
                == model.squared_distance(cell, rival.x, rival.y)), "no tie"
        assert model.nearest_mode(cell, result.merged) == expected_index, "tie to the wrong mode"
    return check


def check_single_mode(probes):
    def check(result):
        assert len(result.merged) == 1, f"{len(result.merged)} merged modes"
        assert len(result.modes) == model.LANES, f"{len(result.modes)} live modes"
        stored = [placement.cell for placement in result.placements
                  if placement.outcome == model.STORED]
        assert all(probe in stored for probe in probes), "a probe cell was dropped"
        assert result.clusters[0].energy == sum(cell.energy for cell in stored), "energy lost"
        assert result.end_record.uncounted == 0, "uncredited cells"
    return check


def check_nearest_over_all_modes(result):
    positions = {(mode.x, mode.y): mode.index for mode in result.merged}
    assert set(positions) == {(120, 2304), (504, 2304)}, positions
    first = positions[(120, 2304)]
    cluster = next(cluster for cluster in result.clusters if cluster.index == first)
    assert (cluster.energy, cluster.count) == (1800, 2), cluster


# ============================================================
# Zero weight
# ============================================================

def zeroweight_case():
    case = Case("zeroweight")

    # Lone cells in coarse-bin corners
    corners = [Cell(800, 0, 0), Cell(600, 127, 127), Cell(700, 192, 256), Cell(900, 383, 511),
               Cell(500, 223, 128)]
    case.add_cells(corners)
    case.expect(0, check_corner_modes(corners))

    # Only a zero-energy cell
    case.add_cells([Cell(0, 200, 200)], gap=6)
    case.expect(1, check_zero_lone)

    # Zero-energy lone cell beside a shower
    rng = random.Random(808)
    cells = shower(rng, 60, 400, 2000, 12) + [Cell(0, 300, 100)]
    case.add_cells(cells, gap=6)
    case.expect(2, check_zero_beside_shower)

    # Lone shower at x = 1 to 3, y = 4 to 12
    cells = [Cell(300, 1, 4), Cell(900, 2, 8), Cell(400, 3, 12), Cell(650, 3, 6)]
    case.add_cells(cells, gap=6)
    case.expect(3, check_lone_shower)

    # Zero-energy cells of slices 0 and 1 nearest a mode of slice 2, and a
    # lane 3 without weight while lanes 0 to 2 iterate
    cells = [Cell(900, 10, 30), Cell(800, 40, 30), Cell(700, 75, 30), Cell(1000, 195, 480)]
    strays = [Cell(0, 90, 480), Cell(0, 150, 480)]
    case.add_cells(cells + strays, gap=6)
    case.expect(4, check_credit_to_second_group(strays))
    return case


def check_corner_modes(corners):
    def check(result):
        positions = sorted((cluster.x, cluster.y) for cluster in result.clusters)
        assert positions == sorted((8 * cell.x, 8 * cell.y) for cell in corners), positions
    return check


def check_zero_lone(result):
    assert [seed.x for seeds in result.seeds for seed in seeds] == [8 * 200], result.seeds
    assert not result.modes and result.end_record.uncounted == 1, result.end_record


def check_zero_beside_shower(result):
    assert len(result.seeds[3]) == 1, result.seeds[3]
    assert not result.lanes[3 * model.LANES].live, "zero-energy lane live"
    assert result.end_record.uncounted == 0, "uncredited cells"
    stored = sum(placement.outcome == model.STORED for placement in result.placements)
    assert sum(cluster.count for cluster in result.clusters) == stored, "cells lost"


def check_lone_shower(result):
    assert (result.seeds[0][0].x, result.seeds[0][0].y) == (64, 256), result.seeds[0]
    assert len(result.clusters) == 1 and result.clusters[0].count == 4, result.clusters


def check_credit_to_second_group(strays):
    def check(result):
        lanes = result.lanes[:model.LANES]
        assert [lane.live for lane in lanes] == [True, True, True, False], "slice 0 lanes"
        assert lanes[3].seed is not None, "lane 3 of slice 0 has no seed"
        for cell in strays:
            nearest = model.nearest_mode(cell, result.merged)
            assert nearest >= 2 * model.LANES, f"{cell} goes to mode {nearest}"
    return check


# ============================================================
# Bin counts
# ============================================================

# Rows of each edge shower and the y it centres on. The strongest cells
# lie within EDGE_CORE counts of that y and hold the mode there, and the
# cells of the rows beside it within EDGE_BORDER counts of the row border,
# so that the lane's kernel takes every cell of both edge columns. A
# halo-side cell on the mode would not move it, so those keep 3 counts
# from the edge.
EDGE_GROUPS = (((0, 1, 2), 96), ((3, 4, 5), 288), ((6, 7), 448))
EDGE_CORE   = 10
EDGE_BORDER = 12

# Row groups seeded from the west side of every slice edge, the other
# groups from the east side. Modes of the two sides stand at least two
# rows apart, so they never merge.
EDGE_PATTERNS = ((0, 2), (1,))

# Strong pairs of bins in the middle columns take the lanes that the
# edge showers leave, so that no weak coarse bin is seeded.
DECOY_ROWS = (0, 3, 6)


def edge_bins(rng, count, west_groups):
    """Bins of the edge showers, and the lanes that they take per slice."""
    bins = {}
    lanes = [0] * model.PARTITIONS
    for boundary in range(1, model.PARTITIONS):
        edge = 16 * model.SLICE_COLUMNS * boundary
        for group, (rows, centre) in enumerate(EDGE_GROUPS):
            west = group in west_groups
            lanes[boundary - 1 if west else boundary] += 1
            for row in rows:
                low, high = 64 * row, 64 * row + 63
                core = low <= centre <= high
                if core:
                    low, high = max(low, centre - EDGE_CORE), min(high, centre + EDGE_CORE)
                elif high < centre:
                    low = high - EDGE_BORDER + 1
                else:
                    high = low + EDGE_BORDER - 1
                for column_west in (True, False):
                    seeding = column_west == west
                    energy = (3200, 3600) if seeding and core else (1000, 1400)
                    reach = (0, 3) if seeding else (3, 6)
                    cells = []
                    for _ in range(count):
                        offset = rng.randint(*reach)
                        x = edge - 1 - offset if column_west else edge + offset
                        cells.append(Cell(rng.randint(*energy), x, rng.randint(low, high)))
                    bins[(model.bin_column(cells[0].x), row)] = cells
    return bins, lanes


def decoy_bins(rng, count, lanes):
    """Decoy bin pairs of every slice, one per lane left free."""
    bins = {}
    for slice_number, used in enumerate(lanes):
        first_column = model.SLICE_COLUMNS * slice_number
        for row in DECOY_ROWS[:model.LANES - used]:
            for column, offset in ((first_column + 2, 8), (first_column + 3, 0)):
                bins[(column, row)] = [Cell(rng.randint(3600, 4000), 16 * column + offset + rng.randrange(8),
                                            bin_centre_y(row) + rng.randint(-16, 16))
                                       for _ in range(count)]
    return bins


def bin_count_cells(rng, count, west_groups):
    """Every own bin of the sector filled to the same count. Bins outside
    the edge showers and decoys hold zero-energy cells, which the credit
    sweep counts but no lane weighs."""
    bins, lanes = edge_bins(rng, count, west_groups)
    bins.update(decoy_bins(rng, count, lanes))
    for column in range(model.X_LIMIT // 16):
        for row in range(model.ROWS):
            if (column, row) not in bins:
                bins[(column, row)] = [Cell(0, 16 * column + rng.randrange(16), 64 * row + rng.randrange(64))
                                       for _ in range(count)]
    cells = [cell for bin_cells in bins.values() for cell in bin_cells]
    rng.shuffle(cells)
    return cells


def written_bins():
    """(partition, local column, row) of every bin that some write reaches.
    The outer halo columns of the first and last slice never take a cell,
    so their counts stay 0."""
    for partition in range(model.PARTITIONS):
        first = 0 if partition > 0 else 1
        last = model.MEMORY_COLUMNS - 1 if partition < model.PARTITIONS - 1 else model.SLICE_COLUMNS
        for column in range(first, last + 1):
            for row in range(model.ROWS):
                yield partition, column, row


def count_changes_records(result, partition, column, row, count):
    """Whether the event's records change when one bin of one partition
    reads only its first count slots."""
    memory = list(result.memories[partition])
    memory[column] = list(memory[column])
    memory[column][row] = memory[column][row][:count]

    # Only lanes whose windows took the bin can move.
    lanes = list(result.lanes)
    for seed in result.seeds[partition]:
        index = partition * model.LANES + seed.lane
        if any(abs(window.centre_column - column) <= 1 and abs(window.centre_row - row) <= 1
               for window in lanes[index].windows):
            lanes[index] = model.run_lane(memory, seed)

    # Every merged mode gives a record with its index and position.
    merged, _ = model.merge_modes(model.live_modes(lanes))
    if [(mode.index, mode.x, mode.y) for mode in merged] != \
            [(mode.index, mode.x, mode.y) for mode in result.merged]:
        return True

    # With the same merged modes the other cells keep their credit, so
    # the removed cells come off their own modes.
    if not 1 <= column <= model.SLICE_COLUMNS:
        return False
    credits = list(result.credits)
    credit = model.PartitionCredit(list(credits[partition].energy), list(credits[partition].count),
                                   credits[partition].uncredited_energy,
                                   credits[partition].uncredited_count)
    for cell in result.memories[partition][column][row][count:]:
        index = model.nearest_mode(cell, merged)
        if index is None:
            credit.uncredited_energy -= cell.energy
            credit.uncredited_count -= 1
        else:
            credit.energy[index] -= cell.energy
            credit.count[index] -= 1
    credits[partition] = credit

    clusters = model.collect_clusters(merged, credits)
    end_record = model.EndRecord(sum(credit.uncredited_energy for credit in credits),
                                 sum(credit.uncredited_count for credit in credits),
                                 len(clusters), result.event_number % 256, False)
    words = [model.pack_cluster_record(cluster) for cluster in clusters]
    return words + [model.pack_end_record(end_record)] != result.words


def observed_counts(result):
    """{(partition, local column, row): count} of the bins in which every
    lower count changes the event's records."""
    observed = {}
    for partition, column, row in written_bins():
        count = len(result.memories[partition][column][row])
        if count and all(count_changes_records(result, partition, column, row, lower)
                         for lower in range(count)):
            observed[(partition, column, row)] = count
    return observed


def check_bin_counts(results):
    """Every count bit of every written bin of both halves is seen set and
    seen clear in a nonzero count, in events whose records change with
    any lower count of that bin. Halves alternate from half 0."""
    seen = {}
    for result in results:
        half = result.event_number % 2
        for (partition, column, row), count in observed_counts(result).items():
            seen.setdefault((partition, half, column, row), set()).add(count)

    missing = []
    for partition, column, row in written_bins():
        for half in (0, 1):
            counts = seen.get((partition, half, column, row), set())
            for bit in range(3):
                if not any(count >> bit & 1 for count in counts) or \
                        not any(not count >> bit & 1 for count in counts):
                    missing.append(f"p{partition} half {half} column {column} row {row} bit {bit} "
                                   f"(counts {sorted(counts)})")
    assert not missing, f"{len(missing)} count bits not covered, first {missing[:4]}"


def bincounts_case():
    rng = random.Random(1201)
    case = Case("bincounts")

    # Counts 3 and 4, both patterns, both halves
    for count in (3, 4):
        for west_groups in EDGE_PATTERNS:
            for _ in range(2):
                case.add_cells(bin_count_cells(rng, count, west_groups), gap=4)

    check_bin_counts(case.results())
    return case


# ============================================================
# Back-to-back events
# ============================================================

# Idle cycles before the first event of each pair, enough for both halves
# to be free when it ends, so that the second event follows at full rate
PAIR_SETTLE   = 1500
PAIR_COUNT    = 24
PAIR_ATTEMPTS = 200
PAIR_MINIMUM  = 18

# Every fourth random pair reuses the coarse bin at beat 2 instead of beat 1
PAIR_LATE     = 4


def coarse_of(cell):
    return model.coarse_index(model.bin_column(cell.x), model.bin_row(cell.y))


def event_words(placements, histogram):
    """Records of event 0 from its placements and a given histogram."""
    memories = model.load_memories(placements)
    lanes = model.run_lanes(memories, model.select_seeds(histogram))
    merged, _ = model.merge_modes(model.live_modes(lanes))
    credits = model.credit_cells(memories, merged)
    clusters = model.collect_clusters(merged, credits)
    end_record = model.EndRecord(sum(credit.uncredited_energy for credit in credits),
                                 sum(credit.uncredited_count for credit in credits),
                                 len(clusters), 0, False)
    return [model.pack_cluster_record(cluster) for cluster in clusters] + [model.pack_end_record(end_record)]


def reused_beat(cells):
    """The first of beats 1 and 2 that puts a cell into a coarse bin of
    beat 0, or None. Every record holds a cell."""
    first = {coarse_of(cell) for cell in cells[:2] if cell.x < model.X_LIMIT}
    for beat in (1, 2):
        if any(coarse_of(cell) in first for cell in cells[2 * beat:2 * beat + 2] if cell.x < model.X_LIMIT):
            return beat
    return None


def first_beat_decides(cells, beat):
    """Whether the records change when the histogram misses the first
    beat's share of the coarse bins that the given beat reuses."""
    placements = model.allocate_slots(cells)
    words = model.model_event(cells).words
    assert event_words(placements, model.build_histogram(placements)) == words, "event_words differs from the model"
    reused = {coarse_of(cell) for cell in cells[2 * beat:2 * beat + 2] if cell.x < model.X_LIMIT}
    kept = [placement for number, placement in enumerate(placements)
            if number >= 2 or placement.outcome == model.RANGE or coarse_of(placement.cell) not in reused]
    return event_words(placements, model.build_histogram(kept)) != words


def directed_pair():
    """A two-beat event, then an event whose second beat adds a weak cell
    to the coarse bin of its first beat's two strong cells. Coarse bin 0
    of slice 0 then holds 8,290 and seeds lane 0, coarse bin 11 holds
    4,000 and seeds lane 1."""
    leading = [Cell(500, 200, 200), Cell(600, 210, 210), Cell(700, 220, 220)]
    following = [Cell(4095, 10, 10), Cell(4095, 12, 20), Cell(100, 14, 30), Cell(1000, 70, 400),
                 Cell(1000, 72, 410), Cell(1000, 74, 420), Cell(1000, 76, 430)]
    return leading, following


def check_directed_following(result):
    coarse = result.histogram[0]
    assert (coarse[0].energy_sum, coarse[11].energy_sum) == (8290, 4000), coarse
    assert [(seed.lane, seed.coarse_index) for seed in result.seeds[0]] == [(0, 0), (1, 11)], result.seeds[0]
    assert sorted(cluster.energy for cluster in result.clusters) == [4000, 8290], result.clusters


def leading_cells(rng, slice_number, index):
    """First event of a pair, 4 to 16 cells. Its last cell falls in the
    coarse bin that the second event opens in about half of the pairs."""
    count = rng.randint(4, 16)
    cells = shower(rng, rng.uniform(0, X_HIGH), rng.uniform(0, Y_HIGH), rng.randint(300, 3000), count - 1)
    if rng.random() < 0.5:
        cells.append(coarse_cell(rng, slice_number, index, rng.randint(100, 3000)))
    else:
        cells += noise(rng, 1)
    return cells


def following_cells(rng, slice_number, index, beat):
    """Second event of a pair, 7 to 60 cells. Beat 0 holds two strong cells
    of one coarse bin, the given later beat adds a weak cell to it, and
    rival coarse bins of the same slice compete for the lanes."""
    opening = [coarse_cell(rng, slice_number, index, rng.randint(1200, 4095)) for _ in range(2)]
    reuse = coarse_cell(rng, slice_number, index, rng.randint(0, 600))

    rest = []
    others = [number for number in range(model.COARSE_BINS) if number != index]
    for rival in rng.sample(others, rng.randint(2, 6)):
        rest += [coarse_cell(rng, slice_number, rival, rng.randint(100, 2000)) for _ in range(rng.randint(1, 4))]
    for _ in range(rng.randint(0, 3)):
        rest += shower(rng, rng.uniform(0, X_HIGH), rng.uniform(0, Y_HIGH), rng.randint(300, 3000),
                       rng.randint(3, 12))
    rest = [cell for cell in rest if coarse_of(cell) != (slice_number, index)]
    rng.shuffle(rest)
    rest = rest[:57]
    while len(rest) < 4:
        rest.append(coarse_cell(rng, slice_number, others[len(rest)], rng.randint(100, 2000)))

    # The reused coarse bin gets nothing else before the given beat.
    place = 2 * beat + rng.randrange(2)
    cells = opening + rest[:place - 2] + [reuse] + rest[place - 2:]
    return cells


def check_back_to_back(pairs):
    """At least PAIR_MINIMUM second events whose beat 1 reuses a coarse bin
    of beat 0 and whose records depend on beat 0's share there, one that
    reuses it at beat 2, and a first event of two beats or more in every
    pair."""
    shown = 0
    late = 0
    for leading, following in pairs:
        assert len(leading) >= 3, "a one-beat first event pauses the link"
        beat = reused_beat(following)
        if beat == 1 and first_beat_decides(following, 1):
            shown += 1
        elif beat == 2:
            late += 1
    assert shown >= PAIR_MINIMUM, f"{shown} pairs show the first beat's share at beat 1"
    assert late >= 1, "no pair reuses the first beat's coarse bin at beat 2"


def backtoback_case():
    rng = random.Random(1301)
    case = Case("backtoback")

    leading, following = directed_pair()
    pairs = [(leading, following)]
    case.add_cells(leading, gap=PAIR_SETTLE)
    case.add_cells(following)
    case.expect(1, check_directed_following)

    # Random pairs
    for pair in range(PAIR_COUNT):
        slice_number = rng.randrange(model.PARTITIONS)
        index = rng.randrange(model.COARSE_BINS)
        beat = 2 if pair % PAIR_LATE == PAIR_LATE - 1 else 1
        for _ in range(PAIR_ATTEMPTS):
            following = following_cells(rng, slice_number, index, beat)
            if reused_beat(following) == beat and (beat == 2 or first_beat_decides(following, 1)):
                break
        else:
            raise AssertionError(f"backtoback pair {pair}: no event found in {PAIR_ATTEMPTS} attempts")
        leading = leading_cells(rng, slice_number, index)
        pairs.append((leading, following))
        case.add_cells(leading, gap=PAIR_SETTLE)
        case.add_cells(following)

    check_back_to_back(pairs)
    return case


# ============================================================
# Reset, power and sum-only traffic
# ============================================================

def medium_case(name, seed, event_count):
    rng = random.Random(seed)
    case = Case(name)
    add_random_traffic(case, rng, event_count, 150, 400, gap_high=20, inner_gap_chance=0.0)
    return case


def sumonly_case():
    rng = random.Random(1101)
    case = Case("sumonly")
    case.add_cells(shower(rng, 150, 300, 2500, 14) + noise(rng, 5))
    case.add_cells(shower(rng, 330, 80, 1800, 10) + shower(rng, 30, 480, 900, 6), gap=10)
    return case


RAIL_START_EVENTS = 12


def rail_start_case():
    """Events of 20 to 60 cells without gaps, each with a cluster record,
    so that a discarded event differs from a sent one."""
    rng = random.Random(1401)
    case = Case("rail_start")
    for _ in range(RAIL_START_EVENTS):
        case.add_cells(shower_event(rng, rng.randint(20, 60), shower_low=1, shower_high=3))

    for number, result in enumerate(case.results()):
        assert 20 <= len(result.cells) <= 60, f"rail_start event {number} has {len(result.cells)} cells"
        assert result.clusters, f"rail_start event {number} has no cluster record"
    return case


# ============================================================
# Files
# ============================================================

def write_case(case):
    results = case.results()
    for event_number, check in case.checks:
        try:
            check(results[event_number])
        except AssertionError as error:
            raise AssertionError(f"{case.name} event {event_number}: {error}") from error

    input_path = CASES_DIRECTORY / f"{case.name}.in.hex"
    output_path = CASES_DIRECTORY / f"{case.name}.out.hex"
    words = [word for result in results for word in result.words]
    with open(input_path, "w") as handle:
        handle.write(f"// {case.name}.in.hex, generated by {GENERATOR}\n")
        for idle, beat in case.lines:
            handle.write(f"{idle:04x}{beat:016x}\n")
        handle.write("f" * 20 + "\n")
    with open(output_path, "w") as handle:
        handle.write(f"// {case.name}.out.hex, generated by {GENERATOR}\n")
        for word in words:
            handle.write(f"{word:016x}\n")
        handle.write("f" * 16 + "\n")

    # Read back through the file parsers
    beats = [beat for _, beat in model.read_cell_file(input_path)]
    replayed = [word for result in model.model_beats(beats) for word in result.words]
    if replayed != model.read_cluster_file(output_path) or replayed != words:
        raise AssertionError(f"{case.name}: files do not read back")
    return results


def summary_line(case, results):
    clusters = [len(result.clusters) for result in results]
    merges = sum(len(result.modes) > len(result.merged) for result in results)
    seeds = [sum(len(seeds) for seeds in result.seeds) for result in results]
    words = sum(len(result.words) for result in results)
    idle = sum(idle for idle, _ in case.lines)
    return (f"{case.name:12s} events {len(results):3d}  beats {len(case.lines):5d}  "
            f"idle {idle:5d}  words {words:4d}  "
            f"clusters min/mean/max {min(clusters)}/{sum(clusters) / len(clusters):.1f}/"
            f"{max(clusters)}  lanes max {max(seeds):2d}  merging events {merges:2d}  "
            f"drops range {sum(result.dropped_range for result in results):4d} "
            f"full {sum(result.dropped_full for result in results):5d}")


CASES = (smoke_case, workload_case, random_case, backpressure_case, fullbins_case, edges_case,
         modes_case, zeroweight_case,
         lambda: medium_case("reset", 909, 8),
         lambda: medium_case("power", 1001, 8),
         sumonly_case, bincounts_case, backtoback_case, rail_start_case)


def main():
    CASES_DIRECTORY.mkdir(parents=True, exist_ok=True)
    histogram = Counter()
    for build in CASES:
        case = build()
        results = write_case(case)
        histogram.update(len(result.clusters) for result in results)
        print(summary_line(case, results))
    print("clusters per event:", " ".join(f"{count}:{events}"
                                          for count, events in sorted(histogram.items())))


if __name__ == "__main__":
    main()
