"""Number format, source codes and the arithmetic of the lanes and units."""

from fractions import Fraction

FRAC = 27
ONE_RAW = 1 << FRAC
WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1
ACC_MIN = -(1 << 47)
ACC_MAX = (1 << 47) - 1

# Source codes of the operand space
SOURCES = {
    "ZERO": 0, "ONE": 1, "TWO": 2, "HALF": 3, "THIRD": 4, "TWO_THIRDS": 5,
    "SQRT3_2": 6, "INV_SQRT3": 7, "REM_SCALE": 8,
    "RF0": 9, "RF1": 10, "RF2": 11, "RF3": 12,
    "RES0": 13, "RES1": 14, "RES2": 15, "RES3": 16,
    "REM0": 17, "REM1": 18, "REM2": 19, "REM3": 20,
    "ST_LO": 21, "ST_HI": 22, "PM_LO": 23, "PM_HI": 24,
    "SIN_VAL": 25, "SIN_SLOPE": 26, "COS_VAL": 27, "COS_SLOPE": 28,
    "ANG_FRAC": 29, "ANG_WRAP": 30,
    "SATD_SLOPE": 31, "SATD_OFFSET": 32, "SATQ_SLOPE": 33, "SATQ_OFFSET": 34,
    "SEED": 35, "VA": 36, "VB": 37, "VC": 38, "TLOAD": 39,
}

CONSTANTS = {
    "ZERO": 0x0000_0000,
    "ONE": 0x0800_0000,
    "TWO": 0x1000_0000,
    "HALF": 0x0400_0000,
    "THIRD": 0x02AA_AAAB,
    "TWO_THIRDS": 0x0555_5555,
    "SQRT3_2": 0x06ED_9EBA,
    "INV_SQRT3": 0x049E_69D1,
    "REM_SCALE": 0x0000_4000,
}


def to_signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def sat48(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def quantize(x):
    """Nearest Q4.27 word of a real number, saturated."""
    raw = int(Fraction(x) * ONE_RAW + Fraction(1, 2)) if x >= 0 else -int(-Fraction(x) * ONE_RAW + Fraction(1, 2))
    return min(max(raw, WORD_MIN), WORD_MAX)


def real(raw):
    return raw / ONE_RAW


def term(a, b, neg):
    product = a * b
    if neg:
        product = -product
    return product >> 14


def accumulate(preload, terms):
    """Exact lane accumulation: terms is a list of (a, b, neg) raw words."""
    acc = None
    for a, b, neg in terms:
        t = term(a, b, neg)
        acc = sat48((preload << 13) + t) if acc is None else sat48(acc + t)
    return acc


def round_even(acc):
    """Accumulator rounded half to even to 27 fraction bits, before the 32-bit saturation."""
    result = acc >> 13
    dropped = acc & 0x1FFF
    if dropped > 0x1000 or (dropped == 0x1000 and result & 1):
        result += 1
    return result


def write_back_saturates(acc):
    return not WORD_MIN <= round_even(acc) <= WORD_MAX


def write_back(acc):
    """Round half to even to 27 fraction bits and saturate; returns (result, remainder)."""
    result = round_even(acc)
    if result > WORD_MAX:
        return WORD_MAX, 0
    if result < WORD_MIN:
        return WORD_MIN, 0
    return result, acc - (result << 13)


# Reciprocal seed table
def seed_table():
    table = []
    for i in range(256):
        exact = Fraction(1 << 16) / (1 + Fraction(2 * i + 1, 512))
        table.append(int(exact + Fraction(1, 2)))
    return table


SEED_TABLE = seed_table()


def seed(d):
    if d < (1 << 23):
        return 0x7FFF_FFFF
    position = d.bit_length() - 1
    index = (d >> (position - 8)) & 0xFF
    return SEED_TABLE[index] << (38 - position)


def angle_lookup(x, sine_a, sine_b):
    """Angle unit: returns SIN_VAL, SIN_SLOPE, COS_VAL, COS_SLOPE, ANG_FRAC, ANG_WRAP."""
    phi = x & ((1 << 27) - 1)
    index = phi >> 19
    frac = (phi & 0x7FFFF) << 8
    word_a = sine_a[index]
    word_b = sine_b[(index + 64) & 0xFF]
    return (to_signed32(word_a), to_signed32(word_a >> 32),
            to_signed32(word_b), to_signed32(word_b >> 32), frac, phi)


def saturation_lookup(psi, table, machine):
    """Saturation unit, one axis: returns (slope, signed offset)."""
    magnitude = WORD_MAX if psi == WORD_MIN else abs(psi)
    segment = min(magnitude >> 24, 31)
    word = table[machine * 32 + segment]
    slope = to_signed32(word)
    offset = to_signed32(word >> 32)
    if psi < 0:
        offset = WORD_MAX if offset == WORD_MIN else -offset
    return slope, offset
