#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one design"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

WIRING = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


def layer_names(map_path):
    # GDS layer and datatype to the kit's layer name, from the stream map
    names = {}
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or line.startswith("#") or not words[-1].isdigit() or not words[-2].isdigit():
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        names.setdefault((int(words[-2]), int(words[-1])), name)
    if not names:
        sys.exit(f"FAIL gds layers: no layer in {map_path}")
    return names


def cell_digest(layout, cell):
    # Shapes and instances of one cell, one level deep
    hasher = hashlib.sha256()
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            hasher.update(f"{layout.get_info(index)}\n".encode())
            hasher.update("\n".join(shapes).encode())
    hasher.update("\n".join(sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}"
                                   for inst in cell.each_inst())).encode())
    return hasher.hexdigest()


def cell_layers(layout, cell):
    # Layers that a cell holds anywhere below it
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    print(f"gds layers: {path}: top {top.name}, {layout.cells()} cells", flush=True)
    placements = defaultdict(list)
    for inst in top.each_inst():
        placements[layout.cell(inst.cell_index).name].append(str(inst.trans))
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape) for shape in top.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    return layout, top, placements, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    names = layer_names(args.map)
    before, before_top, before_places, before_shapes = read(args.before)
    after, after_top, after_places, after_shapes = read(args.after)
    failures = []
    changed = set()

    # Compare the cells below the top by name and content
    before_cells = {before.cell(i).name: i for i in range(before.cells()) if i != before_top.cell_index()}
    after_cells = {after.cell(i).name: i for i in range(after.cells()) if i != after_top.cell_index()}
    layers_of = {}
    for name, index in after_cells.items():
        layers_of[name] = cell_layers(after, after.cell(index))
    for name, index in before_cells.items():
        layers_of.setdefault(name, cell_layers(before, before.cell(index)))
    for name in sorted(set(before_cells) & set(after_cells)):
        if cell_digest(before, before.cell(before_cells[name])) != cell_digest(after, after.cell(after_cells[name])):
            failures.append(f"cell {name} differs")

    # Compare the placements of each cell in the top
    moved_cells = 0
    for name in sorted(set(before_places) | set(after_places)):
        if sorted(before_places.get(name, [])) == sorted(after_places.get(name, [])):
            continue
        layers = layers_of.get(name, set())
        wiring_only = all(WIRING.match(names.get(layer, "")) for layer in layers)
        if not wiring_only:
            moved_cells += 1
            failures.append(f"placements of {name} differ, and it holds base layers")
        changed |= layers

    # Compare the top's own shapes by layer
    for layer in sorted(set(before_shapes) | set(after_shapes)):
        if before_shapes.get(layer) != after_shapes.get(layer):
            changed.add(layer)

    lines = [f"{'layer':<10} {'gds':>7}  kind"]
    masks = set()
    for layer in sorted(changed):
        name = names.get(layer, "unknown")
        wiring = bool(WIRING.match(name))
        lines.append(f"{name:<10} {layer[0]:>3}/{layer[1]:<3}  {'metal or via' if wiring else 'base'}")
        if not wiring:
            failures.append(f"layer {name} {layer[0]}/{layer[1]} differs")
        masks.add(name)
    lines.append("")
    lines.append(f"masks to remake: {' '.join(sorted(masks, key=lambda m: min([l for l, n in names.items() if n == m] or [(999, 0)])))}")
    lines.append(f"cells whose placements differ and hold base layers: {moved_cells}")
    lines += [f"failure: {failure}" for failure in failures]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"gds layers: {line}" if line else "gds layers:")
    if not changed:
        print("FAIL gds layers: the two layouts are the same")
        return 1
    if failures:
        print(f"FAIL gds layers: {len(failures)} differences outside the metal and via layers")
        return 1
    print(f"gds layers: {len(changed)} layers differ, all metal or via")
    return 0


if __name__ == "__main__":
    sys.exit(main())
