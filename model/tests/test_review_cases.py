# ============================================================================
# test_review_cases.py : rising maxima and large jumps of M
# ============================================================================

import numpy as np
import pytest

from model import attn_model as arith
from model import cluster
from model.stimulus import Stimulus, landmark_query
from model.tests.test_error_bound import evaluate, unshifted

LANES = 4


@pytest.fixture(scope="module")
def tiles():
    stimulus = Stimulus(21)
    return [stimulus.tile(landmarks=True) for _ in range(4)]


def check_against_float(query, tiles, walks):
    case = evaluate(query, tiles, walks, arith.SCALE_RESET)
    error = np.abs(case["output"] - case["reference"])
    assert np.all(error <= case["stated"]), f"dimensions {np.flatnonzero(error > case['stated'])}"
    return case


def test_rising_maxima_within_walk(tiles):
    query = landmark_query("rise")
    for tile in tiles:
        scores = arith.scores(query, tile.keys, arith.SCALE_RESET)
        assert (scores[0:4].max() + 255) >> 8 == 3
        assert (scores[4:8].max() + 255) >> 8 == 6
        assert scores[8:].max() < scores[4:8].max()
    for walk in (arith.Walk(0, 1, LANES, 8), arith.full_walk(LANES)):
        check_against_float(query, tiles, [walk] * 4)


def test_rising_maxima_catch_unshifted_blocks(tiles, monkeypatch):
    # without the carried shift, group 0 counts 8 times too much
    monkeypatch.setattr(arith, "accumulate", unshifted)
    with pytest.raises(AssertionError):
        check_against_float(landmark_query("rise"), tiles, [arith.Walk(0, 1, LANES, 8)] * 4)


def test_back_to_back_maxima(tiles):
    machine = cluster.Cluster(LANES)
    for partition, tile in enumerate(tiles):
        machine.fill(partition, tile)
    walks = [arith.full_walk(LANES)] * 4

    for kind, maximum in (("high", 40), ("low", -10), ("high", 40), ("rise", 6)):
        query = landmark_query(kind)
        result = machine.query(query)
        assert [part.maximum for part in result.partitions] == [maximum] * 4
        assert not result.error

        output = np.array([arith.bf16_value(code) for code in result.codes])
        case = check_against_float(query, tiles, walks)
        assert np.array_equal(output, case["output"])


def test_unequal_walk_lengths(tiles):
    # limit 75 at dilation 8 against full tiles
    walks = [arith.full_walk(LANES), arith.full_walk(LANES), arith.full_walk(LANES), arith.Walk(0, 8, 8, 75)]
    stimulus = Stimulus(22)
    for _ in range(3):
        check_against_float(stimulus.query(tiles), tiles, walks)
    assert len(arith.walk_keys(walks[3], LANES)) == 10
