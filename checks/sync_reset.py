#!/usr/bin/env python3
"""Flip-flops that feed an SRAM, the other clock domain or a register clock gate must reset synchronously, from a reset that changes only at clock edges."""

import argparse
import re
import sys
from collections import defaultdict

SRAM_INPUTS = ("csb0", "web0", "wmask0", "addr0", "din0")

# Scan data and enable act only in shift, so a stitched chain is no crossing.
SCAN_PINS = ("SCD", "SCE")


class CheckError(Exception):
    pass


# Liberty

def read_liberty(path):
    """Return {cell: {"kind", "async", "inputs", "outputs", "clock_pins", "enable_pins"}}."""
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    group = None
    group_depth = 0

    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    sequential_start = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

    with open(path, errors="replace") as source:
        for line in source:
            opened = line.count("{")
            closed = line.count("}")

            if cell is None:
                match = cell_start.match(line)
                if match:
                    cell = {"kind": "logic", "async": False, "inputs": set(), "outputs": set(),
                            "clock_pins": set(), "enable_pins": set()}
                    cells[match.group(1)] = cell
                    cell_depth = depth + 1
            elif depth == cell_depth:
                match = pin_start.match(line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth + 1
                else:
                    match = sequential_start.match(line)
                    if match:
                        group = match.group(1)
                        group_depth = depth + 1
                        if group.startswith("ff"):
                            cell["kind"] = "flop"
                        elif cell["kind"] == "logic":
                            cell["kind"] = "state"
                    else:
                        match = attribute.match(line)
                        if match and match.group(1) == "clock_gating_integrated_cell":
                            cell["kind"] = "clock_gate"
            elif pin is not None and depth == pin_depth:
                match = attribute.match(line)
                if match and match.group(1) == "direction":
                    direction = match.group(2).strip()
                    if direction == "input":
                        cell["inputs"].add(pin)
                    elif direction in ("output", "inout"):
                        cell["outputs"].add(pin)
                elif match and match.group(1) == "clock" and match.group(2).strip() == "true":
                    cell["clock_pins"].add(pin)
                elif match and match.group(1) == "clock_gate_enable_pin" and match.group(2).strip() == "true":
                    cell["enable_pins"].add(pin)
            elif group is not None and depth == group_depth:
                match = attribute.match(line)
                if match and group.startswith("ff") and match.group(1) in ("clear", "preset"):
                    cell["async"] = True

            depth += opened - closed
            if pin is not None and depth < pin_depth:
                pin = None
            if group is not None and depth < group_depth:
                group = None
            if cell is not None and depth < cell_depth:
                cell = None

    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
    return [None] * width


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError("netlist ends early")
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.skip_group()
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("reg", "logic"):
                self.declaration(module, "wire")
            else:
                self.instance(module, value)

    def skip_group(self):
        if self.peek()[1] == "#":
            self.take()
        self.take("(")
        level = 1
        while level:
            value = self.take()
            if value == "(":
                level += 1
            elif value == ")":
                level -= 1

    def declaration(self, module, kind):
        bits = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind == "input":
                module.inputs.add(name)
            elif kind in ("output", "inout"):
                module.outputs.add(name)
            if self.peek()[1] == "=":
                raise CheckError(f"net declaration with a value is not supported ({name})")
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"unexpected {separator!r} in the declaration of {name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise CheckError(f"instance {name} of {cell} connects by position")
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        """A list of bit terms: ("net", name, index or None) or ("const",)."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                terms = []
                while True:
                    terms.extend(self.expression())
                    if self.take() == "}":
                        break
                self.take("}")
                return terms * count
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == "}":
                    return terms
        if kind == "number":
            self.take()
            return [("const",)] * len(constant_bits(value))
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("net", name, high)]
        return [("net", name, None)]


def bit_names(module, term):
    if term[0] == "const":
        return [None]
    _, name, index = term
    if index is not None:
        return [f"{name}[{index}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def expand(module, terms):
    bits = []
    for term in terms:
        bits.extend(bit_names(module, term))
    return bits


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# Design graph

class Design:
    def __init__(self, module, cells, sram_cell):
        self.module = module
        self.aliases = Aliases()
        tied = []
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            for left_bit, right_bit in zip(reversed(left_bits), reversed(right_bits)):
                if left_bit is not None and right_bit is not None:
                    self.aliases.join(right_bit, left_bit)
                elif left_bit is not None:
                    tied.append(left_bit)
        self.constant_nets = {self.aliases.find(bit) for bit in tied}

        self.readers = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        self.drivers = defaultdict(list)
        self.box_nets = {}
        self.cell_of = {}
        self.pins_of = {}
        self.flops = []
        self.unknown_cells = set()

        for cell_name, instance, pins in module.instances:
            self.cell_of[instance] = cell_name
            self.pins_of[instance] = pins
            cell = cells.get(cell_name)
            if cell is None:
                self.unknown_cells.add(cell_name)
                for terms in pins.values():
                    for bit in self.bits(terms):
                        if bit is not None:
                            self.box_nets.setdefault(bit, instance)
                if cell_name == sram_cell:
                    for pin in SRAM_INPUTS:
                        if not pins.get(pin):
                            raise CheckError(f"SRAM {instance} has no connection on {pin}")
                        for bit in self.bits(pins[pin]):
                            self.readers[bit].append((instance, pin, "sram"))
                continue

            outputs = []
            inputs = []
            for pin, terms in pins.items():
                bits = self.bits(terms)
                if pin in cell["outputs"]:
                    outputs.extend(bit for bit in bits if bit is not None)
                    for bit in bits:
                        if bit is not None:
                            self.drivers[bit].append(instance)
                elif pin in cell["inputs"]:
                    inputs.extend(bit for bit in bits if bit is not None)
                    role = "clock" if pin in cell["clock_pins"] else "data"
                    if cell["kind"] == "flop" and pin in SCAN_PINS:
                        role = "scan"
                    for bit in bits:
                        if bit is not None:
                            self.readers[bit].append((instance, pin, role))
            self.outputs[instance] = outputs
            self.inputs[instance] = inputs
            if cell["kind"] == "flop":
                self.flops.append(instance)

        self.cells = cells
        self.top_inputs = set()
        self.port_of = {}
        for name in module.inputs:
            for bit in bit_names(module, ("net", name, None)):
                self.top_inputs.add(self.aliases.find(bit))
                self.port_of[self.aliases.find(bit)] = name
        self.top_outputs = set()
        for name in module.outputs:
            for bit in bit_names(module, ("net", name, None)):
                self.top_outputs.add(self.aliases.find(bit))

    def bits(self, terms):
        return [None if bit is None else self.aliases.find(bit) for bit in expand(self.module, terms)]

    def kind(self, instance):
        cell = self.cells.get(self.cell_of[instance])
        return cell["kind"] if cell else "box"

    def trace_clocks(self, clocks):
        domain_of = defaultdict(set)
        for clock in clocks:
            if clock not in self.module.inputs:
                raise CheckError(f"clock {clock} is not an input of {self.module.name}")
            stack = [self.aliases.find(clock)]
            seen = set(stack)
            while stack:
                net = stack.pop()
                for instance, pin, role in self.readers.get(net, []):
                    kind = self.kind(instance)
                    if kind == "flop":
                        if role == "clock":
                            domain_of[instance].add(clock)
                        continue
                    if kind == "logic" or (kind == "clock_gate" and role == "clock"):
                        for output in self.outputs[instance]:
                            if output not in seen:
                                seen.add(output)
                                stack.append(output)
        return domain_of

    def reach(self, domain_of, clocks):
        """Mask of what each net reaches through logic: bit 0 SRAM, bit 1 + i clock i."""
        memory = {}
        mask_of_clock = {clock: 1 << (index + 1) for index, clock in enumerate(clocks)}

        def reader_mask(instance, role):
            kind = self.kind(instance)
            if role == "sram":
                return 1, None
            if kind == "flop":
                if role in ("clock", "scan"):
                    return 0, None
                mask = 0
                for clock in domain_of.get(instance, ()):
                    mask |= mask_of_clock[clock]
                return mask, None
            if kind == "logic":
                return 0, self.outputs[instance]
            return 0, None

        for start in list(self.readers):
            if start in memory:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memory and not expanded:
                    continue
                if not expanded:
                    memory[net] = None
                    stack.append((net, True))
                    for instance, _, role in self.readers.get(net, []):
                        _, nets = reader_mask(instance, role)
                        for following in nets or ():
                            if following not in memory:
                                stack.append((following, False))
                    continue
                mask = 0
                for instance, _, role in self.readers.get(net, []):
                    own, nets = reader_mask(instance, role)
                    mask |= own
                    for following in nets or ():
                        # A combinational loop reads as nothing beyond itself.
                        mask |= memory.get(following) or 0
                memory[net] = mask
        return memory

    def enable_fanin(self, prefixes):
        """Clock gates under the prefixes, and the enables each flip-flop reaches through logic."""
        # Only enable pins are traced, so the test enable (scan_en) stays
        # outside the rule like the flip-flops' scan pins.
        gates = sorted(instance for instance in self.outputs
                       if self.kind(instance) == "clock_gate" and under(instance, prefixes))
        reached = defaultdict(set)
        inputs_read = defaultdict(set)
        problems = []
        for gate in gates:
            cell = self.cells[self.cell_of[gate]]
            if not cell["enable_pins"]:
                problems.append(f"{gate} ({self.cell_of[gate]}): no clock_gate_enable_pin in the Liberty")
                continue
            for pin in sorted(cell["enable_pins"]):
                target = f"{gate}/{pin}"
                stack = [bit for bit in self.bits(self.pins_of[gate].get(pin, [])) if bit is not None]
                if not stack:
                    problems.append(f"{target} is not connected")
                    continue
                seen = set(stack)
                flops = 0
                while stack:
                    net = stack.pop()
                    drivers = self.drivers.get(net, [])
                    if not drivers:
                        if net in self.top_inputs:
                            inputs_read[net].add(target)
                        elif net in self.box_nets:
                            problems.append(f"{target} reads {net} of {self.box_nets[net]}, "
                                            f"a cell without Liberty")
                        else:
                            problems.append(f"{target} reads {net}, which nothing drives")
                        continue
                    for driver in drivers:
                        kind = self.kind(driver)
                        if kind == "flop":
                            reached[driver].add(target)
                            flops += 1
                        elif kind == "logic":
                            for following in self.inputs[driver]:
                                if following not in seen:
                                    seen.add(following)
                                    stack.append(following)
                        else:
                            problems.append(f"{target} reads {net} of {driver} ({self.cell_of[driver]}), "
                                            f"which is no flip-flop or logic")
                if flops == 0:
                    problems.append(f"no flip-flop in the fan-in of {target}")
        return gates, reached, inputs_read, problems

    def sources(self, flop):
        """Ends of the logic cones behind one flip-flop's data and reset pins."""
        cell = self.cells[self.cell_of[flop]]
        stack = []
        for pin, terms in self.pins_of[flop].items():
            if pin in cell["inputs"] and pin not in cell["clock_pins"] and pin not in SCAN_PINS:
                stack.extend(bit for bit in self.bits(terms) if bit is not None)
        seen = set(stack)
        found = set()
        while stack:
            net = stack.pop()
            drivers = self.drivers.get(net, [])
            if not drivers:
                if net in self.top_inputs:
                    found.add(("input", net))
                elif net in self.box_nets:
                    found.add(("box", self.box_nets[net]))
                elif net not in self.constant_nets:
                    found.add(("undriven", net))
                continue
            for driver in drivers:
                kind = self.kind(driver)
                if kind == "flop":
                    found.add(("flop", driver))
                elif kind == "logic":
                    for following in self.inputs[driver]:
                        if following not in seen:
                            seen.add(following)
                            stack.append(following)
                else:
                    found.add(("other", driver))
        return found

    def drives_port(self, instance):
        return any(net in self.top_outputs for net in self.outputs[instance])

    def endpoints(self, instance, domain_of, own_clocks):
        """Names of what one flip-flop reaches through logic, for the report."""
        found = []
        stack = list(self.outputs[instance])
        seen = set(stack)
        while stack:
            net = stack.pop()
            for reader, pin, role in self.readers.get(net, []):
                kind = self.kind(reader)
                if role == "sram":
                    found.append(f"{reader}/{pin}")
                elif kind == "flop" and role == "data":
                    other = domain_of.get(reader, set()) - own_clocks
                    if other:
                        found.append(f"{reader} ({'/'.join(sorted(other))})")
                elif kind == "logic":
                    for output in self.outputs[reader]:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return sorted(set(found))


# Synchronizer instances from the RTL

def synchronizer_paths(sources, top, modules):
    children = defaultdict(list)
    declared = set()
    module_start = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in sources:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        starts = list(module_start.finditer(text))
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            declared.add(match.group(1))
            for child in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S):
                children[match.group(1)].append((child.group(1), child.group(2)))
    if top not in declared:
        raise CheckError(f"module {top} is not in the RTL")

    paths = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for child, instance in children.get(module, []):
            if child not in declared and child not in modules:
                continue
            path = prefix + instance
            if child in modules:
                paths.append(path)
            else:
                stack.append((child, path + "."))
    return paths


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def under(instance, prefixes):
    name = instance.replace("/", ".")
    return any(name.startswith(prefix + ".") for prefix in prefixes)


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock", action="append", required=True, dest="clocks")
    parser.add_argument("--sram-cell", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--srams", type=int, default=None, help="number of SRAMs that must be found")
    parser.add_argument("--rtl", nargs="*", default=[], help="sources that place the synchronizers")
    parser.add_argument("--synchronizer", action="append", default=None,
                        help="module whose stages are exempt (default ixf_sync, ixf_reset_sync)")
    parser.add_argument("--exempt-instance", action="append", default=[])
    parser.add_argument("--gated-instance", action="append", default=[],
                        help="instance whose clock gate enables must come from synchronously reset flip-flops")
    parser.add_argument("--gates", type=int, default=None, help="number of clock gates that must be found there")
    parser.add_argument("--async-reset", action="append", default=[], dest="async_resets",
                        help="input asserted asynchronously, which no checked flip-flop may read")
    parser.add_argument("--clocked-cell", action="append", default=[], dest="clocked_cells",
                        help="cell without Liberty whose outputs change only at its clock edges")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        with open(arguments.netlist) as source:
            modules = Parser(tokenize(source.read())).modules()
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        design = Design(modules[arguments.top], cells, arguments.sram_cell)
        if not design.flops:
            raise CheckError(f"no flip-flops in {arguments.netlist}")

        prefixes = list(arguments.exempt_instance)
        if arguments.rtl:
            synchronizers = arguments.synchronizer or ["ixf_sync", "ixf_reset_sync"]
            prefixes += synchronizer_paths(arguments.rtl, arguments.top, synchronizers)

        for instance in arguments.gated_instance:
            if not any(under(name, [instance]) for name in design.cell_of):
                raise CheckError(f"no instance {instance} in {arguments.netlist}")
        async_nets = set()
        for port in arguments.async_resets:
            if port not in design.module.inputs:
                raise CheckError(f"reset {port} is not an input of {arguments.top}")
            for bit in bit_names(design.module, ("net", port, None)):
                async_nets.add(design.aliases.find(bit))

        domain_of = design.trace_clocks(arguments.clocks)
        reach = design.reach(domain_of, arguments.clocks)
        gates, gate_fanin, gate_inputs, gate_problems = design.enable_fanin(arguments.gated_instance)
    except (OSError, CheckError, ValueError) as error:
        print(f"sync_reset: ERROR {error}")
        return 1

    sram_cells = sum(1 for cell in design.cell_of.values() if cell == arguments.sram_cell)
    print(f"sync_reset: {arguments.netlist}: {len(design.flops)} flip-flops, {sram_cells} SRAMs, "
          f"clocks {' '.join(arguments.clocks)}")
    print(f"sync_reset: cells without Liberty: {' '.join(sorted(design.unknown_cells)) or 'none'}")
    print(f"sync_reset: asynchronous resets: {' '.join(arguments.async_resets) or 'none'}, "
          f"outputs taken as clocked: {' '.join(arguments.clocked_cells) or 'none'}")
    errors = 0
    for cell in arguments.clocked_cells:
        if cell not in design.unknown_cells:
            print(f"ERROR {cell} is listed as clocked but is no cell without Liberty in {arguments.top}")
            errors += 1
    if arguments.srams is not None and sram_cells != arguments.srams:
        print(f"ERROR {sram_cells} SRAMs found, {arguments.srams} expected")
        errors += 1
    for clock in arguments.clocks:
        count = sum(1 for clocks in domain_of.values() if clock in clocks)
        print(f"sync_reset: {count} flip-flops on {clock}")
        if count == 0:
            print(f"ERROR no flip-flop is clocked from {clock}")
            errors += 1
    print(f"sync_reset: synchronizer stages exempt under: {' '.join(prefixes) or 'none'}")
    for prefix in prefixes:
        if not any(under(flop, [prefix]) for flop in design.flops):
            print(f"sync_reset: note: no flip-flop under {prefix}")

    if arguments.gated_instance:
        print(f"sync_reset: {len(gates)} clock gates under {' '.join(arguments.gated_instance)}, "
              f"{len(gate_fanin)} flip-flops in the fan-in of their enables")
        if not gates:
            print(f"ERROR no clock gate under {' '.join(arguments.gated_instance)}")
            errors += 1
        elif arguments.gates is not None and len(gates) != arguments.gates:
            print(f"ERROR {len(gates)} clock gates found, {arguments.gates} expected")
            errors += 1
        for problem in gate_problems:
            print(f"ERROR {problem}")
            errors += 1
        for net in sorted(gate_inputs):
            if net in async_nets:
                continue
            print(f"sync_reset: note: input {net} reaches {len(gate_inputs[net])} clock gate enables")

    mask_of_clock = {clock: 1 << (index + 1) for index, clock in enumerate(arguments.clocks)}
    violations = 0
    checked = 0
    traced = 0
    late_resets = 0
    port_flops = defaultdict(set)
    clocked_readers = defaultdict(set)
    unexplained = defaultdict(set)

    # A reset port that enables a register clock gate through logic alone
    # cuts the write clock between edges, like a cleared flip-flop would.
    for net in sorted(gate_inputs):
        if net in async_nets:
            violations += 1
            targets = sorted(gate_inputs[net], key=natural_order)
            shown = ", ".join(targets[:4]) + (f" and {len(targets) - 4} more" if len(targets) > 4 else "")
            print(f"VIOLATION input {design.port_of.get(net, net)} reaches clock gate enable: {shown}")

    for flop in sorted(design.flops):
        clocks = domain_of.get(flop, set())
        if len(clocks) != 1:
            state = "no clock port" if not clocks else "clocks " + " ".join(sorted(clocks))
            print(f"ERROR {flop} ({design.cell_of[flop]}): {state}")
            errors += 1
            continue

        mask = 0
        for net in design.outputs[flop]:
            mask |= reach.get(net) or 0
        own = mask_of_clock[next(iter(clocks))]
        crossing = mask & ~own & ~1
        enables = sorted(gate_fanin.get(flop, ()), key=natural_order)
        if not (mask & 1 or crossing or enables):
            continue
        checked += 1
        causes = []
        # Synchronizer stages are exempt at the boundaries only. A stage that
        # gated a write enable would still cut the enable between clk edges.
        if design.cells[design.cell_of[flop]]["async"] and not (under(flop, prefixes) and not enables):
            causes.append("asynchronous clear or preset")

        # The reset that a flip-flop takes at its D input must itself change
        # at clock edges only. Port flip-flops are cleared at once by design,
        # so they are listed as notes, but a cleared synchronizer stage is not.
        if not under(flop, prefixes):
            traced += 1
            resets = []
            for kind, source in design.sources(flop):
                if kind == "input":
                    if source in async_nets:
                        resets.append((0, design.port_of.get(source, source)))
                elif kind == "flop":
                    if not design.cells[design.cell_of[source]]["async"]:
                        continue
                    if under(source, prefixes):
                        resets.append((1, source))
                    elif design.drives_port(source):
                        port_flops[source].add(flop)
                    else:
                        resets.append((2, source))
                elif kind == "box" and design.cell_of[source] in arguments.clocked_cells:
                    clocked_readers[design.cell_of[source]].add(flop)
                else:
                    unexplained[(kind, source)].add(flop)
            if resets:
                late_resets += 1
                # ports and synchronizer stages first, since they name the defect
                names = [name for _, name in sorted(resets, key=lambda item: (item[0], natural_order(item[1])))]
                shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
                causes.append(f"asynchronous reset from {shown}")
        if not causes:
            continue

        violations += 1
        targets = design.endpoints(flop, domain_of, clocks) + enables
        kinds = []
        if mask & 1:
            kinds.append("SRAM input")
        if crossing:
            kinds.append("other clock domain")
        if enables:
            kinds.append("clock gate enable")
        shown = ", ".join(targets[:4]) + (f" and {len(targets) - 4} more" if len(targets) > 4 else "")
        print(f"VIOLATION {flop} ({design.cell_of[flop]}, {next(iter(clocks))}) "
              f"reaches {' and '.join(kinds)}: {shown}; {'; '.join(causes)}")

    for (kind, source), readers in sorted(unexplained.items(), key=lambda item: natural_order(item[0][1])):
        if kind == "box":
            what = f"{source} ({design.cell_of[source]}), a cell without Liberty,"
        elif kind == "other":
            what = f"{source} ({design.cell_of[source]}), which is no flip-flop or logic,"
        else:
            what = f"{source}, which nothing drives,"
        print(f"ERROR {what} is in the fan-in of {len(readers)} checked flip-flops, "
              f"among them {min(readers, key=natural_order)}")
        errors += 1
    for cell in arguments.clocked_cells:
        readers = len(clocked_readers.get(cell, ()))
        if readers == 0 and cell in design.unknown_cells:
            print(f"ERROR {cell} is listed as clocked but no checked flip-flop reads it")
            errors += 1
        elif readers:
            print(f"sync_reset: note: outputs of {cell} taken as clocked, read by {readers} checked flip-flops")
    for source in sorted(port_flops, key=natural_order):
        clock = "/".join(sorted(domain_of.get(source, ()))) or "no clock"
        print(f"sync_reset: note: port flip-flop {source} ({clock}) is cleared asynchronously "
              f"and reaches {len(port_flops[source])} checked flip-flops")
    print(f"sync_reset: {traced} checked flip-flops traced to their sources, "
          f"{late_resets} take an asynchronously asserted reset")

    result = "PASS" if violations == 0 and errors == 0 else "FAIL"
    print(f"sync_reset: {result}: {violations} violations, {errors} errors, "
          f"{checked} flip-flops reach an SRAM, the other domain or a checked clock gate enable")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
