#!/usr/bin/env python3
# Utilization at the floorplan and after routing

import argparse
import sys

from check_targets import InputError, core_of, read_def, read_lef


def measure(path, masters, sites):
    print(f"utilization: reading {path}", flush=True)
    design = read_def(path)
    dbu = design["dbu"]
    rows, core = core_of(design, sites)
    area = {"cell": 0.0, "macro": 0.0, "fill": 0.0}
    count = {"cell": 0, "macro": 0, "fill": 0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"component {name} is a {component['master']}, which no LEF holds")
        kind = "fill" if "SPACER" in master["class"] else "macro" if master["class"][0] == "BLOCK" else "cell"
        area[kind] += master["width"] * master["height"]
        count[kind] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    return {"die": design["die"], "core": core, "dbu": dbu, "area": area, "count": count, "core_area": core_area,
            "utilization": 100 * (area["cell"] + area["macro"]) / core_area}


def size(box, dbu):
    return f"{(box[2] - box[0]) / dbu:.2f} x {(box[3] - box[1]) / dbu:.2f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--layout", required=True, help="DEF of a later stage")
    parser.add_argument("--stage", default="route", help="name of that stage")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        stages = {"floorplan": measure(args.floorplan, masters, sites), args.stage: measure(args.layout, masters, sites)}
    except (InputError, OSError) as error:
        print(f"FAIL utilization: {error}")
        return 1

    # Outline record
    print()
    print(f"{'stage':<10} {'die':>22} {'core':>22} {'cells um2':>11} {'macros um2':>11} {'fill um2':>10} "
          f"{'utilization':>11}")
    for stage, figures in stages.items():
        print(f"{stage:<10} {size(figures['die'], figures['dbu']):>22} {size(figures['core'], figures['dbu']):>22} "
              f"{figures['area']['cell']:>11.0f} {figures['area']['macro']:>11.0f} {figures['area']['fill']:>10.0f} "
              f"{figures['utilization']:>10.1f}%")
    print()
    for stage, figures in stages.items():
        print(f"utilization: {stage}: {figures['count']['cell']} cells, {figures['count']['macro']} macros and "
              f"{figures['count']['fill']} fill cells in a core of {figures['core_area']:.0f} um2")

    # Outline kept
    floorplan, later = stages["floorplan"], stages[args.stage]
    faults = []
    if later["die"] != floorplan["die"] or later["dbu"] != floorplan["dbu"]:
        faults.append(f"the {args.stage} die is {size(later['die'], later['dbu'])}, "
                      f"the floorplan die {size(floorplan['die'], floorplan['dbu'])}")
    if later["core"] != floorplan["core"]:
        faults.append(f"the {args.stage} core differs from the floorplan core")
    if later["count"]["macro"] != floorplan["count"]["macro"]:
        faults.append(f"{later['count']['macro']} macros at {args.stage}, {floorplan['count']['macro']} at the floorplan")
    if not 0 < later["utilization"] <= 100:
        faults.append(f"{args.stage} utilization of {later['utilization']:.1f}% is impossible")
    if faults:
        print(f"FAIL utilization: {'; '.join(faults)}")
        return 1
    print(f"PASS utilization: {floorplan['utilization']:.1f}% at the floorplan, {later['utilization']:.1f}% "
          f"at {args.stage}, in the same outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
