import pytest

from paita_model import chain, lanes
from references import EPOCH, LaneStream, check, record_word


def lane_events():
    stream = LaneStream()
    first = stream.marker(0x1234)
    record = stream.record(record_word((0x1234 & 3) << 14 | 100, 5000, 7))
    held = stream.marker(0x0777)
    result = lanes.receive(stream.codes(), 5)
    clocks, words = result.event_words()
    return stream, (first, record, held), [int(c) for c in clocks], [int(w) for w in words]


def test_lane_event_words():
    stream, (first, record, held), clocks, words = lane_events()
    head = 0x1234 * EPOCH + 100
    check(clocks, [stream.clock(first), stream.clock(record), stream.clock(held)], "event clocks")
    check(words, [
        (1 << 62) | (5 << 59) | (0x1234 << 43),
        (5 << 59) | (head << 29) | (5000 << 12) | (7 << 2),
        (1 << 62) | (5 << 59) | (0x1235 << 43) | (1 << 42),
    ], "event words")


FIX = dict(reason=0, flags=1, u0=150, v0=96, delta_u=-64, delta_v=128, fix_x=-8192, fix_y=118720,
           score=0x00ABCDEF01234567, valid_cells=4000)
TABLE = dict(window_x=300, window_y=400, tile=1)


def test_frame_record_words():
    words = chain.frame_record(0x11234, 0x0142, 0x24567, 70000, 16000, 3, FIX, TABLE)
    check(words, [
        0x1234, 0x0142,
        0x4567, 0x0002,
        70000 & 0xFFFF, 70000 >> 16,
        16000, 3,
        0x0100, 150 | 96 << 8,
        0xFFC0, 0x0080,
        0xE000, 0xFFFF,
        0xCFC0, 0x0001,
        0x4567, 0x0123, 0xCDEF, 0x00AB,
        4000, 300, 400, 1,
    ], "frame record words 0 to 23")


@pytest.mark.parametrize("seen, expected", [
    (lambda: lane_events()[3][2] >> 42 & 1, 0),
    (lambda: chain.frame_record(1, 0, 0, 0, 0, 0, FIX, TABLE)[12:14], [0xE000, 0x0000]),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
