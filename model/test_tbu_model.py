import math
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tbu_model as model  # noqa: E402
from tbu_model import Gaussian, Grid  # noqa: E402

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "random_1", "random_2", "overflow", "empty", "depth", "reset", "ring", "config",
              "backlog", "handoff", "reload", "second_apply", "drop_pulse")

LARGE_GRID = Grid(255, 127)
EMPTY_WORD = model.BATCH_END | model.EMPTY


def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def fp16_value(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_fields(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def make_gaussian(x, y, ext=(1, 1), conic=(0.75, 0.0, 0.75), opacity=255, depth=1.0, identifier=1):
    depth_bits = depth if isinstance(depth, int) else fp32_bits(depth)
    conic_bits = [value if isinstance(value, int) else fp16_bits(value) for value in conic]
    return Gaussian(identifier, round(x * 8), round(y * 8), ext[0], ext[1], *conic_bits, opacity, depth_bits)


def untested_gaussian(x, y, ext, **fields):
    return make_gaussian(x, y, ext, conic=(-1.0, 0.0, 1.0), **fields)


def tile_of_pair(pair):
    return model.pair_sort_key(pair) >> 18


def minimum_q(gaussian, tx, ty):
    a, b, c = (fp16_value(bits) for bits in (gaussian.conic_a, gaussian.conic_b, gaussian.conic_c))
    offsets_x = [16 * tx + column + 0.5 - gaussian.mean_x / 8 for column in range(16)]
    offsets_y = [16 * ty + row + 0.5 - gaussian.mean_y / 8 for row in range(16)]
    return min(a * dx * dx + 2 * b * dx * dy + c * dy * dy for dx in offsets_x for dy in offsets_y)


# DEPTH KEY

class DepthKeyTest(unittest.TestCase):

    def check(self, sign, exponent, fraction, expected):
        key = model.depth_key(fp32_fields(sign, exponent, fraction))
        self.assertEqual(key, expected, f"sign {sign} E {exponent} M 0x{fraction:06x}")

    def test_in_range(self):
        self.check(0, 96, 0, 0x00000)
        self.check(0, 96, 0x7FF, 0x00000)
        self.check(0, 96, 0x800, 0x00001)
        self.check(0, 96, 0x7FFFFF, 0x00FFF)
        self.check(0, 127, 0, 0x1F000)
        self.check(0, 159, 0, 0x3F000)
        self.check(0, 159, 0x7FF800, 0x3FFFF)
        self.check(0, 159, 0x7FFFFF, 0x3FFFF)

    def test_below_smallest_exponent(self):
        for exponent in (1, 94, 95):
            for fraction in (0, 1, 0x780000, 0x7FFFFF):
                self.check(0, exponent, fraction, 0)

    def test_zero_and_denormals(self):
        for sign in (0, 1):
            for fraction in (0, 1, 0x400000, 0x7FFFFF):
                self.check(sign, 0, fraction, 0)

    def test_above_largest_exponent(self):
        for exponent in (160, 200, 254):
            for fraction in (0, 0x7FFFFF):
                self.check(0, exponent, fraction, model.KEY_ALL_ONES)
        self.check(0, 255, 0, model.KEY_ALL_ONES)

    def test_negative_values(self):
        for exponent in (95, 96, 127, 159, 160, 254, 255):
            for fraction in (0, 0x7FFFFF) if exponent != 255 else (0,):
                self.check(1, exponent, fraction, 0)

    def test_nan_of_both_signs(self):
        for sign in (0, 1):
            for fraction in (1, 0x3FFFFF, 0x400000, 0x7FFFFF):
                self.check(sign, 255, fraction, model.KEY_ALL_ONES)

    def test_review_example(self):
        near = model.depth_key(fp32_bits(1.9375 * 2.0 ** -32))
        far = model.depth_key(fp32_bits(2.0 ** -31))
        self.assertEqual(fp32_bits(1.9375 * 2.0 ** -32) >> 23, 95)
        self.assertEqual((near, far), (0, 0))

    def test_key_order_is_depth_order(self):
        rng = random.Random(7)
        depths = sorted(rng.uniform(0, 1) * 2.0 ** rng.randint(-40, 40) for _ in range(4000))
        keys = [model.depth_key(fp32_bits(depth)) for depth in depths]
        self.assertEqual(keys, sorted(keys))


# TILE RECTANGLE

class RectangleTest(unittest.TestCase):
    grid = Grid(19, 9)  # 320 x 160 pixels

    def rectangle(self, x, y, ext):
        return model.tile_rectangle(make_gaussian(x, y, ext), self.grid)

    def test_inside(self):
        self.assertEqual(self.rectangle(95.5, 60.5, (4, 2)), model.Rectangle(4, 6, 3, 4))

    def test_clipped_at_each_edge(self):
        self.assertEqual(self.rectangle(10, 80, (8, 0)), model.Rectangle(0, 2, 5, 5))
        self.assertEqual(self.rectangle(310, 80, (8, 0)), model.Rectangle(17, 19, 5, 5))
        self.assertEqual(self.rectangle(160, 10, (0, 8)), model.Rectangle(10, 10, 0, 2))
        self.assertEqual(self.rectangle(160, 150, (0, 8)), model.Rectangle(10, 10, 7, 9))
        self.assertEqual(self.rectangle(160, 80, (254, 254)), model.Rectangle(0, 19, 0, 9))

    def test_beyond_each_edge(self):
        self.assertIsNone(self.rectangle(-5, 88, (1, 1)))     # hi = -1
        self.assertEqual(self.rectangle(-4, 88, (1, 1)), model.Rectangle(0, 0, 5, 5))
        self.assertIsNone(self.rectangle(324, 88, (1, 1)))    # lo = 20
        self.assertEqual(self.rectangle(323.875, 88, (1, 1)), model.Rectangle(19, 19, 5, 5))
        self.assertIsNone(self.rectangle(160, -0.125, (0, 0)))
        self.assertEqual(self.rectangle(160, 0, (0, 0)), model.Rectangle(10, 10, 0, 0))
        self.assertIsNone(self.rectangle(160, 164, (0, 1)))
        self.assertEqual(self.rectangle(160, 163.875, (0, 1)), model.Rectangle(10, 10, 9, 9))

    def test_floor_of_negative_mean(self):
        gaussian = make_gaussian(-0.125, -16.125, (0, 0))
        self.assertEqual(model.pixel_mean(gaussian), (-1, -17))
        self.assertIsNone(model.mean_tile(gaussian, self.grid))
        self.assertIsNone(model.tile_rectangle(gaussian, self.grid))

    def test_whole_screen_extent(self):
        self.assertEqual(self.rectangle(-4000, 80, (255, 0)), model.Rectangle(0, 19, 5, 5))
        self.assertEqual(self.rectangle(160, 4000, (0, 255)), model.Rectangle(10, 10, 0, 9))
        self.assertEqual(self.rectangle(-4096, 4095, (255, 255)), model.Rectangle(0, 19, 0, 9))
        self.assertIsNone(self.rectangle(-4000, 80, (254, 0)))


class SaturatedExtentTest(unittest.TestCase):
    # Round Gaussian, sigma 600 px, opacity 255, on a 4,096 x 2,048 screen
    conic = 1 / 600 ** 2
    review = make_gaussian(2048, 1024, (255, 255), (conic, 0.0, conic))

    def test_review_tile_63_is_kept(self):
        self.assertGreater(math.ceil(600 * math.sqrt(2 * math.log(255)) / 4), 254)
        self.assertEqual(model.tile_rectangle(self.review, LARGE_GRID), model.Rectangle(0, 255, 0, 127))
        self.assertAlmostEqual(math.exp(-minimum_q(self.review, 63, 64) / 2), 0.23, delta=0.01)
        kept = set(model.kept_tiles(self.review, LARGE_GRID))
        self.assertIn((63, 64), kept)
        self.assertIn((0, 64), kept)
        self.assertIn((255, 64), kept)
        self.assertNotIn((0, 0), kept)

    def test_each_axis_alone(self):
        wide = make_gaussian(100, 1000, (255, 0), (1e-6, 0.0, 1.0))
        self.assertEqual([tile[0] for tile in model.kept_tiles(wide, LARGE_GRID)][1:4], [0, 1, 2])
        self.assertEqual(len(model.kept_tiles(wide, LARGE_GRID)), 256)
        tall = make_gaussian(1000, 100, (0, 255), (1.0, 0.0, 1e-6))
        self.assertEqual(len(model.kept_tiles(tall, LARGE_GRID)), 128)


# ELLIPSE SETUP

class SetupTest(unittest.TestCase):

    def test_threshold_rom(self):
        self.assertEqual(model.THRESHOLD_ROM[0], 0)
        self.assertEqual(model.THRESHOLD_ROM[1], 0)
        self.assertEqual(model.THRESHOLD_ROM[2], 355)
        self.assertEqual(model.THRESHOLD_ROM[255], 2838)
        for opacity in range(2, 256):
            self.assertLess(model.THRESHOLD_ROM[opacity] - 512 * math.log(opacity), 1)
            self.assertGreater(model.THRESHOLD_ROM[opacity] - 512 * math.log(opacity), 0)

    def test_scale_shift(self):
        self.assertEqual(model.scale_shift(0, 0), 0)
        self.assertEqual(model.scale_shift(27, 3), 0)
        self.assertEqual(model.scale_shift(3, 28), 1)
        self.assertEqual(model.scale_shift(59, 0), 1)
        self.assertEqual(model.scale_shift(60, 0), 2)
        self.assertEqual(model.scale_shift(254, 254), 4)
        self.assertEqual(model.scale_shift(255, 0), 7)

    def test_exact_conversion(self):
        setup = model.ellipse_setup(make_gaussian(0, 0, (1, 1), (2.0, 0.5, 1.0)))
        self.assertFalse(setup.untested)
        self.assertEqual((setup.emax, setup.a, setup.b, setup.c, setup.k), (-9, 511, 128, 255, 0))
        self.assertEqual(setup.threshold, 2838)

    def test_rounding_of_b(self):
        # b = 1.5 units rounds half up to 2, and its sign follows conic_b
        setup = model.ellipse_setup(make_gaussian(0, 0, (1, 1), (2.0, -3 / 512, 2.0)))
        self.assertEqual(setup.b, -2)
        setup = model.ellipse_setup(make_gaussian(0, 0, (1, 1), (2.0, 0x0001, 2.0)))
        self.assertEqual(setup.b, 0)

    def test_threshold_shift_both_ways(self):
        small = model.ellipse_setup(make_gaussian(0, 0, (0, 0), (2.0 ** -24, 0.0, 2.0 ** -24)))
        self.assertEqual((small.emax, small.k, small.threshold), (-24, 0, 2838 << 15))
        large = model.ellipse_setup(make_gaussian(0, 0, (255, 255), (60000.0, 0.0, 60000.0), opacity=2))
        self.assertEqual((large.emax, large.k), (5, 7))
        self.assertEqual(large.threshold, 1)
        ones = model.ellipse_setup(make_gaussian(0, 0, (1, 1), (0.75, 0.0, 0.75), opacity=1))
        self.assertEqual(ones.threshold, 0)

    def test_integer_form_is_lower_bound(self):
        rng = random.Random(13)
        points = [(x, y) for x in range(-3, 4) for y in range(-3, 4)]
        points += [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(40)]
        checked = 0
        for _ in range(1500):
            top = rng.randint(1, 30)
            conic = [max(top - rng.randint(0, 3), 0) << 10 | rng.getrandbits(10) for _ in range(3)]
            conic[1] = max(conic[1] - (rng.randint(1, 3) << 10), 0) | rng.getrandbits(1) << 15
            setup = model.ellipse_setup(make_gaussian(0, 0, (1, 1), conic))
            if setup.untested:
                continue
            exact = []
            for bits in conic:
                sign, _, significand, lsb_exponent = model.fp16_fields(bits)
                exact.append((-1) ** sign * Fraction(significand) * Fraction(2) ** (lsb_exponent - setup.emax - 1))
            for x, y in points:
                integer_form = setup.a * x * x + 2 * setup.b * x * y + setup.c * y * y
                scaled_q = exact[0] * x * x + 2 * exact[1] * x * y + exact[2] * y * y
                self.assertLessEqual(integer_form, scaled_q, f"conic {conic} at ({x}, {y})")
            checked += 1
        self.assertGreater(checked, 500)

    def test_untested(self):
        cases = {
            "negative a": (-1.0, 0.0, 1.0),
            "negative zero c": (1.0, 0.0, 0x8000),
            "zero a": (0.0, 0.0, 1.0),
            "infinite b": (1.0, 0x7C00, 1.0),
            "nan c": (1.0, 0.0, 0x7E00),
            "a below one unit": (2.0 ** -12, 0.0, 1.0),
            "not definite": (1.0, 1.5, 1.0),
        }
        for name, conic in cases.items():
            with self.subTest(name):
                self.assertTrue(model.ellipse_setup(make_gaussian(0, 0, (1, 1), conic)).untested)
        self.assertFalse(model.ellipse_setup(make_gaussian(0, 0, (1, 1), (1.0, 0.99, 1.0))).untested)
        self.assertFalse(model.ellipse_setup(make_gaussian(0, 0, (1, 1), (1.0, -0.0, 1.0))).untested)


# TILE TEST

class TileTestTest(unittest.TestCase):

    def test_axis_aligned_cut(self):
        gaussian = make_gaussian(12.5, 12.5, (2, 2), (0.65625, 0.0, 0.65625))
        self.assertEqual(model.kept_tiles(gaussian, Grid()), [(0, 0), (1, 0), (0, 1)])

    def test_conservative_against_brute_force(self):
        rng = random.Random(11)
        tiles = hits = extra = 0
        for _ in range(2000):
            gaussian, grid = self.random_gaussian(rng)
            rectangle = model.tile_rectangle(gaussian, grid)
            if rectangle is None or gaussian.opacity < 1:
                continue
            kept = set(model.kept_tiles(gaussian, grid))
            threshold = 2 * math.log(gaussian.opacity)
            for ty in range(rectangle.lo_y, rectangle.hi_y + 1):
                for tx in range(rectangle.lo_x, rectangle.hi_x + 1):
                    tiles += 1
                    hit = minimum_q(gaussian, tx, ty) <= threshold
                    hits += hit
                    extra += (tx, ty) in kept and not hit
                    if hit and (tx, ty) not in kept:
                        self.fail(f"tile ({tx}, {ty}) of {gaussian} on {grid} is dropped")
        print(f"\ntile test: {tiles} tiles in rectangles, {hits} hits, {extra} extra kept", file=sys.stderr)
        self.assertGreater(hits, 1000)

    @staticmethod
    def random_gaussian(rng):
        grid = Grid(rng.randint(3, 40), rng.randint(3, 30))
        width, height = grid.tiles_x * 16, grid.tiles_y * 16
        x, y = rng.uniform(-60, width + 60), rng.uniform(-60, height + 60)
        opacity = rng.choice((1, 2, 255, rng.randint(3, 254)))

        if rng.random() < 0.1:
            sigma_major = rng.uniform(40, 400)
        else:
            sigma_major = math.exp(rng.uniform(math.log(0.3), math.log(30)))
        sigma_minor = sigma_major * rng.uniform(0.05, 1.0)
        angle = rng.uniform(0, math.pi)
        cosine, sine = math.cos(angle), math.sin(angle)
        inverse_major, inverse_minor = sigma_major ** -2, sigma_minor ** -2
        conic = (inverse_major * cosine ** 2 + inverse_minor * sine ** 2,
                 (inverse_major - inverse_minor) * cosine * sine,
                 inverse_major * sine ** 2 + inverse_minor * cosine ** 2)
        conic_bits = [fp16_bits(value) for value in conic]

        a, b, c = (fp16_value(bits) for bits in conic_bits)
        determinant = a * c - b * b
        threshold = 2 * math.log(opacity)
        extents = []
        for diagonal in (c, a):
            half_size = math.sqrt(max(threshold * diagonal / determinant, 0.0)) if determinant > 0 else 4096
            code = math.ceil(half_size / 4) + rng.choice((0, 0, 0, -1, 1, 3))
            extents.append(255 if code > 254 or rng.random() < 0.03 else max(code, 0))

        gaussian = Gaussian(0, round(x * 8), round(y * 8), extents[0], extents[1],
                            *conic_bits, opacity, fp32_bits(1.0))
        return gaussian, grid


# TILE ORDER

class CandidateOrderTest(unittest.TestCase):
    grid = Grid(9, 9)

    def test_mean_tile_first_then_raster(self):
        gaussian = untested_gaussian(24, 24, (4, 4))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid),
                         [(1, 1), (0, 0), (1, 0), (2, 0), (0, 1), (2, 1), (0, 2), (1, 2), (2, 2)])

    def test_mean_in_last_tile(self):
        gaussian = untested_gaussian(19.5, 19.5, (2, 2))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid), [(1, 1), (0, 0), (1, 0), (0, 1)])

    def test_mean_off_screen(self):
        gaussian = untested_gaussian(-2, 20, (2, 1))
        self.assertIsNone(model.mean_tile(gaussian, self.grid))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid), [(0, 1)])
        gaussian = untested_gaussian(-10, -10, (255, 5))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid), [(tx, 0) for tx in range(10)])

    def test_mean_tile_kept_with_smallest_threshold(self):
        gaussian = make_gaussian(40.5, 40.5, (3, 3), (4.0, 0.0, 4.0), opacity=1)
        self.assertEqual(model.kept_tiles(gaussian, self.grid)[0], (2, 2))

    def test_opacity_zero_gives_nothing(self):
        self.assertEqual(model.candidate_tiles(untested_gaussian(40, 40, (4, 4), opacity=0), self.grid), [])
        self.assertEqual(model.gaussian_pairs(make_gaussian(40, 40, opacity=0), self.grid), [])

    def test_pairs_follow_candidate_order(self):
        gaussian = untested_gaussian(24, 24, (4, 4), identifier=0x1234)
        pairs = model.gaussian_pairs(gaussian, self.grid)
        self.assertEqual([number for number, _ in pairs], [2, 0, 1, 2, 1, 3, 2, 3, 4])


def ellipse_gaussian(x, y, sigma_major, sigma_minor, angle, opacity=255):
    cosine, sine = math.cos(angle), math.sin(angle)
    inverse_major, inverse_minor = sigma_major ** -2, sigma_minor ** -2
    conic = (inverse_major * cosine ** 2 + inverse_minor * sine ** 2,
             (inverse_major - inverse_minor) * cosine * sine,
             inverse_major * sine ** 2 + inverse_minor * cosine ** 2)
    threshold = 2 * math.log(opacity)
    variance_x = sigma_major ** 2 * cosine ** 2 + sigma_minor ** 2 * sine ** 2
    variance_y = sigma_major ** 2 * sine ** 2 + sigma_minor ** 2 * cosine ** 2
    ext = tuple(min(255, math.ceil(math.sqrt(threshold * variance) / 4)) for variance in (variance_x, variance_y))
    return make_gaussian(x, y, ext, conic, opacity=opacity)


class AnchorTest(unittest.TestCase):
    grid = Grid(99, 67)  # 1,600 x 1,088 pixels

    # Circular, reaching 1/255 at 400 px
    sigma_400 = 400 / math.sqrt(2 * math.log(255))

    def test_off_screen_right_leads_with_anchor(self):
        gaussian = ellipse_gaussian(1900, 800, self.sigma_400, self.sigma_400, 0.0)
        self.assertEqual((gaussian.ext_x, gaussian.ext_y), (100, 100))
        self.assertEqual(model.tile_rectangle(gaussian, self.grid), model.Rectangle(93, 99, 25, 67))
        self.assertEqual(model.anchor_tile(gaussian, self.grid), (99, 50))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid)[0], (99, 50))
        self.assertEqual(model.kept_tiles(gaussian, self.grid)[0], (99, 50))

        # In raster order alone the first hit is 62 candidates in, past the latency bound
        setup = model.ellipse_setup(gaussian)
        raster = model.candidate_tiles(gaussian, self.grid)[1:]
        first_hit = next(index for index, tile in enumerate(raster)
                         if model.lower_bound(setup, gaussian, *tile) <= setup.threshold)
        self.assertEqual(first_hit, 62)

    def test_anchor_off_each_edge_and_corner(self):
        width, height = 16 * self.grid.tiles_x, 16 * self.grid.tiles_y
        places = {
            "left": ((-40, 500), (0, 31)),
            "right": ((width + 40, 500), (99, 31)),
            "top": ((700, -40), (43, 0)),
            "bottom": ((700, height + 40), (43, 67)),
            "top left": ((-40, -40), (0, 0)),
            "top right": ((width + 40, -40), (99, 0)),
            "bottom left": ((-40, height + 40), (0, 67)),
            "bottom right": ((width + 40, height + 40), (99, 67)),
        }
        for name, ((x, y), anchor) in places.items():
            with self.subTest(name):
                gaussian = ellipse_gaussian(x, y, 30, 30, 0.0)
                self.assertIsNone(model.mean_tile(gaussian, self.grid))
                self.assertEqual(model.anchor_tile(gaussian, self.grid), anchor)
                self.assertEqual(model.candidate_tiles(gaussian, self.grid)[0], anchor)
                self.assertEqual(model.kept_tiles(gaussian, self.grid)[0], anchor)
                self.assertEqual(model.candidate_tiles(gaussian, self.grid).count(anchor), 1)

    def test_anchor_kept_where_its_test_fails(self):
        # A thin ellipse at -45 degrees whose mean lies right of the screen
        gaussian = ellipse_gaussian(1630, 200, 80, 4, -math.pi / 4)
        anchor = model.anchor_tile(gaussian, self.grid)
        self.assertEqual(anchor, (99, 12))
        setup = model.ellipse_setup(gaussian)
        self.assertGreater(model.lower_bound(setup, gaussian, *anchor), setup.threshold)
        self.assertGreater(minimum_q(gaussian, *anchor), 2 * math.log(255))
        kept = model.kept_tiles(gaussian, self.grid)
        self.assertEqual(kept[0], anchor)
        self.assertGreater(len(kept), 50)

        # One that misses the screen entirely still gives its anchor
        gaussian = ellipse_gaussian(-40, -40, 80, 4, -math.pi / 4)
        self.assertEqual(model.kept_tiles(gaussian, self.grid), [(0, 0)])

    def test_no_anchor_without_rectangle(self):
        gaussian = ellipse_gaussian(-200, 500, 10, 10, 0.0)
        self.assertIsNone(model.tile_rectangle(gaussian, self.grid))
        self.assertIsNone(model.anchor_tile(gaussian, self.grid))
        self.assertEqual(model.kept_tiles(gaussian, self.grid), [])

    def test_whole_screen_extent_off_screen(self):
        gaussian = untested_gaussian(-3000, 4000, (255, 255))
        self.assertEqual(model.anchor_tile(gaussian, self.grid), (0, 67))
        self.assertEqual(model.candidate_tiles(gaussian, self.grid)[:2], [(0, 67), (0, 0)])


# CONFIGURATION STATE

class ConfigurationTest(unittest.TestCase):

    def test_power_up_holds_nothing(self):
        state = model.Configuration()
        self.assertFalse(state.ready)
        self.assertTrue(state.stale)
        self.assertEqual(state.registers, Grid())
        state.apply()
        self.assertEqual(state.core_grid, Grid())
        self.assertFalse(state.stale)

    def test_core_reset_reloads_applied_copy(self):
        state = model.Configuration()
        state.write(model.ADDRESS_TILES_X, 99)
        state.write(model.ADDRESS_TILES_Y, 99)
        state.apply()
        state.write(model.ADDRESS_TILES_X, 119)
        self.assertEqual(state.core_grid, Grid(99, 99))
        state.core_reset()
        self.assertEqual(state.core_grid, Grid(99, 99))
        self.assertEqual(state.registers, Grid(119, 99))

    def test_ring_reset_then_core_reset(self):
        state = model.Configuration()
        state.write(model.ADDRESS_TILES_X, 99)
        state.write(model.ADDRESS_TILES_Y, 99)
        state.apply()
        state.ring_reset()
        self.assertEqual(state.core_grid, Grid(99, 99))
        self.assertEqual(state.registers, Grid())
        self.assertTrue(state.stale)
        state.core_reset()
        self.assertFalse(state.ready)
        state.write(model.ADDRESS_TILES_Y, 0xFF)
        state.apply()
        self.assertEqual(state.core_grid, Grid(119, 127))


# KEY PAIRS

class PackingTest(unittest.TestCase):

    def test_projection_layout(self):
        gaussian = Gaussian(0x89ABCDEF, -2, 0x1234, 0x56, 0x78, 0x9ABC, 0xDEF0, 0x1357, 0x9B, 0x2468ACE0)
        word = gaussian.pack()
        self.assertEqual(word & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual(word >> 32 & 0xFFFF, 0xFFFE)
        self.assertEqual(word >> 48 & 0xFFFF, 0x1234)
        self.assertEqual(word >> 64 & 0xFF, 0x56)
        self.assertEqual(word >> 72 & 0xFF, 0x78)
        self.assertEqual(word >> 80 & 0xFFFF, 0x9ABC)
        self.assertEqual(word >> 96 & 0xFFFF, 0xDEF0)
        self.assertEqual(word >> 112 & 0xFFFF, 0x1357)
        self.assertEqual(word >> 128 & 0xFF, 0x9B)
        self.assertEqual(word >> 136, 0x2468ACE0)
        self.assertEqual(Gaussian.unpack(word), gaussian)

    def test_slice_and_local_tile(self):
        self.assertEqual((model.slice_of(0, 0), model.local_tile(0, 0)), (0, 0))
        self.assertEqual((model.slice_of(9, 0), model.local_tile(9, 0)), (1, 1))
        self.assertEqual((model.slice_of(3, 2), model.local_tile(3, 2)), (5, 0x040))
        self.assertEqual((model.slice_of(255, 127), model.local_tile(255, 127)), (6, 0xFFF))

    def test_pair_layout(self):
        gaussian = make_gaussian(16 * 255 + 8, 16 * 127 + 8, (0, 0), depth=fp32_fields(0, 159, 0x7FFFFF),
                                 identifier=0xCAFEF00D)
        [(number, pair)] = model.gaussian_pairs(gaussian, LARGE_GRID)
        self.assertEqual(number, 6)
        self.assertEqual(pair, (0xFFF << 18 | 0x3FFFF) << 32 | 0xCAFEF00D)
        self.assertEqual(pair >> 62, 0)


# SLICE

def single_tile_gaussians(tiles_and_depths, first_identifier=1):
    return [make_gaussian(16 * tx + 8, 16 * ty + 8, (0, 0), depth=depth, identifier=first_identifier + index)
            for index, ((tx, ty), depth) in enumerate(tiles_and_depths)]


class SliceTest(unittest.TestCase):
    grid = Grid()

    def test_sort_by_tile_then_depth(self):
        gaussians = single_tile_gaussians([((8, 0), 3.0), ((0, 0), 2.0), ((0, 0), 1.0), ((8, 0), 0.5)])
        words = model.run_batch(gaussians, self.grid).words[0]
        self.assertEqual([word & 0xFFFFFFFF for word in words], [3, 2, 4, 1])

    def test_equal_keys_keep_arrival_order(self):
        rng = random.Random(5)
        order = [((16, 0), rng.choice((1.0, 2.0))) for _ in range(60)]
        gaussians = single_tile_gaussians(order)
        words = model.run_batch(gaussians, self.grid).words[0]
        identifiers = [word & 0xFFFFFFFF for word in words]
        expected = ([index + 1 for index, (_, depth) in enumerate(order) if depth == 1.0]
                    + [index + 1 for index, (_, depth) in enumerate(order) if depth == 2.0])
        self.assertEqual(identifiers, expected)

    def test_radix_sort_matches_stable_sort(self):
        rng = random.Random(9)
        pairs = [rng.getrandbits(6) << 56 | rng.getrandbits(2) << 40 | rng.getrandbits(3) << 32 | index
                 for index in range(1024)]
        for buckets in (32, 64, 128):
            self.assertEqual(model.radix_sort(pairs, buckets), model.sort_pairs(pairs))
        self.assertRaises(ValueError, model.radix_sort, pairs, 16)

    def test_drops_past_capacity_in_stream_order(self):
        # Later Gaussians are nearer, so a model that kept the smallest keys would differ.
        tiles = [((3, 0), 100.0 - index / 16) for index in range(1100)]
        result = model.run_batch(single_tile_gaussians(tiles), self.grid)
        self.assertEqual(result.dropped, [0, 0, 0, 76, 0, 0, 0, 0])
        self.assertEqual(result.drop_mask, 0x08)
        self.assertEqual(len(result.words[3]), 1024)
        self.assertEqual([word & 0xFFFFFFFF for word in result.words[3][:2]], [1024, 1023])

    def test_drop_splits_a_gaussian(self):
        filler = single_tile_gaussians([((0, 0), 1.0)] * 1022)
        wide = untested_gaussian(8, 8, (8, 0), identifier=0xFFFF)
        pairs = model.gaussian_pairs(wide, self.grid)
        self.assertEqual(pairs[0][0], 0)
        result = model.run_batch(filler + [wide, wide], self.grid)
        self.assertEqual(len(result.accepted[0]), 1024)
        self.assertEqual(result.accepted[0][-2:], [pairs[0][1], pairs[0][1]])
        self.assertEqual(result.dropped[0], 0)
        result = model.run_batch(filler + [wide, wide, wide], self.grid)
        self.assertEqual(result.dropped[0], 1)

    def test_empty_slices(self):
        result = model.run_batch(single_tile_gaussians([((2, 0), 1.0)]), self.grid)
        for number in range(model.SLICES):
            if number != 2:
                self.assertEqual(result.words[number], [EMPTY_WORD])
        self.assertEqual(EMPTY_WORD, 0xC000_0000_0000)
        self.assertEqual(result.drop_mask, 0)

    def test_batch_without_pairs(self):
        gaussians = [make_gaussian(50, 50, opacity=0), make_gaussian(-100, 50, (2, 2))]
        result = model.run_batch(gaussians, self.grid)
        self.assertEqual(result.words, [[EMPTY_WORD]] * model.SLICES)

    def test_word_flags(self):
        tiles = [((0, 0), 1.0), ((8, 0), 1.0), ((8, 0), 2.0), ((16, 0), 1.0), ((16, 0), 2.0), ((16, 0), 3.0)]
        words = model.run_batch(single_tile_gaussians(tiles), self.grid).words[0]
        first, last, end = model.TILE_FIRST, model.TILE_LAST, model.BATCH_END
        flags = [word & (end | model.EMPTY | first | last) for word in words]
        self.assertEqual(flags, [first | last, first, last, first, 0, last | end])
        self.assertEqual([word >> 32 & 0xFFF for word in words], [0, 1, 1, 2, 2, 2])
        self.assertEqual(words[0], first | last | 1)
        self.assertEqual(words[-1] >> 48, 0)

    def test_single_pair_batch(self):
        words = model.run_batch(single_tile_gaussians([((5, 3), 1.0)], 0x77), self.grid).words[0]
        self.assertEqual(words, [model.BATCH_END | model.TILE_FIRST | model.TILE_LAST | 0x060 << 32 | 0x77])


# CASE FILES

class CaseFileTest(unittest.TestCase):

    def test_parse_errors_are_reported(self):
        with tempfile.TemporaryDirectory() as directory:
            self.check_parse_errors(Path(directory) / "parse_error.hex")

    def check_parse_errors(self, path):
        path.write_text("// header\n2\n0001\nzz\n")
        self.assertRaises(ValueError, model.read_hex, path, 32)
        path.write_text("3\n1\n2\n")
        self.assertRaises(ValueError, model.read_hex, path, 32)
        path.write_text("1\n1ffffffff\n")
        self.assertRaises(ValueError, model.read_hex, path, 32)
        path.write_text("// header\n2 // count\n0001\nabcd\n")
        self.assertEqual(model.read_hex(path, 32), [1, 0xABCD])

    def test_committed_cases_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(name):
                prefix = CASE_DIRECTORY / name
                batches = model.read_case(prefix)
                stream = model.expect_stream(model.run_case(batches))
                expected = model.read_hex(f"{prefix}.expect.hex", model.EXPECT_WORD_BITS)
                mismatch = next((index for index, (word, entry) in enumerate(zip(stream, expected))
                                 if word != entry), min(len(stream), len(expected)))
                if stream != expected:
                    self.fail(f"{name}: first difference at entry {mismatch + 1} of "
                              f"{len(stream)} from the model and {len(expected)} in the file")
                self.assertTrue(batches[0].apply)


if __name__ == "__main__":
    unittest.main()
