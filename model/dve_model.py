FULL = 255
LAYERS = 4
SAMPLES = 256
ENGINES = 8
DEPTH_MASK = (1 << 24) - 1
PRIM_MASK = (1 << 20) - 1
COUNTER_MASK = (1 << 32) - 1

ENGINE_NAMES = ["w0", "w1", "w2", "w3", "e0", "e1", "e2", "e3"]

# RING
COMMAND_NONE = 0
COMMAND_WRITE = 1
COMMAND_READ = 2
COMMAND_DONE = 3
IDENTIFIER = 0xD7E0
NODE_ORDER = ["top", "w0", "w1", "w2", "w3", "e3", "e2", "e1", "e0"]

REGISTER_CONFIG = 0x00
REGISTER_SNAPSHOT = 0x01
REGISTER_DISCARD_OPAQUE = 0x02
REGISTER_DISCARD_COVERED = 0x04
REGISTER_MERGE = 0x06

def engine_hop(engine):
    return NODE_ORDER.index(ENGINE_NAMES[engine])


def ring_header(command, hop, address):
    return (command << 14) | ((hop & 0xF) << 10) | (address & 0xFF)


class Layer:
    __slots__ = ("depth", "prim", "coverage")

    def __init__(self, depth, prim, coverage):
        self.depth = depth
        self.prim = prim
        self.coverage = coverage

    def __eq__(self, other):
        return (self.depth, self.prim, self.coverage) == (other.depth, other.prim, other.coverage)

    def __repr__(self):
        return f"Layer({self.depth}, {self.prim}, {self.coverage})"


class Row:
    def __init__(self):
        self.opaque_valid = False
        self.opaque_depth = 0
        self.opaque_prim = 0
        self.layers = []

    def pack(self):
        value = len(self.layers) << 253
        value |= int(self.opaque_valid) << 252
        value |= (self.opaque_depth & DEPTH_MASK) << 228
        value |= (self.opaque_prim & PRIM_MASK) << 208
        for position, layer in enumerate(self.layers):
            field = ((layer.depth & DEPTH_MASK) << 28) | ((layer.prim & PRIM_MASK) << 8) | (layer.coverage & 0xFF)
            value |= field << (156 - 52 * position)
        return value

    @staticmethod
    def unpack(value):
        row = Row()
        count = (value >> 253) & 0x7
        row.opaque_valid = bool((value >> 252) & 1)
        row.opaque_depth = (value >> 228) & DEPTH_MASK
        row.opaque_prim = (value >> 208) & PRIM_MASK
        for position in range(count):
            field = (value >> (156 - 52 * position)) & ((1 << 52) - 1)
            row.layers.append(Layer(field >> 28, (field >> 8) & PRIM_MASK, field & 0xFF))
        return row


# UPDATE RULE

def in_front(depth, stored_depth, less_equal):
    if less_equal:
        return depth <= stored_depth
    return depth < stored_depth


def update(row, depth, prim, coverage, translucent, less_equal=False):
    """Apply one fragment to a row in place. Returns the counted event or None."""
    if coverage == 0:
        return None

    # opaque discard first
    if row.opaque_valid and not in_front(depth, row.opaque_depth, less_equal):
        return "discard_opaque"

    # layers ahead of the fragment
    ahead = 0
    for layer in row.layers:
        if in_front(depth, layer.depth, less_equal):
            break
        ahead += 1
    covered = min(FULL, sum(layer.coverage for layer in row.layers[:ahead]))
    if covered >= FULL:
        return "discard_covered"

    # full opaque replaces the opaque entry
    if not translucent and coverage == FULL:
        row.opaque_valid = True
        row.opaque_depth = depth
        row.opaque_prim = prim
        del row.layers[ahead:]
        return None

    # insert, then merge the rear two of five
    row.layers.insert(ahead, Layer(depth, prim, coverage))
    if len(row.layers) > LAYERS:
        rear = row.layers.pop()
        nearer = row.layers[LAYERS - 1]
        nearer.coverage = min(FULL, nearer.coverage + rear.coverage)
        return "merge"
    return None


# QUAD SLOT

class Slot:
    def __init__(self, engine, tile_x=0, tile_y=0, quad_x=0, quad_y=0, prim=0, translucent=False,
                 samples=((0, 0), (0, 0), (0, 0), (0, 0)), tile_end=False, valid=True):
        self.valid = valid
        self.tile_end = tile_end
        self.engine = engine
        self.tile_x = tile_x
        self.tile_y = tile_y
        self.quad_x = quad_x
        self.quad_y = quad_y
        self.prim = prim
        self.translucent = translucent
        self.samples = tuple(samples)

    def pack(self):
        value = 0
        for index, (depth, coverage) in enumerate(self.samples):
            value |= (((depth & DEPTH_MASK) << 8) | (coverage & 0xFF)) << (32 * index)
        value |= (self.prim & PRIM_MASK) << 128
        value |= int(self.translucent) << 148
        value |= (self.quad_y & 0x7) << 149
        value |= (self.quad_x & 0x7) << 152
        value |= (self.tile_y & 0xFF) << 155
        value |= (self.tile_x & 0xFF) << 163
        value |= (self.engine & 0x7) << 171
        value |= int(self.tile_end) << 174
        value |= int(self.valid) << 175
        return value

    def covered(self):
        if not self.valid or self.tile_end:
            return 0
        return sum(1 for _, coverage in self.samples if coverage > 0)


def tile_end(engine, tile_x=0, tile_y=0):
    return Slot(engine, tile_x=tile_x, tile_y=tile_y, tile_end=True)


def sample_number(quad_x, quad_y, index):
    x = 2 * quad_x + (index & 1)
    y = 2 * quad_y + (index >> 1)
    return 16 * y + x


def pack_beat(slot0, slot1):
    value = 0
    if slot0 is not None:
        value |= slot0.pack()
    if slot1 is not None:
        value |= slot1.pack() << 176
    return value


# ENGINE

class Engine:
    def __init__(self):
        self.rows = [Row() for _ in range(SAMPLES)]
        self.depth_less_equal = False
        self.counters_enable = False
        self.discard_opaque = 0
        self.discard_covered = 0
        self.merges = 0
        self.snapshot = (0, 0, 0)

    def count(self, event):
        if event is None or not self.counters_enable:
            return
        if event == "discard_opaque":
            self.discard_opaque = (self.discard_opaque + 1) & COUNTER_MASK
        elif event == "discard_covered":
            self.discard_covered = (self.discard_covered + 1) & COUNTER_MASK
        elif event == "merge":
            self.merges = (self.merges + 1) & COUNTER_MASK

    def quad(self, slot):
        # lanes take samples in order, and only one sample's order matters
        for index, (depth, coverage) in enumerate(slot.samples):
            if coverage == 0:
                continue
            row = self.rows[sample_number(slot.quad_x, slot.quad_y, index)]
            event = update(row, depth, slot.prim, coverage, slot.translucent, self.depth_less_equal)
            self.count(event)

    def drain(self, tile_x, tile_y):
        drained = []
        for sample in range(SAMPLES):
            drained.append((sample, self.rows[sample].pack(), sample == SAMPLES - 1))
            self.rows[sample] = Row()
        return drained

    def reset(self):
        self.__init__()

    def ring_write(self, address, data):
        if address == REGISTER_CONFIG:
            self.depth_less_equal = bool(data & 1)
            self.counters_enable = bool(data & 2)
        elif address == REGISTER_SNAPSHOT:
            self.snapshot = (self.discard_opaque, self.discard_covered, self.merges)

    def ring_read(self, address):
        if address == REGISTER_CONFIG:
            return int(self.depth_less_equal) | (int(self.counters_enable) << 1)
        counters = {
            REGISTER_DISCARD_OPAQUE: self.snapshot[0],
            REGISTER_DISCARD_COVERED: self.snapshot[1],
            REGISTER_MERGE: self.snapshot[2],
        }
        if address & ~1 in counters:
            value = counters[address & ~1]
            return (value >> 16) & 0xFFFF if address & 1 else value & 0xFFFF
        return 0


# BLOCK

class Block:
    def __init__(self):
        self.engines = [Engine() for _ in range(ENGINES)]
        self.drained = []

    def slot(self, slot):
        if slot is None or not slot.valid:
            return
        engine = self.engines[slot.engine]
        if slot.tile_end:
            for sample, row, last in engine.drain(slot.tile_x, slot.tile_y):
                self.drained.append((slot.engine, slot.tile_x, slot.tile_y, sample, row, last))
        else:
            engine.quad(slot)

    def beat(self, slot0, slot1):
        # slot 0 is queued before slot 1
        self.slot(slot0)
        self.slot(slot1)

    def ring(self, command, hop, address, data):
        """One ring access of two words. Returns the header and data words that leave the ring."""
        if command not in (COMMAND_WRITE, COMMAND_READ):
            return ring_header(command, hop, address), data
        if hop >= len(NODE_ORDER):
            return ring_header(command, hop - len(NODE_ORDER), address), data
        node = NODE_ORDER[hop]
        done = ring_header(COMMAND_DONE, 0, address)
        if node == "top":
            if command == COMMAND_READ:
                return done, IDENTIFIER if address == 0 else 0
            return done, data
        engine = self.engines[ENGINE_NAMES.index(node)]
        if command == COMMAND_READ:
            return done, engine.ring_read(address)
        engine.ring_write(address, data)
        return done, data

    def counts(self):
        return [(engine.discard_opaque, engine.discard_covered, engine.merges) for engine in self.engines]
