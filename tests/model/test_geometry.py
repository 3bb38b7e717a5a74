import numpy as np
import pytest

from paita_model import geometry, grid
from references import check

ONE = 65536
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
DOWN = [[ONE, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]
QUARTER_TURN = [[0, ONE, 0], [ONE, 0, 0], [0, 0, -ONE]]
COS45 = 46341
EIGHTH_TURN = [[COS45, -COS45, 0], [COS45, COS45, 0], [0, 0, -ONE]]
T0 = 5000


def pose(positions, rotations, spacing_log2=14, t0=T0):
    return geometry.PoseTable(t0=t0, spacing_log2=spacing_log2, count=len(positions),
                              position=positions, rotation=rotations)


def one(table, time, depth, tangent_x, tangent_y):
    reason, cell, elevation = geometry.transform(table, [time], [depth], [tangent_x], [tangent_y])
    return int(reason[0]), int(cell[0]), int(elevation[0])


def accepted(cell_x, cell_y, elevation):
    return geometry.ACCEPTED, cell_y * 128 + cell_x, elevation


def still(position, rotation):
    return pose([position] * 2, [rotation] * 2)


# returns placed by hand
# depth 6400 with tangents 1024 and -2048 (0.125, -0.25) under DOWN gives
# u = (8192, 16384, -65536), so the point lies (800, 1600, -6400) from T

@pytest.mark.parametrize("rotation, expected", [
    # p = (1000 + 800, 2000 + 1600, 30000 - 6400)
    (DOWN, accepted(56, 112, 23600)),
    # u_x = rnd(65536 * -2048 / 2^13) = -16384, so x = 1000 - 1600 lies left of the grid
    (QUARTER_TURN, (geometry.OUTSIDE_GRID, 0, 0)),
    # u_x = rnd(46341 * 3072 / 2^13) = rnd(17377.875) = 17378, x = 1000 + 6400 * 17378 / 2^16 = 2697.07
    # u_y = rnd(-46341 * 1024 / 2^13) = rnd(-5792.625) = -5793, y = 2000 - 565.73 = 1434.27
    (EIGHTH_TURN, accepted(84, 44, 23600)),
], ids=["down", "quarter-turn", "eighth-turn"])
def test_return_by_hand(rotation, expected):
    check(one(still([1000, 2000, 30000], rotation), T0 + 100, 6400, 1024, -2048), expected, "placed return")


# cell edges: with both tangents zero u[k] = R[k][2] exactly, and depth 1 adds
# R[k][2] units of 2^-16 to the sum

@pytest.mark.parametrize("position_x, r02, cell_x", [
    # s = 1280 * 2^16, exactly 32 * 40
    (1279, ONE, 40),
    # s = 1280 * 2^16 - 1, just below, in cell 39 (rounding before the floor would give 40)
    (1279, ONE - 1, 39),
    # s = 0 and s = -1
    (-1, ONE, 0),
    (-1, ONE - 1, -1),
    # s = 4096 * 2^16 - 1 and s = 4096 * 2^16
    (4095, ONE - 1, 127),
    (4095, ONE, 128),
], ids=["at-40", "below-40", "at-0", "below-0", "below-128", "at-128"])
def test_cell_edges(position_x, r02, cell_x):
    rotation = [[0, 0, r02], [0, -ONE, 0], [0, 0, -ONE]]
    # y: 2000 * 2^16 is cell 62, z: 30000 * 2^16 - 2^16
    expected = accepted(cell_x, 62, 29999) if 0 <= cell_x < 128 else (geometry.OUTSIDE_GRID, 0, 0)
    check(one(still([position_x, 2000, 30000], rotation), T0, 1, 0, 0), expected, "return at a cell edge")


def test_cell_edges_in_y():
    # R12 = 1 gives s_y = Ty * 2^16 + 1, so Ty = 1984 is just above 32 * 62
    rotation = [[ONE, 0, 0], [0, 0, 1], [0, 0, -ONE]]
    check(one(still([1000, 1984, 30000], rotation), T0, 1, 0, 0), accepted(31, 62, 29999), "just above 32 * 62")
    # R12 = -1 gives 1984 * 2^16 - 1, in cell 61
    rotation = [[ONE, 0, 0], [0, 0, -1], [0, 0, -ONE]]
    check(one(still([1000, 1984, 30000], rotation), T0, 1, 0, 0), accepted(31, 61, 29999), "just below 32 * 62")


# rounding ties of the direction: with R00 = r and tangent 4096 the sum is
# r * 4096, a tie for odd r, and depth 65536 adds u_x whole units to x

@pytest.mark.parametrize("position_x, r00, tangent, cell_x", [
    # +0.5 -> 0 (even): 319 + 0, cell 9 (ties up would give 320, cell 10)
    (319, 1, 4096, 9),
    # +1.5 -> 2: 318 + 2 = 320, cell 10 (truncation gives 1, cell 9)
    (318, 3, 4096, 10),
    # +2.5 -> 2: 317 + 2 = 319, cell 9 (ties up gives 3, cell 10)
    (317, 5, 4096, 9),
    # -0.5 -> 0: 320 + 0 = 320, cell 10 (floor or away from zero gives -1, cell 9)
    (320, 1, -4096, 10),
    # -1.5 -> -2: 321 - 2 = 319, cell 9 (ties up gives -1, cell 10)
    (321, 3, -4096, 9),
], ids=["plus-half", "plus-one-and-half", "plus-two-and-half", "minus-half", "minus-one-and-half"])
def test_direction_ties(position_x, r00, tangent, cell_x):
    rotation = [[r00, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]
    # z: 100000 - 65536
    check(one(still([position_x, 2000, 100000], rotation), T0, 65536, tangent, 0), accepted(cell_x, 62, 34464),
          "tie in the direction")


@pytest.mark.parametrize("position_z, r22, elevation", [
    # s_z = 21808 * 2^16 + 32768: 21808.5 -> 21808 (even)
    (21808, 32768, 21808),
    # s_z = 21809 * 2^16 + 32768: 21809.5 -> 21810 (even)
    (21809, 32768, 21810),
    # s_z = 21808 * 2^16 - 32768: 21807.5 -> 21808 (even)
    (21808, -32768, 21808),
    # 32769 and -32769 lie either side of the ties
    (21808, 32769, 21809),
    (21808, -32769, 21807),
], ids=["plus-half-even", "plus-half-odd", "minus-half", "above-plus-half", "below-minus-half"])
def test_elevation_ties(position_z, r22, elevation):
    # with both tangents zero u_z = R22 exactly, and depth 1 adds R22 units of 2^-16
    rotation = [[ONE, 0, 0], [0, -ONE, 0], [0, 0, r22]]
    check(one(still([1000, 2000, position_z], rotation), T0, 1, 0, 0), accepted(31, 62, elevation),
          "tie in the elevation")


# extreme tangents and depth

@pytest.mark.parametrize("tangent_x, tangent_y, position, expected", [
    # u = (-65536, rnd(-65536 * 8191 / 2^13) = -65528, -65536), and 131071 * 65528 / 2^16 = 131055.0001
    (-8192, 8191, [131071 + 1000, 131055 + 2000, 131071 + 30000], accepted(31, 62, 30000)),
    # u = (65528, 65536, -65536)
    (8191, -8192, [1000 - 131055, 2000 - 131071, 131071 + 30000], accepted(31, 62, 30000)),
    # u = (-65536, 65536, -65536), the largest products at once
    (-8192, -8192, [131071 + 1000, 2000 - 131071, 131071 + 30000], accepted(31, 62, 30000)),
], ids=["minus-plus", "plus-minus", "minus-minus"])
def test_extreme_tangents_and_depth(tangent_x, tangent_y, position, expected):
    check(one(still(position, DOWN), T0, 131071, tangent_x, tangent_y), expected, "widest return")


def test_extreme_depth_on_boresight():
    # u = (0, 0, 65536) with the identity, so z = 131071 - 100000
    check(one(still([1000, 2000, -100000], IDENTITY), T0, 131071, 0, 0), accepted(31, 62, 31071),
          "deepest return")


def test_fields_outside_their_widths_are_refused():
    table = still([1000, 2000, 30000], DOWN)
    for depth, tangent_x, tangent_y in ((1 << 17, 0, 0), (100, 8192, 0), (100, 0, -8193)):
        with pytest.raises(ValueError):
            one(table, T0, depth, tangent_x, tangent_y)


# interpolation

INTERPOLATED = [[1000, 2000, 30000], [1640, 1680, 31000], [0, 0, 0]]


@pytest.mark.parametrize("spacing_log2, offset, expected", [
    (16, 0, accepted(1000 >> 5, 2000 >> 5, 30000 - 100)),
    # alpha = 65535: rnd(65535 * 640 / 2^16) = 640, -320 -> -320, 1000 -> 1000
    (16, (1 << 16) - 1, accepted(1640 >> 5, 1680 >> 5, 31000 - 100)),
    # alpha = 65532 at spacing 2^14: 639.96 -> 640, -319.98 -> -320, 999.94 -> 1000
    (14, (1 << 14) - 1, accepted(1640 >> 5, 1680 >> 5, 31000 - 100)),
    # alpha = (2^20 - 1) 2^17 + 2^20 >> 21 = 65536
    (20, (1 << 20) - 1, accepted(1640 >> 5, 1680 >> 5, 31000 - 100)),
    # alpha = 32768: 320, -160, 500
    (16, 1 << 15, accepted(1320 >> 5, 1840 >> 5, 30500 - 100)),
    (16, 1 << 16, accepted(1640 >> 5, 1680 >> 5, 31000 - 100)),
], ids=["alpha-0", "alpha-max-16", "alpha-max-14", "alpha-max-20", "alpha-half", "sample-1"])
def test_interpolation(spacing_log2, offset, expected):
    table = pose(INTERPOLATED, [DOWN] * 3, spacing_log2)
    check(one(table, T0 + offset, 100, 0, 0), expected, "interpolated return")


@pytest.mark.parametrize("spacing_log2, offset, step, cell_x", [
    # alpha = 32768, dT = 1: 0.5 -> 0 (even), so 1023 stays, cell 31
    (16, 1 << 15, 1, 31),
    # alpha = 32768, dT = -1: -0.5 -> 0, so 1024 stays, cell 32 (floor gives 1023, cell 31)
    (16, 1 << 15, -1, 32),
    # S = 20, d = 24: alpha = rnd_4(24) = rnd(1.5) = 2, and 2 * 32768 / 2^16 = 1
    (20, 24, 32768, 32),
    # S = 20, d = 8: alpha = rnd_4(8) = rnd(0.5) = 0 (even)
    (20, 8, 32768, 31),
    # S = 20, d = 7: alpha = rnd_4(7) = 0
    (20, 7, 32768, 31),
    # S = 17, d = 2^17 - 1: alpha = rnd_1(131071) = 65536 (even), so the step is taken whole
    (17, (1 << 17) - 1, 65536, 32),
], ids=["plus-half", "minus-half", "alpha-tie-up", "alpha-tie-down", "alpha-below-tie", "alpha-full"])
def test_interpolation_rounding(spacing_log2, offset, step, cell_x):
    start = 1023 if step in (1, 32768) else 1024 if step == -1 else 1024 - 65536
    table = pose([[start, 2000, 30000], [start + step, 2000, 30000]], [DOWN] * 2, spacing_log2)
    check(one(table, T0 + offset, 100, 0, 0), accepted(cell_x, 62, 29900), "rounded interpolation")


def test_table_span():
    table = pose(INTERPOLATED[:2], [DOWN] * 2, 16)
    check(one(table, T0 - 1, 1000, 0, 0)[0], geometry.OUTSIDE_TABLE, "before t0")
    check(one(table, T0 + (1 << 16), 1000, 0, 0)[0], geometry.OUTSIDE_TABLE, "at (n - 1) 2^S")
    check(one(table, T0 + (1 << 16) - 1, 1000, 0, 0)[0], geometry.ACCEPTED, "last tick")


def test_table_across_the_time_wrap():
    t0 = (1 << 30) - 100
    table = pose(INTERPOLATED[:2], [DOWN] * 2, 16, t0=t0)
    check(one(table, 50, 1000, 0, 0)[0], geometry.ACCEPTED, "150 ticks after t0, wrapped")


# saturation

def test_position_step_saturates():
    # depth 1 on the boresight with DOWN puts the return at (1000, 2000, Tz - 1)
    table = pose([[1000, 2000, 0], [1000, 2000, 200000]], [DOWN] * 2, 16)
    # dT = 131071, rnd(65535.5) = 65536 (even), less 1
    check(one(table, T0 + (1 << 15), 1, 0, 0), accepted(1000 >> 5, 2000 >> 5, 65535), "rising step")
    table = pose([[1000, 2000, 100000], [1000, 2000, -100000]], [DOWN] * 2, 16)
    # dT = -131072 gives 100000 - 65536 - 1
    check(one(table, T0 + (1 << 15), 1, 0, 0), accepted(1000 >> 5, 2000 >> 5, 34463), "falling step")


def test_rotation_step_saturates():
    low = [[-100000, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]
    high = [[100000, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]
    table = pose([[5000, 2000, 30000]] * 2, [low, high], 16)
    # dR = 131071, R00 = -100000 + rnd(65535.5) = -34464, u_x = -34464 * 4096 / 2^13 = -17232,
    # and 12800 * -17232 / 2^16 = -3365.6 in x
    check(one(table, T0 + (1 << 15), 12800, 4096, 0), accepted((5000 - 3366) >> 5, 2000 >> 5, 30000 - 12800),
          "saturated rotation step")


def test_full_scale_negative_rotation():
    minus_two = [[-131072, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]
    # u_x = -131072 * 1024 / 2^13 = -16384, and 800 * -16384 / 2^16 = -200
    check(one(still([3500, 2000, 30000], minus_two), T0, 800, 1024, 0), accepted(3300 >> 5, 2000 >> 5, 29200),
          "rotation entry of -2.0")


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
    check(one(still(list(position), DOWN), T0, 100, 0, 0)[0], reason, f"return at {position} less 100 in z")


def test_zero_depth_is_no_return():
    check(one(still([1000, 2000, 30000], DOWN), T0, 0, 0, 0)[0], geometry.NO_RETURN, "depth 0")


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
    (lambda: one(still([1279, 2000, 30000], [[0, 0, ONE - 1], [0, -ONE, 0], [0, 0, -ONE]]), T0, 1, 0, 0),
     accepted(40, 62, 29999)),
    (lambda: one(still([321, 2000, 100000], [[3, 0, 0], [0, -ONE, 0], [0, 0, -ONE]]), T0, 65536, -4096, 0),
     accepted(10, 62, 34464)),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
