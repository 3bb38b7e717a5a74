from fractions import Fraction

import numpy as np
import pytest

from paita_model import correlator
from references import check, direct_score, truncate

INDEX = np.arange(64)
CAP = 32767
BORDER = 1


def grid_with(template, mask=None, garbage=0):
    valid = np.zeros((128, 128), dtype=bool)
    elevation = np.zeros((128, 128), dtype=np.int64)
    mask = np.ones((64, 64), dtype=bool) if mask is None else mask
    valid[32:96, 32:96] = mask
    elevation[32:96, 32:96] = np.where(mask, template, garbage)
    return valid, elevation


def random_tile(seed, low=0, high=60000):
    return np.random.default_rng(seed).integers(low, high, (1024, 1024)).astype(np.int64)


def window_of(tile, window_x, window_y):
    return tile[window_y:window_y + 256, window_x:window_x + 256]


def patch(tile, window_x, window_y, u, v):
    return window_of(tile, window_x, window_y)[v:v + 64, u:u + 64].copy()


def expected_fit(mask, template, window, u0, v0):
    """Deltas from the exact scores of the four neighbours."""
    def score(u, v):
        return direct_score(mask, template, window, u, v)

    def delta(minus, centre, plus):
        return truncate(Fraction(128 * (minus - plus), minus - 2 * centre + plus))

    centre = score(u0, v0)
    return (delta(score(u0 - 1, v0), centre, score(u0 + 1, v0)),
            delta(score(u0, v0 - 1), centre, score(u0, v0 + 1)), centre)


def fix_fields(fix):
    return (fix["reason"], fix["flags"], fix["u0"], fix["v0"], fix["delta_u"], fix["delta_v"],
            fix["fix_x"], fix["fix_y"], fix["score"])


# planted patches

@pytest.mark.parametrize("offset, masked", [(0, False), (500, False), (0, True), (-3000, True)],
                         ids=["exact", "raised", "masked", "masked-lowered"])
def test_planted_patch(offset, masked):
    tile = random_tile(1, low=4000)
    window_x, window_y, u, v = 300, 200, 57, 95
    template = patch(tile, window_x, window_y, u, v) + offset
    mask = np.random.default_rng(2).random((64, 64)) < 0.7 if masked else np.ones((64, 64), bool)
    template = np.where(mask, template, 0)

    # empty cells hold an elevation that would wreck the score if it were used
    valid, elevation = grid_with(template, mask, garbage=65535)
    fix = correlator.position_fix(valid, elevation, tile, window_x, window_y, extent=5, min_valid=1)
    delta_u, delta_v, centre = expected_fit(mask, template, window_of(tile, window_x, window_y), u, v)
    check(centre, 0, "independent score of the planted patch")
    check(fix_fields(fix), (0, 0, u, v, delta_u, delta_v, (window_x + u - 32) * 256 + delta_u,
                            (window_y + v - 32) * 256 + delta_v, 0), "fix of the planted patch")
    check(fix["valid_cells"], int(mask.sum()), "valid template cells")


def test_scores_match_the_direct_sum():
    rng = np.random.default_rng(7)
    tile = rng.integers(0, 65536, (1024, 1024)).astype(np.int64)
    template = rng.integers(0, 65536, (64, 64))
    mask = rng.random((64, 64)) < 0.55
    template = np.where(mask, template, 0)
    valid, elevation = grid_with(template, mask, garbage=12345)
    window = window_of(tile, 500, 600)
    for v in (0, 96, 192):
        row = correlator.score_map(valid, elevation, tile, 500, 600, v_first=v, count=1)
        for u in (0, 1, 95, 191, 192):
            check(int(row[0, u]), direct_score(mask, template, window, u, v), f"score at ({u}, {v})")


def test_largest_score():
    template = np.where((INDEX[:, None] + INDEX[None, :]) % 2 == 0, 65535, 0)
    valid, elevation = grid_with(template)
    tile = np.zeros((1024, 1024), dtype=np.int64)
    tile[300:556, 300:556] = np.where((np.arange(256)[:, None] + np.arange(256)[None, :]) % 2 == 0, 0, 65535)
    scores = correlator.score_map(valid, elevation, tile, 300, 300)
    # every masked difference is +-65535 with zero mean at even offsets
    check(int(scores[0, 0]), 4096 * 4096 * 65535 * 65535, "score of opposite checkerboards")
    check(int(scores.max()) < 1 << 56, True, "scores below 2^56")


# tie rule

@pytest.mark.parametrize("first, second, extent", [
    ((20, 96), (120, 96), 5),
    ((150, 60), (10, 124), 77),
], ids=["same-row", "earlier-row"])
def test_first_smallest_in_raster_order(first, second, extent):
    tile = random_tile(4)
    window_x, window_y = 100, 100
    template = np.random.default_rng(5).integers(0, 60000, (64, 64))
    for u, v in (second, first):
        tile[window_y + v:window_y + v + 64, window_x + u:window_x + u + 64] = template
    valid, elevation = grid_with(template)
    fix = correlator.position_fix(valid, elevation, tile, window_x, window_y, extent=extent)
    check((fix["u0"], fix["v0"], fix["score"]), (first[0], first[1], 0), "minimum of two exact matches")


# peak fit on an exact quadratic

def quadratic(vertex_x, vertex_y, p, q, window_x=300, window_y=400, scale=4):
    """DEM min(s^2 (x - X)^2, cap) + min(s^2 (y - Y)^2, cap) and template (s i - p)^2 + (s j - q)^2.

    The score is then unit(s) ((s (u - X) + p)^2 + (s (v - Y) + q)^2) wherever the cap is not
    reached, a paraboloid with its vertex at u = X - p / s, v = Y - q / s.
    """
    x = np.arange(256)
    tile = np.zeros((1024, 1024), dtype=np.int64)
    rows = np.minimum(scale * scale * (x - vertex_y) ** 2, CAP)
    columns = np.minimum(scale * scale * (x - vertex_x) ** 2, CAP)
    tile[window_y:window_y + 256, window_x:window_x + 256] = rows[:, None] + columns[None, :]
    template = (scale * INDEX[None, :] - p) ** 2 + (scale * INDEX[:, None] - q) ** 2
    return tile, template


def unit(scale):
    # N times the sum over the template of (2 s (i - 31.5))^2
    return 4096 * (2 * scale) ** 2 * 64 * 21840


@pytest.mark.parametrize("p, q, scale, u0, v0, delta_u, delta_v, score", [
    # vertex (96.25, 95.75): alpha = -1, beta = 1 at the minimum, 5 and 3 one step away
    (127, 129, 4, 96, 96, 64, -64, 2 * unit(4)),
    (125, 131, 4, 97, 95, -64, 64, 2 * unit(4)),
    (128, 128, 4, 96, 96, 0, 0, 0),
    # vertex half-way between u = 96 and 97, the first is taken and the fit lands on the midpoint
    (126, 128, 4, 96, 96, 128, 0, 4 * unit(4)),
    # vertex (96.67, 96.33): 128 (4 - 16) / 18 = -85.3 and 128 (16 - 4) / 18 = 85.3, toward zero
    (94, 95, 3, 97, 96, -85, 85, 2 * unit(3)),
], ids=["plus-minus", "minus-plus", "centred", "tied", "thirds"])
def test_peak_fit(p, q, scale, u0, v0, delta_u, delta_v, score):
    tile, template = quadratic(128, 128, p, q, scale=scale)
    valid, elevation = grid_with(template)
    fix = correlator.position_fix(valid, elevation, tile, 300, 400, extent=5)
    check(fix_fields(fix), (0, 0, u0, v0, delta_u, delta_v, (300 + u0 - 32) * 256 + delta_u,
                            (400 + v0 - 32) * 256 + delta_v, score), "fix on the quadratic")
    check(direct_score(np.ones((64, 64), bool), template, window_of(tile, 300, 400), u0, v0), score,
          "independent score at the minimum")


@pytest.mark.parametrize("vertex_x, vertex_y, extent, window_x, u0, v0", [
    (32, 128, 5, 0, 0, 96),
    (224, 128, 5, 300, 192, 96),
    (128, 125, 5, 300, 96, 94),
    (128, 131, 5, 300, 96, 98),
    (128, 128, 1, 300, 96, 96),
    (128, 32, 193, 300, 96, 0),
], ids=["left", "right", "first-row", "last-row", "one-row", "top"])
def test_border(vertex_x, vertex_y, extent, window_x, u0, v0):
    tile, template = quadratic(vertex_x, vertex_y, 127, 129, window_x=window_x)
    valid, elevation = grid_with(template)
    fix = correlator.position_fix(valid, elevation, tile, window_x, 400, extent=extent)
    check((fix["reason"], fix["flags"], fix["u0"], fix["v0"], fix["delta_u"], fix["delta_v"]),
          (0, BORDER, u0, v0, 0, 0), "border minimum")
    check((fix["fix_x"], fix["fix_y"]), ((window_x + u0 - 32) * 256, (400 + v0 - 32) * 256), "border fix")


def test_level_scores_take_the_first_offset():
    # every score is zero, so the first offset wins, and it lies on the border
    tile = np.full((1024, 1024), 700, dtype=np.int64)
    valid, elevation = grid_with(np.full((64, 64), 900))
    fix = correlator.position_fix(valid, elevation, tile, 10, 20, extent=5)
    check((fix["flags"], fix["u0"], fix["v0"], fix["delta_u"], fix["delta_v"], fix["score"]),
          (BORDER, 0, 94, 0, 0, 0), "fix over level ground")


# no fix

def cells(count):
    mask = (np.arange(4096) < count).reshape(64, 64)
    return grid_with(np.full((64, 64), 1000), mask)


@pytest.mark.parametrize("count, window, options, reason", [
    (4096, (300, 300), dict(table_present=False), 1),
    (2047, (300, 300), {}, 2),
    (2048, (300, 300), {}, 0),
    (4096, (769, 300), {}, 3),
    (4096, (300, 769), {}, 3),
    (4096, (1023, 1023), {}, 3),
    (4096, (768, 768), {}, 0),
    (4096, (300, 300), dict(busy=True), 4),
])
def test_no_fix_reasons(count, window, options, reason):
    valid, elevation = cells(count)
    tile = random_tile(9)
    fix = correlator.position_fix(valid, elevation, tile, *window, extent=3, **options)
    check(fix["reason"], reason, f"reason with {count} cells, window {window}, {options}")


def quadratic_fix(p, q):
    tile, template = quadratic(128, 128, p, q)
    return correlator.position_fix(*grid_with(template), tile, 300, 400, extent=5)


@pytest.mark.parametrize("seen, expected", [
    (lambda: quadratic_fix(127, 129)["delta_u"], 63),
    (lambda: quadratic_fix(126, 128)["u0"], 97),
    (lambda: quadratic_fix(127, 129)["score"], unit(4)),
    (lambda: correlator.position_fix(*cells(2047), random_tile(9), 300, 300, extent=3)["reason"], 0),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
