#!/usr/bin/env python3
"""Spare cell clusters of a layout"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_changes import def_records  # noqa: E402

CLUSTER = re.compile(r"^(spare_\d+)_")


def cell_sizes(lef):
    # Width and height of each standard cell, in um
    sizes = {}
    name = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"FAIL spare report: no cell size in {lef}")
    return sizes


def read_layout(path, sizes, macro_sizes):
    # Cell centres, and the macro outlines, in um
    units = None
    cells = []
    macros = []
    for section, text in def_records(path):
        if section == "UNITS":
            units = float(text)
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                sys.exit(f"FAIL spare report: component line not read: {text[:120]}")
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master in macro_sizes:
                width, height = macro_sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, x, y, x + width, y + height))
                continue
            if master not in sizes:
                sys.exit(f"FAIL spare report: no size for {master}")
            if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
                continue
            width, height = sizes[master]
            cells.append((name, master, x + width / 2, y + height / 2))
    if units is None or not cells:
        sys.exit(f"FAIL spare report: no units or no cells in {path}")
    return cells, macros


def channels(macros):
    # Gaps between two macros of one column that face each other
    found = []
    for lower in macros:
        for upper in macros:
            if lower[1] == upper[1] and lower[3] == upper[3] and upper[2] > lower[4] + 1:
                between = [m for m in macros if m[1] < lower[3] and m[3] > lower[1] and m[2] < upper[2]
                           and m[4] > lower[4]]
                if not between:
                    found.append((f"channel {lower[0].split('.')[0]}/{upper[0].split('.')[0]}",
                                  lower[1], lower[4], lower[3], upper[2]))
    return found


def region(point, core, gaps):
    # A channel by name, else one of nine parts of the core
    x, y = point
    for name, x0, y0, x1, y1 in gaps:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    x0, y0, x1, y1 = core
    column = min(2, int(3 * (x - x0) / (x1 - x0)))
    row = min(2, int(3 * (y - y0) / (y1 - y0)))
    return [["south-west", "south", "south-east"], ["west", "centre", "east"],
            ["north-west", "north", "north-east"]][row][column]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="layout")
    parser.add_argument("--lef", required=True, help="standard cell LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    macro_sizes = {}
    for lef in args.macro_lef:
        macro_sizes.update(cell_sizes(lef))
    print(f"spare report: reading {args.def_path}", flush=True)
    cells, macros = read_layout(args.def_path, sizes, macro_sizes)

    # Group the spare cells into clusters
    members = defaultdict(list)
    others = []
    for name, master, x, y in cells:
        match = CLUSTER.match(name)
        if match:
            members[match.group(1)].append((master, x, y))
        else:
            others.append((x, y, name))
    if not members:
        print(f"FAIL spare report: no spare cell in {args.def_path}")
        return 1
    centres = {}
    spread = {}
    for cluster, items in members.items():
        cx = sum(x for _, x, _ in items) / len(items)
        cy = sum(y for _, _, y in items) / len(items)
        centres[cluster] = (cx, cy)
        spread[cluster] = max(abs(x - cx) + abs(y - cy) for _, x, y in items)

    # Distance from each standard cell to its nearest cluster
    bin_size = 200.0
    bins = defaultdict(list)
    for cluster, (cx, cy) in centres.items():
        bins[(int(cx // bin_size), int(cy // bin_size))].append(cluster)
    distances = []
    for x, y, name in others:
        best = None
        reach = 1
        while best is None or best[0] > (reach - 1) * bin_size:
            column, row = int(x // bin_size), int(y // bin_size)
            for i in range(-reach, reach + 1):
                for j in range(-reach, reach + 1):
                    for cluster in bins.get((column + i, row + j), []):
                        cx, cy = centres[cluster]
                        distance = abs(cx - x) + abs(cy - y)
                        if best is None or distance < best[0]:
                            best = (distance, cluster)
            reach += 1
        distances.append((best[0], name, best[1], x, y))
    distances.sort()
    worst = distances[-1]

    # Sort the clusters by region
    xs = [x for _, _, x, _ in cells]
    ys = [y for _, _, _, y in cells]
    core = (min(xs), min(ys), max(xs), max(ys))
    gaps = channels(macros)
    regions = Counter(region(centre, core, gaps) for centre in centres.values())
    kinds = Counter(master for items in members.values() for master, _, _ in items)

    lines = [f"clusters {len(centres)}",
             f"spare cells {sum(kinds.values())}",
             f"standard cells served {len(others)}",
             f"largest distance to a cluster {worst[0]:.1f} um, cell {worst[1]} at ({worst[3]:.1f}, {worst[4]:.1f}),"
             f" cluster {worst[2]}",
             f"distance at the 99th percentile {distances[int(0.99 * (len(distances) - 1))][0]:.1f} um",
             f"distance at the median {distances[len(distances) // 2][0]:.1f} um",
             f"largest spread of a cluster {max(spread.values()):.1f} um, {max(spread, key=spread.get)}",
             "",
             f"{'region':<28} {'clusters':>8}"]
    lines += [f"{name:<28} {count:>8}" for name, count in sorted(regions.items())]
    lines += ["", f"{'kind':<20} {'cells':>6}"]
    lines += [f"{master:<20} {count:>6}" for master, count in sorted(kinds.items())]
    lines += ["", f"{'cluster':<10} {'x':>8} {'y':>8} {'cells':>6} {'spread':>7} region"]
    for cluster in sorted(centres):
        cx, cy = centres[cluster]
        lines.append(f"{cluster:<10} {cx:>8.1f} {cy:>8.1f} {len(members[cluster]):>6} {spread[cluster]:>7.1f} "
                     f"{region((cx, cy), core, gaps)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("spare_"):
            break
        print(f"spare report: {line}" if line else "spare report:")
    print(f"spare report: report {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
