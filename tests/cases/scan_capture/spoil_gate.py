#!/usr/bin/env python3
"""A netlist with one gate in front of a flop's D input swapped for another function."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "scan_shift"))
import scan_chains  # noqa: E402

# pairs of kit cells with the same pins and different functions
SWAPS = {
    "and2": "or2", "or2": "and2",
    "nand2": "nor2", "nor2": "nand2",
    "and3": "or3", "or3": "and3",
    "nand3": "nor3", "nor3": "nand3",
    "a21oi": "o21ai", "o21ai": "a21oi",
    "a21o": "o21a", "o21a": "a21o",
    "a22oi": "o22ai", "o22ai": "a22oi",
    "a22o": "o22a", "o22a": "a22o",
}
CELL = re.compile(r"^sky130_fd_sc_hd__([a-z0-9]+)_(\d+)$")


def gate_before(design, module, flop):
    """The first cell in front of the flop's D input that is not a buffer or an inverter."""
    drivers, pin_nets = design.graph(module)
    net = pin_nets.get((flop, "D"))
    while net in drivers:
        name, _pin = drivers[net]
        cell = module.instances[name][0]
        if not scan_chains.PASS_THROUGH.match(cell):
            return name, cell
        net = pin_nets[(name, "A")]
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flop", required=True, help="pattern of the flop's name; the first that fits is taken")
    arguments = parser.parse_args()

    modules = {}
    scan_chains.parse_netlist(arguments.netlist, modules)
    design = scan_chains.Design(modules, scan_chains.read_cell_directions(arguments.models))
    module = modules[arguments.top]
    known = design.cell_outputs

    for flop in sorted(module.instances):
        cell = module.instances[flop][0]
        if not scan_chains.SCAN_FLOP.match(cell) or not fnmatch.fnmatchcase(flop.lstrip("\\"), arguments.flop):
            continue
        gate, gate_cell = gate_before(design, module, flop)
        kind = CELL.match(gate_cell or "")
        if not kind or kind.group(1) not in SWAPS:
            continue
        swapped = f"sky130_fd_sc_hd__{SWAPS[kind.group(1)]}_{kind.group(2)}"
        if swapped not in known:
            continue
        break
    else:
        print(f"spoil: no flop like {arguments.flop} has a gate in front of D that can be swapped")
        return 1

    with open(arguments.netlist) as source:
        text = source.read()
    text, count = re.subn(rf"^(\s*){re.escape(gate_cell)}(\s+{re.escape(gate)}\s*\()",
                          lambda match: match.group(1) + swapped + match.group(2), text, flags=re.M)
    if count != 1:
        print(f"spoil: {gate} found {count} times")
        return 1
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"spoil: {gate} in front of {flop.lstrip(chr(92))} changed from {gate_cell} to {swapped}")
    print(f"SPOILED {flop.lstrip(chr(92))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
