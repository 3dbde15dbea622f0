# Witherite-LPM table compiler

import ipaddress

from model.lpm_model import blank_tables, key_bits

ROOT_BITS = 10
LEVELS = 4
RECORDS = 1024
LEAVES = 512
BACKTRACK_ENTRIES = 256
MAX_STRIDE = 8
MAX_SKIP = 12
HOP_LIMIT = 1 << 14
ALL_COPIES = 0b1111

TARGET_BACKTRACK = 6
TARGET_ROOT = 7


class CompileError(Exception):
    pass


def parse_prefix(text, hop):
    network = ipaddress.ip_network(text)
    if network.version == 4:
        return (0, int(network.network_address) << 32, network.prefixlen, hop)
    if network.prefixlen > 64:
        raise CompileError(f'{text} is longer than /64')
    return (1, int(network.network_address) >> 64, network.prefixlen, hop)


def prefix_text(family, prefix, length):
    if family == 0:
        return f'{ipaddress.IPv4Address(prefix >> 32)}/{length}'
    return f'{ipaddress.IPv6Address(prefix << 64)}/{length}'


def top_bits(value, length):
    return value >> (64 - length) if length else 0


def command_word(target, address):
    return target | (ALL_COPIES << 4) | (address << 8)


# Check the prefix list
def check_prefixes(prefixes):
    seen = set()
    for family, prefix, length, hop in prefixes:
        text = f'family {family} prefix {prefix:016x}/{length}'
        if family not in (0, 1):
            raise CompileError(f'{text}: family must be 0 or 1')
        if not 0 <= length <= (32 if family == 0 else 64):
            raise CompileError(f'{text}: length out of range')
        if not 0 <= prefix < (1 << 64) or prefix & ((1 << (64 - length)) - 1):
            raise CompileError(f'{text}: bits beyond the length must be 0')
        if not 0 <= hop < HOP_LIMIT:
            raise CompileError(f'{text}: next hop {hop} does not fit 14 bits')
        if (family, prefix, length) in seen:
            raise CompileError(f'{prefix_text(family, prefix, length)} is listed twice')
        seen.add((family, prefix, length))


# Plan the trie
#
# A slot is reached at a key position and holds the prefixes longer than that
# position below it (members). It is covered if a stored prefix longer than 10
# covers it. Members that form one nested chain end in a leaf. Otherwise the
# node skips the positions on which all members agree, at most 12 (the root
# keeps to 12 as well), and then takes the stride of 1 to 8 that gives the
# fewest records for the whole subtree while every member still fits in the
# levels left. Strict planning also stops a skip, and refuses a leaf, at a
# position where a leaving key would need a third backtrack step, that is where
# the slot is covered and three nested members are longer than the position.
# Only when strict planning needs more than four levels is a root entry planned
# without that rule, and then the step check names the failing leaf.

def covers(context, short, long):
    lengths = context['length']
    values = context['value']
    if lengths[short] > lengths[long]:
        return False
    return top_bits(values[long], lengths[short]) == top_bits(values[short], lengths[short])


def is_chain(context, members):
    ordered = sorted(members, key=lambda member: context['length'][member])
    return all(covers(context, ordered[i], ordered[i + 1]) for i in range(len(ordered) - 1))


def first_branch(context, position, members):
    lengths = context['length']
    values = context['value']
    for place in range(position, 64):
        bits = {(values[member] >> (63 - place)) & 1 for member in members if lengths[member] > place}
        if len(bits) == 2:
            return place
        if not bits:
            return None
    return None


def first_unsafe(context, position, members, covered):
    lengths = context['length']
    third = -1
    for member in members:
        chain = sorted((lengths[other] for other in members if covers(context, other, member)), reverse=True)
        if len(chain) >= 3:
            third = max(third, chain[2])
    start = position if covered else min(lengths[member] for member in members)
    return start if start < third else None


def first_stop(context, position, members, covered, strict):
    stops = [first_branch(context, position, members)]
    if strict:
        stops.append(first_unsafe(context, position, members, covered))
    stops = [stop for stop in stops if stop is not None]
    return min(stops) if stops else None


def is_leaf_slot(context, position, members, covered, strict):
    if not is_chain(context, members):
        return False
    return not strict or first_unsafe(context, position, members, covered) is None


def split_members(context, start, stride, members):
    groups = {}
    for member in members:
        if context['length'][member] > start + stride:
            index = key_bits(context['value'][member], start, stride)
            groups.setdefault(index, []).append(member)
    return {index: tuple(group) for index, group in groups.items()}


def covers_child(context, member, start, stride, index):
    length = context['length'][member]
    if length <= start:
        return True
    used = length - start
    return index >> (stride - used) == key_bits(context['value'][member], start, used)


# Find the cost in records of the cheapest plan for a slot, None if it needs more levels
def plan(context, position, members, covered, reach, strict):
    key = (position, members, covered, reach, strict)
    memo = context['memo']
    if key not in memo:
        memo[key] = choose(context, position, members, covered, reach, strict)
    return memo[key]


def choose(context, position, members, covered, reach, strict):
    if not members or is_leaf_slot(context, position, members, covered, strict):
        return (0, None)
    if reach == 0:
        return None
    stop = first_stop(context, position, members, covered, strict)
    skip = min(stop - position, MAX_SKIP)
    start = position + skip
    shorter = [member for member in members if context['length'][member] <= start + MAX_STRIDE]
    best = None
    for stride in range(1, MAX_STRIDE + 1):
        if start + stride > context['width']:
            break
        total = 1 << stride
        for index, group in split_members(context, start, stride, members).items():
            child_covered = covered or any(
                context['length'][member] <= start + stride and covers_child(context, member, start, stride, index)
                for member in shorter)
            child = plan(context, start + stride, group, child_covered, reach - 1, strict)
            if child is None:
                total = None
                break
            total += child[0]
        if total is not None and (best is None or total < best[0]):
            best = (total, (skip, stride))
    return best


# Build the slot tree from the chosen plan
def build(context, position, members, cover, reach, strict):
    lengths = context['length']
    if not members:
        return ('leaf', cover[0], position) if cover else ('empty',)
    if is_leaf_slot(context, position, members, bool(cover), strict):
        return ('leaf', max(members, key=lambda member: lengths[member]), position)
    skip, stride = plan(context, position, members, bool(cover), reach, strict)[1]
    start = position + skip
    end = start + stride

    # collect the guard bits
    guard = 0
    for offset in range(skip):
        place = position + offset
        bit = next((context['value'][member] >> (63 - place)) & 1 for member in members if lengths[member] > place)
        guard |= bit << (11 - offset)

    # build the children
    groups = split_members(context, start, stride, members)
    shorter = [member for member in members if lengths[member] <= end]
    children = []
    for index in range(1 << stride):
        extra = [member for member in shorter if covers_child(context, member, start, stride, index)]
        child_cover = sorted(cover + extra, key=lambda member: lengths[member], reverse=True)
        children.append(build(context, end, groups.get(index, ()), child_cover, reach - 1, strict))
    return ('node', position, skip, guard, stride, children)


def root_text(family, bits):
    return prefix_text(family, bits << 54, ROOT_BITS)


def plan_root(context, family, bits, members):
    context['width'] = 32 if family == 0 else 64
    for strict in (True, False):
        if plan(context, ROOT_BITS, members, False, LEVELS, strict) is not None:
            return build(context, ROOT_BITS, members, [], LEVELS, strict)
    raise CompileError(f'the prefixes under {root_text(family, bits)} need more than {LEVELS} trie levels')


# Place records and leaves depth first in root order
def place_node(layout, node, level):
    _, _, _, _, stride, children = node
    base = layout['free'][level]
    layout['free'][level] += 1 << stride
    for offset, child in enumerate(children):
        if child[0] == 'node':
            child_base = place_node(layout, child, level + 1)
            _, _, skip, guard, child_stride, _ = child
            record = (1 << 30) | (child_stride << 26) | (skip << 22) | (guard << 10) | child_base
        elif child[0] == 'leaf':
            record = (2 << 30) | place_leaf(layout, child[1])
        else:
            record = 0
        layout['records'][level][base + offset] = record
    return base


def place_leaf(layout, member):
    if member not in layout['leaf']:
        layout['leaf'][member] = len(layout['leaf'])
    return layout['leaf'][member]


# Check that two backtrack steps give every answer
def check_steps(context, layout, slot, loose):
    lengths = context['length']
    if slot[0] == 'node':
        _, position, skip, _, _, children = slot
        loose = loose + list(range(position, position + skip))
        for child in children:
            check_steps(context, layout, child, loose)
        return
    if slot[0] != 'leaf':
        return
    _, member, position = slot
    chain = context['chain'][member]
    for place in loose + list(range(position, 64)):
        if place >= lengths[member]:
            continue
        step = next((number for number, other in enumerate(chain, 1) if lengths[other] <= place), None)
        if step is not None and step > 2:
            answer = chain[step - 1]
            raise CompileError(
                f'leaf {layout["leaf"][member]} ({context["text"](member)}): a key that leaves its path at '
                f'position {place} needs {context["text"](answer)}, backtrack step {step}, '
                f'but the walk makes two steps')


# Compile a prefix list into table images and the command sequence
def compile_tables(prefixes):
    prefixes = list(prefixes)
    check_prefixes(prefixes)
    families = [member[0] for member in prefixes]
    context = {
        'value': [member[1] for member in prefixes],
        'length': [member[2] for member in prefixes],
        'memo': {},
        'text': lambda member: prefix_text(*prefixes[member][:3]),
    }
    lengths = context['length']
    values = context['value']
    stored = {(family, prefix, length): member for member, (family, prefix, length, _) in enumerate(prefixes)}

    # list the shorter stored prefixes by falling length
    context['chain'] = {}
    for member, (family, prefix, length, _) in enumerate(prefixes):
        if length > ROOT_BITS:
            context['chain'][member] = [
                stored[(family, top_bits(prefix, shorter) << (64 - shorter), shorter)]
                for shorter in range(length - 1, ROOT_BITS, -1)
                if (family, top_bits(prefix, shorter) << (64 - shorter), shorter) in stored]

    # plan the root entries
    buckets = {}
    for member in sorted(range(len(prefixes)), key=lambda member: (lengths[member], values[member])):
        if lengths[member] > ROOT_BITS:
            buckets.setdefault((families[member], top_bits(values[member], ROOT_BITS)), []).append(member)
    roots = {}
    for (family, bits), members in sorted(buckets.items()):
        roots[(family, bits)] = plan_root(context, family, bits, tuple(members))

    # place and check
    layout = {'free': [0] * LEVELS, 'records': [{} for _ in range(LEVELS)], 'leaf': {}, 'backtrack': {}}
    root_targets = {}
    for address in sorted(roots):
        slot = roots[address]
        if slot[0] == 'node':
            root_targets[address] = place_node(layout, slot, 0)
        elif slot[0] == 'leaf':
            root_targets[address] = place_leaf(layout, slot[1])
    for address in sorted(roots):
        check_steps(context, layout, roots[address], [])
    for level in range(LEVELS):
        if layout['free'][level] > RECORDS:
            raise CompileError(f'level {level + 1} needs {layout["free"][level]} records, {RECORDS} fit')
    if len(layout['leaf']) > LEAVES:
        raise CompileError(f'the tables need {len(layout["leaf"])} leaves, {LEAVES} fit')

    # give the first two shorter prefixes of every leaf a backtrack entry
    parent = {member: chain[0] for member, chain in context['chain'].items() if chain}
    for member in sorted(layout['leaf'], key=layout['leaf'].get):
        step = parent.get(member)
        for _ in range(2):
            if step is None:
                break
            layout['backtrack'].setdefault(step, len(layout['backtrack']))
            step = parent.get(step)
    if len(layout['backtrack']) > BACKTRACK_ENTRIES:
        raise CompileError(f'the tables need {len(layout["backtrack"])} backtrack entries, {BACKTRACK_ENTRIES} fit')

    # encode the images
    tables = blank_tables()
    hops = [member[3] for member in prefixes]
    for member, index in layout['backtrack'].items():
        entry = lengths[member] | (hops[member] << 7)
        if parent.get(member) in layout['backtrack']:
            entry |= (1 << 21) | (layout['backtrack'][parent[member]] << 22)
        tables['backtrack'][index] = entry
    for member, index in layout['leaf'].items():
        leaf = values[member] | (lengths[member] << 64) | (hops[member] << 71)
        if member in parent:
            leaf |= (1 << 85) | (layout['backtrack'][parent[member]] << 86)
        tables['leaves'][index >> 8][index & 0xFF] = leaf
    for level in range(LEVELS):
        for index, record in layout['records'][level].items():
            words = tables['nodes'][level]
            words[index // 4] = (words[index // 4] or 0) | (record << (32 * (index % 4)))
    for family in (0, 1):
        for bits in range(1 << ROOT_BITS):
            entry = 0
            for length in range(ROOT_BITS, -1, -1):
                member = stored.get((family, top_bits(bits << 54, length) << (64 - length), length))
                if member is not None:
                    entry = (1 << 36) | (hops[member] << 22)
                    break
            slot = roots.get((family, bits), ('empty',))
            if slot[0] == 'node':
                _, _, skip, _, stride, _ = slot
                entry |= (2 << 37) | (stride << 18) | (skip << 14) | root_targets[(family, bits)]
            elif slot[0] == 'leaf':
                entry |= (3 << 37) | root_targets[(family, bits)]
            tables['root'][(family << 10) | bits] = entry

    return {
        'tables': tables,
        'commands': load_commands(tables, layout, lengths),
        'usage': {
            'records': list(layout['free']),
            'leaves': len(layout['leaf']),
            'backtrack': len(layout['backtrack']),
            'root nodes': sum(1 for slot in roots.values() if slot[0] == 'node'),
            'root leaves': sum(1 for slot in roots.values() if slot[0] == 'leaf'),
        },
    }


# Order the load: backtrack entries, leaves, levels 4 to 1, then the root
def load_commands(tables, layout, lengths):
    commands = []
    for member, index in sorted(layout['backtrack'].items(), key=lambda item: (lengths[item[0]], item[1])):
        commands.append((command_word(TARGET_BACKTRACK, index), tables['backtrack'][index]))
    for index in sorted(layout['leaf'].values()):
        commands.append((command_word(4 + (index >> 8), index & 0xFF), tables['leaves'][index >> 8][index & 0xFF]))
    for level in range(LEVELS - 1, -1, -1):
        for address, word in enumerate(tables['nodes'][level]):
            if word is not None:
                commands.append((command_word(level, address), word))
    for address, entry in enumerate(tables['root']):
        commands.append((command_word(TARGET_ROOT, address), entry))
    return commands
