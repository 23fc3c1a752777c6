# Run inside Yosys (yosys -y): reads the design with the script named by
# GATES_SCRIPT, turns every flop behind one of the kit's clock gates into a
# flop on the gate's own clock with enable GATE | SCE, removes the gates and
# writes the result to GATES_OUTPUT. The design must be flat, and each gate
# must sit on the clock named below, so that the solver can step one clock
# period at a time.

import os
import sys

from pyosys import libyosys as ys

CLOCK_GATE = "\\sky130_fd_sc_hd__sdlclkp_1"
CLOCK = "\\clk"

ENABLE_TYPE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$sdff": "$sdffe",
}


def key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


# This Yosys build crashes when its Python interpreter shuts down after
# walking the design, so the script leaves through os._exit with its own
# status once the output is written.
def leave(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"gates_to_enables: {message}")
    leave(1)


ys.run_pass(f"script {os.environ['GATES_SCRIPT']}")

design = ys.yosys_get_design()
modules = list(design.selected_whole_modules_warn())
if len(modules) != 1:
    fail(f"expected one flat module, found {len(modules)}")
module = modules[0]
# The script ends with opt_clean, which leaves one name for each net, so
# ports are compared by wire and bit. Anything left unmatched stops the run.
def sigmap(signal):
    return signal


clock_wire = module.wire(ys.IdString(CLOCK))
if clock_wire is None:
    fail(f"no wire {CLOCK}")
clock = sigmap(ys.SigSpec(clock_wire))

# enables of the gates, by their output
enables = {}
gates = []
for cell in module.selected_cells():
    if cell.type.str() != CLOCK_GATE:
        continue
    if sigmap(cell.getPort(ys.IdString("\\CLK"))) != clock:
        fail(f"gate {cell.name.str()} is not on {CLOCK}")
    output = sigmap(cell.getPort(ys.IdString("\\GCLK")))
    enable = module.Or(ys.IdString(f"$gate_enable_{len(gates)}"),
                       cell.getPort(ys.IdString("\\GATE")),
                       cell.getPort(ys.IdString("\\SCE")))
    enables[key(output.as_bit())] = enable
    gates.append(cell.name)

# flops behind a gate
changed = 0
plain = 0
for cell in list(module.selected_cells()):
    kind = cell.type.str()
    if not cell.hasPort(ys.IdString("\\CLK")) or kind == CLOCK_GATE:
        continue
    if kind not in ENABLE_TYPE and not kind.endswith("e"):
        fail(f"flop {cell.name.str()} of type {kind} is not handled")
    flop_clock = sigmap(cell.getPort(ys.IdString("\\CLK")))
    if flop_clock == clock:
        plain += 1
        continue
    bit = key(flop_clock.as_bit())
    if bit not in enables:
        fail(f"flop {cell.name.str()} has a clock that is neither {CLOCK} nor a gate output")
    if kind not in ENABLE_TYPE:
        fail(f"flop {cell.name.str()} behind a gate already has an enable")
    cell.type = ys.IdString(ENABLE_TYPE[kind])
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\EN"), enables[bit])
    cell.setPort(ys.IdString("\\CLK"), clock)
    changed += 1

for name in gates:
    module.remove(module.cell(name))

# nothing else may read a gate output
for cell in module.selected_cells():
    for port, signal in cell.connections().items():
        if cell.output(port):
            continue
        for bit in sigmap(signal).to_sigbit_vector():
            if key(bit) in enables:
                fail(f"{cell.name.str()} reads a gated clock on {port.str()}")
for wire in module.selected_wires():
    if wire.port_output:
        for bit in sigmap(ys.SigSpec(wire)).to_sigbit_vector():
            if key(bit) in enables:
                fail(f"output {wire.name.str()} is a gated clock")

print(f"gates_to_enables: {len(gates)} gates, {changed} flops given enables, {plain} flops on {CLOCK}")

ys.run_pass("opt_clean")
ys.run_pass(f"write_rtlil {os.environ['GATES_OUTPUT']}")
leave(0)
