import argparse
import re
import sys

import odb

SCAN_CELL = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PASS = re.compile(r"^(BUF|HB)")
INVERT = re.compile(r"^INV")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"{block.getName()}: no port {name}")
    return bterm.getNet()


def next_hop(net):
    """Scan input, lockup latch, block pin or scan_out reached from a net."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out") and bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", (inst, pin), inversions))
            elif SCAN_CELL.match(master.getName()) and pin == "SI":
                found.append(("cell", inst, inversions))
            elif LOCKUP.match(master.getName()) and pin == "D":
                found.append(("lockup", inst, inversions))
            elif PASS.match(master.getName()) or INVERT.match(master.getName()):
                extra = 1 if INVERT.match(master.getName()) else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((output.getNet(), inversions + extra))
    return found


def trace(block, bit):
    """Follow scan_in[bit] to its scan_out; return the chain's elements."""
    elements = []
    net = port_net(block, f"scan_in[{bit}]")
    inversions = 0
    seen = set()
    while True:
        hops = next_hop(net)
        if len(hops) != 1:
            names = [hop[0] for hop in hops]
            raise SystemExit(f"{block.getName()} chain {bit}: {len(hops)} scan successors {names} after "
                             f"{len(elements)} elements on net {net.getName()}")
        kind, item, hop_inversions = hops[0]
        inversions += hop_inversions
        if kind == "port":
            return elements, item, inversions
        if kind == "block":
            inst, pin = item
            elements.append(("block", inst, pin))
            out_pin = pin.replace("scan_in", "scan_out")
            net = inst.findITerm(out_pin).getNet()
            continue
        if item.getName() in seen:
            raise SystemExit(f"{block.getName()} chain {bit}: loop at {item.getName()}")
        seen.add(item.getName())
        if kind == "cell":
            elements.append(("cell", item))
            net = item.findITerm("QN").getNet()
            inversions += 1
        else:
            elements.append(("lockup", item))
            net = item.findITerm("Q").getNet()


def chain_bits(block):
    bits = []
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if match:
            bits.append(int(match.group(1)))
    return sorted(bits)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def level_chains(block):
    """Per chain bit: (cells, lockups, inversions, pass-through pin or None, elements)."""
    chains = {}
    for bit in chain_bits(block):
        elements, out_port, inversions = trace(block, bit)
        if out_port != f"scan_out[{bit}]":
            raise SystemExit(f"{block.getName()} chain {bit} ends at {out_port}")
        cells = [element[1] for element in elements if element[0] == "cell"]
        lockups = [element[1] for element in elements if element[0] == "lockup"]
        blocks = [element for element in elements if element[0] == "block"]
        if blocks and (cells or lockups or len(blocks) > 1):
            raise SystemExit(f"{block.getName()} chain {bit} mixes its own cells with a block")
        passing = (blocks[0][1], blocks[0][2]) if blocks else None
        if lockups and elements[-1][0] == "lockup":
            raise SystemExit(f"{block.getName()} chain {bit} ends on a lockup latch")
        chains[bit] = (cells, lockups, inversions, passing, elements)
    return chains


def top_chains(top, engine):
    """Per top-level chain bit: (length, lockups, inversions, owner)."""
    engine_chains = level_chains(engine) if engine is not None else {}
    result = {}
    for bit, (cells, lockups, inversions, passing, _) in level_chains(top).items():
        if passing is None:
            result[bit] = (len(cells), len(lockups), inversions, "top")
            continue
        if engine is None:
            raise SystemExit(f"chain {bit} passes {passing[0].getName()}, and no engine database was given")
        inst, pin = passing
        if inst.getMaster().getName() != engine.getName():
            raise SystemExit(f"chain {bit} passes {inst.getMaster().getName()}, not {engine.getName()}")
        engine_bit = int(re.search(r"\[(\d+)\]", pin).group(1))
        engine_cells, engine_lockups, engine_inversions, _, _ = engine_chains[engine_bit]
        result[bit] = (len(engine_cells), len(engine_lockups), inversions + engine_inversions,
                       f"{inst.getName()}:{engine_bit}")
    return result


def signal_wirelength(block):
    """Routed length of the signal nets where wired, else half-perimeter; in um."""
    dbu = block.getDbUnitsPerMicron()
    routed = 0
    estimated = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            routed += wire.getLength()
        else:
            box = net.getTermBBox()
            estimated += box.dx() + box.dy()
    kind = "routed" if routed > 0 else "hpwl"
    return (routed if routed > 0 else estimated) / dbu, kind


def level_distance(block):
    """Summed distance between consecutive cells of the level's own chains, in um."""
    dbu = block.getDbUnitsPerMicron()
    total = 0.0
    for cells, _, _, passing, _ in level_chains(block).values():
        if passing is not None:
            continue
        for first, second in zip(cells, cells[1:]):
            (x0, y0), (x1, y1) = centre(first), centre(second)
            total += (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return total


def distance(arguments):
    engine = load(arguments.engine)
    levels = [(engine, 1)]
    if arguments.top:
        top = load(arguments.top)
        copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == engine.getName())
        levels = [(engine, copies), (top, 1)]
    design_distance = 0.0
    design_wirelength = 0.0
    kinds = set()
    for block, copies in levels:
        total = level_distance(block)
        wirelength, kind = signal_wirelength(block)
        kinds.add(kind)
        design_distance += copies * total
        design_wirelength += copies * wirelength
        print(f"{block.getName()} (x{copies}): scan distance {total:.0f} um, {kind} signal wirelength "
              f"{wirelength:.0f} um, {100 * total / wirelength:.2f}%")
    share = design_distance / design_wirelength
    verdict = "pass" if share <= arguments.share else "FAIL"
    print(f"design: scan distance {design_distance:.0f} um, {'/'.join(sorted(kinds))} signal wirelength "
          f"{design_wirelength:.0f} um, {100 * share:.2f}% (limit {100 * arguments.share:.1f}%) {verdict}")
    return share > arguments.share


def unchained(block):
    """Flip-flops outside the TAP that are on no chain."""
    chained = set()
    for cells, _, _, _, _ in level_chains(block).values():
        chained.update(cell.getName() for cell in cells)
    missing = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("u_tap.") or master.startswith("DFFASR"):
            continue
        if (master.startswith("SDF") or master.startswith("DFF")) and inst.getName() not in chained:
            missing.append(inst.getName())
    return missing


def balance(arguments):
    engine = load(arguments.engine)
    top = load(arguments.top) if arguments.top else None
    missing = 0
    for block in [engine] + ([top] if top else []):
        names = unchained(block)
        missing += len(names)
        if names:
            print(f"{block.getName()}: {len(names)} flip-flops on no chain, such as {names[:5]}")
    if top is None:
        chains = {bit: (len(cells), len(lockups), inversions, "engine")
                  for bit, (cells, lockups, inversions, _, _) in level_chains(engine).items()}
    else:
        chains = top_chains(top, engine)
    lengths = [chain[0] for chain in chains.values()]
    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / longest
    for bit in sorted(chains):
        length, lockups, _, owner = chains[bit]
        print(f"chain {bit:2d} {owner:16s} length {length:5d} lockup latches {lockups}")
    verdict = "pass" if spread <= arguments.tolerance else "FAIL"
    print(f"{len(chains)} chains, {sum(lengths)} cells, length {shortest}..{longest}, "
          f"spread {100 * spread:.2f}% of the longest (limit {100 * arguments.tolerance:.0f}%) {verdict}")
    return spread > arguments.tolerance or missing > 0


def trace_file(arguments):
    engine = load(arguments.engine)
    if arguments.top:
        chains = top_chains(load(arguments.top), engine)
    else:
        chains = {bit: (len(cells), len(lockups), inversions, "engine")
                  for bit, (cells, lockups, inversions, _, _) in level_chains(engine).items()}
    with open(arguments.output, "w") as output:
        for bit in sorted(chains):
            length, lockups, inversions, owner = chains[bit]
            output.write(f"{bit} {length} {inversions % 2} {lockups} {owner}\n")
    return False


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    balance_parser = commands.add_parser("balance")
    balance_parser.add_argument("--engine", required=True)
    balance_parser.add_argument("--top")
    balance_parser.add_argument("--tolerance", type=float, default=0.05)
    distance_parser = commands.add_parser("distance")
    distance_parser.add_argument("--engine", required=True)
    distance_parser.add_argument("--top")
    distance_parser.add_argument("--share", type=float, default=0.03)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--engine", required=True)
    trace_parser.add_argument("--top")
    trace_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    failed = {"balance": balance, "distance": distance, "trace": trace_file}[arguments.command](arguments)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
