#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from fractions import Fraction

ENGINES = 8
UNSEEN_BEAT = 2
FULL_QUAD = (255, 255, 255, 255)


# TRAFFIC PATTERNS

def round_robin(tiles):
    engine = 0
    while True:
        yield ((engine % tiles, FULL_QUAD), ((engine + 1) % tiles, FULL_QUAD))
        engine = (engine + 2) % tiles


def paired_beats(tiles):
    engine = 0
    while True:
        yield ((engine, FULL_QUAD), (engine, FULL_QUAD))
        engine = (engine + 1) % tiles


def row_runs(tiles):
    engine = 0
    while True:
        for _ in range(4):
            yield ((engine, FULL_QUAD), (engine, FULL_QUAD))
        engine = (engine + 1) % tiles


def slot_runs(tiles):
    # One tile row of eight quads in each slot, two tiles side by side
    engine = 0
    while True:
        for _ in range(8):
            yield ((engine, FULL_QUAD), (engine + 1, FULL_QUAD))
        engine = (engine + 2) % tiles


def random_traffic(tiles, seed):
    generator = random.Random(seed)

    def slot():
        if generator.random() < 0.1:
            return None
        coverage = tuple(generator.choice((0, 0, 128, 255, 255)) for _ in range(4))
        return (generator.randrange(tiles), coverage)

    while True:
        yield (slot(), slot())


PATTERNS = [
    ("round_robin_4", lambda: round_robin(4), True),
    ("paired_beats_4", lambda: paired_beats(4), True),
    ("row_runs_4", lambda: row_runs(4), True),
    ("slot_runs_4", lambda: slot_runs(4), True),
    ("round_robin_8", lambda: round_robin(8), False),
]


# ENGINE

def quad_cycles(coverage):
    lane0 = (coverage[0] > 0) + (coverage[2] > 0)
    lane1 = (coverage[1] > 0) + (coverage[3] > 0)
    return max(1, lane0, lane1)


def covered_samples(coverage):
    return sum(1 for value in coverage if value > 0)


class Engine:
    def __init__(self, buffer_depth):
        self.buffer_depth = buffer_depth
        self.buffer = deque()
        self.remaining = 0
        self.quad_ready = 1

    def leaving(self):
        return 1 if self.buffer and self.remaining == 1 else 0

    def step(self, transfer, coverage):
        samples = 0
        leaving = self.leaving()

        # quad_ready for the next cycle
        arriving = 1 if transfer else 0
        kept = len(self.buffer) - leaving + arriving
        next_ready = 1 if kept + 1 <= self.buffer_depth else 0

        # lanes
        if self.buffer:
            self.remaining -= 1
            if self.remaining == 0:
                samples = covered_samples(self.buffer.popleft())
                if self.buffer:
                    self.remaining = quad_cycles(self.buffer[0])

        # input buffer
        if transfer:
            if not self.buffer:
                self.remaining = quad_cycles(coverage)
            self.buffer.append(coverage)
        if len(self.buffer) > self.buffer_depth:
            raise OverflowError("engine input buffer overflow")

        self.quad_ready = next_ready
        return samples


# SPINE

class Spine:
    def __init__(self, queue_depth, buffer_depth, count_pop, slot_queues=None):
        self.queue_depth = queue_depth
        self.count_pop = count_pop
        self.slot_queues = slot_queues
        self.rast_ready = 1
        self.input_register = None
        self.queues = [deque() for _ in range(ENGINES)]
        self.engines = [Engine(buffer_depth) for _ in range(ENGINES)]
        self.samples = 0
        self.beats = 0

    def step(self, pins):
        accept = self.rast_ready

        # queue reads
        pops = []
        for engine in range(ENGINES):
            pop = 1 if self.engines[engine].quad_ready and self.queues[engine] else 0
            pops.append(pop)

        # rast_ready for the next cycle
        seen = [len(self.queues[engine]) for engine in range(ENGINES)]
        if self.count_pop:
            seen = [seen[engine] - pops[engine] for engine in range(ENGINES)]
        if self.input_register is not None:
            for slot in self.input_register:
                if slot is not None:
                    seen[slot[0]] += 1
        if accept:
            for slot in pins:
                if slot is not None:
                    seen[slot[0]] += 1
        next_ready = 1 if all(count + UNSEEN_BEAT <= self.queue_depth for count in seen) else 0
        if self.slot_queues is not None:
            next_ready = self.slot_ready(accept, pins, pops)

        # engines take the queue heads
        for engine in range(ENGINES):
            coverage = None
            if pops[engine]:
                coverage = self.queues[engine].popleft()[1]
            self.samples += self.engines[engine].step(pops[engine], coverage)

        # queue writes, slot 0 before slot 1
        if self.input_register is not None:
            for number, slot in enumerate(self.input_register):
                if slot is not None:
                    self.queues[slot[0]].append((number, slot[1]))
        for queue in self.queues:
            if len(queue) > self.queue_depth:
                raise OverflowError("top queue overflow")
            if self.slot_queues is not None:
                for slot in range(2):
                    if self.held(queue, slot) > self.slot_queues[0]:
                        raise OverflowError(f"slot {slot} queue overflow")

        # input register
        self.input_register = pins if accept else None
        self.beats += accept
        self.rast_ready = next_ready
        return accept

    # One queue per input slot, read in arrival order. Each keeps room for the
    # unseen beat's slot of its own (at most one entry).
    @staticmethod
    def held(queue, slot):
        return sum(1 for entry in queue if entry[0] == slot)

    def slot_ready(self, accept, pins, pops):
        depth, reserve = self.slot_queues
        for engine in range(ENGINES):
            queue = self.queues[engine]
            for slot in range(2):
                count = self.held(queue, slot)
                if self.count_pop and pops[engine] and queue[0][0] == slot:
                    count -= 1
                if self.input_register is not None:
                    entry = self.input_register[slot]
                    if entry is not None and entry[0] == engine:
                        count += 1
                if accept and pins[slot] is not None and pins[slot][0] == engine:
                    count += 1
                if count + reserve > depth:
                    return 0
        return 1


def run(traffic, queue_depth, buffer_depth, count_pop, warmup, window, slot_queues=None):
    spine = Spine(queue_depth, buffer_depth, count_pop, slot_queues)
    pins = next(traffic)
    start = 0
    for cycle in range(warmup + window):
        if cycle == warmup:
            start = spine.samples
        if spine.step(pins):
            pins = next(traffic)
    return Fraction(spine.samples - start, window)


def measure(traffic, queue_depth, buffer_depth, count_pop, warmup, window, slot_queues=None):
    try:
        return run(traffic, queue_depth, buffer_depth, count_pop, warmup, window, slot_queues), ""
    except OverflowError as error:
        return Fraction(0), str(error)


# SEARCH

def passes(queue_depth, buffer_depth, arguments):
    for name, make, required in PATTERNS:
        if not required:
            continue
        rate, error = measure(make(), queue_depth, buffer_depth, arguments.count_pop, arguments.warmup, arguments.window, slot_queues(arguments))
        if error or rate < 8:
            return False
    return True


def search_slot_depth(arguments):
    for slot_depth in range(1, 7):
        arguments.slot_depth = slot_depth
        if passes(2 * slot_depth, arguments.buffer_depth, arguments):
            return slot_depth
    return None


def search(arguments):
    for queue_depth in range(2, 13):
        for buffer_depth in range(1, 17):
            if passes(queue_depth, buffer_depth, arguments):
                return queue_depth, buffer_depth
    return None


def slot_queues(arguments):
    if not arguments.slot_queues:
        return None
    return (arguments.slot_depth, arguments.slot_reserve)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--queue-depth", type=int, default=8)
    parser.add_argument("--buffer-depth", type=int, default=3)
    parser.add_argument("--no-pop-credit", dest="count_pop", action="store_false")
    parser.add_argument("--warmup", type=int, default=1024)
    parser.add_argument("--window", type=int, default=8192)
    parser.add_argument("--search", action="store_true")
    parser.add_argument("--slot-queues", action="store_true")
    parser.add_argument("--slot-depth", type=int, default=4)
    parser.add_argument("--slot-reserve", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.search and arguments.slot_queues:
        found = search_slot_depth(arguments)
        if found is None:
            print(f"no slot queue depth up to 6 reaches 8.0 samples/cycle with buffer_depth {arguments.buffer_depth}")
            return 1
        print(f"smallest slot queue depth {found} with buffer_depth {arguments.buffer_depth}")
        return 0

    if arguments.search:
        found = search(arguments)
        if found is None:
            print("no depths up to 12 / 16 reach 8.0 samples/cycle")
            return 1
        print(f"smallest queue_depth {found[0]} buffer_depth {found[1]}")
        return 0

    failed = False
    print(f"queue_depth {arguments.queue_depth} buffer_depth {arguments.buffer_depth}")
    if arguments.slot_queues:
        print(f"slot queues of {arguments.slot_depth} entries, {arguments.slot_reserve} kept for the unseen beat")
    for name, make, required in PATTERNS:
        rate, error = measure(make(), arguments.queue_depth, arguments.buffer_depth, arguments.count_pop, arguments.warmup, arguments.window, slot_queues(arguments))
        verdict = ""
        if error:
            verdict = f"  FAIL {error}"
            failed = True
        elif required and rate < 8:
            verdict = "  FAIL below 8.0"
            failed = True
        print(f"{name:16s} {float(rate):6.3f} samples/cycle{verdict}")

    # random traffic must never overflow a queue or buffer
    # Traffic over one or two tiles keeps the queues full, so it exercises the
    # rast_ready rule, which eight tiles hardly do.
    for tiles in (8, 2, 1):
        for seed in range(4):
            rate, error = measure(random_traffic(tiles, seed), arguments.queue_depth, arguments.buffer_depth, arguments.count_pop, 0, 20000, slot_queues(arguments))
            verdict = ""
            if error:
                verdict = f"  FAIL {error}"
                failed = True
            name = f"random_{tiles}_seed{seed}"
            print(f"{name:16s} {float(rate):6.3f} samples/cycle{verdict}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
