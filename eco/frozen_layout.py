#!/usr/bin/env python3
"""Frozen layout check of an ECO round"""

import argparse
import hashlib
import re
import sys


class InputError(Exception):
    pass


def sections(path):
    # Split a DEF into its die line and its PINS, COMPONENTS and SPECIALNETS sections
    found = {"DIEAREA": None, "PINS": [], "COMPONENTS": [], "SPECIALNETS": []}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                found["DIEAREA"] = " ".join(words)
            elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS") and current is None:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current is not None:
                found[current].append(" ".join(words))
    for name, value in found.items():
        if not value:
            raise InputError(f"{path}: no {name}")
    return found


def pins(lines):
    # Signal pins by name, with their shapes and places, in file order
    result = {}
    name = None
    for line in lines:
        if line.startswith("- "):
            name = line.split()[1]
            result[name] = [line]
        elif name is None:
            raise InputError(f"pin line outside a pin: {line}")
        else:
            result[name].append(line)
    return {key: " ".join(value) for key, value in result.items() if "USE POWER" not in value[0] and
            "USE GROUND" not in value[0]}


def macros(lines, names):
    # Places of the components whose master is a macro
    result = {}
    for line in lines:
        match = re.match(r"- (\S+) (\S+) .*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(2) in names:
            result[match.group(1)] = match.group(2, 4, 5, 6)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO round")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    args = parser.parse_args()

    try:
        print(f"frozen layout: base {args.base}, ECO {args.eco}", flush=True)
        base = sections(args.base)
        eco = sections(args.eco)
        base_pins = pins(base["PINS"])
        eco_pins = pins(eco["PINS"])
        base_macros = macros(base["COMPONENTS"], set(args.macros))
        eco_macros = macros(eco["COMPONENTS"], set(args.macros))
        if not base_macros:
            raise InputError(f"{args.base}: no component of {', '.join(args.macros)}")
    except (InputError, OSError) as error:
        print(f"FAIL frozen layout: {error}")
        return 1

    # Compare each frozen kind
    results = []
    results.append(("outline", base["DIEAREA"] == eco["DIEAREA"], f"{eco['DIEAREA']}"))
    moved = sorted(name for name in base_pins if eco_pins.get(name) != base_pins[name])
    extra = sorted(set(eco_pins) - set(base_pins))
    results.append(("pins", not moved and not extra,
                    f"{len(base_pins)} signal pins kept" if not moved and not extra else
                    f"changed or missing: {', '.join(moved[:5])}; added: {', '.join(extra[:5])}"))
    order = [name for name in eco_pins if name in base_pins] == [name for name in base_pins if name in eco_pins]
    results.append(("pin order", order, "same order" if order else "the pins are in another order"))
    shifted = sorted(name for name in base_macros if eco_macros.get(name) != base_macros[name])
    results.append(("macros", not shifted,
                    f"{len(base_macros)} macros in place" if not shifted else f"moved: {', '.join(shifted)}"))
    base_grid = hashlib.sha256("\n".join(base["SPECIALNETS"]).encode()).hexdigest()
    eco_grid = hashlib.sha256("\n".join(eco["SPECIALNETS"]).encode()).hexdigest()
    results.append(("grid", base_grid == eco_grid, "supply wiring unchanged" if base_grid == eco_grid else
                    "supply wiring differs"))

    failed = 0
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        failed += not passed
    print(f"frozen layout: {len(results) - failed} of {len(results)} kinds kept")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
