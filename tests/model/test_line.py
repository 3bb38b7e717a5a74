import numpy as np
import pytest

from paita_model import line
from references import K_CODES, K28_1, K28_5, check, code_table, encode_symbol, epoch_crc

TABLE = code_table()


def expected_class(code):
    if code not in TABLE:
        return line.VIOLATION
    value, control = TABLE[code]
    if not control:
        return line.DATA
    if value == K28_5:
        return line.IDLE
    if value == K28_1:
        return line.MARKER
    return line.OTHER_K


# codes from the published tables, both columns
ANCHORS = [
    (0x00, False, False, 0b1001110100),
    (0x00, False, True, 0b0110001011),
    (0x07, False, False, 0b1110001011),
    (0x07, False, True, 0b0001110100),
    (0xF1, False, False, 0b1000110111),
    (0xEB, False, True, 0b1101001000),
    (0xF7, False, False, 0b1110100001),
    (0xB5, False, False, 0b1010101010),
    (K28_5, True, False, 0b0011111010),
    (K28_5, True, True, 0b1100000101),
    (K28_1, True, False, 0b0011111001),
    (K28_1, True, True, 0b1100000110),
]


@pytest.mark.parametrize("value, control, positive, code", ANCHORS)
def test_published_codes(value, control, positive, code):
    check(encode_symbol(value, control, positive)[0], code, f"reference code of {value:#04x}")
    values, classes = line.decode([code])
    check((int(values[0]), int(classes[0])), (value, expected_class(code)), f"decode of {code:010b}")


def test_every_data_code_decodes_back_in_both_columns():
    for positive in (False, True):
        codes = np.array([encode_symbol(value, False, positive)[0] for value in range(256)])
        values, classes = line.decode(codes)
        check(values.astype(np.int64), np.arange(256), f"decoded values, positive={positive}")
        check(classes, np.full(256, line.DATA), f"decoded classes, positive={positive}")


@pytest.mark.parametrize("positive", [False, True])
def test_commas_decode_to_their_classes(positive):
    codes = [encode_symbol(K28_5, True, positive)[0], encode_symbol(K28_1, True, positive)[0]]
    values, classes = line.decode(codes)
    check(list(values), [K28_5, K28_1], "comma values")
    check(list(classes), [line.IDLE, line.MARKER], "comma classes")


def test_other_control_codes_are_other_k():
    others = [value for value in K_CODES if value not in (K28_1, K28_5)]
    for positive in (False, True):
        codes = [encode_symbol(value, True, positive)[0] for value in others]
        _, classes = line.decode(codes)
        check(list(classes), [line.OTHER_K] * len(others), f"K classes, positive={positive}")


def test_all_codes_classify_as_the_tables_say():
    codes = np.arange(1024)
    values, classes = line.decode(codes)
    expected = np.array([expected_class(code) for code in range(1024)])
    check(classes, expected, "class of every 10-bit code")
    known = np.array([code in TABLE for code in range(1024)])
    expected_values = np.array([TABLE[code][0] if code in TABLE else 0 for code in range(1024)])
    check(values[known].astype(np.int64), expected_values[known], "value of every valid code")
    check(int(known.sum()), 464, "valid codes over both columns")


@pytest.mark.parametrize("code", [
    0b0000000000,
    0b1111111111,
    0b0001111011,  # D.7 positive 6b block with a negative-column 4b block
    0b1110000100,  # D.7 negative 6b block with a positive-column 4b block
    0b0011111011,  # K28 negative 6b block with a data 4b block of the wrong column
    0b1111100000,
])
def test_code_violations(code):
    _, classes = line.decode([code])
    check(int(classes[0]), line.VIOLATION, f"class of {code:010b}")


def test_model_encoder_matches_the_tables():
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in K_CODES]
    for value, control in symbols:
        for positive in (False, True):
            seen = line.encode_symbol(value, control, positive)
            check(seen, encode_symbol(value, control, positive), f"encoding of {value:#04x} {control}")


@pytest.mark.parametrize("epoch, crc", [(0x0001, 0x07), (0x0100, 0x15), (0x8000, 0xB6)])
def test_crc_by_hand(epoch, crc):
    # x^8 = x^2 + x + 1 modulo the polynomial gives 0x07 for a low byte of one, 0x15 = (x^2 + x + 1)^2
    # for a high byte of one, and 0xB6 for the top bit
    check(line.crc8(epoch), crc, f"CRC of {epoch:#06x}")
    check(epoch_crc(epoch), crc, f"reference CRC of {epoch:#06x}")


def test_crc_of_every_epoch():
    epochs = np.arange(1 << 16)
    expected = np.array([epoch_crc(int(epoch)) for epoch in epochs])
    check(np.asarray(line.crc8(epochs)), expected, "CRC over all epochs")


@pytest.mark.parametrize("seen, expected", [
    (lambda: line.crc8(0x0001), 0x0E),
    (lambda: line.crc8(0x0100), 0x07),
    (lambda: int(line.decode([0b0011111010])[1][0]), line.MARKER),
    (lambda: int(line.decode([0b1001110100])[0][0]), 0x01),
])
def test_wrong_expectations_fail(seen, expected):
    with pytest.raises(AssertionError):
        check(seen(), expected)
