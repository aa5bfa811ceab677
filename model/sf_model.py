# Slice reference model

import os
import re

ADDR_BITS = 35
INDEX_BITS = 11
TAG_BITS = 24
MODULES = 32
WAYS = 4
DATA_BITS = 57
CODE_BITS = 64
ENTRIES = 1 << INDEX_BITS

INDEX_MASK = (1 << INDEX_BITS) - 1
TAG_MASK = (1 << TAG_BITS) - 1
PRESENCE_MASK = (1 << MODULES) - 1
DATA_MASK = (1 << DATA_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1
VALID_BIT = 1 << 56

READ_SHARED = 0
READ_UNIQUE = 1
QUERY = 2
INVALIDATE = 3

WALK_KINDS = ("insert", "level_one", "level_two_move", "level_two_victim", "covered", "none")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HASH_PACKAGE = os.path.join(ROOT, "rtl", "sf_hash_pkg.sv")


class ModelError(Exception):
    pass


# Hash columns from the RTL package

def read_hash_columns(path=HASH_PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"logic\s*\[(\d+):0\]\s*HASH_COLUMNS\s*=\s*\{(.*?)\};", text, re.S)
    if match is None:
        raise ModelError("%s: no HASH_COLUMNS concatenation" % path)
    width = int(match.group(1)) + 1
    if width != WAYS * TAG_BITS * INDEX_BITS:
        raise ModelError("%s: HASH_COLUMNS is %d bits wide" % (path, width))

    # Concatenate the literals, the first one most significant
    vector = 0
    items = match.group(2).split(",")
    for item in items:
        literal = re.fullmatch(r"\s*11'h([0-9a-fA-F]{1,3})\s*", item)
        if literal is None or int(literal.group(1), 16) > INDEX_MASK:
            raise ModelError("%s: unreadable hash column %r" % (path, item.strip()))
        vector = vector << INDEX_BITS | int(literal.group(1), 16)
    if len(items) * INDEX_BITS != width:
        raise ModelError("%s: %d columns in HASH_COLUMNS" % (path, len(items)))

    # Column i of way w is bits [(24 * w + i) * 11 +: 11]
    return [[vector >> (TAG_BITS * way + i) * INDEX_BITS & INDEX_MASK for i in range(TAG_BITS)]
            for way in range(WAYS)]


# SEC-DED (64,57) code

DATA_POSITION = [p for p in range(1, 64) if p & (p - 1)]
POSITION_BIT = {p: i for i, p in enumerate(DATA_POSITION)}
CHECK_MASKS = [sum(1 << i for i, p in enumerate(DATA_POSITION) if p >> c & 1) for c in range(6)]


def parity(value):
    return bin(value).count("1") & 1


def popcount(value):
    return bin(value).count("1")


def ecc_encode(data):
    code = data & DATA_MASK
    for c in range(6):
        code |= parity(code & CHECK_MASKS[c]) << (DATA_BITS + c)
    return code | parity(code) << 63


def ecc_decode(code):
    """Return (data, corrected, uncorrectable) as the bank's read path does."""
    syndrome = 0
    for c in range(6):
        syndrome |= (parity(code & CHECK_MASKS[c]) ^ (code >> (DATA_BITS + c) & 1)) << c
    data = code & DATA_MASK
    if parity(code):
        if syndrome in POSITION_BIT:
            data ^= 1 << POSITION_BIT[syndrome]
        return data, True, False
    return data, False, syndrome != 0


# Entry fields

def make_entry(tag, presence):
    return VALID_BIT | (tag & TAG_MASK) << 32 | presence & PRESENCE_MASK


def entry_valid(data):
    return data >> 56 & 1


def entry_tag(data):
    return data >> 32 & TAG_MASK


def entry_presence(data):
    return data & PRESENCE_MASK


def insert_start(line):
    """Way that an insert tries first: the XOR of the line address's bit pairs."""
    way = 0
    for shift in range(0, ADDR_BITS, 2):
        way ^= (line >> shift) & 0x3
    return way


def line_tag(line):
    return line >> INDEX_BITS & TAG_MASK


class Slot:
    __slots__ = ("way", "index", "data", "corrected", "poisoned")

    def __init__(self, way, index, code):
        self.way = way
        self.index = index
        self.data, self.corrected, self.poisoned = ecc_decode(code)

    @property
    def valid(self):
        return not self.poisoned and entry_valid(self.data) == 1

    @property
    def empty(self):
        return not self.poisoned and entry_valid(self.data) == 0

    @property
    def tag(self):
        return entry_tag(self.data)

    @property
    def presence(self):
        return entry_presence(self.data)

    def holds(self, line):
        return self.valid and self.tag == line_tag(line)


class Candidate:
    __slots__ = ("number", "cost", "occupant", "target")

    def __init__(self, number, cost, occupant, target):
        self.number = number
        self.cost = cost
        self.occupant = occupant
        self.target = target


class Walk:
    """What one allocation did: kind, chosen candidate, writes and victim."""

    def __init__(self, line, module):
        self.line = line
        self.module = module
        self.kind = None
        self.candidate = None
        self.cost = None
        self.written = []
        self.back_invalidation = None
        self.skipped = []
        self.poisoned = []


class SnoopFilter:
    def __init__(self, hash_columns=None):
        self.columns = hash_columns if hash_columns is not None else read_hash_columns()
        self.byte_tables = []
        for way in range(WAYS):
            tables = []
            for byte in range(3):
                table = []
                for value in range(256):
                    result = 0
                    for bit in range(8):
                        if value >> bit & 1:
                            result ^= self.columns[way][8 * byte + bit]
                    table.append(result)
                tables.append(table)
            self.byte_tables.append(tables)
        self.keys = [0] * WAYS
        self.inject_mask = 0
        self.inject_armed = False
        self.injected = []
        self.back_invalidations = []
        self.stats = dict.fromkeys(WALK_KINDS, 0)
        self.corrected_reads = 0
        self.uncorrectable_reads = 0
        self.last_reads = []
        self.last_walk = None
        self.init()

    # Initialization: every entry invalid with correct checks
    def init(self):
        self.codes = [[0] * ENTRIES for _ in range(WAYS)]
        self.valid_count = 0

    def set_keys(self, keys):
        if len(keys) != WAYS or any(key & ~INDEX_MASK for key in keys):
            raise ModelError("four 11-bit keys expected, got %r" % (keys,))
        if any(any(way) for way in self.codes):
            raise ModelError("keys change only on an initialized filter")
        self.keys = list(keys)

    def inject(self, mask):
        self.inject_mask = mask & CODE_MASK
        self.inject_armed = True

    def copy(self):
        other = SnoopFilter.__new__(SnoopFilter)
        other.__dict__.update(self.__dict__)
        other.codes = [list(way) for way in self.codes]
        other.keys = list(self.keys)
        other.injected = list(self.injected)
        other.back_invalidations = list(self.back_invalidations)
        other.stats = dict(self.stats)
        return other

    # Hash and positions
    def tag_hash(self, way, tag):
        tables = self.byte_tables[way]
        return tables[0][tag & 0xFF] ^ tables[1][tag >> 8 & 0xFF] ^ tables[2][tag >> 16 & 0xFF]

    def line_index(self, way, line, key=None):
        if key is None:
            key = self.keys[way]
        return (line ^ self.tag_hash(way, line_tag(line)) ^ key) & INDEX_MASK

    def index_line(self, way, tag, index, key=None):
        if key is None:
            key = self.keys[way]
        return (tag & TAG_MASK) << INDEX_BITS | (index ^ self.tag_hash(way, tag) ^ key) & INDEX_MASK

    def positions(self, line):
        return [(way, self.line_index(way, line)) for way in range(WAYS)]

    # Slot access
    def peek(self, way, index):
        return Slot(way, index, self.codes[way][index])

    def peek_line(self, line):
        return [self.peek(way, index) for way, index in self.positions(line)]

    def read(self, way, index):
        slot = self.peek(way, index)
        self.corrected_reads += slot.corrected
        self.uncorrectable_reads += slot.poisoned
        return slot

    def write(self, way, index, data, injectable):
        code = ecc_encode(data)
        if injectable and self.inject_armed:
            code ^= self.inject_mask
            self.inject_armed = False
            self.injected.append((way, index))
        self.codes[way][index] = code

    def tracked(self):
        """Every valid, readable entry as (line, presence, way, index)."""
        result = []
        for way in range(WAYS):
            for index, code in enumerate(self.codes[way]):
                if code:
                    slot = Slot(way, index, code)
                    if slot.valid:
                        result.append((self.index_line(way, slot.tag, index), slot.presence, way, index))
        return result

    # Lookup
    def lookup(self, op, module, line):
        slots = [self.read(way, index) for way, index in self.positions(line)]
        self.last_reads = slots
        self.last_walk = None
        poisoned = any(slot.poisoned for slot in slots)
        hits = [slot for slot in slots if slot.holds(line)]
        if len(hits) > 1:
            raise ModelError("line %09x held in ways %r" % (line, [slot.way for slot in hits]))
        if hits:
            slot = hits[0]
            self.update(slot, op, module)
            if poisoned:
                return 1, PRESENCE_MASK, 1
            return 1, slot.presence, 0
        if poisoned:
            return 1, PRESENCE_MASK, 1
        if op in (READ_SHARED, READ_UNIQUE):
            self.allocate(line, module)
        return 0, 0, 0

    # Hit update: the bank writes only an entry that changes
    def update(self, slot, op, module):
        bit = 1 << module
        if op == READ_SHARED:
            data = make_entry(slot.tag, slot.presence | bit)
        elif op == READ_UNIQUE:
            data = make_entry(slot.tag, bit)
        elif op == QUERY:
            data = slot.data
        elif op == INVALIDATE:
            data = 0
            self.valid_count -= 1
        else:
            raise ModelError("opcode %r" % op)
        if data != slot.data:
            self.write(slot.way, slot.index, data, False)

    # Eviction notice
    def evict(self, module, line):
        slots = [self.read(way, index) for way, index in self.positions(line)]
        self.last_reads = slots
        self.last_walk = None
        hits = [slot for slot in slots if slot.holds(line)]
        if len(hits) > 1:
            raise ModelError("line %09x held in ways %r" % (line, [slot.way for slot in hits]))
        if not hits or not hits[0].presence >> module & 1:
            return
        slot = hits[0]
        presence = slot.presence & ~(1 << module)
        if presence:
            self.write(slot.way, slot.index, make_entry(slot.tag, presence), True)
        else:
            self.write(slot.way, slot.index, 0, True)
            self.valid_count -= 1

    # Replacement walk for new line N of module m
    def allocate(self, line, module):
        walk = Walk(line, module)
        self.last_walk = walk
        entry = make_entry(line_tag(line), 1 << module)

        # Read the level-one positions
        # Walk reads stay out of the read counts, because the slice's walk may read a position more than once.
        occupants = self.peek_line(line)
        if any(slot.poisoned for slot in occupants):
            return self.finish(walk, "covered")

        # Insert at the first empty position from the line's starting way
        start = insert_start(line)
        for step in range(WAYS):
            slot = occupants[(start + step) % WAYS]
            if slot.empty:
                self.write(slot.way, slot.index, entry, True)
                walk.written.append((slot.way, slot.index))
                self.valid_count += 1
                return self.finish(walk, "insert")

        # Level one
        candidates = []
        for slot in occupants:
            candidates.append(Candidate(slot.way, popcount(slot.presence), slot, None))

        # Level two
        for slot in occupants:
            moved_line = self.index_line(slot.way, slot.tag, slot.index)
            ways = [v for v in range(WAYS) if v != slot.way]
            for j, v in enumerate(ways):
                number = 4 + 3 * slot.way + j
                index = self.line_index(v, moved_line)
                if index == occupants[v].index:
                    walk.skipped.append(number)
                    continue
                target = self.peek(v, index)
                if target.poisoned:
                    walk.poisoned.append(number)
                    continue
                cost = popcount(target.presence) if target.valid else 0
                candidates.append(Candidate(number, cost, slot, target))

        # Choose the lowest cost, then the lowest number
        if not candidates:
            return self.finish(walk, "none")
        best = min(candidates, key=lambda candidate: (candidate.cost, candidate.number))
        walk.candidate = best.number
        walk.cost = best.cost
        occupant = best.occupant
        target = best.target

        # Commit a level-one choice
        if target is None:
            victim = (self.index_line(occupant.way, occupant.tag, occupant.index), occupant.presence)
            self.write(occupant.way, occupant.index, entry, True)
            walk.written.append((occupant.way, occupant.index))
            walk.back_invalidation = victim
            self.back_invalidations.append(victim)
            return self.finish(walk, "level_one")

        # Commit a level-two choice: the move first, then N
        victim = None
        if target.valid:
            victim = (self.index_line(target.way, target.tag, target.index), target.presence)
        self.write(target.way, target.index, occupant.data, True)
        self.write(occupant.way, occupant.index, entry, True)
        walk.written.extend([(target.way, target.index), (occupant.way, occupant.index)])
        if victim is None:
            self.valid_count += 1
            return self.finish(walk, "level_two_move")
        walk.back_invalidation = victim
        self.back_invalidations.append(victim)
        return self.finish(walk, "level_two_victim")

    def finish(self, walk, kind):
        walk.kind = kind
        self.stats[kind] += 1
        return walk.back_invalidation
