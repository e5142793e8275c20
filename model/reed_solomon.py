# ----------------------------------------------------------------------------
# reed_solomon.py
# RS(12,8) code over GF(16) and its decoder
# ----------------------------------------------------------------------------

from collections import namedtuple

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

PRIMITIVE_POLYNOMIAL = 0x13
FIELD_ORDER          = 15

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * 16

_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x10:
        _value ^= PRIMITIVE_POLYNOMIAL
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(16)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


# ----------------------------------------------------------------------------
# Code parameters
# ----------------------------------------------------------------------------

SYMBOLS        = 12
DATA_SYMBOLS   = 8
PARITY_SYMBOLS = 4

NONE = 0
CE   = 1
DE   = 2

CLASS_NAMES = {NONE: "NONE", CE: "CE", DE: "DE"}


def _generator():
    polynomial = [1]
    for root in range(PARITY_SYMBOLS):
        factor = alpha_power(root)
        product = [0] * (len(polynomial) + 1)
        for power, coefficient in enumerate(polynomial):
            product[power + 1] ^= coefficient
            product[power] ^= mul(coefficient, factor)
        polynomial = product
    return polynomial


# g[j] is the coefficient of x^j, g[4] = 1
GENERATOR = _generator()


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode(data):
    """Return the 12 symbols c[0..11] for the 8 data symbols d[0..7]."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError("need 8 data symbols")
    codeword = [0] * PARITY_SYMBOLS + [symbol & 0xF for symbol in data]

    remainder = list(codeword)
    for power in range(SYMBOLS - 1, PARITY_SYMBOLS - 1, -1):
        coefficient = remainder[power]
        if coefficient:
            shift = power - PARITY_SYMBOLS
            for index, term in enumerate(GENERATOR):
                remainder[shift + index] ^= mul(coefficient, term)

    for power in range(PARITY_SYMBOLS):
        codeword[power] = remainder[power]
    return codeword


def syndromes(codeword):
    result = []
    for root in range(PARITY_SYMBOLS):
        value = 0
        for position, symbol in enumerate(codeword):
            value ^= mul(symbol, alpha_power(root * position))
        result.append(value)
    return result


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

CodewordResult = namedtuple("CodewordResult", "symbols error_class count positions")


def decode(received):
    """Closed-form decoder. Returns corrected symbols, class, count and positions."""
    s0, s1, s2, s3 = syndromes(received)
    symbols = list(received)

    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return CodewordResult(symbols, NONE, 0, ())

    determinant = mul(s1, s1) ^ mul(s0, s2)

    # two-error hypothesis
    if determinant != 0:
        locator_1 = div(mul(s1, s2) ^ mul(s0, s3), determinant)
        locator_2 = div(mul(s1, s3) ^ mul(s2, s2), determinant)
        roots = []
        for position in range(SYMBOLS):
            inverse = alpha_power(-position)
            value = 1 ^ mul(locator_1, inverse) ^ mul(locator_2, mul(inverse, inverse))
            if value == 0:
                roots.append(position)
        if len(roots) != 2:
            return CodewordResult(symbols, DE, 0, ())
        first, second = roots
        x1 = alpha_power(first)
        x2 = alpha_power(second)
        y1 = div(s1 ^ mul(s0, x2), x1 ^ x2)
        y2 = s0 ^ y1
        if y1 == 0 or y2 == 0:
            return CodewordResult(symbols, DE, 0, ())
        symbols[first] ^= y1
        symbols[second] ^= y2
        return CodewordResult(symbols, CE, 2, (first, second))

    # one-error hypothesis
    if s0 == 0 or s1 == 0:
        return CodewordResult(symbols, DE, 0, ())
    locator = div(s1, s0)
    position = LOG[locator]
    if position >= SYMBOLS:
        return CodewordResult(symbols, DE, 0, ())
    if s2 != mul(s1, locator) or s3 != mul(s2, locator):
        return CodewordResult(symbols, DE, 0, ())
    symbols[position] ^= s0
    return CodewordResult(symbols, CE, 1, (position,))


# ----------------------------------------------------------------------------
# Beat: two codewords on the 96-bit bus
# ----------------------------------------------------------------------------

DEVICES       = 12
LANES         = 3
LANE_DEVICES  = 4
NO_DEVICE     = 0xF

BeatResult = namedtuple(
    "BeatResult",
    "data error_class class_a class_b count count_a count_b failing_device positions")


def data_symbols(data):
    """Split a 64-bit beat into the data symbols of codewords A and B."""
    symbols_a = [(data >> (4 * k)) & 0xF for k in range(DATA_SYMBOLS)]
    symbols_b = [(data >> (32 + 4 * k)) & 0xF for k in range(DATA_SYMBOLS)]
    return symbols_a, symbols_b


def data_word(symbols_a, symbols_b):
    data = 0
    for k in range(DATA_SYMBOLS):
        data |= symbols_a[PARITY_SYMBOLS + k] << (4 * k)
        data |= symbols_b[PARITY_SYMBOLS + k] << (32 + 4 * k)
    return data


def bus_word(codeword_a, codeword_b):
    """Device d drives W[8d+7:8d], low nibble A[d], high nibble B[d]."""
    word = 0
    for device in range(DEVICES):
        word |= (codeword_a[device] | (codeword_b[device] << 4)) << (8 * device)
    return word


def codewords(word):
    codeword_a = [(word >> (8 * device)) & 0xF for device in range(DEVICES)]
    codeword_b = [(word >> (8 * device + 4)) & 0xF for device in range(DEVICES)]
    return codeword_a, codeword_b


def encode_beat(data):
    symbols_a, symbols_b = data_symbols(data)
    return bus_word(encode(symbols_a), encode(symbols_b))


def worst_class(classes):
    return max(classes) if classes else NONE


def decode_beat(word):
    received_a, received_b = codewords(word)
    result_a = decode(received_a)
    result_b = decode(received_b)
    positions = sorted(set(result_a.positions) | set(result_b.positions))
    failing_device = positions[0] if positions else NO_DEVICE
    return BeatResult(
        data           = data_word(result_a.symbols, result_b.symbols),
        error_class    = worst_class([result_a.error_class, result_b.error_class]),
        class_a        = result_a.error_class,
        class_b        = result_b.error_class,
        count          = result_a.count + result_b.count,
        count_a        = result_a.count,
        count_b        = result_b.count,
        failing_device = failing_device,
        positions      = tuple(positions))


# ----------------------------------------------------------------------------
# Line: eight beats of one BL8 burst
# ----------------------------------------------------------------------------

BEATS = 8

LineResult = namedtuple(
    "LineResult", "data error_class beat_classes count failing_device ce_mask de_mask")


def decode_line(words):
    if len(words) != BEATS:
        raise ValueError("a line has 8 beats")
    beats = [decode_beat(word) for word in words]
    positions = [position for beat in beats for position in beat.positions]
    ce_mask = 0
    de_mask = 0
    for index, beat in enumerate(beats):
        if beat.error_class == CE:
            ce_mask |= 1 << index
        if beat.error_class == DE:
            de_mask |= 1 << index
    return LineResult(
        data           = [beat.data for beat in beats],
        error_class    = worst_class([beat.error_class for beat in beats]),
        beat_classes   = [beat.error_class for beat in beats],
        count          = sum(beat.count for beat in beats),
        failing_device = min(positions) if positions else NO_DEVICE,
        ce_mask        = ce_mask,
        de_mask        = de_mask)


# ----------------------------------------------------------------------------
# Devices and lanes
# ----------------------------------------------------------------------------

def device_lane(device):
    return device // LANE_DEVICES


def device_dq_bits(device):
    """Return (lane, msb, lsb) of the device on its lane's DQ bus."""
    low = 8 * (device % LANE_DEVICES)
    return device_lane(device), low + 7, low


def device_dqm_bit(device):
    return device_lane(device), device % LANE_DEVICES


def lane_words(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]


def word_from_lanes(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0xFFFFFFFF) << (32 * lane)
    return word
