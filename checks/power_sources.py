#!/usr/bin/env python3
"""Feed points of the top's supply nets where the SoC grid meets them."""
import argparse
import os
import re
import sys

# The SoC's grid joins our met5 supply straps where they reach the die's
# east and west edges, so each strap gets one feed point at each end that
# lies within the edge margin. The point sits half a strap width inside the
# end, on the wire's centre line, so that it lies on the wire whatever the
# end extension.

WIRE = re.compile(
    r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+ SHAPE (\S+)\s+)?"
    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_def(path, nets, layer):
    """Return the DEF's units, die box and each net's straps on the layer,
    as (y, x_low, x_high, width) in database units."""
    units = None
    die = None
    straps = {net: [] for net in nets}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: die area is not a rectangle: {text}")
                die = numbers
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("END SPECIALNETS"):
                section = None
                net = None
            elif section == "special":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name if name in straps else None
                    text = text[len(name) + 2:]
                if net is None:
                    continue
                for wire in WIRE.finditer(text):
                    wire_layer, width, _, x1, y1, x2, y2 = wire.groups()
                    if wire_layer != layer:
                        continue
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                    if y1 != y2:
                        raise ValueError(f"{path}: {net} has a {layer} wire that is not east to west: {text}")
                    straps[net].append((y1, min(x1, x2), max(x1, x2), int(width)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    for name, found in straps.items():
        if not found:
            raise ValueError(f"{path}: no {layer} straps on {name}")
    return units, die, straps


def join_spans(segments):
    """Merge collinear segments that touch into whole straps."""
    spans = []
    for y, low, high, width in sorted(segments):
        if spans and spans[-1][0] == y and low <= spans[-1][2]:
            spans[-1][2] = max(spans[-1][2], high)
            spans[-1][3] = min(spans[-1][3], width)
        else:
            spans.append([y, low, high, width])
    return spans


def feed_points(spans, die, margin):
    points = []
    unfed = []
    for y, low, high, width in spans:
        fed = False
        if low - die[0] <= margin:
            points.append((low + width // 2, y))
            fed = True
        if die[2] - high <= margin:
            points.append((high - width // 2, y))
            fed = True
        if not fed:
            unfed.append((y, low, high))
    return points, unfed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the top's routed DEF")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--edge-margin", type=float, default=20.0,
                        help="um between a strap's end and the die edge that still counts as reaching it")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    try:
        units, die, straps = read_def(args.def_file, nets, args.layer)
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    margin = round(args.edge_margin * units)
    lines = []
    for net in nets:
        spans = join_spans(straps[net])
        points, unfed = feed_points(spans, die, margin)
        for y, low, high in unfed:
            print(f"power_sources: {net} strap at y {y / units:.3f} um ({low / units:.2f} to {high / units:.2f}) "
                  f"reaches neither edge and gets no feed point", file=sys.stderr)
        if not points:
            print(f"power_sources: {net} has no {args.layer} strap that reaches the die's edge", file=sys.stderr)
            return 1
        # one strap a line
        rows = {}
        for x, y in points:
            rows.setdefault(y, []).append(f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {', '.join(row)}," for row in rows.values())
        lines.append("]")
        print(f"power_sources: {net}: {len(spans)} straps, {len(points)} feed points", file=sys.stderr)

    origin = os.path.relpath(args.def_file)
    print(f"# Feed points where the SoC grid meets the {args.layer} straps at the die's edge,")
    print(f"# generated by make power-sources (checks/power_sources.py) from {origin}")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
