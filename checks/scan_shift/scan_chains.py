#!/usr/bin/env python3
"""Scan chains traced through a gate-level netlist, and the chain rules."""

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
OTHER_STORAGE = re.compile(r"^sky130_fd_sc_hd__(e?df|dl[a-z]*_|dlclkp)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp")

# Single-input cells that pass scan data or a clock on. The kit names an
# inverting output Y and a true one X, and bufinv is an inverter.
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "logic", "parameter", "localparam"}


class ChainError(Exception):
    pass


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


def expand_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.vectors = {}
        self.instances = {}

    def port_bits(self, port):
        if port in self.widths:
            return expand_range(port, *self.widths[port])
        return [port]


def parse_netlist(path, modules):
    with open(path, errors="replace") as source:
        text = strip_comments(source.read())
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        module.ports = [net_name(port) for port in match.group(2).split(",") if port.strip()]
        for statement in re.finditer(r"[^;]+;", match.group(3)):
            read_statement(module, statement.group(0))
        modules[module.name] = module


DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*?);\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_statement(module, statement):
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = net_name(name)
            if not name:
                continue
            if msb is not None:
                module.vectors[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.directions[name] = kind
                if msb is not None:
                    module.widths[name] = (int(msb), int(lsb))
        return
    instance = INSTANCE.match(statement)
    if not instance or instance.group(1) in KEYWORDS:
        return
    cell, name, body = instance.groups()
    pins = {}
    for pin in PIN.finditer(body):
        pins[pin.group(1)] = pin.group(2)
    module.instances[net_name(name)] = (cell, pins)


def connection_bits(module, value):
    """The nets of a pin connection, most significant first."""
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        parts = value[1:-1].split(",")
    else:
        parts = [value]
    bits = []
    for part in parts:
        part = part.strip()
        constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", part)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(2).replace("_", "").rjust(width, "0")[-width:]
            bits += [f"1'b{digit}" for digit in digits]
            continue
        name = net_name(part)
        ranged = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", name)
        if ranged:
            bits += expand_range(ranged.group(1), int(ranged.group(2)), int(ranged.group(3)))
        elif name in module.vectors:
            bits += expand_range(name, *module.vectors[name])
        else:
            bits.append(name)
    return bits


def read_cell_directions(paths):
    """Output pins of every library module: the kit's models and ours."""
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(](.*?)\bendmodule", text, flags=re.S):
            names = outputs.setdefault(match.group(1), set())
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]",
                                           match.group(2)):
                for name in declaration.group(1).split(","):
                    if name.strip():
                        names.add(name.strip())
    return outputs


# Design graph

class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.pin_nets = {}
        self.chain_cache = {}
        self.source_cache = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        if cell not in self.cell_outputs:
            raise ChainError(f"no model for cell {cell}")
        return self.cell_outputs[cell]

    def pin_bits(self, module, cell, pin, value):
        bits = connection_bits(module, value)
        if cell in self.modules:
            names = self.modules[cell].port_bits(pin)
            if len(names) != len(bits):
                raise ChainError(f"{module.name}: pin {pin} of a {cell} has {len(bits)} bits, not {len(names)}")
            return list(zip(names, bits))
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def graph(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name], self.pin_nets[module.name]
        drivers = {}
        pin_nets = {}
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs_of(cell)
            for pin, value in pins.items():
                for bit, net in self.pin_bits(module, cell, pin, value):
                    pin_nets[(name, bit)] = net
                    base = bit.split("[")[0]
                    if base in outputs and not net.startswith("1'b"):
                        if net in drivers:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (name, bit)
        self.drivers[module.name] = drivers
        self.pin_nets[module.name] = pin_nets
        return drivers, pin_nets

    def storage(self, module):
        """Scan flops, clock gates and storage cells without scan, in a module and below it."""
        flops = []
        gates = []
        other = []
        for name, (cell, _pins) in module.instances.items():
            if cell in self.modules:
                below = self.storage(self.modules[cell])
                flops += [f"{name}/{path}" for path in below[0]]
                gates += [f"{name}/{path}" for path in below[1]]
                other += [f"{name}/{path}" for path in below[2]]
            elif SCAN_FLOP.match(cell):
                flops.append(name)
            elif CLOCK_GATE.match(cell):
                gates.append(name)
            elif OTHER_STORAGE.match(cell):
                other.append(name)
        return flops, gates, other

    def chain(self, module, index):
        """Flops from scan_in[index] to scan_out[index] of a module, and whether the chain inverts."""
        key = (module.name, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        drivers, pin_nets = self.graph(module)
        flops = []
        inverted = False
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{module.name} chain {index}: loop at net {net}")
            seen.add(net)
            if module.directions.get(net.split("[")[0]) == "input":
                if net != f"scan_in[{index}]":
                    raise ChainError(f"{module.name} chain {index}: starts at input {net}, not scan_in[{index}]")
                break
            if net not in drivers:
                raise ChainError(f"{module.name} chain {index}: net {net} has no driver")
            name, pin = drivers[net]
            cell = module.instances[name][0]
            if cell in self.modules:
                below = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not below:
                    raise ChainError(f"{module.name} chain {index}: reaches {name} pin {pin}")
                below_flops, below_inverted = self.chain(self.modules[cell], int(below.group(1)))
                flops += [f"{name}/{flop}" for flop in reversed(below_flops)]
                inverted ^= below_inverted
                net = pin_nets[(name, f"scan_in[{below.group(1)}]")]
            elif SCAN_FLOP.match(cell):
                if pin not in ("Q", "Q_N"):
                    raise ChainError(f"{module.name} chain {index}: reaches {name} pin {pin}")
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = pin_nets[(name, "SCD")]
            elif PASS_THROUGH.match(cell):
                inverted ^= pin == "Y"
                net = pin_nets[(name, "A")]
            else:
                raise ChainError(f"{module.name} chain {index}: net {net} is driven by {cell} {name}")
            if net.startswith("1'b"):
                raise ChainError(f"{module.name} chain {index}: tied to {net} at {name}")
        result = (list(reversed(flops)), inverted)
        self.chain_cache[key] = result
        return result

    def source(self, module, net, through_gates):
        """The input port of a module that a net comes from through buffers, or the cell that makes it."""
        key = (module.name, net, through_gates)
        if key in self.source_cache:
            return self.source_cache[key]
        drivers, pin_nets = self.graph(module)
        seen = set()
        root = None
        while root is None:
            if net in seen:
                root = f"loop at {net}"
                break
            seen.add(net)
            if net.startswith("1'b"):
                root = net
            elif module.directions.get(net.split("[")[0]) == "input":
                root = net
            elif net not in drivers:
                root = f"undriven {net}"
            else:
                name, pin = drivers[net]
                cell = module.instances[name][0]
                if PASS_THROUGH.match(cell):
                    net = pin_nets[(name, "A")]
                elif through_gates and CLOCK_GATE.match(cell):
                    net = pin_nets[(name, "CLK")]
                else:
                    root = f"{cell} {name}"
        self.source_cache[key] = root
        return root

    def pin_source(self, module, path, pin, through_gates=False):
        """The top module's input port that a pin of a cell below it comes from."""
        parts = path.split("/")
        modules = [module]
        for name in parts[:-1]:
            modules.append(self.modules[modules[-1].instances[name][0]])
        _drivers, pin_nets = self.graph(modules[-1])
        root = self.source(modules[-1], pin_nets[(parts[-1], pin)], through_gates)
        for level in range(len(parts) - 2, -1, -1):
            if not re.match(r"^[\w$]+(\[\d+\])?$", root):
                break
            _drivers, parent_pins = self.graph(modules[level])
            root = self.source(modules[level], parent_pins[(parts[level], root)], through_gates)
        return root


# Rules and report

def check(design, top, max_length, tail_patterns, enable):
    module = design.modules[top]
    count = len(module.port_bits("scan_in"))
    if count != len(module.port_bits("scan_out")) or "scan_in" not in module.widths:
        raise ChainError(f"{top}: scan_in and scan_out differ or are missing")
    failures = []
    chains = []
    on_chain = {}
    for index in range(count):
        flops, inverted = design.chain(module, index)
        clocks = sorted({design.pin_source(module, flop, "CLK", through_gates=True) for flop in flops})
        chains.append((index, flops, inverted, clocks))
        for flop in flops:
            if flop in on_chain:
                failures.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index

        if not flops:
            failures.append(f"chain {index} holds no flop")
            continue
        if len(flops) > max_length:
            failures.append(f"chain {index} holds {len(flops)} flops, over {max_length}")
        tail = flops[-1].split("/")[-1]
        if any(fnmatch.fnmatchcase(tail, pattern) for pattern in tail_patterns):
            failures.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        if len(clocks) != 1 or not re.match(r"^[\w$]+$", clocks[0]):
            failures.append(f"chain {index} has flops on {', '.join(clocks)}")

    flops, gates, other = design.storage(module)
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        failures.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    if other:
        failures.append(f"{len(other)} storage cells without scan, such as {', '.join(other[:3])}")

    # every flop and clock gate must see the scan enable port
    for kind, cells in (("scan flops", flops), ("clock gates", gates)):
        stray = []
        for path in cells:
            root = design.pin_source(module, path, "SCE")
            if root != enable:
                stray.append(f"{path} from {root}")
        if stray:
            failures.append(f"{len(stray)} of {len(cells)} {kind} take their scan enable elsewhere, such as {', '.join(stray[:3])}")
    return chains, len(flops), len(gates), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--max-length", type=int, default=700)
    parser.add_argument("--tail-exclude", action="append", default=[], help="pattern of a flop no chain may end on")
    parser.add_argument("--scan-enable", default="scan_en", help="port that every scan enable must come from")
    parser.add_argument("--chains", help="chain table for the testbench")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            parse_netlist(path, modules)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top}")
        design = Design(modules, read_cell_directions(arguments.models))
        chains, total, gates, failures = check(design, arguments.top, arguments.max_length, arguments.tail_exclude,
                                               arguments.scan_enable)
    except (ChainError, OSError) as error:
        print(f"CHAINS FAIL: {error}")
        return 1

    # escaped names are shown without their backslash
    for index, flops, inverted, clocks in chains:
        first = flops[0].replace("\\", "") if flops else "-"
        last = flops[-1].replace("\\", "") if flops else "-"
        print(f"chain {index:2d}: {len(flops):4d} flops on {', '.join(clocks)}{', inverted' if inverted else ''}, "
              f"first {first}, last {last}")
    lengths = [len(flops) for _index, flops, _inverted, _clocks in chains]
    print(f"{arguments.top}: {len(chains)} chains, {total} scan flops, {gates} clock gates, "
          f"lengths {min(lengths)} to {max(lengths)}")

    if arguments.chains:
        with open(arguments.chains, "w") as table:
            for index, flops, inverted, _clocks in chains:
                table.write(f"{index} {len(flops)} {int(inverted)}\n")

    for failure in failures:
        shown = failure.replace("\\", "")
        print(f"VIOLATION {shown}")
    if failures:
        print(f"CHAINS FAIL: {len(failures)} violations")
        return 1
    print("CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
