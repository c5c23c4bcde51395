#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TAP_DISTANCE = 25.0
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 4.0
MAX_CHANNEL = 12.0
LANE_CHANNEL = 28.0

ENGINE_EAST = ("quad_", "drain_", "ring_", "bist_", "scan_", "test_mode", "clk", "rst_n")
TOP_WEST = ("rast_", "ring_", "tck", "trst_n", "tap_", "scan_", "test_mode", "clk", "rst_n")


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text)]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    components = [(name, master, float(x) / units, float(y) / units, orientation)
                  for name, master, x, y, orientation in
                  re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section)]
    pins = {}
    pin_section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in pin_section.group(1).split("\n    - ") if pin_section else []:
        name = re.match(r"\s*-?\s*(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
    blockages = [tuple(float(value) / units for value in box)
                 for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(1))) if special else set()
    return units, die, rows, components, pins, blockages, special_layers


def flow_setting(pattern, script="common.tcl"):
    text = (Path(__file__).resolve().parent.parent / "flow" / script).read_text()
    found = re.search(pattern, text)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
    parser.add_argument("--level", choices=["engine", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, blocks = read_lef(arguments.lef)
    units, die, rows, components, pins, blockages, special_layers = read_def(arguments.def_file)
    errors = []
    notes = []

    # OUTLINE AND ROWS
    missing = sorted({master for _, master, *_ in components} - set(sizes))
    if missing:
        errors.append(f"no LEF size for {', '.join(missing[:5])}")
    macros = [component for component in components if component[1] in blocks]
    cells = [component for component in components if component[1] not in blocks and component[1] in sizes]
    # Rows are cut around macros, so the core spans rows and macros together.
    boxes = [(x, y, x + count * step, y + 0.27) for x, y, count, step in rows]
    boxes += [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y, _ in macros]
    core_x0 = min(box[0] for box in boxes)
    core_y0 = min(box[1] for box in boxes)
    core_x1 = max(box[2] for box in boxes)
    core_y1 = max(box[3] for box in boxes)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in macros)
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells)

    # UTILIZATION
    max_layer = "M6" if arguments.level == "engine" else "M7"
    if arguments.level == "engine":
        # The target is the routed engine's, and the flow sizes the outline
        # for the cells that the tree, hold and repair add after placement.
        utilization = 100.0 * (cell_area + macro_area) / core_area
        growth = flow_setting(r"set routed_growth ([\d.]+)", "floorplan.tcl")
        if growth is None:
            errors.append("flow sets no routed_growth")
        else:
            expected = 100.0 * (float(growth) * cell_area + macro_area) / core_area
            notes.append(f"utilization {utilization:.1f}% placed, {expected:.1f}% routed at the flow's growth of "
                         f"{growth}, of {core_area:.0f} um2")
            if abs(expected - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
                errors.append(f"utilization {expected:.1f}% expected once routed is off {TARGET_UTILIZATION}% "
                              f"by more than {UTILIZATION_TOLERANCE}")
        setting = flow_setting(r"set target_utilization ([\d.]+)")
        if setting is None or abs(float(setting) * 100 - TARGET_UTILIZATION) > 1e-6:
            errors.append(f"flow target utilization is {setting}, not {TARGET_UTILIZATION / 100}")

    # ROUTING LAYERS
    setting = flow_setting(r'if \{\$design eq "dve_engine"\} \{\s*set max_routing_layer (M\d)') if arguments.level == "engine" \
        else flow_setting(r"\} else \{\s*set max_routing_layer (M\d)")
    if setting != max_layer:
        errors.append(f"flow routes the {arguments.level} to {setting}, not {max_layer}")
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if LAYERS.index(layer) > LAYERS.index(max_layer):
            errors.append(f"pin {name} on {layer}, above {max_layer}")
    supply_top = "M6" if arguments.level == "engine" else "M9"
    for layer in special_layers:
        if LAYERS.index(layer) > LAYERS.index(supply_top):
            errors.append(f"supply wiring on {layer}, above {supply_top}")

    # KEEP-OUTS
    for name, master, x, y, orientation in macros:
        width, height = sizes[master]
        covered = any(bx0 <= x - 1.0 + 1e-6 and by0 <= y - 1.0 + 1e-6 and bx1 >= x + width + 1.0 - 1e-6 and by1 >= y + height + 1.0 - 1e-6
                      for bx0, by0, bx1, by1 in blockages)
        if not covered:
            errors.append(f"macro {name} has no placement blockage reaching 1 um around it")
    for name, master, x, y, orientation in cells:
        width, height = sizes[master]
        for bx0, by0, bx1, by1 in blockages:
            if x < bx1 - 1e-6 and bx0 < x + width - 1e-6 and y < by1 - 1e-6 and by0 < y + height - 1e-6:
                errors.append(f"cell {name} lies in a keep-out")
                break

    # TAP CELLS
    taps = defaultdict(list)
    for name, master, x, y, orientation in cells:
        if master.startswith("TAPCELL"):
            taps[round(y, 3)].append(x)
    if not taps:
        errors.append("no tap cells")
    far_cells = 0
    for name, master, x, y, orientation in cells:
        if master.startswith("TAPCELL"):
            continue
        centre = x + sizes[master][0] / 2
        near_rows = [row_y for row_y in taps if abs(row_y - y) < 0.6]
        if not any(abs(tap_x - centre) <= TAP_DISTANCE for row_y in near_rows for tap_x in taps[row_y]):
            far_cells += 1
    if far_cells:
        errors.append(f"{far_cells} cells lie over {TAP_DISTANCE} um from a tap")
    notes.append(f"{sum(len(xs) for xs in taps.values())} tap cells")

    # LEVEL FLOORPLAN
    if arguments.level == "engine":
        check_engine(die, macros, sizes, pins, errors, notes)
    else:
        check_top(die, macros, sizes, pins, errors, notes)

    for note in notes:
        print(f"note: {note}")
    for error in errors[:40]:
        print(f"FAIL: {error}")
    if errors:
        print(f"{arguments.def_file}: {len(errors)} floorplan faults")
        sys.exit(1)
    print(f"{arguments.def_file}: floorplan holds")


def edge_of(die, x, y):
    if abs(x - die[0]) < 1.0:
        return "west"
    if abs(x - die[2]) < 1.0:
        return "east"
    if abs(y - die[1]) < 1.0:
        return "south"
    if abs(y - die[3]) < 1.0:
        return "north"
    return "inside"


def check_bus(die, pins, in_prefix, out_prefix, errors):
    inputs = {name[len(in_prefix):]: pin for name, pin in pins.items() if name.startswith(in_prefix)}
    if not inputs:
        errors.append(f"no {in_prefix} pins")
    for suffix, (layer, x, y) in inputs.items():
        output = pins.get(out_prefix + suffix)
        if edge_of(die, x, y) != "north" or layer != "M5":
            errors.append(f"{in_prefix}{suffix} is not on the north edge on M5")
        if output is None:
            errors.append(f"{out_prefix}{suffix} is missing")
            continue
        if edge_of(die, output[1], output[2]) != "south" or output[0] != "M5":
            errors.append(f"{out_prefix}{suffix} is not on the south edge on M5")
        if abs(output[1] - x) > 0.001:
            errors.append(f"{in_prefix}{suffix} and {out_prefix}{suffix} stand at different x")


def check_engine(die, macros, sizes, pins, errors, notes):
    # PINS
    for name, (layer, x, y) in pins.items():
        if name.startswith(ENGINE_EAST) and edge_of(die, x, y) != "east":
            errors.append(f"pin {name} is on the {edge_of(die, x, y)} edge, not the spine edge")
    check_bus(die, pins, "l2_in_", "l2_out_", errors)

    # MACROS
    banks = defaultdict(list)
    for name, master, x, y, orientation in macros:
        bank = re.search(r"u_bank(\d)", name)
        if not bank:
            errors.append(f"macro {name} is in no bank")
            continue
        banks[int(bank.group(1))].append((name, x, y, orientation, sizes[master][0]))
    if sorted(banks) != [0, 1] or any(len(members) != 4 for members in banks.values()):
        errors.append("expected two banks of four macros")
        return
    for name, x, y, orientation, width in banks[0]:
        if orientation != "FN":
            errors.append(f"bank 0 macro {name} is {orientation}, not MY (pins east)")
        if x - die[0] > 2.0:
            errors.append(f"bank 0 macro {name} stands {x - die[0]:.2f} um from the west edge")
    for name, x, y, orientation, width in banks[1]:
        if orientation != "N":
            errors.append(f"bank 1 macro {name} is {orientation}, not R0 (pins west)")
    bank0_east = max(x + width for _, x, _, _, width in banks[0])
    bank1_west = min(x for _, x, _, _, _ in banks[1])
    if abs(bank1_west - bank0_east - LANE_CHANNEL) > 3.0:
        errors.append(f"lane channel is {bank1_west - bank0_east:.2f} um, not about {LANE_CHANNEL}")
    notes.append(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, lane channel {bank1_west - bank0_east:.2f} um")


def check_top(die, macros, sizes, pins, errors, notes):
    # PINS
    for name, (layer, x, y) in pins.items():
        edge = edge_of(die, x, y)
        if name.startswith(TOP_WEST) and edge != "west":
            errors.append(f"pin {name} is on the {edge} edge, not west")
        if name.startswith("shd_") and edge != "east":
            errors.append(f"pin {name} is on the {edge} edge, not east")
    check_bus(die, pins, "l2w_in_", "l2w_out_", errors)
    check_bus(die, pins, "l2e_in_", "l2e_out_", errors)

    # ENGINES
    columns = defaultdict(list)
    for name, master, x, y, orientation in macros:
        side = re.match(r"u_engine_([we])\d", name)
        if not side:
            errors.append(f"block {name} is not an engine")
            continue
        columns[side.group(1)].append((y, x, orientation, name, sizes[master][1]))
        wanted = "N" if side.group(1) == "w" else "FN"
        if orientation != wanted:
            errors.append(f"engine {name} is {orientation}, not {wanted}")
    for side, members in columns.items():
        members.sort()
        if len({x for _, x, *_ in members}) != 1:
            errors.append(f"{side} column engines do not line up")
        for lower, upper in zip(members, members[1:]):
            channel = upper[0] - (lower[0] + lower[4])
            if channel > MAX_CHANNEL or channel < 0:
                errors.append(f"channel between {lower[3]} and {upper[3]} is {channel:.2f} um")
    notes.append(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


if __name__ == "__main__":
    main()
