import numpy as np
import pytest

from paita_model import geometry, grid
from references import check

ONE = 65536
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
QUARTER_TURN = [[0, -ONE, 0], [ONE, 0, 0], [0, 0, ONE]]
COS45 = 46341
EIGHTH_TURN = [[COS45, COS45, 0], [-COS45, COS45, 0], [0, 0, ONE]]
T0 = 5000


def beams_with(**vectors):
    beams = np.zeros((1024, 3), dtype=np.int64)
    for name, vector in vectors.items():
        beams[int(name[1:])] = vector
    return geometry.beam_table(beams)


def pose(positions, rotations, spacing_log2=14, t0=T0):
    return geometry.PoseTable(t0=t0, spacing_log2=spacing_log2, count=len(positions),
                              position=positions, rotation=rotations)


def one(table, time, distance, beam, beams):
    reason, cell, elevation = geometry.transform(table, [time], [distance], [beam], beams)
    return int(reason[0]), int(cell[0]), int(elevation[0])


def accepted(cell_x, cell_y, elevation):
    return geometry.ACCEPTED, cell_y * 128 + cell_x, elevation


# returns placed by hand

# beam 7 at range 6400 gives v = (1600, -800, -5860), the last floored from -5859.375
BEAMS = beams_with(b7=(16384, -8192, -60000), b1=(0, 0, -ONE), b2=(ONE, 0, 0),
                   b3=(131071, 0, 0), b4=(-131071, 0, 0))


@pytest.mark.parametrize("rotation, expected", [
    # p = (2600, 1200, 24140)
    (IDENTITY, accepted(81, 37, 24140)),
    # p = (1800, 3600, 24140)
    (QUARTER_TURN, accepted(56, 112, 24140)),
    # rows give 800 * 46341 / 2^16 = 565.69 and -2400 * 46341 / 2^16 = -1697.06, floored,
    # so p = (1565, 302, 24140)
    (EIGHTH_TURN, accepted(48, 9, 24140)),
], ids=["identity", "quarter-turn", "eighth-turn"])
def test_return_by_hand(rotation, expected):
    table = pose([[1000, 2000, 30000]] * 2, [rotation] * 2)
    check(one(table, T0 + 100, 6400, 7, BEAMS), expected, "placed return")


# interpolation

INTERPOLATED = [[1000, 2000, 30000], [1640, 1680, 31000], [0, 0, 0]]


@pytest.mark.parametrize("spacing_log2, offset, expected", [
    (16, 0, accepted(1000 >> 5, 2000 >> 5, 29000)),
    # alpha = 65535: 640 -> 639, -320 -> -320, 1000 -> 999
    (16, (1 << 16) - 1, accepted(1639 >> 5, 1680 >> 5, 29999)),
    # alpha = 65532 at spacing 2^14
    (14, (1 << 14) - 1, accepted(1639 >> 5, 1680 >> 5, 29999)),
    (20, (1 << 20) - 1, accepted(1639 >> 5, 1680 >> 5, 29999)),
    # alpha = 32768: 320, -160, 500
    (16, 1 << 15, accepted(1320 >> 5, 1840 >> 5, 29500)),
    (16, 1 << 16, accepted(1640 >> 5, 1680 >> 5, 30000)),
], ids=["alpha-0", "alpha-max-16", "alpha-max-14", "alpha-max-20", "alpha-half", "sample-1"])
def test_interpolation(spacing_log2, offset, expected):
    table = pose(INTERPOLATED, [IDENTITY] * 3, spacing_log2)
    check(one(table, T0 + offset, 1000, 1, BEAMS), expected, "interpolated return")


def test_table_span():
    table = pose(INTERPOLATED[:2], [IDENTITY] * 2, 16)
    check(one(table, T0 - 1, 1000, 1, BEAMS)[0], geometry.OUTSIDE_TABLE, "before t0")
    check(one(table, T0 + (1 << 16), 1000, 1, BEAMS)[0], geometry.OUTSIDE_TABLE, "at (n - 1) 2^S")
    check(one(table, T0 + (1 << 16) - 1, 1000, 1, BEAMS)[0], geometry.ACCEPTED, "last tick")


def test_table_across_the_time_wrap():
    t0 = (1 << 30) - 100
    table = pose(INTERPOLATED[:2], [IDENTITY] * 2, 16, t0=t0)
    check(one(table, 50, 1000, 1, BEAMS)[0], geometry.ACCEPTED, "150 ticks after t0, wrapped")


# saturation

def test_position_step_saturates():
    # a range of 1 along beam 2 gives v = (1, 0, 0), so the return sits at (1001, 2000, Tz)
    table = pose([[1000, 2000, 0], [1000, 2000, 200000]], [IDENTITY] * 2, 16)
    # dT = 131071, half of it floored is 65535, the top elevation
    check(one(table, T0 + (1 << 15), 1, 2, BEAMS), accepted(1001 >> 5, 2000 >> 5, 65535),
          "rising step")
    table = pose([[1000, 2000, 100000], [1000, 2000, -100000]], [IDENTITY] * 2, 16)
    # dT = -131072 gives 100000 - 65536
    check(one(table, T0 + (1 << 15), 1, 2, BEAMS), accepted(1001 >> 5, 2000 >> 5, 34464),
          "falling step")


def test_rotation_step_saturates():
    low = [[-100000, 0, 0], [0, ONE, 0], [0, 0, ONE]]
    high = [[100000, 0, 0], [0, ONE, 0], [0, 0, ONE]]
    table = pose([[5000, 2000, 1000]] * 2, [low, high], 16)
    # dR = 131071, R00 = -100000 + 65535 = -34465, and -34465 * 6400 / 2^16 = -3365.7 floors to -3366
    check(one(table, T0 + (1 << 15), 6400, 2, BEAMS), accepted(1634 >> 5, 2000 >> 5, 1000),
          "saturated rotation step")


def test_beam_vector_saturates():
    table = pose([[-131071 + 100, 2000, 1000]] * 2, [IDENTITY] * 2)
    check(one(table, T0, 131071, 3, BEAMS), accepted(100 >> 5, 2000 >> 5, 1000), "positive v")
    table = pose([[131072 + 100, 2000, 1000]] * 2, [IDENTITY] * 2)
    check(one(table, T0, 131071, 4, BEAMS), accepted(100 >> 5, 2000 >> 5, 1000), "negative v")


# -131072 is an 18-bit two's complement value, in the beam table and in a rotation entry

def test_full_scale_negative_beam():
    beams = np.zeros((1024, 3), dtype=np.int64)
    beams[5] = (-131072, 0, 0)
    beams = geometry.beam_table(beams)
    table = pose([[131072 + 100, 2000, 1000]] * 2, [IDENTITY] * 2)
    check(one(table, T0, 65536, 5, beams), accepted(100 >> 5, 2000 >> 5, 1000), "beam of -2.0")


def test_full_scale_negative_rotation():
    minus_two = [[-131072, 0, 0], [0, ONE, 0], [0, 0, ONE]]
    table = pose([[3500, 2000, 1000]] * 2, [minus_two] * 2)
    check(one(table, T0, 100, 2, BEAMS), accepted(3300 >> 5, 2000 >> 5, 1000), "rotation entry of -2.0")


# grid bounds

@pytest.mark.parametrize("position, reason", [
    ((4095, 4095, 100), geometry.ACCEPTED),
    ((0, 0, 100), geometry.ACCEPTED),
    ((4096, 0, 100), geometry.OUTSIDE_GRID),
    ((0, 4096, 100), geometry.OUTSIDE_GRID),
    ((-1, 0, 100), geometry.OUTSIDE_GRID),
    ((0, -1, 100), geometry.OUTSIDE_GRID),
    ((0, 0, 99), geometry.OUTSIDE_GRID),
    ((0, 0, 65635), geometry.ACCEPTED),
    ((0, 0, 65636), geometry.OUTSIDE_GRID),
])
def test_grid_bounds(position, reason):
    table = pose([list(position)] * 2, [IDENTITY] * 2)
    check(one(table, T0, 100, 1, BEAMS)[0], reason, f"return at {position} less 100 in z")


def test_zero_range_is_no_return():
    table = pose([[1000, 2000, 30000]] * 2, [IDENTITY] * 2)
    check(one(table, T0, 0, 1, BEAMS)[0], geometry.NO_RETURN, "range 0")


# grid accumulator and finisher

def finished(counts_and_values):
    cells = []
    elevations = []
    for cell, values in counts_and_values.items():
        cells += [cell] * len(values)
        elevations += list(values)
    return grid.finish(*grid.accumulate(cells, elevations))


def test_count_saturates_above_4095():
    count, total = grid.accumulate([5] * 4095 + [6] * 4096, [65535] * 4095 + [1] * 4096)
    check((int(count[5]), int(total[5])), (4095, 4095 * 65535), "cell with 4095 returns")
    check((int(count[6]), int(total[6])), (0, (1 << 28) - 1), "cell with 4096 returns")
    valid, saturated, elevation = grid.finish(count, total)
    check((bool(valid[0, 5]), bool(saturated[0, 5]), int(elevation[0, 5])), (True, False, 65535),
          "finished full cell")
    check((bool(valid[0, 6]), bool(saturated[0, 6]), int(elevation[0, 6])), (False, True, 0),
          "finished saturated cell")
    words = grid.cell_words(valid, saturated, elevation)
    check([int(words[5]), int(words[6]), int(words[7])], [(1 << 17) | 65535, 1 << 16, 0], "cell words")


@pytest.mark.parametrize("values, expected", [
    ((1, 2), 2),
    ((0, 1), 1),
    ((0, 0, 1), 0),
    ((0, 1, 1), 1),
    ((2, 2, 3, 3), 3),
    ((2, 2, 2, 3), 2),
    ((2, 3, 3, 3), 3),
    ((100,), 100),
])
def test_finisher_rounding(values, expected):
    # (sum + floor(count / 2)) / count, floored
    valid, _, elevation = finished({129: values})
    check((bool(valid[1, 1]), int(elevation[1, 1])), (True, expected), f"elevation of {values}")


def test_untouched_cell_is_empty():
    valid, saturated, elevation = finished({0: (7,)})
    check((bool(valid[0, 1]), bool(saturated[0, 1]), int(elevation[0, 1])), (False, False, 0), "empty")


@pytest.mark.parametrize("seen, expected", [
    (lambda: int(finished({129: (2, 2, 3, 3)})[2][1, 1]), 2),
    (lambda: one(pose([[1000, 2000, 30000]] * 2, [QUARTER_TURN] * 2), T0, 6400, 7, BEAMS),
     accepted(81, 37, 24140)),
    (lambda: one(pose(INTERPOLATED, [IDENTITY] * 3, 16), T0 + (1 << 16) - 1, 1000, 1, BEAMS),
     accepted(1640 >> 5, 1680 >> 5, 30000)),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
