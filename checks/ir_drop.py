#!/usr/bin/env python3
"""Static IR drop at the sensor's supply pins and summed across the two levels."""
import argparse
import csv
import json
import os
import re
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# A DEF orientation maps a point of the macro (width w, height h) into the
# placed box, whose lower left corner is the placement point.
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Unreadable(Exception):
    pass


def pending_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def read_voltages(path):
    """Rows of a voltage file as (instance, terminal, x, y, volts)."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path}: empty")
        for name in COLUMNS:
            if name not in header:
                raise Unreadable(f"{path}: no column '{name}'")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            instance, terminal, _, x, y, volts = (fields[i] for i in index)
            try:
                rows.append((instance.replace("\\", ""), terminal, float(x), float(y), float(volts)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(fields)}")
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def run_supply(run, ir, power_net):
    """Supply in volts that the run's IR analysis used, its corner, and the
    digests of the run's inputs."""
    script = os.path.join(ir, f"{power_net}.tcl")
    try:
        with open(script) as handle:
            found = re.search(r'^set ::so::volts "([0-9.]+)"', handle.read(), re.M)
    except OSError as error:
        raise Unreadable(f"{script}: {error.strerror}")
    if not found or float(found.group(1)) <= 0:
        raise Unreadable(f"{script}: no supply voltage")
    supply = float(found.group(1))

    corner = "corner not named"
    try:
        with open(os.path.join(run, "power", "power.tcl")) as handle:
            named = re.search(r'^set ::so::spef "[^"]*/([^/"]+)\.spef"', handle.read(), re.M)
        if named:
            corner = named.group(1)
    except OSError:
        pass

    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError, AttributeError) as error:
        raise Unreadable(f"{path}: {error}")
    return supply, corner, inputs


def read_components(path, masters):
    """Placed instances of the given masters: name -> (master, x, y, orient),
    and the DEF's database units per micron."""
    units = None
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        statement = ""
        inside = False
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-" or words[2] not in masters:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not placed:
                    raise Unreadable(f"{path}: {words[1]} is not placed")
                found[words[1].replace("\\", "")] = (words[2], int(placed.group(1)), int(placed.group(2)),
                                                     placed.group(3))
    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    return units, found


def read_macro_pins(path, macro):
    """Size of a LEF macro and its supply pins: name -> (use, [rects])."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin.group(2), re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rects = [tuple(float(v) for v in rect.groups())
                 for rect in re.finditer(r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", pin.group(2))]
        if not rects:
            raise Unreadable(f"{path}: {macro} pin {pin.group(1)} has no shapes")
        pins[pin.group(1)] = (use.group(1), rects)
    return float(size.group(1)), float(size.group(2)), pins


def pin_box(placement, units, width, height, rects):
    """Bounding box in um of a pin's shapes as placed."""
    _, x0, y0, orient = placement
    if orient not in ORIENT:
        raise Unreadable(f"orientation {orient} is not known")
    xs, ys = [], []
    for x1, y1, x2, y2 in rects:
        for x, y in ((x1, y1), (x2, y2)):
            px, py = ORIENT[orient](x, y, width, height)
            xs.append(x0 / units + px)
            ys.append(y0 / units + py)
    return min(xs), min(ys), max(xs), max(ys)


def drop(volts, supply, ground):
    """Drop in volts: below the supply on a power rail, above 0 on ground."""
    return volts if ground else supply - volts


class Judge:
    def __init__(self, pending, pending_path):
        self.pending = pending
        self.pending_path = pending_path
        self.missed = {}
        self.failed = 0

    def figure(self, key, percent, limit, detail):
        missed = percent > limit
        self.missed[key] = self.missed.get(key, False) or missed
        shown = f"{key}: {percent:.3f}% (at most {limit:g}%), {detail}"
        if missed and key not in self.pending:
            print(f"FAIL {shown}, not listed in {self.pending_path}")
            self.failed += 1
        elif missed:
            print(f"OPEN {shown} ({self.pending[key]})")
        else:
            print(f"PASS {shown}")

    def finish(self):
        for key, missed in self.missed.items():
            if key in self.pending and not missed:
                print(f"FAIL {key}: now passes, so its pending row must go")
                self.failed += 1
        return 1 if self.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--ir", help="folder of the top's voltage files (default RUN/ir)")
    parser.add_argument("--tile-ir", help="folder of the tile's voltage files (default TILE_RUN/ir)")
    parser.add_argument("--def", dest="def_file", help="the top's layout (default RUN/layout/final.def)")
    parser.add_argument("--sensor-lef", default="views/thermal_sensor.lef")
    parser.add_argument("--sensor-cell", default="thermal_sensor")
    parser.add_argument("--tile-cell", default="ixf_tile")
    parser.add_argument("--tile-build", default="build/ixf_tile", help="the tile's build folder as the runs name it")
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--sensor-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--tile-share", type=float, default=1.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--worst", type=int, default=0, help="also list this many of the top's worst pins per rail")
    args = parser.parse_args()

    ir = args.ir or os.path.join(args.run, "ir")
    tile_ir = args.tile_ir or os.path.join(args.tile_run, "ir")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    rails = [(args.power_net, False), (args.ground_net, True)]

    try:
        pending = pending_keys(args.pending)
        supply, corner, top_inputs = run_supply(args.run, os.path.join(args.run, "ir"), args.power_net)
        tile_supply, tile_corner, tile_inputs = run_supply(args.tile_run, os.path.join(args.tile_run, "ir"),
                                                           args.power_net)
        if tile_supply != supply or tile_corner != corner:
            raise Unreadable(f"the top's run is at {supply} V ({corner}) and the tile's at "
                             f"{tile_supply} V ({tile_corner})")
        for name, digest in top_inputs.items():
            if name.startswith(args.tile_build + "/") and name in tile_inputs and tile_inputs[name] != digest:
                raise Unreadable(f"the tile's run judged another {name} than the top's run placed")
        top = {net: read_voltages(os.path.join(ir, f"{net}.voltage.csv")) for net, _ in rails}
        tile = {net: read_voltages(os.path.join(tile_ir, f"{net}.voltage.csv")) for net, _ in rails}
        units, placed = read_components(def_file, {args.sensor_cell, args.tile_cell})
        width, height, sensor_pins = read_macro_pins(args.sensor_lef, args.sensor_cell)
        sensors = [name for name, place in placed.items() if place[0] == args.sensor_cell]
        tiles = sorted(name for name, place in placed.items() if place[0] == args.tile_cell)
        if len(sensors) != 1:
            raise Unreadable(f"{def_file}: {len(sensors)} instances of {args.sensor_cell}")
        if not tiles:
            raise Unreadable(f"{def_file}: no instance of {args.tile_cell}")
        sensor = sensors[0]

        # sensor pins: the node of each supply pin must lie on that pin
        sensor_nodes = {}
        for net, ground in rails:
            use = "GROUND" if ground else "POWER"
            names = [name for name, (pin_use, _) in sensor_pins.items() if pin_use == use]
            if not names:
                raise Unreadable(f"{args.sensor_lef}: {args.sensor_cell} has no {use} pin")
            for pin in names:
                box = pin_box(placed[sensor], units, width, height, sensor_pins[pin][1])
                nodes = [row for row in top[net] if row[0] == sensor and row[1] == pin]
                if not nodes:
                    raise Unreadable(f"{ir}/{net}.voltage.csv: no node at {sensor} pin {pin}")
                for row in nodes:
                    if not (box[0] - 0.01 <= row[2] <= box[2] + 0.01 and box[1] - 0.01 <= row[3] <= box[3] + 0.01):
                        raise Unreadable(f"{ir}/{net}.voltage.csv: the node of {sensor} pin {pin} at "
                                         f"({row[2]:.2f}, {row[3]:.2f}) lies off the pin "
                                         f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
                sensor_nodes.setdefault(net, []).extend(nodes)

        # tile pins in the top's run
        tile_nodes = {}
        for net, _ in rails:
            for name in tiles:
                nodes = [row for row in top[net] if row[0] == name]
                if not nodes:
                    raise Unreadable(f"{ir}/{net}.voltage.csv: no node at {name}'s {net} pins")
                tile_nodes[(net, name)] = nodes
    except (OSError, Unreadable) as error:
        print(f"FAIL unreadable: {error}")
        return 1

    print(f"{corner}, supply {supply:.2f} V, from {args.run}")
    judge = Judge(pending, args.pending)
    for net, ground in rails:
        rail = net.lower()
        worst = max(sensor_nodes[net], key=lambda row: drop(row[4], supply, ground))
        volts = drop(worst[4], supply, ground)
        judge.figure(f"ir_sensor_{rail}", 100 * volts / supply, args.sensor_limit,
                     f"{1000 * volts:.2f} mV at {sensor} {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})")

    for net, ground in rails:
        rail = net.lower()
        own = max(tile[net], key=lambda row: drop(row[4], supply, ground))
        own_volts = drop(own[4], supply, ground)
        own_pct = 100 * own_volts / supply
        judge.figure(f"ir_tile_share_{rail}", own_pct, args.tile_share,
                     f"{1000 * own_volts:.2f} mV in the tile's own run at {own[0]} ({own[2]:.2f}, {own[3]:.2f})")
        for name in tiles:
            at_pins = max(drop(row[4], supply, ground) for row in tile_nodes[(net, name)])
            top_pct = 100 * at_pins / supply
            judge.figure(f"ir_top_share_{rail}", top_pct, args.top_share,
                         f"{1000 * at_pins:.2f} mV in the top at {name}'s {net} pins")
            judge.figure(f"ir_levels_{rail}", top_pct + own_pct, args.total_limit,
                         f"{name}: {top_pct:.3f}% in the top and {own_pct:.3f}% in the tile")

    for net, ground in rails:
        for row in sorted(top[net], key=lambda row: -drop(row[4], supply, ground))[:args.worst]:
            volts = drop(row[4], supply, ground)
            print(f"worst {net}: {1000 * volts:.2f} mV ({100 * volts / supply:.3f}%) at {row[0]} {row[1]} "
                  f"({row[2]:.2f}, {row[3]:.2f})")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
