#!/usr/bin/env python3
"""Directed lane receiver cases: line bits per lane clock and the expected events.

Run with PYTHONPATH=model. The symbols come from the model's 8b/10b encoder.
The record words and the expected events are packed here from the line and
event formats. The model decodes the same line, and its markers, counters,
head times and raw record words are compared with the expectation, which the
model's clocks then date. The realignment case is checked by hand alone,
because the model does not follow a realignment.
"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

from paita_model import lanes, line

KIND_RECORD, KIND_MARKER, KIND_SYNTHETIC = 0, 1, 2
FIRST_SYNTHETIC = 24576
SYNTHETIC_PERIOD = 16384
COUNTERS = ("slot_error", "marker_failure", "synthetic", "misplaced", "dropped_unlocked")


EXTREME_RECORDS = ((131071, -8192, -8192), (131071, 8191, 8191), (131071, -8192, 8191), (1, 8191, -8192),
                   (0, 0, 0), (0, -1, -1), (65536, -1, 0), (131071, 0, -8192))


def marker_event(kind, epoch, predicted):
    return (kind << 78) | (epoch << 59) | (int(predicted) << 58)


def record_event(head_time, depth, tangent_x, tangent_y):
    return (head_time << 45) | (depth << 28) | ((tangent_x & 0x3FFF) << 14) | (tangent_y & 0x3FFF)


def record_word(timestamp, depth, tangent_x, tangent_y, status=0):
    return ((timestamp & 0xFFFF) << 48) | ((depth & 0x1FFFF) << 31) | ((tangent_x & 0x3FFF) << 17) \
        | ((tangent_y & 0x3FFF) << 3) | (status & 0x7)


def event_fields(word):
    """Depth and tangents of a 64-bit line record, as the event carries them."""
    return (word >> 31) & 0x1FFFF, (word >> 17) & 0x3FFF, (word >> 3) & 0x3FFF


def flip(code, bit):
    """Flip code bit `bit`, counted from bit a (0) to bit j (9)."""
    return code ^ (1 << (9 - bit))


def decoded(code):
    """(control, value) of a valid code, None for a code violation."""
    if line.DECODE_CLASS[code] == line.VIOLATION:
        return None
    return bool(line.DECODE_CONTROL[code]), int(line.DECODE_VALUE[code])


def encoded(value, control, positive):
    return int(line.encode_symbol(value, control, positive)[0])


class LineEncoder:
    """Symbol stream with its running disparity, from the model's tables."""

    def __init__(self, positive=False):
        self.positive = positive
        self.codes = []

    def symbol(self, value, control=False):
        code, self.positive = line.encode_symbol(value, control, self.positive)
        self.codes.append(int(code))
        return len(self.codes) - 1

    def raw(self, code):
        self.codes.append(code & 0x3FF)

    def slot(self, values, control):
        first = len(self.codes)
        for value, is_control in zip(values, control):
            self.symbol(int(value), bool(is_control))
        return first

    def record(self, timestamp, depth, tangent_x, tangent_y, status=0):
        word = record_word(timestamp, depth, tangent_x, tangent_y, status)
        return self.slot([(word >> shift) & 0xFF for shift in range(56, -8, -8)], [False] * 8)

    def marker(self, epoch, copies=None, crc=None):
        copy_a, copy_b, copy_c = copies or (None, None, None)
        values, control = line.marker_slots([epoch], copy_a, copy_b, copy_c, crc)
        return self.slot(values[0], control[0])

    def idle(self, slots=1):
        for _ in range(8 * slots):
            self.symbol(line.K28_5, control=True)

    def bits(self):
        """Line bits in order, code bit a first."""
        return [(code >> (9 - i)) & 1 for code in self.codes for i in range(10)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.line = LineEncoder()
        self.lead = []
        self.expected = []
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.epoch = None
        self.words = []

    # expectations
    def expect_marker(self, epoch, predicted=False, gap=0):
        self.epoch = epoch
        self.expected.append((marker_event(KIND_MARKER, epoch, predicted), gap))

    def expect_synthetic(self, gap):
        self.epoch = (self.epoch + 1) & 0xFFFF
        self.expected.append((marker_event(KIND_SYNTHETIC, self.epoch, True), gap))
        self.counts["synthetic"] += 1

    def count(self, name, amount=1):
        self.counts[name] += amount

    # stream pieces
    def head_time(self, timestamp):
        overlap = ((timestamp >> 14) - self.epoch) & 3
        overlap = overlap - 4 if overlap >= 2 else overlap
        return ((((self.epoch + overlap) & 0xFFFF) << 14) | (timestamp & 0x3FFF)) & 0x3FFFFFFF

    def record(self, timestamp, depth, tangent_x, tangent_y, delivered=True):
        status = self.random.getrandbits(3)
        self.line.record(timestamp, depth, tangent_x, tangent_y, status)
        if delivered:
            self.expected.append((record_event(self.head_time(timestamp), depth, tangent_x, tangent_y), 0))
            self.words.append(record_word(timestamp, depth, tangent_x, tangent_y, status))

    def records(self, count, overlaps=(0, 1, 2, 3)):
        for index in range(count):
            overlap = overlaps[index % len(overlaps)]
            timestamp = ((((self.epoch + overlap) & 3) << 14) | self.random.getrandbits(14))
            self.record(timestamp, self.random.getrandbits(17), self.random.randint(-8192, 8191),
                        self.random.randint(-8192, 8191))

    def extreme_records(self):
        for index, (depth, tangent_x, tangent_y) in enumerate(EXTREME_RECORDS):
            timestamp = ((((self.epoch + index) & 3) << 14) | (0x3FFF if index % 2 else 0))
            self.record(timestamp, depth, tangent_x, tangent_y)

    def finish(self):
        self.line.idle(1)

    def write(self, directory, dated=None, latency=0):
        """Write the case; `dated` holds the model's (clock, word) events, which replace the gaps."""
        directory.mkdir(parents=True, exist_ok=True)
        bits = self.lead + self.line.bits()
        if len(bits) % 2:
            bits.append(0)
        with open(directory / "bits.hex", "w") as handle:
            for index in range(0, len(bits), 2):
                handle.write(f"{4 | (bits[index] << 1) | bits[index + 1]:x}\n")
        with open(directory / "expected.txt", "w") as handle:
            if dated is None:
                for value, gap in self.expected:
                    handle.write(f"E {value:020x} {gap}\n")
            else:
                # the model counts clocks from the first symbol, the lead bits shift them
                shift = (len(self.lead) + 1) // 2
                handle.write(f"L {latency}\nH {5 * len(self.line.codes) - 1 + shift}\n")
                for clock, word in dated:
                    handle.write(f"M {word:020x} {clock + shift}\n")
            handle.write("C " + " ".join(str(self.counts[name]) for name in COUNTERS) + "\n")


def case_basic(seed):
    case = Case("basic", seed)
    case.lead = [case.random.getrandbits(1) for _ in range(7)]
    case.line.idle(3)

    case.line.marker(0x1234)
    case.expect_marker(0x1234)
    case.records(12)
    case.record(case.epoch << 14 & 0xFFFF, 0, 5, -5)
    case.extreme_records()

    case.line.marker(0x1235)
    case.expect_marker(0x1235)
    case.line.idle(1)
    case.records(8)

    # epoch wraps through zero
    case.line.marker(0xFFFE)
    case.expect_marker(0x1236, predicted=True)
    case.records(4)
    case.line.marker(0xFFFF)
    case.expect_marker(0xFFFF)
    case.records(4)
    case.line.marker(0x0000)
    case.expect_marker(0x0000)
    case.records(8)
    case.line.marker(0x0001)
    case.expect_marker(0x0001)
    case.records(4)
    case.extreme_records()
    return case


def case_faults(seed):
    case = Case("faults", seed)
    case.lead = [case.random.getrandbits(1) for _ in range(3)]
    case.line.idle(2)
    case.line.marker(0x0100)
    case.expect_marker(0x0100)
    case.records(4)

    # data to K28.5 by one bit inside a record: D.28.5 with bit i flipped
    first = len(case.line.codes)
    case.record(0xBCBC, 0x1BCBC, -8192, 8191, delivered=False)
    index = first + 1
    assert decoded(case.line.codes[index]) == (False, 0xBC)
    case.line.codes[index] = flip(case.line.codes[index], 5)
    assert decoded(case.line.codes[index]) == (True, line.K28_5)
    case.count("slot_error")
    case.records(3)

    # data to K28.1 by one bit: slot error and a misplaced marker
    first = len(case.line.codes)
    case.record(0x3C3C, 0x03C3C, 0x03C, -0x3C, delivered=False)
    index = first + 1
    case.line.codes[index] = flip(case.line.codes[index], 5)
    assert decoded(case.line.codes[index]) == (True, line.K28_1)
    case.count("slot_error")
    case.count("misplaced")
    case.records(2)

    # a marker at position 0 forgets the phase, so a second one at it moves nothing
    case.line.marker(0x0101)
    case.expect_marker(0x0101)
    case.records(3)
    first = len(case.line.codes)
    case.record(0x3C3C, 0x03C3C, 0x03C, -0x3C, delivered=False)
    case.line.codes[first + 1] = flip(case.line.codes[first + 1], 5)
    case.count("slot_error")
    case.count("misplaced")
    case.records(2)

    # one copy corrupted, the majority still matches the CRC
    case.line.marker(0x0102, copies=(0x0102, 0x7F02, 0x0102))
    case.expect_marker(0x0102)
    case.records(2)

    # every copy corrupted in a different bit, only the majority passes
    copies = (0x0103 ^ 0x0001, 0x0103 ^ 0x0100, 0x0103 ^ 0x1000)
    assert all(line.crc8(value) != line.crc8(0x0103) for value in copies)
    case.line.marker(0x0103, copies=copies)
    case.expect_marker(0x0103)
    case.records(2)

    # copy and CRC corrupted together so that copy A alone passes
    bogus = 0x4104
    case.line.marker(0x0104, copies=(bogus, 0x0104, 0x0104), crc=line.crc8(bogus))
    case.expect_marker(0x0104, predicted=True)
    case.records(2)
    case.line.marker(0x0105)
    case.expect_marker(0x0105)
    case.records(2)

    # every check fails
    copies = (0x0A06, 0x01A6, 0x0B06)
    majority = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2])
    assert all(line.crc8(value) != 0 for value in copies + (majority,))
    case.line.marker(0x0106, copies=copies, crc=0x00)
    case.expect_marker(0x0106, predicted=True)
    case.count("marker_failure")
    case.records(2)

    # control symbol inside a marker
    first = case.line.marker(0x0107)
    case.line.codes[first + 3] = encoded(0xF7, True, False)
    case.expect_marker(0x0107, predicted=True)
    case.count("marker_failure")
    case.records(2)

    # code violation as symbol 0 of a slot
    case.line.raw(0b1111111111)
    for _ in range(7):
        case.line.symbol(0x55)
    case.count("slot_error")
    case.records(2)

    # the head restarts its counter, the new epoch waits for confirmation
    case.line.marker(0x2000)
    case.expect_marker(0x0108, predicted=True)
    case.records(2)
    case.line.marker(0x2001)
    case.expect_marker(0x2001)
    case.records(4)

    # framing slip of three symbols
    # The first misplaced K28.1 sits in an idle slot and its tail opens a
    # record slot that holds K28.5, which is a slot error. The second one at
    # the same phase moves the framing and is decoded as a marker.
    for _ in range(3):
        case.line.symbol(line.K28_5, control=True)
    case.line.idle(1)
    case.line.marker(0x2002)
    case.count("misplaced")
    case.line.idle(3)
    case.count("slot_error")
    case.line.marker(0x2003)
    case.count("misplaced")
    case.expect_marker(0x2002, predicted=True)
    case.records(3)
    case.line.marker(0x2004)
    case.expect_marker(0x2004)
    case.records(3)
    return case


def case_silent(seed):
    case = Case("silent", seed)
    case.lead = [case.random.getrandbits(1) for _ in range(5)]
    case.line.idle(2)
    case.line.marker(0x5000)
    case.expect_marker(0x5000)
    case.records(3)

    # idle line: synthetic markers 24,576 clocks after the marker, then every 16,384
    case.line.idle(1500)
    case.expect_synthetic(FIRST_SYNTHETIC)
    case.expect_synthetic(SYNTHETIC_PERIOD)
    case.expect_synthetic(SYNTHETIC_PERIOD)
    case.line.marker(0x5004)
    case.expect_marker(0x5004)
    case.records(3)

    # records without markers: the second synthetic lands on a record event and follows it
    case.line.marker(0x5005)
    case.expect_marker(0x5005)
    for slot in range(1100):
        case.records(1, overlaps=(0,))
        if slot == 613:
            case.expect_synthetic(FIRST_SYNTHETIC)
        if slot == 1023:
            case.expect_synthetic(SYNTHETIC_PERIOD + 1)
    case.line.marker(0x5008)
    case.expect_marker(0x5008)
    case.records(2)

    # silent line: every slot is an error, and the alignment holds
    case.line.marker(0x5009)
    case.expect_marker(0x5009)
    for _ in range(8 * 6):
        case.line.raw(line.SILENT_CODE)
    case.count("slot_error", 6)
    case.line.marker(0x500A)
    case.expect_marker(0x500A)
    case.records(2)
    return case


def case_realign(seed):
    case = Case("realign", seed)
    case.lead = [case.random.getrandbits(1) for _ in range(2)]
    case.line.idle(2)

    # no lock before the first good marker
    assert all(line.crc8(value) != 0 for value in (0x0111, 0x0222, 0x0333))
    case.line.marker(0x0777, copies=(0x0111, 0x0222, 0x0333), crc=0x00)
    case.count("marker_failure")
    for _ in range(3):
        case.line.record(0x1111, 1, 1, -1)
    case.count("dropped_unlocked", 3)
    case.line.marker(0x0300)
    case.expect_marker(0x0300)
    case.records(4)
    case.line.idle(1)
    case.line.codes += [encoded(line.K28_5, True, index % 2 == 1) for index in range(3)]
    stream = case.line.bits()

    # three extra bits inside the idle slot move the symbol boundary
    # The one symbol taken at the old offset falls on slot position 4, which
    # an idle slot does not examine.
    tail = LineEncoder(case.line.positive)
    tail.idle(2)
    tail.marker(0x0900)
    case.line = tail
    case.lead = case.lead + stream + [1, 0, 1]
    slipped = case.lead + tail.bits()
    commas = {encoded(value, True, positive) for value in (line.K28_1, line.K28_5) for positive in (False, True)}
    for index in range(3):
        start = len(case.lead) - 3 + 10 * index
        code = int("".join(map(str, slipped[start:start + 10])), 2)
        assert code not in commas and decoded(code) != (True, line.K28_1)
    case.expect_marker(0x0900)
    case.records(6)
    tail.marker(0x0901)
    case.expect_marker(0x0901)
    case.records(2)
    return case


CASES = {"basic": case_basic, "faults": case_faults, "silent": case_silent, "realign": case_realign}
MODEL_CASES = ("basic", "faults", "silent")


def check_model(name, case):
    """Compare the expectation with the model's decode; returns the differences and the dated events.

    The model is compared on framing, markers, counters, head times, raw
    record words and its decoded depth and tangents. The depth and tangents of
    each record event are taken from its raw word by this script's own reading
    of the record format.
    """
    result = lanes.receive(np.array(case.line.codes, dtype=np.int64), 0)
    order = sorted([(int(clock), 0, n) for n, clock in enumerate(result.record_clock)]
                   + [(int(clock), 1, n) for n, clock in enumerate(result.marker_clock)])
    problems = []
    if len(order) != len(case.expected):
        problems.append(f"{name}: {len(case.expected)} events expected, the model has {len(order)}")
    if len(result.record_clock) != len(case.words):
        problems.append(f"{name}: {len(case.words)} records delivered, the model has {len(result.record_clock)}")
    dated = []
    for index, ((clock, is_marker, n), (value, _)) in enumerate(zip(order, case.expected)):
        if is_marker:
            model = marker_event(int(result.marker_kind[n]), int(result.marker_epoch[n]),
                                 bool(result.marker_predicted[n]))
        else:
            word = int(result.record_word[n])
            depth, tangent_x, tangent_y = event_fields(word)
            model = (int(result.record_head_time[n]) << 45) | (depth << 28) | (tangent_x << 14) | tangent_y
            fields = (int(result.record_depth[n]), int(result.record_tangent_x[n]) & 0x3FFF,
                      int(result.record_tangent_y[n]) & 0x3FFF)
            if fields != (depth, tangent_x, tangent_y):
                problems.append(f"{name}: record {n} has fields {fields} in the model, "
                                f"{(depth, tangent_x, tangent_y)} by the record format")
                break
            if n < len(case.words) and word != case.words[n]:
                problems.append(f"{name}: record {n} decoded as {word:016x}, sent {case.words[n]:016x}")
                break
        if model != value:
            problems.append(f"{name}: event {index} expected {value:020x}, the model gives {model:020x}")
            break
        dated.append((clock, value))
    model_counts = dict(zip(COUNTERS, (result.stats[key] for key in
                                       ("slot_errors", "marker_failures", "synthetic", "misplaced", "unlocked_drops"))))
    if model_counts != case.counts:
        problems.append(f"{name}: counters {case.counts}, the model has {model_counts}")
    return problems, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", type=int, required=True,
                        help="lane clocks from a slot's last bit pair to its event, for dated cases")
    arguments = parser.parse_args()

    problems = []
    for depth, tangent_x, tangent_y in EXTREME_RECORDS:
        ours = record_word(0xC3A5, depth, tangent_x, tangent_y, 5)
        theirs = int(line.record_word(0xC3A5, depth, tangent_x, tangent_y, 5))
        if ours != theirs:
            problems.append(f"record {depth} {tangent_x} {tangent_y} packs as {ours:016x}, the model has {theirs:016x}")
    for name, build in CASES.items():
        case = build(arguments.seed)
        case.finish()
        dated = None
        if name in MODEL_CASES:
            found, dated = check_model(name, case)
            problems += found
        case.write(arguments.out / name, dated, arguments.latency)
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(1)

    # every code with its decode, bit 9 set for a violation
    with open(arguments.out / "decoder_table.hex", "w") as handle:
        for code in range(1024):
            entry = decoded(code)
            handle.write("200\n" if entry is None else f"{(int(entry[0]) << 8) | entry[1]:03x}\n")


if __name__ == "__main__":
    main()
