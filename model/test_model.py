#!/usr/bin/env python3
# Reference model self-checks

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hash_matrices
import sf_model
from sf_model import (INVALIDATE, PRESENCE_MASK, QUERY, READ_SHARED, READ_UNIQUE, SnoopFilter, ecc_decode,
                      ecc_encode, make_entry)

CHECKS = []
COLUMNS = None


class CheckFailed(Exception):
    pass


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def new_filter(keys=(0, 0, 0, 0)):
    model = SnoopFilter(COLUMNS)
    model.set_keys(list(keys))
    return model


def place(model, way, index, tag, presence):
    model.codes[way][index] = ecc_encode(make_entry(tag, presence))
    model.valid_count += 1
    return model.index_line(way, tag, index)


def sharers(count, first=0):
    return sum(1 << (first + i) for i in range(count))


def rank(columns):
    rows = list(columns)
    result = 0
    for bit in range(sf_model.INDEX_BITS):
        pivot = next((i for i in range(result, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[result], rows[pivot] = rows[pivot], rows[result]
        for i in range(len(rows)):
            if i != result and rows[i] >> bit & 1:
                rows[i] ^= rows[result]
        result += 1
    return result


# ECC

@check
def ecc_zero_word():
    expect(ecc_encode(0) == 0, "an invalid entry must encode to all zero")
    expect(ecc_decode(0) == (0, False, False), "all zero must decode clean")


@check
def ecc_rtl_vectors():
    # Code words from a Verilator run of the RTL's SEC-DED encode and decode
    encoded = [(0x12800d6569e01b4, 0xfb2800d6569e01b4), (0x1d82684cbd1d21d, 0x69d82684cbd1d21d),
               (0x161c1ab115fe686, 0xcb61c1ab115fe686), (0x02a48a8b45fdb3e, 0xa22a48a8b45fdb3e)]
    for data, code in encoded:
        expect(ecc_encode(data) == code, "encode %015x gives %016x, RTL %016x" % (data, ecc_encode(data), code))
    decoded = [(0x486f949a3cebd0b5, 0x06f949a3cebd0b7, True, False),
               (0x0dbc199b88d5cf6c, 0x1bc199b88d5cf6c, True, False),
               (0x4c142183892b975e, 0x0142183892b977e, True, False),
               (0x349bba40dddecad2, 0x09bba40dddecad2, False, True),
               (0xb1b0915cd60d22a5, 0x1b0915cd60d22a5, False, True)]
    for code, data, corrected, uncorrectable in decoded:
        expect(ecc_decode(code) == (data, corrected, uncorrectable), "decode %016x differs from RTL" % code)


@check
def ecc_round_trip():
    generator = random.Random(1)
    for _ in range(2000):
        data = generator.getrandbits(sf_model.DATA_BITS)
        expect(ecc_decode(ecc_encode(data)) == (data, False, False), "round trip of %015x" % data)


@check
def ecc_single_bit_corrected():
    generator = random.Random(2)
    for _ in range(64):
        data = generator.getrandbits(sf_model.DATA_BITS)
        code = ecc_encode(data)
        for bit in range(64):
            result = ecc_decode(code ^ 1 << bit)
            expect(result == (data, True, False), "flip of bit %d in %016x not corrected" % (bit, code))


@check
def ecc_double_bit_detected():
    generator = random.Random(3)
    for _ in range(4):
        code = ecc_encode(generator.getrandbits(sf_model.DATA_BITS))
        for first in range(64):
            for second in range(first + 1, 64):
                result = ecc_decode(code ^ 1 << first ^ 1 << second)
                expect(result[2] and not result[1], "flips %d, %d in %016x not detected" % (first, second, code))


# Hash

@check
def hash_columns_match_generator():
    expect(COLUMNS == hash_matrices.generate(), "the RTL package differs from model/hash_matrices.py")


@check
def hash_ranks_full():
    for w in range(4):
        expect(rank(COLUMNS[w]) == 11, "H_%d has rank %d" % (w, rank(COLUMNS[w])))
        for v in range(w + 1, 4):
            mixed = [a ^ b for a, b in zip(COLUMNS[w], COLUMNS[v])]
            expect(rank(mixed) == 11, "H_%d ^ H_%d has rank %d" % (w, v, rank(mixed)))


@check
def hash_rtl_vectors():
    # Indexes from a Verilator run of the RTL's way index
    model = new_filter()
    vectors = [(0, 0x3037ca4d1, 0x0b7, 0x760), (1, 0x3037ca4d1, 0x0b7, 0x247), (2, 0x3037ca4d1, 0x0b7, 0x0f2),
               (3, 0x3037ca4d1, 0x0b7, 0x11d), (0, 0x21724f5b4, 0x1bf, 0x396), (1, 0x21724f5b4, 0x1bf, 0x322)]
    for way, line, key, index in vectors:
        result = model.line_index(way, line, key)
        expect(result == index, "way %d line %09x key %03x gives %03x, RTL %03x" % (way, line, key, result, index))


@check
def index_line_inverts_line_index():
    model = new_filter()
    generator = random.Random(4)
    for _ in range(5000):
        line = generator.getrandbits(sf_model.ADDR_BITS)
        key = generator.getrandbits(sf_model.INDEX_BITS)
        way = generator.randrange(4)
        index = model.line_index(way, line, key)
        expect(model.index_line(way, line >> 11, index, key) == line, "line %09x way %d" % (line, way))


# Lookup, eviction and injection

@check
def lookup_opcodes():
    model = new_filter((0x155, 0x2AA, 0x0F0, 0x70F))
    line = 0x456789ABC
    expect(model.lookup(QUERY, 1, line) == (0, 0, 0) and model.valid_count == 0, "QUERY miss allocated")
    expect(model.lookup(INVALIDATE, 1, line) == (0, 0, 0) and model.valid_count == 0, "INVALIDATE miss allocated")
    expect(model.lookup(READ_SHARED, 1, line) == (0, 0, 0) and model.valid_count == 1, "READ_SHARED miss")
    start = sf_model.insert_start(line)
    expect(model.last_walk.kind == "insert" and model.last_walk.written == [(start, model.line_index(start, line))],
           "first insert must take the line's starting way")
    expect(model.lookup(READ_SHARED, 7, line) == (1, 0x2, 0), "READ_SHARED hit")
    expect(model.lookup(READ_UNIQUE, 3, line) == (1, 0x82, 0), "READ_UNIQUE hit")
    expect(model.lookup(QUERY, 9, line) == (1, 0x8, 0), "QUERY hit")
    expect(model.lookup(INVALIDATE, 9, line) == (1, 0x8, 0) and model.valid_count == 0, "INVALIDATE hit")
    expect(model.lookup(QUERY, 9, line) == (0, 0, 0), "entry left after INVALIDATE")


@check
def eviction_notices():
    model = new_filter()
    line = 0x123456789
    model.lookup(READ_SHARED, 4, line)
    model.lookup(READ_SHARED, 5, line)
    model.inject(0x1)
    model.evict(6, line)
    expect(model.inject_armed, "a notice for a clear bit must not write")
    model.evict(4, line)
    expect(not model.inject_armed, "a notice that clears a bit writes the entry")
    expect(model.lookup(QUERY, 0, line) == (1, 1 << 5, 0), "corrected presence after the notice")
    model.evict(5, line)
    expect(model.valid_count == 0 and model.lookup(QUERY, 0, line) == (0, 0, 0), "last sharer clears the entry")


@check
def single_bit_injection():
    model = new_filter()
    line = 0x0ABCDEF01
    model.inject(1 << 3)
    model.lookup(READ_SHARED, 3, line)
    way, index = model.positions(line)[0]
    expect(model.codes[way][index] == ecc_encode(make_entry(line >> 11, 0x8)) ^ 0x8, "mask not applied")
    expect(not model.inject_armed, "ARM must clear after one write")
    before = model.corrected_reads
    expect(model.lookup(QUERY, 0, line) == (1, 0x8, 0), "corrected read")
    expect(model.lookup(READ_SHARED, 3, line) == (1, 0x8, 0), "unchanged hit")
    expect(model.corrected_reads == before + 2, "each read of the slot corrects it")
    model.inject(1 << 5)
    expect(model.lookup(READ_SHARED, 9, line) == (1, 0x8, 0), "hit that changes the entry")
    expect(model.inject_armed, "a hit update must not take the mask")
    expect(model.codes[way][index] == ecc_encode(make_entry(line >> 11, 0x208)), "hit update rewrites fresh checks")


@check
def poison_covers_and_updates():
    model = new_filter()
    line = 0x2468ACE13
    positions = model.positions(line)
    model.lookup(READ_SHARED, 2, line)
    # Poison another way's position of the line while the line sits in its starting way
    home = sf_model.insert_start(line)
    other_way = (home + 1) % 4
    model.codes[other_way][positions[other_way][1]] = 0x3
    count = model.valid_count
    expect(model.lookup(READ_SHARED, 6, line) == (1, PRESENCE_MASK, 1), "poison must answer all ones")
    expect(model.peek(*positions[home]).presence == 0x44, "true hit beside poison must be updated")
    other = model.index_line(other_way, 0x5A5A5A, positions[other_way][1])
    expect(model.lookup(READ_UNIQUE, 1, other) == (1, PRESENCE_MASK, 1), "poison must cover other lines")
    expect(model.valid_count == count and model.last_walk is None, "a poisoned lookup must not allocate")
    model.evict(2, other)
    model.evict(6, line)
    expect(model.codes[other_way][positions[other_way][1]] == 0x3, "a notice must not write a poisoned entry")
    expect(model.peek(*positions[home]).presence == 0x4, "a notice must clear the true hit beside poison")


# Walks worked by hand
#
# N has positions p_0..p_3 holding O_0..O_3 with 3, 2, 2 and 4 sharers.  Each
# O_w's three other positions q_wv hold lines V_wv whose sharer counts each
# case sets, so the expected choice follows from the costs alone.

WALK_KEYS = (0x155, 0x2AA, 0x0F0, 0x70F)
WALK_LINE = 0x456789ABC
WALK_MODULE = 13
OCCUPANT_SHARERS = (3, 2, 2, 4)


def walk_setup(level_two):
    """Fill N's positions and level-two positions; level_two(number) gives sharers or None for empty."""
    model = new_filter(WALK_KEYS)
    positions = model.positions(WALK_LINE)
    occupants = []
    for w, (way, index) in enumerate(positions):
        tag = 0x100001 * (w + 1)
        occupants.append(place(model, way, index, tag, sharers(OCCUPANT_SHARERS[w], 8 * w)))
    targets = {}
    for w in range(4):
        for j, v in enumerate([x for x in range(4) if x != w]):
            index = model.line_index(v, occupants[w])
            targets[4 + 3 * w + j] = (v, index)
    used = set(positions) | set(targets.values())
    expect(len(used) == 16, "example lines share a position; choose other tags")
    victims = {}
    for number, (v, index) in targets.items():
        count = level_two(number)
        if count is not None:
            victims[number] = place(model, v, index, 0xA00000 + number, sharers(count, number))
    return model, positions, occupants, targets, victims


@check
def walk_level_two_empty():
    # Every V_wv holds 2 sharers except q_23 (candidate 4 + 3 * 2 + 2 = 12), empty at cost 0
    model, positions, occupants, targets, victims = walk_setup(lambda n: None if n == 12 else 2)
    count = model.valid_count
    model.inject(1 << 40)
    expect(model.lookup(READ_SHARED, WALK_MODULE, WALK_LINE) == (0, 0, 0), "N must miss")
    expect(model.injected == [targets[12]], "the mask must go to the move, the first write of the commit")
    walk = model.last_walk
    expect(walk.kind == "level_two_move" and walk.candidate == 12 and walk.cost == 0, "expected candidate 12")
    expect(model.back_invalidations == [] and model.valid_count == count + 1, "a move to an empty position")
    expect(model.peek(*targets[12]).data == make_entry(0x300003, sharers(2, 16)), "O_2 must sit at q_23")
    expect(model.peek(*targets[12]).corrected, "the moved entry must carry the mask")
    expect(model.peek(*positions[2]).data == make_entry(WALK_LINE >> 11, 1 << WALK_MODULE), "N must sit at p_2")
    expect(model.lookup(QUERY, 0, occupants[2]) == (1, sharers(2, 16), 0), "moved O_2 must still hit")


@check
def walk_level_two_victim():
    # V_31 (candidate 4 + 3 * 3 + 1 = 14) has 1 sharer, every other V_wv 3; level one costs at least 2
    model, positions, occupants, targets, victims = walk_setup(lambda n: 1 if n == 14 else 3)
    count = model.valid_count
    model.lookup(READ_UNIQUE, WALK_MODULE, WALK_LINE)
    walk = model.last_walk
    expect(walk.kind == "level_two_victim" and walk.candidate == 14 and walk.cost == 1, "expected candidate 14")
    expect(model.back_invalidations == [(victims[14], sharers(1, 14))], "V_31 must be back-invalidated")
    expect(model.valid_count == count, "a move over a victim keeps the count")
    expect(model.peek(*targets[14]).data == make_entry(0x400004, sharers(4, 24)), "O_3 must sit at q_31")
    expect(model.lookup(QUERY, 0, victims[14]) == (0, 0, 0), "the victim must be gone")


@check
def walk_tie_to_lowest_number():
    # V_02 (candidate 5) costs 2 like O_1 (candidate 1) and O_2 (candidate 2); every other V_wv costs 3
    model, positions, occupants, targets, victims = walk_setup(lambda n: 2 if n == 5 else 3)
    model.lookup(READ_SHARED, WALK_MODULE, WALK_LINE)
    walk = model.last_walk
    expect(walk.kind == "level_one" and walk.candidate == 1 and walk.cost == 2, "expected candidate 1")
    expect(model.back_invalidations == [(occupants[1], sharers(2, 8))], "O_1 must be back-invalidated")
    expect(model.peek(*positions[1]).data == make_entry(WALK_LINE >> 11, 1 << WALK_MODULE), "N must sit at p_1")


@check
def walk_skips_poisoned_candidate():
    # q_23 (candidate 12) is poisoned and would cost 0; V_10 (candidate 7) costs 1, every other V_wv 3
    model, positions, occupants, targets, victims = walk_setup(lambda n: None if n == 12 else 1 if n == 7 else 3)
    model.codes[targets[12][0]][targets[12][1]] = 0x3
    model.lookup(READ_SHARED, WALK_MODULE, WALK_LINE)
    walk = model.last_walk
    expect(walk.poisoned == [12], "candidate 12 must be ineligible")
    expect(walk.kind == "level_two_victim" and walk.candidate == 7, "expected candidate 7")
    expect(model.codes[targets[12][0]][targets[12][1]] == 0x3, "a poisoned entry must not be written")


@check
def walk_covered_by_poison():
    # Poison at p_2 is seen by the walk alone, as when it appears after the lookup read
    model, positions, occupants, targets, victims = walk_setup(lambda n: 3)
    model.codes[positions[2][0]][positions[2][1]] ^= 0x3
    codes = [list(way) for way in model.codes]
    model.allocate(WALK_LINE, WALK_MODULE)
    expect(model.last_walk.kind == "covered" and model.codes == codes, "a covered walk must not write")


@check
def walk_insert_first_empty():
    model = new_filter(WALK_KEYS)
    positions = model.positions(WALK_LINE)
    start = sf_model.insert_start(WALK_LINE)
    place(model, positions[start][0], positions[start][1], 0x000777, 0x1)
    model.lookup(READ_SHARED, WALK_MODULE, WALK_LINE)
    after = positions[(start + 1) % 4]
    expect(model.last_walk.kind == "insert" and model.last_walk.written == [after], "insert must take the next way")
    expect(model.valid_count == 2, "an insert adds one")


@check
def insert_start_spreads():
    # Any four consecutive lines from a multiple of four start in four different ways
    for base in (0, 0x400, 0x12345670, (1 << 35) - 4):
        starts = {sf_model.insert_start(base + offset) for offset in range(4)}
        expect(starts == {0, 1, 2, 3}, "four consecutive lines must start in four ways")


def main():
    global COLUMNS
    parser = argparse.ArgumentParser(description="Reference model self-checks")
    parser.add_argument("--hash-package", default=sf_model.HASH_PACKAGE, help="SystemVerilog hash package to read")
    arguments = parser.parse_args()
    print("reading %s" % arguments.hash_package)
    try:
        COLUMNS = sf_model.read_hash_columns(arguments.hash_package)
    except (OSError, sf_model.ModelError) as error:
        print("FAIL: %s" % error)
        return 1
    failed = 0
    for function in CHECKS:
        name = function.__name__.replace("_", " ")
        try:
            function()
            print("  %-34s ok" % name)
        except (CheckFailed, sf_model.ModelError) as error:
            print("  %-34s FAIL: %s" % (name, error))
            failed += 1
    print("%d checks, %d failed" % (len(CHECKS), failed))
    print("MODEL %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
