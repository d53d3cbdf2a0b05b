#!/usr/bin/env python3
"""Breach logic of the ingress ports and the spare cells that change it"""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_changes import def_records  # noqa: E402

PORTS = 8
VECTORS = 8192
MASK = (1 << VECTORS) - 1
FANOUT_LIMIT = 8
CLUSTER = re.compile(r"^(spare_\d+)_")


class QueryError(Exception):
    pass


def read_functions(liberty):
    # Output functions of every combinational cell, as Python expressions on integers
    text = Path(liberty).read_text()
    functions = {}
    for cell in re.finditer(r'\n  cell \("?(\w+)"?\)\s*\{(.*?)\n  \}', text, re.S):
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{[^{}]*?direction : "?output"?;[^{}]*?function : "([^"]+)"',
                               cell.group(2), re.S):
            if re.search(r"\bIQN?\b", pin.group(2)):
                continue
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    if not functions:
        raise QueryError(f"no cell function in {liberty}")
    return functions


def read_netlist(path):
    # Instances with their pins, the driver of each net and its loads
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins)
    if not cells:
        raise QueryError(f"no instance in {path}")
    return cells


def read_places(path):
    # Lower-left corner of every placed instance, in um
    units = None
    places = {}
    for section, text in def_records(path):
        if section == "UNITS":
            units = float(text)
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise QueryError(f"no placed instance in {path}")
    return places


def def_name(name):
    # Netlist names carry the escapes that DEF leaves out
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin in ("Q", "Q_N", "L_LO", "L_HI"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, name, pin="Q"):
        # The output net of a register found by its RTL name
        found = [cell for cell in self.cells if cell.startswith(f"\\{name}$") or cell.startswith(f"{name}$")]
        if len(found) != 1:
            raise QueryError(f"register {name}: {len(found)} matches")
        return self.cells[found[0]][1][pin], found[0]

    def combinational(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        master = self.cells[driver[0]][0]
        if driver[1] in self.functions.get(master, {}):
            return driver
        return None

    def cone(self, sinks):
        # Nets of the fan-in cone in evaluation order, and its leaves
        order, seen, leaves = [], set(), set()
        stack = [(net, False) for net in sinks]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = self.combinational(net)
            if driver is None:
                leaves.add(net)
                continue
            stack.append((net, True))
            for pin, source in self.cells[driver[0]][1].items():
                if pin != driver[1] and source:
                    stack.append((source, False))
        return order, leaves

    def simulate(self, order, values, forced=None):
        values = dict(values)
        for net in order:
            if forced and net in forced:
                values[net] = forced[net](values)
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {other: values[source] for other, source in pins.items() if other != pin and source in values}
            values[net] = eval(self.functions[master][pin], {}, inputs) & MASK
        return values


def find_port(netlist, port, seed):
    # Find the breach logic of one port by its function
    prefix = f"u_ig{port}."
    seen_net, seen_cell = netlist.register(prefix + "breach_seen")
    errors = [cell for cell in netlist.cells if cell.startswith(f"\\{prefix}errors[")]
    if len(errors) != 16:
        raise QueryError(f"port {port}: {len(errors)} error counter bits")
    sinks = [netlist.cells[seen_cell][1]["D"]] + [netlist.cells[cell][1]["D"] for cell in errors]
    order, leaves = netlist.cone(sinks)
    generator = random.Random(seed)
    values = {net: generator.getrandbits(VECTORS) for net in leaves}

    # Reference signals from the registers
    phase = [netlist.register(f"phase[{bit}]")[0] for bit in range(4)]
    granted = netlist.register(prefix + "granted")[0]
    valid = netlist.register(prefix + "valid_q")[0]
    running = netlist.register(prefix + "sampled_running")[0]
    active = netlist.register(prefix + "cell_active")[0]
    for net in phase + [granted, valid, running, active, seen_net]:
        if net not in leaves:
            raise QueryError(f"port {port}: {net} is not in the breach cone")
    beat0 = values[phase[0]] & ~values[phase[1]] & ~values[phase[2]] & ~values[phase[3]] & MASK
    start = beat0 & values[granted] & values[valid]
    in_cell = (beat0 & start) | (~beat0 & values[active]) & MASK
    old_breach = values[running] & (in_cell ^ values[valid]) & MASK
    expected = ((beat0 & values[granted]) | (~beat0 & values[active])) & MASK
    new_breach = values[running] & (expected ^ values[valid]) & MASK
    values = netlist.simulate(order, values)

    # The gates that compare the cell with the valid pin
    # Each output is the breach before the running flag, and one input is the valid flag
    # itself, so that input can take the valid flag or a grant of beat 0. Repair can
    # leave copies of the gate, each with some of the loads; every copy is changed.
    compare = (in_cell ^ values[valid]) & MASK
    gates = []
    for net in order:
        if values[net] not in (compare, ~compare & MASK):
            continue
        name, out_pin = netlist.driver[net]
        for pin, source in netlist.cells[name][1].items():
            if pin == out_pin or source not in values:
                continue
            if values[source] == values[valid]:
                gates.append((name, net, pin, source, False))
            elif values[source] == ~values[valid] & MASK:
                gates.append((name, net, pin, source, True))
    if not gates:
        raise QueryError(f"port {port}: no gate compares the cell with the valid flag")
    if len({(netlist.cells[name][0], pin, source, inverted) for name, _, pin, source, inverted in gates}) != 1:
        raise QueryError(f"port {port}: {len(gates)} gates compare the cell with the valid flag in different ways")
    name, net, pin, source, inverted = gates[0]

    # Check the change by simulation
    # With the valid input taking valid or a grant of beat 0, the flag's next value must be
    # the new breach of beat 0, or the flag and the new breach after it, and every sink
    # must change only where a grant of beat 0 went unused.
    grant_beat0 = (beat0 & values[granted]) & MASK
    changed_valid = values[valid] | grant_beat0
    master = netlist.cells[name][0]

    def changed_gate(gate, output):
        pins = netlist.cells[gate][1]
        out_pin = netlist.driver[output][1]

        def evaluate(current):
            inputs = {other: current[net_of] for other, net_of in pins.items() if other != out_pin
                      and net_of in current}
            inputs[pin] = (~changed_valid if inverted else changed_valid) & MASK
            return eval(netlist.functions[master][out_pin], {}, inputs) & MASK
        return evaluate

    start_values = {leaf: values[leaf] for leaf in leaves}
    after = netlist.simulate(order, start_values, {output: changed_gate(gate, output) for gate, output, *_ in gates})
    seen_next = ((beat0 & new_breach) | (~beat0 & (values[seen_net] | new_breach))) & MASK
    if after[sinks[0]] != seen_next:
        raise QueryError(f"port {port}: the breach flag's next value differs from the new breach")
    unused = (beat0 & values[granted] & ~values[valid] & values[running]) & MASK
    for sink in sinks:
        if (after[sink] ^ values[sink]) & ~unused & MASK:
            raise QueryError(f"port {port}: {sink} changes outside an unused grant")
    if not any((after[sink] ^ values[sink]) for sink in sinks):
        raise QueryError(f"port {port}: no sink changes")

    # Nets that carry beat 0, the grant and the valid flag, for the spare's inputs
    def carriers(reference):
        return [candidate for candidate in order + sorted(leaves) if values.get(candidate) == reference]

    return {
        "port": port,
        "gate": name,
        "gates": [gate for gate, *_ in gates],
        "gate_master": master,
        "gate_output": net,
        "pin": pin,
        "pin_net": source,
        "pin_inverted": inverted,
        "beat0": carriers(beat0),
        "granted": carriers(values[granted]),
        "valid": carriers(values[valid]),
        "valid_low": carriers(~values[valid] & MASK),
        "changed_sinks": sum(1 for sink in sinks if after[sink] != values[sink]),
        "old_breach_differs": old_breach != new_breach,
    }


def beat0_nets(netlist):
    # Nets anywhere in the design that carry beat 0, found among the nets that depend on
    # the phase registers alone
    phase = [netlist.register(f"phase[{bit}]")[0] for bit in range(4)]
    generator = random.Random(0)
    values = {net: generator.getrandbits(VECTORS) for net in phase}
    beat0 = values[phase[0]] & ~values[phase[1]] & ~values[phase[2]] & ~values[phase[3]] & MASK
    decoded = set()
    frontier = list(phase)
    while frontier:
        net = frontier.pop()
        for name, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            for pin in netlist.functions.get(master, {}):
                output = pins.get(pin)
                if not output or output in decoded:
                    continue
                order, leaves = netlist.cone([output])
                if leaves <= set(phase):
                    decoded.add(output)
                    frontier.append(output)
    values = netlist.simulate(sorted(decoded, key=lambda net: len(netlist.cone([net])[0])), values)
    return [net for net in sorted(decoded) if values[net] == beat0]


def load_count(netlist, net):
    return len(netlist.loads.get(net, []))


def read_slacks(path):
    # Setup slack of each net's driver, in ns
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise QueryError(f"net slack line not read: {line}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise QueryError(f"no net slack in {path}")
    return slacks


def nearest_tap(netlist, places, nets, point, extra_loads, slacks, min_slack):
    # The net with room for one more load whose driver is nearest, among those with the
    # setup slack to carry the new wire; failing that, the one with the most slack
    best = None
    fallback = None
    for net in nets:
        if load_count(netlist, net) + extra_loads.get(net, 0) >= FANOUT_LIMIT:
            continue
        driver = netlist.driver.get(net)
        if driver is None or def_name(driver[0]) not in places or def_name(net) not in slacks:
            continue
        slack = slacks[def_name(net)]
        _, x, y = places[def_name(driver[0])]
        distance = abs(x - point[0]) + abs(y - point[1])
        if slack >= min_slack and (best is None or distance < best[0]):
            best = (distance, net)
        if fallback is None or slack > fallback[0]:
            fallback = (slack, net)
    if best is None and fallback is None:
        raise QueryError(f"no net with room among {nets[:6]}")
    if best is None:
        print(f"breach query: no net with {min_slack} ns of setup slack among {nets[:6]}, taking"
              f" {def_name(fallback[1])} with {fallback[0]:.3f} ns", flush=True)
        return fallback[1]
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--liberty", required=True, help="cell library with functions")
    parser.add_argument("--plan", required=True, help="edits to write, for the layout script")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--net-slack", required=True, help="setup slack of each net's driver")
    parser.add_argument("--min-slack", type=float, default=2.0,
                        help="setup slack (ns) that a tapped net must have before the change")
    args = parser.parse_args()

    try:
        print(f"breach query: reading {args.netlist}", flush=True)
        netlist = Netlist(read_netlist(args.netlist), read_functions(args.liberty))
        places = read_places(args.def_path)
        slacks = read_slacks(args.net_slack)
        shared_beat0 = beat0_nets(netlist)
        print(f"breach query: {len(shared_beat0)} nets carry beat 0 outside the ports' cones", flush=True)
        found = []
        for port in range(PORTS):
            found.append(find_port(netlist, port, seed=port + 1))
            found[-1]["beat0"] += [net for net in shared_beat0 if net not in found[-1]["beat0"]]
            print(f"breach query: port {port}: gate {found[-1]['gate']} ({found[-1]['gate_master']}),"
                  f" valid on pin {found[-1]['pin']}{' inverted' if found[-1]['pin_inverted'] else ''}", flush=True)
    except (QueryError, OSError) as error:
        print(f"FAIL breach query: {error}")
        return 1

    # Spare cells that no net other than their ties uses
    spares = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        match = CLUSTER.match(def_name(name))
        if not match:
            continue
        outputs = [pin for pin in pins if pin in netlist.functions.get(master, {})]
        inputs = [net for pin, net in pins.items() if pin not in outputs]
        if any(pins.get(pin) for pin in outputs) or any(not net.startswith(match.group(1) + "_low_") for net in inputs):
            continue
        spares[match.group(1)].append((def_name(name), master))
    if not spares:
        print("FAIL breach query: no free spare cell")
        return 1
    centres = {}
    for cluster, members in spares.items():
        points = [places[name][1:] for name, _ in members]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Plan each port's change through the nearest cluster that has the cells
    # The valid input takes valid or a grant of beat 0, made by one of two recipes: an
    # AND-OR-invert, which gives the complement, or two NAND gates, which give the true
    # value from the valid flag's complement. An inverter makes a missing polarity, so a
    # cluster serves two ports.
    lines = []
    report = []
    extra_loads = defaultdict(int)

    def recipe_cells(recipe, item):
        if recipe == "and-or-invert":
            cells, true_value = ["sg13g2_a21oi_2"], False
        else:
            cells, true_value = ["sg13g2_nand2_2", "sg13g2_nand2_2"], True
            if not item["valid_low"]:
                cells.append("sg13g2_inv_2")
        if true_value == item["pin_inverted"]:
            cells.append("sg13g2_inv_2")
        return cells, true_value

    def take(free, masters):
        free = list(free)
        taken = []
        for master in masters:
            match = next((cell for cell in free if cell[1] == master), None)
            if match is None:
                return None, None
            free.remove(match)
            taken.append(match)
        return taken, free

    for item in found:
        port = item["port"]
        gate_place = places[def_name(item["gate"])][1:]
        options = []
        for cluster, point in centres.items():
            distance = abs(point[0] - gate_place[0]) + abs(point[1] - gate_place[1])
            for recipe in ("and-or-invert", "two-nand"):
                masters, true_value = recipe_cells(recipe, item)
                taken, _ = take(spares[cluster], masters)
                if taken:
                    options.append((distance, len(masters), cluster, recipe))
        if not options:
            print(f"FAIL breach query: port {port}: no cluster has the cells of either recipe")
            return 1
        distance, _, cluster, recipe = min(options)
        masters, true_value = recipe_cells(recipe, item)
        cells, spares[cluster] = take(spares[cluster], masters)
        names = [name for name, _ in cells]

        def tap(nets):
            net = nearest_tap(netlist, places, nets, centres[cluster], extra_loads, slacks, args.min_slack)
            extra_loads[net] += 1
            return def_name(net)

        try:
            beat0 = tap(item["beat0"])
            granted = tap(item["granted"])
            if recipe == "and-or-invert":
                valid = tap(item["valid"])
            elif item["valid_low"]:
                valid = tap(item["valid_low"])
            else:
                valid = tap(item["valid"])
        except QueryError as error:
            print(f"FAIL breach query: port {port}: {error}")
            return 1
        base = f"eco3_ig{port}"
        if recipe == "and-or-invert":
            output = f"{base}_grant_or_valid_low"
            lines += [f"net {output}", f"pin {names[0]} A1 {beat0}", f"pin {names[0]} A2 {granted}",
                      f"pin {names[0]} B1 {valid}", f"pin {names[0]} Y {output}"]
            used = 1
        else:
            grant_low = f"{base}_grant_beat0_low"
            lines += [f"net {grant_low}", f"pin {names[0]} A {beat0}", f"pin {names[0]} B {granted}",
                      f"pin {names[0]} Y {grant_low}"]
            used = 2
            if not item["valid_low"]:
                valid_low = f"{base}_valid_low"
                lines += [f"net {valid_low}", f"pin {names[2]} A {valid}", f"pin {names[2]} Y {valid_low}"]
                valid = valid_low
                used = 3
            output = f"{base}_grant_or_valid"
            lines += [f"net {output}", f"pin {names[1]} A {grant_low}", f"pin {names[1]} B {valid}",
                      f"pin {names[1]} Y {output}"]
        if used < len(names):
            flipped = f"{base}_grant_or_valid" if output.endswith("_low") else f"{base}_grant_or_valid_low"
            lines += [f"net {flipped}", f"pin {names[used]} A {output}", f"pin {names[used]} Y {flipped}"]
            output = flipped
        for gate in item["gates"]:
            lines.append(f"pin {def_name(gate)} {item['pin']} {output}")
        report.append(f"port {port}: gate {' '.join(def_name(gate) for gate in item['gates'])} {item['gate_master']}"
                      f" pin {item['pin']}"
                      f" (was {def_name(item['pin_net'])}), cluster {cluster} at {distance:.0f} um, {recipe},"
                      f" spares {' '.join(names)}, beat 0 from {beat0}, grant from {granted}, valid from {valid},"
                      f" {item['changed_sinks']} of 17 sinks change")
    Path(args.plan).write_text("\n".join(lines) + "\n")
    Path(args.out).write_text("\n".join(report) + "\n")
    for line in report:
        print(f"breach query: {line}")
    print(f"breach query: {len(lines)} edits in {args.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
