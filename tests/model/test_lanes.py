import numpy as np
import pytest

from paita_model import lanes
from references import EPOCH, K28_1, K28_5, LaneStream, check, encode_symbol, epoch_crc, flip_to, \
    record_word

MARKER = 1
SYNTHETIC = 2


def stamp(epoch, low):
    return ((epoch & 3) << 14) | low


def head_time(epoch, low):
    return (epoch * EPOCH + low) % (1 << 30)


def receive(stream):
    return lanes.receive(stream.codes(), 0)


def events(result):
    return [(int(c), int(k), int(e), bool(p)) for c, k, e, p in zip(
        result.marker_clock, result.marker_kind, result.marker_epoch, result.marker_predicted)]


def records(result):
    return [(int(c), int(t), int(d), int(x)) for c, t, d, x in zip(
        result.record_clock, result.record_head_time, result.record_depth, result.record_tangent_x)]


# reception of a clean lane

def test_clean_lane():
    stream = LaneStream()
    stream.raw([0x11, 0x22, 0x33])
    stream.idle(2)
    first = stream.marker(0x1234)
    one = stream.record(record_word(stamp(0x1234, 100), 5000, 7))
    two = stream.record(record_word(stamp(0x1234, 9000), 131071, -8192, 8191))
    second = stream.marker(0x1235)
    three = stream.record(record_word(stamp(0x1235, 16383), 1, 0))
    stream.idle()
    result = receive(stream)

    check(events(result), [(stream.clock(first), MARKER, 0x1234, False),
                           (stream.clock(second), MARKER, 0x1235, False)], "marker events")
    check(records(result), [
        (stream.clock(one), head_time(0x1234, 100), 5000, 7),
        (stream.clock(two), head_time(0x1234, 9000), 131071, -8192),
        (stream.clock(three), head_time(0x1235, 16383), 1, 0),
    ], "records")
    check(result.stats["slot_errors"], 0, "slot errors")
    check(result.stats["marker_failures"], 0, "marker failures")


# marker recovery

E = 0x2340


def marker_case(**faults):
    """Markers E and E + 1, then E + 2 with the faults given, then E + 3."""
    stream = LaneStream()
    stream.idle()
    stream.marker(E)
    stream.record(record_word(stamp(E, 10), 100, 1))
    stream.marker(E + 1)
    stream.record(record_word(stamp(E + 1, 10), 100, 1))
    faulty = stream.marker(E + 2, **faults)
    stream.record(record_word(stamp(E + 2, 10), 100, 1))
    stream.marker(E + 3)
    stream.record(record_word(stamp(E + 3, 10), 100, 1))
    return stream, faulty


@pytest.mark.parametrize("faults, predicted, failures", [
    (dict(copy_a=(E + 2) ^ 0x0F0F), False, 0),
    (dict(copy_b=(E + 2) ^ 0x8001), False, 0),
    (dict(copy_a=(E + 2) ^ 0x0001, copy_b=(E + 2) ^ 0x0001), False, 0),
    (dict(copy_b=(E + 2) ^ 0x0100, copy_c=(E + 2) ^ 0x0100), False, 0),
    (dict(copy_a=(E + 2) ^ 0x0001, copy_b=(E + 2) ^ 0x0001, copy_c=(E + 2) ^ 0x0002), True, 1),
    (dict(crc=epoch_crc(E + 2) ^ 0x80), True, 1),
], ids=["majority-a", "majority-b", "copy-c", "copy-a", "all-fail", "crc-byte"])
def test_marker_recovery(faults, predicted, failures):
    stream, faulty = marker_case(**faults)
    result = receive(stream)
    seen = events(result)
    check(len(seen), 4, "marker events")
    check(seen[2], (stream.clock(faulty), MARKER, E + 2, predicted), "event of the faulty marker")
    check(seen[3][2:], (E + 3, False), "marker after it")
    check(result.stats["marker_failures"], failures, "marker failures")
    check(len(result.record_clock), 4, "records kept")


@pytest.mark.parametrize("position, replacement", [(7, "K28.5"), (3, "violation"), (1, "K28.1")])
def test_marker_with_bad_symbol_fails(position, replacement):
    stream, faulty = marker_case()
    codes = stream.codes()
    index = stream.start(faulty) + position
    codes[index] = {"K28.5": encode_symbol(K28_5, True)[0], "K28.1": encode_symbol(K28_1, True)[0],
                    "violation": 0}[replacement]
    result = lanes.receive(codes, 0)
    seen = events(result)
    check(seen[2], (stream.clock(faulty), MARKER, E + 2, True), "event of the marker")
    check(result.stats["marker_failures"], 1, "marker failures")


# the CRC is linear with a zero start, and 0x0107 and 0x020E are multiples of the polynomial, so
# flipping either pattern leaves the CRC unchanged
SAME_CRC = (0x0107, 0x020E)


@pytest.mark.parametrize("copies, held", [
    ((0x6000, 0x6000 ^ 0x0107, 0x6000 ^ 0x020E), 0x6000),
    ((0x6000 ^ 0x8000, 0x6000 ^ 0x0107, 0x6000 ^ 0x020E), 0x6000 ^ 0x0107),
    ((0x6000 ^ 0x0001, 0x6000 ^ 0x0001, 0x6000 ^ 0x020E), 0x6000 ^ 0x020E),
], ids=["a-first", "b-next", "c-last"])
def test_copies_are_tried_in_order(copies, held):
    crc = epoch_crc(0x6000)
    for n, copy in enumerate(copies):
        assert (epoch_crc(copy) == crc) == (copy ^ 0x6000 in (0,) + SAME_CRC), f"copy {n}"
    majority = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2])
    assert epoch_crc(majority) != crc
    stream = LaneStream()
    stream.marker(E)
    stream.marker(E + 1)
    stream.marker(E + 2, copy_a=copies[0], copy_b=copies[1], copy_c=copies[2], crc=crc)
    confirm = stream.marker(held + 1)
    result = receive(stream)
    check([e[2:] for e in events(result)], [(E, False), (E + 1, False), (E + 2, True), (held + 1, False)],
          "held copy confirmed by the next marker")
    check(int(result.marker_clock[3]), stream.clock(confirm), "clock of the confirmation")


def test_majority_comes_before_the_copies():
    # copy A passes the CRC with another epoch, and the majority of B and C must win
    stream, faulty = marker_case(copy_a=(E + 2) ^ SAME_CRC[0])
    result = receive(stream)
    check(events(result)[2], (stream.clock(faulty), MARKER, E + 2, False), "majority taken")


def test_copy_a_passing_with_a_wrong_epoch_is_held():
    # copy A and the CRC corrupted together so that A passes its CRC with an epoch 768 too high
    wrong = E + 2 + 0x300
    assert epoch_crc(wrong) != epoch_crc(E + 2)
    stream, faulty = marker_case(copy_a=wrong, crc=epoch_crc(wrong))
    result = receive(stream)
    seen = events(result)
    check(seen[2], (stream.clock(faulty), MARKER, E + 2, True), "held candidate, prediction taken")
    check(seen[3][2:], (E + 3, False), "next marker taken")
    check(result.stats["marker_failures"], 0, "marker failures")
    check(int(result.record_head_time[2]), head_time(E + 2, 10), "record after the held marker")


def test_new_epoch_is_taken_on_confirmation():
    jump = 0x7000
    stream = LaneStream()
    stream.marker(E)
    stream.marker(E + 1)
    held = stream.marker(jump)
    stream.record(record_word(stamp(jump, 20), 100, 1))
    confirm = stream.marker(jump + 1)
    stream.record(record_word(stamp(jump + 1, 20), 100, 1))
    after = stream.marker(jump + 2)
    result = receive(stream)
    check(events(result)[2:], [(stream.clock(held), MARKER, E + 2, True),
                               (stream.clock(confirm), MARKER, jump + 1, False),
                               (stream.clock(after), MARKER, jump + 2, False)], "events")
    check(int(result.record_head_time[1]), head_time(jump + 1, 20), "record after the confirmation")


def test_unconfirmed_epoch_is_dropped_when_markers_resume():
    stream = LaneStream()
    stream.marker(E)
    stream.marker(E + 1)
    stream.marker(0x7000)
    stream.marker(E + 3)
    stream.marker(E + 4)
    result = receive(stream)
    check([e[2:] for e in events(result)], [(E, False), (E + 1, False), (E + 2, True),
                                           (E + 3, False), (E + 4, False)], "events")


def test_returns_wait_for_the_first_marker():
    stream = LaneStream()
    stream.marker(E, copy_a=E ^ 1, copy_b=E ^ 1, copy_c=E ^ 2)
    stream.record(record_word(stamp(E, 1), 100, 1))
    stream.record(record_word(stamp(E, 2), 100, 1))
    taken = stream.marker(0x0555)
    kept = stream.record(record_word(stamp(0x0555, 3), 100, 2))
    result = receive(stream)
    check(events(result), [(stream.clock(taken), MARKER, 0x0555, False)], "events")
    check(records(result), [(stream.clock(kept), head_time(0x0555, 3), 100, 2)], "records")
    check(result.stats["unlocked_drops"], 2, "records dropped before the first marker")


# epoch extension

@pytest.mark.parametrize("epoch, top, extended", [
    (0x1235, 1, 0x1235),
    (0x1235, 2, 0x1236),
    (0x1235, 3, 0x1233),
    (0x1235, 0, 0x1234),
    (0xFFFF, 0, 0x10000),
    (0x0000, 3, -1),
])
def test_epoch_extension(epoch, top, extended):
    low = 0x2A5A
    stream = LaneStream()
    stream.marker(epoch)
    stream.record(record_word((top << 14) | low, 100, 1))
    result = receive(stream)
    check(int(result.record_head_time[0]), (extended * EPOCH + low) % (1 << 30),
          f"head time, epoch {epoch:#06x}, timestamp bits 15:14 = {top}")


# synthetic markers

def test_silent_lane_gets_synthetic_markers():
    stream = LaneStream()
    last = stream.marker(E)
    stream.idle(2000)
    real = stream.marker(E + 5)
    stream.idle(650)
    result = receive(stream)
    c = stream.clock(last)
    synthetic = [(c + 24576 + 16384 * n, SYNTHETIC, E + 1 + n, True) for n in range(4)]
    c = stream.clock(real)
    expected = [(stream.clock(last), MARKER, E, False)] + synthetic \
        + [(stream.clock(real), MARKER, E + 5, False), (c + 24576, SYNTHETIC, E + 6, True)]
    check(events(result), expected, "marker events")
    check(result.stats["synthetic"], 5, "synthetic markers")


def test_synthetic_marker_yields_to_a_record_event():
    # 24,576 + 16,384 is a multiple of the 40-clock slot, so the second marker meets a record event
    stream = LaneStream()
    last = stream.marker(E)
    for n in range(1100):
        stream.record(record_word(stamp(E + n // 410, n % 8192), 100, n % 1024))
    result = receive(stream)
    c = stream.clock(last)
    check(events(result)[1:], [(c + 24576, SYNTHETIC, E + 1, True),
                               (c + 40961, SYNTHETIC, E + 2, True)], "synthetic markers")
    check(int(np.count_nonzero(result.record_clock == c + 40960)), 1, "record on the due clock")
    after = np.flatnonzero(result.record_clock > c + 24576)[0]
    check(int(result.record_head_time[after]), head_time(E + 1, after % 8192),
          "record extended with the synthetic epoch")


def test_marker_slot_on_the_due_clock_takes_its_place():
    stream = LaneStream()
    last = stream.marker(E)
    stream.idle(1023)
    real = stream.marker(E + 3)
    stream.idle(700)
    result = receive(stream)
    c = stream.clock(last)
    check(stream.clock(real), c + 40960, "marker slot completes on the due clock")
    check(events(result), [(c, MARKER, E, False), (c + 24576, SYNTHETIC, E + 1, True),
                           (c + 40960, MARKER, E + 2, True),
                           (c + 40960 + 24576, SYNTHETIC, E + 3, True)], "marker events")


# slot framing

def record_with(stream, epoch, low, symbol, target):
    """A record whose symbol `symbol` can be turned into `target` by one bit error."""
    word = record_word(stamp(epoch, low), 100, 3)
    positive = stream.disparity_before(len(stream.symbols))
    for n in range(symbol):
        _, positive = encode_symbol((word >> (56 - 8 * n)) & 0xFF, False, positive)

    # D.7.5 and D.7.2 sit one bit from K28.5, D.7.1 and D.7.6 one bit from K28.1
    byte = {(K28_5, True): 0xA7, (K28_5, False): 0x47,
            (K28_1, True): 0x27, (K28_1, False): 0xC7}[(target, positive)]
    shift = 56 - 8 * symbol
    word = (word & ~(0xFF << shift)) | (byte << shift)
    return stream.record(word)


def flip(codes, index, target):
    flipped = flip_to(int(codes[index]), target)
    assert flipped is not None, f"symbol {index} is not one bit from the K code"
    codes[index] = flipped


@pytest.mark.parametrize("target, symbol, misplaced, slot_errors", [
    (K28_5, 4, 0, 1),
    (K28_1, 4, 1, 1),
    (K28_5, 0, 0, 0),
])
def test_one_bit_error_costs_one_record(target, symbol, misplaced, slot_errors):
    stream = LaneStream()
    stream.marker(E)
    sent = []
    for n in range(12):
        if n == 5:
            hit = record_with(stream, E, 500 + n, symbol, target)
        else:
            sent.append((stream.record(record_word(stamp(E, 500 + n), 200 + n, n)), n))
    stream.marker(E + 1)
    sent.append((stream.record(record_word(stamp(E + 1, 7), 300, 9)), None))
    codes = stream.codes()
    flip(codes, stream.start(hit) + symbol, target)
    result = lanes.receive(codes, 0)

    expected = [(stream.clock(slot), head_time(E, 500 + n), 200 + n, n) for slot, n in sent[:-1]]
    expected.append((stream.clock(sent[-1][0]), head_time(E + 1, 7), 300, 9))
    check(records(result), expected, "records after the bit error")
    check(result.stats["slot_errors"], slot_errors, "slot errors")
    check(result.stats["misplaced"], misplaced, "misplaced markers")
    check([e[2:] for e in events(result)], [(E, False), (E + 1, False)], "marker events")


@pytest.mark.parametrize("symbols, between", [((4, 4), True), ((3, 5), False)],
                         ids=["marker-between", "two-phases"])
def test_misplaced_markers_that_do_not_move_the_framing(symbols, between):
    stream = LaneStream()
    stream.marker(E)
    hits = [record_with(stream, E, 1, symbols[0], K28_1)]
    kept = [stream.record(record_word(stamp(E, 2), 100, 2))]
    if between:
        stream.marker(E + 1)
    hits.append(record_with(stream, E, 3, symbols[1], K28_1))
    kept.append(stream.record(record_word(stamp(E, 4), 100, 4)))
    kept.append(stream.record(record_word(stamp(E, 5), 100, 5)))
    codes = stream.codes()
    for slot, symbol in zip(hits, symbols):
        flip(codes, stream.start(slot) + symbol, K28_1)
    result = lanes.receive(codes, 0)
    check([int(c) for c in result.record_clock], [stream.clock(slot) for slot in kept], "records kept")
    check(result.stats["misplaced"], 2, "misplaced markers")
    check(result.stats["slot_errors"], 2, "slot errors")


def test_two_agreeing_misplaced_markers_move_the_framing():
    stream = LaneStream()
    stream.marker(E)
    before = stream.record(record_word(stamp(E, 1), 100, 1))
    stream.marker(E + 1)

    # three extra symbols put the head's slots at phase 3 of the receiver's
    stream.raw([0x10, 0x20, 0x30])
    stream.idle()
    stream.record(record_word(stamp(E + 1, 2), 100, 2))
    stream.marker(E + 2)
    stream.idle()
    stream.record(record_word(stamp(E + 2, 3), 100, 3))
    moved = stream.marker(E + 3)
    three = stream.record(record_word(stamp(E + 3, 4), 100, 4))
    four = stream.record(record_word(stamp(E + 3, 5), 100, 5))
    confirm = stream.marker(E + 4)
    five = stream.record(record_word(stamp(E + 4, 6), 100, 6))
    result = receive(stream)

    check(records(result), [(stream.clock(before), head_time(E, 1), 100, 1),
                            (stream.clock(three), head_time(E + 3, 4), 100, 4),
                            (stream.clock(four), head_time(E + 3, 5), 100, 5),
                            (stream.clock(five), head_time(E + 4, 6), 100, 6)], "records")
    check(events(result)[2:], [(stream.clock(moved), MARKER, E + 2, True),
                               (stream.clock(confirm), MARKER, E + 4, False)], "markers after the move")
    check(result.stats["misplaced"], 2, "misplaced markers")
    check(result.stats["slot_errors"], 4, "slot errors")


@pytest.mark.parametrize("seen, expected", [
    (lambda: head_time(0x1235, 5), head_time(0x1236, 5)),
    (lambda: int(lanes.receive(marker_case(copy_a=(E + 2) ^ 1, copy_b=(E + 2) ^ 1,
                                           copy_c=(E + 2) ^ 2)[0].codes(), 0).marker_predicted[2]), 0),
    (lambda: lanes.receive(marker_case()[0].codes(), 0).stats["marker_failures"], 1),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
