from dataclasses import dataclass

import numpy as np

GRID_SIZE = 128
MASK30 = (1 << 30) - 1

ACCEPTED = 0
NO_RETURN = 1
OUTSIDE_TABLE = 2
OUTSIDE_GRID = 3


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed30(value):
    value = np.asarray(value, dtype=np.int64) & MASK30
    return np.where(value >= (1 << 29), value - (1 << 30), value)


@dataclass
class PoseTable:
    t0: int
    spacing_log2: int
    count: int
    position: np.ndarray
    rotation: np.ndarray
    tile: int = 0
    window_x: int = 0
    window_y: int = 0

    def __post_init__(self):
        self.position = np.asarray(self.position, dtype=np.int64).reshape(-1, 3)
        self.rotation = np.asarray(self.rotation, dtype=np.int64).reshape(-1, 3, 3)
        if not 14 <= self.spacing_log2 <= 24:
            raise ValueError(f"spacing_log2 {self.spacing_log2} outside 14 to 24")
        if not 2 <= self.count <= 8:
            raise ValueError(f"sample count {self.count} outside 2 to 8")
        if self.position.shape[0] < self.count or self.rotation.shape[0] < self.count:
            raise ValueError("pose table holds fewer samples than its count")
        if np.any((self.rotation < -(1 << 17)) | (self.rotation >= (1 << 17))):
            raise ValueError("rotation entry does not fit 18 bits")
        if np.any((self.position < -(1 << 31)) | (self.position >= (1 << 31))):
            raise ValueError("position does not fit 32 bits")

    @classmethod
    def from_dict(cls, table):
        return cls(t0=int(table["t0"]), spacing_log2=int(table["spacing_log2"]),
                   count=int(table["count"]), position=table["T"], rotation=table["R"],
                   tile=int(table.get("tile", 0)), window_x=int(table["window_x"]),
                   window_y=int(table["window_y"]))

    def to_dict(self):
        return dict(t0=int(self.t0), spacing_log2=int(self.spacing_log2), count=int(self.count),
                    tile=int(self.tile), window_x=int(self.window_x), window_y=int(self.window_y),
                    T=self.position.tolist(), R=self.rotation.reshape(-1, 9).tolist())


def rnd(value, bits):
    """value / 2^bits to nearest, ties to even."""
    value = np.asarray(value, dtype=np.int64)
    low = value & ((1 << bits) - 1)
    high = value >> bits
    half = 1 << (bits - 1)
    return high + ((low > half) | ((low == half) & (high & 1 == 1)))


def transform(table, engine_time, depth, tangent_x, tangent_y):
    """Pose interpolation and return transform.

    Returns (reason, cell, elevation) with cell = cell_y * 128 + cell_x; cell and
    elevation are valid where reason is ACCEPTED.
    """
    engine_time = np.asarray(engine_time, dtype=np.int64)
    depth = np.asarray(depth, dtype=np.int64)
    tangent_x = np.asarray(tangent_x, dtype=np.int64)
    tangent_y = np.asarray(tangent_y, dtype=np.int64)
    reason = np.full(engine_time.size, ACCEPTED, dtype=np.int64)
    cell = np.zeros(engine_time.size, dtype=np.int64)
    elevation = np.zeros(engine_time.size, dtype=np.int64)
    if np.any((depth < 0) | (depth >= 1 << 17)):
        raise ValueError("depth does not fit 17 bits")
    if np.any((tangent_x < -(1 << 13)) | (tangent_x >= 1 << 13)
              | (tangent_y < -(1 << 13)) | (tangent_y >= 1 << 13)):
        raise ValueError("tangent does not fit 14 bits")

    reason[depth == 0] = NO_RETURN
    shift = table.spacing_log2
    delta = signed30(engine_time - table.t0)
    inside = (delta >= 0) & (delta < (table.count - 1) << shift)
    reason[(reason == ACCEPTED) & ~inside] = OUTSIDE_TABLE
    work = np.flatnonzero(reason == ACCEPTED)
    if work.size == 0:
        return reason, cell, elevation

    delta = delta[work]
    index = delta >> shift
    fraction = delta & ((1 << shift) - 1)
    alpha = fraction << (16 - shift) if shift <= 16 else rnd(fraction, shift - 16)

    # interpolated pose
    r_low = table.rotation[index]
    r_step = saturate(table.rotation[index + 1] - r_low, 18)
    rotation = r_low + rnd(alpha[:, None, None] * r_step, 16)
    t_low = table.position[index]
    t_step = saturate(table.position[index + 1] - t_low, 18)
    position = t_low + rnd(alpha[:, None] * t_step, 16)

    # direction turned into the grid frame, then scaled by depth
    ratio = np.stack([tangent_x[work], tangent_y[work], np.full(work.size, 1 << 13)], axis=1)
    direction = saturate(rnd(np.einsum("nkj,nj->nk", rotation, ratio), 13), 18)

    # The depth product is exact, so the cell floor acts on the point itself
    # and only the elevation is shortened after the sum.
    total = (position << 16) + depth[work, None] * direction
    cell_x = total[:, 0] >> 21
    cell_y = total[:, 1] >> 21
    z = rnd(total[:, 2], 16)
    outside = (cell_x < 0) | (cell_x >= GRID_SIZE) | (cell_y < 0) | (cell_y >= GRID_SIZE) \
        | (z < 0) | (z > 0xFFFF)
    reason[work[outside]] = OUTSIDE_GRID
    keep = work[~outside]
    cell[keep] = cell_y[~outside] * GRID_SIZE + cell_x[~outside]
    elevation[keep] = z[~outside]
    return reason, cell, elevation
