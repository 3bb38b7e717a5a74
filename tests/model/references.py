import math
from fractions import Fraction

import numpy as np

EPOCH = 1 << 14

# 5b/6b codes abcdei for negative running disparity
SIX_MINUS = (
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
)

# 3b/4b codes fghj for negative running disparity, then the alternate 7
FOUR_MINUS = ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")
ALTERNATE_MINUS = "0111"
K28_FOUR_MINUS = ("0100", "1001", "0101", "0011", "0010", "1010", "0110", "1000")

K28_1 = 0x3C
K28_5 = 0xBC
K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def complement(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def ones_minus_zeros(bits):
    return 2 * bits.count("1") - len(bits)


def encode_symbol(value, control=False, positive=False):
    """10-bit code (bit 9 = a) and the running disparity after it."""
    x = value & 0x1F
    y = value >> 5

    # 6b block
    if control and x == 28:
        six = "001111"
    else:
        six = SIX_MINUS[x]
    if positive and (ones_minus_zeros(six) != 0 or six == "111000"):
        six = complement(six)
    if ones_minus_zeros(six) != 0:
        positive = not positive

    # 4b block
    if control and x == 28:
        four = K28_FOUR_MINUS[y]
        if not positive:
            four = complement(four)
    else:
        alternate = y == 7 and (control or (not positive and x in (17, 18, 20))
                                or (positive and x in (11, 13, 14)))
        four = ALTERNATE_MINUS if alternate else FOUR_MINUS[y]
        if positive and (ones_minus_zeros(four) != 0 or four == "1100"):
            four = complement(four)
    if ones_minus_zeros(four) != 0:
        positive = not positive
    return int(six + four, 2), positive


def code_table():
    """Every valid code as {code: (value, control)} over both disparity columns."""
    table = {}
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in K_CODES]
    for value, control in symbols:
        for positive in (False, True):
            code, _ = encode_symbol(value, control, positive)
            if code in table and table[code] != (value, control):
                raise AssertionError(f"code {code:010b} is claimed twice")
            table[code] = (value, control)
    return table


def crc8(data):
    """CRC-8, polynomial 0x07, zero start, no reflection, no final inversion."""
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def epoch_crc(epoch):
    return crc8([(epoch >> 8) & 0xFF, epoch & 0xFF])


class LaneStream:
    """Symbol stream of one lane, built slot by slot and encoded with running disparity."""

    def __init__(self):
        self.symbols = []
        self.slots = []

    def _slot(self, kind, symbols):
        self.slots.append((kind, len(self.symbols)))
        self.symbols.extend(symbols)
        return len(self.slots) - 1

    def idle(self, count=1):
        for _ in range(count):
            self._slot("idle", [(K28_5, True)] * 8)

    def marker(self, epoch, copy_a=None, copy_b=None, copy_c=None, crc=None):
        copies = [epoch if c is None else c for c in (copy_a, copy_b, copy_c)]
        check = epoch_crc(epoch) if crc is None else crc
        body = []
        for copy in copies:
            body += [((copy >> 8) & 0xFF, False), (copy & 0xFF, False)]
        return self._slot("marker", [(K28_1, True)] + body + [(check, False)])

    def record(self, word):
        return self._slot("record", [((word >> (56 - 8 * n)) & 0xFF, False) for n in range(8)])

    def raw(self, values):
        self.symbols.extend((value, False) for value in values)

    def start(self, slot):
        return self.slots[slot][1]

    def clock(self, slot):
        """Completion clock of the slot's eighth symbol."""
        return 5 * (self.start(slot) + 7) + 4

    def codes(self):
        positive = False
        codes = []
        for value, control in self.symbols:
            code, positive = encode_symbol(value, control, positive)
            codes.append(code)
        return np.array(codes, dtype=np.int64)

    def disparity_before(self, index):
        positive = False
        for value, control in self.symbols[:index]:
            _, positive = encode_symbol(value, control, positive)
        return positive


def record_word(timestamp, depth, tangent_x=0, tangent_y=0, status=0):
    return ((timestamp & 0xFFFF) << 48) | ((depth & 0x1FFFF) << 31) | ((tangent_x & 0x3FFF) << 17) \
        | ((tangent_y & 0x3FFF) << 3) | (status & 0x7)


def flip_to(code, target_value):
    """The one-bit flip of `code` that yields a code of the K symbol `target_value`, or None."""
    table = code_table()
    for bit in range(10):
        flipped = code ^ (1 << bit)
        if table.get(flipped) == (target_value, True):
            return flipped
    return None


# hazard fit by exact rational least squares

def plane_fit(points):
    """Least-squares plane z = a x + b y + c over (x, y, z) integer points, exactly.

    Returns (a, b, c, residual sum of squares) as Fractions, or None when the
    normal matrix is singular.
    """
    rows = [[Fraction(0)] * 4 for _ in range(3)]
    for x, y, z in points:
        basis = (x, y, 1)
        for r in range(3):
            for c in range(3):
                rows[r][c] += basis[r] * basis[c]
            rows[r][3] += basis[r] * z

    # gaussian elimination with exact pivots
    for column in range(3):
        pivot = next((r for r in range(column, 3) if rows[r][column] != 0), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(3):
            if r != column and rows[r][column] != 0:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [rows[r][k] - factor * rows[column][k] for k in range(4)]
    a, b, c = (rows[k][3] / rows[k][k] for k in range(3))
    residual = sum((z - a * x - b * y - c) ** 2 for x, y, z in points)
    return a, b, c, residual


def truncate(value):
    return math.floor(value) if value >= 0 else -math.floor(-value)


def hazard_entry(valid, elevation, fx, fy, footprint=9, min_valid=41, slope_limit=80,
                 rough_limit=16):
    """Map words 0 and 1 of footprint (fx, fy) from the exact plane fit."""
    half = (footprint - 1) // 2
    points = []
    for dy in range(footprint):
        for dx in range(footprint):
            if valid[fy + dy, fx + dx]:
                points.append((dx - half, dy - half, int(elevation[fy + dy, fx + dx])))
    fit = plane_fit(points) if len(points) >= min_valid else None
    if fit is None:
        return (1 << 12) | (1 << 16), 0
    a, b, _, residual = fit
    gx = max(-(1 << 17), min((1 << 17) - 1, truncate(64 * a)))
    gy = max(-(1 << 17), min((1 << 17) - 1, truncate(64 * b)))
    slope = min(4095, math.isqrt(gx * gx + gy * gy) >> 3)
    roughness = min(4095, math.isqrt(math.floor(residual / len(points))))
    word0 = slope
    if slope > slope_limit:
        word0 |= (1 << 13) | (1 << 16)
    if roughness > rough_limit:
        word0 |= (1 << 14) | (1 << 16)
    return word0, roughness


# masked, mean-removed SSD taken directly from the differences

def direct_score(mask, template, window, u, v):
    m = mask.astype(np.int64)
    difference = (template.astype(np.int64) - window[v:v + 64, u:u + 64].astype(np.int64)) * m
    n = int(m.sum())
    return n * int((difference * difference).sum()) - int(difference.sum()) ** 2


def check(seen, expected, what=""):
    """Assert equality, naming the quantity and the first difference."""
    if isinstance(seen, np.ndarray) or isinstance(expected, np.ndarray):
        seen_array = np.asarray(seen)
        expected_array = np.asarray(expected)
        assert seen_array.shape == expected_array.shape, \
            f"{what}: shape {seen_array.shape}, expected {expected_array.shape}"
        bad = np.argwhere(seen_array != expected_array)
        assert bad.size == 0, \
            f"{what}: {len(bad)} differ, first at {tuple(bad[0])}: seen " \
            f"{seen_array[tuple(bad[0])]}, expected {expected_array[tuple(bad[0])]}"
        return
    assert seen == expected, f"{what}: seen {seen!r}, expected {expected!r}"
