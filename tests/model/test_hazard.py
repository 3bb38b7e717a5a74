import math

import numpy as np
import pytest

from paita_model import hazard
from references import check, hazard_entry

SIZE = 120
UNKNOWN = (1 << 12) | (1 << 16)
SLOPE_OVER = (1 << 13) | (1 << 16)
ROUGH_OVER = (1 << 14) | (1 << 16)

ROWS, COLUMNS = np.mgrid[0:128, 0:128]
ALL_VALID = np.ones((128, 128), dtype=bool)


def plane(a, b, base=20000):
    return base + a * COLUMNS + b * ROWS


def slope_of(gx, gy):
    return min(4095, math.isqrt(gx * gx + gy * gy) >> 3)


def sampled(valid, elevation, word0, word1, footprints, **limits):
    """Compare sampled footprints with the exact rational fit."""
    for fx, fy in footprints:
        expected = hazard_entry(valid, elevation, fx, fy, **limits)
        check((int(word0[fy, fx]), int(word1[fy, fx])), expected, f"footprint ({fx}, {fy})")


# planes

@pytest.mark.parametrize("a, b, word0", [
    # isqrt(192^2 + 128^2) = 230, 230 >> 3 = 28
    (3, 2, 28),
    (-3, 2, 28),
    (0, -3, 24),
    (10, 0, 80),
    (11, 0, 88 | SLOPE_OVER),
    (0, -11, 88 | SLOPE_OVER),
])
def test_plane(a, b, word0):
    word0_seen, word1_seen = hazard.hazard_map(ALL_VALID, plane(a, b))
    check(word0_seen, np.full((SIZE, SIZE), word0), f"word 0 of plane ({a}, {b})")
    check(word1_seen, np.zeros((SIZE, SIZE)), f"roughness of plane ({a}, {b})")


def test_slope_limit_is_strict():
    word0, _ = hazard.hazard_map(ALL_VALID, plane(11, 0), slope_limit=88)
    check(int(word0[0, 0]), 88, "slope equal to its limit")
    word0, _ = hazard.hazard_map(ALL_VALID, plane(11, 0), slope_limit=87)
    check(int(word0[0, 0]), 88 | SLOPE_OVER, "slope one above its limit")


def test_adding_a_constant_changes_nothing():
    rng = np.random.default_rng(3)
    elevation = rng.integers(10000, 11000, (128, 128))
    valid = rng.random((128, 128)) < 0.8
    low = hazard.hazard_map(valid, elevation)
    high = hazard.hazard_map(valid, elevation + 40000)
    check(high[0], low[0], "word 0 after adding 40000")
    check(high[1], low[1], "word 1 after adding 40000")


# saddle: h (col - 64)(row - 64) leaves every footprint the residual h x y on a local plane

@pytest.mark.parametrize("h, roughness", [
    # sum of (x y)^2 over the footprint is 60^2 = 3600, so roughness = isqrt(floor(3600 h^2 / 81))
    (1, 6),
    (3, 20),
])
def test_saddle_roughness(h, roughness):
    elevation = 30000 + 2 * COLUMNS - ROWS + h * (COLUMNS - 64) * (ROWS - 64)
    word0, word1 = hazard.hazard_map(ALL_VALID, elevation)
    check(word1, np.full((SIZE, SIZE), roughness), f"roughness of the saddle, h = {h}")
    expected = np.zeros((SIZE, SIZE), dtype=np.int64)
    for fy in range(SIZE):
        for fx in range(SIZE):
            gx = 64 * (2 + h * (fy + 4 - 64))
            gy = 64 * (-1 + h * (fx + 4 - 64))
            slope = slope_of(gx, gy)
            expected[fy, fx] = slope | (SLOPE_OVER if slope > 80 else 0) \
                | (ROUGH_OVER if roughness > 16 else 0)
    check(word0, expected, f"word 0 of the saddle, h = {h}")


# unknown footprints

def first_cells(count, fx=10, fy=10):
    valid = np.zeros((128, 128), dtype=bool)
    for n in range(count):
        valid[fy + n // 9, fx + n % 9] = True
    return valid


@pytest.mark.parametrize("count, min_valid, word0", [
    (40, 41, UNKNOWN),
    (41, 41, 28),
    (40, 40, 28),
])
def test_minimum_valid_cells(count, min_valid, word0):
    word0_seen, word1_seen = hazard.hazard_map(first_cells(count), plane(3, 2), min_valid=min_valid)
    check((int(word0_seen[10, 10]), int(word1_seen[10, 10])), (word0, 0), f"{count} valid cells")


@pytest.mark.parametrize("shape", ["row", "column", "diagonal"])
def test_collinear_cells_are_unknown(shape):
    valid = {"row": ROWS == 50, "column": COLUMNS == 70, "diagonal": ROWS == COLUMNS}[shape]
    word0, word1 = hazard.hazard_map(valid, plane(3, 2), min_valid=5)
    check(word0, np.full((SIZE, SIZE), UNKNOWN), f"word 0 with valid cells on a {shape}")
    check(word1, np.zeros((SIZE, SIZE)), f"word 1 with valid cells on a {shape}")


def test_one_cell_off_the_line_makes_a_fit():
    valid = ROWS == 50
    valid[52, 60] = True
    elevation = plane(3, 2)
    elevation[52, 60] += 200
    word0, word1 = hazard.hazard_map(valid, elevation, min_valid=5)
    sampled(valid, elevation, word0, word1, [(56, 44), (52, 50), (60, 46), (51, 44)], min_valid=5)
    check(int(word0[44, 56]) & (1 << 12), 0, "footprint over the extra cell is known")


# worst-case elevations

def test_checkerboard_extremes():
    elevation = np.where((ROWS + COLUMNS) % 2 == 0, 65535, 0)
    word0, word1 = hazard.hazard_map(ALL_VALID, elevation)
    # the pattern is orthogonal to x and y over a full footprint, so the plane is level
    check(word0, np.full((SIZE, SIZE), ROUGH_OVER), "word 0 of the checkerboard")
    check(word1, np.full((SIZE, SIZE), 4095), "roughness of the checkerboard")


def test_step_extremes():
    elevation = np.where(COLUMNS >= 64, 65535, 0)
    word0, word1 = hazard.hazard_map(ALL_VALID, elevation)
    # centred on the step, 64 a = 64 * 65535 * 90 / 540 passes 18 bits
    check(int(word0[0, 60]) & 0xFFF, 4095, "slope on the step")
    check(word0[:, :56], np.zeros((SIZE, 56)), "level ground left of the step")
    sampled(ALL_VALID, elevation, word0, word1, [(fx, 7) for fx in range(54, 66)])


def test_random_extremes():
    rng = np.random.default_rng(11)
    elevation = np.where(rng.random((128, 128)) < 0.5, 65535, 0)
    valid = rng.random((128, 128)) < 0.6
    word0, word1 = hazard.hazard_map(valid, elevation)
    footprints = [tuple(int(v) for v in rng.integers(0, SIZE, 2)) for _ in range(30)]
    sampled(valid, elevation, word0, word1, footprints)


def test_random_terrain():
    rng = np.random.default_rng(5)
    elevation = plane(4, -2, 25000) + rng.integers(-40, 41, (128, 128))
    valid = rng.random((128, 128)) < 0.7
    word0, word1 = hazard.hazard_map(valid, elevation)
    footprints = [tuple(int(v) for v in rng.integers(0, SIZE, 2)) for _ in range(60)]
    sampled(valid, elevation, word0, word1, footprints)


@pytest.mark.parametrize("seen, expected", [
    (lambda: int(hazard.hazard_map(ALL_VALID, plane(3, 2))[0][5, 5]), 29),
    (lambda: int(hazard.hazard_map(ALL_VALID, 30000 + (COLUMNS - 64) * (ROWS - 64))[1][0, 0]), 7),
    (lambda: int(hazard.hazard_map(first_cells(40), plane(3, 2))[0][10, 10]), 28),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
