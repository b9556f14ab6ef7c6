# ============================================================================
# stimulus.py : tiles and queries for the model tests and cases
# ============================================================================

import numpy as np

from model import attn_model as arith
from model.cluster import Tile

NAN_CODES = (0x7F, 0xFF)

# Largest exponent field of each value block in a "graded" tile
GRADED_FIELDS = (1, 4, 5, 8, 9, 12, 13, 14)

# Dimensions reserved in tiles made with landmarks=True. The landmark queries
# read only these, so their maxima are known in advance.
RISE_DIMENSION = 63
LOW_DIMENSION = 62
HIGH_DIMENSION = 61


class Stimulus:
    # One head: every tile and query of a run shares the key scale of each
    # dimension, so a query can be tuned against all four tiles at once.

    def __init__(self, seed, key_spread=(-8, 5)):
        self.rng = np.random.default_rng(seed)
        self.key_exponents = self.rng.integers(key_spread[0], key_spread[1] + 1, arith.DIMENSIONS)
        self.key_exponents[[HIGH_DIMENSION, LOW_DIMENSION, RISE_DIMENSION]] = 0

    # ------------------------------------------------------------------------
    # Tiles
    # ------------------------------------------------------------------------

    def scatter(self, codes, fraction, choices=None):
        mask = self.rng.random(codes.shape) < fraction
        count = int(mask.sum())
        if choices is None:
            codes[mask] = self.rng.integers(0, 256, count)
        else:
            codes[mask] = self.rng.choice(choices, count)
        return codes

    def keys(self):
        scales = 2.0 ** self.key_exponents
        keys = arith.encode_fp8(self.rng.normal(0.0, 1.0, (arith.TILE_KEYS, arith.DIMENSIONS)) * scales)
        self.scatter(keys, 0.002, NAN_CODES)
        return keys

    def values(self, style="normal"):
        shape = (arith.TILE_KEYS, arith.DIMENSIONS)
        if style == "small":
            # magnitudes 2^-5 to 2^-4
            magnitude = (1.0 + self.rng.random(shape)) * 2.0 ** -5
            sign = self.rng.choice((-1.0, 1.0), shape)
            return arith.encode_fp8(sign * magnitude)
        if style == "graded":
            # Block b holds exponent fields up to GRADED_FIELDS[b] and no
            # more, with dimension 0 of the block at that field in every key.
            # Each level of the exponent compare then has a block whose
            # maximum sits at or just below it (specification, section 4.4).
            codes = np.zeros(shape, dtype=np.uint8)
            sign = self.rng.choice((-1.0, 1.0), shape)
            for block, field in enumerate(GRADED_FIELDS):
                columns = slice(block * arith.BLOCK_WIDTH, (block + 1) * arith.BLOCK_WIDTH)
                top = 2.0 ** (field - 7)
                magnitude = self.rng.random((arith.TILE_KEYS, arith.BLOCK_WIDTH)) * 1.9 * top
                magnitude[:, 0] = (1.0 + 0.875 * self.rng.random(arith.TILE_KEYS)) * top
                codes[:, columns] = arith.encode_fp8(sign[:, columns] * magnitude)
            return codes
        if style == "uniform":
            return self.rng.integers(0, 256, shape).astype(np.uint8)
        block_scales = 2.0 ** self.rng.integers(-7, 7, arith.BLOCKS)
        values = arith.encode_fp8(self.rng.normal(0.0, 1.0, shape) * np.repeat(block_scales, arith.BLOCK_WIDTH))
        self.scatter(values, 0.003)
        self.scatter(values, 0.002, NAN_CODES)
        return values

    def tile(self, style="normal", landmarks=False):
        keys = self.keys()
        if landmarks:
            self.place_landmarks(keys)
        return Tile(keys, self.values(style))

    def place_landmarks(self, keys):
        # rise: keys 0 to 3 peak at 1.625, keys 4 to 7 at 3.5, the rest lower
        rise = self.rng.choice((0.25, 0.5, 0.75, 1.0, 1.25, 1.5), arith.TILE_KEYS)
        rise[0:4] = self.rng.choice((0.5, 1.0, 1.25, 1.5), 4)
        rise[self.rng.integers(0, 4)] = 1.625
        rise[4:8] = self.rng.choice((1.0, 2.0, 2.5, 3.0), 4)
        rise[4 + self.rng.integers(0, 4)] = 3.5
        rise[8:] = self.rng.choice((0.25, 0.5, 1.0, 2.0, 2.5, 3.0, 3.25), arith.TILE_KEYS - 8)

        # high: one key at 5, the rest 2 to 4.5
        high = self.rng.choice((2.0, 2.5, 3.0, 3.5, 4.0, 4.5), arith.TILE_KEYS)
        high[self.rng.integers(0, arith.TILE_KEYS)] = 5.0

        # low: one key at 7, the rest 8 to 20
        low = self.rng.choice((8.0, 10.0, 12.0, 16.0, 20.0), arith.TILE_KEYS)
        low[self.rng.integers(0, arith.TILE_KEYS)] = 7.0

        keys[:, RISE_DIMENSION] = arith.encode_fp8(rise)
        keys[:, HIGH_DIMENSION] = arith.encode_fp8(high)
        keys[:, LOW_DIMENSION] = arith.encode_fp8(low)

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    def query(self, tiles, scale=arith.SCALE_RESET, spread=2.5, nan=False):
        # Scores are tuned by a power of two so that their deviation over the
        # keys of the given tiles is about spread (log2 units).
        base = self.rng.normal(0.0, 1.0, arith.DIMENSIONS) * 2.0 ** -self.key_exponents
        keys = np.concatenate([arith.fp8_values(tile.keys) for tile in tiles])
        for _ in range(8):
            query = arith.encode_fp8(base)
            deviation = np.std(keys @ arith.fp8_values(query)) * scale / 65536
            if deviation == 0:
                break
            step = np.clip(np.round(np.log2(spread / deviation)), -6, 6)
            if step == 0:
                break
            base = base * 2.0 ** step
        query = arith.encode_fp8(base)
        if nan:
            query[self.rng.integers(0, arith.DIMENSIONS)] = self.rng.choice(NAN_CODES)
        return query


def landmark_query(kind):
    # rise: maxima 2.34 then 5.05 in the first two groups, high: 39.7, low: -10.1
    query = np.zeros(arith.DIMENSIONS, dtype=np.uint8)
    if kind == "rise":
        query[RISE_DIMENSION] = arith.encode_fp8(8.0)
    elif kind == "high":
        query[HIGH_DIMENSION] = arith.encode_fp8(44.0)
    elif kind == "low":
        query[LOW_DIMENSION] = arith.encode_fp8(-8.0)
    else:
        raise ValueError(kind)
    return query
