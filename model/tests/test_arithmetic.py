# ============================================================================
# test_arithmetic.py : hand-worked values of the partition and merge
# ============================================================================

import math

import numpy as np
import pytest

from model import attn_model as arith

ONE = 0x38
MINUS_ONE = 0xB8
THREE = 0x44
MAXIMUM = 0x7E


# ----------------------------------------------------------------------------
# FP8 decode
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("code, decoded, value", [
    (0x38, (0, 7, 8), 1.0),
    (0xB8, (1, 7, 8), -1.0),
    (0x7E, (0, 15, 14), 448.0),
    (0x77, (0, 14, 15), 240.0),
    (0x08, (0, 1, 8), 2.0 ** -6),
    (0x07, (0, 1, 7), 7 * 2.0 ** -9),
    (0x01, (0, 1, 1), 2.0 ** -9),
    (0x81, (1, 1, 1), -(2.0 ** -9)),
    (0x00, (0, 1, 0), 0.0),
    (0x7F, (0, 1, 0), 0.0),
    (0xFF, (1, 1, 0), 0.0),
])
def test_decode(code, decoded, value):
    assert arith.decode_fp8(code) == decoded
    assert arith.fp8_value(code) == value


def test_encode_inverts_decode():
    codes = np.array([code for code in range(256) if code not in (0x7F, 0xFF, 0x80)])
    assert np.array_equal(arith.encode_fp8(arith.fp8_values(codes)), codes)
    assert arith.encode_fp8(1000.0) == MAXIMUM
    assert arith.encode_fp8(1.0625) == ONE
    assert arith.encode_fp8(1.1875) == 0x3A


# ----------------------------------------------------------------------------
# Products, dot product and score
# ----------------------------------------------------------------------------

def test_product():
    assert arith.product(ONE, ONE) == 256
    assert arith.product(MINUS_ONE, ONE) == -256
    assert arith.product(MAXIMUM, MAXIMUM) == 448 * 448 * 256
    assert arith.product(MAXIMUM, MAXIMUM) < 1 << 26
    assert arith.product(0x01, 0x7E) == 224
    assert arith.product(0x01, 0x01) == 0
    assert arith.product(0x7F, ONE) == 0

    # 1.125 x 2^-5 by 1.75 x 2^-4 is 0.98 LSB: truncated to zero either sign
    assert arith.product(0x11, 0x1E) == 0
    assert arith.product(0x91, 0x1E) == 0

    # 1.875 x 1.875 = 3.515625 exactly
    assert arith.product(0x3F, 0x3F) == 900


def test_dot_product_matches_vector_form():
    rng = np.random.default_rng(5)
    query = rng.integers(0, 256, 64)
    keys = rng.integers(0, 256, (6, 64))
    vector = arith.dot_products(query, keys)
    assert [arith.dot_product(query, key) for key in keys] == list(vector)
    assert arith.dot_product([MAXIMUM] * 64, [MAXIMUM] * 64) == 64 * 448 * 448 * 256


def test_score():
    assert arith.score(64 * 256, arith.SCALE_RESET) == 2954
    assert arith.score(-64 * 256, arith.SCALE_RESET) == -2955
    assert arith.score(1 << 31, arith.SCALE_RESET) == 32767
    assert arith.score(-(1 << 31), arith.SCALE_RESET) == -32768
    assert arith.SCALE_RESET == round(math.log2(math.e) / 8 * 65536)


# ----------------------------------------------------------------------------
# exp2 weight
# ----------------------------------------------------------------------------

def test_exp2_table():
    assert arith.EXP2_TABLE[0] == 32768
    assert arith.EXP2_TABLE[8] == 23170
    assert arith.EXP2_TABLE[15] == 17109
    assert arith.EXP2_TABLE[16] == 16384

    # no entry sits near a half, so floating point rounds it safely
    for n in range(17):
        fraction = (32768 * 2.0 ** (-n / 16)) % 1
        assert abs(fraction - 0.5) > 1e-6


@pytest.mark.parametrize("x, weight", [
    (0, 32768),
    (8, 32074),
    (16, 31379),
    (255, 16430),
    (256, 16384),
    (512, 8192),
    (15 * 256, 1),
    (15 * 256 + 255, 0),
    (16 * 256, 0),
    (65536, 0),
])
def test_exp2_weight(x, weight):
    assert arith.exp2_weight(x) == weight
    assert arith.exp2_weights([x])[0] == weight


def test_exp2_weights_match_scalar():
    x = np.arange(0, 70000, 7)
    assert list(arith.exp2_weights(x)) == [arith.exp2_weight(int(value)) for value in x]


# ----------------------------------------------------------------------------
# Value terms, reciprocal and BF16
# ----------------------------------------------------------------------------

def test_value_term():
    assert arith.value_term(32768, ONE, 7) == 8192
    assert arith.value_term(32768, ONE, 15) == 32
    assert arith.value_term(32768, MINUS_ONE, 15) == -32
    assert arith.value_term(32768, 0x01, 15) == 0
    assert arith.value_term(32768, MAXIMUM, 15) == 14336
    terms = arith.value_terms([32768, 1000], [[ONE] * 64, [MINUS_ONE] * 64], [7] * 8)
    assert list(terms[:, 0]) == [8192, -250]


def test_reciprocal():
    assert arith.reciprocal(1 << 14) == (1 << 25, 15)
    assert arith.reciprocal((1 << 24) + 1) == ((1 << 49) // ((1 << 24) + 1), 25)
    assert arith.reciprocal(1 << 26) == (1 << 25, 27)
    assert arith.reciprocal(49152) == (22369621, 16)


@pytest.mark.parametrize("value, exponent, code", [
    (1, 0, 0x3F80),
    (256, 0, 0x4380),
    (257, 0, 0x4380),
    (258, 0, 0x4381),
    (259, 0, 0x4382),
    (-257, 0, 0xC380),
    (511, 0, 0x4400),
    (511, -9, 0x3F80),
    (3, -1, 0x3FC0),
    (0, 5, 0x0000),
    (1, -126, 0x0080),
    (1, -127, 0x0000),
    (-1, -127, 0x8000),
    (255, -134, 0x0000),
    (511, -135, 0x0080),
])
def test_bf16_rounding(value, exponent, code):
    assert arith.to_bf16(value, exponent) == code


def test_bf16_matches_float():
    rng = np.random.default_rng(9)
    for value in rng.integers(-(1 << 52), 1 << 52, 2000):
        value = int(value)
        exact = value * 2.0 ** -40
        code = arith.to_bf16(value, -40)
        assert abs(arith.bf16_value(code) - exact) <= 2.0 ** -8 * abs(exact)


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

def test_walk_keys():
    assert len(arith.walk_keys(arith.full_walk(4), 4)) == 32
    assert len(arith.walk_keys(arith.full_walk(3), 3)) == 43
    assert len(arith.walk_keys(arith.Walk(0, 1, 1, 128), 4)) == 128
    assert arith.walk_keys(arith.Walk(10, 1, 4, 10), 4) == []
    assert arith.walk_keys(arith.Walk(125, 2, 1, 128), 4) == [
        [125, 127, 129, 131], [126, 128, 130, 132], [127, 129, 131, 133]]
    assert arith.stride_factor(1) == 0
    assert arith.stride_factor(96) == 5
    assert arith.stride_factor(64) == 6
    assert arith.stride_factor(127) == 0


# ----------------------------------------------------------------------------
# Partition and merge
# ----------------------------------------------------------------------------

def single_key_tile(value_code):
    keys = np.zeros((128, 64), dtype=np.uint8)
    values = np.zeros((128, 64), dtype=np.uint8)
    values[0, 0] = value_code
    return keys, values


def test_single_visit():
    keys, values = single_key_tile(ONE)
    result = arith.partition_result([0] * 64, keys, values, arith.Walk(0, 1, 1, 1), arith.SCALE_RESET, 4)
    assert (result.empty, result.maximum, result.total) == (False, 0, 32768)
    assert result.accumulators[0] == 8192
    assert result.exponents == (7, 1, 1, 1, 1, 1, 1, 1)
    assert arith.merge([result])[0] == 0x3F80


def test_two_partitions():
    # weights 1/2 and 1 on values 1 and 3 give 7/3, rounded to 2.328125
    keys, values = single_key_tile(ONE)
    first = arith.partition_result([0] * 64, keys, values, arith.Walk(0, 1, 1, 1), arith.SCALE_RESET, 4)
    second = arith.PartitionResult(False, 1, 32768, (12288,) + (0,) * 63, (8,) + (1,) * 7)
    output = arith.merge([first, second])
    assert output[0] == 0x4015
    assert arith.bf16_value(output[0]) == 2.328125
    assert output[1:] == [0] * 63


def test_empty_and_refused():
    assert arith.merge([]) == [0] * 64
    assert arith.merge([arith.PartitionResult(empty=True)] * 4) == [0] * 64
    keys, values = single_key_tile(ONE)
    result = arith.partition_result([0] * 64, keys, values, arith.Walk(3, 1, 4, 3), arith.SCALE_RESET, 4)
    assert result.empty


def test_nan_query_and_key_read_as_zero():
    keys, values = single_key_tile(THREE)
    keys[0] = 0x7F
    query = [0xFF] * 64
    result = arith.partition_result(query, keys, values, arith.Walk(0, 1, 1, 1), arith.SCALE_RESET, 4)
    assert result.maximum == 0
    assert arith.bf16_value(arith.merge([result])[0]) == 3.0


def test_longest_walk_fits():
    # Dilation 1 over a tile of +-448 gives the widest sum and accumulator.
    # The last three groups mask 6 of the 512 lane slots.
    keys = np.full((128, 64), MAXIMUM, dtype=np.uint8)
    values = np.full((128, 64), MAXIMUM, dtype=np.uint8)
    values[:, 32:] = 0xFE
    result = arith.partition_result([0] * 64, keys, values, arith.Walk(0, 1, 1, 128), arith.SCALE_RESET, 4)
    assert (result.groups, result.visits) == (128, 506)
    assert result.total == 506 * 32768
    assert result.accumulators[0] == 506 * 14336
    assert result.accumulators[63] == -506 * 14336
    output = arith.merge([result] * 4)
    assert arith.bf16_value(output[0]) == 448.0
    assert arith.bf16_value(output[63]) == -448.0


def test_range_checks_fire(monkeypatch):
    keys, values = single_key_tile(ONE)
    with pytest.raises(ValueError):
        arith.walk_keys(arith.Walk(0, 1, 0, 128), 4)
    monkeypatch.setattr(arith, "exp2_weight", lambda x: 1 << 20)
    with pytest.raises(OverflowError):
        arith.partition_result([0] * 64, keys, values, arith.Walk(0, 1, 1, 128), arith.SCALE_RESET, 4)
