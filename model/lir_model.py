#!/usr/bin/env python3
# ==============================================================================
# lir_model.py      Reference model and range compiler of the resolver
# ==============================================================================

import argparse
import copy
import random
import sys

# ------------------------------------------------------------------------------
# Sizes and field layout
# ------------------------------------------------------------------------------

RANGES_PER_NODE = 6
LEVELS = 8
NODES = 256
EXACT_WAYS = 4
EXACT_ENTRIES = 256
RECORDS = 2048
PORTS = 64
VID_ABSENT = 4095
VID_MAX = 4095
RANGE_BITS = 38

KIND_NONE = 0
KIND_DEFAULT = 1
KIND_RANGE = 2
KIND_EXACT = 3

OP_NODE = 1
OP_EXACT = 2
OP_RECORD = 3
OP_DEFAULT = 4
OP_ROOT = 5
OP_READ = 6

SPACE_RECORD = 12
SPACE_DEFAULT = 13
SPACE_ROOT = 14

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CONFIG = 0x008
ADDR_CMD = 0x010
ADDR_DATA = 0x020
ADDR_RDATA = 0x040
ID_VALUE = 0x4C495201

STATUS_BUSY = 1
STATUS_READY = 2
STATUS_CORE_RESET = 4


class CapacityError(Exception):
    pass


# ------------------------------------------------------------------------------
# Nodes
# ------------------------------------------------------------------------------

class Range:
    __slots__ = ("low", "high", "priority", "result")

    def __init__(self, low, high, priority, result):
        self.low = low
        self.high = high
        self.priority = priority
        self.result = result

    def matches(self, key):
        return self.low <= key <= self.high

    def __repr__(self):
        return "Range(%d, %d, p%d, %d)" % (self.low, self.high, self.priority, self.result)


EMPTY_RANGE = Range(VID_MAX, 0, 0, 0)


class Node:
    __slots__ = ("split", "left", "right", "ranges")

    def __init__(self, split=0, left=0, right=0, ranges=None):
        self.split = split
        self.left = left
        self.right = right
        self.ranges = list(ranges or [])

    def __repr__(self):
        return "Node(split=%d, left=%d, right=%d, %r)" % (
            self.split, self.left, self.right, self.ranges)


def encode_node(node, ranges_per_node=RANGES_PER_NODE):
    if len(node.ranges) > ranges_per_node:
        raise CapacityError("node holds %d ranges" % len(node.ranges))
    word = (node.split & 0xFFF) << 244
    word |= (node.left & 0xFF) << 236
    word |= (node.right & 0xFF) << 228
    slots = node.ranges + [EMPTY_RANGE] * (ranges_per_node - len(node.ranges))
    for slot, item in enumerate(slots):
        field = ((item.low & 0xFFF) << 26) | ((item.high & 0xFFF) << 14)
        field |= ((item.priority & 7) << 11) | (item.result & 0x7FF)
        word |= field << (227 - RANGE_BITS * slot - (RANGE_BITS - 1))
    return word


def decode_node(word, ranges_per_node=RANGES_PER_NODE):
    node = Node((word >> 244) & 0xFFF, (word >> 236) & 0xFF, (word >> 228) & 0xFF)
    for slot in range(ranges_per_node):
        field = (word >> (227 - RANGE_BITS * slot - (RANGE_BITS - 1))) & ((1 << RANGE_BITS) - 1)
        node.ranges.append(Range((field >> 26) & 0xFFF, (field >> 14) & 0xFFF,
                                 (field >> 11) & 7, field & 0x7FF))
    return node


# ------------------------------------------------------------------------------
# Descriptors, results and the exact hash
# ------------------------------------------------------------------------------

def make_descriptor(port, outer, inner, outer_present=True, inner_present=True, context=0):
    value = (port & 0x3F) << 90
    value |= int(bool(outer_present)) << 89
    value |= int(bool(inner_present)) << 88
    value |= (outer & 0xFFF) << 76
    value |= (inner & 0xFFF) << 64
    return value | (context & ((1 << 64) - 1))


def split_descriptor(desc):
    port = (desc >> 90) & 0x3F
    outer = (desc >> 76) & 0xFFF if (desc >> 89) & 1 else VID_ABSENT
    inner = (desc >> 64) & 0xFFF if (desc >> 88) & 1 else VID_ABSENT
    return port, outer, inner, desc & ((1 << 64) - 1)


def make_result(kind, subif, record):
    if kind == KIND_NONE:
        return 0
    return (kind << 26) | ((subif & 0x7FF) << 15) | (record & 0x7FFF)


def exact_key(port, outer, inner):
    return ((port & 0x3F) << 24) | ((outer & 0xFFF) << 12) | (inner & 0xFFF)


def exact_hash(key, way):
    amount = (7 * way) % 30
    rotated = ((key << amount) | (key >> (30 - amount))) & ((1 << 30) - 1)
    return ((rotated & 0xFF) ^ ((rotated >> 8) & 0xFF) ^ ((rotated >> 16) & 0xFF)
            ^ ((rotated >> 24) & 0x3F))


def exact_entry(valid, key, subif):
    return (int(bool(valid)) << 41) | ((key & ((1 << 30) - 1)) << 11) | (subif & 0x7FF)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

class Command:
    __slots__ = ("op", "sel", "word", "index", "data")

    def __init__(self, op, sel=0, word=0, index=0, data=0):
        self.op = op
        self.sel = sel
        self.word = word
        self.index = index
        self.data = data

    def command_word(self):
        return (self.op << 28) | (self.sel << 24) | (self.word << 22) | self.index

    def data_words(self):
        """DATA registers the command uses, as {register: value}."""
        if self.op == OP_NODE:
            count = 8
        elif self.op == OP_EXACT:
            count = 2
        elif self.op == OP_RECORD:
            count = 2
        elif self.op in (OP_DEFAULT, OP_ROOT):
            count = 1
        else:
            count = 0
        return {n: (self.data >> (32 * n)) & 0xFFFFFFFF for n in range(count)}

    def __repr__(self):
        return "Command(op=%d, sel=%d, word=%d, index=%d)" % (
            self.op, self.sel, self.word, self.index)


def node_write(level, index, node, ranges_per_node=RANGES_PER_NODE):
    return Command(OP_NODE, level, 0, index, encode_node(node, ranges_per_node))


def exact_write(way, index, entry):
    return Command(OP_EXACT, way, 0, index, entry)


def record_write(index, record):
    return Command(OP_RECORD, 0, 0, index, record)


def default_write(port, valid, subif):
    return Command(OP_DEFAULT, 0, 0, port, (int(bool(valid)) << 11) | (subif & 0x7FF))


def root_commit(port, valid, node):
    return Command(OP_ROOT, 0, 0, port, (int(bool(valid)) << 8) | (node & 0xFF))


def read_command(space, index, word=0):
    return Command(OP_READ, space, word, index)


def command_error(cmd):
    """True when the specification makes the command word answer with an error."""
    if cmd.op == OP_NODE:
        return cmd.sel > 7 or cmd.index > 255
    if cmd.op == OP_EXACT:
        return cmd.sel > 3 or cmd.index > 255
    if cmd.op == OP_RECORD:
        return cmd.index > 2047
    if cmd.op in (OP_DEFAULT, OP_ROOT):
        return cmd.index > 63
    if cmd.op == OP_READ:
        if cmd.sel <= 11:
            return cmd.index > 255
        if cmd.sel == SPACE_RECORD:
            return False
        if cmd.sel in (SPACE_DEFAULT, SPACE_ROOT):
            return cmd.index > 63
        return True
    return True


# ------------------------------------------------------------------------------
# Tables and lookup
# ------------------------------------------------------------------------------

class UnknownContents(Exception):
    pass


class Tables:
    """Table state as seen by a lookup. None marks a word whose contents are unknown."""

    def __init__(self, ranges_per_node=RANGES_PER_NODE):
        self.ranges_per_node = ranges_per_node
        self.nodes = [[None] * NODES for _ in range(LEVELS)]
        self.exact = [[0] * EXACT_ENTRIES for _ in range(EXACT_WAYS)]
        self.records = [None] * RECORDS
        self.roots = [0] * PORTS
        self.defaults = [0] * PORTS

    def copy(self):
        return copy.deepcopy(self)

    def core_reset(self):
        """State once the sweep has ended. Nodes and records keep their words."""
        self.exact = [[0] * EXACT_ENTRIES for _ in range(EXACT_WAYS)]
        self.roots = [0] * PORTS
        self.defaults = [0] * PORTS

    def forget(self, cmd):
        """Mark the target of a command that may or may not have been done."""
        if cmd.op == OP_NODE:
            self.nodes[cmd.sel][cmd.index] = None
        elif cmd.op == OP_RECORD:
            self.records[cmd.index] = None

    def apply(self, cmd):
        if command_error(cmd):
            return
        if cmd.op == OP_NODE:
            self.nodes[cmd.sel][cmd.index] = cmd.data & ((1 << 256) - 1)
        elif cmd.op == OP_EXACT:
            self.exact[cmd.sel][cmd.index] = cmd.data & ((1 << 42) - 1)
        elif cmd.op == OP_RECORD:
            self.records[cmd.index] = cmd.data & ((1 << 39) - 1)
        elif cmd.op == OP_DEFAULT:
            self.defaults[cmd.index] = cmd.data & 0xFFF
        elif cmd.op == OP_ROOT:
            self.roots[cmd.index] = cmd.data & 0x1FF

    def read(self, cmd):
        """64 bits that a read command returns."""
        space = cmd.sel
        if space < 8:
            word = self.nodes[space][cmd.index]
            if word is None:
                raise UnknownContents("node %d.%d" % (space, cmd.index))
            return (word >> (64 * cmd.word)) & ((1 << 64) - 1)
        if space < 12:
            return self.exact[space - 8][cmd.index]
        if space == SPACE_RECORD:
            word = self.records[cmd.index]
            if word is None:
                raise UnknownContents("record %d" % cmd.index)
            return word
        if space == SPACE_DEFAULT:
            return self.defaults[cmd.index]
        return self.roots[cmd.index]

    def node(self, level, index):
        word = self.nodes[level][index]
        if word is None:
            raise UnknownContents("node %d.%d" % (level, index))
        return decode_node(word, self.ranges_per_node)

    def walk(self, first_level, start, key):
        """Winner of one tree walk as (priority, level, slot, result), or None."""
        best = None
        index = start
        for level in range(first_level, first_level + 4):
            if index == 0:
                break
            node = self.node(level, index)
            for slot, item in enumerate(node.ranges):
                if item.matches(key) and (best is None or item.priority > best[0]):
                    best = (item.priority, level, slot, item.result)
            index = node.left if key < node.split else node.right
        return best

    def range_search(self, port, outer, inner):
        root = self.roots[port]
        start = root & 0xFF if root & 0x100 else 0
        outer_winner = self.walk(0, start, outer)
        if outer_winner is None:
            return None
        inner_winner = self.walk(4, outer_winner[3] & 0xFF, inner)
        if inner_winner is None:
            return None
        return inner_winner[3] & 0x7FF

    def exact_search(self, port, outer, inner):
        key = exact_key(port, outer, inner)
        for way in range(EXACT_WAYS):
            entry = self.exact[way][exact_hash(key, way)]
            if (entry >> 41) & 1 and ((entry >> 11) & ((1 << 30) - 1)) == key:
                return entry & 0x7FF
        return None

    def record_bits(self, subif):
        word = self.records[subif]
        if word is None:
            raise UnknownContents("record %d" % subif)
        return word & 0x7FFF

    def lookup(self, desc, exact_enabled=True):
        """Result bits 27:0 (kind, subinterface, record). Context is unchanged."""
        port, outer, inner, _ = split_descriptor(desc)
        exact = self.exact_search(port, outer, inner) if exact_enabled else None
        if exact is not None:
            return make_result(KIND_EXACT, exact, self.record_bits(exact))
        ranged = self.range_search(port, outer, inner)
        if ranged is not None:
            return make_result(KIND_RANGE, ranged, self.record_bits(ranged))
        default = self.defaults[port]
        if default & 0x800:
            subif = default & 0x7FF
            return make_result(KIND_DEFAULT, subif, self.record_bits(subif))
        return 0


# ------------------------------------------------------------------------------
# Control-plane range lists
# ------------------------------------------------------------------------------

class InnerRange:
    def __init__(self, low, high, priority, subif):
        self.low = low
        self.high = high
        self.priority = priority
        self.subif = subif


class OuterRange:
    def __init__(self, low, high, priority, inners):
        self.low = low
        self.high = high
        self.priority = priority
        self.inners = list(inners)


def ranked(items):
    """Higher priority first; equal priorities keep list order."""
    return sorted(items, key=lambda pair: -pair[1].priority)


def direct_search(outers, outer, inner):
    """Subinterface for a key by searching the original range list."""
    covering = ranked([(n, item) for n, item in enumerate(outers) if item.low <= outer <= item.high])
    for _, item in covering:
        hits = ranked([(n, sub) for n, sub in enumerate(item.inners) if sub.low <= inner <= sub.high])
        if hits:
            return hits[0][1].subif
    return None


# ------------------------------------------------------------------------------
# Range compiler
# ------------------------------------------------------------------------------

def layer_priorities(entries):
    """Give 3-bit priorities so that of two overlapping entries the earlier one wins.

    entries is a list of (low, high, payload) in winning order. Entries that do
    not overlap may share a priority.
    """
    levels = []
    for n, (low, high, _) in enumerate(entries):
        depth = 0
        for m in range(n):
            other_low, other_high, _ = entries[m]
            if other_low <= high and low <= other_high:
                depth = max(depth, levels[m] + 1)
        levels.append(depth)
    if levels and max(levels) > 7:
        raise CapacityError("more than eight overlapping priority layers")
    return [7 - depth for depth in levels]


def outer_pieces(outers, split=True):
    """Outer key intervals, each with its covering ranges in winning order."""
    if not split:
        return [((item.low, item.high), [item] + [other for _, other in ranked(
            [(n, o) for n, o in enumerate(outers) if o is not item and o.priority < item.priority
             and o.low <= item.high and item.low <= o.high])])
                for item in outers]
    bounds = sorted({item.low for item in outers} | {item.high + 1 for item in outers})
    pieces = []
    for low, next_low in zip(bounds, bounds[1:]):
        high = next_low - 1
        cover = [item for _, item in ranked(
            [(n, o) for n, o in enumerate(outers) if o.low <= low and high <= o.high])]
        if not cover:
            continue
        if pieces and pieces[-1][0][1] == low - 1 and pieces[-1][1] == cover:
            pieces[-1] = ((pieces[-1][0][0], high), cover)
        else:
            pieces.append(((low, high), cover))
    return pieces


def inner_list(cover):
    """Inner ranges of a piece, the winner's first, then copies from the lower ones."""
    entries = []
    for item in cover:
        for _, sub in ranked(list(enumerate(item.inners))):
            entries.append((sub.low, sub.high, sub.subif))
    priorities = layer_priorities(entries)
    return [Range(low, high, priority, subif)
            for (low, high, subif), priority in zip(entries, priorities)]


class TreeNode:
    def __init__(self, split, ranges, left=None, right=None):
        self.split = split
        self.ranges = ranges
        self.left = left
        self.right = right


def build_tree(ranges, ranges_per_node, depth=0, levels=4, rng=None):
    """Interval tree of at most `levels` levels. A range may be cut at a split."""
    if not ranges:
        return None
    if len(ranges) <= ranges_per_node:
        split = rng.randrange(VID_MAX + 1) if rng else 0
        return TreeNode(split, list(ranges))
    if depth == levels - 1:
        raise CapacityError("%d ranges left at the last level" % len(ranges))
    candidates = sorted({item.low for item in ranges} | {item.high + 1 for item in ranges})
    candidates = [value for value in candidates if 0 < value <= VID_MAX]
    best = None
    for split in candidates:
        straddle = [item for item in ranges if item.low < split <= item.high]
        keep = sorted(straddle, key=lambda item: item.low - item.high)[:ranges_per_node]
        rest = [item for item in ranges if item not in keep]
        left = sum(1 for item in rest if item.low < split)
        right = sum(1 for item in rest if item.high >= split)
        cost = (max(left, right), left + right)
        if best is None or cost < best[0]:
            best = (cost, split, keep, rest)
    if best is None:
        best = (None, 0, [], list(ranges))
    _, split, keep, rest = best
    if len(keep) < ranges_per_node:
        extra = sorted(rest, key=lambda item: item.low - item.high)[:ranges_per_node - len(keep)]
        keep = keep + extra
        rest = [item for item in rest if item not in extra]
    left = []
    right = []
    for item in rest:
        if item.high < split:
            left.append(item)
        elif item.low >= split:
            right.append(item)
        else:
            left.append(Range(item.low, split - 1, item.priority, item.result))
            right.append(Range(split, item.high, item.priority, item.result))
    return TreeNode(split, keep,
                    build_tree(left, ranges_per_node, depth + 1, levels, rng),
                    build_tree(right, ranges_per_node, depth + 1, levels, rng))


class NodeAllocator:
    """Free node indices of every level. Index 0 is the null link and never given out."""

    def __init__(self, rng=None):
        self.free = [list(range(1, NODES)) for _ in range(LEVELS)]
        self.rng = rng

    def take(self, level):
        if not self.free[level]:
            raise CapacityError("level %d is full" % level)
        if self.rng:
            return self.free[level].pop(self.rng.randrange(len(self.free[level])))
        return self.free[level].pop(0)

    def give_back(self, level, index):
        self.free[level].append(index)

    def count(self, level):
        return len(self.free[level])


def place_tree(tree, first_level, allocator, ranges_per_node, writes, rng=None):
    """Give every tree node an index, deepest first, and list the node writes."""
    if tree is None:
        return 0
    level = first_level
    left = place_tree(tree.left, first_level + 1, allocator, ranges_per_node, writes, rng)
    right = place_tree(tree.right, first_level + 1, allocator, ranges_per_node, writes, rng)
    if level % 4 == 3 and rng:
        left = left or rng.randrange(NODES)
        right = right or rng.randrange(NODES)
    index = allocator.take(level)
    ranges = list(tree.ranges)
    if rng:
        rng.shuffle(ranges)
    writes.append(node_write(level, index, Node(tree.split, left, right, ranges), ranges_per_node))
    return index


class CompiledPort:
    def __init__(self, root, writes, used):
        self.root = root
        self.writes = writes
        self.used = used


def compile_port(outers, allocator, ranges_per_node=RANGES_PER_NODE, split=True, rng=None):
    """Node writes for one port's outer and inner trees, and the new root node."""
    writes = []
    inner_roots = {}
    outer_ranges = []
    for (low, high), cover in outer_pieces(outers, split):
        signature = tuple(id(item) for item in cover)
        if signature not in inner_roots:
            tree = build_tree(inner_list(cover), ranges_per_node, rng=rng)
            inner_roots[signature] = place_tree(tree, 4, allocator, ranges_per_node, writes, rng)
        result = inner_roots[signature]
        if rng and result:
            result |= rng.randrange(8) << 8
        outer_ranges.append(Range(low, high, cover[0].priority, result))
    if split:
        outer_ranges = [Range(item.low, item.high, 0, item.result) for item in outer_ranges]
    else:
        outer_entries = ranked(list(enumerate(outer_ranges)))
        priorities = layer_priorities([(item.low, item.high, None) for _, item in outer_entries])
        outer_ranges = [Range(item.low, item.high, priority, item.result)
                        for (_, item), priority in zip(outer_entries, priorities)]
    tree = build_tree(outer_ranges, ranges_per_node, rng=rng)
    root = place_tree(tree, 0, allocator, ranges_per_node, writes, rng)
    used = [(command.sel, command.index) for command in writes]
    return CompiledPort(root, writes, used)


def interesting_keys(items):
    keys = {0, VID_MAX}
    for item in items:
        for value in (item.low - 1, item.low, item.high, item.high + 1):
            if 0 <= value <= VID_MAX:
                keys.add(value)
    return sorted(keys)


def check_port(tables, port, outers, rng, samples=200, pairs=4000):
    """Compare the tables' range search on one port with a direct search. Returns misses."""
    outer_keys = interesting_keys(outers)
    inner_keys = interesting_keys([sub for item in outers for sub in item.inners])
    limit = pairs
    pairs = [(o, i) for o in outer_keys for i in inner_keys]
    if len(pairs) > limit:
        pairs = rng.sample(pairs, limit)
    pairs += [(rng.randrange(VID_MAX + 1), rng.randrange(VID_MAX + 1)) for _ in range(samples)]
    misses = []
    for outer, inner in pairs:
        expected = direct_search(outers, outer, inner)
        found = tables.range_search(port, outer, inner)
        if expected != found:
            misses.append((outer, inner, expected, found))
    return misses


def second_review_case():
    """Outer A 100-200 priority 5 inner 10-20, outer B 150-300 priority 3 inner 30-40."""
    return [OuterRange(100, 200, 5, [InnerRange(10, 20, 1, 101)]),
            OuterRange(150, 300, 3, [InnerRange(30, 40, 1, 102)])]


def random_port(rng, outer_count, inner_count, span=VID_MAX):
    outers = []
    for _ in range(outer_count):
        low = rng.randrange(span + 1)
        high = min(span, low + rng.choice([0, 1, 5, 40, 300, 1500]))
        inners = []
        for _ in range(rng.randint(1, inner_count)):
            inner_low = rng.randrange(VID_MAX + 1)
            inner_high = min(VID_MAX, inner_low + rng.choice([0, 3, 50, 700, 4095]))
            inners.append(InnerRange(inner_low, inner_high, rng.randrange(8), rng.randrange(1, RECORDS)))
        outers.append(OuterRange(low, high, rng.randrange(8), inners))
    return outers


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def self_check(seed, ports, verbose):
    rng = random.Random(seed)
    failures = 0

    # Second-review case, split and unsplit
    for split, expect_clean in ((True, True), (False, False)):
        tables = Tables()
        allocator = NodeAllocator()
        compiled = compile_port(second_review_case(), allocator, split=split)
        for command in compiled.writes:
            tables.apply(command)
        tables.apply(root_commit(1, True, compiled.root))
        for subif in (101, 102):
            tables.apply(record_write(subif, subif))
        misses = check_port(tables, 1, second_review_case(), rng)
        found = tables.range_search(1, 120, 35)
        clean = not misses and found is None
        label = "split" if split else "unsplit"
        print("second-review case %s: key (120, 35) gives %s, %d misses" % (label, found, len(misses)))
        if clean != expect_clean:
            print("FAIL: the %s compile did not behave as expected" % label)
            failures += 1

    # Random range lists
    for port in range(ports):
        tables = Tables()
        allocator = NodeAllocator(rng)
        outers = random_port(rng, rng.randint(1, 10), 4)
        try:
            compiled = compile_port(outers, allocator, rng=rng)
        except CapacityError as error:
            if verbose:
                print("port %d: not compiled (%s)" % (port, error))
            continue
        for command in compiled.writes:
            tables.apply(command)
        tables.apply(root_commit(port % PORTS, True, compiled.root))
        misses = check_port(tables, port % PORTS, outers, rng)
        if misses:
            failures += 1
            print("FAIL: port %d, %d misses, first %r" % (port, len(misses), misses[0]))
        elif verbose:
            print("port %d: %d nodes, clean" % (port, len(compiled.writes)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the range compiler against a direct search.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ports", type=int, default=200)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    failures = self_check(args.seed, args.ports, args.verbose)
    print("MODEL %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
