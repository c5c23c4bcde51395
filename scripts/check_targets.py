#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ENGINES = ["u_engine_w0", "u_engine_w1", "u_engine_w2", "u_engine_w3",
           "u_engine_e0", "u_engine_e1", "u_engine_e2", "u_engine_e3"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEF = "fakeregfile_128x64.lef"
SITE = "asap7sc7p5t"

SLVT_MAX = 32.0
UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"dve_engine": 6, "dve": 7}
CHAIN_SPREAD_MAX = 5.0
SCAN_SHARE_MAX = 3.0
SCAN_TIMEOUT_S = 3600

# IR drop is 3% per rail at 1.25 times peak power. Sign-off measures each
# level at the workload's power, and a static drop scales with the current.
IR_LIMIT_PCT = 3.0
IR_SCALE = 1.25
IR_SHARE_PCT = {"dve_engine": 0.4, "dve": 2.0}
RAILS = ["VDD", "VSS"]


class Unmeasured(Exception):
    pass


# LEF
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise Unmeasured(f"missing {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_site_size(path):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"SITE\s+" + SITE + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise Unmeasured(f"no site {SITE} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_lef_vias(path):
    vias = {}
    with open(path) as lef:
        text = lef.read()
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
        vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(0)))
    return vias


# DEF
def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Unmeasured(f"missing {path}")
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text)
        self.dbu = float(units.group(1)) if units else 1000.0
        self.design = re.search(r"^DESIGN\s+(\S+)", self.text, re.M).group(1)
        self.components = []
        for statement in section(self.text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                              statement, re.S)
            if match:
                place = None
                if match.group(3) is not None:
                    place = (int(match.group(3)) / self.dbu, int(match.group(4)) / self.dbu, match.group(5))
                self.components.append((match.group(1), match.group(2), place))

    # Rows stop at the macro columns, so the core is the box around rows and macros.
    def core_box(self, site_height, sizes, blocks):
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          self.text, re.M)
        if not rows:
            raise Unmeasured(f"no rows in {self.design}")
        left = min(int(row[0]) for row in rows) / self.dbu
        bottom = min(int(row[1]) for row in rows) / self.dbu
        right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / self.dbu
        top = max(int(row[1]) for row in rows) / self.dbu + site_height
        for _, master, place in self.components:
            if master in blocks and place is not None:
                width, height = sizes[master]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left = min(left, place[0])
                bottom = min(bottom, place[1])
                right = max(right, place[0] + width)
                top = max(top, place[1] + height)
        return left, bottom, right, top

    def wire_layers(self):
        nets = section(self.text, "NETS")
        layers = set(re.findall(r"(?:\+\s*ROUTED|\bNEW)\s+(\S+)", nets))
        vias = set()
        for segment in re.findall(r"(?:\+\s*ROUTED|\bNEW)\s+\S+([^+;]*?)(?=\bNEW\b|\+|;|$)", nets, re.S):
            for token in re.findall(r"\)\s*([A-Za-z_]\w*)", segment):
                if token not in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                    vias.add(token)
        # Supply pins are not signal wires: a level's grid pins stand on its
        # power layers.
        pins = set()
        for statement in section(self.text, "PINS").split(";"):
            if re.search(r"\+\s*USE\s+(?:POWER|GROUND)\b", statement):
                continue
            pins |= set(re.findall(r"\+\s*LAYER\s+(\S+)", statement))
        return layers, vias, pins

    def via_layers(self):
        vias = {}
        for statement in section(self.text, "VIAS").split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if match:
                layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
                cut = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
                if cut:
                    layers |= set(cut.groups())
                vias[match.group(1)] = layers
        return vias


def metal_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    if not match:
        raise Unmeasured(f"unknown layer {layer}")
    return int(match.group(1))


# SCAN
def scan_summary(command, pattern):
    """Run check_scan.py in openroad and match its summary line."""
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan.py")] + command,
                                capture_output=True, text=True, timeout=SCAN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"check_scan.py {command[0]} timed out after {SCAN_TIMEOUT_S} s")
    for line in result.stdout.splitlines():
        if line.startswith(("chain ", "dve")):
            print(f"  {line}")
        match = re.search(pattern, line)
        if match:
            return match
    last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
    raise Unmeasured(f"check_scan.py {command[0]} exited with {result.returncode}: {last[0]}")


# IR DROP
def ir_drop(folder, rail):
    """Worst static drop of one rail in volts, the rail's voltage and the power fed, from sign-off's IR log."""
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        raise Unmeasured(f"missing {path}")
    with open(path) as log:
        text = log.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    drop = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    if not (supply and drop and power) or "SCRIPT FINISHED" not in text:
        raise Unmeasured(f"no finished IR report in {path}")
    return float(drop.group(1)), float(supply.group(1)), 1000.0 * float(power.group(1))


# TARGETS
def slvt_share(design_def, blocks):
    cells = 0
    slvt = 0
    for _, master, _ in design_def.components:
        if master.startswith("FILLER") or master.startswith("TAPCELL") or master in blocks:
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise Unmeasured(f"no standard cells in {design_def.design}")
    return cells, slvt


def utilization(design_def, sizes, blocks, site_height):
    left, bottom, right, top = design_def.core_box(site_height, sizes, blocks)
    area = 0.0
    for _, master, _ in design_def.components:
        if master.startswith("FILLER"):
            continue
        if master not in sizes:
            raise Unmeasured(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / ((right - left) * (top - bottom))


def engine_boxes(top_def, engine_size):
    boxes = {}
    for name, master, place in top_def.components:
        if name in ENGINES:
            if place is None:
                raise Unmeasured(f"{name} is not placed")
            x, y, orientation = place
            width, height = engine_size
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    missing = [name for name in ENGINES if name not in boxes]
    if missing:
        raise Unmeasured(f"engines missing from the top: {' '.join(missing)}")
    return boxes


def channels(boxes):
    # Engines that share an x range stand in one column; gaps between
    # neighbours there are the channels, and the gap between columns is the spine.
    gaps = []
    names = sorted(boxes, key=lambda name: boxes[name][1])
    for index, lower in enumerate(names):
        above = [name for name in names[index + 1:]
                 if boxes[name][0] < boxes[lower][2] and boxes[lower][0] < boxes[name][2]]
        if above:
            upper = min(above, key=lambda name: boxes[name][1])
            gaps.append((lower, upper, boxes[upper][1] - boxes[lower][3]))
    spines = []
    for first in boxes:
        for second in boxes:
            overlap = boxes[first][1] < boxes[second][3] and boxes[second][1] < boxes[first][3]
            if overlap and boxes[first][2] <= boxes[second][0]:
                spines.append(boxes[second][0] - boxes[first][2])
    return gaps, spines


def layer_check(design_def, tech_vias, limit):
    layers, vias, pins = design_def.wire_layers()
    if not layers:
        return None
    via_table = dict(tech_vias)
    via_table.update(design_def.via_layers())
    used = set(layers) | set(pins)
    for via in vias:
        if via not in via_table:
            raise Unmeasured(f"unknown via {via} in {design_def.design}")
        used |= via_table[via]
    highest = max(metal_number(layer) for layer in used if layer.startswith("M"))
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="3_place", help="DEF name in each level's folder, such as 3_place or 6_final")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--require-routed", action="store_true", help="fail when the DEFs carry no routing")
    parser.add_argument("--signoff", default=None,
                        help="folder of the sign-off runs' --out folders, one for each level (default BUILD/signoff)")
    parser.add_argument("--only", nargs="+", help="judge only these targets")
    arguments = parser.parse_args()

    lef_dir = os.path.join(arguments.platform, "lef")
    engine_lef = os.path.join(arguments.build, "dve_engine", "dve_engine.lef")
    paths = {"dve_engine": os.path.join(arguments.build, "dve_engine", arguments.stage + ".def"),
             "dve": os.path.join(arguments.build, "dve", arguments.stage + ".def")}
    results = []

    def judge(name, action):
        try:
            for line in action():
                results.append(line[0])
                print(line[1])
        except (Unmeasured, OSError, ValueError, AttributeError, ZeroDivisionError) as error:
            results.append(False)
            print(f"FAIL {name}: cannot measure ({error})")

    loaded = {}

    def load(level):
        if level not in loaded:
            loaded[level] = Def(paths[level])
        return loaded[level]

    def libraries():
        return read_lef_sizes([os.path.join(lef_dir, name) for name in CELL_LEFS + [MACRO_LEF]] + [engine_lef])

    # SLVT SHARE
    def slvt():
        _, blocks = libraries()
        lines = []
        counts = {}
        for level in ("dve_engine", "dve"):
            try:
                cells, count = slvt_share(load(level), blocks)
            except Unmeasured as error:
                lines.append((False, f"FAIL slvt_share {level}: cannot measure ({error})"))
                continue
            counts[level] = (cells, count)
            share = 100.0 * count / cells
            verdict = share <= SLVT_MAX
            lines.append((verdict, f"{'PASS' if verdict else 'FAIL'} slvt_share {level}: {share:.1f}% "
                                   f"({count} of {cells} cells) limit <= {SLVT_MAX:.0f}%"))
        if len(counts) == 2:
            total_cells = 8 * counts["dve_engine"][0] + counts["dve"][0]
            total_slvt = 8 * counts["dve_engine"][1] + counts["dve"][1]
            share = 100.0 * total_slvt / total_cells
            verdict = share <= SLVT_MAX
            lines.append((verdict, f"{'PASS' if verdict else 'FAIL'} slvt_share chip: {share:.1f}% "
                                   f"({total_slvt} of {total_cells} cells, eight engines) limit <= {SLVT_MAX:.0f}%"))
        return lines

    # ENGINE UTILIZATION
    def engine_utilization():
        sizes, blocks = libraries()
        _, site_height = read_site_size(os.path.join(lef_dir, CELL_LEFS[1]))
        value = utilization(load("dve_engine"), sizes, blocks, site_height)
        # The target is the routed engine's. The tree, hold and repair
        # buffers come after placement, and the outline is sized for them.
        if not (arguments.require_routed or arguments.stage.startswith(("5_", "6_"))):
            print(f"NOT JUDGED utilization dve_engine: {value:.1f}% on {arguments.stage}, "
                  f"the {UTILIZATION_TARGET:.0f}% target is judged on the routed engine")
            return []
        verdict = abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
        return [(verdict, f"{'PASS' if verdict else 'FAIL'} utilization dve_engine: {value:.1f}% "
                          f"limit {UTILIZATION_TARGET:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points")]

    # CHANNELS
    def channel_widths():
        sizes, _ = libraries()
        if "dve_engine" not in sizes:
            raise Unmeasured(f"no dve_engine size in {engine_lef}")
        gaps, spines = channels(engine_boxes(load("dve"), sizes["dve_engine"]))
        if not gaps:
            raise Unmeasured("no engines stacked in a column")
        widest = max(gaps, key=lambda gap: gap[2])
        narrowest = min(gap[2] for gap in gaps)
        verdict = widest[2] <= CHANNEL_MAX_UM and narrowest >= 0.0
        listing = " ".join(f"{lower[9:]}/{upper[9:]}={width:.3f}" for lower, upper, width in gaps)
        lines = [(verdict, f"{'PASS' if verdict else 'FAIL'} channels dve: widest {widest[2]:.3f} um "
                           f"({listing}) limit <= {CHANNEL_MAX_UM:.0f} um")]
        if spines:
            print(f"INFO spine between the columns: {min(spines):.3f} um (not a channel)")
        return lines

    # ROUTING LAYERS
    def routing_layers():
        tech_vias = read_lef_vias(os.path.join(lef_dir, TECH_LEF))
        lines = []
        for level in ("dve_engine", "dve"):
            try:
                highest = layer_check(load(level), tech_vias, TOP_LAYER[level])
            except Unmeasured as error:
                lines.append((False, f"FAIL routing_layers {level}: cannot measure ({error})"))
                continue
            limit = TOP_LAYER[level]
            if highest is None:
                if arguments.require_routed or arguments.stage.startswith(("5_", "6_")):
                    lines.append((False, f"FAIL routing_layers {level}: cannot measure (no routing in {paths[level]})"))
                else:
                    print(f"NOT JUDGED routing_layers {level}: {paths[level]} has no routing")
                continue
            verdict = highest <= limit
            lines.append((verdict, f"{'PASS' if verdict else 'FAIL'} routing_layers {level}: signal wires "
                                   f"up to M{highest} limit M1-M{limit}"))
        return lines

    # SCAN CHAINS
    # Both come from check_scan.py on the levels' databases, the engine counted
    # eight times. Without a top database the engine is measured alone, and
    # the target stays failed.
    def scan_databases():
        engine = os.path.join(arguments.build, "dve_engine", arguments.stage + ".odb")
        top = os.path.join(arguments.build, "dve", arguments.stage + ".odb")
        if not os.path.isfile(engine):
            raise Unmeasured(f"missing {engine}")
        if not os.path.isfile(top):
            print(f"INFO missing {top}, engine measured alone")
            return ["--engine", engine], False
        return ["--engine", engine, "--top", top], True

    def chain_balance():
        databases, whole = scan_databases()
        match = scan_summary(["balance"] + databases,
                             r"^(\d+) chains, (\d+) cells, length (\d+)\.\.(\d+), spread ([\d.]+)% .* (pass|FAIL)$")
        spread = float(match.group(5))
        verdict = whole and match.group(6) == "pass" and spread <= CHAIN_SPREAD_MAX
        return [(verdict, f"{'PASS' if verdict else 'FAIL'} chain_balance{'' if whole else ' (engine alone)'}: "
                          f"{match.group(1)} chains of {match.group(3)}..{match.group(4)} cells, spread {spread:.2f}% "
                          f"of the longest limit <= {CHAIN_SPREAD_MAX:.0f}%")]

    def scan_wirelength():
        databases, whole = scan_databases()
        match = scan_summary(["distance"] + databases,
                             r"^design: scan distance (\d+) um, (\S+) signal wirelength (\d+) um, ([\d.]+)% .* (pass|FAIL)$")
        if match.group(2) != "routed" and (arguments.require_routed or arguments.stage.startswith(("5_", "6_"))):
            raise Unmeasured(f"signal wirelength of {arguments.stage} is {match.group(2)}, not routed")
        share = float(match.group(4))
        verdict = whole and match.group(5) == "pass" and share <= SCAN_SHARE_MAX
        return [(verdict, f"{'PASS' if verdict else 'FAIL'} scan_wirelength{'' if whole else ' (engine alone)'}: "
                          f"{match.group(1)} um between consecutive scan cells, {share:.2f}% of {match.group(3)} um "
                          f"{match.group(2)} signal wire limit <= {SCAN_SHARE_MAX:.0f}%")]

    # IR SPLIT
    def ir_split():
        folder = arguments.signoff or os.path.join(arguments.build, "signoff")
        lines = []
        for rail in RAILS:
            drops = {}
            for level in ("dve_engine", "dve"):
                # The ground's drop counts against the supply's voltage.
                try:
                    volts, _, power = ir_drop(os.path.join(folder, level), rail)
                    _, supply, _ = ir_drop(os.path.join(folder, level), RAILS[0])
                    if supply <= 0.0:
                        raise Unmeasured(f"supply of {RAILS[0]} is {supply} V")
                except Unmeasured as error:
                    lines.append((False, f"FAIL ir_share {level} {rail}: cannot measure ({error})"))
                    continue
                drop = 100.0 * volts / supply
                drops[level] = drop
                scaled = IR_SCALE * drop
                limit = IR_SCALE * IR_SHARE_PCT[level]
                verdict = scaled <= limit
                lines.append((verdict, f"{'PASS' if verdict else 'FAIL'} ir_share {level} {rail}: {1000 * volts:.2f} mV, "
                                       f"{drop:.3f}% at {power:.1f} mW, {scaled:.3f}% at {IR_SCALE} times "
                                       f"limit <= {limit:.2f}%"))
            if len(drops) < 2:
                lines.append((False, f"FAIL ir_split {rail}: cannot measure (both levels are needed)"))
                continue
            total = IR_SCALE * sum(drops.values())
            verdict = total <= IR_LIMIT_PCT
            lines.append((verdict, f"{'PASS' if verdict else 'FAIL'} ir_split {rail}: engine and top together "
                                   f"{total:.3f}% at {IR_SCALE} times peak power limit <= {IR_LIMIT_PCT:.0f}%"))
        return lines

    judges = [("slvt_share", slvt), ("utilization", engine_utilization), ("channels", channel_widths),
              ("routing_layers", routing_layers)]
    if arguments.stage not in ("2_1_floorplan", "2_2_pdn", "3_place"):
        judges += [("chain_balance", chain_balance), ("scan_wirelength", scan_wirelength)]
    if arguments.stage == "6_final":
        judges.append(("ir_split", ir_split))
    for name, action in judges:
        if arguments.only is None or name in arguments.only:
            judge(name, action)
    unknown = set(arguments.only or []) - {name for name, _ in judges}
    if unknown:
        print(f"FAIL targets: nothing judges {' '.join(sorted(unknown))} on {arguments.stage}")
        results.append(False)
    if not results:
        print(f"FAIL targets: nothing judged on {arguments.stage}")
        results.append(False)

    if all(results):
        print(f"PASS targets on {arguments.stage}")
        return 0
    print(f"FAIL targets on {arguments.stage}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
