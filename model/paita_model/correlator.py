import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

GRID = 128
TILE = 1024
TEMPLATE = 64
TEMPLATE_ORIGIN = 32
WINDOW = 256
OFFSETS = WINDOW - TEMPLATE + 1
WINDOW_LIMIT = TILE - WINDOW
ELEVATION_MAX = 65535
SCORE_BITS = 56
INT64_LIMIT = 1 << 63

# fix reasons
FIX_VALID = 0
NO_TABLE = 1
TOO_FEW_VALID = 2
WINDOW_OUTSIDE = 3
BUSY = 4
ABORTED = 5

# fix flags
BORDER = 1 << 0
INCOMPLETE = 1 << 3


def search_rows(extent):
    """First and last vertical offset searched for a SEARCH_EXTENT value."""
    if not 1 <= extent <= OFFSETS:
        raise ValueError(f"search extent {extent} outside 1 to {OFFSETS}")
    first = (OFFSETS - 1) // 2 - (extent - 1) // 2
    return first, first + extent - 1


def template(valid, elevation):
    """Template mask and elevations (zero where the mask is clear), [j][i]."""
    valid = np.asarray(valid)
    elevation = np.asarray(elevation)
    if valid.shape != (GRID, GRID) or elevation.shape != (GRID, GRID):
        raise ValueError("valid and elevation must be 128 x 128")
    rows = slice(TEMPLATE_ORIGIN, TEMPLATE_ORIGIN + TEMPLATE)
    mask = valid[rows, rows].astype(bool)
    values = elevation[rows, rows].astype(np.int64)
    if values.min() < 0 or values.max() > ELEVATION_MAX:
        raise ValueError("elevation outside 0 to 65535")
    return mask, np.where(mask, values, 0)


def _window(tile, window_x, window_y):
    tile = np.asarray(tile)
    if tile.shape != (TILE, TILE):
        raise ValueError("tile must be 1024 x 1024")
    if not (0 <= window_x <= WINDOW_LIMIT and 0 <= window_y <= WINDOW_LIMIT):
        raise ValueError("window outside the tile")
    window = tile[window_y:window_y + WINDOW, window_x:window_x + WINDOW]
    window = window.astype(np.int64)
    if window.min() < 0 or window.max() > ELEVATION_MAX:
        raise ValueError("DEM sample outside 0 to 65535")
    return window


def _product(left, right):
    # Every score product is formed in int64, so its operands' largest
    # magnitudes are checked first instead of trusting the stated widths.
    bound = int(np.max(np.abs(left))) * int(np.max(np.abs(right)))
    if bound >= INT64_LIMIT:
        raise ArithmeticError(f"product bound {bound} reaches 2^63")
    return left * right


def _correlate(dem_rows, kernel):
    windows = sliding_window_view(dem_rows, (TEMPLATE, TEMPLATE))
    return np.einsum("vuji,ji->vu", windows, kernel)


def score_map(valid, elevation, tile, window_x, window_y, v_first=0,
              count=OFFSETS):
    """Exact scores of offsets v_first .. v_first + count - 1, all u, [v][u]."""
    if v_first < 0 or count < 1 or v_first + count > OFFSETS:
        raise ValueError("offset rows outside 0 to 192")
    mask, t = template(valid, elevation)
    dem = _window(tile, window_x, window_y)
    rows = dem[v_first:v_first + count + TEMPLATE - 1]
    m = mask.astype(np.int64)

    # template sums
    n = np.int64(m.sum())
    st = np.int64(t.sum())
    st2 = np.int64((t * t).sum())

    # correlations in int64
    # Every sample and template value is below 2^16, so each product is
    # below 2^32 and each sum of 4096 of them below 2^44.
    std = _correlate(rows, t)
    smd = _correlate(rows, m)
    smd2 = _correlate(rows * rows, m)

    template_part = _product(n, st2) - _product(st, st)
    dem_part = _product(n, smd2) - _product(smd, smd)
    cross_part = _product(n, std) - _product(st, smd)
    bound = sum(int(np.max(np.abs(part))) * weight for part, weight in
                ((template_part, 1), (dem_part, 1), (cross_part, 2)))
    if bound >= INT64_LIMIT:
        raise ArithmeticError(f"score sum bound {bound} reaches 2^63")
    score = template_part + dem_part - 2 * cross_part

    if score.min() < 0 or score.max() >= 1 << SCORE_BITS:
        raise ArithmeticError("score outside 0 to 2^56 - 1")
    return score


def _fit(minus, centre, plus):
    # the first smallest score leaves minus strictly above centre and plus not below it
    denominator = minus - 2 * centre + plus
    if minus <= centre or plus < centre:
        raise AssertionError(f"neighbours {minus} and {plus} of the minimum {centre}")
    numerator = 128 * (minus - plus)
    delta = abs(numerator) // denominator
    return -delta if numerator < 0 else delta


def position_fix(valid, elevation, tile, window_x, window_y, extent=193,
                 min_valid=2048, table_present=True, busy=False):
    """Fix record fields of one frame, as python integers."""
    mask, _ = template(valid, elevation)
    valid_cells = int(mask.sum())
    record = dict(reason=FIX_VALID, flags=0, u0=0, v0=0, delta_u=0,
                  delta_v=0, fix_x=0, fix_y=0, score=0,
                  valid_cells=valid_cells)
    v_first, v_last = search_rows(extent)

    # refusals, lowest reason first
    if not table_present:
        record["reason"] = NO_TABLE
    elif valid_cells < min_valid:
        record["reason"] = TOO_FEW_VALID
    elif not (0 <= window_x <= WINDOW_LIMIT and 0 <= window_y <= WINDOW_LIMIT):
        record["reason"] = WINDOW_OUTSIDE
    elif busy:
        record["reason"] = BUSY
    if record["reason"] != FIX_VALID:
        return record

    # minimum, first in raster order
    scores = score_map(valid, elevation, tile, window_x, window_y,
                       v_first, extent)
    row, u0 = divmod(int(np.argmin(scores)), OFFSETS)
    v0 = v_first + row
    best = int(scores[row, u0])

    # peak fit
    flags = 0
    delta_u = delta_v = 0
    if u0 in (0, OFFSETS - 1) or v0 in (v_first, v_last):
        flags |= BORDER
    else:
        delta_u = _fit(int(scores[row, u0 - 1]), best, int(scores[row, u0 + 1]))
        delta_v = _fit(int(scores[row - 1, u0]), best, int(scores[row + 1, u0]))

    record.update(flags=flags, u0=u0, v0=v0, delta_u=delta_u,
                  delta_v=delta_v, score=best,
                  fix_x=(window_x + u0 - TEMPLATE_ORIGIN) * 256 + delta_u,
                  fix_y=(window_y + v0 - TEMPLATE_ORIGIN) * 256 + delta_v)
    return record
