# ============================================================================
# attn_model.py : bit-accurate arithmetic of the attention cluster
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

DIMENSIONS = 64
BLOCKS = 8
BLOCK_WIDTH = 8
WORDS = 8
TILE_KEYS = 128
BANKS = 4
SCORE_MIN = -32768
SCORE_MAX = 32767
SCALE_RESET = 11819


def require(condition, text):
    # range claims of the arithmetic, kept under python -O as well
    if not condition:
        raise OverflowError(text)

# ============================================================================
# FP8 E4M3
# ============================================================================


def decode_fp8(code):
    sign = (code >> 7) & 1
    exponent_field = (code >> 3) & 15
    mantissa_field = code & 7

    # NaN reads as zero
    if exponent_field == 15 and mantissa_field == 7:
        return sign, 1, 0

    exponent = max(exponent_field, 1)
    mantissa = mantissa_field + 8 if exponent_field > 0 else mantissa_field
    return sign, exponent, mantissa


def fp8_value(code):
    sign, exponent, mantissa = decode_fp8(code)
    return (-1.0) ** sign * mantissa * 2.0 ** (exponent - 10)


# lookup tables by code
SIGN_TABLE = np.array([decode_fp8(code)[0] for code in range(256)], dtype=np.int64)
EXPONENT_TABLE = np.array([decode_fp8(code)[1] for code in range(256)], dtype=np.int64)
MANTISSA_TABLE = np.array([decode_fp8(code)[2] for code in range(256)], dtype=np.int64)
VALUE_TABLE = np.array([fp8_value(code) for code in range(256)], dtype=np.float64)


def fp8_values(codes):
    return VALUE_TABLE[np.asarray(codes, dtype=np.int64)]


def encode_fp8(values):
    # nearest code, ties to the even mantissa field, saturating at 448
    values = np.asarray(values, dtype=np.float64)
    finite = np.array([code for code in range(128) if code != 0x7F])
    magnitudes = VALUE_TABLE[finite]
    target = np.minimum(np.abs(values), 448.0)
    index = np.searchsorted(magnitudes, target)
    index = np.clip(index, 1, len(magnitudes) - 1)
    lower = magnitudes[index - 1]
    upper = magnitudes[index]
    take_upper = (upper - target < target - lower) | (
        (upper - target == target - lower) & (finite[index] % 2 == 0))
    chosen = np.where(take_upper, finite[index], finite[index - 1])
    chosen = np.where(target <= 0.0, 0, chosen)
    sign = np.where((values < 0) & (chosen != 0), 0x80, 0)
    return (chosen | sign).astype(np.uint8)


# ============================================================================
# Products, dot product and score
# ============================================================================


def product(query_code, key_code):
    query_sign, query_exponent, query_mantissa = decode_fp8(query_code)
    key_sign, key_exponent, key_mantissa = decode_fp8(key_code)
    magnitude = (query_mantissa * key_mantissa << (query_exponent + key_exponent - 2)) >> 10
    return -magnitude if query_sign ^ key_sign else magnitude


def dot_product(query, key):
    return sum(product(int(q), int(k)) for q, k in zip(query, key))


def dot_products(query, keys):
    query = np.asarray(query, dtype=np.int64)
    keys = np.asarray(keys, dtype=np.int64)
    mantissas = MANTISSA_TABLE[keys] * MANTISSA_TABLE[query]
    exponents = EXPONENT_TABLE[keys] + EXPONENT_TABLE[query] - 2
    magnitudes = np.left_shift(mantissas, exponents) >> 10
    negative = (SIGN_TABLE[keys] ^ SIGN_TABLE[query]) == 1
    return np.where(negative, -magnitudes, magnitudes).sum(axis=-1)


def score(dot, scale):
    return min(max((dot * scale) >> 16, SCORE_MIN), SCORE_MAX)


def scores(query, keys, scale):
    dots = dot_products(query, keys)
    return np.clip((dots * scale) >> 16, SCORE_MIN, SCORE_MAX)


# ============================================================================
# exp2 weight
# ============================================================================

EXP2_TABLE = [math.floor(32768 * 2.0 ** (-n / 16) + 0.5) for n in range(17)]
EXP2_TABLE_ARRAY = np.array(EXP2_TABLE, dtype=np.int64)


def exp2_weight(x):
    integer = x >> 8
    fraction = x & 255
    index = fraction >> 4
    step = fraction & 15
    upper = EXP2_TABLE[index]
    t = upper - (((upper - EXP2_TABLE[index + 1]) * step) >> 4)
    return t >> integer if integer < 16 else 0


def exp2_weights(x):
    x = np.asarray(x, dtype=np.int64)
    integer = x >> 8
    index = (x & 255) >> 4
    step = x & 15
    upper = EXP2_TABLE_ARRAY[index]
    t = upper - (((upper - EXP2_TABLE_ARRAY[index + 1]) * step) >> 4)
    return np.where(integer < 16, t >> np.minimum(integer, 15), 0)


# ============================================================================
# Walk and skewed bank layout
# ============================================================================


@dataclass(frozen=True)
class Walk:
    start: int
    stride: int
    dilation: int
    limit: int

    def refused(self):
        return (self.start > 127 or not 1 <= self.stride <= 127
                or not 1 <= self.dilation <= 127 or self.limit > 128)


def full_walk(lanes):
    return Walk(0, 1, lanes, 128)


def walk_keys(walk, lanes):
    # one list of LANES keys per group, keys at or beyond limit are masked
    if walk.refused():
        raise ValueError(f"refused walk {walk}")
    groups = []
    base = walk.start
    while base < walk.limit:
        groups.append([base + lane * walk.stride for lane in range(lanes)])
        base += walk.dilation
    return groups


def stride_factor(stride):
    return (stride & -stride).bit_length() - 1


def rotation(row_group, factor):
    if factor == 0:
        return 0
    if factor == 1:
        return row_group % 2
    return (row_group >> (factor - 2)) % 4


def bank_of(key, factor):
    return (key + rotation(key // 4, factor)) % BANKS


def fill_bank(word, row_group, factor):
    return (word + rotation(row_group, factor)) % BANKS


def row_of(key, word):
    return 8 * (key // 4) + word


# ============================================================================
# Partition
# ============================================================================


@dataclass
class PartitionResult:
    empty: bool
    maximum: int = 0
    total: int = 0
    accumulators: tuple = (0,) * DIMENSIONS
    exponents: tuple = (1,) * BLOCKS
    visits: int = 0
    groups: int = 0


def block_exponents(values):
    exponents = EXPONENT_TABLE[np.asarray(values, dtype=np.int64)]
    return exponents.reshape(-1, BLOCKS, BLOCK_WIDTH).max(axis=(0, 2))


def value_term(weight, value_code, block_exponent):
    sign, exponent, mantissa = decode_fp8(value_code)
    magnitude = (weight * mantissa << exponent) >> (block_exponent + 5)
    return -magnitude if sign else magnitude


def value_terms(weights, value_codes, exponents):
    # terms of one or more lanes, weights broadcast against value_codes
    codes = np.asarray(value_codes, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    if codes.ndim == 2:
        weights = weights[:, None]
    shifts = np.repeat(np.asarray(exponents, dtype=np.int64), BLOCK_WIDTH) + 5
    magnitudes = np.left_shift(weights * MANTISSA_TABLE[codes], EXPONENT_TABLE[codes]) >> shifts
    return np.where(SIGN_TABLE[codes] == 1, -magnitudes, magnitudes)


def accumulate(accumulators, terms, delta, first):
    if first:
        return terms.copy()
    return (accumulators >> min(delta, 31)) + terms


def partition_result(query, keys, values, walk, scale, lanes):
    groups = walk_keys(walk, lanes)
    if not groups:
        return PartitionResult(empty=True)

    key_scores = scores(query, keys, scale)
    values = np.asarray(values, dtype=np.int64)
    exponents = block_exponents(values)

    running = SCORE_MIN
    previous = 0
    total = 0
    accumulators = np.zeros(DIMENSIONS, dtype=np.int64)
    visits = 0

    for index, group in enumerate(groups):
        live = [key for key in group if key < walk.limit]
        visits += len(live)

        # running maximum and reference
        running = max(running, max(int(key_scores[key]) for key in live))
        maximum = (running + 255) >> 8
        delta = 0 if index == 0 else maximum - previous
        require(delta >= 0, "M fell within a walk")

        # weights and sum
        weights = [exp2_weight(256 * maximum - int(key_scores[key])) for key in live]
        total = (total >> min(delta, 31)) + sum(weights)
        require(total < 1 << 25, "sum beyond 25 bits")

        # value terms and block update
        terms = value_terms(weights, values[live], exponents)
        require(np.all(np.abs(terms) < 1 << 14), "value term beyond 14 bits")
        accumulators = accumulate(accumulators, terms.sum(axis=0), delta, index == 0)
        require(np.all(np.abs(accumulators) < 1 << 23), "accumulator beyond 24 bits")

        previous = maximum

    return PartitionResult(
        empty=False,
        maximum=previous,
        total=total,
        accumulators=tuple(int(value) for value in accumulators),
        exponents=tuple(int(value) for value in exponents),
        visits=visits,
        groups=len(groups),
    )


# ============================================================================
# Merge and BF16
# ============================================================================


def reciprocal(total):
    length = total.bit_length()
    require(15 <= length <= 27, "merged sum out of range")
    if length <= 25:
        normalized = total << (25 - length)
    else:
        normalized = total >> (length - 25)
    result = (1 << 49) // normalized
    require((1 << 24) <= result <= (1 << 25), "reciprocal out of range")
    return result, length


def to_bf16(value, exponent):
    # value x 2^exponent rounded to 8 significant bits, ties to even
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    drop = magnitude.bit_length() - 8
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 256:
            kept = 128
            drop += 1
    else:
        kept = magnitude << -drop
    biased = exponent + drop + 7 + 127
    if biased <= 0:
        return sign
    require(biased < 255, "BF16 overflow")
    return sign | biased << 7 | (kept & 0x7F)


def bf16_value(code):
    return float(np.array([code << 16], dtype=np.uint32).view(np.float32)[0])


def merge(results):
    present = [result for result in results if not result.empty]
    if not present:
        return [0] * DIMENSIONS

    # common reference and sum
    top = max(result.maximum for result in present)
    shifts = [top - result.maximum for result in present]
    total = sum(result.total >> min(shift, 31) for result, shift in zip(present, shifts))
    inverse, length = reciprocal(total)

    # per dimension
    output = []
    for dimension in range(DIMENSIONS):
        block = dimension // BLOCK_WIDTH
        frames = [result.exponents[block] - shift for result, shift in zip(present, shifts)]
        frame = max(frames)
        numerator = sum(result.accumulators[dimension] >> min(frame - own, 31)
                        for result, own in zip(present, frames))
        require(-(1 << 26) <= numerator < 1 << 26, "numerator beyond 27 bits")
        output.append(to_bf16(numerator * inverse, frame - 29 - length))
    return output
