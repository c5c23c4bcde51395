import argparse
import collections
import io
import os
import re
import sys

import odb

HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\dxp67_")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
PASS = re.compile(r"^(BUF|HB|INV)")
BIT = re.compile(r"\[\d+\]$")
SRAM = "fakeregfile_128x64"

CLASSES = [
    ("sram", "SRAM input pins"),
    ("port_in", "block ports: from input ports"),
    ("port_engine_in", "block ports: engine input pins"),
    ("port_engine_out", "block ports: from engine outputs"),
    ("port_out", "block ports: output ports"),
    ("scan_leaf", "scan inputs: same leaf buffer"),
    ("scan_gate", "scan inputs: same clock gate, other leaf"),
    ("scan_crossing", "scan inputs: branch crossing"),
    ("scan_edge", "scan inputs: from port, engine or latch"),
    ("reg_d", "register D pins"),
    ("gate_enable", "clock-gate enables"),
    ("other", "other"),
    ("mixed", "several classes"),
]
MIXED_PARTS = {
    "mixed_start": "register D pins from ports and registers",
}
GROUPS = [
    ("SRAM input pins", ["sram"]),
    ("block ports", ["port_in", "port_engine_in", "port_engine_out", "port_out"]),
    ("scan inputs", ["scan_leaf", "scan_gate", "scan_crossing", "scan_edge"]),
    ("register D pins", ["reg_d"]),
    ("clock-gate enables", ["gate_enable"]),
    ("other", ["other"]),
    ("several classes", ["mixed"]),
]


class Unclassified(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"HOLD REPORT ERROR: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"HOLD REPORT ERROR: {path} holds no design")
    return chip.getBlock()


def master_name(inst):
    return inst.getMaster().getName()


def is_hold(inst):
    return bool(HOLD_NAME.match(inst.getName()) or DELAY_CELL.match(master_name(inst)))


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(nets) != 1:
        raise Unclassified(f"{inst.getName()} ({master_name(inst)}) drives {len(nets)} nets")
    return nets[0]


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if len(nets) != 1:
        raise Unclassified(f"{inst.getName()} ({master_name(inst)}) has {len(nets)} input nets")
    return nets[0]


def driver(net):
    """('iterm', iterm), ('port', bterm) or (None, None)."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "iterm", iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return "port", bterm
    return None, None


class Level:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.clock_roots = {}
        self.launchers = {}
        self.starts = {}
        self.ends = {}

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    # CLOCK BRANCHES
    # The leaf buffer is the driver of the register's clock net, and its
    # branch is the nearest clock gate met on the way up to the root.
    def clock_branch(self, inst):
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            raise Unclassified(f"{inst.getName()} ({master_name(inst)}) has no clock net")
        net = clock.getNet()
        kind, source = driver(net)
        leaf = source.getInst().getName() if kind == "iterm" else net.getName()
        return leaf, self.clock_root(net)

    def clock_root(self, net):
        name = net.getName()
        if name in self.clock_roots:
            return self.clock_roots[name]
        kind, source = driver(net)
        if kind == "port":
            root = f"port {source.getName()}"
        elif kind is None:
            raise Unclassified(f"clock net {name} has no driver")
        else:
            inst = source.getInst()
            if CLOCK_GATE.match(master_name(inst)):
                root = inst.getName()
            elif PASS.match(master_name(inst)):
                root = self.clock_root(input_net(inst))
            else:
                raise Unclassified(f"clock net {name} is driven by {pin_name(source)} ({master_name(inst)})")
        self.clock_roots[name] = root
        return root

    # SCAN LAUNCH
    def scan_launcher(self, net):
        """The flop, latch, engine or port that drives a scan input, through buffers."""
        name = net.getName()
        if name in self.launchers:
            return self.launchers[name]
        kind, source = driver(net)
        if kind == "port":
            found = ("port", source.getName())
        elif kind is None:
            raise Unclassified(f"scan net {name} has no driver")
        else:
            inst = source.getInst()
            if inst.getMaster().isBlock():
                found = ("engine", pin_name(source))
            elif FLOP.match(master_name(inst)):
                found = ("flop", inst)
            elif LATCH.match(master_name(inst)):
                found = ("latch", inst)
            elif PASS.match(master_name(inst)):
                found = self.scan_launcher(input_net(inst))
            else:
                raise Unclassified(f"scan input net {name} is driven by {pin_name(source)} ({master_name(inst)})")
        self.launchers[name] = found
        return found

    def scan_class(self, iterm):
        kind, launcher = self.scan_launcher(iterm.getNet())
        if kind != "flop":
            return "scan_edge", None
        launch_leaf, launch_root = self.clock_branch(launcher)
        capture_leaf, capture_root = self.clock_branch(iterm.getInst())
        if launch_root != capture_root:
            return "scan_crossing", (launch_root, capture_root)
        if launch_leaf != capture_leaf:
            return "scan_gate", None
        return "scan_leaf", None

    # START POINTS
    # Kinds of timing start met going back from a net through the logic.
    def start_kinds(self, net):
        name = net.getName()
        if name in self.starts:
            return self.starts[name]
        self.starts[name] = frozenset()
        kind, source = driver(net)
        if kind == "port":
            found = frozenset(["port"])
        elif kind is None:
            raise Unclassified(f"net {name} has no driver")
        else:
            inst = source.getInst()
            master = inst.getMaster()
            if master.isBlock():
                found = frozenset(["sram" if master.getName() == SRAM else "engine"])
            elif master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
                found = frozenset(["constant"])
            elif SEQUENTIAL.match(master.getName()):
                found = frozenset(["register"])
            else:
                found = frozenset()
                for input_pin in inst.getITerms():
                    if input_pin.isInputSignal() and input_pin.getNet() is not None:
                        found |= self.start_kinds(input_pin.getNet())
        self.starts[name] = found
        return found

    # END POINTS
    # Timing ends met going forward from a net through the logic, as
    # (kind, detail) pairs. D pins are told apart by their start later.
    def end_points(self, net):
        name = net.getName()
        if name in self.ends:
            return self.ends[name]
        self.ends[name] = frozenset()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("OUTPUT", "INOUT"):
                found.add(("port_out", None))
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                found |= self.pin_end(iterm)
        self.ends[name] = frozenset(found)
        return self.ends[name]

    def pin_end(self, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            if master.getName() == SRAM:
                return {("sram", None)}
            return {("port_engine_in", BIT.sub("", pin))}
        if CLOCK_GATE.match(master.getName()):
            if pin in ("ENA", "SE"):
                return {("gate_enable", None)}
        elif FLOP.match(master.getName()) or LATCH.match(master.getName()):
            if pin == "SI":
                return {self.scan_class(iterm)}
            if pin == "D" and LATCH.match(master.getName()):
                return {("scan_edge", None)}
            if pin == "D":
                return {("d", None)}
            if pin in ("SE", "SETN", "RESETN"):
                return {("other", pin)}
        elif not SEQUENTIAL.match(master.getName()):
            found = set()
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found |= self.end_points(output.getNet())
            return found
        raise Unclassified(f"load {pin_name(iterm)} ({master.getName()}) is of no known kind")

    # CHAINS
    def chains(self):
        holds = [inst for inst in self.block.getInsts() if is_hold(inst)]
        names = {inst.getName() for inst in holds}
        heads = []
        for inst in holds:
            kind, source = driver(input_net(inst))
            if kind != "iterm" or source.getInst().getName() not in names:
                heads.append(inst)
        result = []
        seen = 0
        for head in heads:
            cells = []
            loads = []
            ports = []
            pending = [head]
            while pending:
                cell = pending.pop()
                cells.append(cell)
                net = output_net(cell)
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if iterm.getInst().getName() in names:
                        pending.append(iterm.getInst())
                    else:
                        loads.append(iterm)
                ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
            if not loads and not ports:
                raise Unclassified(f"hold chain from {head.getName()} drives no load")
            seen += len(cells)
            result.append((head, cells, loads, ports))
        if seen != len(holds):
            raise Unclassified(f"{len(holds) - seen} hold cells sit on no chain with a head (a loop)")
        return result

    def classify(self, head, loads, ports):
        ends = {("port_out", None)} if ports else set()
        for iterm in loads:
            ends |= self.pin_end(iterm)
        if not ends:
            raise Unclassified(f"hold chain from {head.getName()} reaches no timing end")
        classes = set()
        crossings = []
        pins = set()
        for kind, detail in ends:
            if kind == "d":
                starts = self.start_kinds(input_net(head)) - {"constant"}
                if not starts:
                    raise Unclassified(f"hold chain from {head.getName()} has no start point")
                if starts <= {"port"}:
                    kind = "port_in"
                elif starts <= {"engine"}:
                    kind = "port_engine_out"
                elif starts <= {"register", "sram"}:
                    kind = "reg_d"
                else:
                    kind = "mixed_start"
            if kind == "scan_crossing":
                crossings.append(detail)
            if kind == "port_engine_in":
                pins.add(f"engine {detail}")
            if kind == "port_in":
                source_kind, source = driver(input_net(head))
                pins.add(f"port {BIT.sub('', source.getName())}" if source_kind == "port"
                         else "port through logic")
            classes.add(kind)
        if len(classes) == 1 and "mixed_start" not in classes:
            return next(iter(classes)), crossings, classes, pins
        return "mixed", crossings, classes, pins


# CLOCK LATENCY
# A sinks file of the clock report (scripts/flat_timing.py clocks) gives each
# register clock pin its late and early arrival.
def register_latency(level, path):
    if not os.path.isfile(path):
        raise Unclassified(f"no clock sinks file {path}")
    # The database keeps the netlist's escapes in names, the sinks file does not.
    registers = {}
    for inst in level.block.getInsts():
        if FLOP.match(master_name(inst)) or LATCH.match(master_name(inst)):
            registers[inst.getName().replace("\\", "")] = inst
    latency = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise Unclassified(f"unparsed line {number} of {path}: {line.strip()}")
            name, cell, clocks, late, early = words
            if clocks == "-" or not (FLOP.match(cell) or LATCH.match(cell)):
                continue
            inst = registers.get(name.rsplit("/", 1)[0])
            if inst is None:
                raise Unclassified(f"{path} names {name}, which {level.block.getName()} does not hold")
            latency[inst.getName()] = (clocks, float(late), float(early))
    if not latency:
        raise Unclassified(f"{path} holds no register of {level.block.getName()}")
    return latency


def write_latency(level, latency, write):
    branches = collections.defaultdict(list)
    for name, (clocks, late, _) in latency.items():
        branches[(clocks, level.clock_branch(level.block.findInst(name))[1])].append(late)
    means = {branch: sum(values) / len(values) for branch, values in branches.items()}
    write(f"  {'clock':8s} {'branch':56s} {'registers':>9s} {'min ps':>7s} {'mean ps':>7s} {'max ps':>7s}\n")
    for branch in sorted(means, key=lambda branch: (branch[0], means[branch])):
        values = branches[branch]
        write(f"  {branch[0]:8s} {branch[1]:56s} {len(values):9d} {min(values):7.1f} {means[branch]:7.1f} "
              f"{max(values):7.1f}\n")
    for clock in sorted({branch[0] for branch in means}):
        values = [means[branch] for branch in means if branch[0] == clock]
        write(f"  {clock}: {len(values)} branches, spread of their means {max(values) - min(values):.1f} ps\n")
    write("\n")

    # Skew of a scan hop is the capture's late arrival less the launch's. The
    # early arrivals are left out, since their derate on the common path is
    # given back in the timing check and not here.
    hops = collections.defaultdict(lambda: {True: [], False: []})
    unmeasured = 0
    for inst in level.block.getInsts():
        si = inst.findITerm("SI") if FLOP.match(master_name(inst)) else None
        if si is None or si.getNet() is None:
            continue
        kind, launcher = level.scan_launcher(si.getNet())
        if kind != "flop":
            continue
        if launcher.getName() not in latency or inst.getName() not in latency:
            unmeasured += 1
            continue
        source_kind, source = driver(si.getNet())
        buffered = source_kind == "iterm" and is_hold(source.getInst())
        skew = latency[inst.getName()][1] - latency[launcher.getName()][1]
        hops[level.scan_class(si)[0]][buffered].append(skew)
    labels = dict(CLASSES)
    write(f"  {'scan hops':40s} {'hops':>6s} {'held':>6s} {'skew held':>10s} {'skew rest':>10s}  (mean ps)\n")
    for key in ("scan_leaf", "scan_gate", "scan_crossing"):
        held, rest = hops[key][True], hops[key][False]
        average = lambda values: f"{sum(values) / len(values):10.1f}" if values else f"{'-':>10s}"
        write(f"  {labels[key].split(': ')[-1]:40s} {len(held) + len(rest):6d} {len(held):6d} "
              f"{average(held)} {average(rest)}\n")
    if unmeasured:
        write(f"  {unmeasured} scan hops between flip-flops have no latency in the sinks file\n")
    write("\n")


def report_level(path, output, sinks=None):
    block = load(path)
    level = Level(block)
    sinks = sinks.get(path)

    cells = 0
    cell_area = 0.0
    macros = collections.Counter()
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
            macro_area += level.area(inst)
        elif master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
            cells += 1
            cell_area += level.area(inst)

    by_class = {key: [0, 0, 0.0] for key, _ in CLASSES}
    by_master = collections.defaultdict(lambda: [0, 0.0])
    by_class_master = collections.Counter()
    crossing_pairs = collections.Counter()
    mixed = collections.Counter()
    port_pins = collections.Counter()
    chain_lengths = collections.Counter()
    labels = dict(CLASSES)
    for head, chain, loads, ports in level.chains():
        key, crossings, classes, pins = level.classify(head, loads, ports)
        area = sum(level.area(inst) for inst in chain)
        by_class[key][0] += 1
        by_class[key][1] += len(chain)
        by_class[key][2] += area
        chain_lengths[len(chain)] += 1
        for inst in chain:
            by_master[master_name(inst)][0] += 1
            by_master[master_name(inst)][1] += level.area(inst)
            by_class_master[(key, master_name(inst))] += 1
        for pair in set(crossings):
            crossing_pairs[pair] += 1
        for pin in pins:
            port_pins[pin] += 1
        if key == "mixed":
            mixed[" + ".join(sorted(MIXED_PARTS.get(part, labels.get(part)) for part in classes))] += 1

    hold_cells = sum(entry[1] for entry in by_class.values())
    hold_area = sum(entry[2] for entry in by_class.values())
    masters = sorted(by_master)

    write = output.write
    write(f"HOLD CELLS {block.getName()}  {path}\n\n")
    write(f"cells (no fillers, tap cells or macros): {cells}, area {cell_area:.1f} um2\n")
    write(f"macros: {', '.join(f'{count} {name}' for name, count in sorted(macros.items()))}, "
          f"area {macro_area:.1f} um2\n")
    write(f"hold cells: {hold_cells} ({100 * hold_cells / cells:.2f}% of cells), "
          f"area {hold_area:.1f} um2 ({100 * hold_area / cell_area:.2f}% of cell area)\n")
    write(f"chains: {sum(chain_lengths.values())}, cells per chain "
          f"{', '.join(f'{length}: {count}' for length, count in sorted(chain_lengths.items()))}\n\n")

    width = max(len(label) for _, label in CLASSES)
    header = f"{'class':{width}s} {'chains':>7s} {'cells':>7s} {'area um2':>10s} {'share':>7s}"
    header += "".join(f" {name.split('_ASAP7')[0]:>9s}" for name in masters)
    write(header + "\n")
    write("-" * len(header) + "\n")
    for group, keys in GROUPS:
        total = [sum(by_class[key][index] for key in keys) for index in range(3)]
        if len(keys) > 1:
            row = f"{group:{width}s} {total[0]:7d} {total[1]:7d} {total[2]:10.1f} {100 * total[1] / max(hold_cells, 1):6.1f}%"
            row += "".join(f" {sum(by_class_master[(key, name)] for key in keys):9d}" for name in masters)
            write(row + "\n")
        for key in keys:
            chains, count, area = by_class[key]
            label = ("  " + labels[key].split(": ")[-1]) if len(keys) > 1 else labels[key]
            row = f"{label:{width}s} {chains:7d} {count:7d} {area:10.1f} {100 * count / max(hold_cells, 1):6.1f}%"
            row += "".join(f" {by_class_master[(key, name)]:9d}" for name in masters)
            write(row + "\n")
    write("-" * len(header) + "\n")
    row = f"{'total':{width}s} {sum(chain_lengths.values()):7d} {hold_cells:7d} {hold_area:10.1f} {100.0:6.1f}%"
    row += "".join(f" {by_master[name][0]:9d}" for name in masters)
    write(row + "\n\n")

    write(f"{'cell type':24s} {'cells':>7s} {'area um2':>10s}\n")
    for name in masters:
        write(f"{name:24s} {by_master[name][0]:7d} {by_master[name][1]:10.1f}\n")
    write("\n")

    if port_pins:
        write("block ports, chains by pin (a chain may serve several):\n")
        for pin, count in port_pins.most_common(12):
            write(f"  {count:6d}  {pin}\n")
        write("\n")

    latency = register_latency(level, sinks) if sinks else {}
    if latency:
        write(f"clock latency by branch, {sinks}:\n")
        write_latency(level, latency, write)

    if crossing_pairs:
        write(f"branch crossings: {len(crossing_pairs)} pairs of clock gates (launch -> capture), "
              f"the most used:\n")
        for (launch, capture), count in crossing_pairs.most_common(12):
            write(f"  {count:6d}  {launch} -> {capture}\n")
        write("\n")
    if mixed:
        write("chains whose ends fall in several classes:\n")
        for classes, count in mixed.most_common():
            write(f"  {count:6d}  {classes}\n")
        write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-sinks", action="append", default=[], metavar="DATABASE=FILE",
                        help="sinks file of the clock report on the netlist written from DATABASE")
    parser.add_argument("databases", nargs="+")
    arguments = parser.parse_args()

    # Logic cones are followed by recursion, deeper than Python's default.
    sys.setrecursionlimit(50000)
    sinks = dict(entry.split("=", 1) for entry in arguments.clock_sinks)
    for database in sinks:
        if database not in arguments.databases:
            print(f"HOLD REPORT ERROR: clock sinks given for {database}, which is not reported", file=sys.stderr)
            sys.exit(1)
    text = io.StringIO()
    for path in arguments.databases:
        try:
            report_level(path, text, sinks)
        except Unclassified as error:
            print(f"HOLD REPORT ERROR: {path}: {error}", file=sys.stderr)
            sys.exit(1)
    with open(arguments.output, "w") as output:
        output.write(text.getvalue())
    sys.stdout.write(text.getvalue())


main()
