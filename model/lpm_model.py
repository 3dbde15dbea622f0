# Witherite-LPM reference model

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
ROOT_MASK = (1 << 39) - 1
RECORDS_PER_LEVEL = 1024


class TableError(Exception):
    pass


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def align_key(family, key):
    if family == 0:
        return (key & 0xFFFFFFFF) << 32
    return key & MASK64


def key_bit(aligned, position):
    if position >= 64:
        return 0
    return (aligned >> (63 - position)) & 1


def key_bits(aligned, position, count):
    value = 0
    for offset in range(count):
        value = (value << 1) | key_bit(aligned, position + offset)
    return value


def leading_zeros(value):
    return 64 - value.bit_length()


def blank_tables():
    return {
        'root': [None] * 2048,
        'nodes': [[None] * 256 for _ in range(4)],
        'leaves': [[None] * 256 for _ in range(2)],
        'backtrack': [None] * 256,
    }


def read(memory, address, name):
    word = memory[address]
    if word is None:
        raise TableError(f'{name} word {address} is read but was never written')
    return word


def read_record(tables, level, index):
    word = read(tables['nodes'][level], index // 4, f'level {level + 1}')
    return field(word, 32 * (index % 4) + 31, 32 * (index % 4))


def read_leaf(tables, index):
    return read(tables['leaves'][index >> 8], index & 0xFF, f'leaf bank {index >> 8}')


# Apply one update command to the tables of one stream
def apply_command(tables, stream, command, data):
    target = field(command, 2, 0)
    mask = field(command, 7, 4)
    address = field(command, 18, 8)
    if not (mask >> stream) & 1:
        return
    if target == 7:
        tables['root'][address] = data & ROOT_MASK
    elif target == 6:
        tables['backtrack'][address & 0xFF] = data & 0xFFFFFFFF
    elif target >= 4:
        tables['leaves'][target - 4][address & 0xFF] = data & MASK128
    else:
        tables['nodes'][target][address & 0xFF] = data & MASK128


def replay(commands, stream=0, tables=None):
    if tables is None:
        tables = blank_tables()
    for command, data in commands:
        apply_command(tables, stream, command, data)
    return tables


# Walk the tables of one stream to (hit, next hop)
def lookup(tables, family, key, trace=None):
    if trace is None:
        trace = {}
    aligned = align_key(family, key)
    trace['records'] = []

    # read the root entry
    entry = read(tables['root'], (family << 10) | key_bits(aligned, 0, 10), 'root')
    kind = field(entry, 38, 37)
    if field(entry, 36, 36):
        fallback = (1, field(entry, 35, 22))
    else:
        fallback = (0, 0)
    trace['mismatch'] = 64
    if kind in (0, 1):
        trace['source'] = 'root'
        return fallback

    # walk the node levels
    mismatch = 64
    if kind == 3:
        leaf_index = field(entry, 8, 0)
    else:
        stride = field(entry, 21, 18)
        if not 1 <= stride <= 8:
            raise TableError(f'root entry has reserved stride {stride}')
        position = 10 + field(entry, 17, 14)
        index = (field(entry, 9, 0) + key_bits(aligned, position, stride)) % RECORDS_PER_LEVEL
        position += stride
        leaf_index = None
        for level in range(4):
            record = read_record(tables, level, index)
            trace['records'].append((level + 1, index))
            kind = field(record, 31, 30)
            if kind == 2:
                leaf_index = field(record, 8, 0)
                break
            if kind != 1 or level == 3:
                trace['source'] = f'empty record at level {level + 1}'
                return fallback
            stride = field(record, 29, 26)
            skip = field(record, 25, 22)
            guard = field(record, 21, 10)
            if not 1 <= stride <= 8 or skip > 12:
                raise TableError(f'level {level + 1} record {index} has reserved stride {stride} or skip {skip}')
            for offset in range(skip):
                if (guard >> (11 - offset)) & 1 != key_bit(aligned, position + offset) and mismatch == 64:
                    mismatch = position + offset
            index = (field(record, 9, 0) + key_bits(aligned, position + skip, stride)) % RECORDS_PER_LEVEL
            position += skip + stride
    trace['mismatch'] = mismatch
    trace['leaf'] = leaf_index

    # check the leaf
    leaf = read_leaf(tables, leaf_index)
    common = min(leading_zeros(aligned ^ field(leaf, 63, 0)), mismatch)
    trace['common'] = common
    if common >= field(leaf, 70, 64):
        trace['source'] = 'leaf'
        return (1, field(leaf, 84, 71))

    # try the backtrack stages
    if field(leaf, 85, 85):
        first = read(tables['backtrack'], field(leaf, 93, 86), 'backtrack')
        if field(first, 6, 0) <= common:
            trace['source'] = 'backtrack 1'
            return (1, field(first, 20, 7))
        if field(first, 21, 21):
            second = read(tables['backtrack'], field(first, 29, 22), 'backtrack')
            if field(second, 6, 0) <= common:
                trace['source'] = 'backtrack 2'
                return (1, field(second, 20, 7))
    trace['source'] = 'fallback'
    return fallback


# Match the longest prefix in a plain list
def reference_table(prefixes):
    table = {}
    for family, prefix, length, hop in prefixes:
        table[(family, length, prefix)] = hop
    return table


def reference_lookup(table, family, key):
    aligned = align_key(family, key)
    for length in range(64, -1, -1):
        masked = aligned & (MASK64 ^ ((1 << (64 - length)) - 1))
        hop = table.get((family, length, masked))
        if hop is not None:
            return (1, hop)
    return (0, 0)
