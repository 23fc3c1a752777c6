#!/usr/bin/env python3
"""Process antenna check on a final GDS, macros' metal and gates included.

For each routing layer from li1 to met5, the nets are formed from the
layers up to it alone, as when that layer is etched, so a driver's or a
diode's diffusion protects a net only from the metal that joins it. Each
net's partial side-area ratio on the layer (its perimeter on the layer
times the layer's thickness, over the gate area on the net) is held to the
technology LEF's ANTENNADIFFSIDEAREARATIO at the diffusion area on the net,
and the area ratio of the cut above the layer, on the same nets, to its
ANTENNADIFFAREARATIO. Thickness and limits are read from the technology
LEF at run time. Nets joined to tap diffusion (the supplies, and tie-cell
outputs, which reach their supply through poly) are not judged.

A net's perimeter on a layer is summed over the groups that the layout's
hierarchy holds its shapes in, each group merged on its own: the top
cell's own wires, each routed block's own wires (a cell placed in the top
that holds via cells), the via cells' pads (cells named VIA_ that the top
or a block places) and the shapes of every other cell. So a via pad that
lies on a wire adds its own perimeter.

Gates are poly over diffusion; diffusion that poly does not cover is the
drains and diodes. Metal is each layer's drawing and pin shapes.

Writes one line a violation (layer, ratio, limit, gate and diffusion area,
location and, where DEFs are given, the cell that holds the gate)
and a summary line: "PASS antenna_gds: ..." or "FAIL antenna_gds: ...".
Exits 1 on a violation and 2 when the check could not run.
"""
import argparse
import json
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:  # the check cannot run without KLayout's module
    print("FAIL antenna_gds: the klayout Python module is missing", file=sys.stderr)
    sys.exit(2)

# sky130 GDS layers (layer, datatype): drawing and pin purposes
GDS = {
    "diff": [(65, 20)],
    "tap": [(65, 44)],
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
# routing layers, bottom up, each with the cut above it
STACK = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"),
         ("met4", "via4"), ("met5", None)]


METALS = [metal for metal, _ in STACK]
GROUPS = ["top", "block", "via", "cell"]


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(2)


def read_tech(path):
    """THICKNESS, ANTENNADIFFSIDEAREARATIO and ANTENNADIFFAREARATIO of each layer."""
    tech = {}
    layer = None
    text = open(path).read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
            tech.setdefault(layer, {})
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "THICKNESS":
            tech[layer]["thickness"] = float(words[1])
        elif layer and words[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            key = "side" if words[0] == "ANTENNADIFFSIDEAREARATIO" else "area"
            if words[1] == "PWL":
                points = [(float(a), float(b)) for a, b in
                          re.findall(r"\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)", line)]
                if len(points) < 2:
                    fail(f"unparsed {words[0]} of {layer} in {path}: {line.strip()}")
            else:
                points = [(0.0, float(words[1]))]
            tech[layer][key] = points
    for metal, cut in STACK:
        entry = tech.get(metal, {})
        if "thickness" not in entry or "side" not in entry:
            fail(f"the technology LEF gives {metal} no THICKNESS or ANTENNADIFFSIDEAREARATIO")
        if cut is not None and "area" not in tech.get(cut, {}):
            fail(f"the technology LEF gives {cut} no ANTENNADIFFAREARATIO")
    return tech


def pwl(points, x):
    """The limit at diffusion area x: linear between points, flat beyond."""
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 > x0 else y1
    return points[-1][1]


class Placements:
    """Names the cell instance at a point, from DEFs and LEFs."""

    def __init__(self, top_def, sub_defs, lefs):
        self.sizes = {}
        for path in lefs:
            self._read_lef(path)
        self.top = self._read_def(top_def)
        self.subs = {}
        for spec in sub_defs:
            master, path = spec.split("=", 1)
            self.subs[master] = self._read_def(path)

    def _read_lef(self, path):
        macro = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

    def _read_def(self, path):
        text = open(path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        comps = []
        grid = {}
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                section.group(1) if section else ""):
            width, height = self.sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            comp = (name.replace("\\", ""), master, x0, y0, orient, width, height)
            comps.append(comp)
            for gx in range(int(x0 // 20), int((x0 + width) // 20) + 1):
                for gy in range(int(y0 // 20), int((y0 + height) // 20) + 1):
                    grid.setdefault((gx, gy), []).append(comp)
        return grid

    @staticmethod
    def _local(comp, x, y):
        """The point in the master's own frame (R0), for the orientations DEF has."""
        _, master, x0, y0, orient, width, height = comp
        u, v = x - x0, y - y0
        if orient == "N":
            return u, v
        if orient == "S":
            return width - u, height - v
        if orient == "FN":
            return width - u, v
        if orient == "FS":
            return u, height - v
        if orient == "W":
            return v, width - u
        if orient == "E":
            return height - v, u
        if orient == "FW":
            return v, u
        if orient == "FE":
            return height - v, width - u
        return u, v

    def name(self, x, y, grid=None, prefix=""):
        grid = self.top if grid is None else grid
        for comp in grid.get((int(x // 20), int(y // 20)), []):
            name, master, x0, y0, orient, width, height = comp
            if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
                u, v = self._local(comp, x, y)
                if master in self.subs:
                    return self.name(u, v, self.subs[master], f"{prefix}{name}/")
                return f"{prefix}{name} ({master})"
        return f"{prefix}? (no cell)"


def split_groups(layout, top):
    """Moves each metal shape to a layer of its group (GROUPS).

    Returns {(metal, group): [(layer, datatype), ...]} and the number of
    cells in each group."""
    levels = {top.cell_index()}
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if any(layout.cell(grand.cell_index).name.startswith("VIA_") for grand in child.each_inst()):
            levels.add(child.cell_index())
    vias = set()
    for index in levels:
        for inst in layout.cell(index).each_inst():
            if layout.cell(inst.cell_index).name.startswith("VIA_"):
                vias.add(inst.cell_index)
    specs = {}
    counts = dict.fromkeys(GROUPS, 0)
    for cell in layout.each_cell():
        index = cell.cell_index()
        group = ("top" if index == top.cell_index() else "block" if index in levels
                 else "via" if index in vias else "cell")
        counts[group] += 1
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
    return {key: sorted(value) for key, value in specs.items()}, counts


def check(args, tech):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    group_specs, group_counts = split_groups(layout, top)
    print("antenna_gds: cells by group: " + ", ".join(f"{k} {v}" for k, v in group_counts.items()),
          file=sys.stderr)
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads

    regions = {}
    groups = {}
    for name, specs in GDS.items():
        if name in METALS:
            keys = [(f"{name}_{group}", group_specs.get((name, group), [])) for group in GROUPS]
        else:
            keys = [(name, specs)]
        for key, key_specs in keys:
            parts = []
            for layer, datatype in key_specs:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    parts.append(l2n.make_polygon_layer(index, f"{key}_{datatype}"))
            if not parts:
                if name in ("diff", "tap", "poly", "licon"):
                    fail(f"the GDS has no {name} layer")
                # a group with no shape on this layer
                parts.append(l2n.make_polygon_layer(layout.layer(), f"{key}_none"))
            region = parts[0]
            if len(parts) > 1:
                for part in parts[1:]:
                    region = region + part
                l2n.register(region, key)
            regions[key] = region
        if name in METALS:
            groups[name] = [regions[f"{name}_{group}"] for group in GROUPS]
    for metal in ("li1", "met1"):
        if not any(group_specs.get((metal, group)) for group in GROUPS):
            fail(f"the GDS has no {metal} layer")
    gate = regions["poly"] & regions["diff"]
    drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(drain, "drain")

    violations = []
    checked = {}
    layers = [entry for entry in STACK if entry[0] in args.layers]
    if not layers:
        fail("no layer to check")
    # Supply nets (those with tap diffusion) are not judged: a tie cell's
    # output joins its supply through poly.
    for region in (gate, drain, regions["tap"], regions["poly"], regions["licon"]):
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(drain, regions["licon"])
    l2n.connect(regions["tap"], regions["licon"])
    for part in groups["li1"]:
        l2n.connect(regions["licon"], part)
    below = None
    for metal, cut in STACK:
        # the nets as metal is laid: layers up to it, with the cut above it
        # joined to it alone (that cut's own nets); the metal's groups are
        # one conductor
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
        if metal not in args.layers:
            continue
        started = time.time()
        l2n.extract_netlist()
        side_floor = min(y for _, y in tech[metal]["side"])
        area_floor = min(y for _, y in tech[cut]["area"]) if cut is not None else -1.0
        expression = (
            "var g = area; var s = (perimeter(m0) + perimeter(m1) + perimeter(m2) + perimeter(m3)) * t;"
            "var c = area(v); var dd = area(d);"
            "put('gate', g); put('side', s); put('cut', c); put('diff', dd); put('id', net.cluster_id);"
            "skip(area(tp) > 0 || g <= 0 || (s / g <= sf && (af < 0 || c / g <= af)))")
        cut_region = regions[cut] if cut is not None else groups[metal][0]
        secondary = {f"m{number}": part for number, part in enumerate(groups[metal])}
        secondary.update({"v": cut_region, "d": drain, "tp": regions["tap"]})
        found = l2n.evaluate_nets(gate, secondary,
                                  expression, {"t": tech[metal]["thickness"], "sf": side_floor, "af": area_floor})
        # One entry a net as laid: the results go into the layout under the
        # cells that hold their nets, and each instance path counts apart.
        scratch = layout.layer(10000 + len(checked), 0)
        found.insert_into(layout, top.cell_index(), scratch)
        nets = 0
        seen = set()
        shapes = db.RecursiveShapeIterator(layout, top, scratch)
        while not shapes.at_end():
            shape = shapes.shape()
            props = {str(k): v for k, v in shape.properties().items()}
            if "gate" not in props or "id" not in props:
                fail(f"{metal}: a result without its figures")
            path = tuple((element.inst().cell_index, str(element.specific_cplx_trans()))
                         for element in shapes.path())
            key = (path, shapes.cell_index(), props["id"])
            box = shape.dbbox().transformed(shapes.dtrans())
            shapes.next()
            if key in seen:
                continue
            seen.add(key)
            nets += 1
            centre = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
            ratio = props["side"] / props["gate"]
            limit = pwl(tech[metal]["side"], props["diff"])
            if ratio > limit:
                violations.append({"layer": metal, "kind": "side", "ratio": ratio, "limit": limit,
                                   "gate_um2": props["gate"], "diff_um2": props["diff"],
                                   "x": centre[0], "y": centre[1]})
            if cut is not None:
                cut_ratio = props["cut"] / props["gate"]
                cut_limit = pwl(tech[cut]["area"], props["diff"])
                if cut_ratio > cut_limit:
                    violations.append({"layer": cut, "kind": "area", "ratio": cut_ratio,
                                       "limit": cut_limit, "gate_um2": props["gate"],
                                       "diff_um2": props["diff"], "x": centre[0], "y": centre[1]})
        checked[metal] = nets
        print(f"antenna_gds: {metal}: {nets} nets over the lowest limit, "
              f"{time.time() - started:.0f} s", file=sys.stderr)
        layout.clear_layer(scratch)
        l2n.reset_extracted()
    return violations, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=[m for m, _ in STACK])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--def", dest="top_def", help="the top's DEF, to name gates")
    parser.add_argument("--sub-def", nargs="*", default=[], help="MASTER=DEF of each hardened block")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the DEFs' cells")
    parser.add_argument("--json", help="writes the violations here")
    parser.add_argument("--show", type=int, default=25, help="violations listed")
    args = parser.parse_args()

    tech = read_tech(args.tech_lef)
    violations, checked = check(args, tech)
    names = Placements(args.top_def, args.sub_def, args.lef) if args.top_def else None
    # one line a net: its worst layer first
    violations.sort(key=lambda v: -v["ratio"] / v["limit"])
    for entry in violations:
        entry["gate"] = names.name(entry["x"], entry["y"]) if names else ""
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"checked": checked, "violations": violations}, handle, indent=1)
    for entry in violations[:args.show]:
        print(f"  {entry['layer']}: ratio {entry['ratio']:.0f} against {entry['limit']:.0f}, "
              f"gate {entry['gate_um2']:.4f} um2, diffusion {entry['diff_um2']:.4f} um2, "
              f"at ({entry['x']:.2f}, {entry['y']:.2f}) {entry['gate']}")
    layers = ", ".join(f"{name} {count}" for name, count in checked.items())
    if violations:
        by_layer = {}
        for entry in violations:
            by_layer[entry["layer"]] = by_layer.get(entry["layer"], 0) + 1
        print(f"FAIL antenna_gds: {len(violations)} violations ("
              + ", ".join(f"{k} {v}" for k, v in by_layer.items())
              + f"); nets over the lowest limit: {layers}")
        return 1
    print(f"PASS antenna_gds: no violation on {', '.join(checked)}; nets over the lowest limit: {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
