# ============================================================================
# test_banks.py : exhaustive bank-conflict check of the skewed layout
# ============================================================================

import numpy as np
import pytest

from model import attn_model as arith
from model.cluster import PartitionStore, Tile


def published_rotation(row_group, factor):
    # Equation 3 of the cited paper read with the row group as Addr / Nbank,
    # which gives 2q mod 4 for s = 1
    if factor == 0:
        return np.zeros_like(row_group)
    if factor == 1:
        return (2 * row_group) % 4
    return arith.rotation(row_group, factor)


def find_conflict(rotation, lanes, masked_lanes=False):
    # Every stride 1 to 127, every start 0 to 127 and every group of the
    # dilation-1 walk to limit 128. Returns the first conflict or None.
    starts = np.repeat(np.arange(128), 128 - np.arange(128))
    groups = np.concatenate([np.arange(128 - start) for start in range(128)])
    bases = starts + groups
    for stride in range(1, 128):
        factor = arith.stride_factor(stride)
        keys = bases[:, None] + stride * np.arange(lanes)[None, :]
        banks = (keys + rotation(keys // 4, factor)) % arith.BANKS
        live = np.ones_like(keys, dtype=bool) if masked_lanes else keys < 128
        for first in range(lanes):
            for second in range(first + 1, lanes):
                clash = live[:, first] & live[:, second] & (banks[:, first] == banks[:, second])
                if clash.any():
                    row = int(np.argmax(clash))
                    return dict(stride=stride, start=int(starts[row]), group=int(groups[row]),
                                keys=keys[row].tolist(), banks=banks[row].tolist())
    return None


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_layout_is_conflict_free(lanes):
    assert find_conflict(arith.rotation, lanes) is None


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_masked_lanes_are_conflict_free_too(lanes):
    # keys beyond 127 with the unbounded row group, so a masked lane that
    # still reads never steals a bank
    assert find_conflict(arith.rotation, lanes, masked_lanes=True) is None


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_published_rule_conflicts_for_stride_factor_one(lanes):
    # keys 2 and 4 of stride 2 both land in bank 2
    conflict = find_conflict(published_rotation, lanes)
    assert conflict is not None
    assert (conflict["stride"], conflict["start"], conflict["group"]) == (2, 0, 2)
    assert conflict["banks"][:2] == [2, 2]


def test_no_rotation_conflicts():
    assert find_conflict(lambda row_group, factor: np.zeros_like(row_group), 2) is not None


def test_rotation_table():
    assert [arith.rotation(q, 1) for q in range(4)] == [0, 1, 0, 1]
    assert [arith.rotation(q, 2) for q in range(5)] == [0, 1, 2, 3, 0]
    assert [arith.rotation(q, 4) for q in range(0, 20, 4)] == [0, 1, 2, 3, 0]
    assert arith.bank_of(5, 0) == 1
    assert arith.bank_of(5, 1) == 2
    assert arith.row_of(5, 7) == 15


@pytest.mark.parametrize("factor", range(7))
def test_fill_and_gather_round_trip(factor):
    rng = np.random.default_rng(factor)
    tile = Tile(rng.integers(0, 256, (128, 64)).astype(np.uint8),
                rng.integers(0, 256, (128, 64)).astype(np.uint8))
    store = PartitionStore()
    store.load(tile, factor)
    keys, values = store.contents()
    assert np.array_equal(keys, tile.keys)
    assert np.array_equal(values, tile.values)

    # a walk with another s would gather a scrambled tile
    if factor >= 1:
        store.factor = factor - 1
        store.gathered = None
        keys, _ = store.contents()
        assert not np.array_equal(keys, tile.keys)
