#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench case files under tests/cases
# ============================================================================

import argparse
import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import attn_model as arith
from model import cluster
from model.cluster import (APB_READ, APB_WRITE, CONTROL, END, ERROR, EXPECT, FILL, ID, MBIST_FAIL0,
                           MBIST_FAIL1, QUERY, SCALE, SEG, STATUS, SYNC)
from model.stimulus import Stimulus, landmark_query

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# LANES of the RTL that the committed cases are written for
LANES = 2


class CaseBuilder:

    def __init__(self, lanes):
        self.lanes = lanes
        self.cluster = cluster.Cluster(lanes)
        self.tiles = []
        self.queries = []
        self.expects = []
        self.program = []

    def apb_write(self, address, data, refused=False):
        pslverr = self.cluster.apb_write(address, data)
        if pslverr != int(refused):
            raise cluster.ProgramError(f"write {address:#04x} {data:#010x} gives pslverr {pslverr}")
        self.program.append((APB_WRITE, address | pslverr << 8, data))

    def apb_read(self, address):
        self.program.append((APB_READ, address, self.cluster.apb_read(address)))

    def configure(self, control, walks, scale=arith.SCALE_RESET):
        self.apb_write(CONTROL, control)
        self.apb_write(SCALE, scale)
        for partition, walk in enumerate(walks):
            if walk is not None:
                self.apb_write(SEG[partition], cluster.Cluster.segment_word(walk))
        self.sync()

    def fill(self, partition, tile):
        self.cluster.fill(partition, tile)
        self.program.append((FILL, partition, len(self.tiles)))
        self.tiles.append(tile)

    def query(self, query, error=False):
        result = self.cluster.query(query)
        if result.error != error:
            raise cluster.ProgramError(f"query {len(self.queries)} out_error {int(result.error)}")
        self.program.append((QUERY, 0, len(self.queries)))
        self.program.append((EXPECT, int(result.error), len(self.expects)))
        self.queries.append(query)
        self.expects.append(cluster.pack_result(result.codes))
        return result

    def sync(self):
        self.cluster.sync()
        self.program.append((SYNC, 0, 0))

    def end(self):
        self.program.append((END, 0, 0))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        beats = [beat for tile in self.tiles for beat in tile.beats()]
        halves = [beat for query in self.queries for beat in cluster.query_beats(query)]
        lines = [cluster.program_line(*operation) for operation in self.program]
        for (name, digits), content in zip(cluster.CASE_FILES, (beats, halves, self.expects, lines)):
            cluster.write_hex(folder / name, content, digits)


# ============================================================================
# Runs
# ============================================================================


def full_walks(lanes):
    return [arith.full_walk(lanes)] * 4


def sustained(builder, stimulus):
    lanes = builder.lanes
    builder.apb_read(ID)
    builder.configure(0xF, full_walks(lanes))
    tiles = [stimulus.tile(landmarks=True) for _ in range(4)]
    for partition, tile in enumerate(tiles):
        builder.fill(partition, tile)
    builder.sync()

    # rising maxima, then M of +40 and -10 back to back
    landmarks = {8: "rise", 9: "high", 10: "low", 20: "high", 21: "low"}
    for number in range(32):
        if number in landmarks:
            builder.query(landmark_query(landmarks[number]))
        else:
            builder.query(stimulus.query(tiles, nan=number % 11 == 3))
    builder.sync()
    builder.end()


def one_partition(builder, stimulus):
    walks = [arith.full_walk(builder.lanes), None, None, None]
    builder.configure(0x1, walks)
    tile = stimulus.tile(landmarks=True)
    builder.fill(0, tile)
    builder.sync()
    for number in range(32):
        if number == 5:
            builder.query(landmark_query("rise"))
        else:
            builder.query(stimulus.query([tile]))
    builder.sync()
    builder.end()


def idle(builder, stimulus):
    lanes = builder.lanes
    registers = [ID, CONTROL, SCALE, STATUS, ERROR, MBIST_FAIL0, MBIST_FAIL1, *SEG, 0x30, 0xFC]
    builder.sync()
    for address in registers:
        builder.apb_read(address)

    # configuration round trips
    builder.apb_write(SCALE, 0x0000_1234)
    builder.sync()
    builder.apb_read(SCALE)
    builder.apb_write(SCALE, 0xFFFF_2E2B)
    builder.sync()
    builder.apb_read(SCALE)
    builder.apb_write(CONTROL, 0xFFFF_FFF5)
    builder.sync()
    builder.apb_read(CONTROL)
    builder.apb_write(CONTROL, 0xF)
    builder.sync()
    builder.apb_write(SEG[2], cluster.Cluster.segment_word(arith.Walk(3, 2, 7, 100)))
    builder.sync()
    builder.apb_read(SEG[2])
    builder.apb_write(SEG[2], cluster.Cluster.segment_word(arith.full_walk(lanes)))
    builder.sync()

    # read-only and unlisted addresses
    builder.apb_write(ID, 0)
    builder.apb_write(STATUS, 0xFFFF_FFFF)
    builder.apb_write(MBIST_FAIL0, 0xFFFF_FFFF)
    builder.apb_write(0x40, 0x1234_5678)
    builder.apb_write(ERROR, 0x1F)
    builder.sync()

    # steady traffic
    for _ in range(12):
        for address in registers:
            builder.apb_read(address)
    builder.end()


def patterns(builder, stimulus):
    lanes = builder.lanes
    walk = arith.Walk

    def run(control, walks, count, kinds=(), scale=arith.SCALE_RESET):
        builder.configure(control, walks, scale)
        active = [tiles[partition] for partition in range(4) if control >> partition & 1]
        for number in range(count):
            if number < len(kinds):
                builder.query(landmark_query(kinds[number]))
            else:
                builder.query(stimulus.query(active, scale=scale, nan=number == 2))

    def refill(partitions, walks):
        builder.configure(0xF, walks)
        for partition in partitions:
            tiles[partition] = stimulus.tile(landmarks=True)
            builder.fill(partition, tiles[partition])
        builder.sync()

    # stride factors 0 to 3
    tiles = [None] * 4
    refill(range(4), [walk(0, 1, lanes, 128), walk(0, 2, lanes, 128), walk(0, 4, lanes, 128),
                      walk(0, 8, lanes, 128)])
    run(0xF, [walk(0, 1, lanes, 128), walk(5, 2, 7, 128), walk(3, 4, 1, 40), walk(0, 8, 8, 75)],
        6, ("rise", "high", "low"))
    run(0xF, [walk(1, 3, 2, 127), walk(0, 6, 127, 128), walk(100, 12, 3, 101), walk(50, 24, 5, 50)], 4)
    run(0x5, [walk(0, 5, 1, 128), None, walk(7, 20, 2, 99), None], 3)
    run(0xF, [walk(10, 1, 4, 10), walk(127, 2, 1, 0), walk(64, 4, 3, 64), walk(50, 24, 5, 50)], 1)
    run(0xF, [walk(0, 1, lanes, 128), walk(0, 2, lanes, 128), walk(0, 4, lanes, 128), walk(0, 8, 8, 75)],
        3, scale=0x6000)

    # stride factors 4 to 6 and an odd stride of 127
    refill(range(4), [walk(0, 16, lanes, 128), walk(0, 32, lanes, 128), walk(0, 64, lanes, 128),
                      walk(0, 127, lanes, 128)])
    run(0xF, [walk(0, 16, 1, 128), walk(3, 32, 2, 128), walk(0, 64, lanes, 128), walk(0, 127, 1, 128)],
        6, ("high", "low", "rise"))
    run(0xF, [walk(17, 48, 9, 120), walk(64, 96, 1, 65), walk(1, 64, 127, 128), walk(127, 3, 1, 128)], 4)
    run(0x2, [None, walk(0, 32, 1, 128), None, None], 2)
    run(0xF, [walk(2, 80, 5, 127), walk(33, 32, 31, 128), walk(0, 64, 2, 77), walk(0, 5, lanes, 128)],
        4, ("low", "high"))

    # stride factors 1 and 2 again on two partitions
    refill((0, 3), [walk(0, 2, lanes, 128), None, None, walk(0, 4, lanes, 128)])
    run(0x9, [walk(1, 10, 3, 128), None, None, walk(2, 12, 6, 113)], 3)
    run(0xF, [walk(0, 2, lanes, 128), walk(0, 32, lanes, 128), walk(0, 64, lanes, 128), walk(0, 4, 8, 75)],
        6, ("rise", "high", "low", "high", "low"))

    # values whose largest exponent field differs from block to block, from
    # the floor (1) up to 14, so that each level of the block exponent's
    # compare decides some block's exponent
    builder.configure(0xF, [walk(0, 2, lanes, 128), walk(0, 1, lanes, 128), walk(0, 64, lanes, 128),
                            walk(0, 4, lanes, 128)])
    tiles[1] = stimulus.tile("graded", landmarks=True)
    builder.fill(1, tiles[1])
    builder.sync()
    run(0x2, [None, walk(0, 1, lanes, 128), None, None], 3)
    run(0xF, [walk(0, 2, lanes, 128), walk(3, 1, 5, 100), walk(0, 64, lanes, 128), walk(0, 4, 8, 75)], 2)
    builder.sync()
    builder.end()


def backpressure(builder, stimulus):
    builder.configure(0xF, full_walks(builder.lanes))
    tiles = [stimulus.tile(landmarks=True) for _ in range(4)]
    for partition, tile in enumerate(tiles):
        builder.fill(partition, tile)
    builder.sync()

    # head change while queries are in flight
    for _ in range(6):
        builder.query(stimulus.query(tiles))
    tiles[0] = stimulus.tile(landmarks=True)
    builder.fill(0, tiles[0])
    for _ in range(4):
        builder.query(stimulus.query(tiles))
    for partition in (1, 2, 3):
        tiles[partition] = stimulus.tile(landmarks=True)
        builder.fill(partition, tiles[partition])
    builder.query(landmark_query("high"))
    builder.query(landmark_query("low"))
    for _ in range(6):
        builder.query(stimulus.query(tiles))
    builder.sync()
    builder.end()


def errors(builder, stimulus):
    lanes = builder.lanes

    # refused SEGp values
    refused = ((0, 0, 4, 128), (0, 1, 0, 128), (128, 1, 4, 128), (0, 1, 4, 129),
               (0, 128, 4, 128), (0, 1, 200, 128), (0, 1, 4, 255))
    for number, (start, stride, dilation, limit) in enumerate(refused):
        word = start | stride << 8 | dilation << 16 | limit << 24
        builder.apb_write(SEG[number % 4], word, refused=True)
    builder.sync()
    for address in SEG:
        builder.apb_read(address)
    builder.apb_read(ERROR)
    builder.apb_write(ERROR, 0x2)
    builder.sync()
    builder.apb_read(ERROR)

    # tiles on partitions 0 to 2 with s = 0, none on 3
    builder.configure(0xF, full_walks(lanes))
    tiles = [stimulus.tile() for _ in range(3)]
    for partition, tile in enumerate(tiles):
        builder.fill(partition, tile)
    builder.sync()
    builder.apb_read(STATUS)

    # s of partition 1 changed to 1, partition 3 never filled
    walks = [arith.full_walk(lanes), arith.Walk(0, 2, lanes, 128), arith.full_walk(lanes), None]
    builder.configure(0x3, walks)
    builder.query(stimulus.query(tiles[0:1]), error=True)
    builder.configure(0x9, [None] * 4)
    builder.query(stimulus.query(tiles[0:1]), error=True)
    builder.configure(0xA, [None] * 4)
    builder.query(stimulus.query(tiles[1:2]), error=True)
    builder.configure(0xF, [None] * 4)
    builder.query(stimulus.query(tiles[0:3]), error=True)
    builder.sync()
    builder.apb_read(ERROR)
    builder.apb_write(ERROR, 0x1)
    builder.sync()
    builder.apb_read(ERROR)

    # empty walks are not errors
    builder.configure(0x1, [arith.Walk(10, 1, 4, 10), None, None, None])
    builder.query(stimulus.query(tiles[0:1]))

    # stride 3 has s = 0 again, so partition 1 walks
    builder.configure(0x7, [arith.full_walk(lanes), arith.Walk(1, 3, 5, 128), None, None])
    builder.query(stimulus.query(tiles[0:3]))
    builder.query(stimulus.query(tiles[0:3]))
    builder.sync()
    builder.apb_read(ERROR)
    builder.apb_read(STATUS)
    builder.end()


def basic(builder, stimulus):
    builder.configure(0xF, full_walks(builder.lanes))
    tiles = [stimulus.tile() for _ in range(4)]
    for partition, tile in enumerate(tiles):
        builder.fill(partition, tile)
    builder.sync()
    for _ in range(4):
        builder.query(stimulus.query(tiles))
    builder.sync()
    builder.end()


RUNS = {
    "sustained": (sustained, 101),
    "one_partition": (one_partition, 102),
    "idle": (idle, 103),
    "patterns": (patterns, 104),
    "backpressure": (backpressure, 105),
    "errors": (errors, 106),
    "basic": (basic, 107),
}


def generate(output, lanes, runs=RUNS):
    for name in runs:
        function, seed = RUNS[name]
        builder = CaseBuilder(lanes)
        function(builder, Stimulus(seed))
        builder.write(pathlib.Path(output) / name)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--lanes", type=int, default=LANES, choices=(2, 3, 4))
    parser.add_argument("--out", default=str(CASES))
    parser.add_argument("--run", action="append", choices=sorted(RUNS))
    arguments = parser.parse_args()
    generate(arguments.out, arguments.lanes, arguments.run or RUNS)


if __name__ == "__main__":
    main()
