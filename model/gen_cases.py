# Test-case generator

import random
import sys
from pathlib import Path

from model.lpm_compiler import command_word, compile_tables, parse_prefix
from model.lpm_model import (TableError, blank_tables, field, key_bits, lookup, reference_lookup, reference_table,
                             replay)

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
MAX_PREFIXES = 2048
MAX_COMMANDS = 8192
MASK64 = (1 << 64) - 1


def width_of(family):
    return 32 if family == 0 else 64


def clear_tail(value, length):
    return value & (MASK64 ^ ((1 << (64 - length)) - 1))


def random_prefix(rng, family, length, under=None):
    value = rng.getrandbits(64)
    if under is not None:
        _, base, base_length = under[:3]
        value = base | (value & ((1 << (64 - base_length)) - 1))
    return (family, clear_tail(value, length), length)


# Collect distinct prefixes and give each a next hop
def add(table, rng, prefix, hop=None):
    family, value, length = prefix[:3]
    if (family, value, length) not in table:
        table[(family, value, length)] = rng.randrange(1 << 14) if hop is None else hop
    return (family, value, length)


def listing(table):
    return sorted((family, value, length, hop) for (family, value, length), hop in table.items())


def add_chain(table, rng, family, lengths, under=None):
    deepest = random_prefix(rng, family, lengths[-1], under)
    for length in lengths:
        add(table, rng, (family, clear_tail(deepest[1], length), length))


# Make the case tables
def make_base(rng):
    table = {}
    anchor6 = parse_prefix('2000::/3', 0)

    # add IPv4 prefixes in every band
    add(table, rng, parse_prefix('0.0.0.0/0', 0))
    for _ in range(12):
        add(table, rng, random_prefix(rng, 0, rng.randint(1, 10)))
    middle = [add(table, rng, random_prefix(rng, 0, rng.choice([11, 12, 14, 16, 16, 18, 20, 22, 24, 24, 24])))
              for _ in range(145)]
    for _ in range(20):
        add(table, rng, random_prefix(rng, 0, rng.randint(25, 32), rng.choice(middle)))
    for _ in range(16):
        add(table, rng, random_prefix(rng, 0, rng.randint(25, 32)))

    # add IPv4 nested chains
    for lengths in [(8, 12, 16, 20, 24), (6, 12, 18, 24, 30), (10, 16, 20, 24, 32), (9, 14, 19, 24, 28),
                    (12, 16, 24, 32), (16, 20, 24), (11, 13, 15, 17, 19)]:
        add_chain(table, rng, 0, lengths)

    # add IPv6 prefixes in every band
    add(table, rng, parse_prefix('::/0', 0))
    add(table, rng, anchor6)
    for _ in range(6):
        add(table, rng, random_prefix(rng, 1, rng.randint(4, 10), anchor6))
    middle = [add(table, rng, random_prefix(rng, 1, rng.choice([16, 20, 24, 28, 29, 32, 32, 32]), anchor6))
              for _ in range(40)]
    for _ in range(45):
        add(table, rng, random_prefix(rng, 1, rng.randint(33, 64), rng.choice(middle)))

    # add IPv6 runs from /48 to /64
    for _ in range(12):
        site = add(table, rng, random_prefix(rng, 1, 48, rng.choice(middle)))
        first = random_prefix(rng, 1, 64, site)[1] & ~0xFF
        for offset in range(rng.randint(2, 5)):
            add(table, rng, (1, first + offset, 64))
        add(table, rng, random_prefix(rng, 1, rng.choice([52, 56, 60]), site))

    # add IPv6 nested chains
    for lengths in [(32, 40, 48, 56, 64), (16, 24, 32, 48, 64), (20, 28, 32, 36), (48, 56, 64)]:
        add_chain(table, rng, 1, lengths, anchor6)
    return listing(table)


def make_r1(rng):
    table = {}
    for text in ['2001::/16', '2002::/16', '2001:db8:0:0::/64', '2001:db8:0:1::/64',
                 '0.0.0.0/0', '10.0.0.0/8', '10.1.0.0/16', '10.1.2.0/24', '192.168.0.0/16', '192.168.1.128/25']:
        add(table, rng, parse_prefix(text, 0))
    return listing(table)


def make_large(rng):
    table = {}
    anchor6 = parse_prefix('2000::/3', 0)

    # add short prefixes that live in root fallbacks
    add(table, rng, parse_prefix('0.0.0.0/0', 0))
    add(table, rng, parse_prefix('::/0', 0))
    while len(table) < 660:
        add(table, rng, random_prefix(rng, 0, rng.choice([6, 7, 8, 8, 9, 9, 10, 10, 10])))
    while len(table) < 1000:
        add(table, rng, random_prefix(rng, 1, rng.randint(4, 10)))

    # add IPv4 prefixes beyond the root
    middle = [add(table, rng, random_prefix(rng, 0, rng.choice([12, 16, 18, 20, 22, 24, 24])))
              for _ in range(240)]
    for _ in range(80):
        add(table, rng, random_prefix(rng, 0, rng.randint(24, 32), rng.choice(middle)))
    for lengths in [(8, 12, 16, 20, 24), (10, 16, 20, 24, 32), (16, 20, 24)]:
        add_chain(table, rng, 0, lengths)

    # add IPv6 prefixes beyond the root
    middle = [add(table, rng, random_prefix(rng, 1, rng.choice([16, 24, 32, 32]), anchor6)) for _ in range(100)]
    for _ in range(50):
        add(table, rng, random_prefix(rng, 1, rng.randint(33, 64), rng.choice(middle)))
    for _ in range(8):
        site = add(table, rng, random_prefix(rng, 1, 48, rng.choice(middle)))
        first = random_prefix(rng, 1, 64, site)[1] & ~0xFF
        for offset in range(rng.randint(2, 4)):
            add(table, rng, (1, first + offset, 64))
    for lengths in [(32, 40, 48, 56, 64), (20, 28, 32, 36)]:
        add_chain(table, rng, 1, lengths, anchor6)
    return listing(table)


# Root entry X (IPv6 fc00::/10) loses its subtree and root entry Y (fc40::/10)
# gains one of another shape. Both come after every other subtree in root
# order, so Y's records start in X's level-1 words and nothing else moves.
X_ENTRY = (1 << 10) | 0x3F0
Y_ENTRY = (1 << 10) | 0x3F1


def make_r5(rng):
    shared = {}
    for text in ['0.0.0.0/0', '10.0.0.0/8', '10.1.0.0/16', '10.1.2.0/24', '172.16.0.0/12', '172.16.5.0/24',
                 '192.168.0.0/16', '192.168.1.0/24', '192.168.1.64/26', 'fc00::/7', '2001:db8::/32',
                 '2001:db8:1::/48', '2001:db8:2::/48', '2001:db8:1:1::/64']:
        add(shared, rng, parse_prefix(text, 0))
    old = dict(shared)
    for text in ['fc00:1::/32', 'fc00:1:2::/48', 'fc00:2::/32', 'fc00:3:8000::/33', 'fc3f::/16']:
        add(old, rng, parse_prefix(text, 0))
    new = dict(shared)
    for text in ['fc00::/10', 'fc40:0:1::/48', 'fc40:0:1:5::/64', 'fc40:0:1:6::/64', 'fc50::/12', 'fc7f::/16',
                 'fc41::/24']:
        add(new, rng, parse_prefix(text, 0))
    return listing(old), listing(new)


# Probe each prefix bare and with a random tail, the latter also with every
# single bit flipped, and add random keys
def probe_keys(prefixes, rng, random_count):
    keys = []
    for family, value, length, _ in prefixes:
        width = width_of(family)
        keys.append(port_key(rng, family, value))
        base = value | (rng.getrandbits(64) & ((1 << (64 - length)) - 1))
        for flip in [None] + list(range(width)):
            aligned = base if flip is None else base ^ (1 << (63 - flip))
            keys.append(port_key(rng, family, aligned))
    for family in (0, 1):
        for _ in range(random_count):
            keys.append(port_key(rng, family, rng.getrandbits(64)))
    return keys


def port_key(rng, family, aligned):
    if family == 1:
        return (1, aligned)
    return (0, (aligned >> 32) | (rng.getrandbits(32) << 32 if rng.random() < 0.5 else 0))


def mismatches(tables, prefixes, keys, counts=None):
    reference = reference_table(prefixes)
    found = []
    for family, key in keys:
        trace = {}
        expected = reference_lookup(reference, family, key)
        result = lookup(tables, family, key, trace)
        if result != expected:
            found.append((family, key, expected, result))
        if counts is not None:
            for event in (trace['source'], f'{len(trace["records"])} levels',
                          'guard mismatch' if trace['mismatch'] < 64 else None):
                counts[event] = counts.get(event, 0) + 1
    return found


def verify(name, tables, prefixes, keys):
    counts = {}
    found = mismatches(tables, prefixes, keys, counts)
    if found:
        family, key, expected, result = found[0]
        raise SystemExit(f'{name}: {len(found)} of {len(keys)} keys differ, first family {family} '
                         f'key {key:016x} expects {expected} walks to {result}')
    counts.pop(None, None)
    summary = ', '.join(f'{event} {count}' for event, count in sorted(counts.items()))
    print(f'{name}: {len(keys)} keys match the reference ({summary})')


# Format the files
def prefix_lines(prefixes):
    if len(prefixes) > MAX_PREFIXES:
        raise SystemExit(f'{len(prefixes)} prefixes, the file holds {MAX_PREFIXES}')
    lines = [f'{(1 << 95) | (family << 94) | (length << 87) | (hop << 73) | value:024x}'
             for family, value, length, hop in prefixes]
    return lines + ['0' * 24]


def load_lines(commands):
    if len(commands) > MAX_COMMANDS:
        raise SystemExit(f'{len(commands)} commands, the file holds {MAX_COMMANDS}')
    return [f'{(1 << 160) | (command << 128) | data:048x}' for command, data in commands] + ['0' * 48]


def compile_case(name, prefixes, rng):
    result = compile_tables(prefixes)
    usage = result['usage']
    print(f'{name}: {len(prefixes)} prefixes, records {usage["records"]}, leaves {usage["leaves"]}, '
          f'backtrack {usage["backtrack"]}, {len(result["commands"])} commands')
    tables = replay(result['commands'])
    if tables != result['tables']:
        raise SystemExit(f'{name}: replaying the commands does not give the tables')
    verify(name, tables, prefixes, probe_keys(prefixes, rng, 2000))
    return result


def plain_case(name, prefixes, rng):
    result = compile_case(name, prefixes, rng)
    return {f'{name}.prefixes.hex': prefix_lines(prefixes), f'{name}.load.hex': load_lines(result['commands'])}


def partition_words(tables):
    for address, word in enumerate(tables['backtrack']):
        yield 6, address, word
    for bank in (0, 1):
        for address, word in enumerate(tables['leaves'][bank]):
            yield 4 + bank, address, word
    for level in (3, 2, 1, 0):
        for address, word in enumerate(tables['nodes'][level]):
            yield level, address, word


# Check the lookups after every command of the move. Keys under X must give
# the new answer from the first command on, keys under Y the old answer until
# the last command, and every other key the same answer throughout.
def check_move(old_commands, commands, old_prefixes, new_prefixes, rng):
    old_reference = reference_table(old_prefixes)
    new_reference = reference_table(new_prefixes)
    keys = probe_keys(old_prefixes + new_prefixes, rng, 500)
    tables = replay(old_commands)
    for step, (command, data) in enumerate(commands):
        replay([(command, data)], tables=tables)
        for family, key in keys:
            entry = (family << 10) | ((key >> (22 if family == 0 else 54)) & 0x3FF)
            use_new = entry == X_ENTRY or (entry == Y_ENTRY and step == len(commands) - 1)
            expected = reference_lookup(new_reference if use_new else old_reference, family, key)
            if entry not in (X_ENTRY, Y_ENTRY) and expected != reference_lookup(new_reference, family, key):
                raise SystemExit(f'r5: key {key:016x} changes outside X and Y')
            try:
                result = lookup(tables, family, key)
            except TableError as error:
                raise SystemExit(f'r5: after move step {step} key {key:016x} reads an unwritten word ({error})')
            if result != expected:
                raise SystemExit(f'r5: after move step {step} key {key:016x} gives {result}, expected {expected}')
    print(f'r5_move: {len(commands)} commands, every step checked with {len(keys)} keys')


# Move from the old tables to the new ones: withdraw X, rewrite the words, link Y
def r5_case(rng):
    old_prefixes, new_prefixes = make_r5(rng)
    old = compile_case('r5_old', old_prefixes, rng)
    new = compile_case('r5_new', new_prefixes, rng)

    # check the shape of the change
    changed = [address for address in range(2048) if old['tables']['root'][address] != new['tables']['root'][address]]
    if changed != [X_ENTRY, Y_ENTRY]:
        raise SystemExit(f'r5: root entries {changed} change, expected only X and Y')
    x_entry = old['tables']['root'][X_ENTRY]
    y_entry = new['tables']['root'][Y_ENTRY]
    if field(x_entry, 38, 37) != 2 or field(y_entry, 38, 37) != 2 or field(new['tables']['root'][X_ENTRY], 38, 37):
        raise SystemExit('r5: X must change from a node to terminal and Y must become a node')
    if field(x_entry, 9, 0) != field(y_entry, 9, 0):
        raise SystemExit('r5: Y does not start in the level-1 words of X')
    first = field(x_entry, 9, 0)
    words = range(first // 4, (first + (1 << field(x_entry, 21, 18)) + 3) // 4)
    if all(old['tables']['nodes'][0][word] == new['tables']['nodes'][0][word] for word in words):
        raise SystemExit('r5: Y leaves the level-1 words of X unchanged')

    # withdraw, rewrite, link
    commands = [(command_word(7, X_ENTRY), new['tables']['root'][X_ENTRY])]
    for (target, address, before), (_, _, after) in zip(partition_words(old['tables']), partition_words(new['tables'])):
        if after is not None and after != before:
            commands.append((command_word(target, address), after))
    commands.append((command_word(7, Y_ENTRY), y_entry))

    check_move(old['commands'], commands, old_prefixes, new_prefixes, rng)
    tables = replay(commands, tables=replay(old['commands']))
    stale = [(target, address) for (target, address, after), (_, _, moved)
             in zip(partition_words(new['tables']), partition_words(tables)) if after is not None and after != moved]
    if tables['root'] != new['tables']['root'] or stale:
        raise SystemExit(f'r5: after the move the tables differ from the new ones at {stale}')
    verify('r5_move', tables, new_prefixes, probe_keys(new_prefixes, rng, 2000))

    return {
        'r5_old.prefixes.hex': prefix_lines(old_prefixes),
        'r5_old.load.hex': load_lines(old['commands']),
        'r5_new.prefixes.hex': prefix_lines(new_prefixes),
        'r5_move.load.hex': load_lines(commands),
    }


# Hand-made tables for the walk rules. Each case has a root entry of its own.
# Some tables are inconsistent on purpose: a guard disagrees with the leaf
# below it, so that the guard mismatch position alone decides the answer.
# The expected answers therefore come from the model's walk. The records
# from 1000 up, and the first 16 of level 4, are kept for the wrap case.
LEVEL_SLOTS = 1000


def internal_record(stride, skip, guard, child):
    return (1 << 30) | (stride << 26) | (skip << 22) | (guard << 10) | child


# Take the guard from the key, flip the bits given, and invert every bit
# beyond the skip, since those are never compared
def guard_bits(aligned, position, skip, flips):
    guard = 0
    for offset in range(12):
        bit = key_bits(aligned, position + offset, 1)
        if offset >= skip or offset in flips:
            bit ^= 1
        guard = (guard << 1) | bit
    return guard


class HandTables:
    def __init__(self, rng):
        self.rng = rng
        self.tables = blank_tables()
        self.free = [0] * 4
        self.leaf_count = 0
        self.entry_count = 0
        self.hops = set()
        self.keys = []

    def hop(self):
        while True:
            hop = self.rng.randrange(1, 1 << 14)
            if hop not in self.hops:
                self.hops.add(hop)
                return hop

    def root_free(self, family, aligned):
        return self.tables['root'][(family << 10) | (aligned >> 54)] is None

    def key(self, family):
        while True:
            aligned = self.rng.getrandbits(64)
            if family == 0:
                aligned &= 0xFFFFFFFF << 32
            if self.root_free(family, aligned):
                return aligned

    def expect(self, family, aligned, answer):
        self.keys.append((family, aligned, answer))

    # Write a root entry with a fallback, or without one in a fifth of them
    def root(self, family, aligned, entry):
        if self.rng.random() < 0.2:
            fallback = (0, 0)
        else:
            fallback = (1, self.hop())
            entry |= (1 << 36) | (fallback[1] << 22)
        self.tables['root'][(family << 10) | (aligned >> 54)] = entry
        return fallback

    def root_node(self, family, aligned, stride, skip, child):
        noise = self.rng.getrandbits(4) << 10
        return self.root(family, aligned, (2 << 37) | (stride << 18) | (skip << 14) | noise | child)

    def root_leaf(self, family, aligned, leaf):
        return self.root(family, aligned, (3 << 37) | (self.rng.getrandbits(13) << 9) | leaf)

    def root_terminal(self, family, aligned):
        return self.root(family, aligned, (self.rng.choice((0, 1)) << 37) | self.rng.getrandbits(22))

    def record(self, level, index, value):
        words = self.tables['nodes'][level]
        shift = 32 * (index % 4)
        words[index // 4] = ((words[index // 4] or 0) & ~(0xFFFFFFFF << shift)) | (value << shift)

    # Fill a new block with empty records whose other bits are noise
    def block(self, level, size):
        start = self.free[level]
        self.free[level] += size
        if self.free[level] > LEVEL_SLOTS:
            raise SystemExit(f'walk: level {level + 1} is full')
        for index in range(start, start + size):
            self.record(level, index, self.empty_record())
        return start

    def empty_record(self):
        return (self.rng.choice((0, 3)) << 30) | self.rng.getrandbits(30)

    def pointer(self, leaf, noise=None):
        if noise is None:
            noise = self.rng.getrandbits(21)
        return (2 << 30) | (noise << 9) | leaf

    # Place leaves in the two banks in turn
    def leaf(self, prefix, length, hop, backtrack=None):
        number = self.leaf_count
        self.leaf_count += 1
        index = (number % 2) * 256 + number // 2
        word = prefix | (length << 64) | (hop << 71) | (self.rng.getrandbits(34) << 94)
        if backtrack is None:
            word |= self.rng.getrandbits(8) << 86
        else:
            word |= (1 << 85) | (backtrack << 86)
        self.tables['leaves'][index >> 8][index & 0xFF] = word
        return index

    def entry(self, length, hop, following=None):
        index = self.entry_count
        self.entry_count += 1
        word = length | (hop << 7) | (self.rng.getrandbits(2) << 30)
        if following is None:
            word |= self.rng.getrandbits(8) << 22
        else:
            word |= (1 << 21) | (following << 22)
        self.tables['backtrack'][index] = word
        return index

    # Walk from a root node of stride 1 through one internal record per plan
    # step (skip, stride, guard flips), and end in the given record
    def walk(self, family, aligned, plan, last):
        child = self.block(0, 2)
        fallback = self.root_node(family, aligned, 1, 0, child)
        index = child + key_bits(aligned, 10, 1)
        position = 11
        for level, (skip, stride, flips) in enumerate(plan):
            child = self.block(level + 1, 1 << stride)
            guard = guard_bits(aligned, position, skip, flips)
            self.record(level, index, internal_record(stride, skip, guard, child))
            index = child + key_bits(aligned, position + skip, stride)
            position += skip + stride
        self.record(len(plan), index, last)
        return fallback

    def commands(self):
        commands = [(command_word(6, index), entry) for index, entry in enumerate(self.tables['backtrack'])
                    if entry is not None]
        for bank in (0, 1):
            commands += [(command_word(4 + bank, address), word)
                         for address, word in enumerate(self.tables['leaves'][bank]) if word is not None]
        for level in (3, 2, 1, 0):
            commands += [(command_word(level, address), word)
                         for address, word in enumerate(self.tables['nodes'][level]) if word is not None]
        commands += [(command_word(7, address), entry) for address, entry in enumerate(self.tables['root'])
                     if entry is not None]
        return commands


def plan_positions(plan):
    positions = [11]
    for skip, stride, _ in plan:
        positions.append(positions[-1] + skip + stride)
    return positions


def make_walk(rng):
    hand = HandTables(rng)

    # index wrap at level 4 and key positions past 63, which read as 0
    wrap_key = 0x0000000000000003
    hand.free[3] = 16
    hand.root(1, wrap_key, (2 << 37) | (8 << 18) | (12 << 14) | 1023)
    hand.record(0, 1023, internal_record(8, 12, 0, 1020))
    hand.record(1, 1020, internal_record(8, 4, guard_bits(wrap_key, 50, 4, ()), 1010))
    hand.record(2, 1010, internal_record(4, 0, guard_bits(wrap_key, 62, 0, ()), 1022))
    wrap_hop = hand.hop()
    hand.record(3, 10, hand.pointer(hand.leaf(wrap_key, 64, wrap_hop)))
    hand.expect(1, wrap_key, (1, wrap_hop))

    # one backtrack entry for every common-prefix length, each pointing to the next shorter
    chain = []
    chain_hops = []
    for length in range(65):
        chain_hops.append(hand.hop())
        chain.append(hand.entry(length, chain_hops[-1], chain[-1] if chain else None))

    # a guard mismatch limits the common prefix, at every level and guard offset
    for level in range(3):
        for offset in range(12):
            aligned = hand.key(1)
            plan = [(0, 1, ())] * level + [(12, 1, (offset,))]
            mismatch = plan_positions(plan)[level] + offset
            leaf = hand.leaf(aligned, 64, hand.hop(), chain[mismatch + 1])
            hand.walk(1, aligned, plan, hand.pointer(leaf))
            hand.expect(1, aligned, (1, chain_hops[mismatch]))
            hand.expect(1, aligned ^ 1, (1, chain_hops[mismatch]))

    # the first mismatch stands, and later ones change nothing
    for plan in ([(6, 1, (4,)), (6, 1, (1,)), (6, 1, (0,))], [(6, 1, ()), (6, 1, (3,)), (6, 1, (0,))]):
        aligned = hand.key(1)
        positions = plan_positions(plan)
        mismatch = min(positions[level] + min(flips) for level, (_, _, flips) in enumerate(plan) if flips)
        leaf = hand.leaf(aligned, 64, hand.hop(), chain[mismatch + 1])
        hand.walk(1, aligned, plan, hand.pointer(leaf))
        hand.expect(1, aligned, (1, chain_hops[mismatch]))

    # guard bits beyond the skip are not compared
    for level in range(3):
        for skip in (0, 3, 6, 9, 11):
            aligned = hand.key(1)
            hop = hand.hop()
            leaf = hand.leaf(aligned, 64, hop)
            hand.walk(1, aligned, [(0, 1, ())] * level + [(skip, 2, ())], hand.pointer(leaf))
            hand.expect(1, aligned, (1, hop))

    # reserved bits of a leaf pointer are ignored, here a skip of 12 over
    # inverted key bits, and each way of ending a walk early at every level
    for level in range(4):
        plan = [(0, 1, ())] * level
        position = plan_positions(plan)[level]
        aligned = hand.key(1)
        hop = hand.hop()
        noise = (hand.rng.getrandbits(4) << 17) | (12 << 13) | (guard_bits(aligned, position, 0, ()) << 1)
        hand.walk(1, aligned, plan, hand.pointer(hand.leaf(aligned, 64, hop), noise))
        hand.expect(1, aligned, (1, hop))
        for kind in (0, 3):
            aligned = hand.key(1)
            fallback = hand.walk(1, aligned, plan, (kind << 30) | hand.rng.getrandbits(30))
            hand.expect(1, aligned, fallback)

    # an internal record at level 4 counts as empty
    aligned = hand.key(1)
    fallback = hand.walk(1, aligned, [(0, 1, ())] * 3, internal_record(2, 3, 0xABC, 77))
    hand.expect(1, aligned, fallback)

    # reserved bits of terminal and leaf root entries are ignored
    for family in (0, 1):
        aligned = hand.key(family)
        hand.expect(family, aligned, hand.root_terminal(family, aligned))
        aligned = hand.key(family)
        hop = hand.hop()
        hand.root_leaf(family, aligned, hand.leaf(aligned, 64 if family else 32, hop))
        hand.expect(family, aligned, (1, hop))

    # the common-prefix length at every position where the key leaves the leaf
    for family, width in ((1, 64), (0, 32)):
        for position in range(width):
            while True:
                prefix = hand.key(family)
                aligned = prefix ^ (1 << (63 - position))
                if hand.root_free(family, aligned):
                    break
            hop = hand.hop()
            hand.root_leaf(family, aligned, hand.leaf(prefix, width, hop, chain[position + 1]))
            hand.expect(family, aligned, (1, chain_hops[position]))
            if position >= 10:
                hand.expect(family, prefix, (1, hop))
    return hand


def key_lines(keys):
    if len(keys) > MAX_PREFIXES:
        raise SystemExit(f'{len(keys)} keys, the file holds {MAX_PREFIXES}')
    lines = [f'{(1 << 95) | (family << 94) | (hit << 93) | (hop << 73) | key:024x}' for family, key, (hit, hop) in keys]
    return lines + ['0' * 24]


# Check every key of the hand-made tables against the answer that its case intends
def walk_case(rng):
    hand = make_walk(rng)
    commands = hand.commands()
    tables = replay(commands)
    if tables != hand.tables:
        raise SystemExit('walk: replaying the commands does not give the tables')
    keys = []
    counts = {}
    for family, aligned, answer in hand.keys:
        key = port_key(rng, family, aligned)
        trace = {}
        try:
            result = lookup(tables, family, key[1], trace)
        except TableError as error:
            raise SystemExit(f'walk: key {aligned:016x} reads an unwritten word ({error})')
        if result != answer:
            raise SystemExit(f'walk: key {aligned:016x} walks to {result}, its case intends {answer}')
        keys.append((family, key[1], result))
        for event in (trace['source'], 'guard mismatch' if trace['mismatch'] < 64 else None):
            counts[event] = counts.get(event, 0) + 1
    counts.pop(None, None)
    summary = ', '.join(f'{event} {count}' for event, count in sorted(counts.items()))
    print(f'walk: {len(commands)} commands, {len(keys)} keys give the intended answers ({summary})')
    return {'walk.load.hex': load_lines(commands), 'walk.keys.hex': key_lines(keys)}


def build_cases():
    files = {}
    files.update(plain_case('base', make_base(random.Random(1)), random.Random(101)))
    files.update(plain_case('r1', make_r1(random.Random(2)), random.Random(102)))
    files.update(plain_case('large', make_large(random.Random(3)), random.Random(103)))
    files.update(r5_case(random.Random(5)))
    files.update(walk_case(random.Random(6)))
    return files


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, lines in build_cases().items():
        (CASES / name).write_text('\n'.join(lines) + '\n')
        print(f'wrote tests/cases/{name} ({len(lines) - 1} entries)')
    print('all cases written')


if __name__ == '__main__':
    sys.exit(main())
