#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from dve_model import Block, Slot, tile_end, pack_beat, ENGINES  # noqa: E402

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FIRST_LINE = "// made by tb/gen_cases.py from model/dve_model.py; do not edit\n"

KIND_BEAT = 0
KIND_PAUSE = 1
KIND_END = 2
DEPTH_LIMIT = (1 << 24) - 1
PRIM_LIMIT = (1 << 20) - 1


class Case:
    def __init__(self, name, less_equal=None, counters_enable=True):
        self.name = name
        self.block = Block()
        for number, engine in enumerate(self.block.engines):
            engine.counters_enable = counters_enable
            if less_equal is not None and number in less_equal:
                engine.depth_less_equal = True
        self.words = []
        self.rows = []
        self.phase = 0

    def beat(self, slot0, slot1=None, gap=0):
        drained = len(self.block.drained)
        self.block.beat(slot0, slot1)
        for entry in self.block.drained[drained:]:
            self.rows.append(entry + (self.phase,))
        self.words.append((KIND_BEAT << 376) | (gap << 368) | pack_beat(slot0, slot1))

    def pause(self):
        self.words.append(KIND_PAUSE << 376)
        self.phase += 1

    def write(self):
        self.words.append(KIND_END << 376)
        with open(os.path.join(CASE_DIRECTORY, self.name + ".beats.hex"), "w") as beats:
            beats.write(FIRST_LINE)
            for word in self.words:
                beats.write(f"{word:096x}\n")
        with open(os.path.join(CASE_DIRECTORY, self.name + ".rows.hex"), "w") as rows:
            rows.write(FIRST_LINE)
            rows.write(f"{len(self.rows):080x}\n")
            for engine, tile_x, tile_y, sample, row, last, phase in self.rows:
                word = (phase << 288) | (int(last) << 283) | (engine << 280) | (tile_x << 272) | (tile_y << 264)
                word |= (sample << 256) | row
                rows.write(f"{word:080x}\n")
        with open(os.path.join(CASE_DIRECTORY, self.name + ".counts.hex"), "w") as counts:
            counts.write(FIRST_LINE)
            for opaque, covered, merges in self.block.counts():
                counts.write(f"{(merges << 64) | (covered << 32) | opaque:024x}\n")


# FRAGMENT SOURCES

def tile_of(engine):
    return 3 * engine + 1, 2 * engine + 5


def quad_position(index):
    return index % 8, (index // 8) % 8


class QuadSource:
    def __init__(self, generator, opaque_share, partial_share, coverage_range, depth_range=(0, (1 << 24) - 1)):
        self.generator = generator
        self.opaque_share = opaque_share
        self.partial_share = partial_share
        self.coverage_range = coverage_range
        self.depth_range = depth_range
        self.next_quad = [0] * ENGINES
        self.prim = 1

    def quad(self, engine):
        generator = self.generator
        quad_x, quad_y = quad_position(self.next_quad[engine])
        self.next_quad[engine] += 1
        tile_x, tile_y = tile_of(engine)
        self.prim = (self.prim + 1) % (1 << 20)
        choice = generator.random()
        if choice < self.opaque_share:
            translucent = False
            coverages = [255] * 4
        elif choice < self.opaque_share + self.partial_share:
            translucent = False
            coverages = [generator.randint(1, 254) for _ in range(4)]
        else:
            translucent = True
            coverages = [generator.randint(*self.coverage_range) for _ in range(4)]
        samples = [(generator.randint(*self.depth_range), coverage) for coverage in coverages]
        return Slot(engine, tile_x, tile_y, quad_x, quad_y, self.prim, translucent, samples)


def close_tiles(case, engines):
    for first in range(0, len(engines), 2):
        pair = engines[first:first + 2]
        slots = [tile_end(engine, *tile_of(engine)) for engine in pair]
        case.beat(slots[0], slots[1] if len(slots) > 1 else None)


# THROUGHPUT CASES

def throughput(name, engines, order, beats, source):
    case = Case(name)
    schedule = order(engines)
    for _ in range(beats):
        first, second = next(schedule)
        case.beat(source.quad(first), source.quad(second))
    case.pause()
    close_tiles(case, engines)
    case.pause()
    case.write()


def round_robin(engines):
    index = 0
    while True:
        yield engines[index % len(engines)], engines[(index + 1) % len(engines)]
        index += 2


def paired_beats(engines):
    index = 0
    while True:
        yield engines[index % len(engines)], engines[index % len(engines)]
        index += 1


def row_runs(engines):
    index = 0
    while True:
        for _ in range(4):
            yield engines[index % len(engines)], engines[index % len(engines)]
        index += 1


def slot_runs(engines):
    # a tile row of eight quads in each slot, two tiles side by side
    index = 0
    while True:
        for _ in range(8):
            yield engines[index % len(engines)], engines[(index + 1) % len(engines)]
        index += 2


# DISTANCE CASE

def one_sample(engine, quad_x, quad_y, index, depth, prim, coverage, translucent=True):
    samples = [(0, 0)] * 4
    samples[index] = (depth, coverage)
    tile_x, tile_y = tile_of(engine)
    return Slot(engine, tile_x, tile_y, quad_x, quad_y, prim, translucent, samples)


def distance_case():
    case = Case("distance")
    generator = random.Random(4)
    engine = 3

    # one lane, one sample, fragments 1, 2 and 3 cycles apart
    for gap, quad_x in ((0, 0), (1, 1), (2, 2)):
        for index in (0, 1, 3):
            for step in range(7):
                depth = generator.randint(100, 900)
                coverage = generator.randint(20, 90)
                case.beat(one_sample(engine, quad_x, 0, index, depth, 100 * quad_x + step, coverage), gap=gap)

    # full quads back to back meet every second cycle
    for step in range(6):
        samples = [(generator.randint(100, 900), generator.randint(20, 90)) for _ in range(4)]
        tile_x, tile_y = tile_of(engine)
        case.beat(Slot(engine, tile_x, tile_y, 3, 0, 300 + step, True, samples))

    # both slots on one sample
    for step in range(3):
        case.beat(one_sample(engine, 4, 0, 2, 500 - step, 400 + 2 * step, 30),
                  one_sample(engine, 4, 0, 2, 500 - step, 401 + 2 * step, 30))

    # partial opaque over opaque
    case.beat(one_sample(engine, 0, 1, 0, 100, 11, 255, translucent=False), gap=3)
    case.beat(one_sample(engine, 0, 1, 0, 10, 12, 128, translucent=False))

    # insert then merge, then covered
    for step, depth in enumerate((10, 20, 30, 40)):
        case.beat(one_sample(engine, 1, 1, 0, depth, 21 + step, 20))
    case.beat(one_sample(engine, 1, 1, 0, 50, 25, 200))
    case.beat(one_sample(engine, 1, 1, 0, 45, 26, 10))

    # equal depth goes behind
    case.beat(one_sample(engine, 2, 1, 0, 30, 31, 40))
    case.beat(one_sample(engine, 2, 1, 0, 30, 32, 40))
    case.beat(one_sample(engine, 2, 1, 1, 50, 33, 255, translucent=False))
    case.beat(one_sample(engine, 2, 1, 1, 50, 34, 40))

    # opaque discard before covered discard
    case.beat(one_sample(engine, 3, 1, 0, 30, 41, 255, translucent=False))
    case.beat(one_sample(engine, 3, 1, 0, 10, 42, 200))
    case.beat(one_sample(engine, 3, 1, 0, 20, 43, 100))
    case.beat(one_sample(engine, 3, 1, 0, 40, 44, 10))
    case.beat(one_sample(engine, 3, 1, 0, 25, 45, 10))

    case.beat(tile_end(engine, *tile_of(engine)), gap=2)

    # dense hazards on two quads of engine 7, every gap up to four cycles
    engine = 7
    tile_x, tile_y = tile_of(engine)
    for step in range(240):
        slots = []
        for _ in range(2):
            if generator.random() < 0.25:
                slots.append(None)
                continue
            coverages = [generator.choice((0, 0, 16, 40, 90, 255)) for _ in range(4)]
            samples = [(100000 - 300 * step + generator.randint(0, 900), coverage) for coverage in coverages]
            slots.append(Slot(engine, tile_x, tile_y, generator.randint(0, 1), 0, 500 + step,
                              generator.random() < 0.8, samples))
        case.beat(slots[0], slots[1], gap=generator.choice((0, 0, 0, 1, 2, 3, 4)))
    case.beat(tile_end(engine, tile_x, tile_y), gap=2)
    case.pause()

    # lone tile end, then a quad with its tile end in the same beat
    case.beat(tile_end(6, *tile_of(6)))
    case.pause()
    tile_x, tile_y = tile_of(6)
    quad = Slot(6, tile_x, tile_y, 0, 0, 77, False, [(1234, 255), (2345, 255), (3456, 255), (4567, 255)])
    case.beat(quad, tile_end(6, tile_x, tile_y))
    case.pause()
    case.write()


# LAYER LISTS AND DISCARD FORWARDING

def hazard_quad(engine, quad_x, quad_y, indices, depths, prim, coverage, translucent=True):
    samples = [(0, 0)] * 4
    for index, depth in zip(indices, depths):
        samples[index] = (depth, coverage)
    tile_x, tile_y = tile_of(engine)
    return Slot(engine, tile_x, tile_y, quad_x, quad_y, prim, translucent, samples)


def discard_forwarding(case, engine, generator):
    # A discarded fragment is not written, but its row still travels the
    # bypass to a fragment of the same sample 1, 2 or 3 cycles behind it.
    # The discarded fragment would land at position j behind j layers.
    # Samples 0 and 1 (one in each lane) are the targets, 2 and 3 the fillers.
    setups = []
    slots = []
    position = 0
    for kind, layer_counts in ((0, (0, 1, 2, 3)), (1, (1, 2, 3))):
        for layers in layer_counts:
            for distance in (1, 2, 3):
                quad_x, quad_y = quad_position(position)
                position += 1
                prim = generator.randint(0, PRIM_LIMIT)
                if kind == 0:
                    setups.append(hazard_quad(engine, quad_x, quad_y, (0, 1), (0x800000, 0x800001), prim, 255,
                                              translucent=False))
                    coverages = [30] * layers
                    behind = (0x900000, 0x9FFFFF)
                else:
                    coverages = [255 // layers + (1 if index < 255 % layers else 0) for index in range(layers)]
                    behind = (0xF00000, 0xFFFFFF)
                # rear layers first, so each goes in front of the last
                for index in reversed(range(layers)):
                    depth = 0x100000 * (index + 1)
                    setups.append(hazard_quad(engine, quad_x, quad_y, (0, 1), (depth, depth + 1),
                                              generator.randint(0, PRIM_LIMIT), coverages[index]))
                slots.append(hazard_quad(engine, quad_x, quad_y, (0, 1), behind, generator.randint(0, PRIM_LIMIT), 40))
                for _ in range(distance - 1):
                    slots.append(hazard_quad(engine, quad_x, quad_y, (2, 3), (generator.randint(0, DEPTH_LIMIT), 7),
                                             generator.randint(0, PRIM_LIMIT), 20))
                slots.append(hazard_quad(engine, quad_x, quad_y, (0, 1), (0x000010 + distance, 0x000001),
                                         generator.randint(0, PRIM_LIMIT), 20))
    return setups, slots


def layer_case():
    case = Case("layers")
    generator = random.Random(9)
    engines = (0, 5)

    # discard forwarding, with the queues kept full so the lanes never idle
    for engine in engines:
        setups, slots = discard_forwarding(case, engine, generator)
        filler = [hazard_quad(engine, 7, 7, (0, 1, 2, 3), [generator.randint(0, DEPTH_LIMIT) for _ in range(4)],
                              generator.randint(0, PRIM_LIMIT), 9) for _ in range(4)]
        stream = setups + filler + slots + filler
        for first in range(0, len(stream), 2):
            case.beat(stream[first], stream[first + 1] if first + 1 < len(stream) else None)
    case.pause()
    close_tiles(case, list(engines))
    case.pause()

    # full prim and depth ranges, lists of four, every insert position
    for step in range(8 * 64):
        slots = []
        for engine in engines:
            quad_x, quad_y = quad_position(step)
            choice = generator.random()
            samples = []
            for _ in range(4):
                depth = generator.choice((0, DEPTH_LIMIT, generator.randint(0, DEPTH_LIMIT), generator.randint(0, DEPTH_LIMIT)))
                samples.append((depth, generator.randint(1, 60)))
            prim = generator.choice((PRIM_LIMIT, generator.randint(0, PRIM_LIMIT), generator.randint(0, PRIM_LIMIT)))
            translucent = choice > 0.1
            if choice < 0.03:
                samples = [(depth, 255) for depth, _ in samples]
            tile_x, tile_y = tile_of(engine)
            slots.append(Slot(engine, tile_x, tile_y, quad_x, quad_y, prim, translucent, samples))
        case.beat(slots[0], slots[1])
    case.pause()
    close_tiles(case, list(engines))
    case.pause()
    case.write()


# READY RULE

def ready_rule_case():
    # uncovered quads, three in every slot queue, then one more slot 0
    case = Case("ready_rule")
    for engine in range(ENGINES):
        for _ in range(3):
            case.beat(Slot(engine), Slot(engine))
    case.beat(Slot(0), gap=6)
    case.pause()
    case.write()


# SNAPSHOT WINDOW

def snapshot_window_case():
    # Every fragment of a round lies behind the opaque row and is discarded,
    # so each round adds a known count while a snapshot is in flight.
    case = Case("snapshot_window")
    generator = random.Random(11)
    for engine in range(0, ENGINES, 2):
        case.beat(*[hazard_quad(number, 0, 0, (0, 1, 2, 3), (0x000100,) * 4, generator.randint(0, PRIM_LIMIT), 255,
                                translucent=False) for number in (engine, engine + 1)])
    case.pause()
    for engine in range(ENGINES):
        for _ in range(2):
            for _ in range(4):
                slots = []
                for _ in range(2):
                    depths = [generator.randint(0x000101, DEPTH_LIMIT) for _ in range(4)]
                    slots.append(hazard_quad(engine, 0, 0, (0, 1, 2, 3), depths, generator.randint(0, PRIM_LIMIT),
                                             generator.randint(1, 255), generator.random() < 0.5))
                case.beat(*slots)
            case.pause()
    close_tiles(case, list(range(ENGINES)))
    case.pause()
    case.write()


# RESET CASES

def traffic(case, source, engines, beats, generator, idle_share, close, pause=True):
    for _ in range(beats):
        gap = 0
        if generator.random() < idle_share:
            gap = generator.randint(1, 3)
        first = generator.choice(engines)
        second = generator.choice(engines)
        slot1 = source.quad(second) if generator.random() < 0.8 else None
        case.beat(source.quad(first), slot1, gap=gap)
    if pause:
        case.pause()
    if close:
        close_tiles(case, engines)
        case.pause()


def probe(name, less_equal, engine=5):
    case = Case(name, less_equal=[engine] if less_equal else [])
    case.beat(one_sample(engine, 0, 0, 0, 1000, 1, 10), one_sample(engine, 0, 0, 0, 1000, 2, 10))
    case.beat(one_sample(engine, 0, 0, 1, 500, 3, 255, translucent=False))
    case.beat(one_sample(engine, 0, 0, 1, 500, 4, 10))
    case.beat(one_sample(engine, 0, 0, 1, 600, 5, 10))
    case.beat(tile_end(engine, *tile_of(engine)))
    case.pause()
    case.write()


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)

    # sustained workload, merging translucent fragments on all tiles
    generator = random.Random(1)
    source = QuadSource(generator, opaque_share=0.04, partial_share=0.0, coverage_range=(8, 72))
    throughput("workload", list(range(8)), round_robin, 2048, source)

    generator = random.Random(2)
    source = QuadSource(generator, opaque_share=0.2, partial_share=0.1, coverage_range=(1, 255))
    throughput("round_robin", [0, 1, 2, 3], round_robin, 1024, source)

    generator = random.Random(3)
    source = QuadSource(generator, opaque_share=0.2, partial_share=0.1, coverage_range=(1, 255))
    throughput("paired_beats", [4, 5, 6, 7], paired_beats, 1024, source)

    generator = random.Random(5)
    source = QuadSource(generator, opaque_share=0.2, partial_share=0.1, coverage_range=(1, 255))
    throughput("row_runs", [1, 6, 3, 4], row_runs, 1024, source)

    generator = random.Random(15)
    source = QuadSource(generator, opaque_share=0.2, partial_share=0.1, coverage_range=(1, 255))
    throughput("slot_runs", [2, 5, 0, 7], slot_runs, 1024, source)

    distance_case()
    layer_case()
    ready_rule_case()
    snapshot_window_case()

    # resets alone: traffic across ring and TAP resets, then across a core reset
    generator = random.Random(6)
    source = QuadSource(generator, opaque_share=0.1, partial_share=0.1, coverage_range=(4, 120))
    case = Case("alone_a")
    traffic(case, source, [0, 7], 1600, generator, 0.2, close=True)
    case.write()

    # tile ends mid-way, so the core reset lands in a drain
    case = Case("alone_b")
    traffic(case, source, [0, 2, 5, 7], 120, generator, 0.0, close=False, pause=False)
    close_tiles(case, [0, 2, 5, 7])
    traffic(case, source, [0, 2, 5, 7], 400, generator, 0.0, close=False)
    case.write()

    generator = random.Random(7)
    source = QuadSource(generator, opaque_share=0.1, partial_share=0.1, coverage_range=(4, 120))
    case = Case("alone_c")
    traffic(case, source, [0, 2, 5, 7], 300, generator, 0.1, close=True)
    case.write()

    # all engines after BIST and after resets together
    generator = random.Random(8)
    source = QuadSource(generator, opaque_share=0.1, partial_share=0.1, coverage_range=(4, 120))
    case = Case("all_engines")
    traffic(case, source, list(range(8)), 400, generator, 0.1, close=True)
    case.write()

    # five paired beats for each engine in turn while it runs BIST alone
    generator = random.Random(10)
    source = QuadSource(generator, opaque_share=0.1, partial_share=0.1, coverage_range=(4, 120))
    case = Case("bist_queue", counters_enable=False)
    for engine in range(ENGINES):
        for _ in range(5):
            case.beat(source.quad(engine), source.quad(engine))
        case.pause()
    close_tiles(case, list(range(ENGINES)))
    case.pause()
    case.write()

    probe("probe_le0", False)
    probe("probe_le1", True)
    probe("probe_w0", False, engine=0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
