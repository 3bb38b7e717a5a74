import heapq
from dataclasses import dataclass, field

import numpy as np

from . import lanes as lanes_model
from .geometry import MASK30, PoseTable, signed30

EPOCH = 1 << 14
GUARD = 2 * EPOCH
DECISION_LEAD = 4 * EPOCH
RELOCK_LIMIT = 64
LANES = 6

# reference timebase, 32/15 ticks per 75 MHz clock
TIMEBASE_TICKS_PER_NS = 0.16
LANE_PERIOD_NS = 6.25

# The lane domain is released after 64 good rate windows of 1024 acc clocks.
# The windows run freely on the acc clock, so the release is placed at the
# nominal 65,536 clocks after the clock returns and may come up to one window
# later.
ACC_PERIOD_NS = 1000.0 / 75.0
RATE_WINDOW_NS = 1024 * ACC_PERIOD_NS
LANE_RELEASE_NS = 64 * RATE_WINDOW_NS

FLAG_NO_TABLE = 1 << 0
FLAG_INCOMPLETE = 1 << 1
FLAG_BANK_HELD = 1 << 2
FLAG_OVERFLOW = 1 << 3
FLAG_SATURATED = 1 << 4
FLAG_FIX_ABORTED = 1 << 5
FLAG_OFFSET_CHANGED = 1 << 6
FLAG_SYNTHETIC_SHIFT = 8

DROP_REASONS = ("late", "out_of_range", "no_table", "outside_table", "outside_grid",
                "no_return", "bank_held", "barred")

REGISTER_DEFAULTS = dict(LANE_ENABLE=0x3F, FRAME_PERIOD=16_000_000, FRAME_ORIGIN=0,
                         HAZARD_MIN_VALID=41, SLOPE_LIMIT=80, ROUGH_LIMIT=16,
                         FIX_MIN_VALID=2048, SEARCH_EXTENT=193)

# order of host actions, losses and timebase work that fall on one instant
PRIORITY_SETUP = 0
PRIORITY_HOST = 1
PRIORITY_CLOCK = 2
PRIORITY_TIMEBASE = 3


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


class Timeline:
    """Host and acc time in ns of counted lane clocks, with drift and lost-clock gaps."""

    def __init__(self, ppm=0.0, losses=()):
        self.period = LANE_PERIOD_NS / (1.0 + ppm * 1e-6)
        self.losses = sorted((int(symbol), float(duration)) for symbol, duration in losses)

    def ns(self, clock):
        clock = np.asarray(clock, dtype=np.int64)
        time = clock * self.period
        for symbol, duration in self.losses:
            time = time + np.where(clock >= lanes_model.CLOCKS_PER_SYMBOL * symbol, duration, 0.0)
        return time

    def symbol_ns(self, symbol):
        return float(self.ns(lanes_model.CLOCKS_PER_SYMBOL * int(symbol)))

    def loss_windows(self):
        windows = []
        for symbol, duration in self.losses:
            start = float(self.ns(lanes_model.CLOCKS_PER_SYMBOL * symbol)) - duration
            windows.append((start, start + duration))
        return windows


@dataclass
class Frame:
    number: int
    decided_ns: float
    present: bool
    table: PoseTable = None
    close_ns: float = None
    release_ns: float = None
    incomplete: bool = False
    offset_changed: bool = False
    bank_held: bool = False
    synthetic: int = 0
    registers: dict = field(default_factory=dict)
    accepted: list = field(default_factory=list)
    drops: dict = field(default_factory=lambda: {reason: 0 for reason in DROP_REASONS})

    def flags(self):
        flags = 0
        if not self.present:
            flags |= FLAG_NO_TABLE
        if self.incomplete:
            flags |= FLAG_INCOMPLETE
        if self.bank_held:
            flags |= FLAG_BANK_HELD
        if self.offset_changed:
            flags |= FLAG_OFFSET_CHANGED
        return flags | (self.synthetic << FLAG_SYNTHETIC_SHIFT)


@dataclass
class GateResult:
    frames: dict
    closed: list
    record_lane: np.ndarray
    record_engine_time: np.ndarray
    record_depth: np.ndarray
    record_tangent_x: np.ndarray
    record_tangent_y: np.ndarray
    record_ns: np.ndarray
    drops: dict
    frames_closed: int
    offset_changes: list
    offset: int
    commits: list
    registers: dict
    end_ns: float
    host_times: list
    first_markers: list
    release_ns: float


class Gate:
    def __init__(self, case, lane_results, timeline):
        self.timeline = timeline
        timing = case.get("timing", {})
        self.finisher_ns = float(timing.get("finisher_pass_ns", 400_000.0))
        self.release_ns = float(timing.get("lane_release_ns", LANE_RELEASE_NS))
        self.registers = dict(REGISTER_DEFAULTS)
        self.lane_results = lane_results

        self.offset = 0
        self.k0 = None
        self.decided = -1
        self.frames = {}
        self.closed = []
        self.slots = [None, None, None]
        self.commits = []
        self.offset_changes = []
        self.frames_closed = 0

        self.timebase_set = False
        self.timebase_anchor = 0
        self.timebase_anchor_ns = 0.0
        self.relocking = False
        self.clock_present = True
        self.lane_reset = False
        self.locked = [False] * LANES
        self.lane_time = [None] * LANES
        self.barred_until = [None] * LANES
        self.gate_time = None

        self.drops = {reason: 0 for reason in DROP_REASONS}
        self.heap = []
        self.sequence = 0
        self.timebase_token = None
        self.host_times = []
        self.first_markers = []

    # registers and frame arithmetic

    @property
    def period(self):
        return self.registers["FRAME_PERIOD"]

    @property
    def origin(self):
        return self.registers["FRAME_ORIGIN"]

    def enabled(self, lane):
        return bool((self.registers["LANE_ENABLE"] >> lane) & 1)

    def start(self, frame):
        return (self.origin + frame * self.period) & MASK30

    def end(self, frame):
        return self.start(frame + 1)

    # reference timebase

    def timebase_minus(self, target, now):
        return int(signed30(self.timebase_anchor - target)) + (now - self.timebase_anchor_ns) * TIMEBASE_TICKS_PER_NS

    def timebase(self, now):
        return (self.timebase_anchor + int((now - self.timebase_anchor_ns) * TIMEBASE_TICKS_PER_NS)) & MASK30

    def crossing_ns(self, target):
        return self.timebase_anchor_ns - int(signed30(self.timebase_anchor - target)) / TIMEBASE_TICKS_PER_NS

    # lane closing

    def lane_closed(self, lane, frame, now):
        target = (self.end(frame) + GUARD) & MASK30
        if self.locked[lane]:
            return int(signed30(self.lane_time[lane] - target)) >= 0
        # a lane without a marker since the loss follows the reference timebase
        return self.timebase_set and self.timebase_minus(target, now) >= 0

    def all_closed(self, frame, now):
        enabled = [lane for lane in range(LANES) if self.enabled(lane)]
        if not enabled:
            return self.timebase_set and self.timebase_minus((self.end(frame) + GUARD) & MASK30, now) >= 0
        return all(self.lane_closed(lane, frame, now) for lane in enabled)

    def advance_gate_time(self, engine):
        if self.gate_time is None or int(signed30(engine - self.gate_time)) > 0:
            self.gate_time = engine

    def decision_time(self, now):
        # the gate time never goes back, and follows the timebase while no enabled lane has a marker
        if self.timebase_set and not any(self.locked[lane] and self.enabled(lane) for lane in range(LANES)):
            self.advance_gate_time(self.timebase(now))
        return self.gate_time

    # frame decision and close

    def decide(self, frame, now):
        self.decided = frame
        slot = self.slots[frame % 3]
        present = slot is not None and (slot[0] & 0xFFFF) == (frame & 0xFFFF)
        record = Frame(number=frame, decided_ns=now, present=present,
                       table=slot[1] if present else None)
        record.incomplete = not self.clock_present or self.lane_reset
        self.frames[frame] = record

    def close(self, frame, now):
        record = self.frames[frame]
        record.close_ns = now
        record.release_ns = now + self.finisher_ns
        for lane in range(LANES):
            if not self.enabled(lane):
                continue
            barred = self.barred_until[lane]
            if not self.locked[lane] or barred is None or barred > frame:
                record.incomplete = True
        record.registers = {name: self.registers[name] for name in
                            ("HAZARD_MIN_VALID", "SLOPE_LIMIT", "ROUGH_LIMIT", "FIX_MIN_VALID",
                             "SEARCH_EXTENT")}
        self.closed.append(frame)
        self.frames_closed += 1
        self.k0 = frame + 1

    def settle(self, now):
        while True:
            changed = False
            gate_time = self.decision_time(now)
            if self.k0 is not None and gate_time is not None:
                while self.decided + 1 <= self.k0 + 1 and \
                        int(signed30(self.start(self.decided + 1) - DECISION_LEAD - gate_time)) <= 0:
                    self.decide(self.decided + 1, now)
                    changed = True
            if self.k0 is not None and self.decided >= self.k0 and self.all_closed(self.k0, now):
                self.close(self.k0, now)
                changed = True
            if not changed:
                break
        self.schedule_timebase(now)

    def schedule_timebase(self, now):
        self.timebase_token = None
        if not self.timebase_set or self.k0 is None:
            return
        enabled = [lane for lane in range(LANES) if self.enabled(lane)]
        follows = [lane for lane in enabled if not self.locked[lane]] or not enabled
        targets = []
        if follows:
            targets.append((self.end(self.k0) + GUARD) & MASK30)
        if not any(self.locked[lane] for lane in enabled) and self.decided + 1 <= self.k0 + 1:
            targets.append((self.start(self.decided + 1) - DECISION_LEAD) & MASK30)
        if not targets:
            return
        # a small step past the crossing keeps float rounding from firing it early
        future = [self.crossing_ns(target) + 0.01 for target in targets]
        future = [when for when in future if when > now]
        if not future:
            return
        when = min(future)
        self.sequence += 1
        self.timebase_token = self.sequence
        heapq.heappush(self.heap, (when, PRIORITY_TIMEBASE, self.sequence, "timebase", self.sequence))

    def open_frames(self):
        if self.k0 is None:
            return []
        return [self.frames[k] for k in range(self.k0, self.decided + 1) if k in self.frames]

    # events

    def marker(self, lane, kind, epoch, first, now):
        enabled = self.enabled(lane)
        if kind == lanes_model.KIND_MARKER and enabled:
            if not self.timebase_set:
                self.timebase_set = True
                self.start_frames(((epoch + self.offset) & 0xFFFF) << 14)
            elif self.relocking:
                timebase_epoch = (self.timebase(now) >> 14) & 0xFFFF
                engine_epoch = (epoch + self.offset) & 0xFFFF
                if abs(signed16(engine_epoch - timebase_epoch)) > RELOCK_LIMIT:
                    self.offset = (timebase_epoch - epoch) & 0xFFFF
                    self.offset_changes.append(dict(ns=now, offset=self.offset))
                    for record in self.open_frames():
                        record.offset_changed = True
            self.relocking = False
            self.timebase_anchor = ((epoch + self.offset) & 0xFFFF) << 14
            self.timebase_anchor_ns = now
        engine = ((epoch + self.offset) & 0xFFFF) << 14
        if first:
            self.first_markers.append(now)
            self.locked[lane] = True
            self.barred_until[lane] = self.decided + 1
        self.lane_time[lane] = engine
        if enabled:
            self.advance_gate_time(engine)
        if kind == lanes_model.KIND_SYNTHETIC:
            for record in self.open_frames():
                record.synthetic |= 1 << lane
        self.settle(now)

    def start_frames(self, engine):
        frame = 0
        while int(signed30(self.start(frame) - DECISION_LEAD - engine)) < 0:
            frame += 1
            if frame > (1 << 16):
                raise ValueError("frame origin is not reachable from the first marker")
        self.k0 = frame
        self.decided = frame - 1

    def clock_lost(self, now):
        self.clock_present = False
        self.lane_reset = True
        self.relocking = self.timebase_set
        for lane in range(LANES):
            self.locked[lane] = False
            self.barred_until[lane] = None
            self.lane_time[lane] = None
        for record in self.open_frames():
            record.incomplete = True
        self.settle(now)

    def pose_commit(self, action, now):
        frame = int(action["frame"])
        ahead_decided = (frame - self.decided) & 0xFFFF
        accepted = ahead_decided in (1, 2)
        # a commit two ahead while two frames are open would land in the slot of the older one
        if accepted and self.k0 is not None and ((frame - self.k0) & 0xFFFF) > 2:
            accepted = False
        if accepted:
            self.slots[frame % 3] = (frame, PoseTable.from_dict(action["table"]))
        self.commits.append(dict(index=action.get("index"), frame=frame, accepted=accepted,
                                 last_decided=self.decided & 0xFFFF, ns=now))

    def host(self, action, now):
        if now >= 0:
            self.host_times.append((now, action.get("index")))
        if action["action"] == "pose_commit":
            self.pose_commit(action, now)
        elif action["action"] == "write":
            name = action["register"]
            if name in ("FRAME_PERIOD", "FRAME_ORIGIN") and self.timebase_set:
                raise ValueError(f"{name} written while frames run, which the model does not follow")
            self.registers[name] = int(action["value"])
        self.settle(now)

    # returns

    def classify(self, batch, now):
        lane = self.all_lane[batch]
        if self.k0 is None:
            self.drops["out_of_range"] += batch.size
            return
        engine = (self.all_head[batch] + (self.offset << 14)) & MASK30
        delta = signed30(engine - self.start(self.k0))
        period = self.period
        second = delta >= period
        frame = np.where(second, self.k0 + 1, self.k0)
        in_window = (delta >= 0) & (delta < 2 * period)

        closed_first = np.array([self.lane_closed(n, self.k0, now) if self.locked[n] else False
                                 for n in range(LANES)])
        closed_second = np.array([self.lane_closed(n, self.k0 + 1, now) if self.locked[n] else False
                                  for n in range(LANES)])
        lane_closed = np.where(second, closed_second[lane], closed_first[lane])
        late = (delta < 0) | (in_window & lane_closed)
        out_of_range = ~late & (~in_window | (frame > self.decided))
        assigned = ~late & ~out_of_range
        self.drops["late"] += int(np.count_nonzero(late))
        self.drops["out_of_range"] += int(np.count_nonzero(out_of_range))

        big = 1 << 40
        barred_limit = np.array([big if b is None else b for b in self.barred_until])
        for number in (self.k0, self.k0 + 1):
            mine = assigned & (frame == number)
            if not np.any(mine):
                continue
            record = self.frames[number]
            barred = mine & (barred_limit[lane] > number)
            count = int(np.count_nonzero(barred))
            record.drops["barred"] += count
            self.drops["barred"] += count
            rest = mine & ~barred
            if not record.present:
                count = int(np.count_nonzero(rest))
                record.drops["no_table"] += count
                self.drops["no_table"] += count
                continue
            older = self.frames.get(number - 2)
            if older is not None and older.release_ns is not None:
                held = rest & (self.all_ns[batch] < older.release_ns)
                count = int(np.count_nonzero(held))
                if count:
                    record.bank_held = True
                record.drops["bank_held"] += count
                self.drops["bank_held"] += count
                rest = rest & ~held
            record.accepted.append(batch[rest])
            self.record_engine[batch[rest]] = engine[rest]

    def run(self, case, end_ns):
        results = self.lane_results
        lane_of = np.concatenate([np.full(r.record_clock.size, r.lane) for r in results])
        self.all_lane = lane_of.astype(np.int64)
        self.all_head = np.concatenate([r.record_head_time for r in results]).astype(np.int64)
        self.all_depth = np.concatenate([r.record_depth for r in results]).astype(np.int64)
        self.all_tangent_x = np.concatenate([r.record_tangent_x for r in results]).astype(np.int64)
        self.all_tangent_y = np.concatenate([r.record_tangent_y for r in results]).astype(np.int64)
        record_clock = np.concatenate([r.record_clock for r in results]).astype(np.int64)
        self.all_ns = self.timeline.ns(record_clock)
        order = np.lexsort((self.all_lane, record_clock))
        self.all_lane, self.all_head = self.all_lane[order], self.all_head[order]
        self.all_depth = self.all_depth[order]
        self.all_tangent_x, self.all_tangent_y = self.all_tangent_x[order], self.all_tangent_y[order]
        self.all_ns, record_clock = self.all_ns[order], record_clock[order]
        self.record_engine = np.zeros(self.all_lane.size, dtype=np.int64)

        # markers and host work in one queue, records in between them as batches
        for result in results:
            marker_ns = self.timeline.ns(result.marker_clock)
            for n in range(result.marker_clock.size):
                key = (int(result.marker_clock[n]), result.lane)
                self.sequence += 1
                heapq.heappush(self.heap, (float(marker_ns[n]), PRIORITY_TIMEBASE + 1, self.sequence,
                                           "marker", (key, result.lane, int(result.marker_kind[n]),
                                                      int(result.marker_epoch[n]),
                                                      bool(result.marker_first[n]))))
        for action in case.get("setup", []):
            if action["action"] in ("pose_commit", "write"):
                self.sequence += 1
                heapq.heappush(self.heap, (-1.0, PRIORITY_SETUP, self.sequence, "host", action))
        for index, action in enumerate(case.get("actions", [])):
            action = dict(action, index=index)
            self.sequence += 1
            when = self.timeline.symbol_ns(action["symbol"]) + float(action.get("delay_ns", 0.0))
            heapq.heappush(self.heap, (when, PRIORITY_HOST,
                                       self.sequence, "host", action))
        for start, stop in self.timeline.loss_windows():
            for when, kind in ((start, "lost"), (stop, "returned"), (stop + self.release_ns, "released")):
                self.sequence += 1
                heapq.heappush(self.heap, (when, PRIORITY_CLOCK, self.sequence, kind, None))

        done = 0
        while self.heap:
            when, priority, _, kind, payload = heapq.heappop(self.heap)
            if when > end_ns:
                break
            if kind == "marker":
                clock, lane = payload[0]
                limit = int(np.searchsorted(record_clock, clock, side="left"))
                while limit < record_clock.size and record_clock[limit] == clock \
                        and self.all_lane[limit] < lane:
                    limit += 1
            else:
                limit = int(np.searchsorted(self.all_ns, when, side="left"))
            if limit > done:
                self.classify(np.arange(done, limit), when)
                done = limit
            if kind == "marker":
                _, lane, marker_kind, epoch, first = payload
                self.marker(lane, marker_kind, epoch, first, when)
            elif kind == "host":
                self.host(payload, when)
            elif kind == "lost":
                self.clock_lost(when)
            elif kind == "returned":
                self.clock_present = True
                self.settle(when)
            elif kind == "released":
                self.lane_reset = False
                self.settle(when)
            elif kind == "timebase":
                if payload == self.timebase_token:
                    self.settle(when)
        limit = int(np.searchsorted(self.all_ns, end_ns, side="right"))
        if limit > done:
            self.classify(np.arange(done, limit), end_ns)

        for record in self.frames.values():
            record.accepted = np.concatenate(record.accepted) if record.accepted \
                else np.zeros(0, dtype=np.int64)
        return GateResult(frames=self.frames, closed=list(self.closed), record_lane=self.all_lane,
                          record_engine_time=self.record_engine, record_depth=self.all_depth,
                          record_tangent_x=self.all_tangent_x, record_tangent_y=self.all_tangent_y,
                          record_ns=self.all_ns, drops=self.drops,
                          frames_closed=self.frames_closed, offset_changes=self.offset_changes,
                          offset=self.offset, commits=self.commits, registers=dict(self.registers),
                          end_ns=end_ns, host_times=self.host_times, first_markers=self.first_markers,
                          release_ns=self.release_ns)


def run(case, lane_results, timeline, end_ns):
    return Gate(case, lane_results, timeline).run(case, end_ns)


def timeline_of(case):
    losses = [(loss["symbol"], loss["duration_ns"]) for loss in case.get("faults", {}).get("clock_loss", [])]
    return Timeline(case.get("lane_clock_ppm", 0.0), losses)


# the model places host actions and lost-clock edges at exact instants, while the rtl sees them
# after transaction, crossing and detection latencies, so an outcome is only taken as exact when
# every such instant keeps these distances from the decisions and closes it could move
HOST_MARGIN_NS = 50_000.0
LOSS_MARGIN_NS = 10_000.0


def check_margins(result, timeline):
    """Instants of the run that lie too close together for the outcome to be exact."""
    problems = []
    events = []
    for frame in result.frames.values():
        events.append((frame.decided_ns, f"decision of frame {frame.number}"))
        if frame.close_ns is not None:
            events.append((frame.close_ns, f"close of frame {frame.number}"))
    times = np.array([e[0] for e in events]) if events else np.zeros(0)
    for when, index in result.host_times:
        if times.size and np.min(np.abs(times - when)) < HOST_MARGIN_NS:
            nearest = events[int(np.argmin(np.abs(times - when)))]
            problems.append(f"host action {index} at {when:.0f} ns lies {abs(nearest[0] - when):.0f} ns "
                            f"from the {nearest[1]}")
    for start, stop in timeline.loss_windows():
        release = stop + result.release_ns
        latest = release + RATE_WINDOW_NS
        for when, what in events:
            if abs(when - start) < LOSS_MARGIN_NS:
                problems.append(f"{what} at {when:.0f} ns lies within {LOSS_MARGIN_NS:.0f} ns of the clock loss")
            if release - LOSS_MARGIN_NS <= when <= latest + LOSS_MARGIN_NS:
                problems.append(f"{what} at {when:.0f} ns falls in the rate window that ends the lane hold")
        after = [m for m in result.first_markers if m > stop]
        if after and min(after) < latest + LOSS_MARGIN_NS:
            problems.append(f"first marker after the clock returns at {min(after):.0f} ns comes before "
                            "the lane release has settled")
    return problems
