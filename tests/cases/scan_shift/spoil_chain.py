#!/usr/bin/env python3
"""Spoiled copies of a netlist for the scan shift self-test."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "scan_shift"))
import scan_chains  # noqa: E402


def set_pin(text, instance, pin, value):
    """The netlist text with one pin of one instance connected to value."""
    start = text.find(f" {instance} ")
    if start < 0:
        raise scan_chains.ChainError(f"no instance {instance}")
    end = text.index(");", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", lambda _match: f".{pin}({value} )", statement)
    if count != 1:
        raise scan_chains.ChainError(f"{instance} has {count} pins {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop of the chain, counted from scan_in")
    parser.add_argument("--fault", choices=("skip", "hold"), required=True)
    arguments = parser.parse_args()

    modules = {}
    scan_chains.parse_netlist(arguments.netlist, modules)
    design = scan_chains.Design(modules, scan_chains.read_cell_directions(arguments.models))
    module = modules[arguments.top]
    flops, _inverted = design.chain(module, arguments.chain)
    if not 0 <= arguments.position < len(flops) - 1:
        print(f"spoil: chain {arguments.chain} has {len(flops)} flops")
        return 1
    flop = flops[arguments.position]

    with open(arguments.netlist) as source:
        text = source.read()

    # skip: the next flop takes this one's scan data, so this flop leaves
    # the chain and the chain is one shorter
    if arguments.fault == "skip":
        _drivers, pin_nets = design.graph(module)
        following = flops[arguments.position + 1]
        text = set_pin(text, following, "SCD", pin_nets[(flop, "SCD")])
        note = f"{following} takes the scan data of {flop}"

    # hold: the flop's scan enable is tied low, so it loads its D input
    # while the rest of the chain shifts
    else:
        text = set_pin(text, flop, "SCE", "1'b0")
        note = f"{flop} has its scan enable tied low"

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"spoil: chain {arguments.chain}: {note.replace(chr(92), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
