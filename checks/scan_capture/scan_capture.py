#!/usr/bin/env python3
"""Scan capture patterns: chain map, RTL access, tester vectors and the SDF's cells."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan_shift"))
import scan_chains  # noqa: E402

# widest RTL register that a flop is mapped into, in bits
FLAT_BITS = 4096

# register suffix that synthesis appends, such as $_DFF_P_ or $_DFFE_PP0P_
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_(?:[A-Z0-9]+_)?$")


class CaptureError(Exception):
    pass


# Chains with the polarity of every flop

def walk(design, module, index):
    """Flops of one chain from scan_in to scan_out, each with the inversion
    between its state and scan_out, and the inversion of the whole chain."""
    drivers, pin_nets = design.graph(module)
    found = []
    parity = 0
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            raise CaptureError(f"{module.name} chain {index}: loop at net {net}")
        seen.add(net)
        if module.directions.get(net.split("[")[0]) == "input":
            if net != f"scan_in[{index}]":
                raise CaptureError(f"{module.name} chain {index}: starts at input {net}")
            break
        if net not in drivers:
            raise CaptureError(f"{module.name} chain {index}: net {net} has no driver")
        name, pin = drivers[net]
        cell = module.instances[name][0]
        if cell in design.modules:
            below = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not below:
                raise CaptureError(f"{module.name} chain {index}: reaches {name} pin {pin}")
            flops, inverted = walk(design, design.modules[cell], int(below.group(1)))
            found += [(f"{name}/{path}", flop_parity ^ parity) for path, flop_parity in reversed(flops)]
            parity ^= inverted
            net = pin_nets[(name, f"scan_in[{below.group(1)}]")]
        elif scan_chains.SCAN_FLOP.match(cell):
            if pin not in ("Q", "Q_N"):
                raise CaptureError(f"{module.name} chain {index}: reaches {name} pin {pin}")
            parity ^= pin == "Q_N"
            found.append((name, parity))
            net = pin_nets[(name, "SCD")]
        elif scan_chains.PASS_THROUGH.match(cell):
            parity ^= pin == "Y"
            net = pin_nets[(name, "A")]
        else:
            raise CaptureError(f"{module.name} chain {index}: net {net} is driven by {cell} {name}")
        if net.startswith("1'b"):
            raise CaptureError(f"{module.name} chain {index}: tied to {net} at {name}")
    return list(reversed(found)), parity


def rtl_name(path):
    """The RTL register bit that a netlist flop holds: the instance path with
    the register suffix taken off, and its last index split off."""
    parts = [part.lstrip("\\") for part in path.split("/")]
    leaf = REGISTER_SUFFIX.sub("", parts[-1])
    if leaf == parts[-1]:
        raise CaptureError(f"flop {path.replace(chr(92), '')} has no register name to map to the RTL")
    full = ".".join(parts[:-1] + [leaf])
    indexed = re.match(r"^(.*?)((?:\[\d+\])+)$", full)
    if not indexed:
        return full, []
    return indexed.group(1), [int(number) for number in re.findall(r"\d+", indexed.group(2))]


# RTL access for the reference bench

def access_code(flops):
    """Tasks that write and read every mapped register bit of the RTL. A
    single index is the declared bit of a vector, or the flattened bit of a
    packed array of more dimensions, which the bench tells apart at run
    time. Two indices are a memory word and its bit. Writes go through a
    cast to the register's own type, so that enumerated states take any
    code that the netlist's flops can hold."""
    groups = {}
    for number, (_path, _chain, _position, _parity, variable, indices) in enumerate(flops):
        groups.setdefault(variable, []).append((number, indices))

    deposit = []
    sample = []
    for variable, bits in groups.items():
        target = f"dut.{variable}"
        counts = {len(indices) for _number, indices in bits}
        if len(counts) != 1 or counts.pop() > 2:
            raise CaptureError(f"register {variable} is named with mixed or too many indices")
        kind = len(bits[0][1])
        if kind == 0:
            number = bits[0][0]
            deposit.append(f"    {target} = type({target})'(state[{number}]);")
            sample.append(f"    state[{number}] = {target};")
        elif kind == 2:
            for number, (word, bit) in bits:
                deposit.append(f"    {target}[{word}][{bit}] = state[{number}];")
                sample.append(f"    state[{number}] = {target}[{word}][{bit}];")
        else:
            shape = f"$left({target}), $right({target}), $dimensions({target})"
            deposit.append(f"    flat = {FLAT_BITS}'({target});")
            deposit += [f"    flat[place({bit}, {shape})] = state[{number}];" for number, (bit,) in bits]
            deposit.append(f"    {target} = type({target})'(flat);")
            sample.append(f"    flat = {FLAT_BITS}'({target});")
            sample += [f"    state[{number}] = flat[place({bit}, {shape})];" for number, (bit,) in bits]

    lines = [f"localparam int FLOPS = {len(flops)};", "",
             "// position of a named bit in the register's flattened value",
             "function automatic int place(int index, int left, int right, int dimensions);",
             "  if (dimensions > 1) return index;",
             "  return left >= right ? index - right : right - index;",
             "endfunction", "",
             "task automatic deposit_state(input logic state [FLOPS]);",
             f"  logic [{FLAT_BITS - 1}:0] flat;", "  begin"]
    lines += deposit
    lines += ["  end", "endtask", "",
              "task automatic sample_state(output logic state [FLOPS]);",
              f"  logic [{FLAT_BITS - 1}:0] flat;", "  begin"]
    lines += sample
    lines += ["  end", "endtask", ""]
    return "\n".join(lines)


# Files

def read_table(folder):
    flops = []
    with open(os.path.join(folder, "flops.tsv")) as table:
        for line in table:
            if line.startswith("#"):
                continue
            number, chain, position, parity, path, rtl = line.rstrip("\n").split("\t")
            flops.append((int(number), int(chain), int(position), int(parity), path, rtl))
    chains = []
    with open(os.path.join(folder, "chains.txt")) as table:
        for line in table:
            index, length, inverted = (int(field) for field in line.split())
            if index != len(chains):
                raise CaptureError(f"chains.txt: line for chain {index} out of order")
            chains.append((length, inverted))
    return flops, chains


def read_states(path, count, kind):
    """Lines "KIND pattern bits" of a state file."""
    states = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 3 and fields[0] == kind:
                states[int(fields[1])] = fields[2]
    if sorted(states) != list(range(len(states))) or not states:
        raise CaptureError(f"{path}: no complete set of {kind} lines")
    for pattern, bits in states.items():
        if count is not None and len(bits) != count:
            raise CaptureError(f"{path}: {kind} {pattern} has {len(bits)} bits, not {count}")
    return states


def prepare(arguments):
    modules = {}
    for path in arguments.netlists:
        scan_chains.parse_netlist(path, modules)
    if arguments.top not in modules:
        raise CaptureError(f"no module {arguments.top}")
    design = scan_chains.Design(modules, scan_chains.read_cell_directions(arguments.models))
    module = modules[arguments.top]
    count = len(module.port_bits("scan_in"))

    flops = []
    lengths = []
    for index in range(count):
        chain, inverted = walk(design, module, index)
        traced, traced_inverted = design.chain(module, index)
        if [path for path, _parity in chain] != traced or inverted != traced_inverted:
            raise CaptureError(f"chain {index}: the two traces disagree")
        lengths.append((len(chain), int(inverted)))
        for position, (path, parity) in enumerate(chain):
            variable, indices = rtl_name(path)
            flops.append((path, index, position, parity, variable, indices))

    # every scan flop must be loaded and unloaded, or the capture is not known
    scan_flops, _gates, other = design.storage(module)
    missing = set(scan_flops) - {flop[0] for flop in flops}
    if missing or other:
        raise CaptureError(f"{len(missing)} scan flops on no chain and {len(other)} storage cells without scan")
    rtl_bits = {(flop[4], tuple(flop[5])) for flop in flops}
    if len(rtl_bits) != len(flops):
        raise CaptureError("two flops map to one RTL register bit")

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "flops.tsv"), "w") as table:
        table.write("# number chain position parity netlist rtl\n")
        for number, (path, chain, position, parity, variable, indices) in enumerate(flops):
            rtl = variable + "".join(f"[{index}]" for index in indices)
            table.write(f"{number}\t{chain}\t{position}\t{parity}\t{path.replace(chr(92), '')}\t{rtl}\n")
    with open(os.path.join(arguments.output, "chains.txt"), "w") as table:
        for index, (length, inverted) in enumerate(lengths):
            table.write(f"{index} {length} {inverted}\n")
    with open(os.path.join(arguments.output, "rtl_access.svh"), "w") as code:
        code.write(access_code(flops))

    # one random state a pattern, from a fixed seed
    generator = random.Random(arguments.seed)
    with open(os.path.join(arguments.output, "load_state.txt"), "w") as states:
        for pattern in range(arguments.patterns):
            bits = "".join(generator.choice("01") for _flop in flops)
            states.write(f"load {pattern} {bits}\n")

    print(f"{arguments.top}: {len(lengths)} chains, {len(flops)} flops mapped to RTL registers, "
          f"lengths {min(lengths)[0]} to {max(lengths)[0]}, {sum(flop[3] for flop in flops)} inverting to scan_out, "
          f"{arguments.patterns} patterns from seed {arguments.seed}")
    return 0


def vectors(arguments):
    flops, chains = read_table(arguments.folder)
    loads = read_states(os.path.join(arguments.folder, "load_state.txt"), len(flops), "load")
    expected = read_states(arguments.expected, len(flops), "state")
    outputs = read_states(arguments.expected, None, "outputs")
    if sorted(expected) != sorted(loads) or sorted(outputs) != sorted(loads):
        raise CaptureError(f"{arguments.expected} does not cover the {len(loads)} patterns")

    members = [[None] * length for length, _inverted in chains]
    for number, chain, position, parity, _path, _rtl in flops:
        members[chain][position] = (number, parity)
    if any(member is None for chain in members for member in chain):
        raise CaptureError("flops.tsv leaves a gap in a chain")

    unknown = []
    changed = 0
    moved = set()
    with open(arguments.output, "w") as target:
        for pattern in sorted(loads):
            load = loads[pattern]
            state = expected[pattern]
            unknown += [f"pattern {pattern} {flop[4]}" for flop in flops if state[flop[0]] not in "01"]
            unknown += [f"pattern {pattern} output bit {position}"
                        for position, value in enumerate(outputs[pattern]) if value not in "01"]
            differ = [number for number, (before, after) in enumerate(zip(load, state)) if before != after]
            changed += len(differ)
            moved.update(differ)

            # The bit for the flop nearest scan_out goes in first and comes
            # out first. A flop loads its bit through the chain's inversion
            # less its own, and shows its state through its own.
            for chain, (_length, inverted) in enumerate(chains):
                order = list(reversed(members[chain]))
                shifted = "".join(str(int(load[number]) ^ inverted ^ parity) for number, parity in order)
                observed = "".join(str(int(state[number]) ^ parity) if state[number] in "01" else "x"
                                   for number, parity in order)
                target.write(f"load {pattern} {chain} {shifted}\n")
                target.write(f"unload {pattern} {chain} {observed}\n")
            target.write(f"outputs {pattern} {outputs[pattern]}\n")

    total = len(flops) * len(loads)
    print(f"expected response from the RTL: {len(loads)} patterns of {len(flops)} flops, "
          f"{changed} of {total} flop values changed by the capture, {len(moved)} flops changed in at least one")
    if unknown:
        print(f"SCAN CAPTURE FAIL: the RTL leaves {len(unknown)} captured values unknown, such as {', '.join(unknown[:3])}")
        return 1
    return 0


# The macro views inside an SDF would time the SRAM and sensor instances at
# their pins, over the benches' models of them, so their cells are left
# out. The file is read as the timer writes it, one CELL block from a line
# " (CELL" to a line " )".
def sdf_cells(arguments):
    dropped = {}
    block = None
    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        for line in source:
            if block is None:
                if line.rstrip("\n") == " (CELL":
                    block = [line]
                else:
                    target.write(line)
                continue
            block.append(line)
            if line.rstrip("\n") != " )":
                continue
            text = "".join(block)
            block = None
            celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', text)
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
            if not celltype or not instance:
                raise CaptureError(f"{arguments.sdf}: a CELL without CELLTYPE or INSTANCE")
            if instance.group(1).strip() and not celltype.group(1).startswith(arguments.keep_prefix):
                dropped[celltype.group(1)] = dropped.get(celltype.group(1), 0) + 1
            else:
                target.write(text)
    if block is not None:
        raise CaptureError(f"{arguments.sdf}: the last CELL has no end")
    print(f"sdf: {sum(dropped.values())} cells left out: " +
          (", ".join(f"{count} {name}" for name, count in sorted(dropped.items())) or "none"))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="chain map, RTL access and load states")
    command.add_argument("netlists", nargs="+", help="netlists, the top's first")
    command.add_argument("--top", required=True)
    command.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    command.add_argument("--patterns", type=int, default=8)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--output", required=True, help="folder")

    command = commands.add_parser("vectors", help="tester vectors from the RTL's captured states")
    command.add_argument("folder", help="the folder that prepare wrote")
    command.add_argument("--expected", required=True, help="states written by the reference bench")
    command.add_argument("--output", required=True)

    command = commands.add_parser("sdf-cells", help="an SDF with the cells of one library only")
    command.add_argument("sdf")
    command.add_argument("--keep-prefix", default="sky130_fd_sc_hd__")
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    action = {"prepare": prepare, "vectors": vectors, "sdf-cells": sdf_cells}[arguments.command]
    try:
        return action(arguments)
    except (CaptureError, scan_chains.ChainError, OSError, ValueError) as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
