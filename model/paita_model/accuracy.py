import argparse
import csv
import functools
import json
import math
import multiprocessing
import os
import shutil
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import chain, correlator, grid
from . import scene as scene_model

GRID = 128
TILE = 1024
WINDOW = 256
CELL_M = 0.5
UNITS_PER_M = 64
ELEVATION_MAX = 65535
TOLERANCE = 0.25
REQUIRED_FRACTION = 0.95

RETURNS_PER_CELL = 8
RANGE_NOISE_M = 0.05
CHUNK = 1024
CHORD_SAMPLES = 12


def _pairs(x, y, low_x, high_x, low_y, high_y):
    """Rock and point index of every point inside a rock's bounding box."""
    origin_x = math.floor(x.min())
    origin_y = math.floor(y.min())
    cell_x = np.floor(x).astype(np.int64) - origin_x
    cell_y = np.floor(y).astype(np.int64) - origin_y
    width = int(cell_x.max()) + 1
    height = int(cell_y.max()) + 1

    # points sorted by cell
    key = cell_y * width + cell_x
    order = np.argsort(key, kind="stable")
    first = np.searchsorted(key[order], np.arange(width * height))
    last = np.searchsorted(key[order], np.arange(width * height), side="right")

    # cells of every box
    box_x0 = np.floor(low_x).astype(np.int64) - origin_x
    box_x1 = np.floor(high_x).astype(np.int64) - origin_x
    box_y0 = np.floor(low_y).astype(np.int64) - origin_y
    box_y1 = np.floor(high_y).astype(np.int64) - origin_y
    inside = (box_x1 >= 0) & (box_x0 < width) & (box_y1 >= 0) & (box_y0 < height)
    rocks = np.flatnonzero(inside)
    box_x0 = box_x0[rocks].clip(0, width - 1)
    box_x1 = box_x1[rocks].clip(0, width - 1)
    box_y0 = box_y0[rocks].clip(0, height - 1)
    box_y1 = box_y1[rocks].clip(0, height - 1)
    columns = box_x1 - box_x0 + 1
    cells = columns * (box_y1 - box_y0 + 1)
    owner = np.repeat(np.arange(rocks.size), cells)
    step = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    cell = ((box_y0[owner] + step // columns[owner]) * width
            + box_x0[owner] + step % columns[owner])

    # points of every cell
    spans = last[cell] - first[cell]
    pair_rock = np.repeat(rocks[owner], spans)
    step = np.arange(spans.sum()) - np.repeat(np.cumsum(spans) - spans, spans)
    pair_point = order[np.repeat(first[cell], spans) + step]
    return pair_rock, pair_point


class Terrain:
    """Analytic terrain in DEM sample coordinates, heights in metres."""

    def __init__(self, rng, window_x, window_y):
        x0, y0 = window_x, window_y

        # datum and regional slope
        self.base = rng.uniform(280.0, 340.0)
        grade = rng.uniform(0.0, 0.15) * CELL_M
        azimuth = rng.uniform(0.0, 2 * math.pi)
        self.grade_x = grade * math.cos(azimuth)
        self.grade_y = grade * math.sin(azimuth)
        self.centre_x = x0 + WINDOW / 2
        self.centre_y = y0 + WINDOW / 2

        # fractal relief
        modes = 192
        hurst = rng.uniform(0.7, 0.9)
        frequency = np.exp(rng.uniform(math.log(1 / 256), math.log(1 / 2.5), modes))
        direction = rng.uniform(0.0, 2 * math.pi, modes)
        self.fx = 2 * math.pi * frequency * np.cos(direction)
        self.fy = 2 * math.pi * frequency * np.sin(direction)
        self.phase = rng.uniform(0.0, 2 * math.pi, modes)
        amplitude = frequency ** -hurst
        self.relief_rms = math.exp(rng.uniform(math.log(0.5), math.log(3.0)))
        self.amplitude = amplitude * self.relief_rms / math.sqrt((amplitude ** 2).sum() / 2)

        # craters
        count = rng.poisson(4)
        self.craters = []
        for _ in range(count):
            radius = math.exp(rng.uniform(math.log(4), math.log(40)))
            depth = rng.uniform(0.1, 0.2) * 2 * radius * CELL_M
            rim = 0.04 * 2 * radius * CELL_M
            self.craters.append((rng.uniform(x0, x0 + WINDOW),
                                 rng.uniform(y0, y0 + WINDOW),
                                 radius, depth, rim))

        # rocks, half ellipsoids
        density = math.exp(rng.uniform(math.log(1e-3), math.log(2e-2)))
        count = rng.poisson(density * WINDOW * WINDOW)
        self.rock_x = rng.uniform(x0, x0 + WINDOW, count)
        self.rock_y = rng.uniform(y0, y0 + WINDOW, count)
        diameter_m = np.minimum(0.3 * (1 - rng.random(count)) ** -0.5, 3.0)
        self.rock_radius = diameter_m / 2 / CELL_M
        self.rock_height = diameter_m * rng.uniform(0.3, 0.6, count)

    def _craters(self, x, y):
        height = np.zeros(np.shape(x))
        for cx, cy, radius, depth, rim in self.craters:
            r = np.hypot(x - cx, y - cy) / radius
            height += np.where(r < 1, (depth + rim) * (r * r - 1) + rim,
                               rim * np.maximum(r, 1.0) ** -3)
        return height

    def _slope(self, x, y):
        return (self.base + self.grade_x * (x - self.centre_x)
                + self.grade_y * (y - self.centre_y))

    def background(self, x, y):
        """Terrain without rocks at arbitrary points."""
        relief = np.empty(x.size)
        for start in range(0, x.size, CHUNK):
            part = slice(start, start + CHUNK)
            angle = np.multiply.outer(x[part], self.fx)
            angle += np.multiply.outer(y[part], self.fy)
            angle += self.phase
            relief[part] = np.sin(angle, out=angle) @ self.amplitude
        return self._slope(x, y) + relief + self._craters(x, y)

    def background_lattice(self, columns, rows):
        """Terrain without rocks on the lattice columns x rows, [row][column]."""
        # Every mode is separable on a lattice, so the sum is one complex
        # matrix product instead of a sine per point and mode.
        along_y = (self.amplitude * np.exp(1j * self.phase)
                   * np.exp(1j * np.multiply.outer(rows, self.fy)))
        along_x = np.exp(1j * np.multiply.outer(columns, self.fx))
        relief = (along_y @ along_x.T).imag
        y, x = np.meshgrid(rows, columns, indexing="ij")
        return self._slope(x, y) + relief + self._craters(x, y)

    def rocks(self, x, y):
        radius = self.rock_radius
        rock, point = _pairs(x, y, self.rock_x - radius, self.rock_x + radius,
                             self.rock_y - radius, self.rock_y + radius)
        r2 = ((x[point] - self.rock_x[rock]) ** 2
              + (y[point] - self.rock_y[rock]) ** 2) / radius[rock] ** 2
        profile = self.rock_height[rock] * np.sqrt(np.maximum(0.0, 1 - r2))
        return np.bincount(point, weights=profile, minlength=x.size)

    def shadowed(self, x, y, rock_at_point, toward):
        """Points whose ray toward the sensor is blocked by a rock."""
        horizontal = math.hypot(toward[0], toward[1])
        ux, uy = toward[0] / horizontal, toward[1] / horizontal
        rise = toward[2] / horizontal * CELL_M

        # box from the rock to the far end of its shadow
        radius = self.rock_radius
        reach = radius + self.rock_height / rise
        far_x = self.rock_x - reach * ux
        far_y = self.rock_y - reach * uy
        rock, point = _pairs(
            x, y, np.minimum(self.rock_x, far_x) - radius,
            np.maximum(self.rock_x, far_x) + radius,
            np.minimum(self.rock_y, far_y) - radius,
            np.maximum(self.rock_y, far_y) + radius)

        along = (self.rock_x[rock] - x[point]) * ux + (self.rock_y[rock] - y[point]) * uy
        across = (self.rock_x[rock] - x[point]) * uy - (self.rock_y[rock] - y[point]) * ux
        hit = (np.abs(across) < radius[rock]) & (along > -radius[rock])
        rock, point, along, across = rock[hit], point[hit], along[hit], across[hit]

        # chord of the ray through the rock outline
        # The ground is taken as level over the few metres of a shadow, so a
        # point on a rock is not shadowed by the slope under its own rock.
        r = radius[rock][:, None]
        half = np.sqrt(r[:, 0] ** 2 - across ** 2)
        distance = along[:, None] + half[:, None] * np.linspace(-1.0, 1.0, CHORD_SAMPLES)
        distance = np.maximum(distance, 1e-6)
        offset = (distance - along[:, None]) ** 2 + across[:, None] ** 2
        surface = self.rock_height[rock][:, None] * np.sqrt(np.maximum(0.0, 1 - offset / r ** 2))
        ray = rock_at_point[point][:, None] + rise * distance
        blocked = point[(surface > ray + 1e-9).any(axis=1)]
        return np.bincount(blocked, minlength=x.size) > 0


def make_scene(seed):
    """Grid, DEM tile and true offset of one clean scene."""
    rng = np.random.default_rng(seed)
    window_x = int(rng.integers(0, TILE - WINDOW + 1))
    window_y = int(rng.integers(0, TILE - WINDOW + 1))
    true_x = window_x + 64 + rng.uniform(-24.0, 24.0)
    true_y = window_y + 64 + rng.uniform(-24.0, 24.0)
    terrain = Terrain(rng, window_x, window_y)

    # sensor direction
    elevation_angle = math.radians(rng.uniform(20.0, 70.0))
    azimuth = rng.uniform(0.0, 2 * math.pi)
    toward = (math.cos(elevation_angle) * math.cos(azimuth),
              math.cos(elevation_angle) * math.sin(azimuth),
              math.sin(elevation_angle))
    grid_datum = rng.uniform(-20.0, 20.0)

    # returns on the true surface
    count = RETURNS_PER_CELL * GRID * GRID
    grid_x = rng.uniform(0.0, GRID, count)
    grid_y = rng.uniform(0.0, GRID, count)
    dem_x = grid_x + true_x
    dem_y = grid_y + true_y
    rock_at_point = terrain.rocks(dem_x, dem_y)
    height = terrain.background(dem_x, dem_y) + rock_at_point
    lit = ~terrain.shadowed(dem_x, dem_y, rock_at_point, toward)

    # range noise along the ray
    noise = rng.normal(0.0, RANGE_NOISE_M, count)
    measured_x = grid_x + noise * toward[0] / CELL_M
    measured_y = grid_y + noise * toward[1] / CELL_M
    measured_z = height + noise * toward[2] - grid_datum

    # bin and average as the accumulator and finisher do
    cell_x = np.floor(measured_x).astype(np.int64)
    cell_y = np.floor(measured_y).astype(np.int64)
    elevation = np.floor(measured_z * UNITS_PER_M).astype(np.int64)
    kept = (lit & (cell_x >= 0) & (cell_x < GRID) & (cell_y >= 0)
            & (cell_y < GRID) & (elevation >= 0) & (elevation <= ELEVATION_MAX))
    count, total = grid.accumulate(cell_y[kept] * GRID + cell_x[kept], elevation[kept])
    valid, _, cells = grid.finish(count, total)

    # template cells emptied by shadow
    shadow_cell = (np.floor(grid_y[~lit]).astype(np.int64) * GRID
                   + np.floor(grid_x[~lit]).astype(np.int64))
    shadow_counts = np.bincount(shadow_cell, minlength=GRID * GRID).reshape(GRID, GRID)
    template = slice(32, 96)
    empty = ~valid[template, template]
    shadowed_cells = int((empty & (shadow_counts[template, template] > 0)).sum())

    # DEM window, point samples at sample centres
    columns = np.arange(window_x, window_x + WINDOW) + 0.5
    rows = np.arange(window_y, window_y + WINDOW) + 0.5
    ground = terrain.background_lattice(columns, rows)
    y, x = np.meshgrid(rows, columns, indexing="ij")
    ground += terrain.rocks(x.ravel(), y.ravel()).reshape(WINDOW, WINDOW)
    dem = np.rint(ground * UNITS_PER_M)
    if dem.min() < 0 or dem.max() > ELEVATION_MAX:
        raise ValueError(f"scene {seed}: DEM outside 16 bits")
    tile = np.zeros((TILE, TILE), dtype=np.uint16)
    tile[window_y:window_y + WINDOW, window_x:window_x + WINDOW] = dem

    return dict(
        seed=seed, valid=valid, elevation=cells, tile=tile,
        window_x=window_x, window_y=window_y, true_x=true_x, true_y=true_y,
        returns=int(kept.sum()),
        empty_template_cells=int(empty.sum()), shadowed_template_cells=shadowed_cells,
        template_rocks=int(((terrain.rock_x - true_x >= 32) & (terrain.rock_x - true_x < 96)
                            & (terrain.rock_y - true_y >= 32) & (terrain.rock_y - true_y < 96)).sum()),
        sensor_elevation_deg=math.degrees(elevation_angle))


def analytic_scene(entry, options):
    start = time.perf_counter()
    seed = entry["seed"]
    scene = make_scene(seed)
    built = time.perf_counter()
    fix = correlator.position_fix(scene["valid"], scene["elevation"], scene["tile"],
                                  scene["window_x"], scene["window_y"])
    done = time.perf_counter()
    return dict(
        fix, seed=seed, window_x=scene["window_x"], window_y=scene["window_y"],
        true_x=scene["true_x"], true_y=scene["true_y"], returns=scene["returns"],
        empty_template_cells=scene["empty_template_cells"],
        shadowed_template_cells=scene["shadowed_template_cells"],
        template_rocks=scene["template_rocks"],
        view_deg=90.0 - scene["sensor_elevation_deg"],
        scene_s=built - start, fix_s=done - built)


# One full-rate frame per scene. The production search extent and a
# navigation error of 20 cells in both axes place the window as the host
# would.
CHAIN_SCENE = dict(
    frames=1,
    range_noise_m=0.05,
    terrain=dict(template_rocks=4),
    trajectory=dict(nav_error_cells=[20.0, 20.0]),
    registers=dict(SEARCH_EXTENT=193),
)
TILT_MAX_DEG = 30.0
FRAME_PERIOD = 16_000_000

# the scene set, drawn once from its master seed and committed before any run
MASTER_SEED = 20_261_221
SET_SCENES = 200
SPEED_MAX_MPS = 80.0
DESCENT_MPS = 1.0
SET_COLUMNS = ("scene", "seed", "speed_mps", "heading_deg", "tilt_deg")
SET_FILE = "runs/accuracy/set.csv"


def draw_set(scenes=SET_SCENES):
    """Scene seeds and flight conditions, speeds evenly from hover to the top speed."""
    rng = np.random.default_rng(MASTER_SEED)
    speeds = np.linspace(0.0, SPEED_MAX_MPS, scenes)
    rng.shuffle(speeds)
    seeds = rng.choice(np.arange(1, 1 << 20), scenes, replace=False)
    headings = rng.uniform(0.0, 360.0, scenes)
    tilts = rng.uniform(0.0, TILT_MAX_DEG, scenes)
    return [dict(scene=n, seed=int(seeds[n]), speed_mps=round(float(speeds[n]), 3),
                 heading_deg=round(float(headings[n]), 2), tilt_deg=round(float(tilts[n]), 2))
            for n in range(scenes)]


def write_set(path, entries):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(SET_COLUMNS)
        for entry in entries:
            writer.writerow([entry[name] for name in SET_COLUMNS])


def read_set(path):
    """The committed set, refused when it is not the one that the master seed gives."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    entries = [dict(scene=int(r["scene"]), seed=int(r["seed"]), speed_mps=float(r["speed_mps"]),
                    heading_deg=float(r["heading_deg"]), tilt_deg=float(r["tilt_deg"])) for r in rows]
    if entries != draw_set(len(entries)) or len(entries) != SET_SCENES:
        raise ValueError(f"{path} is not the set drawn from master seed {MASTER_SEED}")
    return entries


def chain_description(entry, frame_period):
    description = json.loads(json.dumps(CHAIN_SCENE))
    seed = entry["seed"]
    description.update(seed=seed, name=f"accuracy{seed}", frame_period=frame_period)
    heading = math.radians(entry["heading_deg"])
    speed = entry["speed_mps"]
    description["trajectory"].update(
        velocity_mps=[speed * math.cos(heading), speed * math.sin(heading)], descent_mps=DESCENT_MPS,
        tilt_deg=[entry["tilt_deg"], 0.0])
    return description


def map_rocks(world):
    """Raise the DEM posts under every planted rock to the rock's top."""
    post = (np.arange(TILE) + 0.5) * CELL_M
    for x, y, base, radius, height in world.rocks:
        columns = slice(max(int((x - radius) / CELL_M), 0), min(int((x + radius) / CELL_M) + 2, TILE))
        rows = slice(max(int((y - radius) / CELL_M), 0), min(int((y + radius) / CELL_M) + 2, TILE))
        post_x, post_y = np.meshgrid(post[columns], post[rows])
        inside = 1 - ((post_x - x) ** 2 + (post_y - y) ** 2) / radius ** 2
        top = world.datum + UNITS_PER_M * (base + height * np.sqrt(np.maximum(inside, 0.0)))
        top = np.clip(np.rint(top), 0, ELEVATION_MAX)
        block = world.tile[rows, columns]
        world.tile[rows, columns] = np.where(inside > 0, np.maximum(block, top), block)


def hidden_by_rock(world, origin, cell_x, cell_y):
    """Cells whose centre is hidden from the head at mid-frame by a planted rock."""
    ground = np.stack([(cell_x + 0.5 + origin[0]) * CELL_M,
                       (cell_y + 0.5 + origin[1]) * CELL_M], axis=1)
    ground = np.column_stack([ground, world.surface.at(ground[:, 0], ground[:, 1])])
    direction = world.trajectory.position(0.5) - ground
    direction /= np.linalg.norm(direction, axis=1)[:, None]
    hidden = np.zeros(len(ground), dtype=bool)
    for x, y, base, radius, height in world.rocks:
        axes = np.array([radius, radius, height])
        start = (ground - np.array([x, y, base])) / axes
        step = direction / axes
        a = (step * step).sum(axis=1)
        b = 2 * (start * step).sum(axis=1)
        c = (start * start).sum(axis=1) - 1
        disc = b * b - 4 * a * c
        root = np.sqrt(np.maximum(disc, 0.0))
        for distance in ((-b - root) / (2 * a), (-b + root) / (2 * a)):
            z = ground[:, 2] + distance * direction[:, 2]
            hidden |= (disc >= 0) & (distance > 0) & (z >= base)
    return hidden


def true_height(world, x, y):
    """Ground and rock tops in metres at tile positions in metres."""
    height = world.surface.at(x, y)
    for rock_x, rock_y, base, radius, rock in world.rocks:
        inside = 1 - ((x - rock_x) ** 2 + (y - rock_y) ** 2) / radius ** 2
        height = np.where(inside > 0, np.maximum(height, base + rock * np.sqrt(np.maximum(inside, 0.0))),
                          height)
    return height


def _cell_spread(cell, fraction):
    """Median over template cells of the spread of return positions inside the cell."""
    row, column = np.divmod(cell, GRID)
    inside = (row >= 32) & (row < 96) & (column >= 32) & (column < 96)
    cell, fraction = cell[inside], fraction[inside]
    count = np.bincount(cell, minlength=GRID * GRID)
    used = count >= 2
    mean = np.bincount(cell, weights=fraction, minlength=GRID * GRID)[used] / count[used]
    square = np.bincount(cell, weights=fraction ** 2, minlength=GRID * GRID)[used] / count[used]
    return float(np.median(np.sqrt(np.maximum(square - mean ** 2, 0.0))))


def reference_fixes(world, origin, window, valid):
    """Fixes of the frame's returns at their exact positions and of evenly filled cells."""
    window_x, window_y = (int(value) for value in window)

    # returns of the frame at their exact positions
    # The ranges carry the scene's noise, so only the engine's fixed-point
    # transform is taken out.
    cells, elevations, fraction_x, fraction_y = [], [], [], []
    for lane in world.lanes:
        tau = lane["record_tau"]
        inside = (tau >= world.tau_origin) & (tau < world.tau_origin + world.period)
        position, direction, scale = world.trajectory.rays(
            world.frames_of(tau[inside]), lane["tangent_x"][inside], lane["tangent_y"][inside])
        hit = position + (lane["depth"][inside] / UNITS_PER_M / scale)[:, None] * direction
        cell_x = np.floor(hit[:, 0] / CELL_M - origin[0]).astype(np.int64)
        cell_y = np.floor(hit[:, 1] / CELL_M - origin[1]).astype(np.int64)
        elevation = np.floor(hit[:, 2] * UNITS_PER_M + world.datum + world.datum_bias)
        kept = ((cell_x >= 0) & (cell_x < GRID) & (cell_y >= 0) & (cell_y < GRID)
                & (elevation >= 0) & (elevation <= ELEVATION_MAX))
        cells.append(cell_y[kept] * GRID + cell_x[kept])
        elevations.append(elevation[kept])
        fraction_x.append((hit[kept, 0] / CELL_M - origin[0]) % 1)
        fraction_y.append((hit[kept, 1] / CELL_M - origin[1]) % 1)
    cells = np.concatenate(cells)
    count, total = grid.accumulate(cells, np.concatenate(elevations).astype(np.int64))
    exact_valid, _, exact = grid.finish(count, total)
    exact_fix = correlator.position_fix(exact_valid, exact, world.tile, window_x, window_y)
    spread_x = _cell_spread(cells, np.concatenate(fraction_x))
    spread_y = _cell_spread(cells, np.concatenate(fraction_y))

    # every valid cell the mean of 8 by 8 points of the true surface
    points = (np.arange(GRID * 8) + 0.5) / 8
    x, y = np.meshgrid((points + origin[0]) * CELL_M, (points + origin[1]) * CELL_M)
    mean = true_height(world, x, y).reshape(GRID, 8, GRID, 8).mean(axis=(1, 3))
    filled = np.rint(mean * UNITS_PER_M + world.datum + world.datum_bias).astype(np.uint16)
    filled_fix = correlator.position_fix(valid, filled, world.tile, window_x, window_y)
    return exact_fix, filled_fix, spread_x, spread_y


def chain_scene(entry, options):
    start = time.perf_counter()
    seed = entry["seed"]
    description = chain_description(entry, options["frame_period"])
    world = scene_model.Scene(description)
    world.build()
    if not options["unmapped_rocks"]:
        map_rocks(world)
    case_dir = Path(options["work"]) / f"scene{seed}"
    case = world.write(case_dir)
    built = time.perf_counter()
    expected = chain.run(case_dir, write=True)
    done = time.perf_counter()

    frame = expected["frames"][0]
    truth = case["truth"]["frames"][0]
    origin = world.grids[0]["origin"]
    words = np.fromfile(case_dir / frame["grid"], dtype="<u4").reshape(GRID, GRID)
    shutil.rmtree(case_dir)

    # causes of the error
    valid = (words >> 17 & 1) == 1
    exact, filled, spread_x, spread_y = reference_fixes(world, origin, world.grids[0]["window"], valid)

    # empty template cells and their cause
    template = slice(32, 96)
    empty_y, empty_x = np.nonzero(~valid[template, template])
    hidden = hidden_by_rock(world, origin, empty_x + 32, empty_y + 32)
    rocks = np.array([(x, y) for x, y, *_ in world.rocks]).reshape(-1, 2) / CELL_M - origin
    in_template = ((rocks >= 32) & (rocks < 96)).all(axis=1)

    return dict(
        frame["fix"], seed=seed, window_x=frame["window_x"], window_y=frame["window_y"],
        true_x=truth["fix_x"] / 256, true_y=truth["fix_y"] / 256,
        returns=frame["returns_accepted"], empty_template_cells=int(empty_x.size),
        shadowed_template_cells=int(hidden.sum()), template_rocks=int(in_template.sum()),
        view_deg=description["trajectory"]["tilt_deg"][0],
        exact_error_x=exact["fix_x"] / 256 - origin[0],
        exact_error_y=exact["fix_y"] / 256 - origin[1],
        filled_error=math.hypot(filled["fix_x"] / 256 - origin[0], filled["fix_y"] / 256 - origin[1]),
        cell_spread_x=spread_x, cell_spread_y=spread_y,
        scene_s=built - start, fix_s=done - built)


SOURCES = dict(chain=chain_scene, analytic=analytic_scene)


def run_scene(entry, options):
    row = SOURCES[options["source"]](entry, options)
    row.update(scene=entry["scene"], speed_mps=entry["speed_mps"], heading_deg=entry["heading_deg"])
    row["error_x"] = row["fix_x"] / 256 - row["true_x"]
    row["error_y"] = row["fix_y"] / 256 - row["true_y"]
    row["error"] = math.hypot(row["error_x"], row["error_y"])
    row["passed"] = row["reason"] == correlator.FIX_VALID and row["error"] <= TOLERANCE
    if "exact_error_x" in row:
        row["exact_error"] = math.hypot(row["exact_error_x"], row["exact_error_y"])
    return row


COLUMNS = (
    ("scene", "d"), ("seed", "d"), ("speed_mps", ".3f"), ("heading_deg", ".2f"), ("window_x", "d"), ("window_y", "d"), ("true_x", ".4f"),
    ("true_y", ".4f"), ("fix_x", "d"), ("fix_y", "d"), ("error_x", ".4f"),
    ("error_y", ".4f"), ("error", ".4f"), ("passed", "d"), ("reason", "d"),
    ("flags", "d"), ("u0", "d"), ("v0", "d"), ("delta_u", "d"),
    ("delta_v", "d"), ("score", "d"), ("valid_cells", "d"),
    ("empty_template_cells", "d"), ("shadowed_template_cells", "d"),
    ("template_rocks", "d"), ("returns", "d"), ("view_deg", ".1f"),
    ("exact_error_x", ".4f"), ("exact_error_y", ".4f"), ("exact_error", ".4f"),
    ("filled_error", ".4f"), ("cell_spread_x", ".4f"), ("cell_spread_y", ".4f"))


def write_table(rows, path):
    columns = [(name, style) for name, style in COLUMNS if name in rows[0]]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow([name for name, _ in columns])
        for row in rows:
            writer.writerow([format(row[name], style) for name, style in columns])


def figures(rows):
    errors = np.array([row["error"] for row in rows if row["reason"] == 0])
    return dict(
        scenes=len(rows),
        fixes=len(errors),
        within=sum(row["passed"] for row in rows),
        median=float(np.median(errors)) if errors.size else math.nan,
        p95=float(np.percentile(errors, 95)) if errors.size else math.nan,
        worst=float(errors.max()) if errors.size else math.nan,
        bias_x=float(np.mean([row["error_x"] for row in rows if row["reason"] == 0])),
        bias_y=float(np.mean([row["error_y"] for row in rows if row["reason"] == 0])),
        spread_x=float(np.std([row["error_x"] for row in rows if row["reason"] == 0])),
        spread_y=float(np.std([row["error_y"] for row in rows if row["reason"] == 0])))


def source_text(source, unmapped_rocks):
    if source == "analytic":
        return ("Scenes come from the analytic terrain of paita_model.accuracy, binned "
                "by paita_model.grid and fixed by paita_model.correlator.")
    rocks = "lacks the planted rocks" if unmapped_rocks else "has the planted rocks raised into it"
    return ("Scenes come from paita_model.scene and their fixes from paita_model.chain, "
            f"one frame each. The DEM {rocks}.")


RULE = "=====================  ======  =====  ======  ======  =======  ======  ======  ======  ======  ======"


def write_summary(rows, path, command, wall_s, jobs, source, unmapped_rocks):
    shadowed = [row for row in rows if row["shadowed_template_cells"] > 0]
    clear = [row for row in rows if row["shadowed_template_cells"] == 0]
    required = math.ceil(REQUIRED_FRACTION * len(rows))
    total = figures(rows)
    lines = [
        "Accuracy run summary",
        "====================",
        "",
        f"Written with results.csv by ``{command}``.",
        source_text(source, unmapped_rocks),
        "",
        RULE,
        "Scenes                 count   fixes  within  median  95th     worst   mean x  mean y  "
        "sd x    sd y",
        RULE,
    ]
    slow = [row for row in rows if row["speed_mps"] < SPEED_MAX_MPS / 2]
    fast = [row for row in rows if row["speed_mps"] >= SPEED_MAX_MPS / 2]
    for name, group in (("all", rows), ("shadowed template", shadowed),
                        ("no shadowed cell", clear), (f"below {SPEED_MAX_MPS / 2:g} m/s", slow),
                        (f"{SPEED_MAX_MPS / 2:g} m/s and above", fast)):
        f = figures(group) if group else None
        if not f or not f["fixes"]:
            lines.append(f"{name:<21}  {len(group):>6}  {0:>5}")
            continue
        lines.append(
            f"{name:<21}  {f['scenes']:>6}  {f['fixes']:>5}  {f['within']:>6}  "
            f"{f['median']:>6.3f}  {f['p95']:>7.3f}  {f['worst']:>6.3f}  "
            f"{f['bias_x']:>+6.3f}  {f['bias_y']:>+6.3f}  {f['spread_x']:>6.3f}  {f['spread_y']:>6.3f}")
    lines += [
        RULE,
        "",
        "Mean and sd are the mean and the standard deviation of the signed error in each",
        "axis over the scenes with a fix.",
        "",
    ]
    if "exact_error" in rows[0]:
        lines += [
            "Each scene is fixed twice more: from the same returns at their exact positions",
            "(before the fixed-point transform), and with every valid cell set to the mean",
            "of the true surface over the cell (even sampling, no noise).",
            "",
            "=====================  ======  ======  =======  ======",
            "Grid                   within  median  95th     worst",
            "=====================  ======  ======  =======  ======",
        ]
        for name, key in (("engine", "error"), ("exact positions", "exact_error"),
                          ("filled cells", "filled_error")):
            errors = np.array([row[key] for row in rows])
            lines.append(
                f"{name:<21}  {int((errors <= TOLERANCE).sum()):>6}  {np.median(errors):>6.3f}  "
                f"{np.percentile(errors, 95):>7.3f}  {errors.max():>6.3f}")
        shift_x = np.mean([row["error_x"] - row["exact_error_x"] for row in rows])
        shift_y = np.mean([row["error_y"] - row["exact_error_y"] for row in rows])
        lines += [
            "=====================  ======  ======  =======  ======",
            "",
            f"The engine's fix minus the exact-position fix averages {shift_x:+.3f} cell in x",
            f"and {shift_y:+.3f} cell in y. Inside a template cell the return positions have",
            f"a median spread (standard deviation) of "
            f"{np.median([row['cell_spread_x'] for row in rows]):.3f} cell in x and "
            f"{np.median([row['cell_spread_y'] for row in rows]):.3f} cell in y,",
            f"against {1 / math.sqrt(12):.3f} for an evenly covered cell.",
            "",
        ]
    lines += [
        f"Errors are in cells. A fix is within when its Euclidean error is at most "
        f"{TOLERANCE} cell. The criterion needs {required} of {len(rows)}, and "
        f"{total['within']} are within, so it is "
        f"{'met' if total['within'] >= required else 'missed'}.",
        "",
        f"Wall time {wall_s:.1f} s with {jobs} processes. Mean per scene: "
        f"scene {np.mean([row['scene_s'] for row in rows]):.2f} s, "
        f"model {np.mean([row['fix_s'] for row in rows]):.2f} s.",
        "",
        "Misses:",
        "",
    ]
    misses = [row for row in rows if not row["passed"]]
    for row in misses:
        lines.append(
            f"* scene {row['scene']}, seed {row['seed']}, {row['speed_mps']:.1f} m/s: "
            f"error {row['error']:.4f} cell "
            f"({row['error_x']:+.4f}, {row['error_y']:+.4f}), reason {row['reason']}, "
            f"flags {row['flags']}, {row['shadowed_template_cells']} shadowed template cells")
    if not misses:
        lines.append("none")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total["within"] >= required


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m paita_model.accuracy")
    parser.add_argument("--scenes", type=int, default=SET_SCENES,
                        help="run the first N scenes of the set")
    parser.add_argument("--out", help="folder for results.csv and summary.rst")
    parser.add_argument("--set", default=SET_FILE, help="committed scene set")
    parser.add_argument("--write-set", metavar="PATH",
                        help="draw the scene set from the master seed into PATH and stop")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--source", choices=sorted(SOURCES), default="chain")
    parser.add_argument("--unmapped-rocks", action="store_true",
                        help="keep the scene generator's DEM, which lacks the planted rocks")
    parser.add_argument("--frame-period", type=int, default=FRAME_PERIOD,
                        help="frame period of chain scenes, in ticks")
    parser.add_argument("--work", default="build/accuracy/cases")
    args = parser.parse_args(argv)
    if args.write_set:
        write_set(args.write_set, draw_set())
        return 0
    if args.out is None:
        parser.error("--out is needed for a run")
    if not 1 <= args.scenes <= SET_SCENES:
        parser.error(f"--scenes must be 1 to {SET_SCENES}")
    entries = read_set(args.set)[:args.scenes]

    command = "python3 -m paita_model.accuracy " + " ".join(
        sys.argv[1:] if argv is None else argv)
    # one BLAS thread per worker, the worker processes give the parallelism
    for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ[name] = "1"
    context = multiprocessing.get_context("spawn")
    start = time.perf_counter()
    with ProcessPoolExecutor(max_workers=args.jobs, mp_context=context) as pool:
        options = dict(source=args.source, unmapped_rocks=args.unmapped_rocks,
                       frame_period=args.frame_period, work=args.work)
        rows = list(pool.map(functools.partial(run_scene, options=options), entries))
    wall_s = time.perf_counter() - start

    os.makedirs(args.out, exist_ok=True)
    write_table(rows, os.path.join(args.out, "results.csv"))
    met = write_summary(rows, os.path.join(args.out, "summary.rst"), command,
                        wall_s, args.jobs, args.source, args.unmapped_rocks)
    within = sum(row["passed"] for row in rows)
    print(f"{within} of {len(rows)} fixes within {TOLERANCE} cell, "
          f"criterion {'met' if met else 'missed'}, {wall_s:.1f} s")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
