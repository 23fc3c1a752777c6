#!/usr/bin/env python3
"""Copy a hardened block's abstract with the antenna areas of its pins."""
import argparse
import re
import sys
from collections import defaultdict


def cell_antenna(lef_paths):
    gate = {}
    diff = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate[(macro, pin)] = gate.get((macro, pin), 0.0) + float(words[1])
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diff[(macro, pin)] = diff.get((macro, pin), 0.0) + float(words[1])
    return gate, diff


# Gate and diffusion area on each port's net, from the block's netlist
def port_areas(netlist, gate, diff):
    text = open(netlist).read()
    gates = defaultdict(float)
    diffs = defaultdict(float)
    seen = set()
    instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, _, body in instance.findall(text):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.replace(" ", "")
            seen.add(net)
            gates[net] += gate.get((cell, pin), 0.0)
            diffs[net] += diff.get((cell, pin), 0.0)
    return gates, diffs, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    gate, diff = cell_antenna(args.cell_lef)
    if not gate:
        print("abstract_antenna: no ANTENNAGATEAREA in the cell LEFs", file=sys.stderr)
        return 1
    gates, diffs, seen = port_areas(args.netlist, gate, diff)

    lines = open(args.abstract).read().splitlines(keepends=True)
    out = []
    pin = None
    annotated = {"INPUT": 0, "OUTPUT": 0}
    missing = []
    unread = []
    for line in lines:
        words = line.split()
        out.append(line)
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["DIRECTION"] and words[1] in annotated:
            indent = line[: len(line) - len(line.lstrip())]
            if words[1] == "INPUT" and gates.get(pin, 0.0) > 0.0:
                out.append(f"{indent}ANTENNAGATEAREA {gates[pin]:.6f} ;\n")
                annotated["INPUT"] += 1
            elif words[1] == "OUTPUT" and diffs.get(pin, 0.0) > 0.0:
                out.append(f"{indent}ANTENNADIFFAREA {diffs[pin]:.6f} ;\n")
                annotated["OUTPUT"] += 1
            elif words[1] == "INPUT" and pin not in seen:
                unread.append(pin)
            elif words[1] == "INPUT":
                missing.append(pin)
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None

    # An input with no gate behind it would pass every check, so it stops here.
    if missing:
        print(f"abstract_antenna: no gate area found for {len(missing)} inputs, "
              f"such as {', '.join(missing[:5])}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"abstract_antenna: {annotated['INPUT']} inputs and {annotated['OUTPUT']} outputs annotated, "
          f"unread inputs left as they are: {' '.join(unread) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
