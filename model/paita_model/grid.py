import numpy as np

GRID_SIZE = 128
CELLS = GRID_SIZE * GRID_SIZE
COUNT_MAX = 4095
SUM_SATURATED = (1 << 28) - 1


def accumulate(cell, elevation):
    """Bank contents after a frame: (count, sum) per cell, saturated cells as (0, 2^28 - 1).

    Saturation is sticky and the count only grows, so the final state depends on
    the total number of returns per cell and not on their order.
    """
    cell = np.asarray(cell, dtype=np.int64)
    elevation = np.asarray(elevation, dtype=np.int64)
    count = np.bincount(cell, minlength=CELLS).astype(np.int64)
    total = np.zeros(CELLS, dtype=np.int64)
    np.add.at(total, cell, elevation)
    saturated = count > COUNT_MAX
    count[saturated] = 0
    total[saturated] = SUM_SATURATED
    return count, total


def finish(count, total):
    """Finished cells as (valid, saturated, elevation), each 128 x 128 and indexed [y][x]."""
    count = np.asarray(count, dtype=np.int64)
    total = np.asarray(total, dtype=np.int64)
    saturated = (count == 0) & (total == SUM_SATURATED)
    valid = count >= 1
    elevation = np.zeros(CELLS, dtype=np.int64)
    elevation[valid] = (total[valid] + (count[valid] >> 1)) // count[valid]
    if np.any(elevation > 0xFFFF):
        raise AssertionError("finished elevation above 16 bits")
    shape = (GRID_SIZE, GRID_SIZE)
    return valid.reshape(shape), saturated.reshape(shape), elevation.astype(np.uint16).reshape(shape)


def cell_words(valid, saturated, elevation):
    """Finished-cell words: 17 valid, 16 saturated, 15:0 elevation, in raster order."""
    return ((np.asarray(valid, dtype=np.uint32).reshape(-1) << np.uint32(17))
            | (np.asarray(saturated, dtype=np.uint32).reshape(-1) << np.uint32(16))
            | np.asarray(elevation, dtype=np.uint32).reshape(-1))
