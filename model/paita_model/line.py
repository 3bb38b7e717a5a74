import numpy as np

# 5b/6b as abcdei, (negative, positive) running disparity
SIX_BIT = (
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
)
K28_SIX = ("001111", "110000")

# 3b/4b as fghj, keyed by the running disparity ahead of the 4b block
FOUR_BIT_DATA = (
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
)
FOUR_BIT_ALTERNATE = ("0111", "1000")
FOUR_BIT_CONTROL = (
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
)

K28_1 = 0x3C
K28_5 = 0xBC
CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

# symbol classes after decode
DATA = 0
IDLE = 1
MARKER = 2
OTHER_K = 3
VIOLATION = 4

# code used by a silent lane, all zeros is never a valid code
SILENT_CODE = 0x000


def _disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _after(bits, positive):
    if bits in ("111000", "1100"):
        return False
    if bits in ("000111", "0011"):
        return True
    disparity = _disparity(bits)
    if disparity > 0:
        return True
    if disparity < 0:
        return False
    return positive


def encode_symbol(value, control=False, positive=False):
    """One symbol as (10-bit code, bit 9 = a; running disparity after it, True = positive)."""
    x = value & 0x1F
    y = (value >> 5) & 0x7
    column = int(positive)
    if control:
        if value not in CONTROL_CODES:
            raise ValueError(f"K.{x}.{y} is not a control code")
        six = K28_SIX[column] if x == 28 else SIX_BIT[x][column]
    else:
        six = SIX_BIT[x][column]
    positive = _after(six, positive)
    column = int(positive)
    if control and x == 28:
        four = FOUR_BIT_CONTROL[y][column]
    elif control:
        four = FOUR_BIT_ALTERNATE[column]
    elif y == 7 and ((not positive and x in (17, 18, 20)) or (positive and x in (11, 13, 14))):
        four = FOUR_BIT_ALTERNATE[column]
    else:
        four = FOUR_BIT_DATA[y][column]
    positive = _after(four, positive)
    return int(six + four, 2), positive


def _build_tables():
    encode_table = np.full((2, 512), -1, dtype=np.int16)
    flips = np.zeros(512, dtype=np.uint8)
    decode_value = np.zeros(1024, dtype=np.uint8)
    decode_class = np.full(1024, VIOLATION, dtype=np.uint8)
    decode_control = np.zeros(1024, dtype=bool)
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in CONTROL_CODES]
    for value, control in symbols:
        index = value | (int(control) << 8)
        after = []
        for positive in (False, True):
            code, positive_after = encode_symbol(value, control, positive)
            encode_table[int(positive), index] = code
            after.append(positive_after != positive)
            if decode_class[code] != VIOLATION and (decode_value[code] != value
                                                    or decode_control[code] != control):
                raise AssertionError(f"code {code:010b} decodes two ways")
            decode_value[code] = value
            decode_control[code] = control
            if not control:
                decode_class[code] = DATA
            elif value == K28_5:
                decode_class[code] = IDLE
            elif value == K28_1:
                decode_class[code] = MARKER
            else:
                decode_class[code] = OTHER_K
        # the flip of a symbol does not depend on the column, which lets the encoder vectorize
        if after[0] != after[1]:
            raise AssertionError(f"symbol {index:03x} flips in one column only")
        flips[index] = after[0]
    return encode_table, flips, decode_value, decode_class, decode_control


ENCODE_TABLE, FLIPS, DECODE_VALUE, DECODE_CLASS, DECODE_CONTROL = _build_tables()
VALID_CODES = np.flatnonzero(DECODE_CLASS != VIOLATION)


def encode(values, control=None, positive=False):
    """Encode a symbol stream; returns (uint16 codes, running disparity after the last symbol)."""
    values = np.asarray(values, dtype=np.int64)
    index = values & 0xFF
    if control is not None:
        index = index | (np.asarray(control, dtype=np.int64) << 8)
    flips = FLIPS[index].astype(np.int64)
    before = (np.cumsum(flips) - flips + int(positive)) & 1
    codes = ENCODE_TABLE[before, index]
    if np.any(codes < 0):
        raise ValueError("stream holds a control symbol that is not a K code")
    final = bool((int(flips.sum()) + int(positive)) & 1)
    return codes.astype(np.uint16), final


def decode(codes):
    """Decode codes; returns (values, classes) with the classes DATA, IDLE, MARKER, OTHER_K, VIOLATION."""
    codes = np.asarray(codes, dtype=np.int64) & 0x3FF
    return DECODE_VALUE[codes], DECODE_CLASS[codes]


def running_disparity_ok(codes, positive=False):
    """True when the codes follow the running disparity rules (used only to check the generator)."""
    for code in np.asarray(codes, dtype=np.int64):
        six = format(int(code) >> 4, "06b")
        four = format(int(code) & 0xF, "04b")
        for block in (six, four):
            disparity = _disparity(block)
            if (disparity > 0 and positive) or (disparity < 0 and not positive):
                return False
            if block in ("000111", "0011") and not positive:
                return False
            if block in ("111000", "1100") and positive:
                return False
            positive = _after(block, positive)
    return True


def _crc_table():
    table = np.zeros(256, dtype=np.uint8)
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table[byte] = crc
    return table


CRC_TABLE = _crc_table()


def crc8(epoch):
    """CRC-8 (0x07, zero start) over the high byte and then the low byte; scalar or array."""
    epoch = np.asarray(epoch, dtype=np.int64)
    crc = CRC_TABLE[(epoch >> 8) & 0xFF].astype(np.int64)
    crc = CRC_TABLE[crc ^ (epoch & 0xFF)].astype(np.int64)
    return int(crc) if crc.ndim == 0 else crc


def single_bit_errors(target):
    """Data codes that one flipped bit turns into the K code `target`, as {code: bit}."""
    found = {}
    for code in np.flatnonzero(DECODE_CLASS == DATA):
        for bit in range(10):
            flipped = int(code) ^ (1 << bit)
            if DECODE_CLASS[flipped] != VIOLATION and DECODE_CONTROL[flipped] \
                    and DECODE_VALUE[flipped] == target:
                found[int(code)] = bit
    return found


# slot payloads, eight (value, control) symbols per slot

def record_word(timestamp, depth, tangent_x, tangent_y, status=0):
    return ((np.asarray(timestamp, dtype=np.uint64) & np.uint64(0xFFFF)) << np.uint64(48)) \
        | ((np.asarray(depth, dtype=np.uint64) & np.uint64(0x1FFFF)) << np.uint64(31)) \
        | ((np.asarray(tangent_x, dtype=np.int64).astype(np.uint64) & np.uint64(0x3FFF)) << np.uint64(17)) \
        | ((np.asarray(tangent_y, dtype=np.int64).astype(np.uint64) & np.uint64(0x3FFF)) << np.uint64(3)) \
        | (np.asarray(status, dtype=np.uint64) & np.uint64(0x7))


def signed14(field):
    field = np.asarray(field, dtype=np.int64) & 0x3FFF
    return np.where(field >= 1 << 13, field - (1 << 14), field)


def record_slots(words):
    """Record slots for 64-bit words, high byte first; returns (values n x 8, control n x 8)."""
    words = np.asarray(words, dtype=np.uint64).reshape(-1)
    shifts = np.arange(56, -8, -8, dtype=np.uint64)
    values = ((words[:, None] >> shifts[None, :]) & np.uint64(0xFF)).astype(np.uint8)
    return values, np.zeros(values.shape, dtype=bool)


def marker_slots(epochs, copy_a=None, copy_b=None, copy_c=None, crc=None):
    """Marker slots: K28.1, copies A, B and C high byte first, then the CRC of the true epoch."""
    epochs = np.asarray(epochs, dtype=np.int64).reshape(-1) & 0xFFFF
    copies = [epochs if copy is None else np.asarray(copy, dtype=np.int64).reshape(-1) & 0xFFFF
              for copy in (copy_a, copy_b, copy_c)]
    check = crc8(epochs) if crc is None else np.asarray(crc, dtype=np.int64).reshape(-1) & 0xFF
    values = np.zeros((epochs.size, 8), dtype=np.uint8)
    values[:, 0] = K28_1
    for n, copy in enumerate(copies):
        values[:, 1 + 2 * n] = copy >> 8
        values[:, 2 + 2 * n] = copy & 0xFF
    values[:, 7] = check
    control = np.zeros(values.shape, dtype=bool)
    control[:, 0] = True
    return values, control


def idle_slots(count):
    values = np.full((count, 8), K28_5, dtype=np.uint8)
    return values, np.ones(values.shape, dtype=bool)
