#!/usr/bin/env python3
"""Picture of an ECO: new or rewired cells, spare cells and the nets routed again"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import write_png  # noqa: E402
from count_changes import def_records  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (214, 214, 214)
MACRO = (150, 150, 150)
REWIRED = (30, 90, 220)
ROUTER = (240, 140, 0)
NEW = (220, 20, 20)
SPARE = (0, 150, 60)


def read_changes(path):
    # New cells and the two kinds of rerouted nets from the change report
    new_cells, repinned, rewired, moved = set(), set(), set(), set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "added":
            new_cells.add(words[2])
        elif len(words) == 3 and words[0] == "repinned":
            repinned.add(words[1])
        elif len(words) == 2 and words[0] == "rewired":
            rewired.add(words[1])
        elif len(words) == 2 and words[0] == "rerouted":
            moved.add(words[1])
    if not new_cells and not repinned:
        sys.exit(f"FAIL picture: no added or rewired cell in {path}")
    return new_cells, repinned, rewired, moved


def read_layout(path, nets_of_interest):
    # Cell places and the wire segments of the named nets
    units = None
    cells = []
    segments = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for section, text in def_records(path):
        if section == "UNITS":
            units = int(text)
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and not match.group(2).startswith("sg13g2_fill_"):
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
        elif section == "NETS" and text.split()[1] in nets_of_interest:
            name = text.split()[1]
            for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                previous = None
                for x, y in point.findall(part):
                    current = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                    if previous is not None:
                        segments.setdefault(name, []).append(previous + current)
                    previous = current
    if units is None or not cells:
        sys.exit(f"FAIL picture: {path} has no units or no components")
    return units, cells, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--changes", required=True, help="change report of count_changes.py")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files for the cell sizes")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, drawn apart")
    parser.add_argument("--whole", action="store_true", help="draw the whole die, without wires")
    parser.add_argument("--png", required=True, help="picture")
    args = parser.parse_args()

    new_cells, repinned, rewired, moved = read_changes(args.changes)
    sizes = {}
    for lef in args.lef:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units, cells, segments = read_layout(args.def_path, set() if args.whole else rewired | moved)
    spares = {name for name, _, _, _ in cells if args.spare_prefix and name.startswith(args.spare_prefix)}
    new_cells = (new_cells - spares) | repinned

    # Frame the new cells with a margin of 40 um, or the whole die
    new_places = [(x, y) for name, _, x, y in cells if name in new_cells]
    margin = 40 * units
    if args.whole:
        x0, y0 = 0, 0
        x1 = max(x + units * sizes.get(master, (0, 0))[0] for _, master, x, _ in cells)
        y1 = max(y + units * sizes.get(master, (0, 0))[1] for _, master, _, y in cells)
    else:
        x0 = min(x for x, _ in new_places) - margin
        y0 = min(y for _, y in new_places) - margin
        x1 = max(x for x, _ in new_places) + margin
        y1 = max(y for _, y in new_places) + margin
    width = args.width
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    print(f"picture: {len(new_places)} new or rewired cells, {len(spares)} spare cells, {len(rewired)} nets with changed pins, "
          f"{len(moved)} nets moved by the router, area {x0 / units:.0f} {y0 / units:.0f} {x1 / units:.0f} "
          f"{y1 / units:.0f} um")

    def fill(left, bottom, right, top, rgb):
        for row in range(max(0, int((y1 - top) * scale)), min(height, int((y1 - bottom) * scale) + 1)):
            for column in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(rgb)

    # Draw the cells, then the wires, then the spare and new cells on top
    for name, master, x, y in cells:
        if name in new_cells or name in spares or master not in sizes:
            continue
        dx, dy = (units * value for value in sizes[master])
        if x + dx < x0 or x > x1 or y + dy < y0 or y > y1:
            continue
        fill(x, y, x + dx, y + dy, MACRO if master.startswith("RM_") else CELL)
    for names, rgb in ((moved, ROUTER), (rewired, REWIRED)):
        for name in names:
            for sx0, sy0, sx1, sy1 in segments.get(name, []):
                fill(min(sx0, sx1), min(sy0, sy1), max(sx0, sx1), max(sy0, sy1), rgb)
    grow = units * (4 if args.whole else 1)
    for group, rgb in ((spares - new_cells, SPARE), (new_cells, NEW)):
        for name, master, x, y in cells:
            if name in group:
                dx, dy = (units * value for value in sizes.get(master, (2.0, 3.78)))
                fill(x - grow, y - grow, x + dx + grow, y + dy + grow, rgb)

    write_png(args.png, pixels, width, height)
    print(f"picture: wrote {args.png}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
