#!/usr/bin/env python3
"""Vectors for the acc-clock unit testbenches.

The return transform and the record fields are computed here from the
specification's formulas, apart from the project's model, so that these
vectors check the RTL and the model independently. The model is used for
frame assignment in the gate and for the grid's finished cells.
"""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from paita_model import gate as gate_model  # noqa: E402
from paita_model import grid  # noqa: E402

MASK30 = (1 << 30) - 1
GRID = 128

WRITE = 0
NO_RETURN = 1
OUTSIDE_TABLE = 2
OUTSIDE_GRID = 3


def twos(value, bits):
    return int(value) & ((1 << bits) - 1)


def rnd(value, bits):
    """value / 2^bits to the nearest integer, a tie to the even one."""
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


@dataclass
class Table:
    t0: int
    spacing_log2: int
    count: int
    position: list
    rotation: list
    tile: int = 0
    window_x: int = 0
    window_y: int = 0

    def __post_init__(self):
        self.position = [[int(v) for v in row] for row in np.asarray(self.position).reshape(-1, 3)]
        self.rotation = [[int(v) for v in row] for row in np.asarray(self.rotation).reshape(-1, 9)]
        while len(self.position) < 8:
            self.position.append(list(self.position[-1]))
            self.rotation.append(list(self.rotation[-1]))
        for row in self.position:
            assert all(-(1 << 31) <= v < (1 << 31) for v in row), "position does not fit 32 bits"
        for row in self.rotation:
            assert all(-(1 << 17) <= v < (1 << 17) for v in row), "rotation entry does not fit 18 bits"

    def to_dict(self):
        return dict(t0=int(self.t0), spacing_log2=int(self.spacing_log2), count=int(self.count),
                    tile=int(self.tile), window_x=int(self.window_x), window_y=int(self.window_y),
                    T=[list(row) for row in self.position], R=[list(row) for row in self.rotation])

    def sample_word(self, i):
        """Pose sample as read by the geometry unit: T x, y, z in 95:0, R row-major from bit 96."""
        word = 0
        for k in range(3):
            word |= twos(self.position[i][k], 32) << (32 * k)
        for e in range(9):
            word |= twos(self.rotation[i][e], 18) << (96 + 18 * e)
        return word


def direction(rotation, tangent_x, tangent_y):
    """Head direction (a, b, 1) turned into the grid frame: the sums before rounding and u."""
    sums = [rotation[3 * k] * tangent_x + rotation[3 * k + 1] * tangent_y + (rotation[3 * k + 2] << 13)
            for k in range(3)]
    return sums, [saturate(rnd(value, 13), 18) for value in sums]


def transform(table, engine_time, depth, tangent_x, tangent_y, detail=None):
    """Return transform of one return: (outcome, cell, elevation)."""
    if depth == 0:
        return NO_RETURN, 0, 0
    shift = table.spacing_log2
    offset = (engine_time - table.t0) & MASK30
    if offset >= 1 << 29:
        offset -= 1 << 30
    if not (2 <= table.count <= 8 and 14 <= shift <= 24) or offset < 0 or offset >= (table.count - 1) << shift:
        return OUTSIDE_TABLE, 0, 0

    i = offset >> shift
    fraction = offset & ((1 << shift) - 1)
    alpha = fraction << (16 - shift) if shift <= 16 else rnd(fraction, shift - 16)
    rotation = [table.rotation[i][e] + rnd(alpha * saturate(table.rotation[i + 1][e] - table.rotation[i][e], 18), 16)
                for e in range(9)]
    position = [table.position[i][k] + rnd(alpha * saturate(table.position[i + 1][k] - table.position[i][k], 18), 16)
                for k in range(3)]

    sums, turned = direction(rotation, tangent_x, tangent_y)
    total = [(position[k] << 16) + depth * turned[k] for k in range(3)]
    cell_x = total[0] >> 21
    cell_y = total[1] >> 21
    elevation = rnd(total[2], 16)
    if detail is not None:
        detail.update(alpha=alpha, fraction=fraction, index=i, rotation=rotation, position=position, sums=sums,
                      direction=turned, total=total)
    if not (0 <= cell_x < GRID and 0 <= cell_y < GRID and 0 <= elevation <= 0xFFFF):
        return OUTSIDE_GRID, 0, 0
    return WRITE, cell_y * GRID + cell_x, elevation


# geometry

def attitude(rng, tilt_limit_degrees):
    """Head-to-grid rotation for a boresight near nadir, as floats."""
    nadir = np.diag([1.0, -1.0, -1.0])
    tilt = math.radians(rng.uniform(0.0, tilt_limit_degrees))
    direction = rng.uniform(0.0, 2 * math.pi)
    axis = np.array([math.cos(direction), math.sin(direction), 0.0])
    cross = np.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
    tilted = np.eye(3) + math.sin(tilt) * cross + (1 - math.cos(tilt)) * (cross @ cross)
    heading = rng.uniform(0.0, 2 * math.pi)
    turn = np.array([[math.cos(heading), -math.sin(heading), 0], [math.sin(heading), math.cos(heading), 0], [0, 0, 1]])
    return turn @ tilted @ nadir


def quantize_rotation(matrix):
    return np.clip(np.rint(matrix * 65536.0), -(1 << 17), (1 << 17) - 1).astype(np.int64)


def realistic_table(rng):
    """A lander above the grid: boresight near vertical at 40 to 300 m, attitude up to 30 degrees."""
    spacing = int(rng.integers(14, 25))
    count = int(rng.integers(2, 9))
    ground = float(rng.uniform(5000, 30000))
    altitude = float(rng.uniform(40.0, 300.0)) * 64.0
    start = np.array([2048.0 + rng.uniform(-640, 640), 2048.0 + rng.uniform(-640, 640), ground + altitude])
    velocity = np.array([rng.uniform(-80, 80), rng.uniform(-80, 80), rng.uniform(-10, 10)]) * 64.0
    step = (1 << spacing) * 6.25e-9
    base = attitude(rng, 26.0)
    rates = rng.uniform(-0.005, 0.005, 3)
    positions, rotations, floats = [], [], []
    for i in range(8):
        angle = rates * i
        wobble = np.array([[1, -angle[2], angle[1]], [angle[2], 1, -angle[0]], [-angle[1], angle[0], 1]])
        matrix = wobble @ base
        u, _, vt = np.linalg.svd(matrix)
        matrix = u @ vt
        floats.append((start + velocity * step * i, matrix))
        positions.append(np.rint(start + velocity * step * i).astype(np.int64))
        rotations.append(quantize_rotation(matrix))
    table = Table(t0=int(rng.integers(0, 1 << 30)), spacing_log2=spacing, count=count,
                  position=np.array(positions), rotation=np.array(rotations))
    table.ground = ground
    table.floats = floats
    return table


def random_table(rng, near_grid):
    spacing = int(rng.integers(14, 25))
    count = int(rng.integers(2, 9))
    if near_grid:
        position = np.stack([rng.integers(0, 4096, 8), rng.integers(0, 4096, 8),
                             rng.integers(0, 65536, 8)], axis=1)
        rotation = rng.integers(-65536, 65537, (8, 3, 3))
    else:
        position = rng.integers(-(1 << 31) + 1, 1 << 31, (8, 3))
        rotation = rng.integers(-(1 << 17) + 1, 1 << 17, (8, 3, 3))
    return Table(t0=int(rng.integers(0, 1 << 30)), spacing_log2=spacing, count=count,
                 position=position, rotation=rotation)


def aimed_return(rng, table, engine_time):
    """Depth and tangents of a return from the table's pose to a point on or near the grid."""
    offset = (engine_time - table.t0) & MASK30
    i = min(max(offset >> table.spacing_log2, 0), 7)
    position, matrix = table.floats[i]
    target = np.array([rng.uniform(-64, 4160), rng.uniform(-64, 4160), table.ground + rng.uniform(-128, 128)])
    head = matrix.T @ (target - position)
    if head[2] <= 1.0:
        return None
    a, b = head[0] / head[2], head[1] / head[2]
    if abs(a) >= 1.0 or abs(b) >= 1.0 or head[2] >= 131071:
        return None
    return int(round(head[2])), int(round(a * 8192)), int(round(b * 8192))


def random_group(rng, kind, per_group):
    if kind == "realistic":
        tables = [realistic_table(rng) for _ in range(3)]
    else:
        tables = [random_table(rng, near_grid=(kind == "near")) for _ in range(3)]
    returns = []
    for _ in range(per_group):
        slot = int(rng.integers(0, 3))
        table = tables[slot]
        span = (table.count - 1) << table.spacing_log2
        if rng.random() < 0.9:
            engine = (table.t0 + int(rng.integers(0, span))) & MASK30
        else:
            engine = int(rng.integers(0, 1 << 30))
        fields = None
        if kind == "realistic" and rng.random() < 0.8:
            fields = aimed_return(rng, table, engine)
        if fields is None:
            depth = int(rng.integers(1, 1 << 17)) if rng.random() < 0.3 else int(rng.integers(0, 8000))
            fields = (depth, int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192)))
        if rng.random() < 0.03:
            fields = (0,) + fields[1:]
        returns.append((engine,) + fields + (int(rng.integers(0, 2)), slot))
    return tables, returns


IDENTITY = [65536, 0, 0, 0, 65536, 0, 0, 0, 65536]
NADIR = [65536, 0, 0, 0, -65536, 0, 0, 0, -65536]


def still(position, rotation, spacing=16, count=2, t0=0):
    return Table(t0=t0, spacing_log2=spacing, count=count, position=[position] * 8, rotation=[rotation] * 8)


def moving(first, second, rotation_first, rotation_second, spacing, t0=0):
    return Table(t0=t0, spacing_log2=spacing, count=2, position=[first, second] + [second] * 6,
                 rotation=[rotation_first, rotation_second] + [rotation_second] * 6)


def placed(rotation, depth, tangent_x, tangent_y, target=(2000, 2000, 20000)):
    """A still table that puts the given return at the target position."""
    _, turned = direction(rotation, tangent_x, tangent_y)
    return still([target[k] - ((depth * turned[k]) >> 16) for k in range(3)], rotation)


def diagonal_rotation():
    """Proper rotation whose x row is (1, 1, 1) / sqrt(3), so a tangent pair at +45 degrees maximises u[x]."""
    first = np.array([1.0, 1.0, 1.0]) / math.sqrt(3.0)
    second = np.array([1.0, -1.0, 0.0]) / math.sqrt(2.0)
    return [int(v) for v in quantize_rotation(np.stack([first, second, np.cross(first, second)])).reshape(9)]


def directed_groups():
    """Directed groups: (name, three tables, returns as (engine, depth, a, b, slot, corner)).

    Every corner is called with the transform's intermediate values and its
    result, and must hold.
    """
    groups = []

    def tie(value, bits):
        return value % (1 << bits) == 1 << (bits - 1)

    # cell edges, both tangents zero so that u[k] = R[k][2]
    probe = [0, 0, 1, 0, 0, 1, 0, 0, -65536]
    exact = [1, 1, -65536]
    edge_x = still([2047, 2040, 100000], probe)
    edge_y = still([2040, 2047, 100000], probe)
    low = still([-1, -1, 100000], probe)
    groups.append(("cell edges", [edge_x, edge_y, low], [
        (0, 65536, 0, 0, 0, lambda d, r: d["direction"] == exact and d["total"][0] == 64 << 21),
        (0, 65535, 0, 0, 0, lambda d, r: d["direction"] == exact and d["total"][0] == (64 << 21) - 1),
        (0, 65536, 0, 0, 1, lambda d, r: d["direction"] == exact and d["total"][1] == 64 << 21),
        (0, 65535, 0, 0, 1, lambda d, r: d["direction"] == exact and d["total"][1] == (64 << 21) - 1),
        (0, 65535, 0, 0, 2, lambda d, r: d["total"][:2] == [-1, -1] and r[0] == OUTSIDE_GRID),
        (0, 65536, 0, 0, 2, lambda d, r: d["total"][:2] == [0, 0] and r[:2] == (WRITE, 0)),
    ]))

    # grid sides: cell -1 and 0, 127 and 128, in each axis
    high = still([4095, 4095, 100000], probe)
    low_y = still([1000, -1, 100000], [0, 0, 0, 0, 0, 1, 0, 0, -65536])
    high_x = still([4095, 1000, 100000], [0, 0, 1, 0, 0, 0, 0, 0, -65536])
    groups.append(("grid sides", [high, low_y, high_x], [
        (0, 65535, 0, 0, 0, lambda d, r: d["total"][:2] == [(128 << 21) - 1] * 2 and r[1] == 127 * 128 + 127),
        (0, 65536, 0, 0, 0, lambda d, r: d["total"][0] == 128 << 21 and r[0] == OUTSIDE_GRID),
        (0, 65535, 0, 0, 1, lambda d, r: d["total"][1] == -1 and r[0] == OUTSIDE_GRID),
        (0, 65536, 0, 0, 1, lambda d, r: d["total"][1] == 0 and r[1] == 31),
        (0, 65535, 0, 0, 2, lambda d, r: d["total"][0] == (128 << 21) - 1 and r[1] == 31 * 128 + 127),
        (0, 65536, 0, 0, 2, lambda d, r: d["total"][0] == 128 << 21 and r[0] == OUTSIDE_GRID),
    ]))

    low_x = still([-1, 1000, 100000], [0, 0, 1, 0, 0, 0, 0, 0, -65536])
    high_y = still([1000, 4095, 100000], [0, 0, 0, 0, 0, 1, 0, 0, -65536])
    corner = still([4095, -1, 100000], probe)
    groups.append(("grid sides, one axis", [low_x, high_y, corner], [
        (0, 65535, 0, 0, 0, lambda d, r: d["total"][0] == -1 and r[0] == OUTSIDE_GRID),
        (0, 65536, 0, 0, 0, lambda d, r: d["total"][0] == 0 and r[1] == 31 * 128),
        (0, 65535, 0, 0, 1, lambda d, r: d["total"][1] == (128 << 21) - 1 and r[1] == 127 * 128 + 31),
        (0, 65536, 0, 0, 1, lambda d, r: d["total"][1] == 128 << 21 and r[0] == OUTSIDE_GRID),
        (0, 65536, 0, 0, 2, lambda d, r: d["total"][:2] == [(128 << 21), 0] and r[0] == OUTSIDE_GRID),
        (0, 65535, 0, 0, 2, lambda d, r: d["total"][:2] == [(128 << 21) - 1, -1] and r[0] == OUTSIDE_GRID),
    ]))

    # the direction is rounded, never the head point: D a = 31.75 units stays in cell 0
    level = still([0, 1000, 30000], IDENTITY)
    turned = still([0, 1000, 30000], [0, -65536, 0, 65536, 0, 0, 0, 0, 65536])
    groups.append(("rounded once", [level, turned, level], [
        (0, 2048, 127, 0, 0, lambda d, r: d["direction"][0] == 1016 and d["total"][0] == 2080768 and r[1] == 31 * 128),
        (0, 2048, 128, 0, 0, lambda d, r: d["total"][0] == 1 << 21 and r[1] == 31 * 128 + 1),
        (0, 2048, -1, 0, 0, lambda d, r: d["total"][0] == -16384 and r[0] == OUTSIDE_GRID),
        (0, 2048, 0, -127, 1, lambda d, r: d["direction"][:2] == [1016, 0] and r[1] == 31 * 128),
        (0, 2064, 127, 0, 2, lambda d, r: d["total"][0] == (1 << 21) - 128 and r[1] == 31 * 128),
    ]))

    # rnd_13 ties at +-0.5, +-1.5 and +-2.5, seen in the elevation, which is 30000 + u[z]
    tie_z = still([1000, 1000, 30000], [0, 0, 1, 0, 0, 1, 4096, 4096, 0])
    beside_z = still([1000, 1000, 30000], [0, 0, 1, 0, 0, 1, 4097, 4095, 0])
    returns = []
    for a, b, even in ((1, 0, 0), (-1, 0, 0), (3, 0, 2), (-3, 0, -2), (5, 0, 2), (-5, 0, -2), (0, 1, 0),
                       (0, -1, 0), (0, 3, 2), (0, -3, -2), (0, 5, 2), (0, -5, -2), (2, 1, 2), (-4, 1, -2)):
        returns.append((0, 65536, a, b, 0, lambda d, r, even=even: tie(d["sums"][2], 13) and
                        d["direction"][2] == even and r == (WRITE, 31 * 128 + 31, 30000 + even)))
    for a, b, nearest in ((1, 0, 1), (0, 1, 0), (-1, 0, -1), (0, -1, 0)):
        returns.append((0, 65536, a, b, 1, lambda d, r, nearest=nearest: not tie(d["sums"][2], 13) and
                        d["direction"][2] == nearest and r[2] == 30000 + nearest))
    groups.append(("rnd_13 ties, elevation", [tie_z, beside_z, tie_z], returns))

    # rnd_13 ties seen in the cell, the position sitting beside a cell edge
    tie_x = still([2047, 2049, 100000], [4096, 0, 0, 0, 4096, 0, 0, 0, -65536])
    tie_y = still([2045, 2045, 100000], [4096, 0, 0, 0, 4096, 0, 0, 0, -65536])
    groups.append(("rnd_13 ties, cells", [tie_x, tie_y, tie_x], [
        (0, 65536, 1, 0, 0, lambda d, r: tie(d["sums"][0], 13) and d["direction"][:2] == [0, 0]
         and r[1] == 64 * 128 + 63),
        (0, 65536, -3, 0, 0, lambda d, r: tie(d["sums"][0], 13) and d["direction"][0] == -2 and r[1] == 64 * 128 + 63),
        (0, 65536, 0, -3, 0, lambda d, r: tie(d["sums"][1], 13) and d["direction"][1] == -2 and r[1] == 63 * 128 + 63),
        (0, 65536, 0, -1, 0, lambda d, r: tie(d["sums"][1], 13) and d["direction"][1] == 0 and r[1] == 64 * 128 + 63),
        (0, 65536, 5, 5, 1, lambda d, r: tie(d["sums"][0], 13) and d["direction"][:2] == [2, 2]
         and r[1] == 63 * 128 + 63),
        (0, 65536, 3, -5, 1, lambda d, r: d["direction"][:2] == [2, -2] and r[1] == 63 * 128 + 63),
        (0, 65536, -5, 3, 1, lambda d, r: d["direction"][:2] == [-2, 2] and r[1] == 63 * 128 + 63),
    ]))

    # rnd_16 ties in the interpolation: alpha one half, position steps of +-1, +-3 and +-5
    def step_z(delta):
        return moving([1000, 1000, 30000], [1000, 1000, 30000 + delta], NADIR, NADIR, 16)

    for deltas in ((1, -1, 3), (-3, 5, -5)):
        returns = []
        for slot, delta in enumerate(deltas):
            even = 30000 + {1: 0, -1: 0, 3: 2, -3: -2, 5: 2, -5: -2}[delta]
            returns.append((32768, 1000, 0, 0, slot, lambda d, r, delta=delta, even=even: d["alpha"] == 32768
                            and tie(32768 * delta, 16) and d["position"][2] == even and r[2] == even - 1000))
            nearest = 30000 + int(math.floor(32767 * delta / 65536 + 0.5))
            returns.append((32767, 1000, 0, 0, slot, lambda d, r, nearest=nearest: d["alpha"] == 32767
                            and d["position"][2] == nearest))
        groups.append((f"rnd_16 ties, position steps {deltas}", [step_z(delta) for delta in deltas], returns))

    # rnd_16 ties in the rotation entries, seen in the elevation through u[z] = R[z][2]
    def step_rotation(delta):
        return moving([1000, 1000, 100000], [1000, 1000, 100000], NADIR, NADIR[:8] + [-65536 + delta], 16)

    for deltas in ((1, -1, 3), (-3, 5, -5)):
        returns = []
        for slot, delta in enumerate(deltas):
            even = -65536 + {1: 0, -1: 0, 3: 2, -3: -2, 5: 2, -5: -2}[delta]
            returns.append((32768, 65536, 0, 0, slot, lambda d, r, even=even: d["alpha"] == 32768
                            and d["rotation"][8] == even and d["direction"][2] == even and r[2] == 100000 + even))
        groups.append((f"rnd_16 ties, rotation steps {deltas}", [step_rotation(delta) for delta in deltas], returns))

    # rnd_16 ties in the elevation, positive and negative offsets
    rising = still([1000, 1000, 40000], [0, 0, 1, 0, 0, 1, 0, 0, 1])
    rising_5 = still([1000, 1000, 40000], [0, 0, 1, 0, 0, 1, 0, 0, 5])
    falling = still([1000, 1000, 40001], [0, 0, 1, 0, 0, 1, 0, 0, -1])
    groups.append(("elevation ties", [rising, rising_5, falling], [
        (0, 32768, 0, 0, 0, lambda d, r: tie(d["total"][2], 16) and r == (WRITE, 31 * 128 + 31, 40000)),
        (0, 98304, 0, 0, 0, lambda d, r: tie(d["total"][2], 16) and r[2] == 40002),
        (0, 32769, 0, 0, 0, lambda d, r: not tie(d["total"][2], 16) and r[2] == 40001),
        (0, 32768, 0, 0, 1, lambda d, r: tie(d["total"][2], 16) and r[2] == 40002),
        (0, 32768, 0, 0, 2, lambda d, r: tie(d["total"][2], 16) and r[2] == 40000),
        (0, 98304, 0, 0, 2, lambda d, r: tie(d["total"][2], 16) and r[2] == 40000),
        (0, 32767, 0, 0, 2, lambda d, r: not tie(d["total"][2], 16) and r[2] == 40001),
    ]))

    # elevations just below 0 and just above 65535
    zero = still([1000, 1000, 0], [0, 0, 1, 0, 0, 1, 0, 0, -1])
    top = still([1000, 1000, 65535], [0, 0, 1, 0, 0, 1, 0, 0, 1])
    below_top = still([1000, 1000, 65534], [0, 0, 1, 0, 0, 1, 0, 0, 1])
    groups.append(("elevation limits", [zero, top, below_top], [
        (0, 32768, 0, 0, 0, lambda d, r: d["total"][2] == -32768 and r == (WRITE, 31 * 128 + 31, 0)),
        (0, 32769, 0, 0, 0, lambda d, r: d["total"][2] == -32769 and r[0] == OUTSIDE_GRID),
        (0, 98304, 0, 0, 0, lambda d, r: d["total"][2] == -98304 and r[0] == OUTSIDE_GRID),
        (0, 1, 0, 0, 0, lambda d, r: d["total"][2] == -1 and r[:2] == (WRITE, 31 * 128 + 31) and r[2] == 0),
        (0, 32767, 0, 0, 1, lambda d, r: d["total"][2] == (65535 << 16) + 32767 and r[2] == 65535),
        (0, 32768, 0, 0, 1, lambda d, r: d["total"][2] == (65535 << 16) + 32768 and r[0] == OUTSIDE_GRID),
        (0, 32768, 0, 0, 2, lambda d, r: d["total"][2] == (65534 << 16) + 32768 and r[2] == 65534),
        (0, 98304, 0, 0, 2, lambda d, r: d["total"][2] == (65535 << 16) + 32768 and r[0] == OUTSIDE_GRID),
    ]))

    # alpha: zero at every sample, its largest value, and the ties of rnd_(S-16) above spacing 16;
    # the elevation is the interpolated z position, which moves by about one unit per step of alpha
    def ramp(spacing):
        return Table(t0=5000, spacing_log2=spacing, count=8,
                     position=[[1000, 1000, 65535 * (i % 2)] for i in range(8)],
                     rotation=[[0, 0, 1, 0, 0, 1, 0, 0, 0]] * 8)

    for spacings in ((14, 16, 17), (18, 20, 24)):
        returns = []
        for slot, spacing in enumerate(spacings):
            for sample in range(7):
                returns.append((5000 + (sample << spacing), 100, 0, 0, slot,
                                lambda d, r, sample=sample: d["alpha"] == 0 and d["index"] == sample
                                and r[2] == 65535 * (sample % 2)))
            cases = []
            if spacing <= 16:
                step = 1 << (16 - spacing)
                cases += [(1, step), ((1 << spacing) - 1, 65536 - step), (1 << (spacing - 1), 32768)]
            else:
                half = 1 << (spacing - 17)
                cases += [(half, 0), (3 * half, 2), (5 * half, 2), ((1 << spacing) - half, 65536),
                          ((1 << spacing) - 1, 65536), ((1 << spacing) - half - 1, 65535)]
                if spacing > 17:
                    cases += [(half - 1, 0), (half + 1, 1)]
            for fraction, alpha in cases:
                returns.append((5000 + (3 << spacing) + fraction, 100, 0, 0, slot,
                                lambda d, r, fraction=fraction, alpha=alpha: d["fraction"] == fraction
                                and d["alpha"] == alpha and d["index"] == 3))
            returns.append((5000 + (7 << spacing), 100, 0, 0, slot, lambda d, r: r[0] == OUTSIDE_TABLE))
            returns.append((4999, 100, 0, 0, slot, lambda d, r: r[0] == OUTSIDE_TABLE))
        groups.append((f"alpha, spacings {spacings}", [ramp(s) for s in spacings], returns))

    # extreme tangents at depth 131071, each table placing its return at (2000, 2000, 20000)
    corners = ((-8192, -8192), (8191, 8191), (-8192, 8191), (8191, -8192))
    nadir_u = {(-8192, -8192): [-65536, 65536, -65536], (8191, 8191): [65528, -65528, -65536],
               (-8192, 8191): [-65536, -65528, -65536], (8191, -8192): [65528, 65536, -65536]}
    for first, rotation in ((0, NADIR), (2, NADIR), (0, diagonal_rotation()), (2, diagonal_rotation())):
        pairs = corners[first:first + 2] + corners[first:first + 1]
        tables = [placed(rotation, 131071, a, b) for a, b in pairs]
        returns = []
        for slot, (a, b) in enumerate(pairs):
            if rotation is NADIR:
                check = (lambda d, r, want=nadir_u[(a, b)]: d["direction"] == want
                         and r == (WRITE, 62 * 128 + 62, 20000))
            else:
                check = (lambda d, r: max(abs(v) for v in d["direction"]) < 113513 and r[0] == WRITE
                         and max(abs(v) for v in d["sums"]) >= 1 << 29)
            returns.append((0, 131071, a, b, slot, check))
        returns.append((0, 131071, pairs[1][0], pairs[1][1], 0, lambda d, r: r[0] != WRITE or r[1] != 62 * 128 + 62))
        groups.append((f"extreme tangents, {'nadir' if rotation is NADIR else 'diagonal'} {pairs[:2]}",
                       tables, returns))
    diagonal = placed(diagonal_rotation(), 131071, 8191, 8191)
    groups.append(("largest direction of a rotation", [diagonal, diagonal, diagonal], [
        (0, 131071, 8191, 8191, 0, lambda d, r: d["direction"][0] == 113502 and r == (WRITE, 62 * 128 + 62, 20000)),
    ]))

    # saturation of u by tables that are not rotations
    full = [131071] * 9
    negative = [-131072] * 9
    just_over = [0, 0, 1, 0, 0, 1, 8192, 0, 131071]
    groups.append(("saturated direction", [placed(full, 131071, 8191, 8191), placed(negative, 131071, 8191, 8191),
                                           placed(just_over, 131071, 1, 0)], [
        (0, 131071, 8191, 8191, 0, lambda d, r: rnd(d["sums"][0], 13) == 393181
         and d["direction"] == [131071] * 3 and r[0] == WRITE),
        (0, 131071, 8191, 8191, 1, lambda d, r: d["direction"] == [-131072] * 3 and r[0] == WRITE),
        (0, 131071, 1, 0, 2, lambda d, r: rnd(d["sums"][2], 13) == 131072 and d["direction"][2] == 131071
         and r[0] == WRITE),
        (0, 131071, 8191, 8190, 0, lambda d, r: d["direction"] == [131071] * 3),
        (0, 131071, 8190, 8191, 1, lambda d, r: d["direction"] == [-131072] * 3),
    ]))
    tie_over = [0, 0, 1, 0, 0, 1, 4096, 0, 131071]
    under = [0, 0, 1, 0, 0, 1, 4095, 0, 131071]
    below = [0, 0, 1, 0, 0, 1, -8192, 0, -131072]
    groups.append(("direction at the 18-bit limits", [placed(tie_over, 131071, 1, 0), placed(under, 131071, 1, 0),
                                                      placed(below, 131071, 1, 0)], [
        (0, 131071, 1, 0, 0, lambda d, r: tie(d["sums"][2], 13) and rnd(d["sums"][2], 13) == 131072
         and d["direction"][2] == 131071 and r[0] == WRITE),
        (0, 131071, 1, 0, 1, lambda d, r: rnd(d["sums"][2], 13) == 131071 and d["direction"][2] == 131071),
        (0, 131071, 1, 0, 2, lambda d, r: rnd(d["sums"][2], 13) == -131073 and d["direction"][2] == -131072
         and r[0] == WRITE),
        (0, 131071, -1, 0, 1, lambda d, r: rnd(d["sums"][2], 13) == 131071 and d["direction"][2] == 131071),
    ]))

    # no return, with the time inside and outside the table, and the smallest depth
    vertical = still([2048, 2048, 20000], NADIR)
    groups.append(("no return", [vertical, edge_x, vertical], [
        (0, 0, 0, 0, 0, lambda d, r: r[0] == NO_RETURN),
        (1 << 20, 0, 8191, -8192, 0, lambda d, r: r[0] == NO_RETURN),
        ((-1) & MASK30, 0, 0, 0, 1, lambda d, r: r[0] == NO_RETURN),
        ((-1) & MASK30, 1, 0, 0, 1, lambda d, r: r[0] == OUTSIDE_TABLE),
        (0, 1, 0, 0, 2, lambda d, r: r == (WRITE, 64 * 128 + 64, 19999)),
        (0, 1, -8192, 8191, 2, lambda d, r: d["total"][:2] == [(2048 << 16) - 65536, (2048 << 16) - 65528]
         and r == (WRITE, 63 * 128 + 63, 19999)),
    ]))
    return groups


# hand-worked results of the specification's formulas
HAND_WORKED = (
    ("rounded once", 0, WRITE, 31 * 128 + 0, 32048),
    ("rnd_13 ties, elevation", 4, WRITE, 31 * 128 + 31, 30002),
    ("rnd_13 ties, elevation", 3, WRITE, 31 * 128 + 31, 29998),
    ("rnd_13 ties, cells", 2, WRITE, 63 * 128 + 63, 34464),
    ("rnd_16 ties, position steps (1, -1, 3)", 0, WRITE, 31 * 128 + 31, 29000),
    ("elevation ties", 0, WRITE, 31 * 128 + 31, 40000),
    ("elevation limits", 0, WRITE, 31 * 128 + 31, 0),
    ("elevation limits", 5, OUTSIDE_GRID, 0, 0),
    ("saturated direction", 2, WRITE, 62 * 128 + 62, 20000),
)


def geometry_vectors(out, seed, groups, per_group):
    rng = np.random.default_rng(seed)
    lines = []
    totals = np.zeros(4, dtype=np.int64)
    problems = []

    def emit(tables, returns):
        for slot, table in enumerate(tables):
            lines.append(f"slot {slot} {table.t0} {table.spacing_log2} {table.count}")
            for i in range(8):
                lines.append(f"sample {slot} {i} {table.sample_word(i):065x}")
        results = []
        for engine, depth, a, b, bank, slot in returns:
            outcome, cell, elevation = transform(tables[slot], engine, depth, a, b)
            totals[outcome] += 1
            results.append((outcome, cell, elevation))
            lines.append(f"return {engine} {depth} {a} {b} {bank} {slot} {int(rng.integers(0, 6))} "
                         f"{outcome} {cell} {elevation}")
        lines.append("sync")
        return results

    directed = 0
    for name, tables, returns in directed_groups():
        for n, (engine, depth, a, b, slot, corner) in enumerate(returns):
            detail = {}
            result = transform(tables[slot], engine, depth, a, b, detail)
            if not corner(detail, result):
                problems.append(f"{name}: return {n} misses its corner, result {result}, {detail}")
        results = emit(tables, [(e, d, a, b, n & 1, s) for n, (e, d, a, b, s, _) in enumerate(returns)])
        for hand_name, n, outcome, cell, elevation in HAND_WORKED:
            if hand_name == name and results[n] != (outcome, cell, elevation):
                problems.append(f"{name}: return {n} gives {results[n]}, worked by hand {(outcome, cell, elevation)}")
        directed += len(returns)
    for group in range(groups):
        kind = ("realistic", "realistic", "near", "wild")[group % 4]
        tables, returns = random_group(rng, kind, per_group)
        emit(tables, returns)
    (out / "geometry.txt").write_text("\n".join(lines) + "\n")
    print(f"geometry: {totals.sum()} returns ({directed} directed), accepted {totals[0]}, no return {totals[1]}, "
          f"outside the table {totals[2]}, outside the grid {totals[3]}")
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        sys.exit(1)


# frame gate

EPOCH = 1 << 14
FIRST_SYNTHETIC = 24576
SYNTHETIC_PERIOD = 16384
RELEASE_CLOCKS = 8192
SENSITIVE_MARGIN_NS = 400.0
LANES = 6


class LaneEvents:
    """One lane's events as the gate model reads them.

    The model takes the timing of records and markers from here. Any other
    record field that it asks for reads as zero, because the depth and
    tangents that the testbench checks are carried in record_fields.
    """

    def __init__(self, lane, record_clock, record_head_time, record_fields, marker_clock, marker_kind,
                 marker_epoch, marker_predicted, marker_first):
        self.lane = lane
        self.record_clock = record_clock
        self.record_head_time = record_head_time
        self.record_fields = record_fields
        self.marker_clock = marker_clock
        self.marker_kind = marker_kind
        self.marker_epoch = marker_epoch
        self.marker_predicted = marker_predicted
        self.marker_first = marker_first
        self.stats = {}

    def __getattr__(self, name):
        if name.startswith("record_") and "record_clock" in self.__dict__:
            return np.zeros(self.record_clock.size, dtype=np.int64)
        raise AttributeError(name)

    def events(self):
        """(clock, 80-bit lane event) of every record and marker, in clock order."""
        lane = self.lane << 75
        events = []
        for clock, head, (depth, a, b) in zip(self.record_clock, self.record_head_time, self.record_fields):
            word = lane | (int(head) << 45) | (int(depth) << 28) | (twos(a, 14) << 14) | twos(b, 14)
            events.append((int(clock), word))
        for clock, kind, epoch, predicted in zip(self.marker_clock, self.marker_kind, self.marker_epoch,
                                                 self.marker_predicted):
            events.append((int(clock), (int(kind) << 78) | lane | (int(epoch) << 59) | (int(predicted) << 58)))
        return sorted(events, key=lambda item: item[0])


class GateScenario:
    """Lane event streams built directly in lane clocks, with host actions and clock losses.

    Lane l uses only clocks that are l modulo 8, so no two events share a clock and
    the merge order is the clock order.
    """

    def __init__(self, name, seed, frames=10, period=1 << 18, lane_enable=0x3F, finisher_ns=400_000.0,
                 return_interval=320):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.period = period
        self.frames = frames
        self.lane_enable = lane_enable
        self.finisher_ns = finisher_ns
        self.return_interval = return_interval
        self.head_start = int(self.rng.integers(0, 1 << 30))
        self.origin = (self.head_start + 8 * EPOCH + int(self.rng.integers(0, EPOCH))) & MASK30
        self.clocks = 16 * EPOCH + (frames + 1) * period
        self.losses = []
        self.silences = []
        self.commit_plan = {frame: ("normal", None) for frame in range(frames + 2)}
        self.writes = []
        self.skew = [int(self.rng.integers(0, 40)) for _ in range(LANES)]
        self.overflows = []
        self.lane_reset = False

    def loss(self, frame, fraction, duration_ticks, restart=None, shift=0):
        clock = self.lane_clock_at(frame, fraction)
        clock -= clock % 5
        self.losses.append(dict(clock=clock, ticks=duration_ticks, restart=restart, shift=shift))

    def silence(self, lane, frame, fraction, frames):
        start = self.lane_clock_at(frame, fraction)
        self.silences.append((lane, start, start + int(frames * self.period)))

    def frame_clock(self, frame, fraction=0.0):
        """Lane clock at which head time reaches the given point of a frame, before any loss."""
        target = self.origin + int((frame + fraction) * self.period)
        return (target - self.head_start) & MASK30

    # head clock

    def segments(self):
        segments = [(0, self.head_start)]
        for loss in sorted(self.losses, key=lambda l: l["clock"]):
            clock = loss["clock"]
            head = (segments[-1][1] + clock - segments[-1][0] + loss["ticks"]) & MASK30
            if loss.get("shift"):
                head = (head + loss["shift"] * EPOCH) & MASK30
            if loss["restart"] is not None:
                head = loss["restart"] & MASK30
            segments.append((clock, head))
        return segments

    def lane_events(self, lane):
        rng = self.rng
        segments = self.segments()
        markers = []
        records = []
        for n, (start, head) in enumerate(segments):
            stop = segments[n + 1][0] - 64 if n + 1 < len(segments) else self.clocks
            first_clock = start + (RELEASE_CLOCKS if n > 0 else 0)
            # real markers at the epoch boundaries of head time
            offset = (-head) % EPOCH
            boundary = start + offset
            lane_markers = []
            while boundary < stop:
                clock = boundary + self.skew[lane]
                clock += (lane - clock) % 8
                epoch = ((head + boundary - start) >> 14) & 0xFFFF
                if clock >= first_clock and clock < stop and not self.silent(lane, clock):
                    lane_markers.append([clock, 1, epoch, bool(rng.random() < 0.03), False])
                boundary += EPOCH
            if lane_markers:
                lane_markers[0][4] = True
                lane_markers[0][3] = False
            # synthetic markers inside the silent windows
            synthetic = []
            for silent_lane, begin, end in self.silences:
                if silent_lane != lane:
                    continue
                before = [m for m in lane_markers if m[0] < begin]
                if not before:
                    continue
                last_clock, epoch = before[-1][0], before[-1][2]
                due = last_clock + FIRST_SYNTHETIC
                while due < min(end, stop):
                    epoch = (epoch + 1) & 0xFFFF
                    clock = due + (lane - due) % 8
                    synthetic.append([clock, 2, epoch, True, False])
                    due += SYNTHETIC_PERIOD
            markers += lane_markers + synthetic
            if not lane_markers:
                continue
            # returns after the lane has its first marker
            begin = lane_markers[0][0] + 8
            clocks = np.arange(begin + (lane - begin) % 8, stop, 8)
            clocks = clocks[rng.random(clocks.size) < 8.0 / self.return_interval]
            taken = {m[0] for m in markers}
            clocks = np.array([c for c in clocks if c not in taken and not self.silent(lane, c)], dtype=np.int64)
            delay = rng.integers(100, 2000, clocks.size)
            slow = rng.random(clocks.size) < 0.03
            delay[slow] = rng.integers(20000, 60000, int(np.count_nonzero(slow)))
            head_time = (head + clocks - start - delay) & MASK30
            corrupt = rng.random(clocks.size) < 0.01
            head_time[corrupt] = rng.integers(0, 1 << 30, int(np.count_nonzero(corrupt)))
            records.append((clocks, head_time))
        return markers, records

    def silent(self, lane, clock):
        return any(l == lane and begin <= clock < end for l, begin, end in self.silences)

    def lane_results(self, drop=frozenset()):
        results = []
        for lane in range(LANES):
            markers, records = self.lane_events(lane) if lane not in self.cache else self.cache[lane]
            self.cache[lane] = (markers, records)
            markers = sorted(markers)
            clock = np.concatenate([r[0] for r in records]) if records else np.zeros(0, dtype=np.int64)
            head = np.concatenate([r[1] for r in records]) if records else np.zeros(0, dtype=np.int64)
            keep = np.array([(lane, int(c)) not in drop for c in clock], dtype=bool)
            clock, head = clock[keep], head[keep]
            rng = np.random.default_rng(int(lane) + 100)
            results.append(LaneEvents(
                lane=lane, record_clock=clock, record_head_time=head,
                record_fields=self.record_fields(rng, clock.size),
                marker_clock=np.array([m[0] for m in markers], dtype=np.int64),
                marker_kind=np.array([m[1] for m in markers], dtype=np.int64),
                marker_epoch=np.array([m[2] for m in markers], dtype=np.int64),
                marker_predicted=np.array([m[3] for m in markers], dtype=bool),
                marker_first=np.array([m[4] for m in markers], dtype=bool)))
        return results

    @staticmethod
    def record_fields(rng, count):
        """Depth and tangents of a lane's records, with the extreme values placed every 37th record."""
        fields = np.stack([rng.integers(1, 1 << 17, count), rng.integers(-8192, 8192, count),
                           rng.integers(-8192, 8192, count)], axis=1)
        extremes = np.array([[131071, -8192, 8191], [131071, 8191, -8192], [1, -8192, -8192],
                             [131071, 8191, 8191], [1, 0, -1], [65536, -1, 0]])
        for n in range(0, count, 37):
            fields[n] = extremes[(n // 37) % len(extremes)]
        return fields

    # host actions

    def table(self, frame):
        rng = self.rng
        return Table(t0=int(self.origin + frame * self.period - EPOCH) & MASK30, spacing_log2=16,
                     count=int(rng.integers(2, 9)), position=np.zeros((8, 3), dtype=np.int64),
                     rotation=np.zeros((8, 9), dtype=np.int64), tile=int(rng.integers(0, 2)),
                     window_x=int(rng.integers(0, 769)), window_y=int(rng.integers(0, 769)))

    @staticmethod
    def symbol_of_clock(clock):
        """Symbol index of a lane clock; lane clocks do not count while the clock is lost."""
        return max(0, clock // 5)

    def case(self):
        setup = [dict(action="write", register="FRAME_PERIOD", value=self.period),
                 dict(action="write", register="FRAME_ORIGIN", value=self.origin),
                 dict(action="write", register="LANE_ENABLE", value=self.lane_enable)]
        actions = []
        for frame, (mode, where) in sorted(self.commit_plan.items()):
            if mode == "missing":
                continue
            if mode == "normal":
                at = None if frame < 2 else (frame - 1, 0.5)
            else:
                at = where
            action = dict(action="pose_commit", frame=frame, table=self.table(frame).to_dict())
            if at is None:
                setup.append(action)
            else:
                actions.append(dict(action, symbol=self.symbol_of_clock(self.lane_clock_at(*at))))
        for frame, fraction, value in self.writes:
            actions.append(dict(action="write", register="LANE_ENABLE", value=value,
                                symbol=self.symbol_of_clock(self.lane_clock_at(frame, fraction))))
        actions.sort(key=lambda a: a["symbol"])
        losses = [dict(symbol=self.symbol_of_clock(l["clock"]), duration_ns=l["ticks"] * 6.25) for l in self.losses]
        return dict(name=self.name, timing=dict(finisher_pass_ns=self.finisher_ns, lane_release_ns=20_000.0),
                    setup=setup, actions=actions, faults=dict(clock_loss=losses), lane_clock_ppm=0.0)

    def lane_clock_at(self, frame, fraction):
        """Lane clock (counted, so without the lost gaps) at which the head reaches a frame point."""
        target = (self.origin + int((frame + fraction) * self.period)) & MASK30
        segments = self.segments()
        for n in range(len(segments) - 1, -1, -1):
            start, head = segments[n]
            clock = start + ((target - head) & MASK30)
            if clock >= start and (n + 1 == len(segments) or clock < segments[n + 1][0]) and clock < self.clocks:
                return clock
        return self.frame_clock(frame, fraction)

    def run_model(self, drop=frozenset()):
        case = self.case()
        timeline = gate_model.timeline_of(case)
        results = self.lane_results(drop)
        end_ns = float(timeline.ns(self.clocks - 1))
        return case, results, timeline, gate_model.run(case, results, timeline, end_ns)

    def timebase_windows(self, timeline):
        """Spans in which frames may be decided or closed on the timebase rather than by a marker."""
        return [(start, stop + 20_000.0 + 4 * EPOCH * 6.25) for start, stop in timeline.loss_windows()]

    def add_close_returns(self, results, timeline, result):
        """A return on the lane whose marker closes a frame, eight lane clocks before that marker.

        It is accepted into the closing frame and is still in the geometry pipeline when the
        close reaches the accumulator.
        """
        windows = self.timebase_windows(timeline)
        first_change = min([c["ns"] for c in result.offset_changes], default=float("inf"))
        for number in result.closed:
            close_ns = result.frames[number].close_ns
            if close_ns >= first_change or any(a <= close_ns <= b for a, b in windows):
                continue
            for r in results:
                ns = timeline.ns(r.marker_clock)
                hit = np.flatnonzero(np.abs(ns - close_ns) < 1e-3)
                if hit.size == 0:
                    continue
                clock = int(r.marker_clock[hit[0]]) - 8
                markers, records = self.cache[r.lane]
                taken = {m[0] for m in markers} | {int(c) for part in records for c in part[0]}
                if clock in taken:
                    break
                end = (self.origin + (number + 1) * self.period) & MASK30
                records.append((np.array([clock], dtype=np.int64), np.array([(end - 3000) & MASK30], dtype=np.int64)))
                break

    def build(self):
        self.cache = {}
        case, results, timeline, result = self.run_model()
        self.add_close_returns(results, timeline, result)
        case, results, timeline, result = self.run_model()
        # returns too close to a timed action are dropped, because their order against it is loose
        for _ in range(3):
            sensitive = [c["ns"] for c in result.commits if c["ns"] >= 0]
            windows = self.timebase_windows(timeline)
            for frame in result.frames.values():
                sensitive += [t for t in (frame.decided_ns, frame.close_ns)
                              if t is not None and any(a <= t <= b for a, b in windows)]
                if frame.release_ns is not None:
                    sensitive.append(frame.release_ns)
            for start, stop in timeline.loss_windows():
                sensitive += [start, stop, stop + 20_000.0]
            sensitive = np.sort(np.array(sensitive))
            drop = set()
            for r in results:
                ns = timeline.ns(r.record_clock)
                where = np.searchsorted(sensitive, ns)
                near = np.zeros(ns.size, dtype=bool)
                for shift in (-1, 0):
                    index = np.clip(where + shift, 0, max(sensitive.size - 1, 0))
                    if sensitive.size:
                        near |= np.abs(sensitive[index] - ns) < SENSITIVE_MARGIN_NS
                drop |= {(r.lane, int(c)) for c in r.record_clock[near]}
            if not drop:
                break
            case, results, timeline, result = self.run_model(frozenset(drop) | getattr(self, "dropped", frozenset()))
            self.dropped = frozenset(drop) | getattr(self, "dropped", frozenset())
        self.model = (case, results, timeline, result)
        return result

    def lines(self):
        case, results, timeline, result = self.model
        out = [f"scenario {self.name}", f"config {self.period} {self.origin} {self.lane_enable}"]
        stimulus = []
        # merged events in clock order, returns numbered as the model numbers them
        events = []
        for r in results:
            for c, w in r.events():
                events.append((c, r.lane, w))
        events.sort()
        index = 0
        for clock, lane, word in events:
            is_return = (word >> 78) == 0
            ns = float(timeline.ns(clock))
            stimulus.append((ns, 3, f"event {{}} {word:020x} {index if is_return else -1}"))
            index += int(is_return)
        for action in case["setup"]:
            if action["action"] == "pose_commit":
                stimulus.append((-1.0, 0, self.commit_line(action)))
        for action in case["actions"]:
            ns = timeline.symbol_ns(action["symbol"])
            if action["action"] == "pose_commit":
                stimulus.append((ns, 1, self.commit_line(action)))
            else:
                stimulus.append((ns, 1, f"lane_enable {{}} {action['value']}"))
        for start, stop in timeline.loss_windows():
            # a lane domain reset is a loss of no length, seen on lane_in_reset
            stimulus.append((start, 2, "lane_reset {}" if self.lane_reset else "lost {}"))
            stimulus.append((stop + 20_000.0, 2, "lane_release {}" if self.lane_reset else "released {}"))
        for number in result.closed:
            frame = result.frames[number]
            stimulus.append((frame.release_ns, 2, f"release {{}} {number & 1}"))
        # a merge FIFO overflow marks every frame decided and not closed at that time
        overflow_ns = []
        for frame_number, fraction in self.overflows:
            start = result.frames[frame_number].decided_ns
            ns = start + fraction * (result.frames[frame_number].close_ns - start)
            overflow_ns.append(ns)
            stimulus.append((ns, 2, "overflow {}"))
        stimulus.sort(key=lambda item: (item[0], item[1]))
        for ns, _, text in stimulus:
            out.append(text.format(max(0, int(round(ns * 1000)))))
        out.append(f"end {int(round(result.end_ns * 1000))}")

        accepted = []
        for number, frame in result.frames.items():
            for i in frame.accepted:
                accepted.append((int(i), number))
        for i, number in sorted(accepted):
            out.append(f"expect_accept {i} {number} {int(result.record_engine_time[i])}")
        for number in result.closed:
            frame = result.frames[number]
            table = frame.table
            gate_drops = frame.drops["barred"] + frame.drops["no_table"] + frame.drops["bank_held"]
            flags = frame.flags()
            if any(frame.decided_ns < ns < frame.close_ns for ns in overflow_ns):
                flags |= gate_model.FLAG_OVERFLOW
            out.append(f"expect_close {number} {flags} {int(frame.present)} "
                       f"{table.tile if table else 0} {table.window_x if table else 0} "
                       f"{table.window_y if table else 0} {len(frame.accepted)} {gate_drops}")
        for commit in result.commits:
            out.append(f"expect_commit {int(commit['accepted'])} {commit['last_decided']}")
        d = result.drops
        out.append(f"expect_counters {d['late']} {d['out_of_range']} {d['no_table']} {d['bank_held']} "
                   f"{d['barred']} {result.frames_closed} {len(result.offset_changes)}")
        out.append(f"expect_offset {result.offset}")
        flags = [result.frames[n].flags() for n in result.closed]
        summary = dict(frames=len(result.closed), returns=index, accepted=len(accepted),
                       commits=len(result.commits), refused=sum(1 for c in result.commits if not c["accepted"]),
                       incomplete=sum(1 for f in flags if f & gate_model.FLAG_INCOMPLETE),
                       no_table=sum(1 for f in flags if f & gate_model.FLAG_NO_TABLE),
                       bank_held=sum(1 for f in flags if f & gate_model.FLAG_BANK_HELD),
                       synthetic=sum(1 for f in flags if f >> 8), offset_changes=len(result.offset_changes),
                       drops={k: v for k, v in d.items() if v})
        return out, summary

    @staticmethod
    def commit_line(action):
        t = action["table"]
        return (f"commit {{}} {action['frame']} {t['t0']} {t['spacing_log2']} {t['count']} {t['tile']} "
                f"{t['window_x']} {t['window_y']}")


def gate_scenarios(seed):
    scenarios = []

    normal = GateScenario("normal", seed, frames=8)
    normal.overflows.append((3, 0.5))
    scenarios.append(normal)

    commits = GateScenario("commits", seed + 1, frames=10)
    commits.commit_plan[2] = ("missing", None)
    commits.commit_plan[3] = ("late", (3, -2.0 / 16))
    commits.commit_plan[4] = ("early", (2, 0.5))
    commits.commit_plan[5] = ("open", (5, 0.3))
    commits.commit_plan[6] = ("race", (4, 1.0 - 5.0 / 16))
    commits.commit_plan[9] = ("ahead", (6, 1.0 - 3.0 / 16))
    scenarios.append(commits)

    loss = GateScenario("clock_loss", seed + 2, frames=10)
    loss.loss(3, 0.4, int(1.7 * loss.period))
    loss.loss(6, 0.7, 3 * EPOCH, restart=int(loss.rng.integers(0, 1 << 30)))
    scenarios.append(loss)

    lane_reset = GateScenario("lane_reset", seed + 6, frames=8)
    lane_reset.lane_reset = True
    lane_reset.loss(3, 0.6, 1)
    scenarios.append(lane_reset)

    # the head counter moves by exactly the relock limit, then by one epoch more
    relock = GateScenario("relock_limit", seed + 5, frames=8)
    relock.loss(2, 0.5, 2 * EPOCH, shift=64)
    relock.loss(5, 0.5, 2 * EPOCH, shift=-65)
    scenarios.append(relock)

    lanes = GateScenario("silent_lane", seed + 3, frames=8, lane_enable=0x1F)
    lanes.silence(2, 2, 0.3, 2.0)
    lanes.writes.append((5, 0.5, 0x3F))
    scenarios.append(lanes)

    held = GateScenario("bank_held", seed + 4, frames=8, finisher_ns=1.2 * (1 << 18) * 6.25)
    held.origin -= held.origin % EPOCH
    scenarios.append(held)
    return scenarios


def gate_vectors(out, seed):
    lines = []
    for scenario in gate_scenarios(seed):
        scenario.build()
        text, summary = scenario.lines()
        lines += text
        print(f"gate {scenario.name}: {summary}")
    (out / "gate.txt").write_text("\n".join(lines) + "\n")


# the three units together, gate to finished cells

CHAIN_GROUND = 20000
CHAIN_ALTITUDE = 45 * 64


class ChainScenario(GateScenario):
    """Gate scenario of a head hovering 45 m over the grid centre, so that the returns fill the grid."""

    def __init__(self, name, seed, **options):
        super().__init__(name, seed, **options)
        self.tables = {}

    @staticmethod
    def record_fields(rng, count):
        depth = CHAIN_ALTITUDE + rng.integers(-150, 151, count)
        depth[rng.random(count) < 0.01] = 0
        fields = np.stack([depth, rng.integers(-6200, 6201, count), rng.integers(-6200, 6201, count)], axis=1)
        fields[5::97] = [131071, -8192, 8191]
        return fields

    def table(self, frame):
        if frame not in self.tables:
            rng = np.random.default_rng(frame + 7919 * (self.origin & 0xFFFF))
            start = np.array([2048 + rng.integers(-50, 51), 2048 + rng.integers(-50, 51),
                              CHAIN_GROUND + CHAIN_ALTITUDE + rng.integers(-30, 31)])
            drift = rng.integers(-20, 21, 3)
            matrix = attitude(rng, 3.0)
            rotation = [quantize_rotation(matrix).reshape(9) + rng.integers(-40, 41, 9) for _ in range(8)]
            self.tables[frame] = Table(
                t0=int(self.origin + frame * self.period - EPOCH) & MASK30, spacing_log2=16, count=8,
                position=[start + drift * i for i in range(8)], rotation=rotation, tile=int(rng.integers(0, 2)),
                window_x=int(rng.integers(0, 769)), window_y=int(rng.integers(0, 769)))
        return self.tables[frame]

    def chain_lines(self):
        case, results, timeline, result = self.model
        text, summary = self.lines()
        # keep the stimulus, replace the gate's expectations with the finished frames
        lines = [line for line in text if not line.startswith("expect_")]
        extra = []
        for frame, table in sorted(self.tables.items()):
            for i in range(8):
                extra.append(f"sample {frame} {i} {table.sample_word(i):065x}")

        # record fields in the model's record order, which is by clock and then lane
        lane = np.concatenate([np.full(r.record_clock.size, r.lane) for r in results])
        clock = np.concatenate([r.record_clock for r in results])
        fields = np.concatenate([r.record_fields for r in results]).reshape(-1, 3)
        order = np.lexsort((lane, clock))
        lane, fields = lane[order], fields[order]
        if lane.size != result.record_engine_time.size or not np.array_equal(lane, result.record_lane):
            raise RuntimeError(f"{self.name}: the gate model numbers its records in another order")

        frames = []
        outcomes = np.zeros(4, dtype=np.int64)
        for number in result.closed:
            frame = result.frames[number]
            index = np.asarray(frame.accepted, dtype=np.int64)
            gate_drops = frame.drops["barred"] + frame.drops["no_table"] + frame.drops["bank_held"]
            table = self.tables.get(number) if frame.present else None
            if frame.present and table is None:
                raise RuntimeError(f"{self.name}: frame {number} has a table that was never written")
            reason = np.zeros(index.size, dtype=np.int64)
            cell = np.zeros(index.size, dtype=np.int64)
            elevation = np.zeros(index.size, dtype=np.int64)
            for n, i in enumerate(index):
                depth, a, b = (int(v) for v in fields[i])
                reason[n], cell[n], elevation[n] = transform(table, int(result.record_engine_time[i]), depth, a, b)
            outcomes += np.bincount(reason, minlength=4)
            kept = reason == WRITE
            count, total = grid.accumulate(cell[kept], elevation[kept])
            valid, saturated, finished = grid.finish(count, total)
            flags = frame.flags() | (gate_model.FLAG_SATURATED if np.any(saturated) else 0)
            frames.append(f"expect_frame {number} {flags} {int(frame.present)} {table.tile if table else 0} "
                          f"{table.window_x if table else 0} {table.window_y if table else 0} "
                          f"{int(np.count_nonzero(kept))} {gate_drops + int(np.count_nonzero(~kept))} 0")
            frames += [f"{int(w):05x}" for w in grid.cell_words(valid, saturated, finished)]
            summary.setdefault("written", []).append(int(np.count_nonzero(kept)))
            summary.setdefault("valid cells", []).append(int(np.count_nonzero(valid)))
        summary["outcomes"] = outcomes.tolist()

        # grid writes per lane over every frame that accepted returns, closed or not
        written = np.zeros(LANES, dtype=np.int64)
        for number, frame in result.frames.items():
            table = self.tables.get(number)
            for i in frame.accepted:
                if table is None:
                    raise RuntimeError(f"{self.name}: frame {number} accepted a return without a table")
                depth, a, b = (int(v) for v in fields[i])
                if transform(table, int(result.record_engine_time[i]), depth, a, b)[0] == WRITE:
                    written[lane[i]] += 1
        summary["written per lane"] = written.tolist()
        extra.append("expect_lanes " + " ".join(str(int(n)) for n in written))
        return lines[:2] + extra + frames + lines[2:], summary


def chain_vectors(out, seed):
    lines = []
    normal = ChainScenario("chain_normal", seed + 10, frames=6)
    loss = ChainScenario("chain_clock_loss", seed + 11, frames=8)
    loss.loss(3, 0.4, int(1.2 * loss.period))
    commits = ChainScenario("chain_commits", seed + 12, frames=7)
    commits.commit_plan[2] = ("missing", None)
    commits.commit_plan[4] = ("early", (2, 0.5))
    for scenario in (normal, loss, commits):
        scenario.build()
        text, summary = scenario.chain_lines()
        lines += text
        print(f"chain {scenario.name}: frames {summary['frames']}, returns {summary['returns']}, "
              f"written per frame {summary.get('written')}, valid cells {summary.get('valid cells')}, "
              f"written, no return, outside the table, outside the grid {summary['outcomes']}, "
              f"written per lane {summary['written per lane']}")
    (out / "chain.txt").write_text("\n".join(lines) + "\n")


# grid accumulator

class GridStream:
    """Grid writes, geometry drops and frame closes, with the finished cells that the model makes."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.output = []
        self.lines = []
        self.summary = []

    def frame(self, number, returns, hot=(), saturate=(), patterns=0, drops=0, gap=0, wait=True, close=True):
        rng = self.rng
        bank = number & 1
        cell = rng.integers(0, grid.CELLS, returns)
        # a sloped surface with noise, so the finished elevations vary over the grid
        elevation = (20000 + (cell % 128) * 37 + (cell // 128) * 11 + rng.integers(-400, 400, returns)) & 0xFFFF
        elevation[rng.random(returns) < 0.01] = rng.choice([0, 0xFFFF], int(np.count_nonzero(rng.random(returns) < 0.01)) or 1)[0]
        order = [(int(c), int(z)) for c, z in zip(cell, elevation)]
        # one cell hit on consecutive clocks, then two, three, four and five clocks apart
        for _ in range(patterns):
            target = int(rng.integers(0, grid.CELLS))
            other = int(rng.integers(0, grid.CELLS))
            where = int(rng.integers(0, len(order) + 1))
            run = [(target, int(rng.integers(0, 65536))) for _ in range(int(rng.integers(2, 6)))]
            run += [(target, 65535), (other, 1), (target, 65535), (other, 2), (other, 3), (target, 7)]
            run += [(other, 4), (other, 5), (other, 6), (target, 9)]
            run += [(other, 8), (other, 9), (other, 10), (other, 11), (target, 11)]
            order[where:where] = run
        for target, count in list(hot) + [(c, 4096 + int(rng.integers(0, 200))) for c in saturate]:
            where = int(rng.integers(0, len(order) + 1))
            order[where:where] = [(int(target), int(rng.integers(60000, 65536))) for _ in range(count)]
        if wait:
            self.lines.append(f"wait_bank {bank}")
        drop_at = set(rng.integers(0, len(order) + 1, drops).tolist())
        geometry_drops = 0
        for n, (c, z) in enumerate(order):
            if n in drop_at:
                self.lines.append(f"drop {bank}")
                geometry_drops += 1
            self.lines.append(f"write {bank} {c} {z}")
            if gap and rng.random() < 0.05:
                self.lines.append(f"gap {int(rng.integers(1, gap + 1))}")
        cells = np.array([c for c, _ in order], dtype=np.int64)
        values = np.array([z for _, z in order], dtype=np.int64)
        count, total = grid.accumulate(cells, values)
        valid, saturated, finished = grid.finish(count, total)
        words = grid.cell_words(valid, saturated, finished)
        flags = int(rng.integers(0, 1 << 14)) & ~(1 << 4)
        gate_accepted = len(order) + geometry_drops + int(rng.integers(0, 100))
        gate_dropped = int(rng.integers(0, 1000))
        table = int(rng.integers(0, 2))
        tile = int(rng.integers(0, 2))
        window = (int(rng.integers(0, 769)), int(rng.integers(0, 769)))
        if not close:
            return
        self.lines.append(f"close {number} {flags} {table} {tile} {window[0]} {window[1]} {gate_accepted} {gate_dropped}")
        flags_out = flags | ((1 << 4) if np.any(saturated) else 0)
        self.expect.append([number, flags_out, table, tile, window, gate_accepted - geometry_drops,
                            gate_dropped + geometry_drops, words, 0])
        self.summary.append(dict(frame=number, writes=len(order), valid=int(np.count_nonzero(valid)),
                                 saturated=int(np.count_nonzero(saturated)), max_count=int(count.max())))

    def start(self, name):
        self.name = name
        self.expect = []
        self.lines = []

    def finish(self):
        self.output.append(f"scenario {self.name}")
        for number, flags, table, tile, window, accepted, dropped, words, aborted in self.expect:
            self.output.append(f"expect_frame {number} {flags} {table} {tile} {window[0]} {window[1]} {accepted} "
                               f"{dropped} {aborted}")
            self.output += [f"{int(w):05x}" for w in words]
        self.output += self.lines
        self.output.append("end")


# counterexamples of the pipeline and bank models, replayed clock by clock

PROTOCOL_DOC = ROOT / "doc" / "protocol_models.rst"
CASE_CELLS = (4660, 4661)
CASE_ELEVATIONS = (0, 1000, 2000)


def protocol_cases(path=PROTOCOL_DOC):
    """Cases of the Pipeline cases and Grid bank cases sections, as lists of clock steps."""
    import re
    text = path.read_text().splitlines()
    cases = []
    section = None
    name = None
    for line in text:
        if line in ("Pipeline cases", "Grid bank cases", "SRAM cases"):
            section = line
            continue
        match = re.match(r"^Case ``(\w+)``", line)
        if match:
            name = match.group(1)
            if section in ("Pipeline cases", "Grid bank cases"):
                cases.append(dict(name=name, section=section, steps=[], text=[]))
            continue
        if not cases or cases[-1]["name"] != name or section not in ("Pipeline cases", "Grid bank cases"):
            continue
        case = cases[-1]
        if not line.startswith("   "):
            case["text"].append(line)
            continue
        row = line.strip()
        if not row or row.startswith("=") or row.startswith("Clock") or row.startswith("Step"):
            continue
        if section == "Pipeline cases":
            match = re.match(r"^(\d+)\s+(none|\d+, \d+, \d+)\s+(yes|no)\s+(yes|no)$", row)
            if not match:
                raise ValueError(f"case {name}: unparsed row {row!r}")
            ret = None if match.group(2) == "none" else tuple(int(v) for v in match.group(2).split(", "))
            # The finisher here waits only on the cell FIFO, so a stall at one
            # given clock cannot be forced. It is replayed as an idle clock, and
            # the core side stalls the stream at random instead.
            if match.group(4) == "yes":
                case.setdefault("stalls", []).append(int(match.group(1)))
            case["steps"].append(dict(write=("bank", ret) if ret else None, close=match.group(3) == "yes"))
        else:
            match = re.match(r"^(\d+)(?:-(\d+))?\s+(.*)$", row)
            if not match:
                raise ValueError(f"case {name}: unparsed row {row!r}")
            first, last = int(match.group(1)), int(match.group(2) or match.group(1))
            event = match.group(3)
            reset = re.match(r"^reset with cells (\d) (\d) (\d) (\d), oldest frame (\d+)$", event)
            if reset:
                case["reset"] = [int(v) for v in reset.groups()[:4]]
                case["oldest"] = int(reset.group(5))
                continue
            parts = [p.strip() for p in event.split(",")]
            if parts[0] != "acc clock":
                raise ValueError(f"case {name}: unparsed event {event!r}")
            write = None
            close = False
            rest = parts[1:]
            while rest:
                item = rest.pop(0)
                if item in ("return to the oldest frame", "return to the next frame"):
                    cell = re.match(r"^cell (\d)$", rest.pop(0))
                    write = ("oldest" if "oldest" in item else "next", (None, int(cell.group(1)), 1))
                elif item == "close":
                    close = True
                else:
                    raise ValueError(f"case {name}: unparsed event {event!r}")
            for _ in range(first, last + 1):
                case["steps"].append(dict(write=write, close=close))
    if len(cases) < 10:
        raise ValueError(f"only {len(cases)} cases found in {path}")
    return cases


def case_lines(case):
    """Replay one case; returns the stimulus lines and the expected frames."""
    lines = []
    expect = []
    oldest = case.get("oldest", 0)
    held = set()
    frames = {}
    if "reset" in case:
        # the returns left in the banks when the acc domain resets
        for index, count in enumerate(case["reset"]):
            for _ in range(count):
                lines.append(f"clock 1 {index // 2} {CASE_CELLS[index % 2]} 1000 0 0 0 0")
        lines.append("reset")
    steps = case["steps"]
    if "4096 returns" in " ".join(case["text"]):
        # narrowed to four returns in the model, 4096 at full width
        writes = [step for step in steps if step["write"]]
        steps = [dict(write=writes[0]["write"], close=False) for _ in range(4096)] + \
                [step for step in steps if not step["write"]]

    def close_line(number):
        returns = frames.get(number, [])
        held.add(number & 1)
        return f"1 {number} {len(returns)}"

    serial = 0
    for step in steps:
        write = "0 0 0 0 0"
        if step["write"]:
            kind, (bank, cell, elevation) = step["write"]
            if kind == "bank":
                frame = oldest if (oldest & 1) == bank else oldest + 1
            else:
                frame = oldest if kind == "oldest" else oldest + 1
            bank = frame & 1
            dropped = bank in held
            # every return gets its own value, so a merge with the wrong word changes the mean
            value = CASE_ELEVATIONS[elevation] + 7 * serial
            serial += 1
            if not dropped:
                frames.setdefault(frame, []).append((CASE_CELLS[cell], value))
            write = f"1 {bank} {CASE_CELLS[cell]} {value} {int(dropped)}"
        close = "0 0 0"
        if step["close"]:
            close = close_line(oldest)
            expect.append(oldest)
            oldest += 1
        lines.append(f"clock {write} {close}")
    # close what is still open, so that every return is read back
    while frames and oldest <= max(frames):
        lines.append(f"clock 0 0 0 0 0 {close_line(oldest)}")
        expect.append(oldest)
        oldest += 1
    return lines, [(number, frames.get(number, [])) for number in expect]


def grid_vectors(out, seed):
    stream = GridStream(seed)
    stream.start("frames")
    stream.frame(0, 30000, patterns=200, drops=50)
    stream.frame(1, 30000, saturate=[5, 16383, 8000], patterns=100, drops=20, gap=4)
    stream.frame(2, 60000, patterns=100)
    # every cell once, one cell at the count limit and one past it, then an empty frame
    stream.frame(3, 0, hot=[(c, 1) for c in range(0, grid.CELLS, 1)])
    stream.frame(4, 0, hot=[(77, 4095), (78, 4096)])
    stream.frame(5, 0)
    stream.frame(6, 20000, saturate=[100], patterns=50, gap=20)
    stream.finish()

    # a reset in the middle of a frame, and one during a pass, each followed by two frames
    stream.start("reset")
    stream.frame(6, 20000, patterns=20, close=False)
    stream.lines.append("reset")
    stream.frame(7, 20000, patterns=20, wait=False)
    stream.frame(8, 20000, saturate=[9], patterns=20)
    stream.frame(9, 10000)
    stream.lines.append("reset_in_pass")
    stream.expect[-1][-1] = 1
    stream.frame(10, 20000, patterns=20, wait=False)
    stream.frame(11, 20000, patterns=20)
    stream.finish()

    stream.start("core_reset")
    stream.frame(12, 20000, patterns=20)
    stream.lines.append("core_reset_in_pass")
    stream.expect[-1][-1] = 1
    stream.frame(13, 20000, patterns=20)
    stream.frame(14, 20000, patterns=20)
    stream.finish()

    for case in protocol_cases():
        lines, frames = case_lines(case)
        stream.output.append(f"scenario case_{case['name']}")
        for number, returns in frames:
            cells = np.array([c for c, _ in returns], dtype=np.int64)
            values = np.array([z for _, z in returns], dtype=np.int64)
            count, total = grid.accumulate(cells, values)
            valid, saturated, finished = grid.finish(count, total)
            flags = (1 << 4) if np.any(saturated) else 0
            stream.output.append(f"expect_frame {number} {flags} 0 0 0 0 {len(returns)} 0 0")
            stream.output += [f"{int(w):05x}" for w in grid.cell_words(valid, saturated, finished)]
        stream.output += lines
        stream.output.append("end")
        print(f"grid case {case['name']}: {len(lines)} clocks, frames {[n for n, _ in frames]}")
        if case.get("stalls"):
            print(f"grid case {case['name']}: finisher stall on clocks {case['stalls']} replayed as idle clocks")
    (out / "grid.txt").write_text("\n".join(stream.output) + "\n")
    for item in stream.summary:
        print(f"grid frame {item}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=("geometry", "gate", "grid", "chain"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    if args.unit == "geometry":
        geometry_vectors(args.out, args.seed, groups=24, per_group=800)
    elif args.unit == "gate":
        gate_vectors(args.out, args.seed)
    elif args.unit == "grid":
        grid_vectors(args.out, args.seed)
    else:
        chain_vectors(args.out, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
