#!/usr/bin/env python3
"""Changed instances and rerouted nets of an ECO"""

import argparse
import re
import sys

KINDS = [
    ("buffer", r"sg13g2_buf_"),
    ("inverter", r"sg13g2_inv_"),
    ("multiplexer", r"sg13g2_mux"),
    ("delay cell", r"sg13g2_dly"),
    ("antenna diode", r"sg13g2_antenna"),
    ("flip-flop", r"sg13g2_s?df"),
    ("tie cell", r"sg13g2_tie"),
    ("macro", r"RM_IHPSG13_"),
]


class InputError(Exception):
    pass


def kind(master):
    for name, pattern in KINDS:
        if re.match(pattern, master):
            return name
    return "logic gate"


def def_records(path):
    # Each statement of the COMPONENTS and NETS sections, with its section, and the units
    section = None
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    yield "UNITS", words[3]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            record.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(record)
                record = []


def read_def(path, with_fill=False, connections=None):
    # Components by name (master, place) and nets by name (pins, wiring), fill aside
    # unless asked for, and each instance's pins with their nets if a dictionary is given
    components = {}
    nets = {}
    for section, text in def_records(path):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise InputError(f"{path}: component line not read: {text[:120]}")
            if match.group(2).startswith("sg13g2_fill_") and not with_fill:
                continue
            components[match.group(1)] = (match.group(2), match.group(4, 5, 6))
        elif section == "NETS":
            match = re.match(r"- (\S+)(.*?)(\+ (ROUTED|FIXED|COVER|NOSHIELD).*)?;$", text)
            if not match:
                raise InputError(f"{path}: net line not read: {text[:120]}")
            pins = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", match.group(2))))
            nets[match.group(1)] = (pins, match.group(3) or "")
            if connections is not None:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                    connections.setdefault(inst, set()).add((pin, match.group(1)))
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or no NETS")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--step", action="append", required=True, metavar="NAME=DEF",
                        help="DEF after each step, in order")
    parser.add_argument("--limit-pct", type=float, required=True, help="largest share of changed start instances")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, counted apart")
    parser.add_argument("--with-fill", action="store_true", help="count fill cells too")
    args = parser.parse_args()

    try:
        print(f"count changes: start {args.start}", flush=True)
        start_pins = {}
        start, start_nets = read_def(args.start, args.with_fill, start_pins)
        final_pins = {}
        steps = []
        for entry in args.step:
            name, _, path = entry.partition("=")
            if not path:
                raise InputError(f"step {entry} is not NAME=DEF")
            print(f"count changes: step {name}, {path}", flush=True)
            steps.append((name,) + read_def(path, args.with_fill, final_pins if entry == args.step[-1] else None))
    except (InputError, OSError) as error:
        print(f"FAIL count changes: {error}")
        return 1

    # Attribute each change to the first step that made it
    changes = {}
    for name, components, _ in steps:
        for inst, (master, place) in components.items():
            if inst in changes:
                continue
            if inst not in start:
                changes[inst] = ("added", name, master)
            elif start[inst][0] != master:
                changes[inst] = ("resized", name, master)
            elif start[inst][1] != place:
                changes[inst] = ("moved", name, master)
        for inst, (master, _) in start.items():
            if inst not in components and inst not in changes:
                changes[inst] = ("removed", name, master)

    # Count the rerouted nets of the last step against the start
    final_nets = steps[-1][2]
    rewired = sorted(net for net in final_nets if net not in start_nets or start_nets[net][0] != final_nets[net][0])
    rerouted = sorted(net for net in final_nets if net in start_nets and start_nets[net][0] == final_nets[net][0]
                      and start_nets[net][1] != final_nets[net][1])
    gone = sorted(net for net in start_nets if net not in final_nets)

    lines = []
    share = 100.0 * len(changes) / len(start)
    lines.append(f"start instances {len(start)}")
    lines.append(f"changed instances {len(changes)}")
    lines.append(f"changed_pct {share:.2f}")
    lines.append(f"limit_pct {args.limit_pct:g}")
    for action in ("added", "removed", "resized", "moved"):
        lines.append(f"{action} {sum(1 for change in changes.values() if change[0] == action)}")
    lines.append("")
    lines.append(f"{'step':<10} {'change':<8} {'kind':<20} {'count':>6}")
    counts = {}
    for inst, (action, step, master) in changes.items():
        spare = args.spare_prefix and inst.startswith(args.spare_prefix)
        key = (step, action, f"spare {kind(master)}" if spare else kind(master))
        counts[key] = counts.get(key, 0) + 1
    order = [name for name, _, _ in steps]
    for (step, action, kind_name), count in sorted(counts.items(), key=lambda item: (order.index(item[0][0]), item[0][1:])):
        lines.append(f"{step:<10} {action:<8} {kind_name:<20} {count:>6}")
    lines.append("")
    lines.append(f"nets with new or changed pins {len(rewired)}")
    lines.append(f"nets with the same pins and new wiring {len(rerouted)}")
    lines.append(f"nets removed {len(gone)}")
    lines.append(f"nets rerouted {len(rewired) + len(rerouted)}")
    if args.spare_prefix:
        used = sorted(inst for inst in final_pins if inst.startswith(args.spare_prefix) and inst in start_pins
                      and final_pins[inst] != start_pins[inst])
        lines.append(f"spare cells used {len(used)}")
        used_kinds = {}
        for inst in used:
            used_kinds[steps[-1][1][inst][0]] = used_kinds.get(steps[-1][1][inst][0], 0) + 1
        for master, count in sorted(used_kinds.items()):
            lines.append(f"spare used {master} {count}")
        rewired_cells = sorted(inst for inst in final_pins if inst in start_pins and final_pins[inst] != start_pins[inst]
                               and not inst.startswith(args.spare_prefix))
        lines.append(f"other cells with a changed pin {len(rewired_cells)}")
        for inst in used + rewired_cells:
            lines.append(f"repinned {inst} {steps[-1][1][inst][0]}")
    for net in rewired:
        lines.append(f"rewired {net}")
    for net in rerouted:
        lines.append(f"rerouted {net}")
    for inst, (action, step, master) in sorted(changes.items()):
        lines.append(f"{action} {step} {inst} {master}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("rewired ", "rerouted ", "repinned ")) or (line.startswith(("added ", "moved ", "resized ", "removed "))
                                                        and len(line.split()) > 2):
            continue
        print(f"count changes: {line}" if line else "count changes:")
    print(f"count changes: report {args.out}")
    if share > args.limit_pct:
        print(f"FAIL count changes: {share:.2f}% of the start instances changed, over {args.limit_pct:g}%")
        return 1
    print(f"count changes: {share:.2f}% of the start instances changed, within {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
