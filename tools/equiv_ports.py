#!/usr/bin/env python3
# Netlist copy without scan outputs

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Find the one module
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit(f"equiv_ports: {args.netlist} holds {len(modules)} modules, expected one")
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)

    for port in args.ports:
        # Drop the port from the header
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv_ports: {args.netlist} has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)

        # Declare it as a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port.replace("\\", "\\\\") + ";", text)
        if count != 1:
            sys.exit(f"equiv_ports: found {count} output declarations of {port}")
        print(f"equiv_ports: {port} is a wire in {args.copy}")

    with open(args.copy, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
