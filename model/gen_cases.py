#!/usr/bin/env python3
import os
import random
import sys

from tf_model import (CONSTANT_WORDS, CUT_RESET, LAYERS, REGISTER_CUT, REGISTER_TILE_ENABLE, SECTORS, TILES,
                      Fitter, Road, bits, constant_words, dot, fit_road, format_exp, format_stim, new_statistics,
                      pack_constants, register_words, reserved_words, road_words, unpack_constants)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

# most tracks a road can keep when no two share four hits
MOST_TRACKS = {16: 2, 18: 2, 24: 3, 27: 3, 32: 4}
WORKLOAD_COUNTS = [(2, 2, 2, 2, 1, 1), (3, 3, 2, 1, 1, 1), (3, 2, 2, 2, 1, 1), (3, 3, 3, 1, 1, 1), (2, 2, 2, 2, 2, 1)]

ALL_TILES = (1 << TILES) - 1

MBIST_CYCLES = 5200
SHIFT_CYCLES = 200
PIPELINE_CYCLES = 40
QUIET_CYCLES = 64


# SECTOR CONSTANTS

def straight_rows(rng, weight, scale):
    # Residual rows are sums of second differences, so a straight track gives only the offset.
    rows = []
    for _ in range(2):
        coefficients = [0] * LAYERS
        for j in range(4):
            value = rng.randint(-weight, weight)
            coefficients[j] += value
            coefficients[j + 1] -= 2 * value
            coefficients[j + 2] += value
        rows.append((tuple(coefficients), rng.randint(-512, 512)))
    for _ in range(4):
        coefficients = tuple(rng.randint(-scale, scale) for _ in range(LAYERS))
        rows.append((coefficients, rng.randint(-(1 << 19), (1 << 19) - 1)))
    return rows


def wide_rows(rng):
    return [(tuple(rng.randint(-2048, 2047) for _ in range(LAYERS)), rng.randint(-(1 << 19), (1 << 19) - 1))
            for _ in range(6)]


def random_rows(rng):
    choice = rng.random()
    if choice < 0.15:
        return wide_rows(rng)
    return straight_rows(rng, rng.choice([1, 2, 4, 8, 16, 40]), rng.choice([16, 64, 256, 2047]))


# HITS

def track_coordinates(rng, counts, noise=3, found=0.85):
    start = rng.randint(150, 870)
    slope = rng.randint(-25, 25)
    layers = []
    for layer, count in enumerate(counts):
        centre = min(1023, max(0, start + slope * layer + rng.randint(-noise, noise)))
        values = []
        for _ in range(3):
            if rng.random() < 0.3:
                values.append(min(1023, max(0, centre + rng.randint(-40, 40))))
            else:
                values.append(rng.randrange(1024))
        if count and rng.random() < found:
            values[rng.randrange(count)] = centre
        layers.append(tuple(values))
    return tuple(layers)


def random_counts(rng, empty=0.03):
    return tuple(0 if rng.random() < empty else rng.randint(1, 3) for _ in range(LAYERS))


def product(counts):
    total = 1
    for count in counts:
        total *= count
    return total


# CASE

class Case:
    def __init__(self, name, seed, gap=0, stall=0, stall_length=1, figure=False, junk=0.5):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.settings = [("tiles", TILES), ("gap_pct", gap), ("stall_pct", stall),
                         ("stall_len", stall_length), ("seed", seed)]
        if figure:
            self.settings.append(("figure", 1))
        self.junk = junk
        self.items = []
        self.fitter = Fitter()
        self.tags = self.random.sample(range(1 << 16), 1 << 16)

    def add(self, item):
        self.items.append(item)
        return self.fitter.item(item)

    def noise(self, width):
        if self.random.random() < self.junk:
            return self.random.getrandbits(width)
        return 0

    def words(self, first, second):
        self.add(("W", first))
        return self.add(("W", second))

    def tag(self):
        return self.tags.pop()

    # configuration
    def load(self, sector, rows=None, spare=None):
        if rows is None:
            rows = random_rows(self.random)
        if spare is None:
            spare = self.noise(24)
        for index, value in enumerate(pack_constants(rows, spare)):
            self.words(*constant_words(sector, index, value, self.noise(112), self.noise(63)))
        return rows

    def constant(self, sector, index, value):
        self.words(*constant_words(sector, index, value, self.noise(112), self.noise(63)))

    def register(self, address, data):
        self.words(*register_words(address, data, self.noise(117), self.noise(95)))

    def cut(self, value):
        self.register(REGISTER_CUT, value)

    def enable(self, value):
        self.register(REGISTER_TILE_ENABLE, value)

    def order(self, value):
        self.add(("O", value))

    def reserved(self):
        self.words(*reserved_words(self.random.getrandbits(125), self.random.getrandbits(127)))

    # roads
    def rows(self, sector):
        return unpack_constants(self.fitter.constants[sector])

    def preview(self, road, cut=None, statistics=None):
        return fit_road(road, self.rows(road.sector), self.fitter.cut if cut is None else cut, statistics)

    def make_road(self, sector, counts, coordinates=None):
        if coordinates is None:
            coordinates = track_coordinates(self.random, counts)
        return Road(sector, tuple(counts), coordinates, self.tag())

    def send(self, road):
        first, second = road_words(road, self.noise(14), self.noise(21))
        result = self.words(first, second)
        assert result is not None and result.tag == road.tag
        return result

    def road(self, sector, counts, coordinates=None):
        return self.send(self.make_road(sector, counts, coordinates))

    def search(self, sector, counts, accept, tries=20000, cut=None, shape=None):
        # draw coordinates until the road does what the test needs
        shape = shape or track_coordinates
        for _ in range(tries):
            layers = tuple(counts(self.random) if callable(counts) else counts)
            road = Road(sector, layers, shape(self.random, layers), 0)
            statistics = new_statistics()
            words = self.preview(road, cut, statistics)
            if accept(road, words, statistics):
                return Road(sector, road.counts, road.coordinates, self.tag())
        raise RuntimeError("%s: no road found for sector %d counts %s" % (self.name, sector, counts))

    # bench items
    def idle(self, cycles):
        self.add(("I", cycles))

    def drain(self):
        self.add(("D",))

    def reset(self, cycles=8):
        self.add(("R", cycles))

    def hold(self, cycles):
        self.add(("H", cycles))

    def mode(self, name):
        self.add(("M", name))

    def bist(self, fail):
        self.add(("B", fail))

    def end(self):
        self.add(("E",))


def kept(words):
    return 0 if bits(words[0], 125, 1) else len(words)


def chi2_of(word):
    return bits(word, 16, 16)


def hits_of(word):
    return tuple(bits(word, 96 + 2 * layer, 2) for layer in range(LAYERS))


# ESTIMATE

def estimate(settings, items):
    # The slowest of input, tiles and output in each stretch between waits, plus the waits.
    values = dict(settings)
    gap = values.get("gap_pct", 0) / 100.0
    stall = min(values.get("stall_pct", 0), 95) / 100.0
    fitter = Fitter(values.get("tiles", TILES))
    total = 0.0
    stretch = {"input": 0.0, "work": 0.0, "words": 0, "hold": 0, "roads": 0}

    def close():
        nonlocal total
        if stretch["roads"] or stretch["input"]:
            output = stretch["words"] / max(0.05, 1.0 - stall) + stretch["hold"]
            total += max(stretch["input"], stretch["work"], output) + PIPELINE_CYCLES
        stretch.update(input=0.0, work=0.0, words=0, hold=0, roads=0)

    for item in items:
        kind = item[0]
        if kind == "W":
            stretch["input"] += 1.0 + gap / (1.0 - gap)
            result = fitter.word(item[1])
            if result is not None:
                stretch["roads"] += 1
                stretch["words"] += len(result.words)
                tiles = bin(fitter.tile_enable).count("1")
                stretch["work"] += max(result.combinations, 4 * kept(result.words), 2) / tiles
        elif kind == "I":
            stretch["input"] += item[1]
        elif kind == "H":
            stretch["hold"] += item[1]
        elif kind == "O":
            fitter.item(item)
        else:
            close()
            fitter.item(item)
            if kind in ("D", "E"):
                total += QUIET_CYCLES
            elif kind == "R":
                total += item[1] + 3
            elif kind == "M":
                total += 12 + (SHIFT_CYCLES if item[1] == "shift" else 0)
            elif kind == "B":
                total += MBIST_CYCLES
    return int(total)


# WRITING

def write_case(case, directory):
    expected = Fitter(TILES).run(case.items)
    incremental = case.fitter.expected
    assert [(e.tag, e.words, e.lossy) for e in expected] == [(e.tag, e.words, e.lossy) for e in incremental]
    assert case.items[-1] == ("E",)
    cycles = estimate(case.settings, case.items)
    settings = case.settings + [("timeout", max(20000, 3 * cycles))]
    with open(os.path.join(directory, case.name + ".stim"), "w") as stim:
        stim.write(format_stim(settings, case.items))
    with open(os.path.join(directory, case.name + ".exp"), "w") as exp:
        exp.write(format_exp(expected))
    words = sum(len(e.words) for e in expected)
    combinations = sum(e.combinations for e in expected)
    lossy = sum(e.lossy for e in expected)
    print("%-15s roads %5d  lossy %3d  words %5d  combinations %6d  cycles ~%6d"
          % (case.name, len(expected), lossy, words, combinations, cycles))
    if expected:
        print("%15s %s" % ("", totals(expected, ["candidates", "cut", "duplicates", "rule1", "rule1_tie", "rule2",
                                                 "rule2_multiple", "rule3", "rule4", "rule4_tie_replace", "rule4_drop"])))
    return cycles


def totals(results, keys):
    summary = {key: 0 for key in keys}
    for result in results:
        for key in keys:
            summary[key] += result.statistics[key]
    return " ".join("%s %d" % (key, summary[key]) for key in keys)


# RANDOM

def random_case():
    case = Case("random", 101, gap=15, stall=25, stall_length=6)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 8)
    for sector in sectors:
        case.load(sector)

    for _ in range(260):
        choice = rng.random()
        if choice < 0.04:
            case.load(rng.choice(sectors))
        elif choice < 0.06:
            case.constant(rng.choice(sectors), rng.randrange(CONSTANT_WORDS), rng.getrandbits(64))
        elif choice < 0.11:
            case.cut(rng.choice([CUT_RESET, CUT_RESET, 0, rng.randrange(1 << 16), rng.randint(1, 400),
                                 rng.randint(400, 8000), rng.randint(8000, 65534)]))
        elif choice < 0.12:
            case.reserved()
        elif choice < 0.13:
            case.register(rng.randint(2, 255), rng.getrandbits(32))
        elif choice < 0.14:
            case.constant(rng.choice(sectors), rng.randint(9, 15), rng.getrandbits(64))
        elif choice < 0.16:
            case.idle(rng.randint(1, 30))
        else:
            case.road(rng.choice(sectors), random_counts(rng))
    case.end()
    return case


# DUPLICATE

def tied_coordinates(rng, counts):
    # equal coordinates on one layer give equal chi-squares, which rule 1 must drop
    coordinates = [list(layer) for layer in track_coordinates(rng, counts, noise=6)]
    if rng.random() < 0.4:
        layer = rng.choice([l for l in range(LAYERS) if counts[l] > 1])
        first, second = rng.sample(range(counts[layer]), 2)
        coordinates[layer][second] = coordinates[layer][first]
    return tuple(tuple(layer) for layer in coordinates)


def spread(rng, free):
    layers = rng.sample(range(LAYERS), free)
    return tuple(3 if layer in layers else 1 for layer in range(LAYERS))


def duplicate_case():
    case = Case("duplicate", 202)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 6)
    for sector in sectors:
        case.load(sector, straight_rows(rng, rng.choice([2, 4, 8]), 256))

    # In a full road every combination after the first shares with a kept track. A road where rule 2
    # empties a second slot must have filled two slots first, so it has one more combination that shares
    # with nothing.
    def full(road, words, count):
        return count["duplicates"] == 26

    def several(road, words, count):
        return count["rule2_multiple"] >= 1 and count["duplicates"] == 25

    def nine(road, words, count):
        return count["rule1"] >= 1 and count["rule2"] >= 1

    # A road of 9 or 27 combinations takes a tile for 9 or 27 cycles, and the input brings one road every two
    # cycles, so this mix keeps every tile enumerating.
    for round_number in range(100):
        case.send(case.search(rng.choice(sectors), spread(rng, 3), full, shape=tied_coordinates))
        case.send(case.search(rng.choice(sectors), spread(rng, 2), nine, shape=tied_coordinates))
        case.send(case.search(rng.choice(sectors), spread(rng, 3), several if round_number % 3 == 0 else full,
                              shape=tied_coordinates))
    case.end()
    return case


# EXTREMES

def solve(row, layers, target):
    # coordinates on two layers that give the row the sum target
    coefficients, offset = row
    first, second = layers
    for x in range(1024):
        rest = target - offset - coefficients[first] * x
        if rest % coefficients[second] == 0 and 0 <= rest // coefficients[second] < 1024:
            return {first: x, second: rest // coefficients[second]}
    raise ValueError("sum %d cannot be reached" % target)


EXACT_ROWS = [
    ((1, 0, 1024, 0, 0, 0), -524288),
    ((0, 1, 0, 1024, 0, 0), -524288),
    ((1, 0, 1024, 0, 0, 0), -524288),
    ((0, 1, 0, 1024, 0, 0), -524288),
    ((0, 0, 0, 0, 2047, 1), 524287),
    ((0, 0, 0, 0, -2048, -1), -524288),
]


def exact_road(case, sector, first, second, fourth=None, fifth=None):
    # a one-combination road with the sums of rows 0 and 1 (and 4 or 5) set exactly
    point = {}
    point.update(solve(EXACT_ROWS[0], (0, 2), first))
    point.update(solve(EXACT_ROWS[1], (1, 3), second))
    if fourth is not None:
        point.update(solve(EXACT_ROWS[4], (4, 5), fourth))
    elif fifth is not None:
        point.update(solve(EXACT_ROWS[5], (4, 5), fifth))
    else:
        point.update({4: case.random.randrange(1024), 5: case.random.randrange(1024)})
    coordinates = tuple((point[layer], case.random.randrange(1024), case.random.randrange(1024))
                        for layer in range(LAYERS))
    road = case.make_road(sector, (1,) * LAYERS, coordinates)
    x = road.point((0,) * LAYERS)
    sums = [EXACT_ROWS[r][1] + sum(c * v for c, v in zip(EXACT_ROWS[r][0], x)) for r in range(6)]
    assert sums[0] == first and sums[1] == second
    assert fourth is None or sums[4] == fourth
    assert fifth is None or sums[5] == fifth
    return case.send(road)


# REACH

def spread_coefficient(rng, lowest, sign=0):
    magnitude = min(2047, int(2 ** rng.uniform(lowest, 11)))
    if sign > 0 or (sign == 0 and rng.random() < 0.5):
        return magnitude
    return -2048 if magnitude == 2047 and rng.random() < 0.3 else -magnitude


def spread_offset(rng):
    if rng.random() < 0.5:
        return rng.randint(-(1 << 19), (1 << 19) - 1)
    magnitude = min((1 << 19) - 1, int(2 ** rng.uniform(0, 19)))
    return magnitude if rng.random() < 0.5 else -magnitude


def reach_rows(rng, sign=0):
    # With a sign, residual row 0 reads layers 0 to 2 and row 1 layers 3 to 5, and one parameter row has large
    # coefficients of that sign, the only way to reach sums near 2**23. Without, both residual rows read every
    # layer.
    # A residual offset cancels the row at a random point, so that small residuals can be reached.
    rows = []
    for layers in (((0, 1, 2), (3, 4, 5)) if sign else (range(LAYERS), range(LAYERS))):
        lowest = rng.choice([0, 3, 6, 9])
        coefficients = tuple(spread_coefficient(rng, lowest) if layer in layers else 0 for layer in range(LAYERS))
        centre = -sum(c * rng.randrange(1024) for c in coefficients)
        rows.append((coefficients, max(-(1 << 19), min((1 << 19) - 1, centre))))
    large = rng.randrange(2, 6) if sign else None
    for r in range(2, 6):
        if r == large:
            coefficients = tuple(spread_coefficient(rng, 10.5, sign) for _ in range(LAYERS))
        else:
            lowest = rng.choice([0, 0, 4, 8, 10])
            coefficients = tuple(spread_coefficient(rng, lowest) for _ in range(LAYERS))
        rows.append((coefficients, spread_offset(rng)))
    return rows


def span(row, layers):
    coefficients, offset = row
    low = offset + sum(min(0, 1023 * coefficients[layer]) for layer in layers)
    high = offset + sum(max(0, 1023 * coefficients[layer]) for layer in layers)
    return low, high


def aim(rng, row, layers, target, point):
    # Draw the other layers, set the layer of the largest coefficient near the target, then the layer of the
    # smallest, which leaves the sum within half that coefficient of the target.
    coefficients, offset = row
    used = sorted((layer for layer in layers if coefficients[layer]), key=lambda layer: abs(coefficients[layer]))
    fine, coarse = used[0], used[-1]
    for _ in range(400):
        for layer in layers:
            point[layer] = rng.randrange(1024)
        point[fine] = 512
        for solved in (coarse, fine):
            rest = target - offset - sum(coefficients[layer] * point[layer] for layer in layers if layer != solved)
            point[solved] = round(rest / coefficients[solved])
        if all(0 <= point[layer] < 1024 for layer in layers):
            return True
    return False


def aim_pair(rng, rows, targets, point):
    # Both residual sums near their targets from two layers solved together, and under 2**14 so that
    # chi-square shows them.
    (first, first_offset), (second, second_offset) = rows
    for _ in range(4000):
        a, b = rng.sample(range(LAYERS), 2)
        determinant = first[a] * second[b] - first[b] * second[a]
        if determinant == 0:
            continue
        for layer in range(LAYERS):
            point[layer] = rng.randrange(1024)
        rest0 = targets[0] - first_offset - sum(first[l] * point[l] for l in range(LAYERS) if l not in (a, b))
        rest1 = targets[1] - second_offset - sum(second[l] * point[l] for l in range(LAYERS) if l not in (a, b))
        point[a] = round((rest0 * second[b] - rest1 * first[b]) / determinant)
        point[b] = round((first[a] * rest1 - second[a] * rest0) / determinant)
        if not all(0 <= x < 1024 for x in point):
            continue
        sums = [dot(rows[r], point) for r in (0, 1)]
        if all(abs(total - target) <= max(256, abs(target) >> 2) and abs(total) < (1 << 14)
               for total, target in zip(sums, targets)):
            return True
    return False


def power_targets(rng, highest):
    targets = []
    for k in range(highest + 1):
        for sign in (1, -1):
            targets.append(sign * ((1 << k) + rng.randint(-2, 2)))
    return targets


RESIDUAL_ROADS = 64

# the sums where a parameter saturates, (S + 32) >> 6 at 32767 and -32768
SATURATION_SUMS = [2097119, 2097120, 2097087, 2097151, -2097184, -2097185, -2097152, -2097121]


def reach_stretch(case, sectors):
    # one tile's share: parameter sums aimed at every power of two and at saturation, then residual pairs
    rng = case.random
    rows = {sector: case.rows(sector) for sector in sectors}
    targets = power_targets(rng, 23) + SATURATION_SUMS
    rng.shuffle(targets)
    for target in targets:
        choices = []
        for sector in sectors:
            for r in range(2, 6):
                low, high = span(rows[sector][r], range(LAYERS))
                if low + 4096 < target < high - 4096:
                    choices.append((sector, r))
        # Rows with a small coefficient get closest, so draw until the sum is within 1/64 of a power of two,
        # or within 2 of a saturation sum.
        tolerance = 2 if target in SATURATION_SUMS else max(2, abs(target) >> 6)
        for _ in range(2000):
            sector, r = rng.choice(choices)
            point = [0] * LAYERS
            if aim(rng, rows[sector][r], range(LAYERS), target, point):
                if abs(dot(rows[sector][r], point) - target) <= tolerance:
                    break
        else:
            raise RuntimeError("%s: parameter sum %d not reached" % (case.name, target))
        case.road(sector, (1,) * LAYERS, tuple((x, rng.randrange(1024), rng.randrange(1024)) for x in point))

    # Chi-square stays below 65535 only while both residuals are under 256, sums under 2**14. Sums near zero
    # come from terms that cancel, which carry through every bit, so half the targets are there.
    small = power_targets(rng, 13) + [0, 16352, -16352, 16383, -16384]
    for _ in range(RESIDUAL_ROADS):
        sector = rng.choice(sectors)
        point = [0] * LAYERS
        pair = [rng.choice(small) if rng.random() < 0.5 else rng.randint(-48, 48) for _ in range(2)]
        if rows[sector][0][0][3:] != (0, 0, 0):
            if not aim_pair(rng, rows[sector][:2], pair, point):
                point = [rng.randrange(1024) for _ in range(LAYERS)]
            case.road(sector, (1,) * LAYERS, tuple((x, rng.randrange(1024), rng.randrange(1024)) for x in point))
            continue
        for r, layers in ((0, (0, 1, 2)), (1, (3, 4, 5))):
            low, high = span(rows[sector][r], layers)
            if not low < pair[r] < high or not aim(rng, rows[sector][r], layers, pair[r], point):
                for layer in layers:
                    point[layer] = rng.randrange(1024)
        case.road(sector, (1,) * LAYERS, tuple((x, rng.randrange(1024), rng.randrange(1024)) for x in point))

    for _ in range(8):
        case.road(rng.choice(sectors), random_counts(rng, 0),
                  tuple(tuple(rng.randrange(1024) for _ in range(3)) for _ in range(LAYERS)))


# The residual of this row and point is 254 (sum 16287), and its final adder carries from bits 19 and 20 through
# bits 21 and 22 with the prefix term of bit 22 at level 1 alone. Random and aimed roads almost never do this with
# a residual that chi-square shows, so the point comes from a SAT search on tf_residual.
CARRY_ROW = ((-254, -181, -880, -24, -128, 960), -262049)
CARRY_POINT = (128, 0, 320, 232, 128, 640)
ZERO_ROW = ((0,) * LAYERS, 0)


def extremes_case():
    case = Case("extremes", 303)
    rng = case.random
    exact, negative, positive, mixed = rng.sample(range(SECTORS), 4)
    case.load(exact, EXACT_ROWS)
    case.load(negative, [((-2048,) * LAYERS, -524288)] * 6)
    case.load(positive, [((2047,) * LAYERS, 524287)] * 6)
    case.load(mixed, [((2047, -2048, 2047, -2048, 2047, -2048), 524287 if r % 2 else -524288) for r in range(6)])

    # rounding on both sides of every half-way point near zero and near the residual limits
    for base in (0, 64, -64, 640, -640, 2047 * 64, -2048 * 64, 4096 * 64, -4096 * 64):
        for step in (-33, -32, -31, 31, 32, 33):
            exact_road(case, exact, base + step, 0)
            exact_road(case, exact, 0, base + step)

    # Residuals that would wrap in 12 bits give a small chi-square, so only saturation gives 65535.
    for value in (4096, 4099, -4096, -4101, 2048, -2049, 8191, -8192):
        exact_road(case, exact, 64 * value, 64 * 3)

    # chi-square next to its limit (65534 and 65535 are not sums of two squares)
    boundary = [(142, 213), (213, 142), (-142, 213), (142, -213), (256, 0), (0, -256), (256, 1), (181, 181),
                (255, 15), (2047, 2047), (-2048, -2048)]
    for first, second in boundary:
        exact_road(case, exact, 64 * first, 64 * second)

    # parameters at the 16-bit limits
    for value in (32767 * 64 + 31, 32767 * 64 + 32, 32767 * 64 - 33, 524287 + 2047 * 1023 + 1023):
        exact_road(case, exact, 0, 0, fourth=value)
    for value in (-32768 * 64, -32768 * 64 - 32, -32768 * 64 - 33, -524288 - 2048 * 1023 - 1023):
        exact_road(case, exact, 0, 0, fifth=value)

    # coefficient, coordinate and offset extremes, where every chi-square saturates and ties
    for sector in (negative, positive, mixed):
        for counts in ((1,) * 6, (2,) * 6, (3, 3, 3, 1, 1, 1), (3, 2, 1, 3, 2, 1)):
            for _ in range(2):
                coordinates = tuple(tuple(rng.choice([0, 1023]) for _ in range(3)) for _ in range(LAYERS))
                case.road(sector, counts, coordinates)
        case.road(sector, (1,) * 6, ((0, 0, 0),) * 6)
        case.road(sector, (1,) * 6, ((1023, 1023, 1023),) * 6)
    for _ in range(12):
        case.road(mixed, random_counts(rng, 0), tuple(tuple(rng.randrange(1024) for _ in range(3))
                                                      for _ in range(LAYERS)))

    # cut equal to the chi-square and one below it
    for first, second in ((142, 213), (10, 20), (0, 1), (7, 0)):
        chi2 = first * first + second * second
        for cut in (chi2, chi2 - 1):
            case.cut(cut)
            exact_road(case, exact, 64 * first, 64 * second)
    case.cut(65534)
    for first, second in ((142, 213), (256, 0), (2047, 0)):
        exact_road(case, exact, 64 * first, 64 * second)

    # cut 0 keeps only combinations whose residuals both round to zero
    case.cut(0)
    exact_road(case, exact, 0, 0)
    exact_road(case, exact, -32, 31)
    exact_road(case, exact, 32, 0)
    coordinates = ((512 - 32, 512 + 32, 512), (512, 512 + 31, 512 - 33)) + tuple(
        (rng.randrange(1024),) * 3 for _ in range(4))
    rows = [((1, 0, 0, 0, 0, 0), -512), ((0, 1, 0, 0, 0, 0), -512)] + EXACT_ROWS[2:]
    shifted = rng.choice([s for s in range(SECTORS) if s not in (exact, negative, positive, mixed)])
    case.load(shifted, rows)
    case.road(shifted, (3, 3, 1, 1, 1, 1), coordinates)
    case.road(shifted, (2, 2, 1, 1, 1, 1), ((512 + 32, 512 + 40, 0), (512 + 32, 512 - 33, 0)) + ((0, 0, 0),) * 4)
    case.cut(CUT_RESET)
    case.road(shifted, (3, 3, 1, 1, 1, 1), coordinates)

    # sums of every size and both signs on each tile alone
    used = {exact, negative, positive, mixed, shifted}
    reach = rng.sample([s for s in range(SECTORS) if s not in used], 8)
    for number, sector in enumerate(reach):
        case.load(sector, reach_rows(rng, (1, -1, 0, 0)[number % 4]))
    for tile in range(TILES):
        case.enable(1 << tile)
        case.order(1)
        reach_stretch(case, reach)
        case.order(0)

    # the final adder's carry from bits 19 and 20 through 21 and 22, on each residual row and each tile alone
    carry = rng.sample([s for s in range(SECTORS) if s not in used | set(reach)], 2)
    case.load(carry[0], [ZERO_ROW, CARRY_ROW] + random_rows(rng)[2:])
    case.load(carry[1], [CARRY_ROW, ZERO_ROW] + random_rows(rng)[2:])
    for tile in range(TILES):
        case.enable(1 << tile)
        for sector in carry:
            coordinates = tuple((x, rng.randrange(1024), rng.randrange(1024)) for x in CARRY_POINT)
            case.road(sector, (1,) * LAYERS, coordinates)
    case.enable(ALL_TILES)
    case.end()
    return case


# ORDERING

def last_kept(road, words):
    # the last combination of the road is among its kept tracks
    last = tuple(count - 1 for count in road.counts)
    return kept(words) >= 2 and any(hits_of(word) == last and chi2_of(word) > 0 for word in words)


def ordering_case():
    case = Case("ordering", 404)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 10)
    for sector in sectors:
        case.load(sector, straight_rows(rng, rng.choice([2, 4, 8]), rng.choice([64, 2047])))

    # back-to-back roads where the second road's cut would drop the first road's last kept track
    for _ in range(6):
        first, second = rng.sample(sectors, 2)
        counts = rng.choice([(3, 3, 2, 1, 1, 1), (2, 2, 2, 2, 1, 1), (3, 2, 2, 2, 1, 1), (3, 3, 3, 1, 1, 1)])
        road = case.search(first, counts, lambda road, words, count: last_kept(road, words))
        words = case.send(road).words
        last = tuple(count - 1 for count in road.counts)
        case.cut(min(chi2_of(word) for word in words if hits_of(word) == last) - 1)
        case.road(second, random_counts(rng, 0))
        case.cut(CUT_RESET)

    # The worst kept track is the higher-numbered of two with equal chi-square. Residuals here are small
    # sums of the steps of layers 0 to 3, so equal chi-squares are common.
    steps = rng.choice([s for s in range(SECTORS) if s not in sectors])
    case.load(steps, [((1, 0, 1, 0, 0, 0), -1024), ((0, 1, 0, 1, 0, 0), -1024)] + straight_rows(rng, 1, 256)[2:])

    def stepped(rng, counts):
        return tuple(tuple(512 + 64 * rng.randint(-3, 3) for _ in range(3)) for _ in range(LAYERS))

    def counts(rng):
        return tuple(rng.choice([2, 3]) if layer < 4 else rng.choice([1, 2]) for layer in range(LAYERS))

    for _ in range(6):
        case.send(case.search(steps, counts, lambda road, words, count: count["rule4_tie_replace"] > 0,
                              shape=stepped))

    # a cut write and a constant write behind a road that waits for a tile
    for _ in range(24):
        case.road(rng.choice(sectors), (3, 3, 3, 3, 3, 1))
    waiting, other = rng.sample(sectors, 2)
    road = case.search(waiting, (3, 3, 2, 1, 1, 1), lambda road, words, count: kept(words) >= 2 and chi2_of(words[0]) > 0)
    words = case.send(road).words
    case.cut(max(chi2_of(word) for word in words) - 1)
    case.road(other, (3, 3, 2, 1, 1, 1))
    case.load(waiting)
    case.road(waiting, (3, 3, 2, 1, 1, 1))
    case.cut(CUT_RESET)

    # the same pair at full rate with the tiles idle
    case.drain()
    road = case.search(other, (2, 2, 2, 1, 1, 1), lambda road, words, count: kept(words) >= 2 and chi2_of(words[0]) > 0)
    words = case.send(road).words
    case.cut(max(chi2_of(word) for word in words) - 1)
    case.road(waiting, (2, 2, 2, 1, 1, 1))
    case.cut(CUT_RESET)

    # a road right behind nine writes of its own sector
    sector = rng.choice(sectors)
    counts = (2, 2, 2, 2, 1, 1)
    coordinates = track_coordinates(rng, counts)
    case.road(sector, counts, coordinates)
    case.load(sector)
    case.road(sector, counts, coordinates)

    # writes that change nothing: reserved packets, unused addresses and word indices 9 to 15
    case.drain()
    sector = rng.choice(sectors)
    counts = (3, 2, 2, 1, 1, 1)
    coordinates = track_coordinates(rng, counts)
    case.road(sector, counts, coordinates)
    for _ in range(3):
        case.reserved()
    for address in (0x02, 0x03, 0x10, 0x40, 0x41, 0x80, 0x81, 0xFE, 0xFF):
        case.register(address, 0)
    for index in range(9, 16):
        case.constant(sector, index, rng.getrandbits(64))
    case.road(sector, counts, coordinates)

    # empty layers
    for counts in ((2, 2, 0, 2, 2, 2), (0,) * 6, (1, 1, 1, 1, 1, 0), (0, 3, 3, 3, 3, 3)):
        case.road(rng.choice(sectors), counts)

    # framing: A0 B0 B1, an orphan second word, and A0 B1 C0 C1
    lost = case.make_road(rng.choice(sectors), (2, 2, 2, 1, 1, 1))
    case.add(("W", road_words(lost)[0]))
    case.road(rng.choice(sectors), (2, 2, 2, 1, 1, 1))
    case.add(("W", road_words(case.make_road(rng.choice(sectors), (2, 1, 1, 1, 1, 1)))[1]))
    case.road(rng.choice(sectors), (2, 2, 1, 1, 1, 1))
    joined = case.make_road(rng.choice(sectors), (1, 2, 2, 2, 1, 1))
    donor = case.make_road(rng.choice(sectors), (2, 2, 2, 2, 1, 1))
    case.add(("W", road_words(joined)[0]))
    result = case.add(("W", road_words(donor)[1]))
    assert result is not None and result.tag == donor.tag and result.road.counts == joined.counts
    case.road(rng.choice(sectors), (2, 2, 1, 1, 1, 1))

    # unfinished writes are discarded: a constant word and a cut of 0 that never complete
    sector = rng.choice(sectors)
    counts = (2, 2, 2, 1, 1, 1)
    coordinates = track_coordinates(rng, counts)
    case.add(("W", constant_words(sector, 0, rng.getrandbits(64))[0]))
    case.road(sector, counts, coordinates)
    case.add(("W", register_words(REGISTER_CUT, 0)[0]))
    case.road(sector, counts, coordinates)

    # eight roads of one combination behind one of 16, first on a single tile, where they keep their order
    for enable in (0x01, ALL_TILES):
        case.enable(enable)
        if enable == 0x01:
            case.order(1)
        sector = rng.choice(sectors)
        case.send(case.search(sector, (2, 2, 2, 2, 1, 1), lambda road, words, count: kept(words) == 2))
        for _ in range(8):
            case.road(rng.choice(sectors), (1,) * 6)
        if enable == 0x01:
            for sector in rng.sample(sectors, 3):
                case.send(case.search(sector, (2, 2, 2, 2, 1, 1), lambda road, words, count: kept(words) == 2))
            case.order(0)
    case.end()
    return case


# BACKPRESSURE

# two to five layers with more than one hit, which bound the tracks kept at 1, 2, 3 and 4
FULL_COUNTS = [(3, 3, 1, 1, 1, 1), (2, 2, 2, 1, 1, 1), (3, 3, 2, 1, 1, 1), (3, 3, 3, 1, 1, 1), (3, 2, 2, 2, 1, 1),
               (3, 3, 2, 2, 1, 1), (3, 3, 3, 2, 1, 1), (2, 2, 2, 2, 2, 1), (2, 2, 2, 2, 3, 1), (3, 3, 2, 1, 2, 1)]


def most_tracks(case, sector, counts):
    for least in (4, 3, 2, 1):
        try:
            return case.search(sector, counts, lambda road, words, count: kept(words) >= least, tries=300)
        except RuntimeError:
            pass
    raise RuntimeError("%s: no road keeps a track for counts %s" % (case.name, counts))


def backpressure_case():
    # The overload runs for about 3,000 cycles with track_ready low 90% of the time. A 10,000-cycle overload
    # would not fit the simulation time of the whole set.
    case = Case("backpressure", 505, stall=90, stall_length=3)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 6)
    for sector in sectors:
        case.load(sector, straight_rows(rng, rng.choice([2, 4]), 256))

    for _ in range(4):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.hold(1000)
    for _ in range(40):
        counts = rng.choice([(2, 2, 2, 2, 2, 1), (3, 3, 2, 1, 1, 1), (3, 2, 2, 2, 1, 1), (1,) * 6])
        case.road(rng.choice(sectors), counts)
    case.drain()

    # one road per tile that keeps four tracks, arriving together on idle tiles
    for _ in range(2):
        burst = [case.search(rng.choice(sectors), (2, 2, 2, 2, 2, 1),
                             lambda road, words, count: kept(words) == 4) for _ in range(TILES)]
        for road in burst:
            case.send(road)
        case.drain()

    # Each tile alone under the stalls, with roads that keep the most tracks their counts allow, so its track
    # queue runs full and every start depends on the room left.
    for tile in range(TILES):
        case.enable(1 << tile)
        case.order(1)
        for _ in range(40):
            counts = list(rng.choice(FULL_COUNTS))
            rng.shuffle(counts)
            case.send(most_tracks(case, rng.choice(sectors), counts))
        case.order(0)
        case.drain()
    case.enable(ALL_TILES)

    for _ in range(30):
        case.road(rng.choice(sectors), random_counts(rng, 0.02))
    case.end()
    return case


# RESET

def reset_case():
    case = Case("reset", 606, gap=10, stall=10, stall_length=4)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 4)

    # from the random start
    case.reset()
    for sector in sectors:
        case.load(sector, straight_rows(rng, rng.choice([2, 4, 8]), 256))
    low = 400
    case.cut(low)
    case.road(sectors[0], (2, 2, 2, 1, 1, 1))
    case.drain()

    # in mid-traffic
    case.hold(400)
    for _ in range(12):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.reset()
    case.send(case.search(rng.choice(sectors), (3, 2, 2, 1, 1, 1),
                          lambda road, words, count: kept(words) and max(chi2_of(w) for w in words) > low))
    case.drain()

    # between the two words of a constant write while words keep coming
    sector = sectors[1]
    first, second = constant_words(sector, 4, rng.getrandbits(64))
    case.add(("W", first))
    case.reset()
    case.add(("W", second))
    case.road(sector, (3, 2, 2, 1, 1, 1))
    case.cut(low)
    for _ in range(6):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.drain()

    # between the two words of a road
    first, second = road_words(case.make_road(rng.choice(sectors), (2, 2, 1, 1, 1, 1)))
    case.add(("W", first))
    case.reset()
    case.add(("W", second))
    for _ in range(4):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.drain()

    # With the output running and no hold. The waits put three of the four resets between the words of a road
    # with the present timing, and the bench prints each road that a reset cuts.
    for wait in (55, 75, 95, 115):
        for _ in range(12):
            case.send(case.search(rng.choice(sectors), (2, 2, 2, 2, 2, 1),
                                  lambda road, words, count: kept(words) == 4))
        case.idle(wait)
        case.reset()
        case.road(rng.choice(sectors), random_counts(rng, 0))
        case.drain()

    # with words waiting in the tiles and the track queues
    case.hold(300)
    for _ in range(10):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.reset(20)

    # access in the first cycle after the reset ends
    case.road(rng.choice(sectors), (2, 2, 2, 1, 1, 1))
    case.drain()
    case.reset()
    case.road(rng.choice(sectors), (2, 2, 2, 1, 1, 1))
    for _ in range(4):
        case.road(rng.choice(sectors), random_counts(rng, 0))
    case.end()
    return case


# TILE ENABLE

def tile_enable_case():
    case = Case("tile_enable", 707, gap=5, stall=10, stall_length=3)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 4)
    for sector in sectors:
        case.load(sector)

    def roads(number, choices):
        for _ in range(number):
            case.road(rng.choice(sectors), rng.choice(choices))

    # Each single-tile stretch opens with a long road, so roads that reach another tile overtake it.
    def single(number, choices):
        case.order(1)
        case.road(rng.choice(sectors), (3, 3, 3, 3, 2, 1))
        roads(number, choices)

    roads(30, [(3, 3, 3, 2, 1, 1), (3, 3, 3, 1, 1, 1), (3, 3, 3, 3, 1, 1)])
    case.enable(0x04)
    single(14, [(3, 3, 2, 1, 1, 1), (3, 3, 1, 1, 1, 1)])

    # bits 3:0 zero, so these writes are ignored and the order still holds
    case.enable(0x00)
    roads(6, [(3, 3, 1, 1, 1, 1), (2, 2, 1, 1, 1, 1)])
    case.enable(0x30)
    roads(6, [(3, 3, 1, 1, 1, 1), (2, 2, 1, 1, 1, 1)])
    case.enable(0xFFFFFFC0)
    roads(6, [(3, 3, 1, 1, 1, 1), (2, 2, 1, 1, 1, 1)])
    case.order(0)

    # 0x21 leaves tile 0 alone
    case.enable(0x21)
    single(10, [(3, 3, 2, 1, 1, 1), (3, 3, 1, 1, 1, 1)])
    case.order(0)

    # every tile again, with bits above 3 ignored
    case.enable(0x3F)
    roads(24, [(3, 3, 2, 1, 1, 1), (3, 3, 3, 1, 1, 1), random_counts(rng, 0)])
    case.end()
    assert case.fitter.tile_enable == ALL_TILES
    return case


# WORKLOAD

def workload_case():
    case = Case("workload", 808, figure=True)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 8)
    for sector in sectors:
        case.load(sector, straight_rows(rng, rng.choice([2, 4, 8]), rng.choice([64, 256])))

    # every road keeps the most tracks that its size allows, at the reset cut
    for number in range(1200):
        counts = list(WORKLOAD_COUNTS[number % len(WORKLOAD_COUNTS)])
        rng.shuffle(counts)
        most = MOST_TRACKS[product(counts)]
        case.send(case.search(rng.choice(sectors), counts, lambda road, words, count: kept(words) == most))
    case.end()
    assert case.fitter.cut == CUT_RESET
    return case


# MODES

def modes_case():
    case = Case("modes", 909, gap=5, stall=5, stall_length=2)
    rng = case.random
    sectors = rng.sample(range(SECTORS), 3)

    def traffic(cut):
        for sector in sectors:
            case.load(sector)
        if cut is not None:
            case.cut(cut)
        for _ in range(10):
            case.road(rng.choice(sectors), random_counts(rng, 0))

    traffic(1000)
    case.drain()
    case.mode("mbist")
    case.bist(0)
    case.mode("func")
    traffic(None)
    case.drain()
    case.mode("shift")
    case.mode("func")
    traffic(None)
    case.end()
    return case


def mbist_case(name, seed):
    case = Case(name, seed)
    case.mode("mbist")
    case.bist(1)
    case.end()
    return case


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else CASES
    os.makedirs(directory, exist_ok=True)
    cases = [random_case, duplicate_case, extremes_case, ordering_case, backpressure_case, reset_case,
             tile_enable_case, workload_case, modes_case,
             lambda: mbist_case("mbist_stuck256", 1001), lambda: mbist_case("mbist_stuck512", 1002)]
    total = 0
    for make in cases:
        total += write_case(make(), directory)
    print("%-15s cycles ~%6d" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
