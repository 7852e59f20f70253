"""Checks of the reference model on small cases, and of the committed case files."""

import argparse
import pathlib
import random
import sys

from . import cases, rob
from .rob import (DUPLICATE, NO_CONTEXT, PSN_HALF, PSN_MOD, RELEASE, WINDOW, Descriptor, Engine,
                  key_for)


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")


class Stream:
    """Feeds one engine with fresh handles and remembers the outcome of each."""

    def __init__(self):
        self.engine = Engine()
        self.next_handle = 1

    def send(self, key, psn):
        desc = Descriptor(key=key, psn=psn % PSN_MOD, handle=self.next_handle)
        self.next_handle += 1
        self.engine.arrive(desc)
        return desc.handle

    def fate(self, handle):
        outcome = self.engine.fate[handle]
        return outcome[0] if outcome else None

    def released(self, key):
        return [desc.psn for kind, desc in self.engine.log if kind == RELEASE and desc.key == key]


def check_key_mix(check):
    generator = random.Random(7)
    for _ in range(200):
        key = generator.getrandbits(rob.KEY_BITS)
        check.expect(rob.unmix(rob.mix(key)) == key, f"unmix does not invert mix for {key:#x}")
    for partition in range(rob.PARTITIONS):
        for table_set in (0, 5, 127):
            key = key_for(partition, table_set, 0x1234)
            got = rob.route(key)
            check.expect(got[:2] == (partition, table_set),
                         f"key_for({partition}, {table_set}) routes to {got[:2]}")
            masked = rob.route(key, mask=True)[0]
            check.expect(masked == partition & 3, f"mask moves partition {partition} to {masked}")


def check_window(check):
    stream = Stream()
    key = key_for(0, 1, 1)

    # in order cuts through
    handles = [stream.send(key, psn) for psn in range(3)]
    check.expect([stream.fate(h) for h in handles] == [RELEASE] * 3, "in-order stream not released")
    check.expect(stream.released(key) == [0, 1, 2], "in-order stream released out of order")

    # first descriptors out of order
    key = key_for(0, 2, 1)
    for psn in (1, 0, 2):
        stream.send(key, psn)
    check.expect(stream.released(key) == [0, 1, 2], "1, 0, 2 not released as 0, 1, 2")

    # window edges with nothing held
    key = key_for(1, 3, 1)
    stream.send(key, 0)
    inside = stream.send(key, WINDOW)
    check.expect(stream.fate(inside) is None, "offset WINDOW - 1 not held")
    behind = stream.send(key, 0)
    check.expect(stream.fate(behind) == DUPLICATE, "psn behind the head not returned as duplicate")
    held = stream.send(key, WINDOW)
    check.expect(stream.fate(held) == DUPLICATE, "psn of a held slot not returned as duplicate")
    for psn in range(1, WINDOW):
        stream.send(key, psn)
    check.expect(stream.released(key) == list(range(WINDOW + 1)), "run after the head slot filled")
    half = stream.send(key, WINDOW + 1 + PSN_HALF)
    check.expect(stream.fate(half) == DUPLICATE, "offset 2^23 is not behind the head")

    # beyond the window with nothing held, the context is re-based as at allocation
    stream = Stream()
    key = key_for(1, 3, 1)
    head = WINDOW + 1
    for psn in range(head):
        stream.send(key, psn)
    beyond = stream.send(key, head + WINDOW)
    context = next(c for c in stream.engine.partitions[1].contexts if c.key == key)
    check.expect(stream.fate(beyond) is None, "arrival beyond an empty window not held")
    check.expect(context.head == head + WINDOW // 2, "re-based head is not psn - WINDOW/2")
    check.expect(stream.engine.counters["overruns"] == 1, "re-base not counted as an overrun")
    lost = stream.send(key, head + 1)
    check.expect(stream.fate(lost) == DUPLICATE, "psn passed over by a re-base not behind the head")
    stream.engine.tick()
    stream.engine.tick()
    check.expect(stream.released(key)[-1] == WINDOW, "gap of a re-base expired early")
    stream.engine.tick()
    check.expect(stream.released(key)[-1] == head + WINDOW, "gap of a re-base never expired")
    later = [stream.send(key, psn) for psn in range(head + WINDOW + 1, head + 2 * WINDOW)]
    check.expect(all(stream.fate(h) == RELEASE for h in later), "stream after a burst loss not released")
    short = stream.send(key, head + 2 * WINDOW + PSN_HALF - 1)
    check.expect(stream.fate(short) is None, "offset 2^23 - 1 is not ahead of the head")
    check.expect(stream.engine.counters["overruns"] == 2, "second re-base not counted")

    # beyond the window with the head slot missing, the gap is skipped at once
    stream = Stream()
    key = key_for(1, 4, 1)
    stream.send(key, 0)
    stream.send(key, 3)
    beyond = stream.send(key, 1 + WINDOW)
    check.expect(stream.released(key) == [0, 3], "gap not skipped by an arrival beyond the window")
    check.expect(stream.fate(beyond) is None, "arrival beyond a skipped gap not held")
    check.expect(stream.engine.counters["gap_skips"] == 1, "early skip not counted")
    late = stream.send(key, 1)
    check.expect(stream.fate(late) == DUPLICATE, "psn of a skipped gap not behind the head")


def check_design_review_cases(check):
    # head 100 holding 101 to 103, a duplicate of 101 during the run and the real 117 later
    stream = Stream()
    key = key_for(2, 9, 1)
    stream.send(key, 108)
    for psn in (101, 102, 103, 100):
        stream.send(key, psn)
    duplicate = stream.send(key, 101)
    for psn in range(104, 118):
        if psn != 108:
            stream.send(key, psn)
    check.expect(stream.fate(duplicate) == DUPLICATE, "duplicate of a released psn was stored")
    check.expect(stream.released(key) == list(range(100, 118)),
                 "run around a duplicate out of order")

    # a new connection's second descriptor finds the first context, even with one way left
    stream = Stream()
    holder, newcomer = key_for(3, 4, 1), key_for(3, 4, 2)
    stream.send(holder, 0)
    handles = [stream.send(newcomer, psn) for psn in range(4)]
    check.expect(all(stream.fate(h) == RELEASE for h in handles),
                 "second context for one connection")


def check_tables(check):
    stream = Stream()
    keys = [key_for(0, 7, upper) for upper in range(3)]
    outcomes = [stream.fate(stream.send(key, 0)) for key in keys]
    check.expect(outcomes == [RELEASE, RELEASE, NO_CONTEXT], f"set conflict gives {outcomes}")

    stream = Stream()
    keys = [key_for(1, index // 2, 100 + index) for index in range(rob.CONTEXTS)]
    for key in keys:
        stream.send(key, 0)
    extra = stream.send(key_for(1, 90, 999), 0)
    check.expect(stream.fate(extra) == NO_CONTEXT, "65th connection got a context")

    # freeing by age, reuse of the context and of its table way
    ticks = stream.engine.settle()
    check.expect(ticks == rob.AGE_LIMIT, f"idle contexts freed after {ticks} ticks")
    newcomer = key_for(1, 91, 1000)
    stream.send(newcomer, 0)
    old = stream.send(keys[0], 1)
    partition = stream.engine.partitions[1]
    owners = {c.key for c in partition.contexts if c.allocated}
    check.expect(owners == {newcomer, keys[0]}, "freed context still owned by its old connection")
    check.expect(stream.fate(old) is None, "resumed connection did not start afresh")
    stream.engine.settle()
    check.expect(stream.fate(old) == RELEASE, "gap of the resumed connection never expired")


def check_timers_and_flush(check):
    stream = Stream()
    key = key_for(4, 10, 1)
    stream.send(key, 1000)
    stream.send(key, 1001)
    for tick in range(2):
        stream.engine.tick()
    check.expect(stream.released(key) == [], "gap expired before three ticks")
    stream.engine.tick()
    check.expect(stream.released(key) == [1000, 1001], "gap did not expire at the third tick")
    check.expect(stream.engine.counters["gap_skips"] == 1, "gap skip not counted")

    stream = Stream()
    key = key_for(5, 11, 1)
    for psn in (3, 5, 6, 9):
        stream.send(key, psn)
    stream.engine.flush([5])
    check.expect(stream.released(key) == [3, 5, 6, 9], "flush did not release in psn order")
    check.expect(stream.engine.partitions[5].allocated() == 0, "flush left a context allocated")


def check_conservation(check):
    generator = random.Random(11)
    stream = Stream()
    keys = [key_for(p % 8, 20 + p, p) for p in range(24)]
    next_psn = dict.fromkeys(keys, 0)
    for step in range(6000):
        key = generator.choice(keys)
        jitter = generator.randrange(-3, 6)
        stream.send(key, max(0, next_psn[key] + jitter))
        next_psn[key] += 1
        if step % 400 == 399:
            stream.engine.tick()
    stream.engine.settle()
    fates = stream.engine.fate
    check.expect(all(f is not None for f in fates.values()), "a handle never left")
    counters = stream.engine.counters
    check.expect(counters["released"] + counters["returned"] == counters["accepted"],
                 "released and returned do not add up to accepted")
    for key in keys:
        psns = stream.released(key)
        steps = [(b - a) % PSN_MOD for a, b in zip(psns, psns[1:])]
        check.expect(all(0 < s < PSN_HALF for s in steps), f"key {key:#x} released out of order")


def check_case_files(check, folder):
    for name in cases.CASES:
        path = folder / f"{name}.hex"
        if not path.exists():
            check.expect(False, f"{path} is missing")
            continue
        check.expect(path.read_text() == cases.render(name),
                     f"{path} differs from python3 -m model.cases")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", type=pathlib.Path)
    args = parser.parse_args(argv)
    check = Checker()
    for step in (check_key_mix, check_window, check_design_review_cases, check_tables,
                 check_timers_and_flush, check_conservation):
        step(check)
    check_case_files(check, args.cases)
    print(f"{check.checks} checks, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
