#!/usr/bin/env python3
"""Cell accounting of a layout."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
REPAIR_PREFIXES = [
    ("fanout", "repair: fanout"),
    ("load_slew", "repair: slew"),
    ("max_cap", "repair: capacitance"),
    ("wire", "repair: wire length"),
    ("max_length", "repair: wire length"),
]


def read_synthesized(path):
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        names.add(match.group(2).lstrip("\\").replace("\\", ""))
    return names


def read_def(path):
    """Components, nets with their pins and use, and the die of a DEF."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    name = line.split()[1].replace("\\", "")
                    current = nets[name] = {"pins": [], "clock": False, "open": True}
                if current is None:
                    continue
                # Pins come before the first option; wires follow it
                if current["open"]:
                    head = line.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        current["pins"].append((inst.replace("\\", ""), pin))
                    if "+" in line:
                        current["open"] = False
                if "+ USE CLOCK" in line:
                    current["clock"] = True
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets


def read_logs(stages):
    """Step of each instance that a stage's cell log names."""
    steps = {}
    for stage, folder in stages:
        log = Path(folder) / "cells.tsv"
        if not log.exists():
            continue
        with open(log) as stream:
            for row in csv.reader(stream, delimiter="\t"):
                if len(row) != 3:
                    sys.exit(f"cell_account: {log}: unread line {row}")
                name = row[1].replace("\\", "")
                if name not in steps:
                    steps[name] = f"{stage}: {row[0]}"
    return steps


def first_stage(name, stage_components):
    for stage, components in stage_components:
        if name in components:
            return stage
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FOLDER",
                        help="stage folders in flow order, each with NAME.def and perhaps cells.tsv")
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--design", default="xbar")
    parser.add_argument("--top", type=int, default=15, help="root nets listed")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    # Read the netlists
    print(f"cell_account: reading {args.synth}", file=sys.stderr)
    synthesized = read_synthesized(args.synth)
    if not synthesized:
        sys.exit(f"cell_account: no cells in {args.synth}")
    stages = [tuple(item.split("=", 1)) for item in args.stage]
    stage_components = []
    for stage, folder in stages:
        path = Path(folder) / f"{args.design}.def"
        if not path.exists():
            sys.exit(f"cell_account: {path} is missing")
        print(f"cell_account: reading {path}", file=sys.stderr)
        stage_components.append((stage, read_def(path)[0]))
    print(f"cell_account: reading {args.final}", file=sys.stderr)
    components, nets = read_def(args.final)
    steps = read_logs(stages)

    # Find each pin's net and each cell's output net
    output_net = {}
    input_nets = collections.defaultdict(list)
    driver = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                if name not in driver:
                    driver[name] = ("PIN", pin)
                continue
            if pin in OUTPUT_PINS or "DOUT" in pin:
                output_net[inst] = name
                driver[name] = (inst, pin)
            else:
                input_nets[inst].append(name)

    # Sort the macros' loads
    macros = {name for name, master in components.items() if master.startswith("RM_")}
    reaches_macro = {}

    def feeds_macro(inst, depth=0):
        if inst in reaches_macro:
            return reaches_macro[inst]
        reaches_macro[inst] = False
        net = nets.get(output_net.get(inst, ""), {"pins": []})
        result = False
        for load, _ in net["pins"]:
            if load in macros:
                result = True
            elif depth < 12 and load in components and load not in synthesized \
                    and BUFFERS.fullmatch(components[load]):
                result = result or feeds_macro(load, depth + 1)
        reaches_macro[inst] = result
        return result

    # Classify the cells
    kinds = collections.Counter()
    by_step = collections.Counter()
    kind_of = {}
    for name, master in components.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name in macros:
            kind = "macro"
        elif name in synthesized:
            kind = "synthesized"
        elif master.startswith("sg13g2_tie"):
            kind = "tie cell, " + ("high" if master == "sg13g2_tiehi" else "low")
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna diode"
        elif nets.get(output_net.get(name, ""), {}).get("clock") or name.startswith(("clkbuf", "clock_")):
            kind = "clock buffer"
        elif name.startswith("hold"):
            kind = "hold delay, into SRAMs" if feeds_macro(name) else "hold delay, elsewhere"
        elif name.startswith(("input", "output", "test_mode_buffer")):
            kind = "port buffer"
        elif name.startswith("scan_"):
            kind = "scan stitching"
        else:
            kind = None
            for prefix, label in REPAIR_PREFIXES:
                if name.startswith(prefix):
                    kind = label
            step = steps.get(name, "")
            if kind is None and step.endswith("global_placement"):
                kind = "placement: timing-driven buffers and sizing"
            elif kind is None and "repair_setup" in step:
                kind = "repair: setup"
            elif kind is None and name.startswith(("rebuffer", "split", "remap", "clone", "gate_clone")):
                kind = "repair: setup or placement (no cell log)"
            elif kind is None:
                kind = "other"
        kind_of[name] = kind
        origin = "synthesis" if name in synthesized else steps.get(name) or first_stage(name, stage_components)
        kinds[kind] += 1
        by_step[origin] += 1

    # Trace added buffers to the net that they serve
    root_of = {}

    def root(inst, depth=0):
        if inst in root_of:
            return root_of[inst]
        root_of[inst] = None
        for net in input_nets.get(inst, []):
            source = driver.get(net)
            if source is None:
                continue
            if source[0] != "PIN" and source[0] in kind_of and kind_of[source[0]] not in ("synthesized", "macro") \
                    and BUFFERS.fullmatch(components[source[0]]) and depth < 40:
                root_of[inst] = root(source[0], depth + 1)
            else:
                root_of[inst] = net
            break
        return root_of[inst]

    served = collections.defaultdict(collections.Counter)
    for name, kind in kind_of.items():
        if kind in ("synthesized", "macro", "clock buffer", "antenna diode") or kind.startswith("tie"):
            continue
        if not BUFFERS.fullmatch(components[name]):
            continue
        net = root(name)
        if net:
            served[net][kind] += 1

    def sinks(net, depth=0, seen=None):
        seen = seen if seen is not None else set()
        total = 0
        for inst, pin in nets.get(net, {"pins": []})["pins"]:
            if inst == "PIN" or (inst, pin) == driver.get(net) or inst in seen:
                continue
            if inst in kind_of and kind_of[inst] not in ("synthesized", "macro") \
                    and BUFFERS.fullmatch(components[inst]) and depth < 40:
                seen.add(inst)
                total += sinks(output_net.get(inst, ""), depth + 1, seen)
            else:
                total += 1
        return total

    # Tie cells and their loads
    tie_loads = collections.Counter()
    tie_pins = collections.Counter()
    for name, master in components.items():
        if not master.startswith("sg13g2_tie"):
            continue
        loads = [(inst, pin) for inst, pin in nets.get(output_net.get(name, ""), {"pins": []})["pins"]
                 if (inst, pin) != driver.get(output_net.get(name, ""))]
        tie_loads[len(loads)] += 1
        for inst, pin in loads:
            target = "macro" if inst in macros else components.get(inst, "port")
            tie_pins[f"{target.split('_')[0] if target == 'macro' else target} {pin}"] += 1

    # Write the report
    lines = []
    total = sum(kinds.values())
    lines.append(f"instances {total} (fill cells left out)")
    lines.append("")
    lines.append(f"{'kind':48s} {'cells':>7s}")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        lines.append(f"{kind:48s} {count:7d}")
    lines.append("")
    lines.append(f"{'added by':48s} {'cells':>7s}")
    for origin, count in sorted(by_step.items(), key=lambda item: -item[1]):
        lines.append(f"{origin:48s} {count:7d}")
    lines.append("")
    lines.append("tie cells by loads: " + ", ".join(f"{loads} load(s) {count}" for loads, count in sorted(tie_loads.items())))
    lines.append("tie loads by pin: " + ", ".join(f"{pin} {count}" for pin, count in tie_pins.most_common(12)))
    lines.append("")
    total_served = sum(sum(counter.values()) for counter in served.values())
    wide = {net: counter for net, counter in served.items() if sinks(net) > 1000}
    lines.append(f"buffers and inverters traced to a net: {total_served}, of which "
                 + ", ".join(f"{net} {sum(counter.values())}" for net, counter in wide.items())
                 + f" on nets of over 1,000 sinks, {total_served - sum(sum(c.values()) for c in wide.values())} on the rest")
    lines.append("")
    lines.append(f"{'net served by added buffers':60s} {'cells':>6s} {'sinks':>6s}  kinds")
    ranked = sorted(served.items(), key=lambda item: -sum(item[1].values()))
    for net, counter in ranked[:args.top]:
        driven = driver.get(net, ("?", "?"))
        where = f"{net} ({driven[0]} {driven[1]})" if driven[0] != "PIN" else f"{net} (port)"
        kinds_text = ", ".join(f"{kind} {count}" for kind, count in counter.most_common())
        lines.append(f"{where[:60]:60s} {sum(counter.values()):6d} {sinks(net):6d}  {kinds_text}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
        print(f"cell_account: wrote {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
