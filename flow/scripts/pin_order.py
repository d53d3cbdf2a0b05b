#!/usr/bin/env python3
"""Pin sides and order of a layout against a reference layout"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_pins(path):
    # Die and signal pins (name, layer, x, y) of a DEF
    die = None
    found = []
    text = open(path).read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise InputError(f"{path}: no DIEAREA")
    die = [int(value) for value in match.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            raise InputError(f"{path}: pin entry not understood: {entry.strip()[:60]}")
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise InputError(f"{path}: pin {name.group(1)} has no layer or place")
        found.append((name.group(1), layer.group(1), int(place.group(1)), int(place.group(2))))
    if not found:
        raise InputError(f"{path}: no signal pin")
    return die, found


def by_side(die, pins):
    # Pins of each edge, in order from the south-west: along y on west and east, along x on south and north
    x0, y0, x1, y1 = die
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y in pins:
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        along = y if side in ("west", "east") else x
        sides[side].append((along, name, layer))
    return {side: [(name, layer) for _, name, layer in sorted(items)] for side, items in sides.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF whose pin sides and order are kept")
    parser.add_argument("--layout", required=True, help="DEF to check")
    args = parser.parse_args()

    print(f"pin order: {args.layout} against {args.reference}", flush=True)
    try:
        reference = by_side(*read_pins(args.reference))
        layout = by_side(*read_pins(args.layout))
    except (InputError, OSError) as error:
        print(f"FAIL pin order: {error}")
        return 1

    # Compare each edge
    failed = 0
    for side in ("west", "east", "south", "north"):
        want = reference[side]
        got = layout[side]
        if got == want:
            print(f"PASS {side}: {len(got)} pins in the reference's order and layers")
            continue
        failed += 1
        first = next((index for index, pair in enumerate(zip(want, got)) if pair[0] != pair[1]), min(len(want), len(got)))
        seen = got[first] if first < len(got) else ("nothing", "")
        wanted = want[first] if first < len(want) else ("nothing", "")
        print(f"FAIL {side}: {len(got)} pins against {len(want)}; pin {first + 1} is {' on '.join(seen)}, "
              f"expected {' on '.join(wanted)}")
    if failed:
        print(f"FAIL pin order: {failed} edges differ")
        return 1
    print("PASS pin order: every edge keeps the reference's pins, order and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
