from collections import defaultdict
from dataclasses import dataclass

WINDOW = 16
CONTEXTS = 64
TABLE_SETS = 128
WAYS = 2
PARTITIONS = 8
SWITCHED_PARTITIONS = range(4, 8)
AGE_LIMIT = 3

PSN_BITS = 24
PSN_MOD = 1 << PSN_BITS
PSN_HALF = 1 << (PSN_BITS - 1)
KEY_BITS = 56
KEY_MASK = (1 << KEY_BITS) - 1
HANDLE_BITS = 20

RELEASE = "release"
DUPLICATE = "duplicate"
NO_CONTEXT = "no_context"

COUNTERS = ("accepted", "released", "returned", "duplicates", "overruns", "no_context", "gap_skips")


def mix(key):
    value = key & KEY_MASK
    value ^= value >> 29
    value = (value ^ (value << 17)) & KEY_MASK
    value ^= value >> 11
    return value


def _undo_right(value, shift):
    result = value
    for _ in range(KEY_BITS // shift + 1):
        result = value ^ (result >> shift)
    return result


def _undo_left(value, shift):
    result = value
    for _ in range(KEY_BITS // shift + 1):
        result = (value ^ (result << shift)) & KEY_MASK
    return result


def unmix(mixed):
    value = _undo_right(mixed & KEY_MASK, 11)
    value = _undo_left(value, 17)
    return _undo_right(value, 29)


def route(key, mask=False):
    """Partition, table set and tag of a key under the given mask."""
    mixed = mix(key)
    high_half = (mixed >> 2) & 1
    partition = ((high_half & (0 if mask else 1)) << 2) | (mixed & 3)
    table_set = (mixed >> 3) & (TABLE_SETS - 1)
    tag = ((mixed >> 10) << 1) | high_half
    return partition, table_set, tag


def key_for(partition, table_set, upper):
    """Key whose mixed value lands in the partition and set (unmasked), upper picks the tag."""
    mixed = (upper << 10) | (table_set << 3) | (partition & 7)
    return unmix(mixed & KEY_MASK)


def psn_add(psn, amount):
    return (psn + amount) % PSN_MOD


@dataclass(frozen=True)
class Descriptor:
    key: int
    psn: int
    handle: int
    length: int = 64
    attributes: int = 0

    def pack(self):
        return ((self.key << 72) | (self.psn << 48) | (self.handle << 28)
                | (self.length << 14) | self.attributes)

    @classmethod
    def unpack(cls, word):
        return cls(key=word >> 72,
                   psn=(word >> 48) & (PSN_MOD - 1),
                   handle=(word >> 28) & ((1 << HANDLE_BITS) - 1),
                   length=(word >> 14) & 0x3FFF,
                   attributes=word & 0x3FFF)


class Context:
    def __init__(self):
        self.allocated = False
        self.key = None
        self.table_set = 0
        self.way = 0
        self.head = 0
        self.held = {}
        self.gap_age = 0
        self.idle_age = 0

    def offset(self, psn):
        return (psn - self.head) % PSN_MOD

    def gap_open(self):
        return bool(self.held) and self.head not in self.held


class Partition:
    def __init__(self, index, engine, window=WINDOW):
        self.index = index
        self.engine = engine
        self.window = window
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.table = [[None] * WAYS for _ in range(TABLE_SETS)]

    # lookup and allocation

    def lookup(self, table_set, tag):
        for way in range(WAYS):
            entry = self.table[table_set][way]
            if entry is not None and entry[1] == tag and self.contexts[entry[0]].allocated:
                return entry[0]
        return None

    def allocate(self, desc, table_set, tag):
        free_context = next((i for i, c in enumerate(self.contexts) if not c.allocated), None)
        ways = [w for w in range(WAYS) if self.table[table_set][w] is None]
        if free_context is None or not ways:
            return None
        context = self.contexts[free_context]
        context.allocated = True
        context.key = desc.key
        context.table_set = table_set
        context.way = ways[0]
        context.head = 0 if desc.psn < self.window else psn_add(desc.psn, -(self.window // 2))
        context.held = {}
        context.gap_age = 0
        context.idle_age = 0
        self.table[table_set][ways[0]] = (free_context, tag)
        return free_context

    def free(self, index):
        context = self.contexts[index]
        assert not context.held
        context.allocated = False
        self.table[context.table_set][context.way] = None

    # window

    def arrive(self, desc, table_set, tag):
        index = self.lookup(table_set, tag)
        if index is None:
            index = self.allocate(desc, table_set, tag)
        if index is None:
            self.engine.give_back(self.index, desc, NO_CONTEXT)
            return NO_CONTEXT
        context = self.contexts[index]
        context.idle_age = 0
        was_open = context.gap_open()

        # releases are complete here, so a held head slot never makes an arrival wait
        while True:
            offset = context.offset(desc.psn)
            if offset >= PSN_HALF:
                outcome = DUPLICATE
            elif offset < self.window:
                if desc.psn in context.held:
                    outcome = DUPLICATE
                else:
                    context.held[desc.psn] = desc
                    outcome = None
            elif context.held:
                self.skip_gap(context)
                was_open = False
                continue
            else:
                self.rebase(context, desc)
                outcome = None
            break

        if outcome is not None:
            self.engine.give_back(self.index, desc, outcome)
            return outcome
        self.release_run(context)
        if context.gap_open() and not was_open:
            context.gap_age = 0
        return RELEASE

    def release_run(self, context):
        moved = False
        while context.head in context.held:
            self.engine.release(context.held.pop(context.head))
            context.head = psn_add(context.head, 1)
            moved = True
        if moved:
            context.gap_age = 0
        return moved

    def rebase(self, context, desc):
        """Beyond the window with nothing held: the context starts again as at allocation."""
        context.head = psn_add(desc.psn, -(self.window // 2))
        context.held[desc.psn] = desc
        self.engine.count(self.index, "overruns")

    def skip_gap(self, context):
        first = min(context.held, key=context.offset)
        context.head = first
        self.engine.count(self.index, "gap_skips")
        self.release_run(context)

    # timers

    def tick(self):
        changed = False
        for index, context in enumerate(self.contexts):
            if not context.allocated:
                continue
            if context.gap_open():
                context.gap_age = min(AGE_LIMIT, context.gap_age + 1)
                if context.gap_age == AGE_LIMIT:
                    self.skip_gap(context)
                    changed = True
            elif not context.held:
                context.idle_age = min(AGE_LIMIT, context.idle_age + 1)
                if context.idle_age == AGE_LIMIT:
                    self.free(index)
                    changed = True
        return changed

    def flush(self):
        for index, context in enumerate(self.contexts):
            if not context.allocated:
                continue
            while context.held:
                if context.head not in context.held:
                    self.skip_gap(context)
                self.release_run(context)
            self.free(index)

    def allocated(self):
        return sum(c.allocated for c in self.contexts)


class Engine:
    """Transaction-level model of the whole block: every release runs to completion at once."""

    def __init__(self, window=WINDOW):
        self.window = window
        self.partitions = [Partition(p, self, window) for p in range(PARTITIONS)]
        self.mask = False
        self.clamped = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.fate = {}
        self.released_per_key = defaultdict(int)
        self.log = []

    def count(self, partition, name):
        if name == "gap_skips" and self.clamped and partition in SWITCHED_PARTITIONS:
            return
        self.counters[name] += 1

    def arrive(self, desc):
        if desc.handle in self.fate:
            raise ValueError(f"handle {desc.handle:#x} is already in use")
        self.fate[desc.handle] = None
        self.counters["accepted"] += 1
        partition, table_set, tag = route(desc.key, self.mask)
        return self.partitions[partition].arrive(desc, table_set, tag)

    def release(self, desc):
        rank = self.released_per_key[desc.key]
        self.released_per_key[desc.key] += 1
        self.fate[desc.handle] = (RELEASE, rank)
        self.counters["released"] += 1
        self.log.append((RELEASE, desc))

    def give_back(self, partition, desc, kind):
        self.fate[desc.handle] = (kind, None)
        self.counters["returned"] += 1
        counter = {DUPLICATE: "duplicates", NO_CONTEXT: "no_context"}[kind]
        self.count(partition, counter)
        self.log.append((kind, desc))

    def tick(self):
        changed = False
        for partition in self.partitions:
            changed |= partition.tick()
        return changed

    def settle(self):
        """Tick until every context is free; returns the number of ticks taken."""
        ticks = 0
        while any(p.allocated() for p in self.partitions):
            self.tick()
            ticks += 1
            if ticks > 64 * AGE_LIMIT * 2:
                raise RuntimeError("contexts never settle")
        return ticks

    def flush(self, partitions):
        for index in partitions:
            self.partitions[index].flush()

    def set_mask(self, mask):
        for index in SWITCHED_PARTITIONS if mask else range(4):
            if self.partitions[index].allocated():
                raise RuntimeError("mask changed while a losing partition holds contexts")
        self.mask = mask

    def reset_partitions(self, partitions):
        """Soft reset: every context and table entry of the partitions is lost."""
        for index in partitions:
            partition = self.partitions[index]
            for context in partition.contexts:
                for desc in context.held.values():
                    self.fate[desc.handle] = ("lost", None)
            self.partitions[index] = Partition(index, self, self.window)

    def outstanding(self):
        return [h for h, f in self.fate.items() if f is None]
