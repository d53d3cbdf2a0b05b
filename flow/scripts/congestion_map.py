#!/usr/bin/env python3
"""Routing usage map of a routed DEF, or of the global routes of a layout."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Signal layers with their direction and track pitch in um
LAYERS = {"Metal2": ("v", 0.48), "Metal3": ("h", 0.42), "Metal4": ("v", 0.48), "Metal5": ("h", 0.42)}


def read_wires(path):
    """Die, database units and signal wire segments (layer, x0, y0, x1, y1) of a DEF."""
    units = None
    die = None
    segments = []
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values[:4]
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)(.*)", line)
                if not match or match.group(1) not in LAYERS:
                    continue
                previous = None
                for x_text, y_text in point.findall(match.group(2)):
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    if previous is not None and (x, y) != previous:
                        segments.append((match.group(1), previous[0], previous[1], x, y))
                    previous = (x, y)
    if units is None or die is None:
        sys.exit(f"congestion_map: no units or die area in {path}")
    return units, die, segments


def read_segments(path, units, die, segments):
    """Signal wire segments of the global router's segment file (net, then lines
    'x0 y0 layer x1 y1 layer' between parentheses); vias are left out."""
    count = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] in ("(", ")") or len(fields) == 1 or line.startswith("generated-by"):
                continue
            if len(fields) != 6:
                sys.exit(f"congestion_map: {path}:{number}: line not understood: {line.strip()}")
            x0, y0, layer0, x1, y1, layer1 = fields
            count += 1
            if layer0 != layer1 or layer0 not in LAYERS:
                continue
            segments.append((layer0, int(x0), int(y0), int(x1), int(y1)))
    if not count:
        sys.exit(f"congestion_map: no segments in {path}")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def colour(usage):
    """Black below 20%, then blue through green and yellow to red at 100% and over."""
    stops = [(0.2, (0, 0, 0)), (0.4, (0, 0, 200)), (0.6, (0, 180, 0)), (0.8, (230, 230, 0)), (1.0, (230, 0, 0))]
    if usage <= stops[0][0]:
        return stops[0][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return (255, 255, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="routed DEF, or with --segments any DEF of the layout, for its die")
    parser.add_argument("--segments", help="segment file of the global router, in place of the DEF's wires")
    parser.add_argument("--tile", type=float, default=40.0, help="tile side in um")
    parser.add_argument("--scale", type=int, default=8, help="pixels a tile")
    parser.add_argument("--png")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    # Add up the wire in each tile
    print(f"congestion_map: reading {args.def_file}", file=sys.stderr)
    units, die, segments = read_wires(args.def_file)
    if args.segments:
        print(f"congestion_map: reading {args.segments}", file=sys.stderr)
        segments = []
        read_segments(args.segments, units, die, segments)
    if not segments:
        sys.exit(f"congestion_map: no routed wires in {args.def_file}")
    tile = int(args.tile * units)
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    used = {name: [[0.0] * columns for _ in range(rows)] for name in LAYERS}
    for layer, x0, y0, x1, y1 in segments:
        grid = used[layer]
        if y0 == y1:
            row = min(rows - 1, (y0 - die[1]) // tile)
            low, high = sorted((x0, x1))
            while low < high:
                column = (low - die[0]) // tile
                edge = min(high, die[0] + (column + 1) * tile)
                grid[row][min(column, columns - 1)] += edge - low
                low = edge
        elif x0 == x1:
            column = min(columns - 1, (x0 - die[0]) // tile)
            low, high = sorted((y0, y1))
            while low < high:
                row = (low - die[1]) // tile
                edge = min(high, die[1] + (row + 1) * tile)
                grid[min(row, rows - 1)][column] += edge - low
                low = edge

    # Divide by the track length that each tile holds
    usage = [[0.0] * columns for _ in range(rows)]
    worst = {name: 0.0 for name in LAYERS}
    for row in range(rows):
        for column in range(columns):
            shares = []
            for name, (_, pitch) in LAYERS.items():
                capacity = (tile / units) ** 2 / pitch * units
                share = used[name][row][column] / capacity
                worst[name] = max(worst[name], share)
                shares.append(share)
            usage[row][column] = max(shares)

    # Draw the map, north up
    if args.png:
        width = columns * args.scale
        height = rows * args.scale
        pixels = bytearray(width * height * 3)
        for row in range(rows):
            for column in range(columns):
                red, green, blue = colour(usage[row][column])
                for y in range((rows - 1 - row) * args.scale, (rows - row) * args.scale):
                    start = (y * width + column * args.scale) * 3
                    pixels[start:start + args.scale * 3] = bytes((red, green, blue)) * args.scale
        write_png(args.png, pixels, width, height)
        print(f"congestion_map: wrote {args.png}", file=sys.stderr)

    # Report the fullest tiles and each layer's worst tile
    flat = sorted(((usage[row][column], row, column) for row in range(rows) for column in range(columns)), reverse=True)
    lines = [f"tiles {columns} x {rows} of {args.tile:.0f} um; usage is the fullest layer's wire over its track length"]
    lines += [f"worst_{name} {share:.2f}" for name, share in worst.items()]
    counts = [sum(1 for value, _, _ in flat if value > bound) for bound in (0.6, 0.7, 0.8)]
    lines.append(f"tiles_over_60_70_80_pct {counts[0]} {counts[1]} {counts[2]}")
    for value, row, column in flat[:10]:
        lines.append(f"tile x {column * args.tile:.0f} to {(column + 1) * args.tile:.0f} um, "
                     f"y {row * args.tile:.0f} to {(row + 1) * args.tile:.0f} um: {value:.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
