#!/usr/bin/env python3
# Scan chain lengths and cut chains

import argparse
import re
import sys

from check_targets import InputError, read_chains


def lengths(args):
    chains = read_chains(args.chains)
    if not chains:
        raise InputError(f"{args.chains}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")
    sizes = [len(chains[k]) for k in range(len(chains))]
    with open(args.output, "w") as stream:
        for k, size in enumerate(sizes):
            stream.write(f"+chain_length_{k}={size}\n")
    print(f"scan chains: {len(sizes)} chains of {min(sizes)} to {max(sizes)} flip-flops in {args.chains}")


# Tie the shift input of the middle flip-flop of one chain low, which leaves the
# chain cut at that point.
def cut(args):
    chains = read_chains(args.chains)
    if args.chain not in chains:
        raise InputError(f"{args.chains}: no chain {args.chain}")
    chain = chains[args.chain]
    victim = chain[len(chain) // 2]
    with open(args.netlist) as stream:
        text = stream.read()
    name = re.escape(victim)
    instance = re.search(r"^\s*\w+\s+\\?" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        raise InputError(f"{args.netlist}: no instance {victim}")
    pins = instance.group(1)
    shift = re.search(r"\.SCD\s*\(\s*[^()]*?\s*\)", pins)
    if not shift:
        raise InputError(f"{args.netlist}: {victim} has no SCD pin")
    start = instance.start(1) + shift.start()
    end = instance.start(1) + shift.end()
    with open(args.output, "w") as stream:
        stream.write(text[:start] + ".SCD(1'b0)" + text[end:])
    print(f"scan chains: chain {args.chain} cut at {victim}, flip-flop {len(chain) // 2} of {len(chain)}, "
          f"written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lengths")
    command.add_argument("chains")
    command.add_argument("output")
    command.set_defaults(run=lengths)
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("chain", type=int)
    command.add_argument("output")
    command.set_defaults(run=cut)
    args = parser.parse_args()
    try:
        args.run(args)
    except (InputError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
