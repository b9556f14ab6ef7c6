# ============================================================================
# test_error_bound.py : model against float64 attention within the bound
# ============================================================================

import numpy as np
import pytest

from model import accuracy
from model import attn_model as arith
from model.cluster import Tile
from model.stimulus import Stimulus

LANES = 4

WALKS = [
    arith.Walk(0, 1, LANES, 128),
    arith.Walk(0, 1, 1, 128),
    arith.Walk(3, 2, 5, 128),
    arith.Walk(0, 8, 8, 75),
    arith.Walk(1, 3, 2, 127),
    arith.Walk(0, 16, 1, 128),
    arith.Walk(5, 64, 3, 100),
    arith.Walk(40, 1, 4, 40),
]

DISTRIBUTIONS = ("normal", "small", "uniform")
SCALES = (arith.SCALE_RESET, 0x4000, 0x1000)


def evaluate(query, tiles, walks, scale, lanes=LANES):
    results = [arith.partition_result(query, tile.keys, tile.values, walk, scale, lanes)
               for tile, walk in zip(tiles, walks)]
    output = np.array([arith.bf16_value(code) for code in arith.merge(results)])
    reference, largest, exponents = accuracy.reference(query, tiles, walks, scale, lanes)
    present = [result for result in results if not result.empty]
    if not present:
        return dict(output=output, reference=reference, empty=True)
    assert np.abs(exponents).max() < 127, "a score would saturate"
    visits = sum(result.visits for result in present)
    total = accuracy.merged_total(present)
    block_exponents = np.max([result.exponents for result in present], axis=0)
    return dict(
        output=output,
        reference=reference,
        largest=largest,
        empty=False,
        derived=accuracy.error_bound(reference, largest, visits, total, block_exponents, scale),
        stated=accuracy.stated_bound(reference, largest, visits, total, block_exponents, scale),
        scores=exponents,
    )


def sample_cases(seed, count):
    # queries against four tiles with random walks, some partitions empty
    stimulus = Stimulus(seed)
    rng = np.random.default_rng(seed + 1000)
    for distribution in DISTRIBUTIONS:
        tiles = [stimulus.tile(distribution) for _ in range(4)]
        for scale in SCALES:
            for _ in range(count):
                walks = [WALKS[index] for index in rng.integers(0, len(WALKS), 4)]
                query = stimulus.query(tiles, scale=scale, spread=rng.uniform(1.0, 4.0))
                yield distribution, scale, query, tiles, walks


def measure(seed=11, count=8):
    worst = dict(ratio=0.0, relative=0.0, stated_ratio=0.0)
    for distribution, scale, query, tiles, walks in sample_cases(seed, count):
        case = evaluate(query, tiles, walks, scale)
        if case["empty"]:
            assert not case["output"].any()
            continue
        error = np.abs(case["output"] - case["reference"])
        assert np.all(case["stated"] >= case["derived"])
        worst["ratio"] = max(worst["ratio"], float((error / case["derived"]).max()))
        worst["stated_ratio"] = max(worst["stated_ratio"], float((error / case["stated"]).max()))
        live = case["largest"] > 0
        worst["relative"] = max(worst["relative"], float((error[live] / case["largest"][live]).max()))
    return worst


# ----------------------------------------------------------------------------
# Random and small-magnitude inputs
# ----------------------------------------------------------------------------

def test_within_bound(capsys):
    worst = measure()
    with capsys.disabled():
        print(f"\nerror bound: worst error/derived bound {worst['ratio']:.4f}, "
              f"error/stated bound {worst['stated_ratio']:.4f}, "
              f"error/largest |v| {worst['relative']:.2e}")
    assert worst["ratio"] <= 0.5


def test_stated_epsilon_covers_derived():
    for scale in range(0, 65536, 97):
        assert accuracy.stated_epsilon(scale) >= accuracy.weight_spread(scale)
        assert accuracy.weight_spread(scale) <= 0.23
    assert abs(accuracy.stated_epsilon(arith.SCALE_RESET) - 0.034) < 0.0005


# ----------------------------------------------------------------------------
# Worst case of the score alignment
# ----------------------------------------------------------------------------

def test_bound_is_nearly_reached():
    # Each of the 64 products is 0.98 LSB in magnitude and truncates to
    # zero, so the model weighs keys 0 and 1 equally where float64 has them
    # 2^0.089 apart.
    keys = np.zeros((128, 64), dtype=np.uint8)
    values = np.zeros((128, 64), dtype=np.uint8)
    keys[0, :] = 0x1E
    keys[1, :] = 0x9E
    values[0, :] = 0x38
    values[1, :] = 0xB8
    query = np.full(64, 0x11, dtype=np.uint8)
    tile = Tile(keys, values)
    case = evaluate(query, [tile], [arith.Walk(0, 1, 2, 2)], arith.SCALE_RESET)
    error = np.abs(case["output"] - case["reference"])
    assert case["output"][0] == 0.0
    assert case["reference"][0] == pytest.approx(0.0308, abs=1e-4)
    assert np.all(error <= case["derived"])
    assert error[0] / case["derived"][0] > 0.8


# ----------------------------------------------------------------------------
# The check on a bad input
# ----------------------------------------------------------------------------

def unshifted(accumulators, terms, delta, first):
    return terms.copy() if first else accumulators + terms


def test_bound_catches_unshifted_accumulator(monkeypatch):
    monkeypatch.setattr(arith, "accumulate", unshifted)
    with pytest.raises(AssertionError):
        assert measure(count=1)["ratio"] <= 1.0


def test_bound_catches_reciprocal_off_by_one(monkeypatch):
    exact = arith.reciprocal
    monkeypatch.setattr(arith, "reciprocal", lambda total: (exact(total)[0], exact(total)[1] + 1))
    with pytest.raises(AssertionError):
        assert measure(count=1)["ratio"] <= 1.0
