# ============================================================================
# accuracy.py : float64 attention and the stated error bound
# ============================================================================

import numpy as np

from model import attn_model as arith

# Relative error of exp2_weight before its final shift, taken over all 256
# fractions. Weights lose under one LSB more in the shift.
EXP2_LOW = min(
    arith.exp2_weight(fraction) / (32768 * 2.0 ** (-fraction / 256)) - 1 for fraction in range(256))
EXP2_HIGH = max(
    arith.exp2_weight(fraction) / (32768 * 2.0 ** (-fraction / 256)) - 1 for fraction in range(256))

ROUNDING = 2.0 ** -8 + 2.0 ** -22


def visits(walk, lanes):
    return [key for group in arith.walk_keys(walk, lanes) for key in group if key < walk.limit]


def reference(query, tiles, walks, scale, lanes):
    # weights 2^(s q.k) over every key visit of every listed partition
    query_values = arith.fp8_values(query)
    exponents = []
    rows = []
    for tile, walk in zip(tiles, walks):
        keys = visits(walk, lanes)
        if not keys:
            continue
        exponents.append(arith.fp8_values(tile.keys[keys]) @ query_values * (scale / 65536))
        rows.append(arith.fp8_values(tile.values[keys]))
    if not rows:
        return np.zeros(arith.DIMENSIONS), np.zeros(arith.DIMENSIONS), np.array([])
    exponents = np.concatenate(exponents)
    rows = np.concatenate(rows)
    weights = np.exp2(exponents - exponents.max())
    output = weights @ rows / weights.sum()
    return output, np.abs(rows).max(axis=0), exponents


def weight_spread(scale):
    # half the relative spread of model weight over true weight
    score_width = scale / 2.0 ** 17 + 2.0 ** -8
    ratio = 2.0 ** score_width * (1 + EXP2_HIGH) / (1 + EXP2_LOW)
    return (ratio - 1) / 2


def error_bound(reference_output, largest, visit_count, total, block_exponents, scale):
    # Derived bound on |out - reference| for each dimension. total is the
    # merged sum L, block_exponents the largest x_b over the merged tiles.
    # The terms are the weight ratio error of the truncated products, the
    # score floor and the table, weights lost below one LSB in each visit,
    # sum bits lost in the shifts, and accumulator bits lost in each visit and
    # shift. BF16 rounding and the reciprocal add ROUNDING of the result.
    epsilon = weight_spread(scale)
    frames = 2.0 ** (np.repeat(np.asarray(block_exponents, dtype=np.float64), arith.BLOCK_WIDTH) - 5)
    lost_weight = visit_count
    lost_sum = visit_count + 4
    lost_numerator = (2 * visit_count + 4) * frames
    error = (epsilon * largest * (1 + lost_weight / total)
             + 2 * largest * lost_weight / total
             + largest * lost_sum / total
             + lost_numerator / total)
    return ROUNDING * np.abs(reference_output) + (1 + ROUNDING) * error


def stated_epsilon(scale):
    return (2.0 ** (scale / 2.0 ** 17 + 2.0 ** -8) - 1) / 2 + 0.00025


def stated_bound(reference_output, largest, visit_count, total, block_exponents, scale):
    # the rounded form given in the specification
    frames = 2.0 ** (np.repeat(np.asarray(block_exponents, dtype=np.float64), arith.BLOCK_WIDTH) - 5)
    return (0.004 * np.abs(reference_output) + 1.01 * stated_epsilon(scale) * largest
            + (visit_count + 2) * (3.25 * largest + 2.01 * frames) / total)


def merged_total(results):
    present = [result for result in results if not result.empty]
    top = max(result.maximum for result in present)
    return sum(result.total >> min(top - result.maximum, 31) for result in present)

