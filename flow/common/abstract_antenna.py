#!/usr/bin/env python3
"""Copy a hardened block's abstract with the antenna figures of its pins.

The figures are measured on the block's own GDS, layer by layer, so that
the top's antenna check and repair see what lies inside the block behind
each pin. For each routing layer X from met1 up, the block's nets are formed
from the layers up to X alone (with the cut above X joined to X only), and
at each pin:

- ANTENNAGATEAREA g LAYER X: the gate area that joins the pin first on X
  (a gate reached only through met3 inside the block does not count on a
  top wire of met2);
- ANTENNADIFFAREA d LAYER X: the same for drain and diode diffusion;
- ANTENNAPARTIALMETALSIDEAREA s LAYER X: the side area (perimeter times the
  layer's THICKNESS in the technology LEF) of the block's own X metal joined
  to the pin through layers up to X;
- ANTENNAPARTIALCUTAREA c LAYER V: the area of the cut V above X on it.

A side area is summed over the groups that the block's hierarchy holds
the net's shapes in, each merged on its own: the block's own wires, the
via cells' pads (cells named VIA_ that the block places) and the other
cells' shapes, as the top's GDS check counts them. A layer's value counts
from that layer up. An input with no gate behind it
at any layer gets ANTENNAGATEAREA 0.06, as every input of a cell or macro
must carry one. Any other antenna line of the abstract is dropped.

Gates are poly over diffusion; diffusion that poly does not cover is a
drain or a diode. Metal is each layer's drawing and pin shapes (sky130 GDS
layers).
"""
import argparse
import re
import sys

import klayout.db as db

GDS = {
    "diff": [(65, 20)],
    "poly": [(66, 20)],
    "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)],
    "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)],
    "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)],
    "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)],
    "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)],
    "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
# each routing layer with the cut above it
STACK = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"),
         ("met4", "via4"), ("met5", None)]
UNREAD_GATE = 0.06
METALS = [metal for metal, _ in STACK]
GROUPS = ["own", "via", "cell"]


def split_groups(layout, top):
    """Moves each metal shape to a layer of its group (GROUPS); returns
    {(metal, group): [(layer, datatype), ...]}."""
    vias = {inst.cell_index for inst in top.each_inst()
            if layout.cell(inst.cell_index).name.startswith("VIA_")}
    specs = {}
    for cell in layout.each_cell():
        index = cell.cell_index()
        group = "own" if index == top.cell_index() else "via" if index in vias else "cell"
        for metal in METALS:
            for layer, datatype in GDS[metal]:
                source = layout.find_layer(layer, datatype)
                if source is None:
                    continue
                target_spec = (layer + 100 * (1 + GROUPS.index(group)), datatype)
                target = layout.layer(*target_spec)
                specs.setdefault((metal, group), set()).add(target_spec)
                if not cell.shapes(source).is_empty():
                    cell.move(source, target)
    return {key: sorted(value) for key, value in specs.items()}


def thicknesses(path):
    found = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["THICKNESS"]:
            found[layer] = float(words[1])
    for metal, _ in STACK:
        if metal not in found:
            raise SystemExit(f"abstract_antenna: no THICKNESS for {metal} in {path}")
    return found


def abstract_pins(lines):
    """Each pin's direction and its first port shape (layer, centre)."""
    pins = {}
    pin = layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shape": None}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and pins[pin]["shape"] is None:
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            pins[pin]["shape"] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    return pins


def measure(gds, top_name, pins, thickness, threads):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"abstract_antenna: no cell {top_name} in {gds}")
    dbu = layout.dbu
    group_specs = split_groups(layout, top)
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    regions = {}
    groups = {}
    for name, specs in GDS.items():
        if name in METALS:
            keys = [(f"{name}_{group}", group_specs.get((name, group), [])) for group in GROUPS]
        else:
            keys = [(name, specs)]
        for key, key_specs in keys:
            parts = [l2n.make_polygon_layer(layout.find_layer(*spec), f"{key}_{spec[1]}")
                     for spec in key_specs if layout.find_layer(*spec) is not None]
            if not parts:
                if name in ("diff", "poly", "licon", "mcon", "via"):
                    raise SystemExit(f"abstract_antenna: the GDS has no {name} layer")
                # a group with no shape on this layer
                parts = [l2n.make_polygon_layer(layout.layer(), f"{key}_empty")]
            region = parts[0]
            for part in parts[1:]:
                region = region + part
            if len(parts) > 1:
                l2n.register(region, key)
            regions[key] = region
        if name in METALS:
            groups[name] = [regions[f"{name}_{group}"] for group in GROUPS]
    for metal in ("li1", "met1", "met2"):
        if not any(group_specs.get((metal, group)) for group in GROUPS):
            raise SystemExit(f"abstract_antenna: the GDS has no {metal} layer")
    gate = regions["poly"] & regions["diff"]
    drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(drain, "drain")
    for region in (gate, drain, regions["poly"], regions["licon"]):
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(drain, regions["licon"])
    for part in groups["li1"]:
        l2n.connect(regions["licon"], part)

    # figures[pin][metal] = (gate, diff, side, cut), each on the pin's net
    # formed from the layers up to metal
    figures = {pin: {} for pin in pins}
    below = None
    for metal, cut in STACK:
        # the metal's groups are one conductor
        parts = groups[metal]
        for number, part in enumerate(parts):
            l2n.connect(part)
            for other in parts[number + 1:]:
                l2n.connect(part, other)
            if below is not None:
                l2n.connect(regions[below], part)
            if cut is not None:
                l2n.connect(part, regions[cut])
        if cut is not None:
            l2n.connect(regions[cut])
        below = cut
        if metal == "li1":
            continue
        l2n.extract_netlist()
        for pin, info in pins.items():
            layer, x, y = info["shape"]
            if [m for m, _ in STACK].index(layer) > [m for m, _ in STACK].index(metal):
                continue
            net = l2n.probe_net(groups[layer][0], db.DPoint(x, y))
            if net is None:
                raise SystemExit(f"abstract_antenna: no {layer} shape at pin {pin} ({x}, {y})")

            def area(region):
                return l2n.shapes_of_net(net, region, True).area() * dbu * dbu

            side = sum(l2n.shapes_of_net(net, part, True).perimeter()
                       for part in groups[metal]) * dbu * thickness[metal]
            figures[pin][metal] = (area(gate), area(drain), side, area(regions[cut]) if cut else 0.0)
        l2n.reset_extracted()
    return figures


def antenna_lines(direction, stages, indent):
    lines = []
    previous_gate = previous_diff = 0.0
    for metal, cut in STACK:
        if metal not in stages:
            continue
        gate, diff, side, cut_area = stages[metal]
        if gate > previous_gate + 1e-6:
            lines.append(f"{indent}ANTENNAGATEAREA {gate - previous_gate:.4f} LAYER {metal} ;")
            previous_gate = gate
        if diff > previous_diff + 1e-6:
            lines.append(f"{indent}ANTENNADIFFAREA {diff - previous_diff:.4f} LAYER {metal} ;")
            previous_diff = diff
        if side > 1e-6:
            lines.append(f"{indent}ANTENNAPARTIALMETALSIDEAREA {side:.4f} LAYER {metal} ;")
        if cut and cut_area > 1e-6:
            lines.append(f"{indent}ANTENNAPARTIALCUTAREA {cut_area:.4f} LAYER {cut} ;")
    if direction == "INPUT" and previous_gate <= 0.0:
        lines.insert(0, f"{indent}ANTENNAGATEAREA {UNREAD_GATE} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines(keepends=True)
    pins = abstract_pins(lines)
    signal = {pin: info for pin, info in pins.items()
              if info["direction"] in ("INPUT", "OUTPUT", "INOUT") and info["shape"]}
    # supply pins carry no antenna figures
    signal = {pin: info for pin, info in signal.items() if not re.fullmatch(r"VPWR|VGND|vccd1|vssd1", pin)}
    figures = measure(args.gds, args.top, signal, thicknesses(args.tech_lef), args.threads)

    out = []
    pin = None
    counts = {"gate": 0, "diff": 0, "unread": []}
    for line in lines:
        words = line.split()
        if pin and words and words[0].startswith("ANTENNA"):
            continue
        out.append(line)
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["DIRECTION"] and pin in signal:
            indent = line[: len(line) - len(line.lstrip())]
            added = antenna_lines(words[1], figures[pin], indent)
            out.extend(entry + "\n" for entry in added)
            if any("ANTENNAGATEAREA" in entry and "LAYER" in entry for entry in added):
                counts["gate"] += 1
            elif words[1] == "INPUT":
                counts["unread"].append(pin)
            if any("ANTENNADIFFAREA" in entry for entry in added):
                counts["diff"] += 1
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"abstract_antenna: {len(signal)} signal pins measured on {args.gds}: "
          f"{counts['gate']} with gates behind them, {counts['diff']} with diffusion; "
          f"inputs with no gate, given {UNREAD_GATE}: {' '.join(counts['unread']) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
