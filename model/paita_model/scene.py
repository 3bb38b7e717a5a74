import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

from . import gate as gate_model
from . import geometry
from . import lanes as lanes_model
from . import line
from .geometry import MASK30

EPOCH = 1 << 14
TILE_SIZE = 1024
POSTING = 0.5
UNITS_PER_METRE = 64
GRID_METRES = 64.0
GRID_CELLS = 128
LANES = 6
SLOT_CLOCKS = 40
SLOT_SYMBOLS = 8
LANE_PHASE = (0, 3, 6, 1, 4, 7)
TICK_S = 6.25e-9
TANGENT_ONE = 8192
TANGENT_LIMIT = 8191
CELL_LIMIT = 4095
PEAK_LIMIT = CELL_LIMIT // 2
FAULTS = {"clock_loss", "silent", "bit_errors", "no_return", "marker_faults", "timestamps", "hot_cells"}

SLOT_IDLE = 0
SLOT_MARKER = 1
SLOT_RECORD = 2

# idle before a lost clock, so that no event is still in the receiver when it stops
IDLE_BEFORE_LOSS = 16 * SLOT_CLOCKS
# Idle after the clock returns, nine epochs of lane clocks. The lane domain is
# held for 873.8 to 887.5 us after the return, so the first marker after the
# idle must come later than that, with the margin that the model checks.
IDLE_AFTER_LOSS = 9 * 16384

DEFAULTS = dict(
    seed=1,
    frames=3,
    frame_period=1 << 19,
    head_time_start=0x0123_4000,
    origin_phase=5000,
    lane_rate=1.0,
    lane_clock_ppm=0.0,
    latency_ticks=[160, 1600],
    range_noise_m=0.0,
    scan={},
    registers={},
    timing=dict(finisher_pass_ns=400_000.0, lane_release_ns=65_536 * 1000.0 / 75.0,
                stream_to_template_ns=294_912.0, core_clock_mhz=112.5, peak_fit_clocks=2000),
)

TERRAIN_DEFAULTS = dict(datum=20000, slope_deg=[2.0, -1.0], relief_m=0.8, spectral_slope=3.0,
                        craters=40, crater_radius_m=[2.0, 30.0], rocks=20, rock_height_m=[0.3, 2.0],
                        template_rocks=0)

TRAJECTORY_DEFAULTS = dict(altitude_m=300.0, descent_mps=2.0, velocity_mps=[30.0, -10.0], attitude_deg=0.05,
                           attitude_period_frames=6.0, tilt_deg=[0.0, 0.0], yaw_deg=0.0,
                           mounting_deg=[0.4, -0.3, 0.7], nav_error_cells=[6.0, None], datum_bias_m=2.0)

# The head's raster: a sawtooth on each axis with a linear retrace, six
# detector rows stacked across the slow axis, one per lane. One slow period
# fits the shortest CI frame (2^18 ticks), and neither period is a whole
# number of slot times, so successive sweeps fall between the earlier ones.
SCAN_DEFAULTS = dict(pattern="raster", margin_cells=4.0, slow_ticks=245_763.7, fast_ticks=7_853.9,
                     slow_retrace=0.05, fast_retrace=0.1, rosette_ticks=[9_973.0, 13_331.0])


def merged(defaults, given):
    out = json.loads(json.dumps(defaults))
    out.update(given or {})
    return out


def sawtooth(phase, retrace):
    """-1 to 1 over the trace, back to -1 over the retrace fraction of each period."""
    phase = np.mod(phase, 1.0)
    trace = 1.0 - retrace
    return np.where(phase < trace, -1.0 + 2.0 * phase / trace, 1.0 - 2.0 * (phase - trace) / retrace)


# terrain

def make_terrain(settings, rng):
    """Terrain height in metres at the DEM posts, which sit at the sample centres."""
    n = TILE_SIZE
    coordinate = (np.arange(n) + 0.5) * POSTING
    x, y = np.meshgrid(coordinate, coordinate)
    centre = n * POSTING / 2
    slope_x, slope_y = (math.tan(math.radians(a)) for a in settings["slope_deg"])
    height = slope_x * (x - centre) + slope_y * (y - centre)

    # fractal relief from a power-law spectrum
    frequency_x = np.fft.fftfreq(n)
    frequency_y = np.fft.fftfreq(n)
    radius = np.hypot(*np.meshgrid(frequency_x, frequency_y))
    radius[0, 0] = 1.0
    amplitude = radius ** (-settings["spectral_slope"] / 2.0)
    amplitude[0, 0] = 0.0
    phase = rng.uniform(0, 2 * np.pi, (n, n))
    relief = np.real(np.fft.ifft2(amplitude * np.exp(1j * phase)))
    relief *= settings["relief_m"] / max(relief.std(), 1e-12)
    height += relief

    # craters, bowl with a raised rim
    low, high = settings["crater_radius_m"]
    for _ in range(int(settings["craters"])):
        crater_radius = math.exp(rng.uniform(math.log(low), math.log(high)))
        cx, cy = rng.uniform(0, n * POSTING, 2)
        depth = 0.18 * crater_radius
        rim = 0.04 * crater_radius
        reach = 4.0 * crater_radius
        i0, i1 = (int(np.clip(v / POSTING, 0, n)) for v in (cx - reach, cx + reach + POSTING))
        j0, j1 = (int(np.clip(v / POSTING, 0, n)) for v in (cy - reach, cy + reach + POSTING))
        rho = np.hypot(x[j0:j1, i0:i1] - cx, y[j0:j1, i0:i1] - cy) / crater_radius
        shape = np.where(rho <= 1.0, rim + (depth + rim) * (rho ** 2 - 1.0),
                         rim * np.exp(-3.0 * np.maximum(rho - 1.0, 0.0)))
        height[j0:j1, i0:i1] += np.where(rho < 4.0, shape, 0.0)
    return height


class Surface:
    """Bilinear terrain through the DEM posts, plus ellipsoidal rocks sitting on it."""

    def __init__(self, height):
        self.height = height
        self.rocks = np.zeros((0, 5))
        self.rock_map = None

    def at(self, x, y):
        u = np.clip(np.asarray(x) / POSTING - 0.5, 0, TILE_SIZE - 1.000001)
        v = np.clip(np.asarray(y) / POSTING - 0.5, 0, TILE_SIZE - 1.000001)
        i = np.floor(u).astype(np.int64)
        j = np.floor(v).astype(np.int64)
        fu = u - i
        fv = v - j
        h = self.height
        return (h[j, i] * (1 - fu) * (1 - fv) + h[j, i + 1] * fu * (1 - fv)
                + h[j + 1, i] * (1 - fu) * fv + h[j + 1, i + 1] * fu * fv)

    def plant(self, rocks, margin):
        """Rocks as rows (x, y, base z, radius, height); `margin` widens their lookup footprint."""
        self.rocks = np.asarray(rocks, dtype=float).reshape(-1, 5)
        cells = TILE_SIZE * 2
        self.rock_map = np.full((cells, cells), -1, dtype=np.int32)
        for n, (x, y, _, radius, height) in enumerate(self.rocks):
            reach = radius + height * margin + 0.5
            i0 = max(int((x - reach) / 0.25), 0)
            i1 = min(int((x + reach) / 0.25) + 1, cells)
            j0 = max(int((y - reach) / 0.25), 0)
            j1 = min(int((y + reach) / 0.25) + 1, cells)
            gx, gy = np.meshgrid((np.arange(i0, i1) + 0.5) * 0.25, (np.arange(j0, j1) + 0.5) * 0.25)
            near = np.hypot(gx - x, gy - y) <= reach
            block = self.rock_map[j0:j1, i0:i1]
            if np.any(block[near] >= 0):
                raise ValueError("planted rocks overlap")
            block[near] = n

    def cast(self, origin, direction, low, high):
        """Distance along unit rays to the first surface hit."""
        dz = direction[:, 2]
        near = (origin[:, 2] - high) / -dz
        far = (origin[:, 2] - low) / -dz
        for _ in range(32):
            middle = 0.5 * (near + far)
            point = origin + middle[:, None] * direction
            above = point[:, 2] > self.at(point[:, 0], point[:, 1])
            near = np.where(above, middle, near)
            far = np.where(above, far, middle)
        distance = 0.5 * (near + far)
        if self.rocks.shape[0] == 0:
            return distance

        # rocks near the ground hit
        point = origin + distance[:, None] * direction
        i = np.clip((point[:, 0] / 0.25).astype(np.int64), 0, self.rock_map.shape[1] - 1)
        j = np.clip((point[:, 1] / 0.25).astype(np.int64), 0, self.rock_map.shape[0] - 1)
        rock = self.rock_map[j, i]
        hit = np.flatnonzero(rock >= 0)
        if hit.size:
            r = self.rocks[rock[hit]]
            axes = np.stack([r[:, 3], r[:, 3], r[:, 4]], axis=1)
            centre = r[:, 0:3]
            q = (origin[hit] - centre) / axes
            e = direction[hit] / axes
            a = np.einsum("ij,ij->i", e, e)
            b = 2.0 * np.einsum("ij,ij->i", q, e)
            c = np.einsum("ij,ij->i", q, q) - 1.0
            disc = b * b - 4 * a * c
            ok = disc >= 0
            entry = (-b - np.sqrt(np.where(ok, disc, 0.0))) / (2 * a)
            z = origin[hit, 2] + entry * direction[hit, 2]
            ok &= (entry > 0) & (z >= centre[:, 2]) & (entry < distance[hit])
            distance[hit[ok]] = entry[ok]
        return distance


# trajectory

def rotation(roll, pitch, yaw):
    cr, sr = np.cos(roll), np.sin(roll)
    cp, sp = np.cos(pitch), np.sin(pitch)
    cy, sy = np.cos(yaw), np.sin(yaw)
    n = np.broadcast(roll, pitch, yaw).shape
    out = np.zeros(n + (3, 3))
    out[..., 0, 0] = cy * cp
    out[..., 0, 1] = cy * sp * sr - sy * cr
    out[..., 0, 2] = cy * sp * cr + sy * sr
    out[..., 1, 0] = sy * cp
    out[..., 1, 1] = sy * sp * sr + cy * cr
    out[..., 1, 2] = sy * sp * cr - cy * sr
    out[..., 2, 0] = -sp
    out[..., 2, 1] = cp * sr
    out[..., 2, 2] = cp * cr
    return out


def velocity(settings):
    vx, vy = settings["velocity_mps"]
    return np.array([vx, vy, -settings["descent_mps"]], dtype=float)


class Trajectory:
    """Head pose in tile metres as a function of frames elapsed since frame 0 starts.

    The rotation takes the head frame (z along the boresight) to the tile
    frame, with the head's mounting folded in.
    """

    def __init__(self, settings, start_xy, ground_z, frame_s, rng):
        self.start = np.array([start_xy[0], start_xy[1], ground_z + settings["altitude_m"]])
        self.sweep = velocity(settings) * frame_s
        self.amplitude = math.radians(settings["attitude_deg"])
        self.period = settings["attitude_period_frames"]
        self.tilt = [math.radians(a) for a in settings["tilt_deg"]]
        self.yaw = math.radians(settings["yaw_deg"])
        self.phase = rng.uniform(0, 2 * np.pi, 3)

        # boresight down, then the mounting error
        down = np.diag([1.0, -1.0, -1.0])
        self.mounting = down @ rotation(*(math.radians(a) for a in settings["mounting_deg"]))

    def position(self, frames):
        frames = np.asarray(frames, dtype=float)
        return self.start + frames[..., None] * self.sweep

    def rotation(self, frames):
        frames = np.asarray(frames, dtype=float)
        wave = 2 * np.pi * frames / self.period
        roll = self.tilt[1] + self.amplitude * np.sin(wave + self.phase[0])
        pitch = self.tilt[0] + self.amplitude * np.sin(wave + self.phase[1])
        yaw = self.yaw + self.amplitude * np.sin(wave + self.phase[2])
        return rotation(roll, pitch, yaw) @ self.mounting

    def rays(self, frames, tangent_x, tangent_y):
        """Origins, unit directions in the tile frame, and depth per unit of distance."""
        head = np.stack([np.asarray(tangent_x, dtype=float) / TANGENT_ONE,
                         np.asarray(tangent_y, dtype=float) / TANGENT_ONE,
                         np.ones(np.shape(tangent_x))], axis=-1)
        length = np.linalg.norm(head, axis=-1)
        direction = np.einsum("nij,nj->ni", self.rotation(frames), head / length[:, None])
        return self.position(frames), direction, 1.0 / length


# time

class Clock:
    """Scene ticks (the head clock, running through lost-clock gaps) against counted lane clocks."""

    def __init__(self, head_start):
        self.head_start = head_start
        self.losses = []

    def add_loss(self, clock, ticks, restart):
        self.losses.append(dict(clock=clock, ticks=ticks, restart=restart))

    def tau(self, clock):
        clock = np.asarray(clock, dtype=np.int64)
        tau = clock.copy()
        for loss in self.losses:
            tau = tau + np.where(clock >= loss["clock"], loss["ticks"], 0)
        return tau

    def clock(self, tau):
        """Lane clock of a scene tick; a tick inside a gap maps to the first clock after it."""
        tau = np.asarray(tau, dtype=np.int64)
        clock = tau.copy()
        shift = 0
        for loss in self.losses:
            start = loss["clock"] + shift
            clock = np.where(tau >= start + loss["ticks"], clock - loss["ticks"],
                             np.where(tau >= start, loss["clock"], clock))
            shift += loss["ticks"]
        return clock

    def head(self, tau):
        """Unwrapped head time of scene ticks."""
        tau = np.asarray(tau, dtype=np.int64)
        head = self.head_start + tau
        shift = 0
        for loss in self.losses:
            resume = loss["clock"] + shift + loss["ticks"]
            if loss["restart"] is not None:
                head = np.where(tau >= resume, loss["restart"] + (tau - resume), head)
            shift += loss["ticks"]
        return head

    def tau_of_head(self, head, after=None):
        """Scene tick of an unwrapped head time, in the counter run that starts at `after`."""
        runs = [(0, self.head_start)]
        shift = 0
        for loss in self.losses:
            resume = loss["clock"] + shift + loss["ticks"]
            if loss["restart"] is not None:
                runs.append((resume, loss["restart"]))
            shift += loss["ticks"]
        tau0, head0 = runs[0]
        for tau_start, head_start in runs:
            if after is None or tau_start <= after:
                tau0, head0 = tau_start, head_start
        return tau0 + (np.asarray(head, dtype=np.int64) - head0)


class Scene:
    def __init__(self, description):
        self.description = description
        self.settings = merged(DEFAULTS, {k: v for k, v in description.items()
                                          if k not in ("terrain", "trajectory", "faults", "commits",
                                                       "writes", "timing", "scan")})
        self.settings["timing"] = merged(DEFAULTS["timing"], description.get("timing"))
        self.scan_settings = merged(SCAN_DEFAULTS, description.get("scan"))
        self.terrain_settings = merged(TERRAIN_DEFAULTS, description.get("terrain"))
        self.trajectory_settings = merged(TRAJECTORY_DEFAULTS, description.get("trajectory"))
        self.faults = description.get("faults", {})
        unknown = set(self.faults) - FAULTS
        if unknown:
            raise ValueError(f"unknown fault kinds {sorted(unknown)}")
        self.rng = np.random.default_rng(int(self.settings["seed"]))
        self.period = int(self.settings["frame_period"])
        if self.period < (1 << 18) or self.period >= (1 << 29):
            raise ValueError("frame period outside 2^18 to 2^29 ticks")
        self.frames = int(self.settings["frames"])
        ppm = float(self.settings["lane_clock_ppm"])
        self.period_ns = gate_model.LANE_PERIOD_NS / (1.0 + ppm * 1e-6)
        self.clock = Clock(int(self.settings["head_time_start"]))
        self.resolved_markers = []

    # layout

    def at(self, where):
        """Scene tick of a [frame, fraction] position or a plain symbol index."""
        if isinstance(where, dict) and "symbol" in where:
            return int(self.clock.tau(5 * int(where["symbol"])))
        frame, fraction = where
        return self.tau_origin + int(round((frame + fraction) * self.period))

    def layout(self):
        head_start = self.clock.head_start
        self.lead_clocks = EPOCH
        first_epoch = -(-(head_start + self.lead_clocks) // EPOCH)
        self.origin = (first_epoch + 6) * EPOCH + int(self.settings["origin_phase"])
        self.tau_origin = self.origin - head_start

        # lost clocks move to a quiet place between markers
        self.losses = []
        for loss in self.faults.get("clock_loss", []):
            tau = self.at(loss["at"])
            clock = int(self.clock.clock(tau))
            symbol = -(-clock // 5)
            while True:
                tau_here = int(self.clock.tau(5 * symbol))
                head_here = int(self.clock.head(tau_here))
                phase = (head_here - IDLE_BEFORE_LOSS - 2 * SLOT_CLOCKS) % EPOCH
                if phase + IDLE_BEFORE_LOSS + 3 * SLOT_CLOCKS < EPOCH:
                    break
                symbol += 16
            ticks = int(round(float(loss["duration_ns"]) / self.period_ns))
            restart = loss.get("restart_time") if loss.get("head_restart") else None
            if restart is not None:
                restart = int(restart)
            self.clock.add_loss(5 * symbol, ticks, restart)
            self.losses.append(dict(symbol=symbol, duration_ns=ticks * self.period_ns,
                                    head_restart=restart is not None, restart_time=restart,
                                    ticks=ticks))

        self.tau_records_end = self.tau_origin + self.frames * self.period
        close_epoch = -(-(self.origin + self.frames * self.period + 2 * EPOCH) // EPOCH)
        self.tau_end = close_epoch * EPOCH + EPOCH + EPOCH // 2 - head_start
        self.symbols = int(self.clock.clock(self.tau_end)) // 5 + 1

    def idle_windows(self):
        """Lane-clock windows forced idle around lost clocks."""
        windows = []
        for loss in self.losses:
            clock = 5 * loss["symbol"]
            windows.append((clock - IDLE_BEFORE_LOSS, clock + IDLE_AFTER_LOSS))
        return windows

    # slots and returns

    def slots(self):
        rate = self.settings["lane_rate"]
        rates = rate if isinstance(rate, list) else [rate] * LANES
        latency_low, latency_high = self.settings["latency_ticks"]
        self.lanes = []
        for lane in range(LANES):
            phase = LANE_PHASE[lane]
            count = (self.symbols - phase) // SLOT_SYMBOLS
            start_symbol = phase + SLOT_SYMBOLS * np.arange(count, dtype=np.int64)
            clock = 5 * start_symbol
            tau = self.clock.tau(clock)
            head = self.clock.head(tau)
            epoch = head // EPOCH
            kind = np.full(count, SLOT_IDLE, dtype=np.int64)
            active = tau >= self.lead_clocks
            for low, high in self.idle_windows():
                active &= ~((clock >= low) & (clock < high))
            new_epoch = np.zeros(count, dtype=bool)
            new_epoch[1:] = epoch[1:] != epoch[:-1]
            markers = active & new_epoch
            kind[markers] = SLOT_MARKER
            # the head starts with a marker, and idles after the last frame
            first_marker = np.flatnonzero(markers)[0]
            records = active & ~markers & (np.arange(count) > first_marker) & (tau < self.tau_records_end)
            records &= self.rng.random(count) < rates[lane]
            kind[records] = SLOT_RECORD
            latency = self.rng.integers(latency_low, latency_high + 1, count)
            self.lanes.append(dict(start_symbol=start_symbol, clock=clock, tau=tau, head=head,
                                   epoch=epoch, kind=kind, latency=latency))

    def returns(self):
        """Per record: scene tick of the return and the raw fields."""
        for lane, info in enumerate(self.lanes):
            records = np.flatnonzero(info["kind"] == SLOT_RECORD)
            tau = info["tau"][records] - info["latency"][records]
            info["records"] = records
            info["record_tau"] = tau
            info["record_head"] = self.clock.head(tau)
            info["status"] = self.rng.integers(0, 1 << 3, records.size)
            info["depth"] = np.zeros(records.size, dtype=np.int64)

    def frames_of(self, tau):
        return (np.asarray(tau, dtype=float) - self.tau_origin) / self.period

    # terrain, trajectory and truth

    def world(self):
        settings = self.terrain_settings
        metres = make_terrain(settings, self.rng)
        self.datum = int(settings["datum"])
        self.tile = np.clip(np.round(self.datum + metres * UNITS_PER_METRE), 0, 0xFFFF).astype(np.uint16)
        self.surface = Surface(metres)
        trajectory = self.trajectory_settings

        # start so that the whole track stays inside the tile
        frame_s = self.period * TICK_S
        span = velocity(trajectory)[:2] * frame_s * (self.frames + 2)
        centre = TILE_SIZE * POSTING / 2
        start_xy = np.array([centre, centre]) - span / 2 + self.rng.uniform(-20, 20, 2)
        ground = float(self.surface.at(start_xy[0], start_xy[1]))
        self.trajectory = Trajectory(trajectory, start_xy, ground, frame_s, self.rng)

        # rocks along the track, and larger ones inside the template of every frame
        rocks = []
        low, high = settings["rock_height_m"]
        centres = []
        for _ in range(int(settings["rocks"])):
            f = self.rng.uniform(0, self.frames)
            point = self.boresight_ground(f) + np.append(self.rng.uniform(-34, 34, 2), 0)
            centres.append(point[:2])
        for frame in range(self.frames):
            for _ in range(int(settings["template_rocks"])):
                point = self.boresight_ground(frame + 0.5) + np.append(self.rng.uniform(-14, 14, 2), 0)
                centres.append(point[:2])
        margin = 0.8
        for n, (x, y) in enumerate(centres):
            big = n >= int(settings["rocks"])
            height = self.rng.uniform(max(low, 1.2), high) if big else self.rng.uniform(low, high)
            radius = height * self.rng.uniform(0.8, 1.4)
            reach = radius + height * margin + 0.5
            if any(math.hypot(x - r[0], y - r[1]) < reach + r[3] + r[4] * margin + 0.5 + 0.5 for r in rocks):
                continue
            rocks.append((x, y, float(self.surface.at(x, y)), radius, height))
        self.surface.plant(rocks, margin)
        self.rocks = rocks

        self.low = float(metres.min()) - 1.0
        self.high = float(metres.max()) + max(high, 0.0) + 1.0

        # grid origins, the truth of every fix
        bias = trajectory["datum_bias_m"] * self.rng.uniform(-1, 1)
        self.datum_bias = int(round(bias * UNITS_PER_METRE))
        self.grids = []
        nav_x, nav_y = trajectory["nav_error_cells"]
        if nav_y is None:
            extent = int(self.settings["registers"].get("SEARCH_EXTENT", 193))
            nav_y = max(0.0, (extent - 1) // 2 - 1.6)
        for frame in range(self.frames + 2):
            centre_point = self.boresight_ground(frame + 0.5)
            origin = np.floor(centre_point[:2] / POSTING - 64) + self.rng.uniform(0, 1, 2)
            estimate = origin + np.array([self.rng.uniform(-nav_x, nav_x), self.rng.uniform(-nav_y, nav_y)])
            window = np.clip(np.round(estimate).astype(np.int64) - 64, 0, TILE_SIZE - 256)
            self.grids.append(dict(origin=origin, window=window))

    def boresight_ground(self, frames):
        position = self.trajectory.position(frames)
        direction = self.trajectory.rotation(frames) @ np.array([0.0, 0.0, 1.0])
        ground = position[:2] + direction[:2] * (self.trajectory_settings["altitude_m"] / -direction[2])
        for _ in range(4):
            z = float(self.surface.at(ground[0], ground[1]))
            ground = position[:2] + direction[:2] * ((position[2] - z) / -direction[2])
        return np.array([ground[0], ground[1], float(self.surface.at(ground[0], ground[1]))])


    # head scan

    def scan_field(self):
        """Tangent box that sees the grid and its margin from the head at mid-scene."""
        middle = self.frames / 2.0
        position = self.trajectory.position(middle)
        turn = self.trajectory.rotation(middle)
        ground = self.boresight_ground(middle)
        half = (GRID_METRES / 2 + float(self.scan_settings["margin_cells"]) * POSTING)
        corners = np.array([[ground[0] + sx * half, ground[1] + sy * half, ground[2]]
                            for sx in (-1, 1) for sy in (-1, 1)])
        head = (corners - position) @ turn
        if np.any(head[:, 2] <= 0):
            raise ValueError("grid corner behind the head")
        tangent = head[:, :2] / head[:, 2:3] * TANGENT_ONE
        low = tangent.min(axis=0)
        high = tangent.max(axis=0)
        if np.any(low < -TANGENT_ONE) or np.any(high > TANGENT_LIMIT):
            raise ValueError(f"the grid needs tangents from {low.round().tolist()} to {high.round().tolist()}, "
                             "beyond the head's 45 degrees")
        return low, high

    def scan(self):
        """Tangents of every record from the head's scan, a continuous function of head time."""
        settings = self.scan_settings
        low, high = self.scan_field()
        self.field = (low, high)
        centre = (low + high) / 2
        half = (high - low) / 2
        for lane, info in enumerate(self.lanes):
            # The head fires on the slot clock and its scan clock stops for the
            # marker slot of each epoch, so the positions stay a lattice without
            # holes whatever the latency of each record.
            markers = np.cumsum(info["kind"] == SLOT_MARKER)[info["records"]]
            tau = (info["tau"][info["records"]] - SLOT_CLOCKS * markers).astype(float)
            if settings["pattern"] == "raster":
                fast = sawtooth(tau / settings["fast_ticks"], settings["fast_retrace"])
                slow = sawtooth(tau / settings["slow_ticks"], settings["slow_retrace"])

                # detector rows share each fast line between them
                advance = 2 * half[1] * settings["fast_ticks"] / (
                    settings["slow_ticks"] * (1.0 - settings["slow_retrace"]))
                row = (lane - (LANES - 1) / 2) * advance / LANES
                tangent_x = centre[0] + half[0] * fast
                tangent_y = centre[1] + half[1] * slow + row
            elif settings["pattern"] == "rosette":
                first, second = (2 * np.pi * tau / t for t in settings["rosette_ticks"])
                turn = 2 * np.pi * lane / LANES
                u = (np.cos(first) + np.cos(second)) / 2
                v = (np.sin(first) - np.sin(second)) / 2
                radius = float(np.max(half))
                tangent_x = centre[0] + radius * (u * math.cos(turn) - v * math.sin(turn))
                tangent_y = centre[1] + radius * (u * math.sin(turn) + v * math.cos(turn))
            else:
                raise ValueError(f"unknown scan pattern {settings['pattern']}")
            info["tangent_x"] = np.clip(np.round(tangent_x), -TANGENT_ONE, TANGENT_LIMIT).astype(np.int64)
            info["tangent_y"] = np.clip(np.round(tangent_y), -TANGENT_ONE, TANGENT_LIMIT).astype(np.int64)

    def expected_counts(self):
        """Returns per grid cell of every frame, on level ground at the boresight's height."""
        counts = []
        for frame in range(self.frames):
            low = self.tau_origin + frame * self.period
            origin = self.grids[frame]["origin"] * POSTING
            level = self.boresight_ground(frame + 0.5)[2]
            count = np.zeros(GRID_CELLS * GRID_CELLS, dtype=np.int64)
            for info in self.lanes:
                inside = np.flatnonzero((info["record_tau"] >= low) & (info["record_tau"] < low + self.period))
                for start in range(0, inside.size, 1 << 18):
                    part = inside[start:start + (1 << 18)]
                    position, direction, _ = self.trajectory.rays(
                        self.frames_of(info["record_tau"][part]), info["tangent_x"][part],
                        info["tangent_y"][part])
                    distance = (level - position[:, 2]) / direction[:, 2]
                    hit = position + distance[:, None] * direction
                    cell = np.floor((hit[:, :2] - origin) / POSTING).astype(np.int64)
                    on = ((cell >= 0) & (cell < GRID_CELLS)).all(axis=1)
                    count += np.bincount(cell[on, 1] * GRID_CELLS + cell[on, 0], minlength=count.size)
            counts.append(count)
        return counts

    def check_peak(self):
        """Refuse a scan that puts more than half the cell limit in a cell."""
        self.peak_counts = [int(count.max()) for count in self.expected_counts()]
        worst = max(self.peak_counts)
        if worst > PEAK_LIMIT:
            frame = self.peak_counts.index(worst)
            raise ValueError(f"scan puts {worst} returns in a cell of frame {frame}, above {PEAK_LIMIT}, "
                             f"half the count limit of {CELL_LIMIT}")

    def cast(self):
        # the bisection finds the first hit only while no slope along a ray is steeper than the ray
        steepest = max(float(np.max(np.abs(np.diff(self.surface.height, axis=a)))) / POSTING for a in (0, 1))
        widest = 0.0
        for info in self.lanes:
            sample = slice(None, None, 997)
            _, direction, _ = self.trajectory.rays(self.frames_of(info["record_tau"][sample]),
                                                   info["tangent_x"][sample], info["tangent_y"][sample])
            widest = max(widest, float(np.max(np.hypot(direction[:, 0], direction[:, 1]) / -direction[:, 2])))
        if steepest * widest >= 0.9:
            raise ValueError(f"terrain slope {steepest:.2f} too steep for rays {widest:.2f} off vertical")

        for info in self.lanes:
            info["depth"] = self.depths(info, np.arange(info["record_tau"].size))

    def depths(self, info, records):
        """Depth along the boresight of the first hit, with range noise along the ray."""
        noise = float(self.settings["range_noise_m"])
        depth = np.zeros(records.size)
        chunk = 1 << 18
        for low in range(0, records.size, chunk):
            part = records[low:low + chunk]
            origin, direction, scale = self.trajectory.rays(
                self.frames_of(info["record_tau"][part]), info["tangent_x"][part], info["tangent_y"][part])
            distance = self.surface.cast(origin, direction, self.low, self.high)
            if noise > 0:
                distance += self.rng.normal(0.0, noise, distance.size)
            depth[low:low + chunk] = distance * scale
        return np.clip(np.round(depth * UNITS_PER_METRE), 1, (1 << 17) - 1).astype(np.int64)

    # faults at byte level

    def no_return(self):
        for entry in self.faults.get("no_return", []):
            low = self.at([entry["frame"], 0.0])
            high = self.at([entry["frame"], 1.0])
            for info in self.lanes:
                inside = (info["record_tau"] >= low) & (info["record_tau"] < high)
                info["depth"][inside] = 0

    def hot_cells(self):
        """Extra records aimed at chosen cells, so that each holds exactly `total` returns in its frame.

        The head must hover without attitude motion, so one tangent pair stays
        on one ground point for the whole frame.
        """
        entries = self.faults.get("hot_cells", [])
        if not entries:
            return
        trajectory = self.trajectory_settings
        if np.any(velocity(trajectory) != 0) or trajectory["attitude_deg"] != 0:
            raise ValueError("hot cells need a hovering head without attitude motion")
        if self.losses:
            raise ValueError("hot cells need an engine time offset of zero")
        self.resolved_hot = []
        for frame in sorted({int(e["frame"]) for e in entries}):
            mine = [e for e in entries if int(e["frame"]) == frame]
            table = geometry.PoseTable.from_dict(self.pose_table(frame, 0))
            low = self.at([frame, 0.0])
            high = self.at([frame, 1.0])
            position = self.trajectory.position(frame + 0.5)
            turn = self.trajectory.rotation(frame + 0.5)
            origin = self.grids[frame]["origin"] * POSTING

            # model cell of every record of the frame
            cells = []
            for info in self.lanes:
                reason, cell, _ = geometry.transform(table, info["record_head"] & MASK30, info["depth"],
                                                     info["tangent_x"], info["tangent_y"])
                inside = (info["record_tau"] >= low) & (info["record_tau"] < high)
                cells.append(np.where(inside & (reason == geometry.ACCEPTED), cell, -1))
            targets = [int(e["cell"][1]) * GRID_CELLS + int(e["cell"][0]) for e in mine]

            # free records in the middle of the frame
            candidates = []
            for lane, info in enumerate(self.lanes):
                middle = (info["record_tau"] >= self.at([frame, 0.1])) & (info["record_tau"] < self.at([frame, 0.9]))
                free = np.flatnonzero(middle & ~np.isin(cells[lane], targets) & (info["depth"] > 0))
                candidates += [(lane, n) for n in free]
            order = self.rng.permutation(len(candidates))
            taken = 0

            for entry, target in zip(mine, targets):
                regular = sum(int(np.count_nonzero(c == target)) for c in cells)
                needed = int(entry["total"]) - regular
                if needed < 0:
                    raise ValueError(f"cell {entry['cell']} already has {regular} returns in frame {frame}")
                if taken + needed > len(candidates):
                    raise ValueError(f"frame {frame} too short for its hot cells")

                # one tangent pair on the cell centre
                point = np.array([origin[0] + (int(entry["cell"][0]) + 0.5) * POSTING,
                                  origin[1] + (int(entry["cell"][1]) + 0.5) * POSTING, 0.0])
                point[2] = float(self.surface.at(point[0], point[1]))
                head = (point - position) @ turn
                pair = np.round(head[:2] / head[2] * TANGENT_ONE).astype(np.int64)

                picked = [candidates[k] for k in order[taken:taken + needed]]
                taken += needed
                for lane in range(LANES):
                    records = np.array([n for l, n in picked if l == lane], dtype=np.int64)
                    if records.size == 0:
                        continue
                    info = self.lanes[lane]
                    info["tangent_x"][records] = pair[0]
                    info["tangent_y"][records] = pair[1]
                    info["depth"][records] = self.depths(info, records)
                    reason, cell, _ = geometry.transform(table, info["record_head"][records] & MASK30,
                                                         info["depth"][records], info["tangent_x"][records],
                                                         info["tangent_y"][records])
                    if np.any((reason != geometry.ACCEPTED) | (cell != target)):
                        raise ValueError(f"tangents {pair.tolist()} miss cell {entry['cell']} in frame {frame}")
                    cells[lane][records] = target
                self.resolved_hot.append(dict(frame=frame, cell=[int(c) for c in entry["cell"]],
                                              total=int(entry["total"]), regular=regular, added=needed,
                                              tangent_x=int(pair[0]), tangent_y=int(pair[1])))

    def marker_corruptions(self, lane):
        """Corrupted copies and CRCs, as {slot index: (copy A, copy B, copy C, CRC)}."""
        out = {}
        info = self.lanes[lane]
        markers = np.flatnonzero(info["kind"] == SLOT_MARKER)
        for entry in self.faults.get("marker_faults", []):
            if int(entry["lane"]) != lane:
                continue
            tau = self.at(entry["at"])
            slot = markers[np.searchsorted(info["tau"][markers], tau)]
            epoch = int(info["epoch"][slot]) & 0xFFFF
            copies = [epoch, epoch, epoch]
            if "jump" in entry:
                copies = [(epoch + int(entry["jump"])) & 0xFFFF] * 3
            for n, name in enumerate(("copy_a", "copy_b", "copy_c")):
                if name in entry:
                    copies[n] = epoch ^ int(entry[name], 0) if isinstance(entry[name], str) else int(entry[name])
            crc = line.crc8(copies[0] if "jump" in entry else epoch)
            if "crc" in entry:
                value = entry["crc"]
                if value in ("copy_a", "copy_b", "copy_c"):
                    crc = line.crc8(copies[("copy_a", "copy_b", "copy_c").index(value)])
                else:
                    crc ^= int(value, 0)
            out[int(slot)] = (copies[0], copies[1], copies[2], crc)
            self.resolved_markers.append(dict(lane=lane, symbol=int(info["start_symbol"][slot]), epoch=epoch,
                                              copies=copies, crc=int(crc)))
        return out

    def timestamp_faults(self):
        """XOR a mask into, or add ticks to, the timestamp bits of `count` records sent from `at` plus
        `epochs` on, before coding, so that each stays a valid record with a wrong time."""
        self.resolved_timestamps = []
        for entry in self.faults.get("timestamps", []):
            lane = int(entry["lane"])
            info = self.lanes[lane]
            info.setdefault("timestamp", info["record_head"] & 0xFFFF)
            tau = self.at(entry["at"]) + int(round(float(entry.get("epochs", 0.0)) * EPOCH))
            slot_tau = info["tau"][info["records"]]
            first = int(np.searchsorted(slot_tau, tau))
            count = int(entry.get("count", 1))
            if first + count > slot_tau.size:
                raise ValueError(f"no record on lane {lane} for a timestamp fault at {entry['at']}")
            for n in range(first, first + count):
                sent = int(info["timestamp"][n])
                if "xor" in entry:
                    mask = int(entry["xor"], 0) if isinstance(entry["xor"], str) else int(entry["xor"])
                    sent ^= mask & 0xFFFF
                else:
                    sent = (sent + int(entry["add"])) & 0xFFFF
                if sent == int(info["timestamp"][n]):
                    raise ValueError(f"timestamp fault on lane {lane} leaves the timestamp unchanged")
                info["timestamp"][n] = sent
                self.resolved_timestamps.append(dict(
                    lane=lane, symbol=int(info["start_symbol"][info["records"][n]]), record=n,
                    head_time=int(info["record_head"][n]) & MASK30,
                    timestamp=int(info["record_head"][n]) & 0xFFFF, sent=sent))

    # line symbols

    def encode(self):
        self.codes = []
        for lane, info in enumerate(self.lanes):
            values = np.full(self.symbols, line.K28_5, dtype=np.uint8)
            control = np.ones(self.symbols, dtype=bool)
            offsets = np.arange(SLOT_SYMBOLS)

            markers = np.flatnonzero(info["kind"] == SLOT_MARKER)
            epochs = info["epoch"][markers] & 0xFFFF
            slot_values, slot_control = line.marker_slots(epochs)
            for slot, (a, b, c, crc) in self.marker_corruptions(lane).items():
                row = int(np.searchsorted(markers, slot))
                patched, _ = line.marker_slots([epochs[row]], [a], [b], [c], [crc])
                slot_values[row] = patched[0]
            where = info["start_symbol"][markers][:, None] + offsets[None, :]
            values[where] = slot_values
            control[where] = slot_control

            records = info["records"]
            timestamp = info.get("timestamp", info["record_head"] & 0xFFFF)
            words = line.record_word(timestamp, info["depth"], info["tangent_x"], info["tangent_y"],
                                     info["status"])
            info["words"] = words
            slot_values, slot_control = line.record_slots(words)
            where = info["start_symbol"][records][:, None] + offsets[None, :]
            values[where] = slot_values
            control[where] = slot_control

            codes, _ = line.encode(values, control)
            self.codes.append(codes)

    # faults at code level

    def code_faults(self):
        self.resolved_bit_errors = []
        for entry in self.faults.get("bit_errors", []):
            self.resolved_bit_errors.append(self.bit_error(entry))
        self.resolved_silent = []
        for entry in self.faults.get("silent", []):
            lane = int(entry["lane"])
            start = int(self.clock.clock(self.at(entry["from"]))) // 5
            stop = int(self.clock.clock(self.at(entry["to"]))) // 5
            self.codes[lane][start:stop] = line.SILENT_CODE
            self.resolved_silent.append(dict(lane=lane, symbol=start, symbols=stop - start,
                                             code=line.SILENT_CODE))

    def bit_error(self, entry):
        """Flip one bit in a record or marker slot; the target sets what the flipped code must be."""
        lane = int(entry["lane"])
        info = self.lanes[lane]
        codes = self.codes[lane]
        if "symbol" in entry:
            symbol, bit = int(entry["symbol"]), int(entry["bit"])
            code = int(codes[symbol])
            codes[symbol] = code ^ (1 << bit)
            return dict(lane=lane, symbol=symbol, bit=bit, code=code, flipped=int(codes[symbol]))
        target = entry.get("to", "violation")
        position = entry.get("position")
        tau = self.at(entry["at"])
        slot_kind = SLOT_MARKER if entry.get("slot") == "marker" else SLOT_RECORD
        records = np.flatnonzero(info["kind"] == slot_kind)
        first = int(np.searchsorted(info["tau"][records], tau))
        special = {"K28.5": line.single_bit_errors(line.K28_5), "K28.1": line.single_bit_errors(line.K28_1)}
        positions = [position] if position is not None else list(range(SLOT_SYMBOLS))
        for slot in records[first:]:
            base = int(info["start_symbol"][slot])
            for offset in positions:
                symbol = base + int(offset)
                code = int(codes[symbol])
                bits = range(10)
                if target in special:
                    if code not in special[target]:
                        continue
                    bits = [special[target][code]]
                for bit in bits:
                    flipped = code ^ (1 << bit)
                    kind = line.DECODE_CLASS[flipped]
                    wanted = {"K28.5": kind == line.IDLE, "K28.1": kind == line.MARKER,
                              "violation": kind == line.VIOLATION, "data": kind == line.DATA}[target]
                    if wanted and "timestamp_change" in entry:
                        shift = 8 * (1 - int(offset))
                        change = (int(line.DECODE_VALUE[flipped]) - int(line.DECODE_VALUE[code])) << shift
                        low_change, high_change = entry["timestamp_change"]
                        wanted = int(offset) in (0, 1) and low_change <= change <= high_change
                    if wanted:
                        codes[symbol] = flipped
                        return dict(lane=lane, symbol=symbol, bit=bit, code=code, flipped=flipped,
                                    to=target, slot_position=int(offset),
                                    slot="marker" if slot_kind == SLOT_MARKER else "record")
        raise ValueError(f"no symbol for a {target} bit error on lane {lane}")

    # host

    def pose_table(self, frame, offset, short=False, window_shift=(0, 0), frames=1):
        start = (self.origin + frame * self.period) & MASK30
        span = frames * self.period + 2 * EPOCH
        spacing = int(self.description.get("spacing_log2", 0)) or self.spacing(span)
        count = min(8, -(-span // (1 << spacing)) + 1)
        t0 = (start - EPOCH) & MASK30
        if short:
            spacing = max(14, int(math.log2(self.period)) - 1)
            count = 2
            t0 = start
        grid = self.grids[frame]
        origin_m = grid["origin"] * POSTING
        after = self.tau_origin + frame * self.period
        positions = []
        rotations = []
        for n in range(count):
            engine = t0 + n * (1 << spacing)
            head = engine - offset * EPOCH
            head_unwrapped = self.unwrap_head(head, after)
            tau = self.clock.tau_of_head(head_unwrapped, after=after)
            frames = self.frames_of(tau)
            position = self.trajectory.position(frames)
            turn = self.trajectory.rotation(frames)
            grid_position = np.array([(position[0] - origin_m[0]) * UNITS_PER_METRE,
                                      (position[1] - origin_m[1]) * UNITS_PER_METRE,
                                      (position[2] * UNITS_PER_METRE + self.datum + self.datum_bias)])
            positions.append(np.round(grid_position).astype(np.int64).tolist())
            rotations.append(np.round(turn * 65536).astype(np.int64).reshape(-1).tolist())
        window = grid["window"] + np.array(window_shift)
        return dict(t0=int(t0), spacing_log2=int(spacing), count=int(count), tile=0,
                    window_x=int(window[0]), window_y=int(window[1]), T=positions, R=rotations)

    def unwrap_head(self, head, after):
        reference = int(self.clock.head(after))
        return reference + ((head - reference + (1 << 29)) & MASK30) - (1 << 29)

    def spacing(self, span=None):
        span = span or self.period + 2 * EPOCH
        spacing = 14
        while 7 * (1 << spacing) < span:
            spacing += 1
        if spacing > 24:
            raise ValueError("frame period too long for eight pose samples")
        return spacing

    def symbol_at(self, tau):
        return int(-(-int(self.clock.clock(tau)) // 5))

    def action_time(self, tau):
        """Symbol and delay in ns at which the host acts at scene tick `tau`."""
        shift = 0
        for loss in self.losses:
            start = 5 * loss["symbol"] + shift
            if start <= tau < start + loss["ticks"]:
                symbol = loss["symbol"] - 1
                timeline = gate_model.Timeline(float(self.settings["lane_clock_ppm"]),
                                               [(l["symbol"], l["duration_ns"]) for l in self.losses])
                gap_start = timeline.symbol_ns(loss["symbol"]) - loss["duration_ns"]
                delay = gap_start + (tau - start) * self.period_ns - timeline.symbol_ns(symbol)
                return symbol, round(delay, 3)
            shift += loss["ticks"]
        return self.symbol_at(tau), 0.0

    def host_plan(self, offsets):
        """Setup and timed host actions; `offsets` gives the engine offset each frame will see."""
        registers = dict(FRAME_PERIOD=self.period, FRAME_ORIGIN=self.origin & MASK30, LANE_ENABLE=0x3F,
                         SEARCH_EXTENT=193, HAZARD_MIN_VALID=41, SLOPE_LIMIT=80, ROUGH_LIMIT=16,
                         FIX_MIN_VALID=2048)
        registers.update(self.settings["registers"])
        setup = [dict(action="write", register=name, value=int(value)) for name, value in registers.items()]
        setup.append(dict(action="tile", slot=0, file="tile0.u16"))
        actions = []
        modes = {int(c["frame"]): c["mode"] for c in self.description.get("commits", [])}

        def commit(frame, tau=None, table=None, **options):
            action = dict(action="pose_commit", frame=frame,
                          table=table or self.pose_table(frame, offsets.get(frame, 0), **options))
            if tau is None:
                setup.append(action)
            else:
                symbol, delay = self.action_time(tau)
                actions.append(dict(action, symbol=symbol, delay_ns=delay))

        def frame_tau(frame, fraction=0.0, epochs=0):
            return self.tau_origin + int(round((frame + fraction) * self.period)) + epochs * EPOCH

        paired = set()
        for frame in range(self.frames):
            if frame in paired:
                continue
            mode = modes.get(frame, "normal")
            regular = None if frame < 2 else frame_tau(frame - 1, 0.5)
            if mode == "normal":
                commit(frame, regular)
            elif mode == "late":
                commit(frame, frame_tau(frame, epochs=-2))
            elif mode == "early":
                commit(frame, None if frame < 3 else frame_tau(frame - 3, 0.5))
            elif mode == "race":
                commit(frame, frame_tau(frame - 2, epochs=-1))
            elif mode == "short":
                commit(frame, regular, short=True)
            elif mode == "twice":
                first = None if frame < 2 else frame_tau(frame - 1, 0.25)
                commit(frame, first, window_shift=(3, 0))
                commit(frame, frame_tau(frame - 1, 0.5) if frame >= 1 else None)
            elif mode == "pair":
                # one table spans this frame and the next, and is committed for each
                if frame + 1 >= self.frames or (frame + 1) in modes:
                    raise ValueError(f"a pair of commits from frame {frame} needs the next frame free")
                table = self.pose_table(frame, offsets.get(frame, 0), frames=2)
                commit(frame, regular, table=table)
                commit(frame + 1, regular, table=table)
                paired.add(frame + 1)
            elif mode != "missing":
                raise ValueError(f"unknown commit mode {mode}")
        for entry in self.description.get("writes", []):
            symbol, delay = self.action_time(self.at(entry["at"]))
            actions.append(dict(action="write", register=entry["register"], value=int(entry["value"]),
                                symbol=symbol, delay_ns=delay))
        actions.sort(key=lambda a: (a["symbol"], a["delay_ns"]))
        self.registers = registers
        return setup, actions

    # whole scene

    def build(self):
        self.layout()
        self.slots()
        self.returns()
        self.world()
        self.scan()
        self.check_peak()
        self.cast()
        self.no_return()
        self.hot_cells()
        self.timestamp_faults()
        self.encode()
        self.code_faults()
        offsets = self.engine_offsets()
        self.setup, self.actions = self.host_plan(offsets)

    def case(self, with_host=True):
        faults = dict(clock_loss=[dict(symbol=l["symbol"], duration_ns=l["duration_ns"],
                                       head_restart=l["head_restart"], restart_time=l["restart_time"])
                                  for l in self.losses],
                      silent=getattr(self, "resolved_silent", []),
                      bit_errors=getattr(self, "resolved_bit_errors", []),
                      marker_faults=self.resolved_markers,
                      timestamps=getattr(self, "resolved_timestamps", []))
        case = dict(name=self.description.get("name"), seed=int(self.settings["seed"]),
                    frames=self.frames, frame_period=self.period, frame_origin=self.origin & MASK30,
                    lane_clock_ppm=float(self.settings["lane_clock_ppm"]),
                    symbols=int(self.symbols), lane_clocks=5 * int(self.symbols),
                    head_time_start=int(self.clock.head_start), faults=faults,
                    timing=self.settings["timing"])
        if with_host:
            case.update(registers=self.registers, setup=self.setup, actions=self.actions)
        return case

    def engine_offsets(self):
        """Engine time offset that each frame sees, from a model run of the lanes and the gate."""
        if not self.losses:
            return {}
        case = self.case(with_host=False)
        results = [lanes_model.receive(self.codes[lane], lane, [l["symbol"] for l in self.losses])
                   for lane in range(LANES)]
        timeline = gate_model.timeline_of(case)
        probe = dict(case, setup=[dict(action="write", register="FRAME_PERIOD", value=self.period),
                                  dict(action="write", register="FRAME_ORIGIN", value=self.origin & MASK30)],
                     actions=[])
        end_ns = float(timeline.ns(5 * self.symbols - 1))
        result = gate_model.run(probe, results, timeline, end_ns)
        changes = result.offset_changes
        offsets = {}
        for frame in range(self.frames + 2):
            record = result.frames.get(frame)
            when = record.decided_ns if record is not None else end_ns
            offset = 0
            for change in changes:
                if change["ns"] <= when:
                    offset = change["offset"]
            offsets[frame] = offset
        self.offset_changes = changes
        return offsets

    def write(self, out):
        out = Path(out)
        out.mkdir(parents=True, exist_ok=True)
        for lane in range(LANES):
            self.codes[lane].astype("<u2").tofile(out / f"lane{lane}.sym")
        self.tile.astype("<u2").tofile(out / "tile0.u16")
        case = self.case()
        returns = sum(int(info["records"].size) for info in self.lanes)
        case["truth"] = dict(
            datum=self.datum, datum_bias=self.datum_bias,
            frames=[dict(frame=n, fix_x=float(g["origin"][0] * 256), fix_y=float(g["origin"][1] * 256),
                         window_x=int(g["window"][0]), window_y=int(g["window"][1]))
                    for n, g in enumerate(self.grids[:self.frames])],
            rocks=[dict(x=r[0], y=r[1], radius=r[3], height=r[4]) for r in self.rocks])
        case["size"] = dict(symbols_per_lane=int(self.symbols), lane_clocks=5 * int(self.symbols),
                            lane_time_ms=5 * self.symbols * self.period_ns * 1e-6,
                            returns=returns,
                            returns_per_lane=[int(info["records"].size) for info in self.lanes])
        low, high = self.field
        case["scan"] = dict(pattern=self.scan_settings["pattern"],
                            field=[[int(round(v)) for v in low], [int(round(v)) for v in high]],
                            peak_expected=self.peak_counts, limit=PEAK_LIMIT,
                            hot_cells=getattr(self, "resolved_hot", []))
        case["description"] = self.description
        (out / "case.json").write_text(json.dumps(case, indent=1) + "\n")
        return case


def generate(description, out):
    scene = Scene(description)
    scene.build()
    return scene.write(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the case files of a scene description.")
    parser.add_argument("description", help="scene description (tests/cases/<name>.json)")
    parser.add_argument("--out", required=True, help="case directory to write")
    parser.add_argument("--seed", type=int, help="override the seed of the description")
    args = parser.parse_args(argv)
    description = json.loads(Path(args.description).read_text())
    description.setdefault("name", Path(args.description).stem)
    if args.seed is not None:
        description["seed"] = args.seed
    case = generate(description, args.out)
    size = case["size"]
    print(f"{case['name']}: {size['symbols_per_lane']} symbols per lane, {size['lane_clocks']} lane clocks "
          f"({size['lane_time_ms']:.3f} ms), {size['returns']} returns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
