#!/usr/bin/env python3
"""Copy a flat netlist with output ports turned into internal wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"no module {top}")

    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top}({', '.join(kept)});"

    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            raise ValueError(f"port {port} of {top} is not declared as an output")
        # A netlist that declares the net again keeps that declaration alone.
        redeclared = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        if redeclared:
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(r"\1wire\2" + port + ";", body, count=1)

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        text = remove_ports(text, arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print(f"remove_port: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
