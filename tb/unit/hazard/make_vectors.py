#!/usr/bin/env python3
"""Frames for the hazard unit testbench: finished cells in, map words out, from the bit-exact model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from paita_model import grid, hazard  # noqa: E402

GRID = 128
TOP = 65535
FULL_FOOTPRINT = 9

# testbench actions for a frame
START_IDLE, START_EARLY = 0, 1
RESET_NONE, RESET_INPUT, RESET_OUTPUT = 0, 1, 2


def coordinates():
    y, x = np.mgrid[0:GRID, 0:GRID]
    return x.astype(np.int64), y.astype(np.int64)


def plane(gx, gy, base):
    """Elevation of a plane with gradients in elevation units per cell."""
    x, y = coordinates()
    return base + gx * (x - 64) + gy * (y - 64)


def clip(elevation):
    return np.clip(np.rint(elevation), 0, TOP).astype(np.int64)


def smooth(rng):
    x, y = coordinates()
    base = float(rng.integers(8000, 50000))
    surface = plane(rng.uniform(-6, 6), rng.uniform(-6, 6), base)
    for _ in range(3):
        amplitude = rng.uniform(10, 80)
        wavelength = rng.uniform(20, 90)
        phase = rng.uniform(0, 2 * np.pi, 2)
        surface = surface + amplitude * np.sin(2 * np.pi * x / wavelength + phase[0]) \
            * np.cos(2 * np.pi * y / wavelength + phase[1])
    return surface


def plant_rocks(rng, surface, valid, count):
    """Rocks of one to three cells radius, each with a shadow down-range."""
    x, y = coordinates()
    surface = surface.copy()
    valid = valid.copy()
    for _ in range(count):
        cx, cy = rng.integers(0, GRID, 2)
        radius = rng.uniform(0.8, 3.0)
        height = rng.uniform(40, 400)
        distance = np.hypot(x - cx, y - cy)
        surface = surface + np.where(distance <= radius, height * (1 - (distance / (radius + 1)) ** 2), 0)
        shadow = (x > cx + radius) & (x <= cx + radius + rng.integers(1, 5)) & (np.abs(y - cy) <= radius)
        valid &= ~shadow
    return surface, valid


def frame(valid, elevation, saturated=None, junk=None):
    valid = np.asarray(valid, dtype=bool)
    elevation = clip(elevation)
    if saturated is None:
        saturated = np.zeros_like(valid)
    saturated = np.asarray(saturated, dtype=bool) & ~valid
    shown = np.where(valid, elevation, 0)
    if junk is not None:
        shown = np.where(valid, elevation, junk)
    return valid, saturated, elevation, shown


def scenarios(rng):
    """(name, cells, registers, gap percent, stall percent, start, reset) per frame."""
    full = np.ones((GRID, GRID), dtype=bool)
    empty = np.zeros((GRID, GRID), dtype=bool)
    x, y = coordinates()
    extreme = lambda: rng.choice([0, TOP], (GRID, GRID))  # noqa: E731
    mask = lambda density: rng.random((GRID, GRID)) < density  # noqa: E731
    defaults = (41, 80, 16)

    surface, valid = plant_rocks(rng, smooth(rng), mask(0.9), 60)
    yield "rocks", frame(valid, surface), defaults, 0, 0, START_IDLE, RESET_NONE
    yield "smooth_all_valid", frame(full, smooth(rng)), defaults, 30, 30, START_IDLE, RESET_NONE
    yield "random_masked", frame(mask(0.7), rng.integers(0, 65536, (GRID, GRID))), (20, 300, 900), 50, 20, \
        START_EARLY, RESET_NONE
    yield "all_empty", frame(empty, np.zeros((GRID, GRID))), defaults, 10, 60, START_IDLE, RESET_NONE
    yield "extreme_all_valid", frame(full, extreme()), (0, 4095, 4095), 0, 50, START_EARLY, RESET_NONE
    yield "extreme_dense", frame(mask(0.6), extreme()), (3, 0, 0), 20, 0, START_IDLE, RESET_NONE
    yield "extreme_sparse", frame(mask(0.08), extreme()), (3, 4095, 0), 0, 80, START_IDLE, RESET_NONE
    yield "extreme_third", frame(mask(0.3), extreme()), (1, 2000, 2000), 70, 10, START_EARLY, RESET_NONE

    # threshold: about 41 of 81 cells valid, so N straddles HAZARD_MIN_VALID
    surface, valid = plant_rocks(rng, smooth(rng), mask(0.51), 30)
    yield "threshold_41", frame(valid, surface), (41, 60, 12), 40, 40, START_IDLE, RESET_NONE
    yield "threshold_81", frame(mask(0.97), smooth(rng)), (81, 80, 16), 0, 0, START_IDLE, RESET_NONE
    yield "threshold_none", frame(mask(0.97), smooth(rng)), (82, 80, 16), 20, 20, START_EARLY, RESET_NONE
    yield "threshold_zero", frame(mask(0.02), smooth(rng)), (0, 80, 16), 20, 20, START_IDLE, RESET_NONE

    # steep planes drive the gradients into saturation, shallow ones sit on the slope limit
    yield "steep_planes", frame(full, np.where(x < 64, plane(3000, -1500, 30000), plane(-40, 9000, 30000))), \
        defaults, 0, 30, START_IDLE, RESET_NONE
    yield "shallow_planes", frame(mask(0.95), plane(9.4, 3.4, 30000) + rng.integers(-2, 3, (GRID, GRID))), \
        (41, 80, 1), 30, 0, START_IDLE, RESET_NONE

    # degenerate masks: single lines, pairs and triangles of cells
    lines = (x % 9 == 4) | ((y % 7 == 0) & (x % 3 == 0))
    yield "degenerate", frame(lines | (mask(0.01)), extreme()), (1, 80, 16), 0, 0, START_IDLE, RESET_NONE

    # roughness about its 4095 ceiling: two levels about 2 x 4096 apart
    levels = 20000 + rng.integers(0, 2, (GRID, GRID)) * rng.integers(8150, 8400, (GRID, GRID))
    yield "rough_ceiling", frame(mask(0.9), levels), (41, 80, 4094), 10, 10, START_IDLE, RESET_NONE

    # step edges and checkerboards of 0 and 65535
    yield "extreme_edges", frame(full, np.where((x + 2 * y) % 37 < 18, 0, TOP)), (41, 100, 100), 0, 0, \
        START_IDLE, RESET_NONE
    yield "checkerboard", frame(mask(0.85), np.where((x + y) % 2 == 0, 0, TOP)), (30, 100, 100), 20, 20, \
        START_IDLE, RESET_NONE

    # the largest numerators and residual: a full footprint half at 0 and
    # half at 65535, split by a straight edge or by a checkerboard
    yield "step_edges", frame(full, np.where((x >= 64) | (y >= 70), TOP, 0)), defaults, 0, 20, START_IDLE, \
        RESET_NONE
    yield "checkerboard_full", frame(full, np.where((x + y) % 2 == 0, 0, TOP)), defaults, 20, 0, START_IDLE, \
        RESET_NONE

    # saturated cells and stray elevations under empty cells must both read as empty
    valid = mask(0.75)
    yield "saturated_and_junk", frame(valid, smooth(rng), saturated=mask(0.5),
                                      junk=rng.integers(0, 65536, (GRID, GRID))), \
        defaults, 30, 30, START_IDLE, RESET_NONE

    # resets: in the middle of the cell stream, and while the map drains
    yield "reset_input", frame(mask(0.8), smooth(rng)), defaults, 20, 20, START_IDLE, RESET_INPUT
    yield "after_reset", frame(mask(0.8), extreme()), (10, 200, 200), 0, 0, START_IDLE, RESET_NONE
    yield "reset_output", frame(full, smooth(rng)), defaults, 0, 95, START_IDLE, RESET_OUTPUT
    surface, valid = plant_rocks(rng, smooth(rng), mask(0.85), 40)
    yield "after_reset_2", frame(valid, surface), defaults, 50, 50, START_IDLE, RESET_NONE


def reduced_scenarios(rng, footprint):
    full = np.ones((GRID, GRID), dtype=bool)
    mask = lambda density: rng.random((GRID, GRID)) < density  # noqa: E731
    x, y = coordinates()
    sparse = max(3, round(0.08 * footprint * footprint))
    surface, valid = plant_rocks(rng, smooth(rng), mask(0.9), 60)
    yield "rocks", frame(valid, surface), (13, 80, 16), 30, 30, START_IDLE, RESET_NONE
    yield "extreme_all_valid", frame(full, rng.choice([0, TOP], (GRID, GRID))), (0, 4095, 4095), 0, 0, \
        START_EARLY, RESET_NONE
    yield "extreme_sparse", frame(mask(0.08), rng.choice([0, TOP], (GRID, GRID))), (sparse, 100, 100), 40, 40, \
        START_IDLE, RESET_NONE
    yield "steep", frame(mask(0.95), np.where(x < 64, 1000 * x, 65535 - 700 * x)), (5, 80, 16), 0, 50, \
        START_IDLE, RESET_NONE
    lines = (x % footprint == footprint // 2) | ((y % (footprint + 3) == 0) & (x % 3 == 0))
    yield "degenerate", frame(lines, rng.choice([0, TOP], (GRID, GRID))), (1, 80, 16), 10, 10, START_IDLE, \
        RESET_INPUT
    yield "after_reset", frame(mask(0.6), smooth(rng)), (footprint, 80, 16), 20, 20, START_IDLE, RESET_NONE


def classes(terms, word0, word1, min_valid):
    """Counts of the result classes a frame exercises."""
    n, d = terms["N"], terms["D"]
    known = (word0 >> hazard.UNKNOWN_BIT) & 1 == 0
    return {
        "known": int(known.sum()),
        "few_valid": int((n < min_valid).sum()),
        "at_threshold": int((n == min_valid).sum()),
        "singular": int(((n >= min_valid) & (d == 0)).sum()),
        "slope_ceiling": int((known & ((word0 & 0xFFF) == hazard.FIELD_MAX)).sum()),
        "rough_ceiling": int((known & (word1 == hazard.FIELD_MAX)).sum()),
        "slope_over": int(((word0 >> hazard.SLOPE_OVER_BIT) & 1).sum()),
        "rough_over": int(((word0 >> hazard.ROUGH_OVER_BIT) & 1).sum()),
    }


def write_hex(path, words, digits):
    path.write_text("".join(f"{int(word):0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--footprint", type=int, default=9)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    listing = []
    totals = {}
    extremes = {}
    source = scenarios(rng) if args.footprint == FULL_FOOTPRINT else reduced_scenarios(rng, args.footprint)
    for index, (name, cells, registers, gap, stall, start, reset) in enumerate(source):
        valid, saturated, elevation, shown = cells
        min_valid, slope_limit, rough_limit = registers
        terms = hazard.hazard_terms(valid, elevation, args.footprint)
        word0, word1 = hazard.hazard_map(valid, elevation, footprint=args.footprint, min_valid=min_valid,
                                         slope_limit=slope_limit, rough_limit=rough_limit)
        words = np.stack([word0.reshape(-1), word1.reshape(-1)], axis=1).reshape(-1)
        write_hex(args.out / f"frame{index}.cells", grid.cell_words(valid, saturated, shown), 5)
        write_hex(args.out / f"frame{index}.map", words, 5)
        listing.append(f"{index} {min_valid} {slope_limit} {rough_limit} {gap} {stall} {start} {reset} {name}")
        for key in ("D", "Da", "Db", "SSR_num"):
            extremes[key] = max(extremes.get(key, 0), max(abs(int(value)) for value in terms[key].flat))
        counts = classes(terms, word0, word1, min_valid)
        for key, value in counts.items():
            totals[key] = totals.get(key, 0) + value
        print(f"{name:20s} " + " ".join(f"{key}={value}" for key, value in counts.items()))

    print("largest: " + " ".join(f"{key}={value} ({int(value).bit_length()} bits)" for key, value in extremes.items()))

    # every result class must be present, or the frames test less than they claim
    missing = [key for key, value in totals.items() if value == 0]
    if missing:
        sys.exit(f"make_vectors: no footprint in class {', '.join(missing)}")
    (args.out / "frames.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
