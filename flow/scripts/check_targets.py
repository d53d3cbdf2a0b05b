#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Settings

def read_settings(path, values):
    with open(path) as stream:
        lines = stream.read().split("\n")
    number = 0
    while number < len(lines):
        start = number + 1
        line = lines[number]
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number]
            number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", text)
        if match:
            name, operator, value = match.groups()
            value = expand(value.strip(), values)
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = f"{values[name]} {value}".strip()
            values[name] = value
            continue
        if re.fullmatch(r"export(\s+[A-Za-z_][A-Za-z0-9_]*)+", text):
            continue
        raise InputError(f"{path}:{start}: line not understood: {text}")
    return values


def expand(value, values):
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lambda match: values.get(match.group(1), match.group(0)), value)


def setting(values, name, path):
    if name not in values:
        raise InputError(f"{path}: no setting {name}")
    if "$" in values[name]:
        raise InputError(f"{path}: {name} = {values[name]} is not a plain value")
    return values[name]


# Libraries

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1(?=\s|$)", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in rect) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split(),
                "pins": pins,
            }
    return masters, sites


def read_liberty(paths):
    flops = set()
    scan = set()
    gates = set()
    for path in paths:
        cell = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    gates.add(cell)
                if re.match(r"\s*pin\s*\(\s*\"?SCE\"?\s*\)", line):
                    scan.add(cell)
    return flops, flops & scan, gates & scan


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "order", "instance"]:
        raise InputError(f"{path}: no header chain, order, instance")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                or int(fields[1]) != len(chains[int(fields[0])]):
            raise InputError(f"{path}:{number}: line not understood: {line}")
        chains[int(fields[0])].append(fields[2])
    return chains


# DEF

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS",
                    "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                     "GCELLGRID"}


def statements(path):
    with open(path) as stream:
        words = []
        for number, line in enumerate(stream, 1):
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    yield number, words
                    words = []
                else:
                    words.append(word)
            if words and words[0] == "END":
                yield number, words
                words = []
    if words:
        raise InputError(f"{path}: ends inside a statement: {' '.join(words[:6])}")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return int(float(words[at + 1])), int(float(words[at + 2]))


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "die": None, "dbu": None}
    section = None
    for number, words in statements(path):
        try:
            keyword = words[0] if words else ""
            if section in SKIPPED_SECTIONS:
                if words[:2] == ["END", section]:
                    section = None
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    section = None
                elif section == "COMPONENTS":
                    read_component(design, words)
                elif section == "PINS":
                    read_pin(design, words)
                elif section == "NETS":
                    read_net(design, words)
                elif section == "BLOCKAGES":
                    read_blockage(design, words)
                continue
            if keyword in SKIPPED_SECTIONS or keyword in {"COMPONENTS", "PINS", "NETS", "BLOCKAGES"}:
                section = keyword
            elif keyword in HEADER_STATEMENTS:
                pass
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA" and len(words) == 9:
                design["die"] = point(words, 1) + point(words, 5)
            elif keyword == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words == ["END", "DESIGN"]:
                break
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: statement not understood: {' '.join(words[:8])}")
    if design["die"] is None or design["dbu"] is None:
        raise InputError(f"{path}: no DIEAREA or UNITS")
    return design


def read_component(design, words):
    if words[0] != "-":
        raise ValueError
    component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None, "halo": None}
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise ValueError
        keyword = words[at + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            component["status"] = keyword
            component["location"] = point(words, at + 2)
            component["orient"] = words[at + 6]
            at += 7
        elif keyword == "UNPLACED":
            at += 2
        elif keyword == "HALO":
            at += 2
            if words[at] == "SOFT":
                at += 1
            component["halo"] = tuple(int(value) for value in words[at:at + 4])
            at += 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            at += 3
        else:
            raise ValueError
    design["components"][words[1]] = component


def read_pin(design, words):
    if words[0] != "-":
        raise ValueError
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None, "location": None,
           "status": "UNPLACED"}
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise ValueError
        keyword = words[at + 1]
        if keyword == "NET":
            pin["net"] = words[at + 2]
            at += 3
        elif keyword == "DIRECTION":
            pin["direction"] = words[at + 2]
            at += 3
        elif keyword == "USE":
            pin["use"] = words[at + 2]
            at += 3
        elif keyword == "SPECIAL":
            at += 2
        elif keyword == "PORT":
            at += 2
        elif keyword == "LAYER":
            pin["layer"] = words[at + 2]
            at += 3
            if words[at] == "MASK":
                at += 2
            pin["rect"] = point(words, at) + point(words, at + 4)
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            pin["status"] = keyword
            pin["location"] = point(words, at + 2)
            at += 7
        else:
            raise ValueError
    design["pins"][words[1]] = pin


def read_net(design, words):
    if words[0] != "-":
        raise ValueError
    terminals = []
    at = 2
    while at < len(words) and words[at] == "(":
        if words[at + 3] != ")":
            raise ValueError
        terminals.append((words[at + 1], words[at + 2]))
        at += 4
    if at < len(words) and words[at] != "+":
        raise ValueError
    design["nets"][words[1]] = terminals


def read_blockage(design, words):
    if words[:2] != ["-", "PLACEMENT"]:
        if words[:2] == ["-", "LAYER"]:
            return
        raise ValueError
    hard = True
    at = 2
    while words[at] == "+":
        if words[at + 1] == "SOFT":
            hard = False
            at += 2
        elif words[at + 1] == "PARTIAL":
            hard = False
            at += 3
        elif words[at + 1] == "COMPONENT":
            at += 3
        elif words[at + 1] == "PUSHDOWN":
            at += 2
        else:
            raise ValueError
    while at < len(words):
        if words[at] != "RECT":
            raise ValueError
        design["blockages"].append((point(words, at + 1) + point(words, at + 5), hard))
        at += 9


# Geometry

def box_of(component, master, dbu):
    x, y = component["location"]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, master):
    # Find which edge of the placed macro its signal pins lie on
    rects = [rect for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not rects:
        return None
    centre_x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects) - master["width"] / 2
    centre_y = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects) - master["height"] / 2
    x, y = ORIENT[component["orient"]](centre_x, centre_y)
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def core_of(design, sites):
    boxes = []
    for name, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if name not in sites:
            raise InputError(f"site {name} of the rows is in no LEF")
        width = round(sites[name][0] * design["dbu"])
        height = round(sites[name][1] * design["dbu"])
        boxes.append((x, y, x + max(step_x * (count_x - 1), 0) + width, y + max(step_y * (count_y - 1), 0) + height))
    if not boxes:
        raise InputError("the DEF has no rows")
    return boxes, (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def free_rows_inside(region, rows, keepouts):
    # Return row stretches inside region that no keep-out covers
    stretches = []
    for row in rows:
        if row[1] >= region[3] or row[3] <= region[1]:
            continue
        spans = [(max(row[0], region[0]), min(row[2], region[2]))]
        for box in keepouts:
            if box[1] >= row[3] or box[3] <= row[1]:
                continue
            spans = [piece for low, high in spans
                     for piece in ((low, min(high, box[0])), (max(low, box[2]), high)) if piece[1] > piece[0]]
        stretches.extend((low, row[1], high, row[3]) for low, high in spans if high > low)
    return stretches


# Connectivity

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.drivers = defaultdict(list)
        for net, terminals in design["nets"].items():
            for component, pin in terminals:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        raise InputError(f"net {net} names the unknown port {pin}")
                    continue
                if component not in design["components"]:
                    raise InputError(f"net {net} names the unknown component {component}")
                master = masters[design["components"][component]["master"]]
                if pin not in master["pins"]:
                    raise InputError(f"net {net} names the unknown pin {component}/{pin}")
                if master["pins"][pin]["direction"] == "OUTPUT":
                    self.drivers[net].append((component, pin))

    def inputs_of(self, component):
        master = self.masters[self.design["components"][component]["master"]]
        return [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def passes(self, component):
        master = self.masters[self.design["components"][component]["master"]]
        signals = [data for data in master["pins"].values() if data["use"] == "SIGNAL"]
        return (len(signals) == 2 and sorted(data["direction"] for data in signals) == ["INPUT", "OUTPUT"])

    def source(self, net):
        # Follow a net back through buffers, inverters and delay cells
        inversions = 0
        for _ in range(256):
            ports = [pin for component, pin in self.design["nets"][net] if component == "PIN"
                     and self.design["pins"][pin]["direction"] != "OUTPUT"]
            if ports:
                return ("port", ports[0], inversions)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("none", None, inversions)
            component, pin = drivers[0]
            if not self.passes(component):
                return ("cell", (component, pin), inversions)
            master = self.design["components"][component]["master"]
            if "inv" in master:
                inversions += 1
            net = self.net_of.get((component, self.inputs_of(component)[0]))
            if net is None:
                return ("none", None, inversions)
        raise InputError(f"buffer loop behind net {net}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings (make syntax); a later file overrides an earlier one")
    parser.add_argument("--utilization-target", type=float, default=48,
                        help="starting utilization in percent, within 1 point")
    parser.add_argument("--aspect-target", type=float, default=1.3, help="height over width, within 2%%")
    parser.add_argument("--die-max", type=float, help="largest die area in um2")
    parser.add_argument("--chains", required=True, help="chain list of the stitching step")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    results = Results()
    try:
        run_checks(args, results)
    except (InputError, OSError) as error:
        results.report("inputs", False, str(error))
    total = results.passed + results.failed
    if results.failed:
        print(f"check_targets: {results.failed} of {total} checks failed")
        return 1
    print(f"check_targets: all {total} checks passed")
    return 0


def run_checks(args, results):
    print(f"check_targets: settings {' '.join(args.settings)}", flush=True)
    settings = {}
    for path in args.settings:
        read_settings(path, settings)
    args.settings = args.settings[-1]
    masters, sites = read_lef(args.lef)
    flops, scan_flops, scan_gates = read_liberty(args.liberty)
    if not flops:
        raise InputError("no flip-flop in the Liberty files")
    print(f"check_targets: floorplan {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    print(f"check_targets: placed design {args.placed}", flush=True)
    placed = read_def(args.placed)
    for design in (floorplan, placed):
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise InputError(f"component {name} is a {component['master']}, which no LEF holds")
            if design is placed and component["location"] is None:
                raise InputError(f"component {name} is not placed")

    # Settings
    utilization_target = args.utilization_target
    aspect_target = args.aspect_target
    utilization_setting = float(setting(settings, "CORE_UTILIZATION", args.settings))
    results.report("utilization setting", utilization_setting == utilization_target,
                   f"CORE_UTILIZATION = {utilization_setting:g}, target {utilization_target:g}")
    aspect_setting = float(setting(settings, "CORE_ASPECT", args.settings))
    results.report("aspect setting", abs(aspect_setting - aspect_target) <= 0.02 * aspect_target,
                   f"CORE_ASPECT = {aspect_setting:g}, target {aspect_target} +/- 2%")
    layers = setting(settings, "ROUTING_LAYERS", args.settings)
    match = re.fullmatch(r"Metal(\d)-Metal(\d)", layers)
    results.report("routing layers", bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) == 5,
                   f"ROUTING_LAYERS = {layers}, signals on Metal1 to Metal5 with Metal5 on top")

    # Outline
    dbu = floorplan["dbu"]
    x0, y0, x1, y1 = floorplan["die"]
    aspect = (y1 - y0) / (x1 - x0)
    results.report("outline aspect", abs(aspect - aspect_target) <= 0.02 * aspect_target,
                   f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, height over width {aspect:.3f}, "
                   f"target {aspect_target} +/- 2%")
    if args.die_max is not None:
        die_area = (x1 - x0) * (y1 - y0) / dbu ** 2
        results.report("die area", die_area <= args.die_max,
                       f"die {die_area:,.0f} um2, at most {args.die_max:,.0f} um2")
    frozen = (float(setting(settings, "CORE_WIDTH", args.settings)),
              float(setting(settings, "CORE_HEIGHT", args.settings)))
    rows, core = core_of(floorplan, sites)
    core_size = ((core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu)
    results.report("outline frozen", all(abs(got - want) < 0.005 for got, want in zip(core_size, frozen)),
                   f"core {core_size[0]:.2f} x {core_size[1]:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
    results.report("outline kept", placed["die"] == floorplan["die"] and placed["dbu"] == dbu,
                   "placed die equals the floorplan die" if placed["die"] == floorplan["die"] else
                   f"placed die {placed['die']} differs from the floorplan die {floorplan['die']}")

    # Utilization at the floorplan
    rows, core = core_of(floorplan, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in floorplan["components"].values() if "SPACER" not in masters[c["master"]]["class"])
    utilization = 100 * used / core_area
    results.report("utilization", abs(utilization - utilization_target) <= 1,
                   f"cells and macros {used:.0f} um2 in a core of {core_area:.0f} um2, {utilization:.1f}%, "
                   f"target {utilization_target:g} +/- 1")

    # Macro keep-outs
    rows, core = core_of(placed, sites)
    macros = {name: c for name, c in placed["components"].items() if masters[c["master"]]["class"][0] == "BLOCK"}
    if not macros:
        raise InputError(f"{args.placed} holds no macro")
    keepouts = [box for box, hard in placed["blockages"] if hard]
    for name, component in macros.items():
        box = box_of(component, masters[component["master"]], dbu)
        keepouts.append(box)
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    keepout_um = 1.0
    margin = round(keepout_um * dbu)
    bare = []
    for name, component in sorted(macros.items()):
        box = box_of(component, masters[component["master"]], dbu)
        ring = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        if free_rows_inside(ring, rows, keepouts):
            bare.append(name)
    results.report("macro keep-outs", not bare,
                   f"every one of {len(macros)} macros is kept clear by at least {keepout_um:g} um" if not bare else
                   f"cells can be placed within {keepout_um:g} um of {', '.join(bare)}")

    # Macro orientation
    buffers = sorted((box_of(c, masters[c["master"]], dbu)[1], name) for name, c in macros.items()
                     if c["master"].startswith("RM_IHPSG13_2P_"))
    tables = [name for name, c in macros.items() if c["master"].startswith("RM_IHPSG13_1P_")]
    faults = []
    if not buffers or len(buffers) % 2:
        faults.append(f"{len(buffers)} two-port macros cannot be paired")
    for pair in range(len(buffers) // 2):
        lower, upper = buffers[2 * pair][1], buffers[2 * pair + 1][1]
        lower_box = box_of(macros[lower], masters[macros[lower]["master"]], dbu)
        upper_box = box_of(macros[upper], masters[macros[upper]["master"]], dbu)
        lower_side = pin_side(macros[lower], masters[macros[lower]["master"]])
        upper_side = pin_side(macros[upper], masters[macros[upper]["master"]])
        channel = (upper_box[1] - lower_box[3]) / dbu
        if lower_side != "north" or upper_side != "south":
            faults.append(f"{lower} pins {lower_side} and {upper} pins {upper_side}, not facing each other")
        elif channel <= 0 or upper_box[0] >= lower_box[2] or lower_box[0] >= upper_box[2]:
            faults.append(f"{lower} and {upper} share no channel")
        else:
            print(f"check_targets: pair {lower} and {upper} face a channel of {channel:.1f} um")
    # The table's pins face into the core: north when it stands against the south edge
    table_side = "north" if settings.get("TABLE_PLACE", "west") == "south" else "south"
    for name in tables:
        side = pin_side(macros[name], masters[macros[name]["master"]])
        if side != table_side:
            faults.append(f"{name} pins face {side}, not {table_side}")
    results.report("macro orientation", not faults,
                   f"{len(buffers) // 2} buffer pairs face their channels, {len(tables)} table pins face {table_side}"
                   if not faults else "; ".join(faults))

    # Macro spacing
    # The kit's SRAMs draw n-well 0.225 um past their outline, so two of them need the
    # kit's n-well spacing (rule NW.b, 0.62 um) and twice that overhang between outlines.
    spacing_um = 0.62 + 2 * 0.225
    named = sorted((name, box_of(c, masters[c["master"]], dbu)) for name, c in macros.items())
    close = []
    nearest = None
    for first in range(len(named)):
        for second in range(first + 1, len(named)):
            (name_a, a), (name_b, b) = named[first], named[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3]) / dbu
            nearest = gap if nearest is None else min(nearest, gap)
            if gap < spacing_um - 1e-6:
                close.append(f"{name_a} and {name_b} {gap:.3f} um")
    results.report("macro spacing", not close,
                   f"every two of {len(named)} macros stand at least {spacing_um:.2f} um apart, the nearest "
                   f"{nearest if nearest is not None else 0:.2f} um" if not close else
                   f"closer than {spacing_um:.2f} um: {'; '.join(close)}")

    # Pin sides
    x0, y0, x1, y1 = placed["die"]
    sides = {}
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            sides[name] = None
            continue
        x, y = pin["location"]
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        sides[name] = min(distance, key=distance.get)
    south_names = {"clk", "rst_n", "test_mode", "scan_en"}
    misplaced = []
    for name, side in sorted(sides.items()):
        if name.startswith("ig"):
            wanted = "west"
        elif name.startswith("eg"):
            wanted = "east"
        elif name in south_names or re.fullmatch(r"scan_(in|out)\[\d+\]", name):
            wanted = "south"
        else:
            misplaced.append(f"{name} belongs to no side")
            continue
        if side != wanted:
            misplaced.append(f"{name} on {side or 'no'} side, wanted {wanted}")
    results.report("pin sides", not misplaced and len(sides) > 0,
                   f"{len(sides)} pins: ingress west, egress east, clock, reset and test south"
                   if not misplaced else "; ".join(misplaced[:8]) + (f" and {len(misplaced) - 8} more" if len(misplaced) > 8 else ""))
    south = sorted((placed["pins"][name]["location"][0], name) for name, side in sides.items() if side == "south")
    results.report("clock pin", bool(south) and south[0][1] == "clk",
                   f"west end of the south edge holds {south[0][1] if south else 'nothing'}, wanted clk")

    # Scan flip-flops
    netlist = Netlist(placed, masters)
    plain = sorted(name for name, c in placed["components"].items() if c["master"] in flops - scan_flops)
    scan = sorted(name for name, c in placed["components"].items() if c["master"] in scan_flops)
    results.report("scan flip-flops", not plain and bool(scan),
                   f"{len(scan)} flip-flops, all scan" if not plain else
                   f"{len(plain)} plain flip-flops, such as {', '.join(plain[:3])}")
    gates = sorted(name for name, c in placed["components"].items() if c["master"] in scan_gates)
    unenabled = []
    for name in scan + gates:
        net = netlist.net_of.get((name, "SCE"))
        kind, where, inversions = netlist.source(net) if net else ("none", None, 0)
        if kind != "port" or where != "scan_en" or inversions % 2:
            unenabled.append(name)
    results.report("scan enable", not unenabled,
                   f"{len(scan)} scan flip-flops shift and {len(gates)} clock gates open with scan_en" if not unenabled else
                   f"{len(unenabled)} flip-flops or clock gates do not follow scan_en, such as {', '.join(unenabled[:3])}")

    # Buffer tree of scan_en
    limit = 8
    tree = [placed["pins"]["scan_en"]["net"]] if "scan_en" in placed["pins"] else []
    widest = 0
    seen = set()
    while tree:
        net = tree.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(component, pin) for component, pin in placed["nets"][net]
                 if component != "PIN" and (component, pin) not in netlist.drivers.get(net, [])]
        widest = max(widest, len(loads))
        for component, pin in loads:
            if netlist.passes(component):
                output = [p for p, d in masters[placed["components"][component]["master"]]["pins"].items()
                          if d["direction"] == "OUTPUT"][0]
                if (component, output) in netlist.net_of:
                    tree.append(netlist.net_of[(component, output)])
    results.report("scan enable tree", bool(seen) and widest <= limit,
                   f"{len(seen)} nets, each with at most {widest} loads, limit {limit}")

    # Chains, one for each scan_in port
    chain_limit = 1000
    chain_count = len([name for name in placed["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    if chain_count == 0:
        raise InputError("the placed design has no scan_in ports")
    for k in range(chain_count):
        if f"scan_in[{k}]" not in placed["pins"] or f"scan_out[{k}]" not in placed["pins"]:
            raise InputError(f"scan_in and scan_out do not pair up from [0] to [{chain_count - 1}]")
    successor = {}
    starts = {}
    faults = []
    for name in scan:
        net = netlist.net_of.get((name, "SCD"))
        kind, where, inversions = netlist.source(net) if net else ("none", None, 0)
        if kind == "port" and re.fullmatch(r"scan_in\[\d+\]", where):
            if where in starts:
                faults.append(f"{where} feeds {starts[where]} and {name}")
            starts[where] = name
        elif kind == "cell" and where[0] in placed["components"] and where[1] in ("Q", "Q_N") \
                and placed["components"][where[0]]["master"] in scan_flops:
            if where[0] in successor:
                faults.append(f"{where[0]} feeds {successor[where[0]]} and {name}")
            successor[where[0]] = name
        else:
            faults.append(f"{name} shifts from {'/'.join(where) if kind == 'cell' else where or 'nothing'}")
    ends = {}
    for k in range(chain_count):
        port = f"scan_out[{k}]"
        net = placed["pins"].get(port, {}).get("net")
        kind, where, inversions = netlist.source(net) if net else ("none", None, 0)
        if kind == "cell" and placed["components"][where[0]]["master"] in scan_flops:
            ends[k] = where[0]
        else:
            faults.append(f"{port} is driven by {'/'.join(where) if kind == 'cell' else where or 'nothing'}")

    # Find the first stages of reset synchronizers
    first_stages = set()
    for name in scan:
        data = netlist.net_of.get((name, "D"))
        clear = netlist.net_of.get((name, "RESET_B"))
        if not data or not clear:
            continue
        kind, where, _ = netlist.source(data)
        constant = kind == "cell" and not netlist.inputs_of(where[0])
        if constant and netlist.source(clear)[:2] == ("port", "rst_n"):
            first_stages.add(name)

    # Walk each chain and compare it with the chain list
    listed = read_chains(args.chains)
    lengths = []
    visited = set()
    for k in range(chain_count):
        chain = []
        name = starts.get(f"scan_in[{k}]")
        while name and name not in visited:
            visited.add(name)
            chain.append(name)
            name = successor.get(name)
        lengths.append(len(chain))
        if not chain:
            faults.append(f"chain {k} is empty")
        elif chain[-1] != ends.get(k):
            faults.append(f"chain {k} from scan_in[{k}] does not end on scan_out[{k}]")
        elif chain[-1] in first_stages:
            faults.append(f"chain {k} ends on the synchronizer stage {chain[-1]}")
        if [name.replace("\\", "") for name in chain] != listed.get(k, []):
            faults.append(f"chain {k} differs from the chain list")
    stray = len(scan) - len(visited)
    if stray:
        faults.append(f"{stray} scan flip-flops are on no chain")
    if not first_stages:
        faults.append("no reset synchronizer found on rst_n")
    results.report("scan chains", not faults and max(lengths) <= chain_limit,
                   f"{chain_count} chains of {min(lengths)} to {max(lengths)} flip-flops, limit {chain_limit}, "
                   f"{len(visited)} of {len(scan)} flip-flops, none ending on {len(first_stages)} synchronizer stages"
                   if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))


if __name__ == "__main__":
    sys.exit(main())
