# ============================================================================
# test_cluster.py : registers, refusals and stream formats of the cluster
# ============================================================================

import numpy as np
import pytest

from model import attn_model as arith
from model import cluster
from model.cluster import CONTROL, ERROR, ID, SCALE, SEG, STATUS, Cluster, ProgramError, Tile
from model.stimulus import Stimulus


def segment(start, stride, dilation, limit):
    return start | stride << 8 | dilation << 16 | limit << 24


@pytest.fixture(scope="module")
def tiles():
    stimulus = Stimulus(31)
    return [stimulus.tile() for _ in range(4)]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_reset_values(lanes):
    machine = Cluster(lanes)
    assert machine.apb_read(ID) == 0xA7C1_0040 + lanes
    assert machine.apb_read(CONTROL) == 0xF
    assert machine.apb_read(SCALE) == 0x2E2B
    assert machine.apb_read(STATUS) == 0x1
    assert machine.apb_read(SEG[3]) == segment(0, 1, lanes, 128)
    assert machine.apb_read(0x40) == 0


@pytest.mark.parametrize("word", [
    segment(0, 0, 4, 128), segment(0, 128, 4, 128), segment(0, 1, 0, 128), segment(0, 1, 128, 128),
    segment(128, 1, 4, 128), segment(255, 1, 4, 128), segment(0, 1, 4, 129), segment(0, 1, 4, 255),
])
def test_refused_segment_values(word):
    machine = Cluster()
    assert machine.apb_write(SEG[1], word) == 1
    assert machine.apb_read(SEG[1]) == segment(0, 1, 4, 128)
    assert machine.apb_read(ERROR) == 0x2
    assert not machine.commit_pending


@pytest.mark.parametrize("word", [
    segment(127, 127, 127, 128), segment(0, 1, 1, 0), segment(127, 1, 1, 127), segment(5, 64, 9, 1),
])
def test_accepted_segment_values(word):
    machine = Cluster()
    assert machine.apb_write(SEG[2], word) == 0
    assert machine.apb_read(SEG[2]) == word
    machine.sync()
    assert machine.apb_read(ERROR) == 0


def test_unused_bits_and_read_only():
    machine = Cluster()
    machine.apb_write(CONTROL, 0xFFFF_FFF5)
    machine.apb_write(SCALE, 0xABCD_1234)
    machine.apb_write(ID, 0)
    machine.sync()
    assert machine.apb_read(CONTROL) == 0x5
    assert machine.apb_read(SCALE) == 0x1234
    assert machine.apb_read(ID) == 0xA7C1_0044


def test_sync_rule():
    machine = Cluster()
    machine.apb_write(SCALE, 0x1000)
    with pytest.raises(ProgramError):
        machine.query(np.zeros(64, dtype=np.uint8))
    machine.sync()
    machine.query(np.zeros(64, dtype=np.uint8))
    with pytest.raises(ProgramError):
        machine.apb_read(STATUS)


# ----------------------------------------------------------------------------
# Refused and empty walks
# ----------------------------------------------------------------------------

def test_never_filled_partition_is_refused(tiles):
    machine = Cluster()
    machine.fill(0, tiles[0])
    machine.apb_write(CONTROL, 0x3)
    machine.sync()
    query = Stimulus(1).query(tiles[0:1])
    result = machine.query(query)
    assert result.error
    assert result.partitions[1].empty
    alone = arith.partition_result(query, tiles[0].keys, tiles[0].values, arith.full_walk(4), arith.SCALE_RESET, 4)
    assert result.codes == arith.merge([alone])
    machine.sync()
    assert machine.apb_read(ERROR) == 0x1


def test_stride_factor_recorded_at_fill(tiles):
    machine = Cluster()
    machine.apb_write(SEG[0], segment(0, 2, 4, 128))
    machine.apb_write(CONTROL, 0x1)
    machine.sync()
    machine.fill(0, tiles[0])
    assert machine.stores[0].factor == 1
    query = Stimulus(2).query(tiles[0:1])

    # stride 6 has s = 1 as well, stride 4 has s = 2
    machine.apb_write(SEG[0], segment(1, 6, 3, 128))
    machine.sync()
    assert not machine.query(query).error
    machine.apb_write(SEG[0], segment(0, 4, 4, 128))
    machine.sync()
    refused = machine.query(query)
    assert refused.error and refused.codes == [0] * 64

    # refilled with s = 2
    machine.fill(0, tiles[0])
    assert not machine.query(query).error


def test_all_refused_gives_zeros_with_error(tiles):
    machine = Cluster()
    result = machine.query(Stimulus(3).query(tiles))
    assert result.error and result.codes == [0] * 64


def test_empty_walks_give_zeros_without_error(tiles):
    machine = Cluster()
    for partition, tile in enumerate(tiles):
        machine.fill(partition, tile)
    for partition in range(4):
        machine.apb_write(SEG[partition], segment(20, 1, 4, 20 - partition))
    machine.sync()
    result = machine.query(Stimulus(4).query(tiles))
    assert not result.error and result.codes == [0] * 64

    machine.apb_write(CONTROL, 0x0)
    machine.sync()
    result = machine.query(Stimulus(4).query(tiles))
    assert not result.error and result.codes == [0] * 64


def test_status_after_fills(tiles):
    machine = Cluster()
    machine.fill(2, tiles[2])
    machine.fill(0, tiles[0])
    machine.sync()
    assert machine.apb_read(STATUS) == 0x51


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

def test_fill_beat_layout():
    keys = np.zeros((128, 64), dtype=np.uint8)
    values = np.zeros((128, 64), dtype=np.uint8)
    keys[5, 8 * 3 + 2] = 0xAB
    values[127, 63] = 0xCD
    beats = Tile(keys, values).beats()
    assert len(beats) == 512
    assert beats[8 * 1 + 3] == 0xAB << (64 * 1 + 8 * 2)
    assert beats[511] == 0xCD << 248
    assert sum(1 for beat in beats if beat) == 2


def test_stream_round_trips():
    rng = np.random.default_rng(8)
    tile = Tile(rng.integers(0, 256, (128, 64)).astype(np.uint8), rng.integers(0, 256, (128, 64)).astype(np.uint8))
    again = Tile.from_beats(tile.beats())
    assert np.array_equal(again.keys, tile.keys) and np.array_equal(again.values, tile.values)

    query = np.zeros(64, dtype=np.uint8)
    query[33] = 0x12
    beats = cluster.query_beats(query)
    assert beats == [0, 0x12 << 8]
    assert np.array_equal(cluster.query_from_beats(beats), query)

    codes = list(range(0x3F80, 0x3F80 + 64))
    assert cluster.pack_result(codes) >> (16 * 63) == 0x3F80 + 63
    assert cluster.unpack_result(cluster.pack_result(codes)) == codes
    assert cluster.program_line(cluster.EXPECT, 1, 7) == 0x0500_0001_0000_0007
