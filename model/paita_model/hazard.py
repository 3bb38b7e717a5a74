import math

import numpy as np

GRID = 128
ELEVATION_MAX = 65535

# map entry, word 0
UNKNOWN_BIT = 12
SLOPE_OVER_BIT = 13
ROUGH_OVER_BIT = 14
HAZARD_BIT = 16

FIELD_MAX = 4095
GRADIENT_MIN = -(1 << 17)
GRADIENT_MAX = (1 << 17) - 1

# datapath widths of the fit for the default footprint
DEFAULT_FOOTPRINT = 9
D_BITS = 25
DA_BITS = 42
D_SZZ_BITS = 63


def _check_inputs(valid, elevation, footprint):
    valid = np.asarray(valid)
    elevation = np.asarray(elevation)
    if valid.shape != (GRID, GRID) or elevation.shape != (GRID, GRID):
        raise ValueError("valid and elevation must be 128 x 128")
    if footprint % 2 == 0 or not 3 <= footprint < GRID:
        raise ValueError(f"footprint {footprint} must be odd, 3 to {GRID - 1}")
    elevation = elevation.astype(np.int64)
    if elevation.min() < 0 or elevation.max() > ELEVATION_MAX:
        raise ValueError("elevation outside 0 to 65535")
    return valid.astype(bool), elevation


def _to_object(array):
    result = np.empty(array.shape, dtype=object)
    result.flat[:] = [int(value) for value in array.flat]
    return result


def _require_width(name, values, bits, signed):
    limit = 1 << (bits - 1 if signed else bits)
    low = -limit if signed else 0
    high = limit - 1
    worst_low = min(values.flat)
    worst_high = max(values.flat)
    if worst_low < low or worst_high > high:
        raise ArithmeticError(
            f"{name} spans {worst_low} to {worst_high}, outside {bits} bits")


def hazard_terms(valid, elevation, footprint=9):
    """Window sums and cofactor terms of every footprint, indexed [fy][fx]."""
    valid, elevation = _check_inputs(valid, elevation, footprint)
    size = GRID - footprint + 1
    half = (footprint - 1) // 2

    mask = valid.astype(np.int64)
    z = np.where(valid, elevation, 0)
    zz = z * z

    # window sums in int64
    # Every sum is at most 127^2 * 65535^2 (below 2^46), so none can wrap.
    names = ("N", "Sx", "Sy", "Sxx", "Syy", "Sxy", "Sz", "Sxz", "Syz", "Szz")
    sums = {name: np.zeros((size, size), dtype=np.int64) for name in names}
    for dy in range(footprint):
        y = dy - half
        for dx in range(footprint):
            x = dx - half
            m = mask[dy:dy + size, dx:dx + size]
            zs = z[dy:dy + size, dx:dx + size]
            sums["N"] += m
            sums["Sx"] += x * m
            sums["Sy"] += y * m
            sums["Sxx"] += x * x * m
            sums["Syy"] += y * y * m
            sums["Sxy"] += x * y * m
            sums["Sz"] += zs
            sums["Sxz"] += x * zs
            sums["Syz"] += y * zs
            sums["Szz"] += zz[dy:dy + size, dx:dx + size]

    # cofactor solve on python integers
    # D * Szz reaches 2^62.8 for F = 9 and leaves no headroom for the terms
    # subtracted from it, so no product of the solve is formed in int64.
    terms = {name: _to_object(value) for name, value in sums.items()}
    n, sx, sy = terms["N"], terms["Sx"], terms["Sy"]
    sxx, syy, sxy = terms["Sxx"], terms["Syy"], terms["Sxy"]
    sz, sxz, syz, szz = terms["Sz"], terms["Sxz"], terms["Syz"], terms["Szz"]

    a11 = syy * n - sy * sy
    a12 = sx * sy - sxy * n
    a13 = sxy * sy - syy * sx
    a22 = sxx * n - sx * sx
    a23 = sxy * sx - sxx * sy
    a33 = sxx * syy - sxy * sxy

    d = sxx * a11 + sxy * a12 + sx * a13
    da = a11 * sxz + a12 * syz + a13 * sz
    db = a12 * sxz + a22 * syz + a23 * sz
    dc = a13 * sxz + a23 * syz + a33 * sz
    d_szz = d * szz
    ssr_num = d_szz - (da * sxz + db * syz + dc * sz)

    if min(d.flat) < 0 or min(ssr_num.flat) < 0:
        raise ArithmeticError("negative determinant or residual")
    if footprint == DEFAULT_FOOTPRINT:
        _require_width("D", d, D_BITS, signed=False)
        _require_width("Da", da, DA_BITS, signed=True)
        _require_width("Db", db, DA_BITS, signed=True)
        _require_width("D*Szz", d_szz, D_SZZ_BITS, signed=False)

    terms.update(D=d, Da=da, Db=db, Dc=dc, DSzz=d_szz, SSR_num=ssr_num)
    return terms


def _trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def _sat18(value):
    return max(GRADIENT_MIN, min(GRADIENT_MAX, value))


def hazard_map(valid, elevation, footprint=9, min_valid=41, slope_limit=80,
               rough_limit=16):
    """Map entry words 0 and 1 of every footprint, int64 arrays [fy][fx]."""
    terms = hazard_terms(valid, elevation, footprint)
    size = GRID - footprint + 1
    word0 = np.zeros((size, size), dtype=np.int64)
    word1 = np.zeros((size, size), dtype=np.int64)

    for index in range(size * size):
        fy, fx = divmod(index, size)
        n = terms["N"][fy, fx]
        d = terms["D"][fy, fx]

        if n < min_valid or d == 0:
            word0[fy, fx] = (1 << UNKNOWN_BIT) | (1 << HAZARD_BIT)
            continue

        gx = _sat18(_trunc_div(64 * terms["Da"][fy, fx], d))
        gy = _sat18(_trunc_div(64 * terms["Db"][fy, fx], d))
        slope = min(FIELD_MAX, math.isqrt(gx * gx + gy * gy) >> 3)
        roughness = min(FIELD_MAX, math.isqrt(terms["SSR_num"][fy, fx] // (d * n)))

        slope_over = slope > slope_limit
        rough_over = roughness > rough_limit
        hazard = slope_over or rough_over
        word0[fy, fx] = (slope
                         | slope_over << SLOPE_OVER_BIT
                         | rough_over << ROUGH_OVER_BIT
                         | hazard << HAZARD_BIT)
        word1[fy, fx] = roughness

    return word0, word1
