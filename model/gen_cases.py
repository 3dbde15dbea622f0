# Test-case generator

import random
import sys
from pathlib import Path

from model.lpm_compiler import command_word, compile_tables, parse_prefix
from model.lpm_model import TableError, field, lookup, reference_lookup, reference_table, replay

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


def build_cases():
    files = {}
    files.update(plain_case('base', make_base(random.Random(1)), random.Random(101)))
    files.update(plain_case('r1', make_r1(random.Random(2)), random.Random(102)))
    files.update(plain_case('large', make_large(random.Random(3)), random.Random(103)))
    files.update(r5_case(random.Random(5)))
    return files


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, lines in build_cases().items():
        (CASES / name).write_text('\n'.join(lines) + '\n')
        print(f'wrote tests/cases/{name} ({len(lines) - 1} entries)')
    print('all cases written')


if __name__ == '__main__':
    sys.exit(main())
