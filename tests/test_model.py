# Reference model and table compiler tests

import copy
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.gen_cases import CASES, build_cases, check_move, make_r5, make_walk, mismatches, probe_keys
from model.lpm_compiler import CompileError, compile_tables, parse_prefix
from model.lpm_model import blank_tables, field, leading_zeros, lookup, reference_table, reference_lookup, replay
from model.lpm_registers import (BUSY, COMMAND, DATA0, DATA1, DATA2, DATA3, NONSEQ, STATUS, STATUS_ERROR_SEEN,
                                 STATUS_IN_RESET, STATUS_RESET_SEEN, RegisterSlave)

MASK64 = (1 << 64) - 1

# STATUS bits 31:16 from release 2.1 on: base release 2.2 in BCD, metal revision 0
REVISION_FIELD = 0x2200 << 16


def clear_tail(value, length):
    return value & (MASK64 ^ ((1 << (64 - length)) - 1))


# Draw prefixes of random length, half of them under eight root entries per family
def random_table(rng, count, families=(0, 1)):
    table = {}
    anchors = []
    regions = {family: [rng.getrandbits(10) << 54 for _ in range(8)] for family in families}
    while len(table) < count:
        family = rng.choice(families)
        width = 32 if family == 0 else 64
        under = [anchor for anchor in anchors if anchor[0] == family]
        if under and rng.random() < 0.1:
            _, base, base_length = rng.choice(under)
            length = rng.randint(base_length, width)
            value = base | (rng.getrandbits(64) >> base_length)
        elif rng.random() < 0.5:
            length = rng.randint(11, width)
            value = rng.choice(regions[family]) | (rng.getrandbits(64) >> 10)
        else:
            length = rng.randint(0, width)
            value = rng.getrandbits(64)
        if family == 0:
            value &= 0xFFFFFFFF << 32
        value = clear_tail(value, length)
        anchors.append((family, value, length))
        table.setdefault((family, value, length), rng.randrange(1 << 14))
    return [(family, value, length, hop) for (family, value, length), hop in table.items()]


def texts(entries):
    return [parse_prefix(text, hop) for text, hop in entries]


def assert_exact(result, prefixes, rng, random_count=300):
    assert replay(result['commands']) == result['tables']
    found = mismatches(result['tables'], prefixes, probe_keys(prefixes, rng, random_count))
    assert found == []


# Compare the walk with the plain reference on random tables
@pytest.mark.parametrize('seed', range(4))
@pytest.mark.parametrize('families', [(0,), (1,), (0, 1)])
def test_random_tables(seed, families):
    rng = random.Random(seed * 10 + len(families) + families[0])
    prefixes = random_table(rng, 250, families)
    result = compile_tables(prefixes)
    print(f'seed {seed} families {families}: usage {result["usage"]}')
    assert_exact(result, prefixes, rng)


# Compile nested chains of five prefixes, exact when accepted and with a reason when rejected
def test_nested_depth_five():
    rng = random.Random(7)
    outcomes = {'accepted': 0, 'rejected': 0}
    for trial in range(80):
        family = trial % 2
        width = 32 if family == 0 else 64
        lengths = sorted(rng.sample(range(1 if trial % 4 < 2 else 11, width + 1), 5))
        deepest = clear_tail(rng.getrandbits(64) & (MASK64 if family else 0xFFFFFFFF << 32), lengths[-1])
        prefixes = [(family, clear_tail(deepest, length), length, rng.randrange(1 << 14)) for length in lengths]
        sibling = deepest ^ (1 << (64 - lengths[-1]))
        prefixes.append((family, sibling, lengths[-1], rng.randrange(1 << 14)))
        try:
            result = compile_tables(prefixes)
        except CompileError as error:
            assert 'backtrack step' in str(error) and 'position' in str(error), str(error)
            outcomes['rejected'] += 1
            continue
        assert_exact(result, prefixes, rng, 50)
        outcomes['accepted'] += 1
    print(f'depth-five chains: {outcomes}')
    assert outcomes['accepted'] >= 10 and outcomes['rejected'] >= 5


def test_nested_rejection_names_leaf_and_position():
    prefixes = texts([('2000::/12', 1), ('2000::/30', 2), ('2000::/50', 3), ('2000::/60', 4), ('2000::/64', 5),
                      ('2000:0:0:1::/64', 6)])
    with pytest.raises(CompileError) as error:
        compile_tables(prefixes)
    assert str(error.value) == ('leaf 0 (2000::/64): a key that leaves its path at position 12 needs 2000::/12, '
                                'backtrack step 4, but the walk makes two steps')


def test_nested_depth_five_accepted():
    prefixes = texts([('10.0.0.0/8', 1), ('10.16.0.0/12', 2), ('10.16.0.0/16', 3), ('10.16.16.0/20', 4),
                      ('10.16.16.0/24', 5), ('2001:db8::/32', 6), ('2001:db8::/40', 7), ('2001:db8::/48', 8),
                      ('2001:db8:0:100::/56', 9), ('2001:db8:0:100::/64', 10)])
    assert_exact(compile_tables(prefixes), prefixes, random.Random(8))


# Flip one guarded or skipped bit in keys of the table of finding R1 (design review)
def test_r1_guard_flips():
    prefixes = texts([('2001::/16', 11), ('2002::/16', 12), ('2001:db8:0:0::/64', 13), ('2001:db8:0:1::/64', 14)])
    result = compile_tables(prefixes)
    tables = result['tables']
    reference = reference_table(prefixes)
    guarded = [record for word in tables['nodes'][0] if word is not None
               for record in (field(word, 32 * slot + 31, 32 * slot) for slot in range(4))
               if field(record, 31, 30) == 1 and field(record, 25, 22) > 0]
    assert guarded, 'the R1 table must use guard bits at level 1'

    sources = {}
    for base in (0x20010DB800000000, 0x20010DB800000001, 0x20020000DEADBEEF):
        for position in range(64):
            key = base ^ (1 << (63 - position))
            trace = {}
            assert lookup(tables, 1, key, trace) == reference_lookup(reference, 1, key), f'key {key:016x}'
            if trace['mismatch'] < 64:
                sources[trace['source']] = sources.get(trace['source'], 0) + 1
    print(f'R1 guard mismatches by result source: {sources}')
    assert sources.get('backtrack 1', 0) > 0
    assert lookup(tables, 1, 0x20010DB800000000 ^ (1 << 40), {}) == (1, 11)


# Reject tables beyond capacity or depth
def comb(entry, positions):
    base = (entry << 54) | 0x0000123400005678
    return [(1, base, 64, 1)] + [(1, base ^ (1 << (63 - position)), 64, 2 + number)
                                 for number, position in enumerate(positions)]


def test_records_per_level():
    # branches at positions 10 and 17 force a root stride of 8 and 256 level-1 records per entry
    assert compile_tables(comb(1, (10, 17, 31, 45, 63)))['usage']['records'][0] == 256
    prefixes = [prefix for entry in range(1, 6) for prefix in comb(entry, (10, 17, 31, 45, 63))]
    with pytest.raises(CompileError, match='level 1 needs 1280 records, 1024 fit'):
        compile_tables(prefixes)


def test_leaf_capacity():
    prefixes = [(0, (entry << 54) | (1 << 40), 24, entry) for entry in range(600)]
    with pytest.raises(CompileError, match='600 leaves, 512 fit'):
        compile_tables(prefixes)


def test_backtrack_capacity():
    prefixes = []
    for entry in range(300):
        prefixes.append((0, (entry << 54) | (1 << 48), 16, entry))
        prefixes.append((0, (entry << 54) | (1 << 48) | (1 << 40), 24, entry))
    with pytest.raises(CompileError, match='300 backtrack entries, 256 fit'):
        compile_tables(prefixes)


def test_depth_limit():
    # five branch points too far apart to share a stride need five levels
    with pytest.raises(CompileError, match='the prefixes under 80::/10 need more than 4 trie levels'):
        compile_tables(comb(2, (11, 25, 39, 53, 63)))


def test_bad_prefix_list():
    with pytest.raises(CompileError, match='bits beyond the length'):
        compile_tables([(0, 0x0A01000000000000, 8, 1)])
    with pytest.raises(CompileError, match='listed twice'):
        compile_tables(texts([('10.0.0.0/8', 1), ('10.0.0.0/8', 2)]))


# Check that no pointer is written before the words it points to
def pointed_words(target, data):
    if target == 7:
        if field(data, 38, 37) == 2:
            child = field(data, 9, 0)
            return {(0, (index % 1024) // 4) for index in range(child, child + (1 << field(data, 21, 18)))}
        if field(data, 38, 37) == 3:
            return {(4 + field(data, 8, 8), field(data, 7, 0))}
        return set()
    if target <= 3:
        words = set()
        for slot in range(4):
            record = field(data, 32 * slot + 31, 32 * slot)
            if field(record, 31, 30) == 1 and target < 3:
                child = field(record, 9, 0)
                block = range(child, child + (1 << field(record, 29, 26)))
                words |= {(target + 1, (index % 1024) // 4) for index in block}
            elif field(record, 31, 30) == 2:
                words.add((4 + field(record, 8, 8), field(record, 7, 0)))
        return words
    if target in (4, 5):
        return {(6, field(data, 93, 86))} if field(data, 85, 85) else set()
    return {(6, field(data, 29, 22))} if field(data, 21, 21) else set()


def check_order(commands):
    written = set()
    for number, (command, data) in enumerate(commands):
        target = field(command, 2, 0)
        address = field(command, 18, 8) if target == 7 else field(command, 15, 8)
        missing = pointed_words(target, data) - written
        if missing:
            raise AssertionError(f'command {number} (target {target} address {address}) '
                                 f'points to unwritten {sorted(missing)}')
        written.add((target, address))


def test_command_order():
    rng = random.Random(12)
    prefixes = random_table(rng, 300)
    commands = compile_tables(prefixes)['commands']
    assert all(field(command, 7, 4) == 0b1111 for command, _ in commands)
    check_order(commands)
    with pytest.raises(AssertionError, match='points to unwritten'):
        check_order(list(reversed(commands)))


# Plant a fault and catch it in the comparison
def test_planted_fault_is_caught():
    prefixes = texts([('2001::/16', 11), ('2002::/16', 12), ('2001:db8:0:0::/64', 13), ('2001:db8:0:1::/64', 14),
                      ('10.0.0.0/8', 15), ('10.1.0.0/16', 16), ('10.1.2.0/24', 17)])
    result = compile_tables(prefixes)
    rng = random.Random(13)
    keys = probe_keys(prefixes, rng, 200)
    assert mismatches(result['tables'], prefixes, keys) == []

    faulty = copy.deepcopy(result['tables'])
    entries = [index for index, entry in enumerate(faulty['backtrack']) if entry is not None]
    assert entries
    for index in entries:
        faulty['backtrack'][index] += 1
    found = mismatches(faulty, prefixes, keys)
    print(f'corrupted backtrack lengths: {len(found)} of {len(keys)} keys differ')
    assert found


# Reuse X's words before X is withdrawn and expect the move check to object
def test_move_check_catches_early_reuse():
    old_prefixes, new_prefixes = make_r5(random.Random(5))
    old = compile_tables(old_prefixes)
    move = [[int(line, 16) >> 128 & 0xFFFFFFFF, int(line, 16) & ((1 << 128) - 1)]
            for line in (CASES / 'r5_move.load.hex').read_text().split() if int(line[:8], 16)]
    check_move(old['commands'], move, old_prefixes, new_prefixes, random.Random(14))
    with pytest.raises(SystemExit, match='after move step 0 key'):
        check_move(old['commands'], move[1:] + move[:1], old_prefixes, new_prefixes, random.Random(14))


# Walk hand-made images
def root_entry(kind, fallback=None, stride=0, skip=0, target=0):
    entry = (kind << 37) | (stride << 18) | (skip << 14) | target
    if fallback is not None:
        entry |= (1 << 36) | (fallback << 22)
    return entry


def node_record(kind, stride=0, skip=0, guard=0, target=0):
    return (kind << 30) | (stride << 26) | (skip << 22) | (guard << 10) | target


def put_record(tables, level, index, record):
    words = tables['nodes'][level]
    words[index // 4] = (words[index // 4] or 0) | (record << (32 * (index % 4)))


def put_leaf(tables, index, prefix, length, hop, backtrack=None):
    leaf = prefix | (length << 64) | (hop << 71)
    if backtrack is not None:
        leaf |= (1 << 85) | (backtrack << 86)
    tables['leaves'][index >> 8][index & 0xFF] = leaf


def guarded_tables(key, guard):
    tables = blank_tables()
    tables['root'][(1 << 10) | (key >> 54)] = root_entry(2, fallback=99, stride=2, target=0)
    for index in range(4):
        put_record(tables, 0, index, node_record(1, stride=1, skip=4, guard=guard << 8, target=0))
    put_record(tables, 1, 0, node_record(2, target=5))
    put_record(tables, 1, 1, node_record(2, target=5))
    put_leaf(tables, 5, key, 64, 42)
    return tables


def test_guard_mismatch_limits_common_length():
    key = 0x2001ABCD12345678

    # the leaf matches every bit, yet the guard mismatch at position 12 ends the match there
    trace = {}
    assert lookup(guarded_tables(key, 0b1111), 1, key, trace) == (1, 99)
    assert trace['mismatch'] == 12 and trace['common'] == 12 and trace['source'] == 'fallback'

    # positions 12 to 15 of the key hold 0001, and a guard that matches lets the leaf hit
    trace = {}
    assert lookup(guarded_tables(key, 0b0001), 1, key, trace) == (1, 42)
    assert trace['mismatch'] == 64 and trace['records'] == [(1, 0), (2, 1)]


def test_reserved_kinds_and_level_four():
    tables = blank_tables()
    tables['root'][0] = root_entry(1, fallback=7, stride=1, target=0)
    assert lookup(tables, 0, 0) == (1, 7)

    tables['root'][1] = root_entry(2, stride=1, target=0)
    put_record(tables, 0, 0, node_record(3, target=3))
    assert lookup(tables, 0, 1 << 22) == (0, 0)

    # a chain of internal records that reaches level 4 ends there as empty
    tables['root'][2] = root_entry(2, fallback=8, stride=1, target=8)
    for level in range(4):
        for index in (8, 9):
            put_record(tables, level, index, node_record(1, stride=1, target=8))
    trace = {}
    assert lookup(tables, 0, 2 << 22, trace) == (1, 8)
    assert trace['source'] == 'empty record at level 4'


def test_index_wrap_and_positions_past_64():
    tables = blank_tables()
    key = 0x0000000000000003
    tables['root'][1 << 10] = root_entry(2, stride=8, skip=12, target=1023)
    put_record(tables, 0, (1023 + 0) % 1024, node_record(1, stride=8, skip=12, target=1020))
    put_record(tables, 1, 1020, node_record(1, stride=8, skip=4, target=0))
    put_record(tables, 2, 0, node_record(1, stride=4, target=1022))
    # key positions 62 and 63 are 1 and positions 64 and 65 read as 0, so index 1022 + 12 wraps to 10
    put_record(tables, 3, 10, node_record(2, target=0))
    put_leaf(tables, 0, 0, 0, 55)
    trace = {}
    assert lookup(tables, 1, key, trace) == (1, 55)
    assert trace['records'] == [(1, 1023), (2, 1020), (3, 0), (4, 10)]


def test_ipv4_ignores_upper_key_bits():
    prefixes = texts([('192.168.1.0/24', 3), ('192.168.0.0/16', 4)])
    tables = compile_tables(prefixes)['tables']
    assert lookup(tables, 0, 0xFFFFFFFF_C0A80105) == (1, 3)
    assert lookup(tables, 0, 0x12345678_C0A80205) == (1, 4)
    assert lookup(tables, 1, 0xC0A80105_00000000) == (0, 0)


# Walk the hand-made tables and check that the rule each case stands for decides its answer
def test_walk_case_rules():
    hand = make_walk(random.Random(6))
    tables = replay(hand.commands())
    mismatches_seen = set()
    common_seen = {0: set(), 1: set()}
    sources = set()
    for family, aligned, answer in hand.keys:
        trace = {}
        key = aligned if family else aligned >> 32
        assert lookup(tables, family, key, trace) == answer, f'key {aligned:016x}'
        sources.add(trace['source'])
        if trace['mismatch'] < 64:
            mismatches_seen.add((len(trace['records']) - 1, trace['mismatch']))

            # the leaf matches the key past the mismatch, so the guard alone limits the match
            leaf = tables['leaves'][trace['leaf'] >> 8][trace['leaf'] & 0xFF]
            assert leading_zeros(field(leaf, 63, 0) ^ aligned) > trace['mismatch'] == trace['common']
            assert trace['source'] == 'backtrack 2'
        if trace.get('common', 64) < 64:
            common_seen[family].add(trace['common'])

    # every guard offset of a record at levels 1 to 3, whose positions start at 11, 12 and 13
    for level in range(1, 4):
        for offset in range(12):
            assert (level, 10 + level + offset) in mismatches_seen
    assert common_seen[1] == set(range(64)) and common_seen[0] == set(range(32))
    assert {'empty record at level 1', 'empty record at level 4', 'root', 'leaf'} <= sources


# Compare tests/cases with what the generator makes today
def test_case_files_are_current():
    for name, lines in build_cases().items():
        path = CASES / name
        assert path.read_text().split() == lines, f'{name} is stale, run python3 -m model.gen_cases'


# Answer the slave's request as its synchronizers show the engine
class Engine:
    def __init__(self, capture=3, release=2):
        self.capture = capture
        self.release = release
        self.busy = 0
        self.in_reset = 0
        self.timeout = 0
        self.acknowledge = 0
        self.count = 0
        self.requested = False

    def inputs(self):
        return {'busy': self.busy, 'in_reset': self.in_reset, 'timeout': self.timeout, 'acknowledge': self.acknowledge}

    def follow(self, request):
        self.requested = self.requested or bool(request)
        if self.in_reset:
            self.acknowledge = 0
            self.count = 0
        elif bool(request) != bool(self.acknowledge):
            self.count += 1
            if self.count >= (self.capture if request else self.release):
                self.acknowledge = int(bool(request))
                self.count = 0


def bus_write(address, data, size=2):
    return {'address': address, 'write': 1, 'data': data, 'size': size, 'responses': []}


def bus_read(address, size=2):
    return {'address': address, 'write': 0, 'data': 0, 'size': size, 'responses': []}


# Drive transfers back to back as the only manager on the bus
def run(slave, transfers, engine, events=None, limit=200):
    events = events or {}
    queue = list(transfers)
    current = None
    for cycle in range(limit):
        for name, value in events.get(cycle, {}).items():
            setattr(engine, name, value)
        ahead = queue[0] if queue else None
        inputs = engine.inputs()
        if ahead is not None:
            inputs.update(hsel=1, haddr=ahead['address'], htrans=NONSEQ, hwrite=ahead['write'], hsize=ahead['size'])
        if current is not None:
            inputs['hwdata'] = current['data']
        response = slave.step(**inputs)
        engine.follow(slave.request)
        if current is not None:
            current['responses'].append((cycle, response))
        if response.hreadyout:
            current = queue.pop(0) if ahead is not None else None
            if current is not None:
                current['sampled'] = cycle
        if current is None and not queue:
            return cycle
    raise AssertionError(f'transfers still open after {limit} cycles')


def idle(slave, engine, cycles):
    for _ in range(cycles):
        assert slave.step(**engine.inputs())[:2] == (1, 0)
        engine.follow(slave.request)


def reset_slave(slave, engine, cycles=8):
    for _ in range(cycles):
        response = slave.step(hresetn=0, **engine.inputs())
        assert (response.hreadyout, response.hresp) == (1, 0)
        engine.follow(slave.request)


def handshake(transfer):
    return [(response.hreadyout, response.hresp) for _, response in transfer['responses']]


def read_value(transfer):
    (_, response), = transfer['responses']
    assert (response.hreadyout, response.hresp) == (1, 0)
    return response


def assert_error(transfer, waits=0):
    assert handshake(transfer) == [(0, 0)] * waits + [(0, 1), (1, 1)]


def fresh_slave(engine):
    slave = RegisterSlave()
    reset_slave(slave, engine)
    return slave


def make_error(slave, engine):
    error = bus_write(0x018, 0)
    run(slave, [error], engine)
    assert_error(error)


def status_after(slave, engine, transfers=(), events=None):
    status = bus_read(STATUS)
    run(slave, list(transfers) + [status], engine, events)
    return read_value(status)


# Write every register and read it back
def test_registers_read_back():
    rng = random.Random(21)
    engine = Engine()
    slave = fresh_slave(engine)
    words = [rng.getrandbits(32) for _ in range(5)]
    writes = [bus_write(address, word) for address, word in zip((DATA0, DATA1, DATA2, DATA3, COMMAND), words)]
    reads = [bus_read(address) for address in (DATA0, DATA1, DATA2, DATA3, COMMAND)]
    run(slave, writes[:4], engine)
    run(slave, writes[4:] + reads, engine)
    assert all(handshake(write) == [(1, 0)] for write in writes[:4])

    # the COMMAND write waits for the capture and then ends OKAY
    command = handshake(writes[4])
    print(f'COMMAND write: {len(command) - 1} wait states, {len(reads)} reads at no wait')
    assert command == [(0, 0)] * (len(command) - 1) + [(1, 0)] and len(command) > 1
    for read, word in zip(reads, words):
        assert read_value(read).reads(word), f'register {read["address"]:#05x}'

    # IDLE and BUSY transfers end OKAY at once
    for htrans in (0, BUSY):
        slave.step(hsel=1, haddr=0x7FC, htrans=htrans, hsize=0)
        assert slave.step()[:2] == (1, 0)


# Hold a write while the last acknowledge is high, and serve reads at once
def test_write_held_while_acknowledge_high():
    engine = Engine(capture=3, release=4)
    slave = fresh_slave(engine)
    transfers = [bus_write(COMMAND, 0x1F07), bus_read(COMMAND), bus_write(DATA1, 0x55AA)]
    run(slave, transfers, engine)
    command, read, write = transfers
    held = handshake(write)
    print(f'DATA1 write after COMMAND: {len(held) - 1} wait states')
    assert read_value(read).reads(0x1F07)
    assert held == [(0, 0)] * (len(held) - 1) + [(1, 0)] and len(held) > 1
    assert not engine.acknowledge and not slave.request


# Set ERROR_SEEN from every cause of an ERROR response
ERROR_CAUSES = {
    'halfword write': (bus_write, (DATA0, 1, 1), {}, {}, 0),
    'byte read': (bus_read, (STATUS, 0), {}, {}, 0),
    'doubleword write': (bus_write, (DATA2, 7, 3), {}, {}, 0),
    'unlisted address': (bus_write, (0x018, 1), {}, {}, 0),
    'unaligned address': (bus_read, (0x006,), {}, {}, 0),
    'address above map': (bus_read, (0x800,), {}, {}, 0),
    'COMMAND while BUSY': (bus_write, (COMMAND, 0x107), {'busy': 1}, {}, 0),
    'COMMAND while IN_RESET': (bus_write, (COMMAND, 0x107), {'in_reset': 1}, {}, 0),
    'lookup reset during COMMAND': (bus_write, (COMMAND, 0x107), {'capture': 20}, {4: {'in_reset': 1}}, 3),
}


@pytest.mark.parametrize('cause', ERROR_CAUSES)
def test_error_cause_sets_error_seen(cause):
    make, arguments, settings, events, waits = ERROR_CAUSES[cause]
    engine = Engine()
    slave = fresh_slave(engine)
    assert not status_after(slave, engine).hrdata & STATUS_ERROR_SEEN
    for name, value in settings.items():
        setattr(engine, name, value)

    transfer = make(*arguments)
    status = status_after(slave, engine, [transfer], events)
    print(f'{cause}: {handshake(transfer)}, then STATUS {status.hrdata:#x}')
    assert_error(transfer, waits)
    assert status.hrdata & STATUS_ERROR_SEEN
    if 'BUSY' in cause or 'IN_RESET' in cause:
        assert not engine.requested, 'a refused COMMAND must issue nothing'


# Read COMMAND back after a refused write, which issues nothing
def test_refused_command_reads_back():
    engine = Engine()
    slave = fresh_slave(engine)
    engine.busy = 1
    refused = bus_write(COMMAND, 0x2F06)
    readback = bus_read(COMMAND)
    run(slave, [refused, readback], engine)
    assert_error(refused)
    assert read_value(readback).reads(0x2F06)
    assert not engine.requested


# Read STATUS in the data phase right after the ERROR response
def test_error_seen_read_right_after_response():
    engine = Engine()
    slave = fresh_slave(engine)
    error = bus_write(0x01C, 3)
    status = bus_read(STATUS)
    run(slave, [error, status], engine)
    second_cycle = error['responses'][-1][0]
    print(f'ERROR cycles {[cycle for cycle, _ in error["responses"]]}, STATUS sampled at {status["sampled"]}')
    assert status['sampled'] == second_cycle
    response = read_value(status)
    assert response.known & STATUS_ERROR_SEEN and response.hrdata & STATUS_ERROR_SEEN


# Clear ERROR_SEEN only by a STATUS write with bit 4 set
def test_status_write_bit4_clears_error_seen():
    engine = Engine()
    slave = fresh_slave(engine)
    make_error(slave, engine)
    kept = status_after(slave, engine, [bus_write(STATUS, 0xFFFFFFEF)])
    assert kept.hrdata & STATUS_ERROR_SEEN and not kept.hrdata & STATUS_RESET_SEEN

    # a clear right behind the ERROR response
    error = bus_read(0x020)
    cleared = status_after(slave, engine, [error, bus_write(STATUS, STATUS_ERROR_SEEN)])
    assert_error(error)
    print(f'STATUS after a write of 0xffffffef: {kept.hrdata:#x}, after a write of 0x10: {cleared.hrdata:#x}')
    assert cleared.known & STATUS_ERROR_SEEN and not cleared.hrdata & STATUS_ERROR_SEEN


# Clear ERROR_SEEN by hresetn and set RESET_SEEN
def test_hresetn_clears_error_seen():
    engine = Engine()
    slave = fresh_slave(engine)
    run(slave, [bus_write(DATA3, 0xCAFE), bus_write(STATUS, STATUS_RESET_SEEN)], engine)
    make_error(slave, engine)
    before = status_after(slave, engine)
    assert before.hrdata & STATUS_ERROR_SEEN and not before.hrdata & STATUS_RESET_SEEN

    # transfers in the first cycle after release are served
    reset_slave(slave, engine)
    status = bus_read(STATUS)
    data = bus_read(DATA3)
    run(slave, [status, data], engine)
    print(f'STATUS before hresetn {before.hrdata:#x}, after {read_value(status).hrdata:#x}')
    assert status['sampled'] == 0
    assert read_value(status).reads(REVISION_FIELD | STATUS_RESET_SEEN)
    assert read_value(data).reads(0xCAFE)


# Keep ERROR_SEEN through a lookup-domain reset
def test_lookup_reset_keeps_error_seen():
    engine = Engine()
    slave = fresh_slave(engine)
    run(slave, [bus_write(STATUS, STATUS_RESET_SEEN)], engine)
    make_error(slave, engine)

    engine.in_reset = 1
    idle(slave, engine, 16)
    during = status_after(slave, engine)
    engine.in_reset = 0
    idle(slave, engine, 2)
    after = status_after(slave, engine)
    print(f'STATUS in the lookup reset {during.hrdata:#x}, after it {after.hrdata:#x}')
    assert during.reads(REVISION_FIELD | STATUS_ERROR_SEEN | STATUS_RESET_SEEN | STATUS_IN_RESET)
    assert after.reads(REVISION_FIELD | STATUS_ERROR_SEEN | STATUS_RESET_SEEN)


# Read the revision field in STATUS bits 31:16 and 0 in bits 15:5 with every low bit set
def test_status_field_and_reserved_bits():
    engine = Engine()
    slave = fresh_slave(engine)
    make_error(slave, engine)
    engine.busy = 1
    engine.in_reset = 1
    engine.timeout = 1
    status = status_after(slave, engine, [bus_write(STATUS, 0xFFFFFFEF)])
    print(f'STATUS with every cause present: {status.hrdata:#x}, judged bits {status.known:#x}')
    assert status.known == 0xFFFFFFFF and status.hrdata == REVISION_FIELD | 0x1F


# Read the revision field right after hresetn and before, during and after a lookup-domain reset
def test_status_field_through_resets():
    engine = Engine()
    slave = fresh_slave(engine)
    first = bus_read(STATUS)
    run(slave, [first], engine)
    assert first['sampled'] == 0
    before = status_after(slave, engine)
    engine.in_reset = 1
    idle(slave, engine, 16)
    during = status_after(slave, engine)
    engine.in_reset = 0
    after = status_after(slave, engine)
    reads = {'first cycle after hresetn': read_value(first), 'before rst_n': before, 'in rst_n': during,
             'after rst_n': after}
    for name, response in reads.items():
        print(f'STATUS {name}: {response.hrdata:#010x}')
        assert response.known >> 16 == 0xFFFF and response.hrdata >> 16 == REVISION_FIELD >> 16, name


# Keep the revision field through STATUS writes with bits 31:16 set, whatever their low bits clear
@pytest.mark.parametrize('word', [0xFFFF0000, 0xDDFF0000, 0xDDFF0016, 0xFFFFFFFF], ids=lambda word: f'{word:#010x}')
def test_status_write_leaves_field(word):
    engine = Engine()
    slave = fresh_slave(engine)
    make_error(slave, engine)
    status = status_after(slave, engine, [bus_write(STATUS, word)])
    kept = (STATUS_RESET_SEEN | STATUS_ERROR_SEEN) & ~word
    print(f'STATUS write of {word:#010x}, then STATUS {status.hrdata:#010x}')
    assert status.known == 0xFFFFFFFF and status.hrdata == REVISION_FIELD | kept


# End every transfer to 0x018 with ERROR, since the field takes no address of its own
@pytest.mark.parametrize('write', (0, 1))
def test_0x018_ends_with_error(write):
    engine = Engine()
    slave = fresh_slave(engine)
    run(slave, [bus_write(STATUS, STATUS_RESET_SEEN)], engine)
    transfer = bus_write(0x018, 0x2200) if write else bus_read(0x018)
    status = status_after(slave, engine, [transfer])
    print(f'{"write" if write else "read"} of 0x018: {handshake(transfer)}, then STATUS {status.hrdata:#010x}')
    assert_error(transfer)
    assert status.hrdata & STATUS_ERROR_SEEN
