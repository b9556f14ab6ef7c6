# ============================================================================
# cluster.py : cluster-level model that runs case programs
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import attn_model as arith

PARTITIONS = 4
IDENTIFICATION = 0xA7C1_0040

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID = 0x00
CONTROL = 0x04
SCALE = 0x08
STATUS = 0x0C
ERROR = 0x10
MBIST_START = 0x14
MBIST_FAIL0 = 0x18
MBIST_FAIL1 = 0x1C
SEG = (0x20, 0x24, 0x28, 0x2C)

ERROR_WALK = 1 << 0
ERROR_CONFIG = 1 << 1

# ----------------------------------------------------------------------------
# Program operations
# ----------------------------------------------------------------------------

END = 0x00
APB_WRITE = 0x01
APB_READ = 0x02
FILL = 0x03
QUERY = 0x04
EXPECT = 0x05
SYNC = 0x06
WAIT = 0x07


class ProgramError(Exception):
    pass


# ============================================================================
# Tiles and beats
# ============================================================================


def pack_words(codes):
    # 64 codes to eight 64-bit words, dimension 8w+i in bits 8i+7 to 8i of word w
    data = np.asarray(codes, dtype=np.uint8).tobytes()
    return [int.from_bytes(data[8 * word:8 * word + 8], "little") for word in range(arith.WORDS)]


def unpack_words(words):
    data = b"".join(word.to_bytes(8, "little") for word in words)
    return np.frombuffer(data, dtype=np.uint8).copy()


@dataclass
class Tile:
    keys: np.ndarray
    values: np.ndarray

    def beats(self):
        key_words = [pack_words(row) for row in self.keys]
        value_words = [pack_words(row) for row in self.values]
        beats = []
        for index in range(512):
            words = value_words if index >> 8 else key_words
            row_group = (index >> 3) & 31
            word = index & 7
            data = 0
            for lane in range(4):
                data |= words[4 * row_group + lane][word] << (64 * lane)
            beats.append(data)
        return beats

    @classmethod
    def from_beats(cls, beats):
        words = np.zeros((2, arith.TILE_KEYS, arith.WORDS), dtype=object)
        for index, data in enumerate(beats):
            row_group = (index >> 3) & 31
            for lane in range(4):
                words[index >> 8, 4 * row_group + lane, index & 7] = (data >> (64 * lane)) & (2**64 - 1)
        keys = np.array([unpack_words(list(row)) for row in words[0]])
        values = np.array([unpack_words(list(row)) for row in words[1]])
        return cls(keys, values)


def query_beats(query):
    data = np.asarray(query, dtype=np.uint8).tobytes()
    return [int.from_bytes(data[0:32], "little"), int.from_bytes(data[32:64], "little")]


def query_from_beats(beats):
    data = beats[0].to_bytes(32, "little") + beats[1].to_bytes(32, "little")
    return np.frombuffer(data, dtype=np.uint8).copy()


def pack_result(codes):
    return sum(int(code) << (16 * dimension) for dimension, code in enumerate(codes))


def unpack_result(data):
    return [(data >> (16 * dimension)) & 0xFFFF for dimension in range(arith.DIMENSIONS)]


# ============================================================================
# Partition storage
# ============================================================================


class PartitionStore:
    # Banks 0 to 3 hold keys and 4 to 7 values, 256 rows of 64 bits each.

    def __init__(self):
        self.banks = np.zeros((8, 256), dtype=np.uint64)
        self.valid = False
        self.factor = 0
        self.gathered = None

    def write_beat(self, index, data, factor):
        value = index >> 8
        row_group = (index >> 3) & 31
        word = index & 7
        for lane in range(4):
            bank = arith.fill_bank(lane, row_group, factor)
            self.banks[4 * value + bank, 8 * row_group + word] = (data >> (64 * lane)) & (2**64 - 1)

    def load(self, tile, factor):
        self.valid = False
        self.factor = factor
        for index, data in enumerate(tile.beats()):
            self.write_beat(index, data, factor)
        self.valid = True
        self.gathered = None

    def read(self, value, key):
        bank = arith.bank_of(key, self.factor)
        words = [int(self.banks[4 * value + bank, arith.row_of(key, word)]) for word in range(arith.WORDS)]
        return unpack_words(words)

    def contents(self):
        # the banks change only on a fill, so the gathered tile is kept
        if self.gathered is None:
            keys = np.array([self.read(0, key) for key in range(arith.TILE_KEYS)])
            values = np.array([self.read(1, key) for key in range(arith.TILE_KEYS)])
            self.gathered = keys, values
        return self.gathered


# ============================================================================
# Cluster
# ============================================================================


@dataclass
class QueryResult:
    codes: list
    error: bool
    partitions: list = field(default_factory=list)


class Cluster:

    def __init__(self, lanes=4):
        if not 2 <= lanes <= 4:
            raise ValueError(f"LANES {lanes}")
        self.lanes = lanes
        self.control = 0xF
        self.scale = arith.SCALE_RESET
        self.walks = [arith.full_walk(lanes) for _ in range(PARTITIONS)]
        self.stores = [PartitionStore() for _ in range(PARTITIONS)]
        self.error = 0
        self.commit_pending = False
        self.traffic_since_sync = False

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    @staticmethod
    def segment_word(walk):
        return walk.start | walk.stride << 8 | walk.dilation << 16 | walk.limit << 24

    @staticmethod
    def segment_walk(word):
        return arith.Walk(word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF, (word >> 24) & 0xFF)

    def settled(self, name):
        # STATUS and ERROR trail the core, so cases read them only after SYNC
        if self.traffic_since_sync or self.commit_pending:
            raise ProgramError(f"{name} read is only defined right after SYNC")

    def status(self):
        self.settled("STATUS")
        valid = sum(1 << partition for partition, store in enumerate(self.stores) if store.valid)
        return 0x1 | valid << 4

    def apb_read(self, address):
        if address == ID:
            return IDENTIFICATION + self.lanes
        if address == CONTROL:
            return self.control
        if address == SCALE:
            return self.scale
        if address == STATUS:
            return self.status()
        if address == ERROR:
            self.settled("ERROR")
            return self.error
        if address in SEG:
            return self.segment_word(self.walks[SEG.index(address)])
        return 0

    def apb_write(self, address, data):
        # returns the expected pslverr
        if address == CONTROL:
            self.control = data & 0xF
        elif address == SCALE:
            self.scale = data & 0xFFFF
        elif address in SEG:
            walk = self.segment_walk(data)
            if walk.refused():
                self.error |= ERROR_CONFIG
                return 1
            self.walks[SEG.index(address)] = walk
        elif address == ERROR:
            self.error &= ~data
            return 0
        elif address == MBIST_START:
            raise ProgramError("MBIST is directed by the testbench")
        else:
            return 0
        self.commit_pending = True
        return 0

    def sync(self):
        self.commit_pending = False
        self.traffic_since_sync = False

    # ------------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------------

    def fill(self, partition, tile):
        if self.commit_pending:
            raise ProgramError("FILL after a configuration write without SYNC")
        self.traffic_since_sync = True
        factor = arith.stride_factor(self.walks[partition].stride)
        self.stores[partition].load(tile, factor)

    def partition_result(self, partition, query):
        store = self.stores[partition]
        walk = self.walks[partition]
        if not store.valid or arith.stride_factor(walk.stride) != store.factor:
            return None
        keys, values = store.contents()
        return arith.partition_result(query, keys, values, walk, self.scale, self.lanes)

    def query(self, query):
        if self.commit_pending:
            raise ProgramError("QUERY after a configuration write without SYNC")
        self.traffic_since_sync = True
        results = []
        refused = False
        for partition in range(PARTITIONS):
            if not self.control >> partition & 1:
                continue
            result = self.partition_result(partition, query)
            if result is None:
                refused = True
                result = arith.PartitionResult(empty=True)
            results.append(result)
        if refused:
            self.error |= ERROR_WALK
        return QueryResult(arith.merge(results), refused, results)


# ============================================================================
# Case files
# ============================================================================

HEADER = "// generated by model/gen_cases.py"
CASE_FILES = (("tiles.hex", 64), ("queries.hex", 64), ("expect.hex", 256), ("program.hex", 16))


def program_line(operation, a, b):
    return operation << 56 | (a & 0xFFFFFF) << 32 | (b & 0xFFFFFFFF)


def write_hex(path, lines, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in lines:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                lines.append(int(text, 16))
    return lines


def read_case(folder):
    tiles, queries, expects, program = (read_hex(f"{folder}/{name}") for name, _ in CASE_FILES)
    tiles = [Tile.from_beats(tiles[512 * index:512 * index + 512]) for index in range(len(tiles) // 512)]
    queries = [query_from_beats(queries[2 * index:2 * index + 2]) for index in range(len(queries) // 2)]
    program = [(line >> 56, (line >> 32) & 0xFFFFFF, line & 0xFFFFFFFF) for line in program]
    return tiles, queries, expects, program


def replay(folder, lanes=4):
    # runs a case program on a fresh cluster and lists every disagreement
    tiles, queries, expects, program = read_case(folder)
    cluster = Cluster(lanes)
    produced = []
    checked = []
    problems = []
    for number, (operation, a, b) in enumerate(program):
        if operation == END:
            break
        if operation == APB_WRITE:
            pslverr = cluster.apb_write(a & 0xFF, b)
            if pslverr != (a >> 8) & 1:
                problems.append(f"op {number}: pslverr {pslverr}, program says {(a >> 8) & 1}")
        elif operation == APB_READ:
            value = cluster.apb_read(a & 0xFF)
            if value != b:
                problems.append(f"op {number}: read {a & 0xFF:#04x} gives {value:#010x}, program says {b:#010x}")
        elif operation == FILL:
            cluster.fill(a & 3, tiles[b])
        elif operation == QUERY:
            produced.append(cluster.query(queries[b]))
        elif operation == EXPECT:
            checked.append((number, b, a & 1))
        elif operation == SYNC:
            cluster.sync()
        elif operation != WAIT:
            problems.append(f"op {number}: unknown operation {operation:#04x}")
    else:
        problems.append("program has no END")

    if len(produced) != len(checked):
        problems.append(f"{len(produced)} queries against {len(checked)} EXPECT lines")
    for result, (number, index, error) in zip(produced, checked):
        if pack_result(result.codes) != expects[index]:
            problems.append(f"op {number}: result differs from expect line {index}")
        if int(result.error) != error:
            problems.append(f"op {number}: out_error {int(result.error)}, program says {error}")
    return problems
