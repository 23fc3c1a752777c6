#!/usr/bin/env python3
"""One-instance Verilog wrapper of a LEF macro, for linking its Liberty view."""
import argparse
import re
import sys


def macro_pins(path, macro):
    """Signal pins of a macro in file order: name -> (direction, [bit indices])."""
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"wrapper: {path} has no macro {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin.group(2), re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION (\S+) ;", pin.group(2), re.M)
        if not direction:
            sys.exit(f"wrapper: {macro} pin {pin.group(1)} has no DIRECTION")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin.group(1))
        name, index = (bit.group(1), int(bit.group(2))) if bit else (pin.group(1), None)
        if not re.fullmatch(r"\w+", name):
            sys.exit(f"wrapper: {macro} pin {pin.group(1)} is not a plain name")
        kind = direction.group(1).lower()
        if kind not in ("input", "output", "inout"):
            sys.exit(f"wrapper: {macro} pin {pin.group(1)} has direction {direction.group(1)}")
        known = pins.setdefault(name, (kind, []))
        if known[0] != kind:
            sys.exit(f"wrapper: {macro} bus {name} mixes directions")
        known[1].append(index)
    if not pins:
        sys.exit(f"wrapper: {macro} has no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--module", required=True, help="name of the wrapper module")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = macro_pins(args.lef, args.macro)
    declarations = []
    connections = []
    for name, (kind, indices) in pins.items():
        if indices == [None]:
            declarations.append(f"  {kind} {name};")
        else:
            if None in indices:
                sys.exit(f"wrapper: {args.macro} pin {name} is both a bus and a single bit")
            low, high = min(indices), max(indices)
            if sorted(indices) != list(range(low, high + 1)):
                sys.exit(f"wrapper: {args.macro} bus {name} has gaps")
            declarations.append(f"  {kind} [{high}:{low}] {name};")
        connections.append(f"    .{name}({name})")

    with open(args.output, "w") as handle:
        handle.write(f"module {args.module} ({', '.join(pins)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write(f"  {args.macro} u_block (\n" + ",\n".join(connections) + "\n  );\n")
        handle.write("endmodule\n")
    print(f"wrapper: {args.module} around {args.macro}, {len(pins)} ports, "
          f"{sum(len(indices) for _, indices in pins.values())} bits")


if __name__ == "__main__":
    main()
