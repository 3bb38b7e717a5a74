import pytest

from paita_model import chain, lanes, line
from references import EPOCH, LaneStream, check, record_word


def lane_events():
    stream = LaneStream()
    first = stream.marker(0x1234)
    record = stream.record(record_word((0x1234 & 3) << 14 | 100, 5000, 7, -3, 5))
    wide = stream.record(record_word((0x1234 & 3) << 14 | 101, 131071, -8192, 8191, 7))
    held = stream.marker(0x0777)
    result = lanes.receive(stream.codes(), 5)
    clocks, words = result.event_words()
    return stream, (first, record, wide, held), [int(c) for c in clocks], [int(w) for w in words]


def test_lane_event_words():
    stream, slots, clocks, words = lane_events()
    head = 0x1234 * EPOCH + 100
    check(clocks, [stream.clock(slot) for slot in slots], "event clocks")
    # kind 79:78, lane 77:75, head time 74:45, depth 44:28, tangents 27:14 and 13:0, status dropped
    check(words, [
        (1 << 78) | (5 << 75) | (0x1234 << 59),
        (5 << 75) | (head << 45) | (5000 << 28) | (7 << 14) | 0x3FFD,
        (5 << 75) | ((head + 1) << 45) | (0x1FFFF << 28) | (0x2000 << 14) | 0x1FFF,
        (1 << 78) | (5 << 75) | (0x1235 << 59) | (1 << 58),
    ], "event words")
    check(max(words).bit_length() <= 80, True, "event width")


def test_record_fields_on_the_line():
    # timestamp 63:48, depth 47:31, tangent_x 30:17, tangent_y 16:3, status 2:0
    word = int(line.record_word(0xBEEF, 0x1ABCD, -2, 0x1555, 6))
    check(word, (0xBEEF << 48) | (0x1ABCD << 31) | (0x3FFE << 17) | (0x1555 << 3) | 6, "record word")
    check(word, record_word(0xBEEF, 0x1ABCD, -2, 0x1555, 6), "independent record word")
    check([int(v) for v in line.signed14([0x1FFF, 0x2000, 0x3FFF, 0])], [8191, -8192, -1, 0], "signed tangents")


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
    (lambda: lane_events()[3][3] >> 58 & 1, 0),
    (lambda: lane_events()[3][1] & 0x3FFF, 0x1FFD),
    (lambda: chain.frame_record(1, 0, 0, 0, 0, 0, FIX, TABLE)[12:14], [0xE000, 0x0000]),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
