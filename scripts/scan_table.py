import argparse
import os
import re
import sys

from check_scan import level_chains, level_distance, load, signal_wirelength

CLOCK_PORTS = ("clk", "ring_clk", "tck")


# CLOCK DOMAINS
# A scan cell's domain is the clock port reached back through clock gates,
# buffers and inverters, as the scan stage found it before the tree was built.
def clock_domain(net, cache):
    path = []
    inverted = False
    while True:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        bterms = list(net.getBTerms())
        if bterms:
            root = bterms[0].getName()
            if root not in CLOCK_PORTS:
                raise SystemExit(f"clock net {net.getName()} starts at port {root}, not a clock port")
            break
        path.append(net.getName())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"clock net {net.getName()} has {len(drivers)} drivers")
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = drivers[0].findITerm("A").getNet()
        elif master.startswith("INV"):
            net = drivers[0].findITerm("A").getNet()
            inverted = not inverted
        else:
            raise SystemExit(f"clock net {path[-1]} is driven by {master}")
        if net is None:
            raise SystemExit(f"clock path from {path[0]} ends on an unconnected pin")
    for name in path:
        cache[name] = root
    return root + ("/fall" if inverted else "")


def element_domain(inst, cache):
    pin = inst.findITerm("CLK")
    if pin is None or pin.getNet() is None:
        raise SystemExit(f"{inst.getName()} ({inst.getMaster().getName()}) has no clock net")
    return clock_domain(pin.getNet(), cache)


def runs(domains):
    """Consecutive domains with their cell counts, in shift order."""
    result = []
    for domain in domains:
        if result and result[-1][0] == domain:
            result[-1][1] += 1
        else:
            result.append([domain, 1])
    return result


# CHAINS OF ONE LEVEL
def describe_level(block):
    cache = {}
    chains = {}
    for bit, (cells, lockups, inversions, passing, elements) in level_chains(block).items():
        if not cells and passing is None:
            raise SystemExit(f"{block.getName()} chain {bit} holds no scan cell")
        domains = []
        latches = []
        for index, element in enumerate(elements):
            if element[0] == "cell":
                domains.append(element_domain(element[1], cache))
            elif element[0] == "lockup":
                if index == 0 or elements[index - 1][0] != "cell" or index + 1 >= len(elements):
                    raise SystemExit(f"{block.getName()} chain {bit}: lockup latch {element[1].getName()} "
                                     f"is not between two scan cells")
                before = element_domain(elements[index - 1][1], cache)
                after = element_domain(elements[index + 1][1], cache)
                latch = element_domain(element[1], cache)
                latches.append((element[1].getName(), latch, before, after, len(domains)))
        chains[bit] = {
            "cells": len(cells),
            "inverted": inversions % 2,
            "passing": passing,
            "runs": runs(domains),
            "latches": latches,
        }
    bits = sorted(chains)
    if bits != list(range(len(bits))):
        raise SystemExit(f"{block.getName()}: chain bits {bits} are not 0..{len(bits) - 1}")
    return chains


# PORT PLACES
def port_place(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"{block.getName()}: no port {name}")
    pins = list(bterm.getBPins())
    if not pins:
        raise SystemExit(f"{block.getName()}: port {name} is not placed")
    box = pins[0].getBoxes()[0]
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    edges = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(edges, key=edges.get)
    along = y if side in ("west", "east") else x
    return side, along / dbu, box.getTechLayer().getName()


def merged_places(block, names):
    places = [port_place(block, name) for name in names]
    sides = sorted({place[0] for place in places})
    layers = sorted({place[2] for place in places})
    positions = [place[1] for place in places]
    return f"{'/'.join(sides)}, {min(positions):.1f} to {max(positions):.1f}, {'/'.join(layers)}"


def domain_text(chain_runs):
    return ", ".join(f"``{domain}`` {count}" for domain, count in chain_runs)


def latch_text(latches):
    if not latches:
        return "none"
    return ", ".join(f"``{name}`` ({before} to {after}, after cell {position})"
                     for name, _, before, after, position in latches)


# TABLE
def write_table(path, run, engine_name, top_name, engine, top, top_block, distances):
    lines = []
    lines.append(f"Generated by ``scripts/scan_table.py`` (``make scan-table``) from ``{engine_name}`` and "
                 f"``{top_name}`` of the {run}. Lengths count scan cells, without lockup latches. Domains "
                 f"are given in shift order, from ``scan_in`` to ``scan_out``, with their cell counts. Port "
                 f"places are the side of the top's die, the distance along it in um and the layer.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("   :widths: 7 17 14 7 8 23 24")
    lines.append("")
    lines.append("   * - chain")
    lines.append("     - partition and its chain")
    lines.append("     - ports")
    lines.append("     - length")
    lines.append("     - inverted")
    lines.append("     - clock domains")
    lines.append("     - lockup latches")
    for bit in sorted(top):
        chain = top[bit]
        if chain["passing"] is not None:
            inst, pin = chain["passing"]
            engine_bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            if engine_bit not in engine:
                raise SystemExit(f"chain {bit} passes {inst.getName()} {pin}, which no engine chain starts at")
            inner = engine[engine_bit]
            owner = f"``{inst.getName()}`` chain {engine_bit}"
            length = inner["cells"]
            inverted = (chain["inverted"] + inner["inverted"]) % 2
            chain_runs = inner["runs"]
            latches = inner["latches"]
        else:
            owner = "``dve`` (top)"
            length = chain["cells"]
            inverted = chain["inverted"]
            chain_runs = chain["runs"]
            latches = chain["latches"]
        places = merged_places(top_block, [f"scan_in[{bit}]", f"scan_out[{bit}]"])
        lines.append(f"   * - {bit}")
        lines.append(f"     - {owner}")
        lines.append(f"     - {places}")
        lines.append(f"     - {length}")
        lines.append(f"     - {'yes' if inverted else 'no'}")
        lines.append(f"     - {domain_text(chain_runs)}")
        lines.append(f"     - {latch_text(latches)}")
    lines.append("")
    lines.append("Scan distance is the summed Manhattan distance between consecutive scan cells of each "
                 "level's own chains, against the signal wire of the same database.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("   :widths: 28 18 28 26")
    lines.append("")
    lines.append("   * - level")
    lines.append("     - scan distance (um)")
    lines.append("     - signal wire (um)")
    lines.append("     - share")
    for label, distance, wire, kind in distances:
        lines.append(f"   * - {label}")
        lines.append(f"     - {distance:,.0f}")
        lines.append(f"     - {wire:,.0f} ({kind})")
        lines.append(f"     - {100 * distance / wire:.2f}%")
    lines.append("")
    with open(path, "w") as output:
        output.write("\n".join(lines))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="routed engine database")
    parser.add_argument("--top", required=True, help="routed top database")
    parser.add_argument("--run", required=True, help="name of the run that made the databases")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    engine_block = load(arguments.engine)
    top_block = load(arguments.top)
    engine = describe_level(engine_block)
    top = describe_level(top_block)

    copies = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == engine_block.getName()]
    passed = {(chain["passing"][0].getName(), chain["passing"][1]) for chain in top.values() if chain["passing"]}
    for inst in copies:
        for bit in engine:
            if (inst.getName(), f"scan_in[{bit}]") not in passed:
                raise SystemExit(f"{inst.getName()} chain {bit} is not reached from a top scan_in port")

    def short(path):
        return os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))

    distances = []
    design_distance = 0.0
    design_wire = 0.0
    for label, block, count in (("engine (one of eight)", engine_block, len(copies)), ("top", top_block, 1)):
        distance = level_distance(block)
        wire, kind = signal_wirelength(block)
        distances.append((label, distance, wire, kind))
        design_distance += count * distance
        design_wire += count * wire
    distances.append((f"design ({len(copies)} engines and the top)", design_distance, design_wire,
                      "/".join(sorted({item[3] for item in distances}))))
    write_table(arguments.output, arguments.run, short(arguments.engine), short(arguments.top),
                engine, top, top_block, distances)
    lengths = []
    for chain in top.values():
        if chain["passing"]:
            bit = int(re.search(r"\[(\d+)\]", chain["passing"][1]).group(1))
            lengths.append(engine[bit]["cells"])
        else:
            lengths.append(chain["cells"])
    latch_count = sum(len(chain["latches"]) for chain in top.values()) + \
        len(copies) * sum(len(chain["latches"]) for chain in engine.values())
    print(f"scan table: {len(top)} chains of {min(lengths)}..{max(lengths)} cells, {sum(lengths)} cells, "
          f"{latch_count} lockup latches, written to {arguments.output}")


if __name__ == "__main__":
    main()
    sys.exit(0)
