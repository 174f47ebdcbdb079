#!/usr/bin/env python3
import argparse
import math
import random
import struct
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import tbu_model as model  # noqa: E402
from tbu_model import SLICES, CaseBatch, Gaussian, Grid  # noqa: E402

MAX_GAUSS_LINES = 65536
MAX_EXPECT_LINES = 131072
MAX_BATCHES = 64

DEFAULT_GRID = Grid()
LARGE_GRID = Grid(255, 127)


# NUMBER FORMATS

def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_fields(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def fixed_mean(pixels):
    return max(-32768, min(32767, round(pixels * 8)))


def random_depth(rng):
    return fp32_fields(0, rng.randint(96, 159), rng.getrandbits(23))


def special_depth(rng):
    choice = rng.randrange(12)
    sign = rng.getrandbits(1)
    if choice == 0:
        return fp32_fields(sign, 0, 0)
    if choice == 1:
        return fp32_fields(sign, 0, rng.randint(1, 0x7FFFFF))
    if choice == 2:
        return fp32_fields(sign, 255, 0)
    if choice == 3:
        return fp32_fields(sign, 255, rng.randint(1, 0x7FFFFF))
    if choice == 4:
        return fp32_fields(1, rng.randint(1, 254), rng.getrandbits(23))
    if choice in (5, 6):
        return fp32_fields(0, rng.choice((95, 96, 159, 160)), rng.getrandbits(23))
    if choice == 7:
        return fp32_fields(0, rng.randint(1, 95), rng.getrandbits(23))
    if choice == 8:
        return fp32_fields(0, rng.randint(160, 254), rng.getrandbits(23))
    return fp32_bits(rng.uniform(0.05, 200.0))


# GAUSSIAN SHAPES

def ellipse_conic(sigma_major, sigma_minor, angle):
    cosine, sine = math.cos(angle), math.sin(angle)
    variance_major, variance_minor = sigma_major ** 2, sigma_minor ** 2
    xx = variance_major * cosine ** 2 + variance_minor * sine ** 2
    yy = variance_major * sine ** 2 + variance_minor * cosine ** 2
    xy = (variance_major - variance_minor) * cosine * sine
    determinant = xx * yy - xy * xy
    return (yy / determinant, -xy / determinant, xx / determinant), (xx, yy)


def extent_code(half_size):
    code = math.ceil(half_size / 4)
    return 255 if code > 254 else code


def random_conic_bits(rng):
    choice = rng.randrange(7)
    if choice == 0:
        return tuple(rng.getrandbits(16) for _ in range(3))
    if choice == 1:
        return fp16_bits(-rng.uniform(0.01, 2)), fp16_bits(0.0), fp16_bits(rng.uniform(0.01, 2))
    if choice == 2:
        return fp16_bits(0.5), fp16_bits(rng.uniform(-0.1, 0.1)), fp16_bits(0.0)
    if choice == 3:
        return fp16_bits(0.3), fp16_bits(rng.choice((0.5, -0.5))), fp16_bits(0.3)
    if choice == 4:
        return fp16_bits(0.25), 0x7C00 | rng.getrandbits(10) | rng.getrandbits(1) << 15, fp16_bits(0.25)
    if choice == 5:
        return tuple(rng.randint(1, 0x3FF) for _ in range(3))
    return fp16_bits(rng.uniform(100, 60000)), fp16_bits(0.0), fp16_bits(rng.uniform(100, 60000))


def random_gaussian(rng, grid, ordinary=False):
    width, height = grid.tiles_x * 16, grid.tiles_y * 16
    if ordinary or rng.random() < 0.75:
        x, y = rng.uniform(0, width), rng.uniform(0, height)
    elif rng.random() < 0.6:
        x, y = rng.uniform(-300, width + 300), rng.uniform(-300, height + 300)
    else:
        x, y = rng.uniform(-4096, 4096), rng.uniform(-4096, 4096)

    if ordinary:
        opacity = rng.randint(8, 255)
    else:
        opacity = rng.choice((0, 1, 255, rng.randint(2, 254), rng.randint(2, 254),
                              rng.randint(2, 254), rng.randint(2, 254), rng.randint(2, 254)))

    if ordinary or rng.random() < 0.7:
        depth = random_depth(rng)
    else:
        depth = special_depth(rng)

    if ordinary:
        sigma_major = math.exp(rng.uniform(math.log(0.4), math.log(6.0)))
    elif rng.random() < 0.97:
        sigma_major = math.exp(rng.uniform(math.log(0.4), math.log(16.0)))
    else:
        sigma_major = math.exp(rng.uniform(math.log(16.0), math.log(320.0)))
    sigma_minor = sigma_major * rng.uniform(0.15, 1.0)
    conic, variance = ellipse_conic(sigma_major, sigma_minor, rng.uniform(0, math.pi))
    conic_bits = tuple(fp16_bits(value) for value in conic)
    threshold = 2 * math.log(opacity) if opacity > 1 else 0.0
    ext_x = extent_code(math.sqrt(threshold * variance[0]))
    ext_y = extent_code(math.sqrt(threshold * variance[1]))

    if not ordinary:
        if rng.random() < 0.15:
            conic_bits = random_conic_bits(rng)
        if rng.random() < 0.1:
            ext_x = max(0, min(254, ext_x + rng.randint(-2, 3)))
            ext_y = max(0, min(254, ext_y + rng.randint(-2, 3)))
        if rng.random() < 0.03:
            ext_x, ext_y = rng.choice(((255, ext_y), (ext_x, 255), (255, 255)))

    return Gaussian(rng.getrandbits(32), fixed_mean(x), fixed_mean(y), ext_x, ext_y,
                    *conic_bits, opacity, depth)


def tile_gaussian(identifier, tx, ty, mean_x, mean_y, ext, conic, depth, opacity=255):
    return Gaussian(identifier, fixed_mean(16 * tx + mean_x), fixed_mean(16 * ty + mean_y),
                    ext[0], ext[1], *(fp16_bits(value) for value in conic), opacity, depth)


def footprint_tile(rng, grid, start_slice, width, height):
    ty = rng.randrange(grid.tiles_y - height + 1)
    columns = [tx for tx in range(grid.tiles_x - width + 1) if (tx + ty) % SLICES == start_slice]
    return rng.choice(columns), ty


# Offsets inside a tile put the mean 4 px from the next tile's first pixel
# centres (12.5) or the previous tile's last (3.5), so an extent code of 2
# reaches exactly one neighbour on that axis.
NEAR_HIGH = 12.5
NEAR_LOW = 3.5
CENTRE = 8.5


def footprint_gaussian(rng, identifier, tx, ty, width, height, depth):
    if (width, height) == (1, 1):
        return tile_gaussian(identifier, tx, ty, CENTRE, CENTRE, (1, 1), (0.75, 0.0, 0.75), depth)

    offset_x, ext_x, conic_a = CENTRE, 1, 0.75
    if width == 2:
        offset_x, ext_x, conic_a = rng.choice((NEAR_HIGH, 16 + NEAR_LOW)), 2, 0.1875
    offset_y, ext_y, conic_c = CENTRE, 1, 0.75
    if height == 2:
        offset_y, ext_y, conic_c = rng.choice((NEAR_HIGH, 16 + NEAR_LOW)), 2, 0.1875
    return tile_gaussian(identifier, tx, ty, offset_x, offset_y, (ext_x, ext_y),
                         (conic_a, 0.0, conic_c), depth)


# A = C = 0.65625 reaches a neighbour 4 px away (q = 10.5) but not the
# diagonal tile (q = 21), and the tile test still rejects it after widening.
CUT_CONIC = 0.65625


def cut_corner_gaussian(identifier, tx, ty, mean_corner, depth):
    offset_x = NEAR_HIGH if mean_corner[0] == 0 else 16 + NEAR_LOW
    offset_y = NEAR_HIGH if mean_corner[1] == 0 else 16 + NEAR_LOW
    return tile_gaussian(identifier, tx, ty, offset_x, offset_y, (2, 2), (CUT_CONIC, 0.0, CUT_CONIC), depth)


# OFF-SCREEN MEANS

SIDES = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def edge_tiles(grid, number):
    last_x, last_y = grid.tiles_x - 1, grid.tiles_y - 1
    tiles = set()
    for tx in range(grid.tiles_x):
        tiles.update(((tx, 0), (tx, last_y)))
    for ty in range(grid.tiles_y):
        tiles.update(((0, ty), (last_x, ty)))
    return sorted(tile for tile in tiles if model.slice_of(*tile) == number)


def off_axis(rng, tile, last):
    sides = ([-1] if tile == 0 else []) + ([1] if tile == last else [])
    return rng.choice(sides) if sides and rng.random() < 0.8 else 0


# The mean lies 4 to 7.5 px beyond the edge tile and the extent beyond it is
# 8 px, so the rectangle is that tile alone. Most of these ellipses miss the
# tile, which only the anchor rule keeps.
def edge_gaussian(rng, grid, number, depth):
    while True:
        tx, ty = rng.choice(edge_tiles(grid, number))
        side_x = off_axis(rng, tx, grid.tiles_x - 1)
        side_y = off_axis(rng, ty, grid.tiles_y - 1)
        if side_x or side_y:
            break
    offsets = {-1: -rng.uniform(4.0, 7.5), 0: CENTRE, 1: 16 + rng.uniform(4.0, 7.5)}
    conic = rng.choice((2.0, 0.75, 0.3))
    return tile_gaussian(0, tx, ty, offsets[side_x], offsets[side_y], (1 + abs(side_x), 1 + abs(side_y)),
                         (conic, 0.0, conic), depth)


def off_screen_gaussian(rng, grid, side, sigma_major, sigma_minor):
    conic, variance = ellipse_conic(sigma_major, sigma_minor, rng.uniform(0, math.pi))
    threshold = 2 * math.log(255)
    half_x, half_y = (math.sqrt(threshold * value) for value in variance)

    width, height = grid.tiles_x * 16, grid.tiles_y * 16
    beyond_x, beyond_y = (rng.uniform(0.05, 0.9) * half for half in (half_x, half_y))
    x = rng.uniform(0, width) if side[0] == 0 else (-beyond_x if side[0] < 0 else width + beyond_x)
    y = rng.uniform(0, height) if side[1] == 0 else (-beyond_y if side[1] < 0 else height + beyond_y)
    return Gaussian(rng.getrandbits(32), fixed_mean(x), fixed_mean(y), extent_code(half_x), extent_code(half_y),
                    *(fp16_bits(value) for value in conic), 255, random_depth(rng))


# Round and thin Gaussians beyond each edge and corner, and one the size of
# the review's example (1/255 radius of 400 px)
def off_screen_mix(rng, grid):
    gaussians = []
    for side in SIDES:
        sigma = math.exp(rng.uniform(math.log(2.0), math.log(40.0)))
        gaussians.append(off_screen_gaussian(rng, grid, side, sigma, sigma))
        sigma = rng.uniform(20.0, 120.0)
        gaussians.append(off_screen_gaussian(rng, grid, side, sigma, rng.uniform(1.5, 6.0)))
    sigma = 400 / math.sqrt(2 * math.log(255))
    gaussians.append(off_screen_gaussian(rng, grid, rng.choice(SIDES), sigma, sigma))
    return gaussians


# CASES

def astuple(gaussian):
    return tuple(getattr(gaussian, name) for name, *_ in model.PROJ_FIELDS)


def workload():
    rng = random.Random(100)
    grid = DEFAULT_GRID
    batches = []

    def identifier(batch, index):
        return 0x57 << 24 | batch << 16 | index

    def footprint_batch(number, plan, depth_of, edge_per_slice=0):
        gaussians = []
        for width, height, per_slice in plan:
            for start in range(SLICES):
                for _ in range(per_slice):
                    tx, ty = footprint_tile(rng, grid, start, width, height)
                    gaussians.append(footprint_gaussian(rng, 0, tx, ty, width, height, depth_of()))
        for start in range(SLICES):
            for _ in range(edge_per_slice):
                gaussians.append(edge_gaussian(rng, grid, start, depth_of()))
        rng.shuffle(gaussians)
        return [Gaussian(identifier(number, index), *astuple(gaussian)[1:])
                for index, gaussian in enumerate(gaussians)]

    same_depth = fp32_bits(2.5)
    batches.append(footprint_batch(1, [(1, 2, 512)], lambda: random_depth(rng)))
    batches.append(footprint_batch(2, [(1, 2, 512)], lambda: same_depth))
    batches.append(footprint_batch(3, [(2, 1, 512)], lambda: random_depth(rng)))
    batches.append(footprint_batch(4, [(2, 2, 256)], lambda: random_depth(rng)))
    batches.append(footprint_batch(5, [(1, 2, 128), (2, 1, 128), (2, 2, 120)], lambda: random_depth(rng),
                                   edge_per_slice=32))

    # 1,024 is not a multiple of three, so 2,728 cut squares give 1,023 pairs
    # a slice and three smaller Gaussians add the last pair of each slice.
    gaussians = []
    for start in range(SLICES):
        corners = [(0, 0)] * 85 + [(1, 1)] * 85 + [(1, 0)] * 86 + [(0, 1)] * 85
        for corner in corners:
            tx, ty = footprint_tile(rng, grid, start, 2, 2)
            gaussians.append(cut_corner_gaussian(0, tx, ty, corner, random_depth(rng)))
    for start, corner in ((0, (1, 0)), (3, (0, 1))):
        tx, ty = footprint_tile(rng, grid, start, 2, 2)
        gaussians.append(cut_corner_gaussian(0, tx, ty, corner, random_depth(rng)))
    tx, ty = footprint_tile(rng, grid, 6, 1, 2)
    gaussians.append(footprint_gaussian(rng, 0, tx, ty, 1, 2, random_depth(rng)))
    rng.shuffle(gaussians)
    batches.append([Gaussian(identifier(6, index), *astuple(gaussian)[1:])
                    for index, gaussian in enumerate(gaussians)])

    for gaussians in batches:
        for gaussian in gaussians:
            if model.mean_tile(gaussian, grid) is None:
                footprint = 1
            else:
                footprint = {(1, 1): 1, (1, 2): 2, (2, 1): 2, (2, 2): 4}[gaussian.ext_x, gaussian.ext_y]
                footprint -= gaussian.conic_a == fp16_bits(CUT_CONIC)
            if len(model.kept_tiles(gaussian, grid)) != footprint:
                raise AssertionError(f"Gaussian 0x{gaussian.id:08x} does not keep {footprint} tiles")
        result = model.run_batch(gaussians, grid)
        counts = [len(pairs) for pairs in result.accepted]
        if counts != [1024] * SLICES or result.drop_mask:
            raise AssertionError(f"workload batch is not evenly spread: {counts}")

    return [CaseBatch(gaussians, grid, apply=index == 0, check_drop=index == len(batches) - 1)
            for index, gaussians in enumerate(batches)]


def random_grid(rng):
    return Grid(rng.randint(0, 255), rng.randint(0, 127))


def random_case(seed):
    rng = random.Random(seed)
    batch_count = rng.randint(6, 9)
    grids = [random_grid(rng) for _ in range(rng.randint(2, 3))]
    changes = sorted(rng.sample(range(1, batch_count), len(grids) - 1))

    batches = []
    grid_index = 0
    for number in range(batch_count):
        apply = number == 0 or number in changes
        if number in changes:
            grid_index += 1
        grid = grids[grid_index]
        size = rng.choice((1, rng.randint(2, 40), rng.randint(40, 300), rng.randint(100, 600)))
        gaussians = [random_gaussian(rng, grid) for _ in range(size)]
        batches.append(CaseBatch(gaussians, grid, apply=apply, check_drop=True))

    # Every rectangle size from 1x1 to 12x12, so that the walk meets each
    # width and height, the 8x8 square among them, on the default grid.
    gaussians = []
    for width in range(1, 13):
        for height in range(1, 13):
            gaussians.append(sized_gaussian(rng, DEFAULT_GRID, width, height))
    gaussians += off_screen_mix(rng, DEFAULT_GRID)
    rng.shuffle(gaussians)
    batches.append(CaseBatch(gaussians, DEFAULT_GRID, apply=True, check_drop=True))
    return batches


def sized_gaussian(rng, grid, width, height):
    while True:
        gaussian = random_gaussian(rng, grid, ordinary=True)
        mean_x = rng.randint(16 * 16, (grid.tiles_x - 16) * 16) * 8 + rng.randint(0, 7)
        mean_y = rng.randint(16 * 16, (grid.tiles_y - 16) * 16) * 8 + rng.randint(0, 7)
        ext_x = rng.randint(max(0, 2 * width - 4), 2 * width + 2)
        ext_y = rng.randint(max(0, 2 * height - 4), 2 * height + 2)
        gaussian = Gaussian(gaussian.id, mean_x, mean_y, ext_x, ext_y, gaussian.conic_a, gaussian.conic_b,
                            gaussian.conic_c, gaussian.opacity, gaussian.depth)
        rectangle = model.tile_rectangle(gaussian, grid)
        if rectangle.hi_x - rectangle.lo_x + 1 == width and rectangle.hi_y - rectangle.lo_y + 1 == height:
            return gaussian


def ordinary_batch(rng, grid, count, avoid_slice=None):
    gaussians = []
    while len(gaussians) < count:
        gaussian = random_gaussian(rng, grid, ordinary=True)
        slices = {number for number, _ in model.gaussian_pairs(gaussian, grid)}
        if avoid_slice is None or avoid_slice not in slices:
            gaussians.append(gaussian)
    return gaussians


def overflow():
    rng = random.Random(300)
    grid = DEFAULT_GRID
    per_slice = (1000, 512, 1023, 1300, 1024, 1025, 300, 1)

    gaussians = []
    for number, count in enumerate(per_slice):
        for _ in range(count):
            tx, ty = footprint_tile(rng, grid, number, 1, 1)
            gaussians.append(footprint_gaussian(rng, rng.getrandbits(32), tx, ty, 1, 1, random_depth(rng)))
    rng.shuffle(gaussians)

    result = model.run_batch(gaussians, grid)
    if result.dropped != [0, 0, 0, 276, 0, 1, 0, 0]:
        raise AssertionError(f"overflow batch drops {result.dropped}")

    return [
        CaseBatch(gaussians, grid, apply=True, check_drop=True),
        CaseBatch(ordinary_batch(rng, grid, 120), grid, check_drop=True),
        CaseBatch(ordinary_batch(rng, grid, 120), grid, apply=True, check_drop=True),
    ]


def empty():
    rng = random.Random(400)
    grid = DEFAULT_GRID
    width, height = grid.tiles_x * 16, grid.tiles_y * 16
    conic = (0.05, 0.0, 0.05)
    depth = fp32_bits(1.0)

    # No pairs: opacity 0, or rectangles beyond each edge
    nothing = [
        tile_gaussian(0xE0000001, 10, 10, 8, 8, (4, 4), conic, depth, opacity=0),
        tile_gaussian(0xE0000002, 0, 0, 8, 8, (255, 255), conic, depth, opacity=0),
        tile_gaussian(0xE0000003, 0, 0, -40.5, 100, (8, 2), conic, depth),
        tile_gaussian(0xE0000004, 0, 0, width + 40, 100, (8, 2), conic, depth),
        tile_gaussian(0xE0000005, 0, 0, 200, -70, (2, 12), conic, depth),
        tile_gaussian(0xE0000006, 0, 0, 200, height + 70, (2, 12), conic, depth),
        tile_gaussian(0xE0000007, 0, 0, -3000, -3000, (255, 20), conic, depth),
        tile_gaussian(0xE0000008, 0, 0, 4000, 300, (20, 255), conic, depth),
        tile_gaussian(0xE0000009, 0, 0, -0.125, -0.125, (0, 0), conic, depth),
    ]
    for gaussian in nothing:
        if model.gaussian_pairs(gaussian, grid):
            raise AssertionError(f"Gaussian 0x{gaussian.id:08x} gives pairs")

    # Saturated extents on the largest grid. The round Gaussian (sigma 600 px)
    # fills every slice within its first rows, so it comes after the stripes,
    # and its mean sits in row 0 so that tile (63, 0) is among the kept pairs.
    depth_far = fp32_bits(40.0)
    round_conic = (1 / 360000, 0.0, 1 / 360000)
    saturated = [
        tile_gaussian(0xE1000001, 100, 40, 8.5, 8.5, (255, 1), (0.0001, 0.0, 0.7), depth),
        tile_gaussian(0xE1000002, 0, 60, -3000, 8.5, (255, 2), (1e-6, 0.0, 0.2), depth_far),
        tile_gaussian(0xE1000003, 7, 20, 8.5, 8.5, (1, 255), (0.7, 0.0, 0.0001), depth),
        tile_gaussian(0xE1000004, 200, 0, 3.5, 3000, (2, 255), (0.2, 0.0, 1e-6), depth_far),
        tile_gaussian(0xE1000005, 128, 0, 4, 12, (255, 255), round_conic, fp32_bits(3.0)),
        tile_gaussian(0xE1000006, 0, 0, -2000, 3000, (255, 255), (-1.0, 0.0, 1.0), depth),
    ]
    result = model.run_batch(saturated, LARGE_GRID)
    kept_63 = any(model.pair_sort_key(pair) >> 18 == model.local_tile(63, 0) for pair in result.accepted[63 % 8])
    if result.drop_mask != 0xFF or not kept_63:
        raise AssertionError("saturated batch does not drop everywhere or lost tile (63, 0)")

    one_short = ordinary_batch(rng, grid, 150, avoid_slice=4)

    return [
        CaseBatch(nothing, grid, apply=True, check_drop=True),
        CaseBatch(saturated, LARGE_GRID, apply=True, check_drop=True),
        CaseBatch(one_short, grid, apply=True, check_drop=True),
    ]


def keyed_depth(rng, key):
    return fp32_fields(0, (key >> 12) + 96, (key & 0xFFF) << 11 | rng.getrandbits(11))


def one_tile_gaussian(rng, tx, ty, depth):
    return tile_gaussian(rng.getrandbits(32), tx, ty, CENTRE, CENTRE, (1, 1), (0.75, 0.0, 0.75), depth)


def merge_slices(streams):
    gaussians = []
    while any(streams):
        for stream in streams:
            if stream:
                gaussians.append(stream.pop(0))
    return gaussians


# Bucket 0 (first digit) fills positions 0 to 63 and bucket 63 positions 960
# to 1,023, which map to the same banks. Alternating the two in arrival order
# sends both lanes of the first pass into one bank for 64 cycles. Even slices
# meet this at the start of the pass and odd slices at its end, so that a
# pass ends with writes still queued.
def bank_conflict_batch(rng, grid):
    streams = []
    for number in range(SLICES):
        middle = []
        for _ in range(896):
            tx, ty = footprint_tile(rng, grid, number, 1, 1)
            middle.append(one_tile_gaussian(rng, tx, ty, keyed_depth(rng, rng.getrandbits(12) << 6 | rng.randint(1, 62))))
        paired = []
        for _ in range(64):
            for digit in (0, 63):
                tx, ty = footprint_tile(rng, grid, number, 1, 1)
                paired.append(one_tile_gaussian(rng, tx, ty, keyed_depth(rng, rng.getrandbits(12) << 6 | digit)))
        streams.append(paired + middle if number % 2 == 0 else middle + paired)
    return merge_slices(streams)


# Every first-pass bucket holds 16 keys, so bucket j starts at position 16j.
# Keys are ordered so that in three bursts of 64 keys each bucket's next
# position lies in bank 0, which sends both lanes into one bank for 32 cycles
# at a time and keeps its conflict FIFO full. Between bursts, keys move each
# bucket on to its next position in bank 0. The pass ends with the last key
# of each bucket that ends in bank 0, so the pipeline also holds while its
# reads run out.
def bank_of(position):
    return (position ^ position >> 2 ^ position >> 4 ^ position >> 6 ^ position >> 8) & 3


def bank_burst_digits(rng):
    ready = {bank: [step for step in range(16) if bank_of(step) == bank] for bank in range(4)}
    count = [0] * 64
    order = []
    for burst in range(3):
        moves = []
        for bucket in range(64):
            target = ready[bank_of(16 * bucket)][burst]
            moves += [bucket] * (target - count[bucket])
            count[bucket] = target
        rng.shuffle(moves)
        buckets = list(range(64))
        rng.shuffle(buckets)
        order += moves + buckets
        for bucket in buckets:
            count[bucket] += 1
    last = [bucket for bucket in range(64) if bank_of(16 * bucket + 15) == 0]
    rest = [bucket for bucket in range(64) for _ in range(16 - count[bucket] - (bucket in last))]
    rng.shuffle(rest)
    rng.shuffle(last)
    return order + rest + last


def bank_burst_batch(rng, grid):
    streams = []
    for number in range(SLICES):
        stream = []
        for digit in bank_burst_digits(rng):
            tx, ty = footprint_tile(rng, grid, number, 1, 1)
            stream.append(one_tile_gaussian(rng, tx, ty, keyed_depth(rng, rng.getrandbits(12) << 6 | digit)))
        streams.append(stream)
    return merge_slices(streams)


# Three quarters of each slice's keys share one key whose five digits are all
# the same value, so that every pass has over 256 keys a lane in that bucket
# and keys in the buckets around it. The value differs between slices.
HEAVY_DIGITS = (16, 5, 33, 47, 60, 1, 24, 40)


def heavy_bucket_batch(rng, grid):
    streams = []
    for number, digit in enumerate(HEAVY_DIGITS):
        local = digit << 6 | digit
        ty = local >> 5
        tx = (local & 31) << 3 | (number - ty) % SLICES
        gaussians = [one_tile_gaussian(rng, tx, ty, keyed_depth(rng, digit << 12 | digit << 6 | digit))
                     for _ in range(768)]
        for _ in range(256):
            tx_other, ty_other = footprint_tile(rng, grid, number, 1, 1)
            gaussians.append(one_tile_gaussian(rng, tx_other, ty_other, random_depth(rng)))
        rng.shuffle(gaussians)
        streams.append(gaussians)
    return merge_slices(streams)


def depth():
    rng = random.Random(500)
    values = []
    for sign in (0, 1):
        for exponent, fraction in (
            (95, 0), (95, 0x780000), (95, 0x7FFFFF),
            (96, 0), (96, 0x7FF), (96, 0x800), (96, 0x7FFFFF),
            (159, 0), (159, 0x7FF800), (159, 0x7FFFFF),
            (160, 0), (160, 0x123456),
            (0, 0), (0, 1), (0, 0x7FFFFF),
            (255, 0), (255, 1), (255, 0x400000), (255, 0x7FFFFF),
            (1, 0), (127, 0), (127, 0x000800), (128, 0x400000), (254, 0x7FFFFF),
        ):
            values.append(fp32_fields(sign, exponent, fraction))

    values = values * 2
    rng.shuffle(values)

    def batch(tx, ty, order, tag):
        return [tile_gaussian(tag << 24 | index, tx, ty, CENTRE, CENTRE, (1, 1), (0.75, 0.0, 0.75), value)
                for index, value in enumerate(order)]

    first = batch(37, 20, values, 0xD1)
    second = batch(5, 2, values[::-1], 0xD2)
    for gaussians in (first, second):
        tiles = {model.kept_tiles(gaussian, DEFAULT_GRID)[0] for gaussian in gaussians}
        if len(tiles) != 1:
            raise AssertionError("depth case Gaussians are not in one tile")

    conflict = bank_conflict_batch(rng, DEFAULT_GRID)
    heavy = heavy_bucket_batch(rng, LARGE_GRID)
    burst = bank_burst_batch(rng, DEFAULT_GRID)
    for gaussians, grid, what in ((conflict, DEFAULT_GRID, "bank conflict"), (heavy, LARGE_GRID, "heavy bucket"),
                                  (burst, DEFAULT_GRID, "bank burst")):
        if any(len(model.kept_tiles(gaussian, grid)) != 1 for gaussian in gaussians):
            raise AssertionError(f"{what} batch has a Gaussian that does not keep one tile")
        result = model.run_batch(gaussians, grid)
        if [len(pairs) for pairs in result.accepted] != [1024] * SLICES or result.drop_mask:
            raise AssertionError(f"{what} batch does not fill every slice")

    return [CaseBatch(first, DEFAULT_GRID, apply=True),
            CaseBatch(second, DEFAULT_GRID, check_drop=True),
            CaseBatch(conflict, DEFAULT_GRID),
            CaseBatch(heavy, LARGE_GRID, apply=True, check_drop=True),
            CaseBatch(burst, DEFAULT_GRID, apply=True, check_drop=True)]


def full_batch(rng, grid):
    gaussians = []
    for number in range(SLICES):
        for _ in range(256):
            tx, ty = footprint_tile(rng, grid, number, 2, 2)
            gaussians.append(footprint_gaussian(rng, rng.getrandbits(32), tx, ty, 2, 2, random_depth(rng)))
    rng.shuffle(gaussians)
    return gaussians


# Batch 1 is cut by a core reset during acceptance and batch 3 by one during
# its passes. Batches 3 and 4 fill every slice.
def reset():
    rng = random.Random(600)
    batches = [ordinary_batch(rng, DEFAULT_GRID, 100) for _ in range(2)]
    batches += [full_batch(rng, DEFAULT_GRID) for _ in range(2)]
    for gaussians in batches[2:]:
        result = model.run_batch(gaussians, DEFAULT_GRID)
        if [len(pairs) for pairs in result.accepted] != [1024] * SLICES or result.drop_mask:
            raise AssertionError("reset batch does not fill every slice")
    return [CaseBatch(gaussians, DEFAULT_GRID, apply=index == 0, check_drop=index in (1, 3))
            for index, gaussians in enumerate(batches)]


def ring():
    rng = random.Random(700)
    return [CaseBatch(ordinary_batch(rng, DEFAULT_GRID, 100), DEFAULT_GRID, apply=True, check_drop=True),
            CaseBatch(ordinary_batch(rng, DEFAULT_GRID, 100), DEFAULT_GRID, check_drop=True)]


def config():
    rng = random.Random(800)
    grids = (Grid(0, 0), Grid(255, 127), Grid(0, 127), Grid(255, 0))
    return [CaseBatch(ordinary_batch(rng, grid, 40), grid, apply=True, check_drop=True) for grid in grids]


# Batch 1 fills slice 0, whose drain then outlasts many small batches with
# one Gaussian in slice 1. Batches 7 and 10 add one in slice 0, so that a
# result queues behind empty words. Batch 12 reaches slice 0 while the
# result of batch 11 still drains, so its first pass must wait for the set.
def backlog():
    rng = random.Random(900)
    grid = DEFAULT_GRID

    def gaussians_in(*slices):
        return [one_tile_gaussian(rng, *footprint_tile(rng, grid, number, 1, 1), random_depth(rng))
                for number in slices]

    batches = [CaseBatch(gaussians_in(*[0] * 1024), grid, apply=True)]
    for number in range(2, 11):
        slices = (1, 0) if number in (7, 10) else (1,)
        batches.append(CaseBatch(gaussians_in(*slices), grid, check_drop=number == 10))
    batches.append(CaseBatch(gaussians_in(*[0] * 200), grid))
    batches.append(CaseBatch(gaussians_in(0, 1), grid, check_drop=True))
    return batches


# Gaussians whose pairs tell each grid of the list apart on both axes
def grid_probe(rng, grids, count):
    wide = Grid(max(grid.tiles_x_m1 for grid in grids), max(grid.tiles_y_m1 for grid in grids))
    while True:
        gaussians = [random_gaussian(rng, wide, ordinary=True) for _ in range(count)]
        words = [model.run_batch(gaussians, grid).words for grid in grids]
        if all(words[i] != words[j] for i in range(len(grids)) for j in range(i)):
            return gaussians


# Core resets during configuration transfers and DROP reads. Each round has
# a batch that overflows one slice, cut by the reset during its passes, and
# a short batch on the newly applied grid.
HANDOFF_ROUNDS = 20
HANDOFF_GRIDS = (Grid(99, 99), Grid(119, 67))


def handoff():
    rng = random.Random(1100)
    common = Grid(99, 67)
    mixed = HANDOFF_GRIDS + (common, Grid(119, 99))
    batches = [CaseBatch(grid_probe(rng, mixed, 16), HANDOFF_GRIDS[0], apply=True, check_drop=True)]
    for round_number in range(HANDOFF_ROUNDS):
        number = round_number % SLICES
        grid = HANDOFF_GRIDS[round_number % 2]
        overflow_gaussians = [one_tile_gaussian(rng, *footprint_tile(rng, common, number, 1, 1), random_depth(rng))
                              for _ in range(model.SLICE_CAPACITY + 2)]
        result = model.run_batch(overflow_gaussians, batches[-1].grid)
        if result.drop_mask != 1 << number:
            raise AssertionError(f"handoff round {round_number} drops 0x{result.drop_mask:02x}")
        batches.append(CaseBatch(overflow_gaussians, batches[-1].grid))
        batches.append(CaseBatch(grid_probe(rng, mixed, 16), grid, apply=True, check_drop=True))
    return batches


# The grid each batch runs on follows the configuration rules: a core reset
# reloads the applied copy, not a register written since, and after a ring
# reset a core reset finds no valid configuration until the next apply.
PENDING_TILES_X_M1 = 119


def reload():
    rng = random.Random(1200)
    state = model.Configuration()
    grids = [Grid(99, 99), Grid(119, 99), Grid(), Grid(79, 44)]

    state.write(model.ADDRESS_TILES_X, 99)
    state.write(model.ADDRESS_TILES_Y, 99)
    state.apply()
    first = state.core_grid

    state.write(model.ADDRESS_TILES_X, PENDING_TILES_X_M1)
    state.core_reset()
    second = state.core_grid

    state.ring_reset()
    third = state.core_grid
    state.core_reset()
    if state.ready:
        raise AssertionError("the core has a configuration after a ring reset and a core reset")

    state.write(model.ADDRESS_TILES_X, grids[3].tiles_x_m1)
    state.write(model.ADDRESS_TILES_Y, grids[3].tiles_y_m1)
    state.apply()
    fourth = state.core_grid

    if (first, second, third, fourth) != (grids[0], grids[0], grids[0], grids[3]):
        raise AssertionError(f"reload grids {first} {second} {third} {fourth}")
    return [CaseBatch(grid_probe(rng, grids, 150), first, apply=True),
            CaseBatch(grid_probe(rng, grids, 150), second),
            CaseBatch(grid_probe(rng, grids, 150), third),
            CaseBatch(grid_probe(rng, grids, 150), fourth, apply=True, check_drop=True)]


# A second apply waits behind a first during an open batch, and a core reset
# falls soon after the core takes the first. Each round has the open batch,
# the batch that the reset cuts, fillers that the source offers until CTRL
# reads 0, and a probe batch that must run on the second grid. Only the
# probes reach past the second grid, so every other batch gives the same
# words on both grids.
SECOND_APPLY_ROUNDS = 10
SECOND_APPLY_FILLERS = 3
FIRST_GRID = Grid(232, 106)
SECOND_GRID = Grid(9, 45)


def inside_batch(rng, count):
    gaussians = []
    while len(gaussians) < count:
        gaussian = random_gaussian(rng, SECOND_GRID, ordinary=True)
        tiles = model.kept_tiles(gaussian, SECOND_GRID)
        if tiles and tiles == model.kept_tiles(gaussian, FIRST_GRID):
            gaussians.append(gaussian)
    return gaussians


# Each probe Gaussian lies 4 to 7.5 px beyond the east or south edge of the
# second grid and keeps only its anchor tile, which is the edge tile there
# and the next tile out on the first grid. Eight rows or columns in a run
# move each slice's pair to the next slice, so both grids give every slice
# the same number of words and a wrong grid shows as wrong words only.
def grid_edge_probe(rng):
    row = rng.randrange(SECOND_GRID.tiles_y - 8)
    column = rng.randrange(SECOND_GRID.tiles_x - 7)
    gaussians = []
    for step in range(8):
        gaussians.append(tile_gaussian(rng.getrandbits(32), SECOND_GRID.tiles_x, row + step,
                                       rng.uniform(4.0, 7.5), CENTRE, (2, 1), (2.0, 0.0, 2.0), random_depth(rng)))
        gaussians.append(tile_gaussian(rng.getrandbits(32), column + step, SECOND_GRID.tiles_y,
                                       CENTRE, rng.uniform(4.0, 7.5), (1, 2), (2.0, 0.0, 2.0), random_depth(rng)))
    rng.shuffle(gaussians)

    first = model.run_batch(gaussians, FIRST_GRID).words
    second = model.run_batch(gaussians, SECOND_GRID).words
    if [len(words) for words in first] != [len(words) for words in second] or first == second:
        raise AssertionError("probe batch does not tell the grids apart by words alone")
    return gaussians


def second_apply():
    rng = random.Random(1300)
    batches = [CaseBatch(grid_edge_probe(rng), SECOND_GRID, apply=True)]
    for _ in range(SECOND_APPLY_ROUNDS):
        batches.append(CaseBatch(inside_batch(rng, 12), SECOND_GRID))
        batches.append(CaseBatch(inside_batch(rng, 24), FIRST_GRID))
        for _ in range(SECOND_APPLY_FILLERS):
            batches.append(CaseBatch(inside_batch(rng, 8), SECOND_GRID))
        batches.append(CaseBatch(grid_edge_probe(rng), SECOND_GRID))
    return batches


# Each round applies the grid, resets the ring and sends a batch that a core
# reset pulse cuts before its last Gaussian. Every slice is past 1,024 pairs
# before the last eight Gaussians that are sent, and each of those has pairs
# in every slice, so all slices are dropping at the pulse.
DROP_PULSE_ROUNDS = 3
DROP_GRID = Grid(35, 17)
DROP_TAIL = 8


def large_gaussian(rng, grid):
    sigma_major = math.exp(rng.uniform(math.log(8.0), math.log(40.0)))
    conic, variance = ellipse_conic(sigma_major, sigma_major * rng.uniform(0.3, 1.0), rng.uniform(0, math.pi))
    opacity = rng.randint(64, 255)
    threshold = 2 * math.log(opacity)
    return Gaussian(rng.getrandbits(32), fixed_mean(rng.uniform(0, grid.tiles_x * 16)),
                    fixed_mean(rng.uniform(0, grid.tiles_y * 16)),
                    extent_code(math.sqrt(threshold * variance[0])), extent_code(math.sqrt(threshold * variance[1])),
                    *(fp16_bits(value) for value in conic), opacity, random_depth(rng))


def every_slice(gaussian):
    return len({number for number, _ in model.gaussian_pairs(gaussian, DROP_GRID)}) == SLICES


# The bench never sends the last Gaussian, which carries proj_last
def drop_batch(rng):
    gaussians = []
    counts = [0] * SLICES
    while min(counts) <= model.SLICE_CAPACITY:
        gaussian = large_gaussian(rng, DROP_GRID)
        for number, _ in model.gaussian_pairs(gaussian, DROP_GRID):
            counts[number] += 1
        gaussians.append(gaussian)
    tail = []
    while len(tail) < DROP_TAIL + 1:
        gaussian = large_gaussian(rng, DROP_GRID)
        if every_slice(gaussian):
            tail.append(gaussian)
    return gaussians + tail


def drop_pulse():
    rng = random.Random(1400)
    return [CaseBatch(drop_batch(rng), DROP_GRID, apply=True) for _ in range(DROP_PULSE_ROUNDS)]


CASES = {
    "workload": workload,
    "random_1": lambda: random_case(1),
    "random_2": lambda: random_case(2),
    "overflow": overflow,
    "empty": empty,
    "depth": depth,
    "reset": reset,
    "ring": ring,
    "config": config,
    "backlog": backlog,
    "handoff": handoff,
    "reload": reload,
    "second_apply": second_apply,
    "drop_pulse": drop_pulse,
}


# FILE WRITING

def write_hex(path, header, width, groups):
    digits = -(-width // 4)
    count = sum(len(words) for _, words in groups)
    lines = [header, f"{count:0{digits}x}"]
    for comment, words in groups:
        lines.append(f"// {comment}")
        lines.extend(f"{word:0{digits}x}" for word in words)
    path.write_text("\n".join(lines) + "\n")
    return count


def write_case(name, batches, directory, header):
    if not batches or not batches[0].apply or len(batches) > MAX_BATCHES:
        raise AssertionError(f"{name}: {len(batches)} batches, or batch 1 without a grid")

    results = model.run_case(batches)

    gauss_groups = []
    expect_groups = []
    config_words = []
    for number, (batch, (result, drop_value)) in enumerate(zip(batches, results), 1):
        words = [gaussian.pack() for gaussian in batch.gaussians]
        words[-1] |= 1 << model.PROJ_LAST_BIT
        gauss_groups.append((f"batch {number}", words))

        for slice_number in range(SLICES):
            expect_groups.append((f"batch {number} slice {slice_number}",
                                  [slice_number << 48 | word for word in result.words[slice_number]]))

        config_words.append(batch.grid.tiles_x_m1
                            | batch.grid.tiles_y_m1 << 8
                            | batch.apply << model.CONFIG_APPLY_BIT
                            | batch.check_drop << model.CONFIG_CHECK_DROP_BIT
                            | drop_value << 24)

    gauss_count = write_hex(directory / f"{name}.gauss.hex", header, model.GAUSS_WORD_BITS, gauss_groups)
    expect_count = write_hex(directory / f"{name}.expect.hex", header, model.EXPECT_WORD_BITS, expect_groups)
    write_hex(directory / f"{name}.cfg.hex", header, model.CONFIG_WORD_BITS, [("batches", config_words)])

    if gauss_count + 1 > MAX_GAUSS_LINES or expect_count + 1 > MAX_EXPECT_LINES:
        raise AssertionError(f"{name}: {gauss_count} Gaussians or {expect_count} words exceed the bench arrays")

    drops = " ".join(f"{drop:02x}" for _, drop in results)
    print(f"{name:12s} {len(batches):2d} batches {gauss_count:6d} Gaussians {expect_count:6d} words  DROP {drops}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases", help="output folder")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown cases: {' '.join(sorted(unknown))}")

    command = " ".join(["python3", "tests/gen_cases.py"] + sys.argv[1:])
    header = f"// Written by tests/gen_cases.py: {command}"

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        write_case(name, CASES[name](), arguments.out, header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
