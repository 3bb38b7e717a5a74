from dataclasses import dataclass, field

import numpy as np

from . import line

CLOCKS_PER_SYMBOL = 5
SYMBOLS_PER_SLOT = 8
FIRST_SYNTHETIC = 24576
SYNTHETIC_PERIOD = 16384

KIND_RECORD = 0
KIND_MARKER = 1
KIND_SYNTHETIC = 2

SLOT_RECORD = 0
SLOT_MARKER = 1
SLOT_IDLE = 2
SLOT_BAD = 3

COMMA_CODES = np.array([0b0011111010, 0b1100000101, 0b0011111001, 0b1100000110])


def symbol_clock(index):
    """Lane clock in which the last bit pair of symbol `index` arrives."""
    return CLOCKS_PER_SYMBOL * np.asarray(index, dtype=np.int64) + CLOCKS_PER_SYMBOL - 1


@dataclass
class LaneResult:
    lane: int
    record_clock: np.ndarray
    record_head_time: np.ndarray
    record_depth: np.ndarray
    record_tangent_x: np.ndarray
    record_tangent_y: np.ndarray
    record_word: np.ndarray
    marker_clock: np.ndarray
    marker_kind: np.ndarray
    marker_epoch: np.ndarray
    marker_predicted: np.ndarray
    marker_first: np.ndarray
    stats: dict = field(default_factory=dict)

    def event_words(self):
        """Lane events in clock order as (clock, 80-bit event word as a python int)."""
        lane = self.lane << 75
        records = [lane | (int(t) << 45) | (int(d) << 28) | ((int(x) & 0x3FFF) << 14) | (int(y) & 0x3FFF)
                   for t, d, x, y in zip(self.record_head_time, self.record_depth,
                                         self.record_tangent_x, self.record_tangent_y)]
        markers = [lane | (int(k) << 78) | (int(e) << 59) | (int(p) << 58)
                   for k, e, p in zip(self.marker_kind, self.marker_epoch, self.marker_predicted)]
        clocks = np.concatenate([self.record_clock, self.marker_clock])
        words = np.array(records + markers, dtype=object)
        order = np.argsort(clocks, kind="stable")
        return clocks[order], words[order]


def misaligned_commas(codes):
    """Symbol index and bit offset (1 to 9) of every comma that straddles two symbols."""
    codes = np.asarray(codes, dtype=np.int64) & 0x3FF
    if codes.size < 2:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    pair = (codes[:-1] << 10) | codes[1:]
    hits_index = []
    hits_offset = []
    for offset in range(1, 10):
        window = (pair >> (10 - offset)) & 0x3FF
        where = np.flatnonzero(np.isin(window, COMMA_CODES))
        hits_index.append(where)
        hits_offset.append(np.full(where.size, offset))
    index = np.concatenate(hits_index)
    offset = np.concatenate(hits_offset)
    order = np.argsort(index, kind="stable")
    return index[order], offset[order]


def check_alignment(codes, classes, start, stop):
    """Raise if the receiver would move its symbol alignment, which the model does not follow."""
    index, offset = misaligned_commas(codes[start:stop])
    if index.size < 2:
        return
    aligned = np.flatnonzero((classes[start:stop] == line.IDLE) | (classes[start:stop] == line.MARKER))
    for n in range(1, index.size):
        if offset[n] != offset[n - 1]:
            continue
        between = np.searchsorted(aligned, index[n - 1], side="right")
        if between >= aligned.size or aligned[between] > index[n]:
            raise ValueError(f"two misaligned commas at offset {offset[n]} near symbol "
                             f"{start + index[n]}: the receiver would realign")


def _framing(classes, start, stop):
    """Framing intervals and cut slots of one segment, in symbol indices."""
    markers = np.flatnonzero(classes[start:stop] == line.MARKER) + start
    if markers.size == 0:
        return [], [], 0
    base = int(markers[0])
    interval_start = base
    intervals = []
    cuts = []
    remembered = None
    misplaced = 0
    for p in markers[1:]:
        p = int(p)
        position = (p - base) % SYMBOLS_PER_SLOT
        if position == 0:
            remembered = None
            continue
        misplaced += 1
        if remembered == position:
            # the cut slot is resolved as bad at the K28.1, which then starts a marker slot
            cut_start = p - position
            intervals.append((interval_start, cut_start))
            cuts.append((cut_start, p))
            base = p
            interval_start = p
            remembered = None
        else:
            remembered = position
    intervals.append((interval_start, stop))
    return intervals, cuts, misplaced


def _candidates(values):
    """Marker candidate epoch and validity for marker slot bytes (n x 8)."""
    v = values.astype(np.int64)
    copy_a = (v[:, 1] << 8) | v[:, 2]
    copy_b = (v[:, 3] << 8) | v[:, 4]
    copy_c = (v[:, 5] << 8) | v[:, 6]
    crc = v[:, 7]
    majority = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c)
    candidate = np.full(v.shape[0], -1, dtype=np.int64)
    for copy in (copy_c, copy_b, copy_a, majority):
        candidate = np.where(line.crc8(copy) == crc, copy, candidate)
    return candidate


def _segment(values, classes, start, stop):
    intervals, cuts, misplaced = _framing(classes, start, stop)
    stats = dict(slot_errors=0, marker_failures=0, synthetic=0, misplaced=misplaced,
                 unlocked_drops=0, record_slots=0, marker_slots=0, idle_slots=0)
    if not intervals:
        return None, stats

    # slots of every framing interval
    starts = np.concatenate([np.arange(a, b - SYMBOLS_PER_SLOT + 1, SYMBOLS_PER_SLOT, dtype=np.int64)
                             for a, b in intervals])
    offsets = np.arange(SYMBOLS_PER_SLOT)
    slot_classes = classes[starts[:, None] + offsets[None, :]]
    slot_values = values[starts[:, None] + offsets[None, :]]
    first = slot_classes[:, 0]
    kind = np.full(starts.size, SLOT_BAD, dtype=np.int64)
    kind[first == line.DATA] = SLOT_RECORD
    kind[first == line.MARKER] = SLOT_MARKER
    kind[first == line.IDLE] = SLOT_IDLE
    bad = (slot_classes[:, 1:] != line.DATA).any(axis=1)
    clock = symbol_clock(starts + SYMBOLS_PER_SLOT - 1)

    # cut slots end at the K28.1 that moves the framing
    if cuts:
        cut_start = np.array([c[0] for c in cuts], dtype=np.int64)
        cut_end = np.array([c[1] for c in cuts], dtype=np.int64)
        cut_first = classes[cut_start]
        cut_kind = np.full(cut_start.size, SLOT_BAD, dtype=np.int64)
        cut_kind[cut_first == line.DATA] = SLOT_RECORD
        cut_kind[cut_first == line.MARKER] = SLOT_MARKER
        cut_kind[cut_first == line.IDLE] = SLOT_IDLE
        cut_values = np.zeros((cut_start.size, SYMBOLS_PER_SLOT), dtype=slot_values.dtype)
        kind = np.concatenate([kind, cut_kind])
        bad = np.concatenate([bad, np.ones(cut_start.size, dtype=bool)])
        clock = np.concatenate([clock, symbol_clock(cut_end)])
        slot_values = np.concatenate([slot_values, cut_values])
        order = np.argsort(clock, kind="stable")
        kind, bad, clock, slot_values = kind[order], bad[order], clock[order], slot_values[order]

    stats["record_slots"] = int(np.count_nonzero(kind == SLOT_RECORD))
    stats["marker_slots"] = int(np.count_nonzero(kind == SLOT_MARKER))
    stats["idle_slots"] = int(np.count_nonzero(kind == SLOT_IDLE))
    stats["slot_errors"] = int(np.count_nonzero(kind == SLOT_BAD)
                               + np.count_nonzero((kind == SLOT_RECORD) & bad))

    # marker slots in order, with the synthetic markers between them
    is_marker = kind == SLOT_MARKER
    marker_clock = clock[is_marker]
    candidate = _candidates(slot_values[is_marker])
    failed = bad[is_marker] | (candidate < 0)
    stats["marker_failures"] = int(np.count_nonzero(failed))
    record_ok = (kind == SLOT_RECORD) & ~bad
    record_clock = clock[record_ok]
    end_clock = int(symbol_clock(stop - 1))

    events = []
    locked = False
    epoch = 0
    pending = None
    last_marker = None

    def synthetic_until(limit):
        nonlocal epoch, pending
        if not locked or last_marker is None:
            return
        due = last_marker + FIRST_SYNTHETIC
        while due < limit and due <= end_clock:
            epoch = (epoch + 1) & 0xFFFF
            pending = None
            # a synthetic marker due in the clock of a record event follows it
            at = due + 1 if _contains(record_clock, due) else due
            events.append((at, KIND_SYNTHETIC, epoch, True, False))
            due += SYNTHETIC_PERIOD

    for n in range(marker_clock.size):
        at = int(marker_clock[n])
        synthetic_until(at)
        last_marker = at
        value = int(candidate[n])
        if not locked:
            if not failed[n]:
                locked = True
                epoch = value
                pending = None
                events.append((at, KIND_MARKER, epoch, False, True))
            continue
        prediction = (epoch + 1) & 0xFFFF
        if not failed[n] and value == prediction:
            epoch = prediction
            pending = None
            events.append((at, KIND_MARKER, epoch, False, False))
        elif not failed[n] and pending is not None and value == pending:
            epoch = value
            pending = None
            events.append((at, KIND_MARKER, epoch, False, False))
        else:
            # a new epoch is held until the next marker confirms it
            pending = None if failed[n] else (value + 1) & 0xFFFF
            epoch = prediction
            events.append((at, KIND_MARKER, epoch, True, False))
    synthetic_until(end_clock + 1)
    stats["synthetic"] = sum(1 for e in events if e[1] == KIND_SYNTHETIC)

    event_clock = np.array([e[0] for e in events], dtype=np.int64)
    event_epoch = np.array([e[2] for e in events], dtype=np.int64)

    # records take the epoch of the last event before them
    words = _words(slot_values[record_ok])
    which = np.searchsorted(event_clock, record_clock, side="left") - 1
    locked_record = which >= 0
    stats["unlocked_drops"] = int(np.count_nonzero(~locked_record))
    words = words[locked_record]
    record_clock = record_clock[locked_record]
    epoch_now = event_epoch[which[locked_record]]
    timestamp = (words >> np.uint64(48)).astype(np.int64)
    overlap = ((timestamp >> 14) - epoch_now) & 3
    overlap = np.where(overlap >= 2, overlap - 4, overlap)
    extended = (epoch_now + overlap) & 0xFFFF
    head_time = (extended << 14) | (timestamp & 0x3FFF)

    result = dict(
        record_clock=record_clock,
        record_head_time=head_time,
        record_depth=((words >> np.uint64(31)) & np.uint64(0x1FFFF)).astype(np.int64),
        record_tangent_x=line.signed14((words >> np.uint64(17)).astype(np.int64)),
        record_tangent_y=line.signed14((words >> np.uint64(3)).astype(np.int64)),
        record_word=words,
        marker_clock=event_clock,
        marker_kind=np.array([e[1] for e in events], dtype=np.int64),
        marker_epoch=event_epoch,
        marker_predicted=np.array([e[3] for e in events], dtype=bool),
        marker_first=np.array([e[4] for e in events], dtype=bool),
    )
    return result, stats


def _contains(sorted_array, value):
    n = np.searchsorted(sorted_array, value)
    return n < sorted_array.size and sorted_array[n] == value


def _words(values):
    v = values.astype(np.uint64)
    word = np.zeros(v.shape[0], dtype=np.uint64)
    for n in range(SYMBOLS_PER_SLOT):
        word = (word << np.uint64(8)) | v[:, n]
    return word


def receive(codes, lane, resets=(), release=0):
    """Lane receiver from its symbol stream.

    `resets` are symbol indices at which the lane domain restarts (the first
    symbol after a lost clock); `release` symbols after each are not seen.
    """
    codes = np.asarray(codes, dtype=np.int64) & 0x3FF
    values, classes = line.decode(codes)
    bounds = [0] + sorted(int(r) for r in resets) + [codes.size]
    parts = []
    stats = dict(slot_errors=0, marker_failures=0, synthetic=0, misplaced=0,
                 unlocked_drops=0, record_slots=0, marker_slots=0, idle_slots=0)
    for n in range(len(bounds) - 1):
        start = bounds[n] + (release if n > 0 else 0)
        stop = bounds[n + 1]
        if stop <= start:
            continue
        check_alignment(codes, classes, start, stop)
        part, part_stats = _segment(values, classes, start, stop)
        for key in stats:
            stats[key] += part_stats[key]
        if part is not None:
            parts.append(part)
    keys = ["record_clock", "record_head_time", "record_depth", "record_tangent_x", "record_tangent_y",
            "record_word",
            "marker_clock", "marker_kind", "marker_epoch", "marker_predicted", "marker_first"]
    merged = {}
    for key in keys:
        arrays = [p[key] for p in parts]
        if arrays:
            merged[key] = np.concatenate(arrays)
        else:
            dtype = np.uint64 if key == "record_word" else bool if key in (
                "marker_predicted", "marker_first") else np.int64
            merged[key] = np.zeros(0, dtype=dtype)
    return LaneResult(lane=lane, stats=stats, **merged)
