#!/usr/bin/env python3
"""Hand-off view checks: the abstract LEF against the routed DEF, and the constraints."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_def_pins(path):
    """Units, die and pins (name: layer, box in um, side) of a DEF, supply pins included."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"check_handoff: no PINS in {path}")
    pins = {}
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not place:
            sys.exit(f"check_handoff: pin {name} of {path} has no single shape and place")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        orient = place.group(3)
        if orient in ("N", "FS"):
            box = (x + x0, y + y0, x + x1, y + y1) if orient == "N" else (x + x0, y - y1, x + x1, y - y0)
        elif orient in ("S", "FN"):
            box = (x - x1, y - y1, x - x0, y - y0) if orient == "S" else (x - x1, y + y0, x - x0, y + y1)
        else:
            box = (x - y1, y + x0, x - y0, y + x1) if orient in ("W", "FW") else (x + y0, y - x1, x + y1, y - x0)
        pins.setdefault(name, []).append((layer.group(1), tuple(value / units for value in box)))
    return die, pins


def read_lef(path):
    """Size, pins (name: list of layer and box) and obstructions of a LEF macro."""
    text = Path(path).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        sys.exit(f"check_handoff: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins[name.replace("\\", "")] = shapes
    obstructions = []
    block = re.search(r"\n\s*OBS\n(.*?)\n\s*END\b", text, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                obstructions.append((layer, tuple(float(value) for value in line.split()[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def side(box, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(gaps, key=gaps.get), min(gaps.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()
    failures = []

    # Compare the pins
    die, def_pins = read_def_pins(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef)
    print(f"check_handoff: {args.lef}: {len(lef_pins)} pins, {len(obstructions)} obstruction shapes")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        failures.append(f"size {size[0]} x {size[1]} um, die {width} x {height} um")
    supplies = {"VDD", "VSS"}
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            failures.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        if name in supplies:
            continue
        for layer, box in def_pins[name]:
            shifted = tuple(value - origin for value, origin in zip(box, (die[0], die[1], die[0], die[1])))
            if not any(lef_layer == layer and all(abs(a - b) < 0.001 for a, b in zip(lef_box, shifted))
                       for lef_layer, lef_box in lef_pins[name]):
                failures.append(f"pin {name}: {layer} {shifted} of the DEF is not in the LEF")
            edge, gap = side(box, die)
            if gap > 0.001:
                failures.append(f"pin {name} stands {gap:.3f} um inside the {edge} edge")

    # Check the supply pins and the layers
    for name in sorted(supplies & set(lef_pins)):
        layers = {layer for layer, _ in lef_pins[name]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} on {sorted(layers)}, wanted {SUPPLY_LAYER} alone")
    for name, shapes in lef_pins.items():
        if any(layer == CHIP_LAYER for layer, _ in shapes):
            failures.append(f"pin {name} has a shape on {CHIP_LAYER}")
    blocked = {layer for layer, _ in obstructions}
    if CHIP_LAYER in blocked:
        failures.append(f"obstruction on {CHIP_LAYER}, which the chip owns")
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            failures.append(f"no obstruction on {layer}, where the block routes")

    # Check that the constraints stand alone
    for sdc in args.sdc:
        text = Path(sdc).read_text()
        for pattern, what in ((r"^\s*source\b", "sources a file"), (r"::env\b", "reads the environment"), (r"::clock_tree_built", "reads a flow variable"),
                              (r"at_mean_arrival|mean_clock_arrival", "calls a helper of the sign-off tools"),
                              (r"/opt/|/usr/|\$PDK_ROOT|\$FLOW_HOME", "names an installed path")):
            if re.search(pattern, text, re.M):
                failures.append(f"{sdc} {what}")
        print(f"check_handoff: {sdc}: {len(text.splitlines())} lines read")

    # Report
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_handoff: {len(failures)} failures")
        sys.exit(1)
    print("check_handoff: passed")


if __name__ == "__main__":
    main()
